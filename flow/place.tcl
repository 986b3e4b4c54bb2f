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

# Tie cells of macro pins go beside their pins, outside the keep-out on the
# pin edge. repair_tie_fanout gives each load a cell of its own, at one end of
# the macro, and the slowest pins at the fast corner were then tied from
# 400 um away. Pins of one macro edge that take the same constant share a
# cell where they lie within tie_span of the first, up to the cells' fanout
# limit: a macro has about 210 tied pins (BIST, bit mask, delay), 11.2 um a
# data bit apart, and a cell each filled the channels along the pin edges.
set tie_span 40.0
set tie_fanout 8
set dbu [$block getDbUnitsPerMicron]
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
set tie_groups [dict create]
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
    set side [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax] ? "south" : "north"}]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    dict lappend tie_groups [list [$macro getName] $side [[$inst getMaster] getName]] [list $x $inst $load]
}
set span [expr {round($tie_span * $dbu)}]
set kept_ties 0
set removed_ties 0
dict for {key entries} $tie_groups {
    lassign $key macro_name side
    set box [[$block findInst $macro_name] getBBox]
    if {$side eq "south"} {
        set y [expr {[$box yMin] - round(($halo_y + 3.78) * $dbu)}]
    } else {
        set y [expr {[$box yMax] + round($halo_y * $dbu)}]
    }
    set entries [lsort -integer -index 0 $entries]
    while {[llength $entries]} {
        set first [lindex $entries 0 0]
        set group {}
        foreach entry $entries {
            if {[llength $group] == $tie_fanout || [lindex $entry 0] - $first > $span} break
            lappend group $entry
        }
        set entries [lrange $entries [llength $group] end]
        set tie [lindex $group 0 1]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        foreach entry [lrange $group 1 end] {
            lassign $entry - other load
            set old [$load getNet]
            $load disconnect
            $load connect $net
            odb::dbInst_destroy $other
            odb::dbNet_destroy $old
            incr removed_ties
        }
        set x [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr kept_ties
    }
}
puts "macro tie cells beside their pins: $kept_ties, $removed_ties merged into them"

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
