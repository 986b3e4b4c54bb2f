source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(VIEWS_DIR)
set mode $::env(SIGNOFF_MODE)
file mkdir $views_dir

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build_dir/8_final.odb
read_spef $build_dir/8_final_slow.spef

# The port budgets take their reference register from the routed tree, so
# the constraints are written once the slow corner's parasitics are in.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views_dir/${top}_$mode.sdc
