source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] diodes.tcl]

# design rules on the last routes
# The repair rounds time the nets that they change on global routes, so a
# net that the third round changed can come out of its detailed route over a
# slew or capacitance limit. This stage reads the extraction of the third
# round's routes and gives the driver of each signal pin over a limit at
# either corner the next drive strength, for up to three rounds, then
# legalizes and routes again what changed. Clock nets are the clock stage's.
set from 7_route_clock_fix
set to 7_route_drv
set drv_rounds 3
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

# the next larger cell of the same function, or none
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

report_check_types -max_slew -max_capacitance -violators -digits 3
set upsized 0
for {set round 1} {$round <= $drv_rounds} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -digits 3
    set report [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $report "\n"] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line - pin]} continue
        set pins [get_pins -quiet $pin]
        if {[llength $pins] != 1} continue
        set net [[sta::sta_to_db_pin $pins] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
    }
    set resized 0
    dict for {name inst} $drivers {
        set master [[$inst getMaster] getName]
        set bigger [next_drive $master]
        if {$bigger ne ""} {
            replace_cell $name $bigger
            puts "$to round $round: $name $master -> $bigger"
            incr resized
        }
    }
    puts "$to round $round: [dict size $drivers] drivers over a limit, $resized resized"
    incr upsized $resized
    if {!$resized} break
}
report_check_types -max_slew -max_capacitance -violators -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The resized cells can move, and a macro pin then keeps its diode only
# within reach.
add_macro_diodes drv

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
