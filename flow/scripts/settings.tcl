# Place-and-route settings

# design and views
set design laager_bie
set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tags {L R SL}
set macro_masters {fakeram_256x128 fakeram_32x46 fakeram7_64x256}
set slow_corner SS

# layers
set min_route_layer M2
set max_route_layer M7
set min_clock_layer M4
set top_supply_layer M7

# floorplan
set core_utilization 0.52
set die_aspect 1.6
set core_margin 4.0
set site asap7sc7p5t

# macros
set bank_pattern {*bank*}
set bi_tracker_pattern {*bi_tracker*}
set host_tracker_pattern {*host_tracker*}
set line_buffer_pattern {*line_buffer*}
set bank_channel 16.0
set bank_pair_gap 10.0
set bank_stack_gap 3.24
set south_band 12.15
set macro_halo 1.5
set tracker_offset 8.0
set line_buffer_inset_north 12.0
set line_buffer_inset_east 20.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
set m5_width 0.408
set m5_spacing 0.072
set m5_pitch 4.32
set m5_offset 0.394
set m5_offset_step 0.072
set m5_offset_tries 30
set rail_stack_cuts 2
# 0 is the minimum pitch (flow/scripts/pdn.tcl); 1.08 um read 3.03% of drop in r32
set rail_cut_pitch 0
set m6_width 0.544
set m6_spacing 0.096
set m6_pitch 5.76
set m6_offset 2.0
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch 4.48
set m7_offset 3.0
set tracker_master fakeram_32x46
set tracker_m5_width 0.216
set tracker_m5_spacing 0.072
set tracker_m5_pitch 1.44
set tracker_m5_offset 0.3
set ring_width 0.544
set ring_spacing 0.096
set ring_core_offset 0.6
set v6_cut_pitch {0.078 0.078}
set supply_pin_depth 1.0

# pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5}
set pin_length 0.3
set upper_part {0.50 0.96}
set lower_part {0.12 0.42}

# scan
set scan_enable_port scan_en
set clock_gate_test_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_gate AND2x2_ASAP7_75t_R
set mclk_chains 7
set async_ports {mrst_n frst_n}

# placement
set tie_separation 0
set place_density 0.68
set place_setup_margin 0
# Only the synthesized clock gate, ICGx1 in RVT, is used: a repair that
# swapped a gate to SLVT or resized it moved its whole branch against the
# tree's balance (design review CT-1).
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* ICGx*DC* ICGx2_* ICGx3_* ICGx4_* ICGx5_* ICGx6_* ICGx8_* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL}
set ocv_derate 0.05
set macro_derate 0.10

# estimates after placement
set groute_adjustment 0.25
set ir_corner TT
set ir_supply 0.70
set ir_input_activity 0.2
set bank_power_mw 1.5
set line_buffer_power_mw 2.0
set tracker_power_mw 0.4
