source [file join [file dirname [info script]] common.tcl]

# smaller buffers on the ungated clock nets
# The buffers that clock in idle are those above the first clock gate of clk
# and tuner_clk: the root trunk and the always-clocked net. Repair put
# sg13g2_buf_16 on their long wires, whose internal power counts at every
# edge. On the extraction of the drive stage's routes, each such buffer
# takes sg13g2_buf_8 where its output slew stays within the limit and the
# worst setup and hold slack of either corner do not fall below their value
# before the change or the flow's margins; then what changed is legalized
# and routed again.
set from 7_route_drv
set to 7_route_idle
set idle_from_master sg13g2_buf_16
set idle_to_master sg13g2_buf_8
set eco_route_iterations 10
set antenna_route_iterations 6
set antenna_rounds 3

load_stage $from
read_constraints 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
# replace_cell legalizes in the detailed placer's grid, which a pass of the
# legal placement builds (see flow/route_eco.tcl)
detailed_placement
read_spef -corner slow $build_dir/${from}_slow.spef
read_spef -corner fast $build_dir/${from}_fast.spef

foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# buffers on the clock nets above the first gate or register, from each
# clock port down through buffers and delay cells
proc ungated_buffers {} {
    set block [ord::get_db_block]
    set found {}
    foreach port {clk tuner_clk} {
        set queue [list [[$block findBTerm $port] getNet]]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
                lappend found $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc slacks {} {
    return [list [worst_slack -max] [worst_slack -min]]
}

proc output_slew_ok {name} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 3
    set report [sta::redirect_string_end]
    return [expr {[string first "$name/" $report] < 0}]
}

lassign [slacks] setup_before hold_before
puts [format "%s: before, setup %+.3f ns, hold %+.3f ns" $to $setup_before $hold_before]
set setup_floor [expr {min($setup_before, $setup_margin)}]
set hold_floor [expr {min($hold_before, $hold_margin)}]
set resized 0
foreach inst [ungated_buffers] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $idle_from_master} continue
    replace_cell $name $idle_to_master
    lassign [slacks] setup hold
    if {$setup < $setup_floor || $hold < $hold_floor || ![output_slew_ok $name]} {
        replace_cell $name $idle_from_master
        puts [format "%s: %s kept, setup %+.3f ns, hold %+.3f ns with %s" $to $name $setup $hold $idle_to_master]
        continue
    }
    puts [format "%s: %s %s -> %s, setup %+.3f ns, hold %+.3f ns" $to $name $idle_from_master $idle_to_master $setup $hold]
    incr resized
}
puts "$to: ungated buffers resized: $resized"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# legalize and route what changed
# Only resized cells move. Every net on a cell that moved or changed its
# master loses its wires and is routed again.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        lappend changed $name
    }
}
puts "cells changed: [llength $changed]"
if {[llength $changed]} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {$name ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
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

    for {set round 1} {$round <= $antenna_rounds} {incr round} {
        set violations [check_antennas]
        puts "antenna round $round: $violations nets"
        if {$violations == 0} break
        repair_antennas $antenna_cell -ratio_margin 10
        detailed_route -output_drc $report_dir/${to}_drc.rpt -droute_end_iter $antenna_route_iterations -verbose 1
    }
}

filler_placement $fill_cells
check_placement
global_connect
check_antennas -report_file $report_dir/${to}_antennas.rpt
if {![design_is_routed]} {
    fail "nets are left unrouted"
}
save_stage $to
