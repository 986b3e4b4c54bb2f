foreach liberty $::env(POWER_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(POWER_NETLIST)
link_design isdbt_sync

set ::SIGNOFF_MODE func
read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}

# the clocks must exist before the activity is read, because toggle counts are scaled by the period
read_saif -scope dut $::env(POWER_SAIF)
report_activity_annotation > $::env(POWER_OUT)/annotation.txt

report_power > $::env(POWER_OUT)/power.txt
report_power -format json -digits 6 > $::env(POWER_OUT)/power.json
report_power -instances [get_cells *] -format json > $::env(POWER_OUT)/instances.json
puts "power report written"
