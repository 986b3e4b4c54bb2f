source [file join [file dirname [info script]] common.tcl]

set stage $::env(EXTRACT_STAGE)
load_stage $stage
read_constraints 1
set_propagated_clock [all_clocks]

# parasitics of the routed wires
# Extraction runs in a session of its own, because it leaves the wires in
# memory in a form (non-orthogonal segments) that the detailed router of the
# repair stage refuses.
extract_corners $stage
report_stage ${stage}_extracted
