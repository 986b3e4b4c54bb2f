source [file join [file dirname [info script]] ../../flow/settings.tcl]

set views_dir $::env(VIEWS_DIR)
set check_dir $::env(CHECK_DIR)
set mode $::env(MODE)
set failed 0

proc fail {item message} {
    global failed
    puts "FAIL $item $message"
    set failed 1
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $views_dir/$top.v
link_design $top

# every cell timed by the kit's Liberty
set untimed 0
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} {
        incr untimed
    }
}
if {$untimed} {
    fail netlist "$untimed instances without a Liberty cell"
}
puts "netlist: [llength [get_cells *]] instances, [llength [get_ports *]] ports"

# ports for the abstract and the models
set file [open $check_dir/ports.txt w]
puts $file [join [lsort [lmap port [get_ports *] {get_full_name $port}]] \n]
close $file

# constraints of the mode
read_sdc $views_dir/${top}_$mode.sdc
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {clk tuner_clk}} {
    fail sdc "$mode defines the clocks {$clocks}"
}

# Every driver that has a load must be annotated. Outputs left open, such
# as clkload cells and unused macro bits, have no net to annotate.
foreach corner {fast typ slow} {
    read_spef $views_dir/${top}_$corner.spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set missing 0
    foreach line [split $report \n] {
        if {![string match " *" $line]} continue
        set net [[get_pins [string trim $line]] net]
        if {$net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            incr missing
        }
    }
    if {$missing} {
        fail spef "$corner leaves $missing loaded drivers without parasitics"
    }
}
puts "$mode at the slow corner"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

exit $failed
