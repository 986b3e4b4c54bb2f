source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] row_refine.tcl]

load_stage 4_global_place
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ties and port buffers
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]

# Tie cells of macro pins go beside their pin, outside the keep-out on the
# pin edge. repair_tie_fanout leaves them at one end of the macro, and the
# slowest pins at the fast corner were tied from 400 um away.
set dbu [$block getDbUnitsPerMicron]
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
set moved_ties 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tie_masters} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set macro [$load getInst]
    if {![[$macro getMaster] isBlock]} continue
    set pin [$load getBBox]
    set box [$macro getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
        set y [expr {[$box yMin] - round(($halo_y + 3.78) * $dbu)}]
    } else {
        set y [expr {[$box yMax] + round($halo_y * $dbu)}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved_ties
}
puts "macro tie cells beside their pins: $moved_ties"

report_row_crossings global_place
refine_rows global_place

estimate_parasitics -placement
buffer_ports -inputs -outputs
# buffer_ports leaves out inputs under case analysis
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets test_mode] \
    -buffer_name test_mode_buffer -net_name test_mode_buffered

# electrical repair
# repair_design leaves nets under case analysis alone, so the case on
# test_mode is lifted while its fanout is buffered.
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports test_mode]
refine_rows repair_design
detailed_placement
estimate_parasitics -placement
report_stage 5_place_repair_design

# timing repair, slow corner
# Buffering strung 45 rebuffer cells on one u_pilot path in its second pass,
# so the pass after the strings are taken out only sizes and swaps. Hold is
# left to the tree, whose clock arrivals decide it.
repair_timing -setup -setup_margin $place_setup_margin
if {[remove_buffer_chains]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $place_setup_margin -skip_buffering
}
refine_rows repair_timing
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 5_place
report_row_crossings 5_place

save_stage 5_place
