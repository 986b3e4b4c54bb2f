source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] row_refine.tcl]

# clock structure
# The trunk from the clk port reaches only the unit root gates, the gates
# that clk drives directly and one buffer for the always-clocked registers.
# Balancing delay goes below each gate, so that it stops with the gate.
set trunk_buffer sg13g2_buf_8
set trunk_fanout 5
# Trunk loads more than this far apart in x get buffers of their own.
set trunk_cluster_gap 400.0
set branch_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set branch_delay_floor 0.06
set leaf_drive_buffer sg13g2_buf_4
# The tree builder skips a net whose driver is one of its own buffers
# (CTS-0105), so the band buffers are of a size outside its list.
set band_buffer sg13g2_buf_16
set branch_target_quantile 0.99
set branch_rounds 3
# Macros are clocked this far ahead of the registers, in slow-corner ns. The
# data, byte-mask and address inputs hold for 0.386 ns at the fast corner,
# which a macro clocked with the registers that launch into it meets only
# with hold cells at every input. The fast corner sees about 0.4 of a
# slow-corner clock delay (mean arrival 1.99 against 5.32 ns after the
# tree), so 1.2 ns here is about 0.48 ns there. The read gains the same
# time, and the inputs had over 2.6 ns of setup slack after the tree with a
# lead of 0.4 ns.
set macro_clock_lead 1.2
# The north capture gates take their enables from the fft_ ports, whose input
# budgets count from the registers' mean clock arrival, so they are clocked
# at that latency: they hang with the always-clocked registers below the one
# delay line that brings those to the balance target.
set late_gates {u_fft.u_capture_gate.u_cell u_fft.u_data_gate.u_cell}
# Scan chains are reordered after the tree, within windows of this many
# consecutive flops, latest clock arrival first, so that a shift path seldom
# runs from an early flop to a later one, which needs hold cells.
set scan_window 24
# fast-corner arrivals this close count as equal and keep their placement
# order, in ns
set scan_arrival_step 0.02

load_stage 5_place
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc is_clock_gate {inst} {
    return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc is_clock_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate4sd[123])_} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Clock pins of registers and macros below a net, through buffers and gates.
proc branch_sinks {net} {
    set sinks {}
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst] || [is_clock_buffer $inst]} {
            set below [output_net $inst]
            if {$below ne "NULL"} {
                lappend sinks {*}[branch_sinks $below]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc latest_arrival {iterms} {
    set late 0.0
    foreach iterm $iterms {
        set late [expr {max($late, [lindex [clock_arrival [get_pins [pin_name $iterm]]] 0])}]
    }
    return $late
}

# clock bands
# The macro rows block Metal1 to Metal4, so a clock net crosses a row only in
# a column gap or where column W is empty. Every clock cell is kept in the
# band that holds most of its loads: the north band (with the empty part of
# column W), channel A, channel B or channel C.
set geometry [floorplan_geometry]
set row_y [dict get $geometry row]
set gap_x [dict get $geometry gaps]
set west_edge [expr {[dict get $geometry column C] - $column_gap / 2}]
set macro_boxes {}
set west_floor 0.0
foreach inst [find_macros .] {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    lappend macro_boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}]
    if {$x0 / double($dbu) < $west_edge} {
        set west_floor [expr {max($west_floor, $y1 / double($dbu))}]
    }
}
set band_ranges [dict create \
    north [list [expr {[dict get $row_y 1] + $sram_height}] [lindex [dict get $geometry core] 3]] \
    A [list [expr {[dict get $row_y 2] + $sram_height}] [dict get $row_y 1]] \
    B [list [expr {[dict get $row_y 4] + $sram_height}] [dict get $row_y 3]] \
    C [list [expr {[dict get $row_y 6] + $sram_height}] [dict get $row_y 5]]]

# Points in a column gap count with the nearer channel.
proc clock_band {x y} {
    global row_y sram_height west_edge west_floor
    if {$x < $west_edge && $y > $west_floor} {
        return north
    }
    if {$y > [dict get $row_y 1] + $sram_height / 2} {
        return north
    }
    if {$y > [dict get $row_y 2]} {
        return A
    }
    if {$y > [dict get $row_y 4]} {
        return B
    }
    return C
}

proc band_point {band x y} {
    global macro_boxes band_ranges halo_x halo_y
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $halo_x && $x < $x1 + $halo_x && $y > $y0 - $halo_y && $y < $y1 + $halo_y} {
            lassign [dict get $band_ranges $band] low high
            return [list $x [expr {min(max($y, $low + $halo_y + 2), $high - $halo_y - 2)}]]
        }
    }
    return [list $x $y]
}

proc pin_point {iterm} {
    global dbu
    lassign [$iterm getAvgXY] - x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc inst_point {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# band with the most loads and the centroid of its loads, in um
proc band_centroid {iterms {prefer ""}} {
    set groups [dict create]
    foreach iterm $iterms {
        lassign [pin_point $iterm] x y
        dict lappend groups [clock_band $x $y] [list $x $y]
    }
    set best $prefer
    set count [expr {[dict exists $groups $prefer] ? [llength [dict get $groups $prefer]] : 0}]
    dict for {band points} $groups {
        if {[llength $points] > $count} {
            set best $band
            set count [llength $points]
        }
    }
    set x 0.0
    set y 0.0
    foreach point [dict get $groups $best] {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list $best {*}[band_point $best [expr {$x / $count}] [expr {$y / $count}]]]
}

proc place_at {inst x y} {
    global dbu
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Loads sorted by x and cut where they lie far apart, then into groups of at
# most the trunk fanout. Each load is {x y iterm}.
proc trunk_groups {loads} {
    global trunk_fanout trunk_cluster_gap
    if {![llength $loads]} {
        return {}
    }
    set clusters {}
    set cluster {}
    foreach load [lsort -real -index 0 $loads] {
        if {[llength $cluster] && [lindex $load 0] - [lindex $cluster end 0] > $trunk_cluster_gap} {
            lappend clusters $cluster
            set cluster {}
        }
        lappend cluster $load
    }
    lappend clusters $cluster
    set groups {}
    foreach cluster $clusters {
        set count [expr {int(ceil([llength $cluster] / double($trunk_fanout)))}]
        set size [expr {int(ceil([llength $cluster] / double($count)))}]
        for {set first 0} {$first < [llength $cluster]} {incr first $size} {
            lappend groups [lrange $cluster $first [expr {$first + $size - 1}]]
        }
    }
    return $groups
}

proc insert_trunk_buffer {name loads} {
    global trunk_buffer
    set pins {}
    set iterms {}
    foreach load $loads {
        lappend iterms [lindex $load 2]
        lappend pins [get_pins [pin_name [lindex $load 2]]]
    }
    lassign [band_centroid $iterms] - x y
    set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $pins -buffer_name $name \
        -net_name ${name}_net -location [list $x $y]]
    return [get_pins [get_full_name $buffer]/A]
}

# Clock cells built below the trunk follow their loads' band, leaf first, so
# that a net crosses a macro row once at most, where its loads need it.
proc keep_in_band {} {
    set moved 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set count 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^(clkbuf_|clock_split_|clock_delay_|clock_drive)} [$inst getName]]} continue
            set net [output_net $inst]
            if {$net eq "NULL" || ![llength [input_loads $net]]} continue
            set band [clock_band {*}[inst_point $inst]]
            lassign [band_centroid [input_loads $net] $band] load_band x y
            if {$load_band eq $band} continue
            place_at $inst $x $y
            incr count
        }
        incr moved $count
        if {!$count} break
    }
    puts "clock cells moved to their loads' band: $moved"
}

# root gates to their branches
# The placer leaves root gates near the enable logic or the trunk, up to
# 900 um from the branch that their output drives. Each is moved to the
# centroid of its loads in the band that holds most of them.
set clock_net [$block findNet clk]
set root_gates [dict create]
foreach iterm [input_loads $clock_net] {
    set gate [$iterm getInst]
    if {![is_clock_gate $gate]} continue
    set loads [input_loads [output_net $gate]]
    if {![llength $loads]} continue
    lassign [band_centroid $loads] band x y
    lassign [pin_point [$gate findITerm CLK]] old_x old_y
    place_at $gate $x $y
    dict set root_gates $gate [list $x $y]
    puts [format "root gate %-40s moved %.0f um to band %s" [$gate getName] \
        [expr {abs($x - $old_x) + abs($y - $old_y)}] $band]
}

# always-clocked registers and the late gates, one buffer
# Ahead of it comes one delay line to the balance target, so that the delay
# that runs in every cycle is paid once. Below it each band's loads are
# grouped by x, at most the trunk fanout to a group, and each group gets one
# trunk-size buffer at its centre and no tree: a tree across the die there
# runs in every cycle.
set register_loads {}
foreach iterm [input_loads $clock_net] {
    set inst [$iterm getInst]
    if {![is_clock_gate $inst] || [$inst getName] in $late_gates} {
        lappend register_loads [list {*}[pin_point $iterm] $iterm]
    }
}
set regs_buffers {}
if {[llength $register_loads]} {
    lappend regs_buffers [[sta::sta_to_db_pin [insert_trunk_buffer clock_regs_0 $register_loads]] getInst]
}
set regs_group_count 0
foreach buffer $regs_buffers {
    set regs_bands [dict create]
    foreach iterm [input_loads [output_net $buffer]] {
        lassign [pin_point $iterm] x y
        dict lappend regs_bands [clock_band $x $y] [list $x $y $iterm]
    }
    dict for {band loads} $regs_bands {
        foreach group [trunk_groups $loads] {
            insert_trunk_buffer clock_regs_group_$regs_group_count $group
            incr regs_group_count
        }
    }
}
puts "always-clocked groups: $regs_group_count"

# trunk
# North band loads hang on buffers below the root. A load in a channel is
# reached through the column gap nearest to it, with one buffer in every
# channel on the way, so that no trunk net crosses a row outside a gap.
set band_loads [dict create]
foreach iterm [input_loads $clock_net] {
    lassign [pin_point $iterm] x y
    dict lappend band_loads [clock_band $x $y] [list $x $y $iterm]
}
set passage_loads [dict create]
set deepest [dict create]
set levels {north A B C}
foreach band [lrange $levels 1 end] {
    if {![dict exists $band_loads $band]} continue
    foreach load [dict get $band_loads $band] {
        set gap 0
        foreach x $gap_x {
            if {abs([lindex $load 0] - $x) < abs([lindex $load 0] - [lindex $gap_x $gap])} {
                set gap [lsearch $gap_x $x]
            }
        }
        dict lappend passage_loads $band,$gap $load
        set level [lsearch $levels $band]
        if {![dict exists $deepest $gap] || [dict get $deepest $gap] < $level} {
            dict set deepest $gap $level
        }
    }
}
dict for {gap level} $deepest {
    set below {}
    for {} {$level > 0} {incr level -1} {
        set band [lindex $levels $level]
        set loads [expr {[dict exists $passage_loads $band,$gap] ? [dict get $passage_loads $band,$gap] : {}}]
        set groups [trunk_groups $loads]
        set pins $below
        if {[llength $groups] == 1 && [llength $loads] + [llength $below] <= $trunk_fanout} {
            foreach load $loads {
                lappend pins [get_pins [pin_name [lindex $load 2]]]
            }
        } else {
            set index 0
            foreach group $groups {
                lappend pins [insert_trunk_buffer clock_trunk_${band}_${gap}_$index $group]
                incr index
            }
        }
        lassign [dict get $band_ranges $band] low high
        set name clock_passage_${band}_$gap
        set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $pins -buffer_name $name \
            -net_name ${name}_net -location [list [lindex $gap_x $gap] [expr {($low + $high) / 2}]]]
        set below [list [get_pins [get_full_name $buffer]/A]]
    }
}
if {[dict exists $band_loads north]} {
    set index 0
    foreach group [trunk_groups [dict get $band_loads north]] {
        insert_trunk_buffer clock_trunk_north_$index $group
        incr index
    }
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set y [expr {min([$port_box yMin], [$core yMax]) - 20 * $dbu}]
set root [insert_buffer -buffer_cell $trunk_buffer -net [get_nets clk] -buffer_name clock_root \
    -net_name clock_root_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
foreach iterm [input_loads [output_net [sta::sta_to_db_inst $root]]] {
    puts "trunk [pin_name $iterm] at [format {(%.0f %.0f)} {*}[pin_point $iterm]]"
}

# branch trees
# Each gate's output and the tuner_clk tree get a tree of their own. Delay
# buffers are off, because the builder would put them ahead of the gates,
# where they run in every cycle.
set branch_nets tuner_clk
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
        lappend branch_nets [[output_net $inst] getName]
    }
}
# branches by band
# The tree builder spans a net's sinks with straight wires, which cross the
# macro rows anywhere and were routed around them on detours that added up
# to 3 ns at the fast corner. A gate or buffer whose loads lie in several
# bands therefore drives one buffer a band and nothing else: in its own band
# at the centre of its loads there, in every other band in the column gap
# nearest those loads at their mean height. Each of these buffers gets a tree
# of its own, and the net above them none.
set band_buffers {}
set split_nets {}
foreach name $branch_nets {
    if {$name eq "tuner_clk"} continue
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set home [clock_band {*}[inst_point [$driver getInst]]]
    set groups [dict create]
    foreach iterm [input_loads $net] {
        lassign [pin_point $iterm] x y
        dict lappend groups [clock_band $x $y] [list $x $y $iterm]
    }
    if {[dict size $groups] < 2} continue
    lappend split_nets $name
    # a gate cannot drive the wires to the gaps itself
    if {[is_clock_gate [$driver getInst]]} {
        set gate [$driver getInst]
        set drive [insert_buffer -buffer_cell $cts_root_buffer -net [get_nets $name] \
            -buffer_name clock_band_drive -net_name clock_band_drive_net -location [inst_point $gate]]
        set net [output_net [sta::sta_to_db_inst $drive]]
    }
    dict for {band loads} $groups {
        set sum_x 0.0
        set sum_y 0.0
        set pins {}
        foreach load $loads {
            set sum_x [expr {$sum_x + [lindex $load 0]}]
            set sum_y [expr {$sum_y + [lindex $load 1]}]
            lappend pins [get_pins [pin_name [lindex $load 2]]]
        }
        set x [expr {$sum_x / [llength $loads]}]
        set y [expr {$sum_y / [llength $loads]}]
        if {$band ne $home} {
            set gap [lindex $gap_x 0]
            foreach gap_centre $gap_x {
                if {abs($x - $gap_centre) < abs($x - $gap)} {
                    set gap $gap_centre
                }
            }
            set x $gap
        }
        set buffer clock_band_[llength $band_buffers]
        set inst [insert_buffer -buffer_cell $band_buffer -load_pins $pins -buffer_name $buffer \
            -net_name ${buffer}_net -location [list $x $y]]
        lappend band_buffers [[output_net [sta::sta_to_db_inst $inst]] getName]
    }
}
puts "clock nets split by band: [llength $split_nets], band buffers: [llength $band_buffers]"
set branch_nets [concat [lmap name $branch_nets {expr {$name in $split_nets ? [continue] : $name}}] $band_buffers]

estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $branch_nets " "] -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -apply_ndr none -repair_clock_nets -delay_buffer_derate 0 -dont_use_dummy_load
set_propagated_clock [all_clocks]
repair_clock_nets

# The tree builder moves each gate to the sinks of its net, which took
# u_pilot's root gate across row 3 from the trunk buffer placed for it.
dict for {gate point} $root_gates {
    place_at $gate {*}$point
}

# The tree builder leaves the first buffer of some small gated nets with up
# to 16 sinks. Each such net's sinks are split by position among buffers of
# at most 8, which delays every sink of the net alike.
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] - x y
            lappend loads [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $loads] <= $cts_cluster_size} continue
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $cts_cluster_size} {
        set pins {}
        foreach load [lrange $loads $first [expr {$first + $cts_cluster_size - 1}]] {
            lappend pins [get_pins [lindex $load 2]]
        }
        insert_buffer -buffer_cell [lindex $cts_buffers end] -load_pins $pins \
            -buffer_name clock_split_$split -net_name clock_split_${split}_net
        incr split
    }
}
puts "clock fanout splits: $split"
keep_in_band
estimate_parasitics -placement

# branch balance
# Every register of a clock should arrive with the latest branches. Top
# down, each gate's output gets delay cells for the shortfall of the latest
# register below it, and then each net that drives registers gets them for
# its own registers, so that delay runs only while its gate is open.
set delay_cell_ns [dict create]
foreach cell $branch_delay_cells {
    dict set delay_cell_ns $cell 0.0
}
proc measure_delay_cells {} {
    global delay_cell_ns
    set sums [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_delay_* [$inst getName]]} continue
        set cell [[$inst getMaster] getName]
        set name [$inst getName]
        set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
        dict lappend sums $cell $delay
    }
    dict for {cell delays} $sums {
        dict set delay_cell_ns $cell [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
}

# Cells for a shortfall, largest first, to the nearest half of the smallest.
# Until a kind has been measured in this design its Liberty figure at the
# slow corner with a light load stands in.
proc delay_chain {shortfall} {
    global delay_cell_ns branch_delay_cells branch_delay_floor
    set nominal {sg13g2_dlygate4sd3_1 0.66 sg13g2_dlygate4sd2_1 0.30 sg13g2_dlygate4sd1_1 0.23 sg13g2_buf_1 0.20}
    set chain {}
    foreach cell $branch_delay_cells {
        set delay [dict get $delay_cell_ns $cell]
        if {$delay <= 0.0} {
            set delay [dict get $nominal $cell]
        }
        while {$shortfall - $delay > -$branch_delay_floor / 2} {
            lappend chain $cell
            set shortfall [expr {$shortfall - $delay}]
        }
    }
    if {$shortfall > $delay / 2} {
        lappend chain $cell
    }
    return $chain
}

set delay_count 0
proc insert_delay {net pins shortfall} {
    global delay_count
    set chain [delay_chain $shortfall]
    foreach cell $chain {
        set name clock_delay_$delay_count
        if {[llength $pins]} {
            insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name ${name}_net
        } else {
            insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name $name -net_name ${name}_net
        }
        incr delay_count
    }
    return [llength $chain]
}

proc branch_target {sinks} {
    global branch_target_quantile
    set arrivals {}
    foreach iterm $sinks {
        lappend arrivals [lindex [clock_arrival [get_pins [pin_name $iterm]]] 0]
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {int($branch_target_quantile * ([llength $arrivals] - 1))}]]
}

# gates by depth below each clock port
proc gate_levels {net level} {
    set found {}
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
            lappend found [list $level $inst]
            lappend found {*}[gate_levels [output_net $inst] [expr {$level + 1}]]
        } elseif {[is_clock_buffer $inst] && [output_net $inst] ne "NULL"} {
            lappend found {*}[gate_levels [output_net $inst] $level]
        }
    }
    return $found
}

foreach clock {clk tuner_clk} {
    set root_net [$block findNet $clock]
    set target [branch_target [branch_sinks $root_net]]
    puts [format "%s: balance target %.3f ns" $clock $target]
    # The always-clocked buffer comes first, so that its delay line is
    # sized before the late gates below it are looked at (lsort is stable).
    set drivers {}
    if {$clock eq "clk"} {
        foreach buffer $regs_buffers {
            lappend drivers [list 1 $buffer]
        }
    }
    lappend drivers {*}[gate_levels $root_net 1]
    set drivers [lsort -integer -index 0 $drivers]
    foreach driver $drivers {
        lassign $driver level inst
        if {$level > 1} continue
        set sinks [branch_sinks [output_net $inst]]
        puts [format "  %-40s output %.3f latest %.3f sinks %d" [$inst getName] \
            [lindex [clock_arrival [get_pins [pin_name [[output_net $inst] getFirstOutput]]]] 0] \
            [latest_arrival $sinks] [llength $sinks]]
    }

    for {set round 0} {$round < $branch_rounds} {incr round} {
        set inserted 0
        foreach driver $drivers {
            set inst [lindex $driver 1]
            set net [output_net $inst]
            set shortfall [expr {$target - [latest_arrival [branch_sinks $net]]}]
            if {$shortfall <= $branch_delay_floor} continue
            if {$inst in $regs_buffers} {
                # ahead of the buffer, which then drives the bands
                incr inserted [insert_delay NULL [get_pins [$inst getName]/A] $shortfall]
            } else {
                incr inserted [insert_delay $net {} $shortfall]
            }
        }
        estimate_parasitics -placement
        measure_delay_cells
        puts "$clock round $round: $inserted delay cells below gates"
        if {!$inserted} break
    }

    # registers that arrive early behind a deeper sibling branch
    for {set round 0} {$round < $branch_rounds} {incr round} {
        set inserted 0
        set nets {}
        foreach iterm [branch_sinks $root_net] {
            dict lappend nets [[$iterm getNet] getName] $iterm
        }
        dict for {name iterms} $nets {
            set net_target $target
            if {[llength [lmap iterm $iterms {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}}]] == 0} {
                set net_target [expr {$target - $macro_clock_lead}]
            }
            set shortfall [expr {$net_target - [latest_arrival $iterms]}]
            if {$shortfall <= $branch_delay_floor} continue
            set net [$block findNet $name]
            set driver [[$net getFirstOutput] getInst]
            if {[is_clock_buffer $driver] && [llength [input_loads $net]] == [llength $iterms]} {
                incr inserted [insert_delay NULL [get_pins [$driver getName]/A] $shortfall]
                continue
            }
            # The delay cells are weak, so a buffer after them drives the
            # registers of a net that also feeds gates.
            set pins {}
            foreach iterm $iterms {
                lappend pins [get_pins [pin_name $iterm]]
            }
            incr inserted [insert_delay NULL $pins $shortfall]
            insert_buffer -buffer_cell $leaf_drive_buffer -load_pins $pins \
                -buffer_name clock_drive -net_name clock_drive_net
        }
        estimate_parasitics -placement
        measure_delay_cells
        puts "$clock leaf round $round: $inserted delay cells"
        if {!$inserted} break
    }
}
# Buffers and delay cells whose output no longer reaches a load go, and
# those above them that then drive nothing.
proc remove_unloaded {nets} {
    set removed 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [input_loads $net]] || [llength [$net getBTerms]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![is_clock_buffer $inst]} continue
        set above [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        lappend nets $above
        incr removed
    }
    return $removed
}

# macros to their capture registers, less the lead
# A macro shares its gate's branch with its capture gate, whose delay line
# would clock it with its capture registers. It leaves the branch above the
# line's first delay cell, through a drive buffer of its own, and gets its
# own delay cells to the lead.
set macro_delays 0
set macro_removed 0
set macro_index 0
foreach inst [find_macros .] {
    set macro [$inst getName]
    set total 0.0
    set count 0
    foreach flop [get_fanout -from [get_pins $macro/A_DOUT*] -flat -only_cells -endpoints_only -levels 4] {
        set clock_pin [get_pins -quiet [get_full_name $flop]/CLK]
        if {[llength $clock_pin]} {
            set total [expr {$total + [lindex [clock_arrival $clock_pin] 0]}]
            incr count
        }
    }
    if {!$count} continue
    set capture [expr {$total / $count}]
    set clock_iterm [$inst findITerm A_CLK]
    if {[lindex [clock_arrival [get_pins $macro/A_CLK]] 0] > $capture - $macro_clock_lead + $branch_delay_floor} {
        # the first delay cell on the way up to the macro's gate
        set top ""
        set net [$clock_iterm getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set up [$driver getInst]
            if {![is_clock_buffer $up]} break
            if {[string match clock_delay_* [$up getName]]} {
                set top $up
            }
            set net [[$up findITerm A] getNet]
        }
        if {$top ne ""} {
            set old_net [$clock_iterm getNet]
            set hang_net [[$top findITerm A] getNet]
            set name clock_macro_$macro_index
            incr macro_index
            set drive [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_drive_buffer] $name]
            lassign [$top getLocation] x y
            $drive setLocation $x $y
            $drive setPlacementStatus PLACED
            set drive_net [odb::dbNet_create $block ${name}_net]
            $drive_net setSigType CLOCK
            [$drive findITerm A] connect $hang_net
            [$drive findITerm X] connect $drive_net
            $clock_iterm disconnect
            $clock_iterm connect $drive_net
            incr macro_removed [remove_unloaded [list $old_net]]
            estimate_parasitics -placement
        }
    }
    set shortfall [expr {$capture - $macro_clock_lead - [lindex [clock_arrival [get_pins $macro/A_CLK]] 0]}]
    if {$shortfall > $branch_delay_floor} {
        set clock_net [$clock_iterm getNet]
        set driver [[$clock_net getFirstOutput] getInst]
        if {[string match clock_macro_* [$driver getName]]} {
            incr macro_delays [insert_delay NULL [get_pins [$driver getName]/A] $shortfall]
        } else {
            incr macro_delays [insert_delay NULL [get_pins $macro/A_CLK] $shortfall]
        }
    }
}
puts "macros moved above their delay lines: $macro_index, cells no longer used: $macro_removed"
estimate_parasitics -placement
puts "macro clock delay cells: $macro_delays"

dict for {cell delay} $delay_cell_ns {
    puts [format "delay cell %s: %.3f ns" $cell $delay]
}
puts "branch delay cells: $delay_count"

keep_in_band
detailed_placement
estimate_parasitics -placement

# constraints after the tree
# Port budgets now count from the mean clock arrival.
read_constraints 1
estimate_parasitics -placement

# gate enables
# A gate clocked well ahead of its registers leaves its enable less of the
# period, which breaks the gating check of enables from the north ports and
# from late registers. Such a gate takes delay cells from the top of the
# chain below it to its clock input, which leaves its registers' arrival as
# it was.
set gate_margin 0.05
set moved 0
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    set name [$inst getName]
    set slack [get_property [get_pins $name/GATE] slack_max]
    if {$slack >= $gate_margin} continue
    set chain {}
    set net [output_net $inst]
    while {[llength [input_loads $net]] == 1} {
        set next [[lindex [input_loads $net] 0] getInst]
        if {![string match clock_delay_* [$next getName]]} break
        lappend chain $next
        set net [output_net $next]
    }
    set need [expr {$gate_margin - $slack}]
    set cells {}
    set names {}
    foreach cell $chain {
        if {$need <= 0.0} break
        lappend cells [[$cell getMaster] getName]
        lappend names [$cell getName]
        set need [expr {$need - [dict get $delay_cell_ns [[$cell getMaster] getName]]}]
    }
    # What the chain cannot give is left to the timing repair: a new delay
    # cell would clock the gate's registers late, and those of the north
    # capture gates are port registers.
    puts [format "gate %-50s enable slack %+.3f, %d of %d delay cells to its clock input" \
        $name $slack [llength $names] [llength $chain]]
    if {![llength $cells]} continue
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    foreach cell $cells {
        set buffer clock_enable_delay_$moved
        insert_buffer -buffer_cell $cell -load_pins [get_pins $name/CLK] -buffer_name $buffer -net_name ${buffer}_net
        incr moved
    }
    estimate_parasitics -placement
}
puts "delay cells moved ahead of gates: $moved"
detailed_placement
estimate_parasitics -placement
report_cts -out_file $report_dir/6_cts_tree.rpt
report_clock_arrivals 6_cts_tree
report_stage 6_cts_tree

# tuner_clk to the latency of clk
# In shift both ports carry the tester's clock, and the chains and the FIFO
# cross between the domains, so the shallow tuner_clk tree gets delay cells
# at its root until its mean arrival is near that of clk. Port budgets and
# the functional crossings count from each clock's own arrival, so func mode
# is not affected.
set tuner_delays 0
while {$tuner_delays < $tuner_delay_limit} {
    lassign [mean_arrivals clk] core_late
    lassign [mean_arrivals tuner_clk] tuner_late
    if {$core_late - $tuner_late < $port_skew_target} break
    set name tuner_clk_delay_$tuner_delays
    insert_buffer -buffer_cell $tuner_delay_cell -net [get_nets tuner_clk] \
        -buffer_name $name -net_name ${name}_net
    incr tuner_delays
    estimate_parasitics -placement
}
if {$tuner_delays} {
    detailed_placement
    estimate_parasitics -placement
}
puts "tuner_clk root delay cells: $tuner_delays"

# port registers to the mean arrival
# A port register that the tree clocks early gets delay cells on its clock
# pin, one a round, so that the port budgets keep their share of the period.
set balanced 0
for {set round 0} {$round < $balance_rounds} {incr round} {
    set early {}
    foreach {pin late early_arrival offset} [port_register_offsets] {
        if {$offset < -$port_skew_target} {
            lappend early $pin
        }
    }
    if {![llength $early]} break
    foreach pin $early {
        set name clock_balance_$balanced
        insert_buffer -buffer_cell $cts_delay_cell -load_pins [get_pins $pin] \
            -buffer_name $name -net_name ${name}_net
        incr balanced
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "port register delay cells: $balanced"
report_clock_arrivals 6_cts_balanced

# scan order by clock arrival
# Chains were stitched along the placement, before any clock arrival was
# known. A shift path from a flop to a neighbour clocked later needs hold
# cells at the fast corner. Within windows of consecutive flops of a chain
# the flops are put in order of falling fast-corner arrival, so that such a
# step is left only where two windows meet. Each chain keeps its first and
# last flop, its lockup latch and its clock sections, so the chain report
# stays true; synchronizer stages and the flop after a first stage keep
# their places.
proc scan_successor {net} {
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            return [list flop $inst]
        }
        if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
            return [list lockup $inst]
        }
    }
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set found [scan_successor [output_net $inst]]
            if {[llength $found]} {
                return $found
            }
        }
    }
    return {}
}

proc scan_rising_steps {flops} {
    set count 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set before [lindex [clock_arrival [get_pins [[lindex $flops [expr {$i - 1}]] getName]/CLK]] 1]
        set after [lindex [clock_arrival [get_pins [[lindex $flops $i] getName]/CLK]] 1]
        if {$after - $before > 0.05} {
            incr count
        }
    }
    return $count
}

set scan_before 0
set scan_after 0
set scan_moved 0
set scan_old_nets {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set sections {}
    set section {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set next [scan_successor $net]
        if {![llength $next]} break
        lassign $next kind inst
        if {$kind eq "lockup"} {
            lappend sections $section
            set section {}
        } else {
            lappend section $inst
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    lappend sections $section
    foreach flops $sections {
        incr scan_before [scan_rising_steps $flops]
        set count [llength $flops]
        set fixed {}
        for {set i 0} {$i < $count} {incr i} {
            set name [[lindex $flops $i] getName]
            if {$i == 0 || $i == $count - 1 || [string match *stage* $name]} {
                dict set fixed $i 1
            }
            if {[string match *stage1* $name] && $i + 1 < $count} {
                dict set fixed [expr {$i + 1}] 1
            }
        }
        set order {}
        set window {}
        for {set i 0} {$i <= $count} {incr i} {
            if {$i == $count || [dict exists $fixed $i] || [llength $window] == $scan_window} {
                set keyed {}
                foreach inst $window {
                    set early [lindex [clock_arrival [get_pins [$inst getName]/CLK]] 1]
                    lappend keyed [list [expr {-round($early / $scan_arrival_step)}] $inst]
                }
                foreach item [lsort -integer -index 0 $keyed] {
                    lappend order [lindex $item 1]
                }
                set window {}
            }
            if {$i == $count} break
            if {[dict exists $fixed $i]} {
                lappend order [lindex $flops $i]
            } else {
                lappend window [lindex $flops $i]
            }
        }
        if {[llength $order] != $count} {
            fail "scan chain $chain: reordering kept [llength $order] of $count flops"
        }
        for {set i 1} {$i < $count} {incr i} {
            set inst [lindex $order $i]
            set source [lindex $order [expr {$i - 1}]]
            set scan_input [$inst findITerm SCD]
            set source_net [[$source findITerm Q] getNet]
            if {$source_net eq "NULL"} {
                set source_net [odb::dbNet_create $block "scan_order_${chain}_$i"]
                [$source findITerm Q] connect $source_net
            }
            if {[$scan_input getNet] eq $source_net} continue
            lappend scan_old_nets [$scan_input getNet]
            $scan_input disconnect
            $scan_input connect $source_net
            incr scan_moved
        }
        incr scan_after [scan_rising_steps $order]
    }
}
# Repair buffers that drove only a scan input before go.
set scan_removed [remove_unloaded $scan_old_nets]
estimate_parasitics -placement
puts "scan order: $scan_moved scan inputs moved, steps to a later clock (over 0.05 ns fast) $scan_before before, $scan_after after; $scan_removed buffers removed"

# repair, slow corner for setup and fast for hold
# Legalizing the tree's buffers moves cells, so slew and capacitance are
# repaired again first.
estimate_parasitics -placement
report_stage 6_cts_unrepaired
report_row_crossings 6_cts_tree
repair_design
refine_rows cts_repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
if {[remove_buffer_chains]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $place_setup_margin -skip_buffering
}
repair_timing -hold -hold_margin $hold_margin
refine_rows cts_repair_timing
detailed_placement

# Hold buffers and their legalization cost setup on shared paths, which
# sizing alone takes back.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -skip_buffering
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 6_cts
report_row_crossings 6_cts

save_stage 6_cts
