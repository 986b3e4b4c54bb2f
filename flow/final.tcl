source [file join [file dirname [info script]] common.tcl]

load_stage 7_route_idle
read_constraints 1
set_propagated_clock [all_clocks]

global_connect
save_stage 8_final
write_def $build_dir/8_final.def
write_verilog -remove_cells $fill_cells $build_dir/8_final.v

# timing on extracted parasitics
# The database and DEF are written first, because extraction drops the
# router's patches.
extract_corners 8_final
report_stage 8_final
report_clock_arrivals 8_final
