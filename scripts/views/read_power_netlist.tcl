source [file join [file dirname [info script]] ../../flow/settings.tcl]

set views_dir $::env(VIEWS_DIR)
set failed 0

# The kit's Liberty has no supply pins, so this netlist is linked against
# the LEF alone.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $views_dir/${top}_power.v
link_design $top

set block [ord::get_db_block]
set count [llength [$block getInsts]]
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL" || [$block findBTerm $supply] eq "NULL"} {
        puts "FAIL power_netlist no $supply port"
        set failed 1
        continue
    }
    set pins [llength [$net getITerms]]
    if {$pins < $count} {
        puts "FAIL power_netlist $supply reaches $pins pins of $count instances"
        set failed 1
    }
}
puts "power netlist: $count instances"

exit $failed
