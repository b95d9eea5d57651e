# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
set block_masters {}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# outline
set site CoreSite
set die_width 936.0
set die_height 1402.38
set target_utilization 62

# macros
set gain_master RM_IHPSG13_1P_256x64_c2_bm_bist
set history_master RM_IHPSG13_2P_256x32_c2_bm_bist
set coef_master RM_IHPSG13_1P_256x48_c2_bm_bist
set band_b_height 211.68
set pin_gap 7.56
set dout_rows 2
set macro_halo 3.78

# narrowest column
set column_track_limit 0.60
set column_layers {Metal2 Metal4}

# pins
set data_pin_layer Metal3
set north_pin_layers {Metal2 Metal4}

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.3 Metal5 0.3}

# grid
set rail_width 0.44
set metal5_width 2.2
set metal5_pitch 40.0
set topmetal1_width 3.0
set topmetal1_pitch 30.0
set supply_pin_layer TopMetal1
set peak_power_w 0.060
set ir_drop_limit_pct 0.6

# scan
set scan_chains 16
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set sync_first_stage_pattern {*stage1*}

# placement
set place_density 0.62
set setup_target_ns -0.33

# clock tree
# The kit's fanout limit of 8 binds the leaves. No buffer distance: the
# tree builder keeps its own, and one of 160 um gave 29 levels.
set cts_cluster_size 8
set cts_max_skew 0.15
set sram_clock_lead 0.5

# timing repair
# Limits keep a fifth in hand for the sign-off's extraction, which reads
# wires about a tenth heavier than the flow's.
set setup_margin 0.0
set hold_margin 0.1
# hold repair chooses freely among the delay cells
set hold_dont_use {}
set route_hold_repair 1
set slew_margin 20
set cap_margin 20

# routing
# Detailed routing is quickest with Metal2 and Metal3 held back at global
# route; it stops before detailed route when global routes miss by more
# than the floor.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_congestion_iterations 50
set route_slack_floor -0.15
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 10

# eco
set eco_hold_margin 0.05

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# drop analysis
set peak_activity 0.25
set supply_volts 1.08
set source_spacing 100.0
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set clock_gate_power_w 0.0002
