source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] diodes.tcl]

# clock pins on the routed wires
# The route repair gives a clock net whose pins stay slow at its largest
# buffer one more buffer at the centre of the slow pins. Where those pins lie
# far apart, that centre is near none of them: in run 71 five memory control
# registers of u_interp (read and write of u_data_mem_3, 4, 5 and 8) on one
# leaf of the tree lay 386 to 1,793 um apart in x along channel C, the two
# split buffers stood at 1,195 um, and sign-off read 247.6 ps at the typical
# corner against 150 ps. This stage takes the extraction of the repaired
# routes, groups the slow clock pins of each driver by position, and gives
# each group a buffer beside it, which takes the group and every other load
# of the net within reach. A driver with one group beside it takes the next
# size instead. The target is the route repair's: the slow corner's view of
# 150 ps at the typical one.
set from 7_route_fix
set to 7_route_clock
set clock_slew_target 0.18
set clock_reach 150.0
set split_buffer sg13g2_buf_8
set clock_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set eco_route_iterations 10
set antenna_route_iterations 6
set antenna_rounds 3

load_stage $from
read_constraints 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
# insert_buffer legalizes in the detailed placer's grid, which a pass of the
# legal placement builds (see flow/route_eco.tcl)
detailed_placement
read_spef -corner slow $build_dir/${from}_slow.spef
read_spef -corner fast $build_dir/${from}_fast.spef

foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] - x y
    return [list $x $y]
}

# slow clock pins by driver, in database units
set slow [dict create]
set drivers [dict create]
set slow_count 0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $clock_slew_target} continue
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set name [[$driver getInst] getName]
    dict set drivers $name [$driver getInst]
    dict lappend slow $name [list {*}[pin_xy $iterm] $iterm]
    incr slow_count
    puts [format "slow clock pin %s: %.3f ns, driven by %s (%s)" [get_full_name $pin] $slew $name \
        [[[$driver getInst] getMaster] getName]]
}
puts "clock pins over $clock_slew_target ns: $slow_count"

# Slow pins in x order, a new group wherever the next pin lies farther than
# the reach from the last one.
proc pin_groups {pins reach} {
    set groups {}
    set group {}
    foreach pin [lsort -integer -index 0 $pins] {
        if {[llength $group]} {
            lassign [lindex $group end] x y
            if {abs([lindex $pin 0] - $x) + abs([lindex $pin 1] - $y) > $reach} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $pin
    }
    if {[llength $group]} {
        lappend groups $group
    }
    return $groups
}

set split 0
set resized 0
set reach [expr {$clock_reach * $dbu}]
dict for {name pins} $slow {
    set inst [dict get $drivers $name]
    set net [[lindex $pins 0 2] getNet]
    set groups [pin_groups $pins $reach]
    set driver_x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    set driver_y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
    if {[llength $groups] == 1} {
        set sx 0.0
        set sy 0.0
        foreach pin $pins {
            set sx [expr {$sx + [lindex $pin 0]}]
            set sy [expr {$sy + [lindex $pin 1]}]
        }
        set cx [expr {$sx / [llength $pins]}]
        set cy [expr {$sy / [llength $pins]}]
        set size [lsearch $clock_buffer_sizes [[$inst getMaster] getName]]
        if {abs($cx - $driver_x) + abs($cy - $driver_y) <= $reach && $size >= 0
            && $size < [llength $clock_buffer_sizes] - 1} {
            replace_cell $name [lindex $clock_buffer_sizes [expr {$size + 1}]]
            puts "$name: takes [lindex $clock_buffer_sizes [expr {$size + 1}]] for [llength $pins] slow pins beside it"
            incr resized
            continue
        }
    }
    set taken [dict create]
    foreach group $groups {
        set sx 0.0
        set sy 0.0
        foreach pin $group {
            set sx [expr {$sx + [lindex $pin 0]}]
            set sy [expr {$sy + [lindex $pin 1]}]
        }
        set cx [expr {$sx / [llength $group]}]
        set cy [expr {$sy / [llength $group]}]
        set loads {}
        foreach pin $group {
            set iterm [lindex $pin 2]
            dict set taken $iterm 1
            lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [dict exists $taken $iterm]} continue
            lassign [pin_xy $iterm] x y
            if {abs($x - $cx) + abs($y - $cy) <= $reach} {
                dict set taken $iterm 1
                lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        set buffer edge_clock_split_$split
        insert_buffer -buffer_cell $split_buffer -load_pins [get_pins $loads] \
            -location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] \
            -buffer_name $buffer -net_name ${buffer}_net
        puts [format "%s: %s at (%.0f, %.0f) for %d loads of %s" $name $buffer \
            [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [llength $loads] [$net getName]]
        incr split
    }
}
puts "clock drivers resized: $resized, group buffers: $split"

# A split buffer can put a new net between a macro clock pin and its diode.
add_macro_diodes clock

# legalize and route what changed
# Only new and resized cells move. Every net on a cell that moved or changed
# its master loses its wires and is routed again.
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
