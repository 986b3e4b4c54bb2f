if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "unknown mode $mode, expected func or shift"
}

# clocks
if {$mode eq "func"} {
    create_clock -name clk -period 8.695 [get_ports clk]
    create_clock -name tuner_clk -period 61.538 [get_ports tuner_clk]
} else {
    create_clock -name clk -period 40.0 [get_ports clk]
    create_clock -name tuner_clk -period 40.0 [get_ports tuner_clk]
}
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
if {$mode eq "func"} {
    # functional mode: scan and test mode off
    set_case_analysis 0 [get_ports test_mode]
    # The flow leaves scan_en free, so that shift paths get hold repair in the
    # same session as the functional paths.
    if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
        set_case_analysis 0 [get_ports scan_en]
    } else {
        # The flow times scan_en and the chains for hold only. Their setup
        # belongs to the shift mode, where ports have 20 ns, and the
        # functional periods would otherwise make repair chase the scan
        # enable tree and chains that cross from clk to tuner_clk.
        set_false_path -setup -from [get_ports scan_en]
        set_false_path -setup -to [get_pins */SCD]
    }
} else {
    # scan shift: test mode on, every chain shifting
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
# The platform's macro Liberty, which sign-off reads, gives A_DOUT a load
# limit of 6.4e-14 pF, its value in farads. The pin is held to 0.064 pF, the
# PDK Liberty's limit and the end of its delay tables.
set_max_capacitance 0.064 [get_pins */A_DOUT*]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival clk]
set tuner_ref [at_mean_arrival tuner_clk]

set tuner_inputs [get_ports {tuner_rst_n tuner_valid tuner_i[*] tuner_q[*]}]
set fft_inputs [get_ports {fft_smp_ready fft_bin_valid fft_bin_re[*] fft_bin_im[*] fft_bin_first fft_bin_tag}]
set fft_outputs [get_ports {fft_smp_valid fft_smp_i[*] fft_smp_q[*] fft_window fft_bin_ready}]
set test_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]

if {$mode eq "func"} {
    # west, tuner
    set_input_delay {*}$tuner_ref -max 27.7 $tuner_inputs
    set_input_delay {*}$tuner_ref -min 0.0 $tuner_inputs
    set_output_delay {*}$tuner_ref -max 27.7 [get_ports tuner_ready]
    set_output_delay {*}$tuner_ref -min 0.0 [get_ports tuner_ready]

    # north, fft neighbor
    set_input_delay {*}$core_ref -max 5.65 $fft_inputs
    set_input_delay {*}$core_ref -min 0.0 $fft_inputs
    set_output_delay {*}$core_ref -max 5.65 $fft_outputs
    set_output_delay {*}$core_ref -min 0.0 $fft_outputs

    # east, equalizer
    set_input_delay {*}$core_ref -max 3.5 [get_ports eq_ready]
    set_input_delay {*}$core_ref -min 0.0 [get_ports eq_ready]
    set_output_delay {*}$core_ref -max 3.5 [get_ports {eq_valid eq_data[*] eq_tag}]
    set_output_delay {*}$core_ref -min 0.0 [get_ports {eq_valid eq_data[*] eq_tag}]

    # reset and test ports
    set_input_delay {*}$core_ref -max 4.35 $test_inputs
    set_input_delay {*}$core_ref -min 0.0 $test_inputs
    set_output_delay {*}$core_ref -max 4.35 [get_ports {scan_out[*]}]
    set_output_delay {*}$core_ref -min 0.0 [get_ports {scan_out[*]}]

    # tuner crossing
    # The FIFO pointers cross in Gray code into sync_2ff stages, and rst_n
    # reaches the tuner side only through its reset synchronizer. Each path is
    # bounded to one core period, so that a pointer is never skewed by more
    # than one sample and a held FIFO word settles before its pointer is
    # seen. Hold has no meaning between the asynchronous clocks.
    set_max_delay -ignore_clock_latency 8.695 -from [get_clocks tuner_clk] -to [get_clocks clk]
    set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk] -to [get_clocks tuner_clk]
    set_false_path -hold -from [get_clocks tuner_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tuner_clk]
    # rst_n releases the tuner side through its own reset synchronizers, and
    # scan_in reaches the tuner_clk flops that lead chains 0 and 1. Their input
    # delays count from the mean clock arrival, about 4 to 5 ns into the tree,
    # which the bound above does not allow for, so these paths are bounded to
    # two core periods from that reference.
    set_max_delay -ignore_clock_latency 17.39 -from [get_ports {rst_n scan_in[*]}] -to [get_clocks tuner_clk]
} else {
    # every port at the tester's half period
    set core_inputs [get_ports {fft_smp_ready fft_bin_valid fft_bin_re[*] fft_bin_im[*]
        fft_bin_first fft_bin_tag eq_ready rst_n scan_en test_mode scan_in[*]}]
    set core_outputs [get_ports {fft_smp_valid fft_smp_i[*] fft_smp_q[*] fft_window
        fft_bin_ready eq_valid eq_data[*] eq_tag scan_out[*]}]
    set_input_delay {*}$tuner_ref -max 20.0 $tuner_inputs
    set_input_delay {*}$tuner_ref -min 0.0 $tuner_inputs
    set_output_delay {*}$tuner_ref -max 20.0 [get_ports tuner_ready]
    set_output_delay {*}$tuner_ref -min 0.0 [get_ports tuner_ready]
    set_input_delay {*}$core_ref -max 20.0 $core_inputs
    set_input_delay {*}$core_ref -min 0.0 $core_inputs
    set_output_delay {*}$core_ref -max 20.0 $core_outputs
    set_output_delay {*}$core_ref -min 0.0 $core_outputs
}
