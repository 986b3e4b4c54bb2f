source [file join [file dirname [info script]] common.tcl]

load_stage 6_cts
read_constraints 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# global route
# Nets between channel A and the bands beside it cross the macro rows only in
# the column gaps, where Metal2 and Metal4 are the only vertical layers. At
# the placement adjustments the east gap overflowed and 35 nets were routed
# over the macros, where the detailed router can only short them. Lighter
# vertical adjustments halve the overflow on run 15's tree.
set route_layer_adjustments {Metal2 0.1 Metal3 0.25 Metal4 0.0 Metal5 0.1}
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

# antennas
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

# congestion between the macro columns
save_image -resolution 2.0 \
    -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {{Nets/Signal} false} -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} -display_option {{Nets/Clock} false} \
    $build_dir/7_global_route_congestion.png
