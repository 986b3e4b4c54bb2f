source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
read_db $build_dir/8_final.odb

# abstract
# Every routing layer that the block uses is blocked over the whole outline,
# so that the chip routes across it only on TopMetal2.
write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef

# netlists
write_verilog -remove_cells $fill_cells $views_dir/$top.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $views_dir/${top}_power.v
