# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $platform_dir/lef/$sram_master.lef
# The macro Liberty is read from the PDK, because the platform's copy gives
# the A_DOUT load limit in farads (6.4e-14) and that stops the resizer.
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set slow_libs [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_lib_dir/${sram_master}_slow_1p08V_125C.lib]
set typ_libs [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_lib_dir/${sram_master}_typ_1p20V_25C.lib]
set fast_libs [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_lib_dir/${sram_master}_fast_1p32V_m55C.lib]
# the Makefile's THREADS
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# design
set top isdbt_sync
set clock_period_ps 8695

# synthesis
# Scan flops are left to the scan step, and clock gates come only from the
# wrappers.
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
}
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set latch_map $platform_dir/cells_latch.v

# floorplan
set site CoreSite
set sram_width 784.48
set sram_height 191.34
set column_gap 80.0
set edge_margin 8.0
# The outline is fixed at RTL freeze (die 2536.32 x 1583.82 um). Channel
# heights come from the units' routed cell area at 50 to 60%, and the north
# band takes what is left of the core. Channel A carries the data macros'
# buses between rows 1 and 2, and at 72 um global routing overflowed there.
set core_width 2529.60
set core_height 1576.26
set channel_a 80.0
set channel_b 166.0
set channel_c 56.0
set south_margin 8.0
# The bin interface takes the north band east of this share of the width. At
# two thirds it held 48.5% of its free area after the tree (run 54), under
# the 50% floor, and at 70% 52.2% (run 55).
set time_domain_width 0.70
# die margins keep the core on the site and track grids
set die_margin_x 3.36
set die_margin_y 3.78
# keep-out around each macro, across and along its rows
set halo_x 8.0
set halo_y 4.0
# Back-to-back macros keep the kit's NWell space to different nets (NW.b1,
# 1.8 um), since their NWell and Metal4 reach the cell edge.
set macro_pair_space 1.8

# slots from north, one per macro row: row, orientation of the carrier macros
set slot_rows {
    1 R0
    2 MX
    3 R0
    4 MX
    5 R0
    6 MX
}

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_spacing 2.0

# power grid
# TopMetal1 pairs stand at every twelfth of the core width, so that pairs fall
# on the supply taps at one sixth, one half and five sixths.
set grid_rail_width 0.44
set grid_m5_width 1.6
set grid_m5_spacing 2.0
set grid_m5_pitch 38.0
set grid_tm1_width 5.0
set grid_tm1_spacing 5.0
set grid_tm1_divisions 12
set supply_tap_fractions {1 3 5}
set supply_pin_length 10.0

# placement
set place_density 0.60
set scan_chain_count 16
set scan_map {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set lockup_cell sg13g2_dllrq_1
# Placement and the tree repair to a margin, which the global route and the
# routed wires take back, and later stages to zero.
set place_setup_margin 0.2
set setup_margin 0.0
# Nets longer than this are buffered even where slew and capacitance allow
# them. The resizer puts the best buffer spacing at 1,156 um of Metal3.
set max_wire_length 1200
set hold_margin 0.03
# Row refinement moves a cell across a macro row when that saves 40 um of
# estimated wire. A moved cell lands up to 20 um deep in its new band before
# legalization, which changes each of its nets (two on most cells) by as
# much, so smaller gains are within the estimate.
set row_refine_max_pins 10
set row_refine_min_gain 40.0
set row_refine_band_fill 0.65
set row_refine_depth 20.0
set row_refine_shift 100.0
set row_refine_passes 4
set row_refine_group_space 20.0

# clock tree
# Liberty's fanout limit of 8 binds clock nets too, so leaf clusters take at
# most 8 sinks.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
set cts_delay_cell sg13g2_dlygate4sd1_1
set balance_rounds 4
set tuner_delay_cell sg13g2_dlygate4sd3_1
set tuner_delay_limit 12
set cts_delay_step 0.1
set port_skew_target 0.15

# routing
set signal_layer_min Metal2
set signal_layer_max Metal5
# Light adjustments for placement, because the north to south buses have
# only the column gaps on Metal2 and Metal4. At 0.65 on Metal2 the gaps
# overflowed ten times over at global route with the central read mux.
set layer_adjustments {Metal2 0.25 Metal3 0.25 Metal4 0.1 Metal5 0.1}
# Nets between channel A and the bands beside it cross the macro rows only in
# the column gaps, where Metal2 and Metal4 are the only vertical layers. At
# the placement adjustments the east gap overflowed and 35 nets were routed
# over the macros, where the detailed router can only short them. Lighter
# vertical adjustments halve the overflow on run 15's tree.
set route_layer_adjustments {Metal2 0.1 Metal3 0.25 Metal4 0.0 Metal5 0.1}
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# The router settles within about 20 passes here, on a few dozen shorts to
# the macros' supply stripes. It stops there, and the repair stage after it
# routes those nets again.
set route_iterations 24
set rcx_rules $platform_dir/rcx_patterns.rules
# Sign-off times the slow corner at maximum RC and the fast at minimum, both
# about 11% from the nominal extraction, by scaling capacitance.
set rc_corner_scale {slow 1.12 fast 0.88}
# Routed wire capacitance over the placement estimate on the same cells in
# run 12: 1.0 on short nets, 1.18 from 10 fF and 1.49 from 50 fF.
set rc_detour_scale {slow 1.2 fast 1.0}

# utilization limits, per region and block
set util_min 0.50
set util_max 0.60
