source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(PNR_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $threads
set stage_start [clock seconds]

proc fail {message} {
    puts stderr "FLOW ERROR: $message"
    exit 1
}

proc read_libs {} {
    global slow_libs fast_libs
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
}

# Constraints as the flow times them, functional clocks with scan_en free.
# After the clock tree they are read again with clock_tree_built set, so that
# the port budgets count from the mean clock arrival.
proc read_constraints {{tree_built 0}} {
    set ::flow_scan_free 1
    set ::clock_tree_built $tree_built
    read_sdc $::env(SDC_FILE)
    estimate_rc
}

# Wire RC for estimates, from the platform's nominal values: the corner's
# capacitance scale on every layer, and on the placement estimate a detour
# factor as well, since routes around the macros came out longer than their
# Steiner trees.
proc estimate_rc {} {
    global rc_corner_scale rc_detour_scale
    rename ::set_layer_rc ::nominal_set_layer_rc
    rename ::set_wire_rc ::nominal_set_wire_rc
    foreach {corner scale} $rc_corner_scale {
        proc ::set_layer_rc {args} [list scaled_rc nominal_set_layer_rc $corner $scale 1.0]
        proc ::set_wire_rc {args} [list scaled_rc nominal_set_wire_rc $corner $scale [dict get $rc_detour_scale $corner]]
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    }
    rename ::set_layer_rc {}
    rename ::set_wire_rc {}
    rename ::nominal_set_layer_rc ::set_layer_rc
    rename ::nominal_set_wire_rc ::set_wire_rc
}

proc scaled_rc {command corner cap_scale length_scale} {
    upvar args args
    set scale 1.0
    set scaled {}
    foreach word $args {
        if {$scale != 1.0} {
            set word [expr {$word * $scale}]
        }
        set scale 1.0
        switch -- $word {
            -capacitance {set scale [expr {$cap_scale * $length_scale}]}
            -resistance {set scale $length_scale}
        }
        lappend scaled $word
    }
    ::$command -corner $corner {*}$scaled
}

# Parasitics of the routed wires at sign-off's corners: one extraction, with
# capacitance scaled to the maximum RC for slow and the minimum for fast.
proc extract_corners {name} {
    global build_dir rcx_rules rc_corner_scale
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/$name.spef
    set file [open $build_dir/$name.spef]
    set text [read $file]
    close $file
    foreach {corner scale} $rc_corner_scale {
        set corner_text $text
        if {![regsub {\*C_UNIT 1 PF} $corner_text "*C_UNIT $scale PF" corner_text]} {
            fail "$name.spef has no C_UNIT line of 1 PF"
        }
        set file [open $build_dir/${name}_$corner.spef w]
        puts -nonewline $file $corner_text
        close $file
        read_spef -corner $corner $build_dir/${name}_$corner.spef
    }
}

proc load_stage {name} {
    global build_dir
    read_libs
    read_db $build_dir/$name.odb
}

proc save_stage {name} {
    global build_dir stage_start
    write_db $build_dir/$name.odb
    puts "$name: [expr {[clock seconds] - $stage_start}] s"
}

# macros by the wrapper instance that holds them
proc find_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc report_stage {name} {
    global report_dir
    sta::redirect_file_begin $report_dir/$name.rpt
    report_design_area
    puts "setup, slow corner"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    puts "hold, fast corner"
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3
    report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3
    sta::redirect_file_end
    puts [exec grep -E "^(Design area|worst slack|tns)" $report_dir/$name.rpt]
}

# Macro columns, rows and regions in microns, from the core and the settings.
# Rows are counted from the north and stacked from the south edge up, so that
# rounding to whole rows goes to the north band.
proc floorplan_geometry {} {
    global edge_margin sram_width sram_height column_gap south_margin \
        channel_a channel_b channel_c macro_pair_space slot_rows time_domain_width
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x0 [expr {[$core xMin] / double($dbu)}]
    set y0 [expr {[$core yMin] / double($dbu)}]
    set x1 [expr {[$core xMax] / double($dbu)}]
    set y1 [expr {[$core yMax] / double($dbu)}]
    set geometry [dict create core [list $x0 $y0 $x1 $y1]]

    set x [expr {$x0 + $edge_margin}]
    foreach column {W C E} {
        dict set geometry column $column [expr {round($x / 0.48) * 0.48}]
        set x [expr {$x + $sram_width + $column_gap}]
    }
    set y [expr {$y0 + $south_margin}]
    foreach row {6 5 4 3 2 1} below [list 0 $channel_c $macro_pair_space $channel_b $macro_pair_space $channel_a] {
        set y [expr {$y + $below}]
        dict set geometry row $row [expr {ceil($y / 0.42 - 1e-6) * 0.42}]
        set y [expr {[dict get $geometry row $row] + $sram_height}]
    }
    dict set geometry north_band_y0 $y
    dict set geometry gaps [list \
        [expr {[dict get $geometry column W] + $sram_width + $column_gap / 2}] \
        [expr {[dict get $geometry column C] + $sram_width + $column_gap / 2}]]
    dict set geometry split [expr {$x0 + $time_domain_width * ($x1 - $x0)}]

    # slots: lower left, orientation, centre of the pin edge
    foreach {row orient} $slot_rows {
        foreach column {W C E} {
            set x [dict get $geometry column $column]
            set y [dict get $geometry row $row]
            set pin_y [expr {$orient eq "R0" ? $y : $y + $sram_height}]
            dict set geometry slot $column$row [list $x $y $orient [expr {$x + $sram_width / 2}] $pin_y]
        }
    }

    # regions for utilization, as lists of rectangles
    set row [dict get $geometry row]
    set band [dict get $geometry north_band_y0]
    set split [dict get $geometry split]
    set gap_west [lindex [dict get $geometry gaps] 0]
    dict set geometry region time_domain [list \
        [list $x0 $band $split $y1] \
        [list $x0 [dict get $row 2] $gap_west $band]]
    dict set geometry region bin_interface [list [list $split $band $x1 $y1]]
    dict set geometry region channel_a [list [list $gap_west [dict get $row 2] $x1 $band]]
    dict set geometry region channel_b [list [list $x0 [expr {[dict get $row 4] + $sram_height}] $x1 [dict get $row 3]]]
    dict set geometry region channel_c [list [list $x0 [expr {[dict get $row 6] + $sram_height}] $x1 [dict get $row 5]]]
    dict set geometry region gaps [list \
        [list $x0 [dict get $row 3] $x1 [dict get $row 2]] \
        [list $x0 [dict get $row 5] $x1 [expr {[dict get $row 4] + $sram_height}]] \
        [list $x0 $y0 $x1 [expr {[dict get $row 6] + $sram_height}]]]
    return $geometry
}

# Distance between the pin edges of two slots, as the wires run: along a
# shared channel, or through the nearer column gap.
proc slot_distance {geometry a b} {
    lassign [dict get $geometry slot $a] - - - xa ya
    lassign [dict get $geometry slot $b] - - - xb yb
    if {abs($ya - $yb) < 1.0} {
        return [expr {abs($xa - $xb)}]
    }
    set best 1e12
    foreach gap [dict get $geometry gaps] {
        set best [expr {min($best, abs($xa - $gap) + abs($xb - $gap))}]
    }
    return [expr {$best + abs($ya - $yb)}]
}

# Clock arrival at a register's clock pin, latest at the slow corner and
# earliest at the fast, in ns.
proc clock_arrival {pin} {
    return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc mean_arrivals {clock} {
    set late 0.0
    set early 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        lassign [clock_arrival $pin] pin_late pin_early
        set late [expr {$late + $pin_late}]
        set early [expr {$early + $pin_early}]
        incr count
    }
    return [list [expr {$late / $count}] [expr {$early / $count}]]
}

# Registers on the budgeted port paths, as a list of clock pin, arrival at
# both corners and offset from the mean at the slow corner.
proc port_register_offsets {} {
    set found {}
    foreach clock {clk tuner_clk} {
        if {$clock eq "clk"} {
            set inputs [get_ports {fft_smp_ready fft_bin_valid fft_bin_re[*] fft_bin_im[*] fft_bin_first fft_bin_tag eq_ready}]
            set outputs [get_ports {fft_smp_valid fft_smp_i[*] fft_smp_q[*] fft_window fft_bin_ready eq_valid eq_data[*] eq_tag}]
        } else {
            set inputs [get_ports {tuner_valid tuner_i[*] tuner_q[*]}]
            set outputs [get_ports tuner_ready]
        }
        set registers [dict create]
        foreach inst [concat \
            [get_fanout -from $inputs -flat -only_cells -endpoints_only] \
            [get_fanin -to $outputs -flat -only_cells -startpoints_only]] {
            set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
            if {[llength $clock_pin] && ![string match sg13g2_slgcp_* [get_property $inst ref_name]]} {
                dict set registers [get_full_name $clock_pin] $clock_pin
            }
        }
        lassign [mean_arrivals $clock] mean_late mean_early
        dict for {name pin} $registers {
            lassign [clock_arrival $pin] late early
            lappend found $name $late $early [expr {$late - $mean_late}]
        }
    }
    return $found
}

# Clock arrivals of the port registers and of each macro against its
# capture registers.
proc report_clock_arrivals {name} {
    global report_dir
    set file [open $report_dir/${name}_arrivals.txt w]
    foreach clock {clk tuner_clk} {
        lassign [mean_arrivals $clock] late early
        puts $file [format "mean %-10s slow %.3f fast %.3f" $clock $late $early]
    }
    set worst_early 0.0
    set worst_late 0.0
    foreach {pin late early offset} [port_register_offsets] {
        set worst_early [expr {min($worst_early, $offset)}]
        set worst_late [expr {max($worst_late, $offset)}]
        puts $file [format "port %-60s slow %.3f fast %.3f offset %+.3f" $pin $late $early $offset]
    }
    set worst_macro 0.0
    foreach inst [find_macros .] {
        set macro [$inst getName]
        set macro_clock [get_pins $macro/A_CLK]
        lassign [clock_arrival $macro_clock] macro_late
        set total 0.0
        set count 0
        foreach flop [get_fanout -from [get_pins $macro/A_DOUT*] -flat -only_cells -endpoints_only -levels 4] {
            set clock_pin [get_pins -quiet [get_full_name $flop]/CLK]
            if {[llength $clock_pin]} {
                set total [expr {$total + [lindex [clock_arrival $clock_pin] 0]}]
                incr count
            }
        }
        set capture [expr {$count ? $total / $count : 0.0}]
        set worst_macro [expr {max($worst_macro, abs($macro_late - $capture))}]
        puts $file [format "macro %-45s A_CLK %.3f capture %.3f (%d flops) offset %+.3f" \
            $macro $macro_late $capture $count [expr {$macro_late - $capture}]]
    }
    close $file
    puts [format "%s: port registers %+.3f to %+.3f ns from the mean, macros within %.3f ns of their capture registers" \
        $name $worst_early $worst_late $worst_macro]
}

# repair_timing can leave strings of rebuffer cells that only add delay.
# Every buffer of such a string is taken out, so that the next repair can
# start from the plain net.
proc remove_buffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL" || [llength [$input getITerms]] != 2} continue
        set driver [$input getFirstOutput]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
            lappend names [$inst getName] [[$driver getInst] getName]
        }
    }
    set names [lsort -unique $names]
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    puts "rebuffer cells removed from strings: [llength $names]"
    return [llength $names]
}
