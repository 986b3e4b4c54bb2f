source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] diodes.tcl]

# route repair
# The clock target is the slow corner's view of 150 ps at the typical one.
# Typical over slow slew is not the same on every pin: in run 61 the pin
# u_pilot.g_entry[8].sum_im[9] had 0.213 ns in this stage's slow view and
# 166 ps at sign-off's typical corner (a ratio of 0.78), so the target keeps
# that pin's ratio under 150 ps with 10 ps to spare.
set gate_reach 150.0
set gate_buffer sg13g2_buf_8
# A delay cell's leaf loads sit beside it, and its drive buffer runs in
# every cycle where the delay cell does, so it is the smaller size.
set delay_drive_buffer sg13g2_buf_4
set clock_slew_target 0.18
set clock_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# A split buffer that the second round adds is looked at again in a third,
# where it takes the next size if its own pins are still slow.
set clock_slew_rounds 3
set hold_delay_cell sg13g2_dlygate4sd3_1
# Nets that the repair changes are timed on their global routes and routed
# after it. In run 61 the hold path u_pilot.any_pair to the scan input of
# u_pilot.cur_used went from +0.030 ns in the second round's estimate to
# -0.007 ns in the final extraction, so the repair keeps 0.02 ns more than
# the earlier stages' hold margin.
set eco_hold_margin [expr {$hold_margin + 0.02}]
set hold_rounds 3
set antenna_rounds 3
# Routed wires come out longer than the global routes that the repair times
# new and changed nets on, and in run 34 slews and loads of nets that the
# first round had repaired ended 5 to 32% over their limits. The repair
# therefore keeps this share of each limit free (percent).
set drv_margin 20
# The router's passes after the repair and after each antenna round start
# from a routed block. Shorts over the macros that global routing forced
# there never clear and keep every route to its last pass, so these routes
# stop earlier than the main one.
set eco_route_iterations 10
set antenna_route_iterations 6

# A second round repairs what the first round's new routes changed, on the
# extraction of its database.
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
regsub {^7_route_} $to {} tag
load_stage $from
read_constraints 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# routing grid of the global route stage
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# parasitics
# Fill goes out first, because a cell deleted after the estimate leaves its
# supply nets marked for estimation again, which stops the first repair
# (EST-0104).
remove_fillers

# Once parasitics are estimated, insert_buffer legalizes each new buffer in
# the detailed placer's grid, which this session has not built yet, and it
# stops on signal 8 in dpl::Opendp::pointOffMacro. A pass of the legal
# placement builds the grid and moves nothing.
detailed_placement

# The estimate from the stored guides makes global routing the source for
# every net that a repair changes, but it replaces the parasitics of all
# nets. The extracted corners are therefore read after it.
proc estimate_and_read_corners {} {
    global build_dir from
    estimate_parasitics -global_routing
    read_spef -corner slow $build_dir/${from}_slow.spef
    read_spef -corner fast $build_dir/${from}_fast.spef
}

# Stored global routes that miss a pin
# A cell that an edit moves, flips or resizes outside an incremental global
# route can have its pin in a gcell that the stored routes of its nets no
# longer reach, and the resizer then fails to build the net's tree from
# them (RSZ-0074, second rounds of runs 34 and 55). Until the detailed
# router's pin access runs again, the router also takes a moved cell's pins
# at its old access points: in run 55 clock_delay_87424350, pushed from an
# MX row into an R0 row by the legalization of a macro output buffer, was
# routed to the gcell below its pin, inside guides that still cover the pin.
# Such nets are found by the router's own walk from the driver's grid point,
# which is the resizer's test, and not by the guides.
proc router_pin_positions {} {
    global report_dir
    set file $report_dir/router_pins_[pid].txt
    grt::write_pin_locations $file
    set positions [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^(\S+) (-?[0-9]+) (-?[0-9]+)$} $line -> pin x y]} {
            dict set positions $pin [list $x $y]
        }
    }
    close $channel
    file delete $file
    return $positions
}

# pins of a net, driver first
proc route_pins {net} {
    set pins {}
    foreach bterm [$net getBTerms] {
        set pin [list $bterm [grt::bterm_to_object $bterm] [$bterm getName]]
        if {[$bterm getIoType] eq "INPUT"} {
            set pins [linsert $pins 0 $pin]
        } else {
            lappend pins $pin
        }
    }
    foreach iterm [$net getITerms] {
        set pin [list $iterm [grt::iterm_to_object $iterm] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            set pins [linsert $pins 0 $pin]
        } else {
            lappend pins $pin
        }
    }
    return $pins
}

# A path of no resistance from the driver is no path, unless the pin lies in
# the driver's gcell.
proc stale_route_nets {} {
    global block
    grt::have_routes
    set positions [router_pin_positions]
    set stale {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set pins [route_pins $net]
        if {[llength $pins] < 2} continue
        lassign [lindex $pins 0] driver driver_object driver_name
        if {![llength [$net getGuides]] || ![dict exists $positions $driver_name]} {
            lappend stale [list $net $driver $driver_name]
            continue
        }
        foreach pin [lrange $pins 1 end] {
            lassign $pin db_pin object name
            if {[dict exists $positions $name]} {
                if {[dict get $positions $name] eq [dict get $positions $driver_name]} continue
                if {[grt::estimate_path_resistance $driver_object $object] > 0.0} continue
            }
            lappend stale [list $net $db_pin $name]
            break
        }
    }
    return $stale
}

proc report_stale_routes {name} {
    set stale [stale_route_nets]
    puts "$name: [llength $stale] nets whose stored global routes miss a pin"
    foreach item $stale {
        lassign $item net pin pin_name
        puts "$name: [$net getName] misses $pin_name"
    }
    return $stale
}

# The router takes a marked net again only when its pins' grid positions
# have changed since it was marked, so each stale net loses the pin that its
# route misses in one incremental route and gets it back in the next. The
# start of an incremental route on a routed block computes every pin's grid
# position anew, without the loaded routes' choice among its access points,
# and run 55's first-round database went from 16 stale nets when loaded to
# 79 there, so the nets are found again inside it. Marking a net destroys its
# detailed wire, and these nets join the repaired ones in the detailed route
# at the end. A block loaded without stale nets is left as it is. This runs
# before the first estimate, because the same edits with the estimator's
# callbacks on stopped the next resizer command (EST-0104, run 42's first
# round).
proc route_stale_nets {name} {
    if {![llength [report_stale_routes $name]]} {
        return {}
    }
    global_route -start_incremental
    set stale [stale_route_nets]
    foreach item $stale {
        lassign $item net pin
        $pin disconnect
    }
    global_route -end_incremental -allow_congestion
    global_route -start_incremental
    set names {}
    foreach item $stale {
        lassign $item net pin
        $pin connect $net
        lappend names [$net getName]
    }
    global_route -end_incremental -allow_congestion
    puts "$name: [llength $names] nets routed again"
    report_stale_routes ${name}_routed
    return $names
}

set stale_routed [route_stale_nets ${to}_loaded]
estimate_parasitics -global_routing
estimate_and_read_corners
report_stage ${to}_unrepaired

# Parasitics and edits
# estimate_parasitics puts the estimator's database callbacks on, and only
# the end of a resizer command (insert_buffer, repair_*) takes them off.
# While they are on, a replace_cell marks its nets for estimation, and the
# next resizer command stops at its start (EST-0104 "inconsistent parasitics
# state"): run 48's second round resized one clock driver before any buffer
# and stopped at the first port register's delay cell, while its first round
# had buffered a clock gate first. A resizer command that changes nothing, a
# clock net repair for wires over 100 mm, takes them off before any edit.
# A resize changes no wire, so its nets keep their extracted parasitics.
set insts_before [llength [$block getInsts]]
repair_clock_nets -max_wire_length 100000
if {[llength [$block getInsts]] != $insts_before} {
    fail "the clock net repair that takes the estimator's callbacks off changed the design"
}

# nets that the router left in violation
set failing {}
set report [open $report_dir/${from}_drc.rpt]
foreach line [split [read $report] "\n"] {
    if {[regexp {srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                lappend failing $name
            }
        }
    }
}
close $report
set failing [lsort -unique $failing]
puts "nets in violation: [llength $failing]"

# cells as routed
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# A clock gate cell drives its branch with a slow edge, so a gate whose
# branch is far away or slow gets a buffer beside it.
set gate_buffers 0
proc buffer_gate {inst} {
    global block dbu gate_buffer gate_buffers tag
    lassign [$inst getLocation] x y
    set name ${tag}_gate_drive_$gate_buffers
    insert_buffer -buffer_cell $gate_buffer -net [get_nets -of_objects [sta::find_pin [$inst getName]/GCLK]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
    incr gate_buffers
}

# A tree delay cell comes in one drive strength. One that drives a slow
# clock net gets a buffer beside it, which takes its whole net (in run 42 a
# sg13g2_dlygate4sd2_1 drove three u_tuner registers up to 142 um away with
# a 168 ps edge at the typical corner).
set output_buffers 0
proc buffer_output {inst pin prefix} {
    global dbu delay_drive_buffer output_buffers
    lassign [$inst getLocation] x y
    set name ${prefix}_$output_buffers
    insert_buffer -buffer_cell $delay_drive_buffer -net [get_nets -of_objects [sta::find_pin [$inst getName]/$pin]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
    incr output_buffers
}

# clock gates far from their branch
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] gate_x gate_y
    set net [[$inst findITerm GCLK] getNet]
    set farthest 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set farthest [expr {max($farthest, abs($x - $gate_x) + abs($y - $gate_y))}]
        }
    }
    if {$farthest / double($dbu) > $gate_reach} {
        buffer_gate $inst
    }
}
puts "clock gates given a buffer for reach: $gate_buffers"

# A clock buffer at the largest size whose slow pins lie far from it: a
# buffer at their centre takes every load of the net within the reach of a
# gate buffer from that centre.
set split_buffers 0
proc split_clock_net {inst slow_pins} {
    global block dbu gate_buffer gate_reach split_buffers tag
    set sx 0.0
    set sy 0.0
    foreach pin $slow_pins {
        lassign [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $slow_pins]}]
    set cy [expr {$sy / [llength $slow_pins]}]
    set loads [dict create]
    foreach pin $slow_pins {
        dict set loads $pin 1
    }
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $cx) + abs($y - $cy) <= $gate_reach * $dbu} {
            dict set loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
        }
    }
    set name ${tag}_clock_split_$split_buffers
    insert_buffer -buffer_cell $gate_buffer -load_pins [get_pins [dict keys $loads]] \
        -location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
    incr split_buffers
}

# clock pins with slow edges
# Each driver of a slow clock pin takes the next buffer size, or a buffer
# when it is a clock gate. A buffer already at the largest size gets a
# second one beside its slow pins, which then drives them.
for {set round 1} {$round <= $clock_slew_rounds} {incr round} {
    set drivers [dict create]
    set slow_loads [dict create]
    set slow_pins 0
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $clock_slew_target} continue
        incr slow_pins
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            set name [[$driver getInst] getName]
            dict set drivers $name [$driver getInst]
            dict lappend slow_loads $name [get_full_name $pin]
        }
    }
    set resized 0
    set buffered 0
    set split 0
    set delay_buffered 0
    dict for {name inst} $drivers {
        set master [[$inst getMaster] getName]
        set size [lsearch $clock_buffer_sizes $master]
        if {$size >= 0 && $size < [llength $clock_buffer_sizes] - 1} {
            replace_cell $name [lindex $clock_buffer_sizes [expr {$size + 1}]]
            incr resized
        } elseif {$size >= 0} {
            split_clock_net $inst [dict get $slow_loads $name]
            incr split
        } elseif {[string match sg13g2_slgcp_* $master]} {
            buffer_gate $inst
            incr buffered
        } elseif {[string match sg13g2_dlygate* $master]} {
            buffer_output $inst X ${tag}_delay_drive
            incr delay_buffered
        }
    }
    puts "clock slew round $round: $slow_pins pins over $clock_slew_target ns, $resized drivers resized, $buffered gates buffered, $delay_buffered delay cells buffered, $split nets split"
}

# port registers to the mean arrival
# The routed wires move arrivals away from the tree stage's estimate, so a
# port register that now arrives early takes a delay cell on its clock pin.
# Sign-off counts the registers on every budgeted port path in func, the
# test ports' too: in run 48 the head of scan chain 7
# (u_interp.pilot_rdata[28], reached from scan_in[7]) came 0.546 ns before
# the mean at the slow corner, against 0.5 ns, since the balance took only
# the functional ports' 154 registers. The core clock's registers behind
# scan_in, rst_n and ahead of scan_out join the set here.
proc test_port_register_offsets {} {
    set core_registers [dict create]
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        dict set core_registers [get_full_name $pin] $pin
    }
    set registers [dict create]
    foreach inst [concat \
        [get_fanout -from [get_ports {scan_in[*] rst_n}] -flat -only_cells -endpoints_only] \
        [get_fanin -to [get_ports {scan_out[*]}] -flat -only_cells -startpoints_only]] {
        set name [get_full_name $inst]/CLK
        if {[dict exists $core_registers $name]} {
            dict set registers $name [dict get $core_registers $name]
        }
    }
    lassign [mean_arrivals clk] mean_late
    set found {}
    dict for {name pin} $registers {
        lassign [clock_arrival $pin] late early
        lappend found $name $late $early [expr {$late - $mean_late}]
    }
    return $found
}

proc balanced_register_offsets {} {
    set found [port_register_offsets]
    set seen [dict create]
    foreach {pin late early offset} $found {
        dict set seen $pin 1
    }
    set added 0
    foreach {pin late early offset} [test_port_register_offsets] {
        if {![dict exists $seen $pin]} {
            lappend found $pin $late $early $offset
            incr added
        }
    }
    return [list $added $found]
}

proc report_test_port_arrivals {name} {
    set worst_early 0.0
    set worst_late 0.0
    foreach {pin late early offset} [test_port_register_offsets] {
        set worst_early [expr {min($worst_early, $offset)}]
        set worst_late [expr {max($worst_late, $offset)}]
    }
    puts [format "%s: test port registers %+.3f to %+.3f ns from the mean" $name $worst_early $worst_late]
}

report_clock_arrivals ${to}_routed
report_test_port_arrivals ${to}_routed
set balanced 0
for {set round 0} {$round < $balance_rounds} {incr round} {
    set early {}
    lassign [balanced_register_offsets] added offsets
    if {$round == 0} {
        puts "port registers balanced: [expr {[llength $offsets] / 4}], $added of them on test ports only"
    }
    foreach {pin late early_arrival offset} $offsets {
        if {$offset < -$port_skew_target} {
            lappend early $pin
        }
    }
    if {![llength $early]} break
    foreach pin $early {
        set name ${tag}_balance_$balanced
        insert_buffer -buffer_cell $cts_delay_cell -load_pins [get_pins $pin] \
            -buffer_name $name -net_name ${name}_net
        incr balanced
    }
}
puts "port register delay cells: $balanced"
report_clock_arrivals ${to}_balanced
report_test_port_arrivals ${to}_balanced

# The edits above were made outside an incremental global route, and their
# nets keep stale routes until the route at the end.
report_stale_routes ${to}_clock_edits

# macro pins
# The resizer's design rule repair left two kinds of macro pins over their
# limits in run 42: address inputs of two macros, one above the other across
# channel A, on one net from a sg13g2_buf_4 380 um away (0.709 ns against
# the 0.595 ns of the macro's slow Liberty), and data outputs that drive a
# read gather mux up to 230 um away (80.9 fF against the 64 fF that the SDC
# holds them to). An input pin over the share of its limit that drv_margin
# leaves gets a buffer at the centre of the slow macro pins of its net, which
# then drives them alone. A data output whose net is over that share gets a
# buffer beside the macro pin, which takes the whole net. Both are timed on
# the extracted slow corner.
set macro_input_slew_limit 0.5952
set macro_output_cap_limit 0.064
set macro_buffer sg13g2_buf_4

proc net_cap_slow {net_name} {
    sta::redirect_string_begin
    report_net -corner slow -digits 5 $net_name
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.e+-]+)-([0-9.e+-]+)} $text -> low high]} {
        fail "no total capacitance in report_net of $net_name"
    }
    return $high
}

set macro_buffers 0
proc buffer_macro_pins {name} {
    global block dbu drv_margin macro_input_slew_limit macro_output_cap_limit macro_buffer macro_buffers tag
    set slew_limit [expr {$macro_input_slew_limit * (1.0 - $drv_margin / 100.0)}]
    set cap_limit [expr {$macro_output_cap_limit * (1.0 - $drv_margin / 100.0)}]
    set slow_inputs [dict create]
    set loaded_outputs {}
    foreach macro [find_macros .] {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin_name [$macro getName]/[[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                set slew [get_property [get_pins $pin_name] slew_max]
                if {$slew > $slew_limit} {
                    dict lappend slow_inputs [$net getName] $iterm
                    puts "$name: $pin_name input edge $slew ns"
                }
            } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
                set cap [net_cap_slow [$net getName]]
                if {$cap > $cap_limit} {
                    lappend loaded_outputs $iterm
                    puts "$name: $pin_name output load $cap pF"
                }
            }
        }
    }
    dict for {net_name iterms} $slow_inputs {
        set sx 0.0
        set sy 0.0
        set pins {}
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] - x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        set n [llength $iterms]
        set buffer ${tag}_macro_in_$macro_buffers
        insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins $pins] \
            -location [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]] \
            -buffer_name $buffer -net_name ${buffer}_net
        incr macro_buffers
    }
    foreach iterm $loaded_outputs {
        lassign [$iterm getAvgXY] - x y
        set buffer ${tag}_macro_out_$macro_buffers
        insert_buffer -buffer_cell $macro_buffer -net [get_nets [[$iterm getNet] getName]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $buffer -net_name ${buffer}_net
        incr macro_buffers
    }
    puts "$name: [dict size $slow_inputs] macro input nets and [llength $loaded_outputs] macro output nets given a buffer"
}
buffer_macro_pins ${to}_macro_pins

# slow drivers on failing paths
# Some of the kit's cells come in one size only (sg13g2_xor2_1 and
# sg13g2_xnor2_1 among them), and the setup repair neither resizes such a
# cell nor buffers its output. In run 42's global route stage one such xor
# in u_tmcc's product drove 147 fF across a macro row with a 1.9 ns edge, on
# the worst path (-1.234 ns), and the stage's repair left it; a buffer beside
# it took that stage's estimate to -0.926 ns. Each driver on a failing path
# whose output edge is slower than long_drive_slew gets such a buffer, which
# takes the driver's whole net.
set long_drive_slew 0.8
set long_drive_paths 500
proc buffer_long_drives {name} {
    global block dbu gate_buffer long_drive_slew long_drive_paths tag
    set drivers [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $long_drive_paths \
                          -endpoint_path_count 1 -slack_max 0.0] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
            if {[get_property $pin slew_max] <= $long_drive_slew} continue
            dict set drivers [get_full_name $pin] $pin
        }
    }
    set count 0
    dict for {pin_name pin} $drivers {
        set db_pin [sta::sta_to_db_pin $pin]
        set net [$db_pin getNet]
        if {$net eq "NULL"} continue
        lassign [[$db_pin getInst] getLocation] x y
        set buffer ${tag}_long_drive_$count
        insert_buffer -buffer_cell $gate_buffer -net [get_nets [$net getName]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $buffer -net_name ${buffer}_net
        puts "$name: $pin_name ([[[$db_pin getInst] getMaster] getName]) given a buffer"
        incr count
    }
    puts "$name: $count slow drivers on failing paths given a buffer"
}
# The drivers are found on the extracted corners, and the resizer gives the
# two nets of each new buffer global routes and estimates of its own, as it
# does for the buffers of its repair. Routing the stale nets again here in
# an incremental global route left the parasitics inconsistent for the repair that
# follows (EST-0104, in a trial on run 42's global route database); without
# it, that trial's buffers and repair took the estimate from -1.234 to
# -0.236 ns.
buffer_long_drives ${to}_long_drives

# Drivers of nets over a slew or capacitance limit, each to the next drive
# strength of its cell, up to three rounds. A resize keeps its nets' wires
# and so their parasitics.
proc next_drive {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master - base size]} {
        return ""
    }
    set best ""
    set best_size 1000
    foreach cell [get_lib_cells -quiet ${base}_*] {
        set name [get_name $cell]
        if {[regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name - other] && $other > $size && $other < $best_size} {
            set best $name
            set best_size $other
        }
    }
    return $best
}

proc upsize_violating_drivers {name} {
    global block
    for {set round 1} {$round <= 3} {incr round} {
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -violators -digits 3
        set report [sta::redirect_string_end]
        set drivers [dict create]
        foreach line [split $report "\n"] {
            if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line - pin]} continue
            set pins [get_pins -quiet $pin]
            if {[llength $pins] != 1} continue
            set db_pin [sta::sta_to_db_pin $pins]
            set net [$db_pin getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                dict set drivers [[$driver getInst] getName] [$driver getInst]
            }
        }
        set resized 0
        dict for {inst_name inst} $drivers {
            set bigger [next_drive [[$inst getMaster] getName]]
            if {$bigger ne ""} {
                replace_cell $inst_name $bigger
                incr resized
            }
        }
        puts "$name round $round: [dict size $drivers] drivers over a limit, $resized resized"
        if {!$resized} break
    }
}

# repair on extracted parasitics
# The second round repairs setup only where its extraction shows a miss,
# and leaves design rules to the first (stale routes of the clock edits,
# above).
set first_round [expr {$from eq "7_route"}]
if {$first_round} {
    repair_design -slew_margin $drv_margin -cap_margin $drv_margin
} else {
    # The first round's new routes and hold cells change loads that its
    # repair timed on global routes, so the second round repairs design
    # rules on the first round's extraction too. Stored routes that no
    # longer reach their pins stop this repair (RSZ-0074); the stale routes
    # are routed again above, and should it stop all the same, each driver
    # that is still over a limit takes the next drive strength.
    if {[catch {repair_design -slew_margin $drv_margin -cap_margin $drv_margin} message]} {
        puts "second round repair_design stopped: $message"
    }
    upsize_violating_drivers ${to}_drv
}
# In run 42's second round the setup repair stopped on signal 11 in its
# buffer removal move (rsz::UnbufferMove, in stitchTrees after RSZ-0075
# "makeBufferedNet failed" for a net whose stored global routes the first
# round had left stale), so the second round repairs without that move.
if {$first_round} {
    repair_timing -setup -setup_margin $setup_margin
} elseif {[worst_slack -max] < 0.0} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
}
repair_timing -hold -hold_margin $eco_hold_margin
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# hold in shift mode
# The functional constraints drop hold between the two clocks, and
# reading the shift constraints on top of them keeps that exception, so it
# is removed first. The synchronizer paths from tuner_clk to clk then get
# hold repair in shift, where both clocks run at the tester period.
unset_path_exceptions -hold -from [get_clocks tuner_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks tuner_clk]
set ::SIGNOFF_MODE shift
read_constraints 1
set_propagated_clock [all_clocks]
puts "shift hold before repair"
report_worst_slack -min -digits 3
report_tns -min -digits 3
repair_timing -hold -hold_margin $eco_hold_margin

# Endpoints that the hold repair leaves get a delay cell in front of them.
for {set round 1} {$round <= $hold_rounds} {incr round} {
    set late {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max 0.0] {
        lappend late [get_property $path endpoint]
    }
    if {![llength $late]} break
    set count 0
    foreach pin [lsort -unique $late] {
        set name ${tag}_hold_${round}_$count
        insert_buffer -buffer_cell $hold_delay_cell -load_pins $pin -buffer_name $name -net_name ${name}_net
        incr count
    }
    puts "shift hold round $round: $count delay cells"
}
puts "shift hold after repair"
report_worst_slack -min -digits 3
report_tns -min -digits 3

# functional constraints again
set ::SIGNOFF_MODE func
unset_case_analysis [get_ports scan_en]
read_constraints 1
set_propagated_clock [all_clocks]
# The shift pass can take hold margin from functional paths that share its
# endpoints, so functional hold is repaired once more.
repair_timing -hold -hold_margin $eco_hold_margin

# hold cells on setup paths
# The hold repair picks its delay cell for the worst hold endpoint behind a
# pin and leaves the rest of the delay on every path through it. In run 48
# it put a sg13g2_dlygate4sd3_1 (0.69 ns at the slow corner) behind
# fft_bin_valid, ahead of the enable of u_fft.u_capture_gate, whose clock
# comes 1.49 ns before the mean register arrival that the input budget
# counts from. Its four endpoints kept 0.21 ns or more of hold at the fast
# corner, and the path missed setup by 13 ps at sign-off. A trial on run
# 48's final database gave +0.38 ns of setup (flow) with a
# sg13g2_dlygate4sd2_1 and 0.09 ns of hold left. Each hold cell on a path
# within hold_cell_setup_guard of a setup miss takes the size that gives
# the most setup slack through it while every hold path through it keeps
# hold_cell_hold_guard; the guard keeps more than the repair's margin, for
# shift mode, which times the same input budgets, and for the routes that
# follow.
set hold_cell_setup_guard 0.15
set hold_cell_hold_guard 0.08
set hold_cell_sizes {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}

proc slack_through {pin delay} {
    set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

proc resize_hold_cells {name} {
    global hold_cell_setup_guard hold_cell_hold_guard hold_cell_sizes
    set cells [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $hold_cell_setup_guard] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
            set inst [get_property $pin full_name]
            regsub {/[^/]+$} $inst {} inst
            if {![regexp {(^hold[0-9]+$)|(_hold_[0-9]+_[0-9]+$)} $inst]} continue
            if {[get_property [get_cells $inst] ref_name] ni $hold_cell_sizes} continue
            dict set cells $inst [get_pins $inst/X]
        }
    }
    set resized 0
    dict for {inst pin} $cells {
        set original [get_property [get_cells $inst] ref_name]
        set best $original
        set best_setup [slack_through $pin max]
        set original_setup $best_setup
        set original_hold [slack_through $pin min]
        foreach size $hold_cell_sizes {
            if {$size eq $original} continue
            replace_cell $inst $size
            set setup [slack_through $pin max]
            set hold [slack_through $pin min]
            if {$hold >= $hold_cell_hold_guard && $setup > $best_setup} {
                set best $size
                set best_setup $setup
            }
        }
        replace_cell $inst $best
        set hold [slack_through $pin min]
        puts [format "%s: %s %s -> %s, setup %+.3f -> %+.3f ns, hold %+.3f -> %+.3f ns" \
            $name $inst $original $best $original_setup $best_setup $original_hold $hold]
        if {$best ne $original} {
            incr resized
        }
    }
    puts "$name: [dict size $cells] hold cells on near-failing setup paths, $resized resized"
}
resize_hold_cells ${to}_hold_cells
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# The repairs above change drivers and nets at macro pins too: in a third
# round on run 42's routes, two address pins went from under the margin to
# 0.598 ns. The macro pins are checked again on the repaired nets' estimates.
buffer_macro_pins ${to}_macro_pins_repaired
report_stage ${to}_repaired

# The repairs can put a new net between a macro pin and its diode. A diode
# that then serves no pin stays on its net: removing instances here stopped
# the router's run after the antenna repair (DRT-0297, run 77).
add_macro_diodes $tag

# nets to route again
# Only new and resized cells move in legalization. Every net on a cell that
# moved or changed its master loses its wires.
set changed [expr {[llength $failing] + [llength $stale_routed]}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        incr changed
    }
}
puts "cells changed by the repair: $changed"
if {$changed} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set rerouted [dict create]
    foreach name [concat $failing $stale_routed] {
        dict set rerouted $name 1
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set rerouted [$net getName] 1
            }
        }
    }
    foreach name [dict keys $rerouted] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "nets routed again: [dict size $rerouted]"
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $report_dir/${to}_congestion.rpt

    detailed_route -output_drc $report_dir/${to}_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
}

# antennas on the final wires
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas]
    puts "antenna round $round: $violations nets"
    if {$violations == 0} break
    repair_antennas $antenna_cell -ratio_margin 10
    detailed_route -output_drc $report_dir/${to}_drc.rpt -droute_end_iter $antenna_route_iterations -verbose 1
}

filler_placement $fill_cells
check_placement
global_connect
check_antennas -report_file $report_dir/${to}_antennas.rpt
if {![design_is_routed]} {
    fail "nets are left unrouted"
}
save_stage $to
