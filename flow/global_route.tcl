source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] diodes.tcl]

# clock balance on routed estimates
set routed_tuner_skew 0.15
set routed_balance_rounds 3
set nominal_delays {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.32 sg13g2_dlygate4sd1_1 0.26 sg13g2_buf_1 0.13}
set skew_path_count 20

load_stage 6_cts
read_constraints 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# global route
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $report_dir/7_global_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 7_global_route_unrepaired

# repair on routed parasitics
# Routes around the macros are longer than placement estimated, so slew and
# capacitance are repaired first.
repair_design -max_wire_length $max_wire_length
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/7_global_route_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/7_global_route_repair_timing.rpt

# Legalizing the repairs moves some cells far in the full channels, and their
# nets are repaired once more on the new routes.
estimate_parasitics -global_routing
repair_design -max_wire_length $max_wire_length
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/7_global_route_repair_final.rpt

# clock balance on routed parasitics
# Wire-heavy branches gain more speed on routed parasitics than branches
# built from delay cells, so the port registers and tuner_clk move away from
# the clk mean that the tree stage balanced them to.
proc cell_delay {inst} {
    set name [$inst getName]
    return [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
}

proc update_routes {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
report_clock_arrivals 7_global_route_repaired

# tuner_clk to the clk mean
# The tuner_clk root delay cells are taken out or made smaller, largest
# first, until the means are within the target. Delays are the cells' slow
# corner figures with a light load.
for {set round 0} {$round < $routed_balance_rounds} {incr round} {
    lassign [mean_arrivals clk] core_late
    lassign [mean_arrivals tuner_clk] tuner_late
    set difference [expr {$tuner_late - $core_late}]
    puts [format "tuner_clk round %d: %+.3f ns from the clk mean" $round $difference]
    if {abs($difference) <= $routed_tuner_skew} break
    # Adding a cell here and routing it again crashed the incremental
    # router, so an early tuner_clk is left to the route repair.
    if {$difference < 0} break
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match tuner_clk_delay_* [$inst getName]]} {
            lappend cells [list [cell_delay $inst] $inst]
        }
    }
    estimate_parasitics -placement
    set removed {}
    set resized {}
    foreach cell [lsort -real -decreasing -index 0 $cells] {
        lassign $cell delay inst
        if {$difference - $delay >= -$routed_tuner_skew} {
            lappend removed [$inst getName]
            set difference [expr {$difference - $delay}]
        } else {
            set current [[$inst getMaster] getName]
            foreach {master smaller} $nominal_delays {
                if {$master ne $current && $smaller < $delay && abs($difference - $delay + $smaller) <= $routed_tuner_skew} {
                    lappend resized [$inst getName] $master
                    set difference [expr {$difference - $delay + $smaller}]
                    break
                }
            }
        }
        if {abs($difference) <= $routed_tuner_skew} break
    }
    # Removals go first: replace_cell leaves the changed nets' parasitics
    # invalid, and remove_buffers then stops with EST-0104 (inconsistent
    # parasitics state), which a master swap ahead of a removal reproduced
    # on run 33's tree.
    if {[llength $removed]} {
        remove_buffers {*}$removed
    }
    foreach {name master} $resized {
        replace_cell $name $master
    }
    estimate_parasitics -placement
    puts "tuner_clk root delay cells: [llength $removed] removed, [expr {[llength $resized] / 2}] made smaller"
    if {![llength $removed] && ![llength $resized]} break
    update_routes
}

report_clock_arrivals 7_global_route_balanced

# The balance changed hold and setup on the crossings between the clocks.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/7_global_route_repair_balance.rpt

# antenna diodes at the macros, then antennas on the global routes
global_route -start_incremental
add_macro_diodes global_route
remove_stray_diodes
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/7_global_route_diodes.rpt
estimate_parasitics -global_routing
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $report_dir/7_global_route_antennas.rpt

# Fill goes in before detailed routing, without decaps, whose Metal1 breaks
# M1.b beside routed wires.
filler_placement $fill_cells
check_placement
global_connect

estimate_parasitics -global_routing
report_stage 7_global_route
report_clock_arrivals 7_global_route

save_stage 7_global_route

# clock skew on the worst setup paths
# Path ends are read out before any arrival is asked for, because a new
# query leaves the path ends stale.
set paths {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $skew_path_count -sort_by_slack] {
    set launch ""
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_register_clock]} {
            set launch [get_full_name $pin]
            break
        }
    }
    lappend paths [list [expr {[$path_end slack] * 1e9}] $launch \
        [get_full_name [get_property $path_end endpoint_clock_pin]] [get_full_name [$path_end pin]]]
}
set paths [lrange [lsort -real -index 0 $paths] 0 [expr {$skew_path_count - 1}]]
set file [open $report_dir/7_global_route_skew.txt w]
puts $file [format "%8s %8s %8s %8s  %s" slack launch capture skew "launch clock pin -> endpoint"]
foreach path $paths {
    lassign $path slack launch capture end
    set capture_arrival [lindex [clock_arrival [get_pins $capture]] 0]
    if {$launch eq ""} {
        puts $file [format "%8.3f %8s %8.3f %8s  input port -> %s" $slack - $capture_arrival - $end]
        continue
    }
    set launch_arrival [lindex [clock_arrival [get_pins $launch]] 0]
    puts $file [format "%8.3f %8.3f %8.3f %+8.3f  %s -> %s" $slack $launch_arrival $capture_arrival \
        [expr {$capture_arrival - $launch_arrival}] $launch $end]
}
close $file

# congestion between the macro columns
save_image -resolution 2.0 \
    -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {{Nets/Signal} false} -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} -display_option {{Nets/Clock} false} \
    $build_dir/7_global_route_congestion.png
