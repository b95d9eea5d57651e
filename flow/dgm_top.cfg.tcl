# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set block_masters {dgm_part}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# outline
set site CoreSite
set partition_count 4
set channel_width 40.0
set side_margin 108.0
set south_strip 45.36
set north_strip 226.8
set target_utilization 62

# macros
set seed_master RM_IHPSG13_1P_256x16_c2_bm_bist
set trace_master RM_IHPSG13_1P_256x64_c2_bm_bist
set partition_pattern {u_part*}
set pin_gap 7.56
set dout_rows 2
set macro_halo 3.78
set partition_halo 2.0

# pins
set data_pin_layer Metal2
set north_pin_layers {Metal2 Metal4}

# routing
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-Metal5
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.3 Metal5 0.3 TopMetal1 0.3}

# grid
# TopMetal2 trunks lie over every partition strap, 15 um apart and
# alternating, so that each strap is fed over its whole length. Two buses
# along the north edge carry the taps; the VDD trunks pass under the VSS bus
# on TopMetal1.
set rail_width 0.44
set metal5_width 2.2
set metal5_pitch 40.0
set trunk_width 9.0
set trunk_pitch 15.0
set trunk_space 5.0
set bus_height 30.0
set bus_space 5.0
set jumper_overlap 10.0
set edge_overhang 0.9
set tap_count 5
set tap_width 30.0
set ir_drop_limit_pct 1.0

# scan
set scan_chains 16
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set sync_first_stage_pattern {*stage1*}

# placement
# The top's own logic fills about three quarters of the north strip, the
# only room it has: the south strip and side margins are held to a fifth.
set place_density 0.80
set strip_density 20
set setup_target_ns -0.33
# sample reset trunk to the i/o registers: fixed buffers at this spacing
set reset_trunk_cell sg13g2_buf_8
set reset_trunk_step 350.0
set reset_leaf_gap 8.0

# drop analysis
set peak_activity 0.25
set supply_volts 1.08
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set clock_gate_power_w 0.0002
set clock_mux_patterns {u_clock_mux_*}
set partition_power_w 0.062
