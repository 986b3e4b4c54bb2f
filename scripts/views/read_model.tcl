set library $::env(LIBRARY)
set name [file rootname [file tail $library]]

read_liberty $library
read_verilog [file join [file dirname [info script]] wrapper.v]
link_design views_top

set count [llength [join [get_timing_edges -of_objects [get_cells u_block]]]]
if {!$count} {
    puts "FAIL $name has no timing arcs"
    exit 1
}

# clock to output, with the latency inside the block
create_clock -name clk -period 100 [get_ports clk]
create_clock -name tuner_clk -period 100 [get_ports tuner_clk]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock clk [all_outputs]
set latest [expr {100 - [sta::time_sta_ui [sta::worst_slack_cmd max]]}]
set earliest [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "model %s: %d arcs, clock to output %.3f to %.3f ns" $name $count $earliest $latest]
