source [file join [file dirname [info script]] common.tcl]

# unit regions
# Each placement region is one rectangle of a floorplan region. Its free area
# leaves out macros and keep-outs. Repair adds about a sixth to the cells
# before placement, and the clock tree and routing repair another 7 to 10
# points of utilization.
set placement_regions {
    north_band_west time_domain 0
    column_west time_domain 1
    bin_interface bin_interface 0
    channel_a channel_a 0
    channel_b channel_b 0
    channel_c channel_c 0
}
set vote_fanout 24
set isolated_region north_band_west
# Majority alone fills channel B to 53% and the north band to 58%, and leaves
# channel A at 38%. Each line hands cells from a region to the one beside it
# until the first holds the given share of its free area.
set region_shifts {
    channel_b channel_c 0.51
    channel_b channel_a 0.47
    north_band_west column_west 0.52
    north_band_west bin_interface 0.51
    column_west channel_a 0.44
}
# u_pilot's operand selects and multiplier fill the period. Handed out at
# its border, they were placed in channel A and their paths crossed rows 2
# and 3 twice (-1.463 ns at placement in run 40), so its cells stay.
set shift_kept_units {channel_b u_pilot}
# units held in channel A during the timing-driven pass (see there)
set held_units {u_tmcc}
# First match wins, and an empty region leaves the cell to its macro or its
# neighbours. u_loops does not fit beside u_seq and u_cfg in the bin
# interface, so it joins the time-domain units whose NCOs it drives.
set unit_regions {
    {^u_interp\.(oldest|tm_old)_a} channel_a
    {^u_interp\.(oldest|tm_old)_b} channel_b
    {^u_interp\.(oldest|tm_old)_c} channel_c
    {^u_interp\.(data|pilot)_(rdata|keep)} {}
    {^u_fft\.(bin_|capture_|cfg_|fft_bin|sym_|moved_|wait_status|between|ending|in_symbol|pop|u_bin_gate|u_capture_gate|u_data_gate|u_moved_gate)} bin_interface
    {^u_(cfg|seq)\.} bin_interface
    {^u_(loops|fft|derot)\.} north_band_west
    {^u_(tuner|farrow|corr)\.} column_west
    {^u_tmcc\.} channel_a
    {^u_(pilot|interp)\.} channel_b
}

load_stage 3_pdn
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# placement
set_routing_layers -signal $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# region assignment
# Every movable cell joins the group of one region. The global placer keeps
# grouped cells inside the bounding box of their region and other cells
# outside every region, and it treats a fixed macro as an obstruction only
# for the group that holds it. Each region is therefore one rectangle, and
# the macros inside it join its group.
set geometry [floorplan_geometry]
set dbu [$block getDbUnitsPerMicron]

proc overlap_area {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

set macro_boxes [dict create]
foreach inst [find_macros .] {
    set box [$inst getBBox]
    dict set macro_boxes $inst [list \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set region_box [dict create]
set region_free [dict create]
set region_macros [dict create]
foreach {name floorplan_region index} $placement_regions {
    set rectangle [lindex [dict get $geometry region $floorplan_region] $index]
    lassign $rectangle x0 y0 x1 y1
    set free [expr {($x1 - $x0) * ($y1 - $y0)}]
    dict set region_macros $name {}
    dict for {inst box} $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        set keepout [list [expr {$bx0 - $halo_x}] [expr {$by0 - $halo_y}] [expr {$bx1 + $halo_x}] [expr {$by1 + $halo_y}]]
        set free [expr {$free - [overlap_area $rectangle $keepout]}]
        if {[overlap_area $rectangle $box] > 0} {
            dict lappend region_macros $name $inst
        }
    }
    dict set region_box $name $rectangle
    dict set region_free $name $free
}

# the region at each macro's pin edge
set channel_of_macro [dict create]
dict for {inst box} $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    set pin_y [expr {[$inst getOrient] eq "R0" ? $by0 : $by1}]
    set x [expr {($bx0 + $bx1) / 2}]
    dict for {name rectangle} $region_box {
        lassign $rectangle x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $pin_y >= $y0 - $halo_y - 1 && $pin_y <= $y1 + $halo_y + 1} {
            dict set channel_of_macro [$inst getName] $name
        }
    }
}

# named cells by unit, macro slices by their macro
set region_of [dict create]
set movable {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lappend movable $inst
    set name [$inst getName]
    if {[regexp {^u_interp\.u_(data|pilot)_(mem|slice)_([0-9]+)\.} $name -> kind - index]} {
        dict set region_of $inst [dict get $channel_of_macro u_interp.u_${kind}_mem_$index.u_macro]
        continue
    }
    foreach {pattern region} $unit_regions {
        if {[regexp $pattern $name]} {
            if {$region ne ""} {
                dict set region_of $inst $region
            }
            break
        }
    }
}

# Capture registers and the cells that drive a macro's inputs belong to the
# channel at its pin edge, whatever their unit.
foreach macro [find_macros .] {
    set channel [dict get $channel_of_macro [$macro getName]]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
            if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
                dict set region_of $inst $channel
            }
        }
    }
}

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

set named [dict size $region_of]

# votes of a cell's neighbours, by region; wide nets carry no vote
proc neighbour_votes {inst {label_var region_of}} {
    upvar #0 $label_var label
    global vote_fanout
    set votes [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] > $vote_fanout} continue
        foreach other $pins {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [dict exists $label $neighbour]} {
                dict incr votes [dict get $label $neighbour]
            }
        }
    }
    return $votes
}

# Unnamed cells take the region that most of their neighbours have, spread
# out from the named cells one level per pass.
proc spread_by_votes {label_var} {
    upvar #0 $label_var label
    global movable
    set pending [lmap inst $movable {expr {[dict exists $label $inst] ? [continue] : $inst}}]
    while {[llength $pending]} {
        set decided [dict create]
        set still {}
        foreach inst $pending {
            set votes [neighbour_votes $inst $label_var]
            if {[dict size $votes]} {
                dict set decided $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            } else {
                lappend still $inst
            }
        }
        if {![dict size $decided]} break
        dict for {inst value} $decided {
            dict set label $inst $value
        }
        set pending $still
    }
    return $pending
}

set pending [spread_by_votes region_of]
set isolated [llength $pending]
foreach inst $pending {
    dict set region_of $inst $isolated_region
}

# units the same way, for the cells that a region keeps
set unit_of [dict create]
foreach inst $movable {
    if {[regexp {^(u_[a-z]+)\.} [$inst getName] -> unit]} {
        dict set unit_of $inst $unit
    }
}
spread_by_votes unit_of

# A region over its fill hands cells to the region that borders it, one
# level per pass from the cells already there, so that each unit is cut at
# one front and no chain of cells alternates between two regions.
set area_of [dict create]
dict for {inst region} $region_of {
    if {![dict exists $area_of $region]} {
        dict set area_of $region 0.0
    }
    dict set area_of $region [expr {[dict get $area_of $region] + [cell_area $inst]}]
}
set shifted 0
set shifted_units [dict create]
foreach {from to fill} $region_shifts {
    set limit [expr {$fill * [dict get $region_free $from]}]
    set kept [expr {[dict exists $shift_kept_units $from] ? [dict get $shift_kept_units $from] : {}}]
    while {[dict get $area_of $from] > $limit} {
        set front {}
        dict for {inst region} $region_of {
            if {$region eq $from && [dict exists [neighbour_votes $inst] $to]
                && !([dict exists $unit_of $inst] && [dict get $unit_of $inst] in $kept)} {
                lappend front $inst
            }
        }
        if {![llength $front]} break
        foreach inst $front {
            if {[dict get $area_of $from] <= $limit} break
            set area [cell_area $inst]
            dict set region_of $inst $to
            dict incr shifted_units "$from>$to [expr {[dict exists $unit_of $inst] ? [dict get $unit_of $inst] : {none}}]"
            dict set area_of $from [expr {[dict get $area_of $from] - $area}]
            dict set area_of $to [expr {[dict get $area_of $to] + $area}]
            incr shifted
        }
    }
}
dict for {key count} $shifted_units {
    puts "shifted $key: $count"
}
puts "unit regions: $named cells by name or macro, [expr {[dict size $region_of] - $named - $isolated}] by neighbours, $isolated isolated, $shifted shifted to a bordering region"

set groups [dict create]
foreach {name - -} $placement_regions {
    set region [odb::dbRegion_create $block $name]
    lassign [dict get $region_box $name] x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict get $region_macros $name] {
        $group addInst $inst
    }
    dict set groups $name $group
}
set members [dict create]
dict for {inst name} $region_of {
    [dict get $groups $name] addInst $inst
    dict lappend members $name $inst
}
set report [open $report_dir/unit_regions.txt w]
puts $report [format "%-16s %7s %10s %10s %6s" region cells cells_um2 free_um2 fill]
foreach {name - -} $placement_regions {
    set area 0.0
    foreach inst [dict get $members $name] {
        set area [expr {$area + [cell_area $inst]}]
    }
    set free [dict get $region_free $name]
    puts $report [format "%-16s %7d %10.0f %10.0f %5.1f%%" $name [llength [dict get $members $name]] $area $free [expr {100 * $area / $free}]]
}
close $report
puts [exec cat $report_dir/unit_regions.txt]

# The soft blockages of the column gaps are lifted while the regions stand,
# because the placer charges their whole area to every region (GPL-0301).
set gap_blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend gap_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
    odb::dbBlockage_destroy $blockage
}

# Timing-driven mode stays off with regions, because the placer puts every
# buffer of its virtual repair into the first region's group. That region
# then took 5,051 buffers and a target density above 1 (GPL-0110).
global_placement -density $place_density

foreach blockage $gap_blockages {
    lassign $blockage x0 y0 x1 y1 soft
    set restored [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    if {$soft} {
        $restored setSoft
    }
}

# The regions steer global placement only. They are removed before the
# scan cells and repair buffers are added, which would join no group.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# A fenced placement cuts chains of unnamed cells between regions far apart
# (-12.7 ns after repair_design, u_seq.car_k to the pilot macro reads). A
# timing-driven pass from the fenced placement pulls them back. The placer
# skips -incremental when every cell is placed (GPL-0156).
#
# That pass spreads at the uniform target density, and channel A is filled
# above it: GPL-0302 raised its region's target to 0.7, and the second pass
# then pushed 920 of the 1,444 cells of the TMCC multiply across macro row 1
# into the north band (run 43), so that the multiply crossed the row and
# setup failed after routing. The cells of the units in held_units stay
# where the fenced placement put them during that pass.
set held 0
foreach inst $movable {
    if {[dict exists $unit_of $inst] && [dict get $unit_of $inst] in $held_units
        && [dict exists $region_of $inst] && [dict get $region_of $inst] eq "channel_a"} {
        $inst setPlacementStatus FIRM
        incr held
    }
}
puts "held in channel A for the timing-driven pass: $held cells"
global_placement -density $place_density -timing_driven -skip_initial_place
foreach inst $movable {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

# scan chains
# Flops are ordered along a Hilbert curve over the die and cut into chains
# that differ by at most one flop. Each chain shifts its tuner_clk flops
# first, then passes a lockup latch on tuner_clk into its clk flops.
set scan_masters [dict values $scan_map]
set die [$block getDieArea]
set curve_order 8
set curve_size [expr {1 << $curve_order}]

proc hilbert_index {x y size} {
    set index 0
    for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set right [expr {($x & $step) > 0}]
        set up [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# The clock root of a flop, through clock gates and buffers.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set master [[$driver getInst] getMaster]
        switch -glob [$master getName] {
            sg13g2_slgcp_* {set net [[[$driver getInst] findITerm CLK] getNet]}
            sg13g2_buf_* {set net [[[$driver getInst] findITerm A] getNet]}
            default {break}
        }
    }
    fail "no clock port found for [$inst getName]"
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lappend flops $inst
    }
}

# A synchronizer's first stage travels with its second stage, the one flop
# that its output reaches.
proc flop_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $pin eq "A"} {
            lappend found {*}[flop_loads [[$inst findITerm X] getNet]]
        } elseif {$pin eq "D" && [$inst findITerm CLK] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

set partner [dict create]
foreach inst $flops {
    set name [$inst getName]
    if {![string match *stage1* $name]} continue
    set second [flop_loads [[$inst findITerm Q] getNet]]
    if {[llength $second] != 1} {
        fail "synchronizer stage $name feeds [llength $second] flops"
    }
    dict set partner $name [lindex $second 0]
}
set seconds [lmap second [dict values $partner] {$second getName}]

set units {}
set width [expr {[$die xMax] - [$die xMin] + 1}]
set height [expr {[$die yMax] - [$die yMin] + 1}]
foreach inst $flops {
    set name [$inst getName]
    if {$name in $seconds} continue
    lassign [$inst getLocation] x y
    set cell_x [expr {($x - [$die xMin]) * $curve_size / $width}]
    set cell_y [expr {($y - [$die yMin]) * $curve_size / $height}]
    set members [list $inst]
    if {[dict exists $partner $name]} {
        lappend members [dict get $partner $name]
    }
    lappend units [list [hilbert_index $cell_x $cell_y $curve_size] $x $y $members]
}
set units [lsort -integer -index 2 [lsort -integer -index 1 $units]]
set units [lsort -integer -index 0 $units]

set flop_count [llength $flops]
set chain_base [expr {$flop_count / $scan_chain_count}]
set chain_extra [expr {$flop_count % $scan_chain_count}]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set target [expr {$chain_base + ($chain < $chain_extra)}]
    set members {}
    while {[llength $members] < $target} {
        set room [expr {$target - [llength $members]}]
        set pick 0
        if {[llength [lindex $units 0 3]] > $room} {
            set pick [lsearch -index 3 -regexp $units {^\S+$}]
            if {$pick < 0} {
                fail "no single flop left to close chain $chain"
            }
        }
        lappend members {*}[lindex $units $pick 3]
        set units [lreplace $units $pick $pick]
    }
    lappend chains $members
}

# tuner_clk flops lead their chain
set clock_of [dict create]
set ordered {}
foreach members $chains {
    set leading {}
    set trailing {}
    foreach inst $members {
        set root [clock_root $inst]
        dict set clock_of [$inst getName] $root
        if {$root eq "tuner_clk"} {
            lappend leading $inst
        } elseif {$root eq "clk"} {
            lappend trailing $inst
        } else {
            fail "[$inst getName] is clocked from $root"
        }
    }
    set x 0
    foreach inst $members {
        incr x [lindex [$inst getLocation] 0]
    }
    lappend ordered [list [expr {$x / [llength $members]}] [concat $leading $trailing]]
}

# Chains meet their ports from west to east.
set ordered [lsort -integer -index 0 $ordered]
set tie_high_master [$db findMaster [lindex $tie_high 0]]
set lockup_master [$db findMaster $lockup_cell]
set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %6s %6s %6s  %s" chain flops tuner lockup "first / last"]
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $ordered $chain 1]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_clock ""
    set tuner_flops 0
    set chain_lockups 0
    set index 0
    foreach inst $members {
        set clock [dict get $clock_of [$inst getName]]
        if {$clock eq "tuner_clk"} {
            incr tuner_flops
        }
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            # the latch opens on the low phase of the launching flop's clock
            set source [lindex $members [expr {$index - 1}]]
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            set tie [odb::dbInst_create $block $tie_high_master "scan_lockup_${chain}_tie"]
            set tie_net [odb::dbNet_create $block "scan_lockup_${chain}_reset"]
            [$tie findITerm [lindex $tie_high 1]] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $previous
            lassign [$source getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            incr chain_lockups
        }
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_$index"]
            [$inst findITerm Q] connect $previous
        }
        set previous_clock $clock
        incr index
    }

    # the port's tie-off gives way to the chain's last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
        set tie_inst [[lindex [$tied getITerms] 0] getInst]
        odb::dbInst_destroy $tie_inst
        odb::dbNet_destroy $tied
    }

    incr lockups $chain_lockups
    puts $report [format "%-6d %6d %6d %6d  %s / %s" $chain [llength $members] $tuner_flops \
        $chain_lockups [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts [exec cat $report_dir/scan_chains.txt]
puts "scan: $flop_count flops in $scan_chain_count chains, $lockups lockup latches"

global_connect

save_stage 4_global_place
