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
# The west margin carries u_part0's data nets as a channel does, and the
# east margin carries none, so neither holds logic. All the height that the
# area ceiling leaves goes to the north strip.
set west_margin 40.0
set east_margin 20.0
set south_strip 68.04
set die_area_limit 7000000.0
set target_utilization 62

# macros
set seed_master RM_IHPSG13_1P_256x16_c2_bm_bist
set trace_master RM_IHPSG13_1P_256x64_c2_bm_bist
# the tables' centres on the north edge, as fractions of the die width
set trace_centre 0.25
set seed_centre 0.75
set partition_pattern {u_part*}
set pin_gap 7.56
set dout_rows 2
set macro_halo 3.78
set partition_halo 2.0

# pins
set data_pin_layer Metal2
set corner_keepout 10.0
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
set strap_width 3.0
set strap_step 3
set column_strap_width 100.0
set bus_height 30.0
set bus_space 5.0
set jumper_overlap 10.0
set tap_count 5
set tap_width 30.0
set ir_drop_limit_pct 1.0

# scan
set scan_chains 16
set lockup_cell sg13g2_dllrq_1
set scan_port_buffer sg13g2_buf_2
set tie_high_cell sg13g2_tiehi
set sync_first_stage_pattern {*stage1*}
# registers at the end of each chain, next to the scan_out pins
set scan_end_registers 4

# placement
# The top's own logic takes the north strip. With the grid's via stacks under
# narrow straps only, global route left no gcell edge short at 0.82, 0.85
# and 0.88 (runs/015), but at 0.85 seven edges under the trace SRAM came
# short by two or three tracks on a later synthesis (runs/020), and 0.82
# routes. The south strip is held to a fifth, but for the i/o
# blocks and room beside them for their clock tree. Every i/o register has a
# gap beside it where its port buffer is placed, so that the strip's few
# horizontal tracks are not spent on the way from pin to buffer to register.
set place_density 0.82
set strip_density 20
set port_buffer_gap 2.88
set port_buffer_room 48.0
set port_buffer_stage place
set setup_target_ns -0.33
# sample reset trunk to the i/o registers: fixed buffers at this spacing
set reset_trunk_cell sg13g2_buf_8
set reset_trunk_step 350.0
set reset_leaf_gap 8.0
# sample clock: its mux beside the pin, and a trunk of fixed buffers up the
# central channel beside the reset trunk to a copy of the mux in the north
# strip
set sample_clock_mux {u_clock_mux_sample*}
set clock_trunk_cell sg13g2_buf_8
set clock_trunk_offset 12.0
set clock_trunk_nets {clk_sample_north clk_sample_io}
# The i/o registers' clock passes through a chain of the trunk's buffers
# beside the mux, to stand as late as the partitions' registers. Six (as many
# as the trunk) left them 0.61 ns ahead of the mean at the slow corner, and
# asking the tree builder for the difference did not converge (runs/017);
# each buffer adds about 0.1 ns. Twelve matched the partition before its
# tree came 0.19 ns shorter; since then ten do (runs/020).
set io_clock_buffers 10
set clock_trunk_pattern clk_trunk_*
# In the scan modes these ten balance the i/o registers against the rest
# on tck, which reaches the mux from the north edge; on the sample clock
# they left the i/o registers 0.66 ns (slow) and 0.33 ns (fast) ahead of the
# top's mean (runs/021, clock arrival table of the runs/020 layout). The
# clock tree stage puts delay buffers at the mux's sample clock input until
# the i/o registers stand at the mean, on the sample clock alone. Sign-off
# reads their midpoint about 0.15 ns earlier against the mean than the clock
# tree stage does, because the wires of the large trees add more delay in
# its extraction (row, runs/027: inputs 0.551 ns early against 0.248;
# column, runs/026: 0.47 against 0.335), so the alignment aims that much late.
set io_align_clock clk_sample
set io_align_step 0.1
set io_align_target 0.15
set io_align_rounds 3
set io_align_tolerance 0.05
# The ADC inputs' capture and the merged outputs' launch each needed about
# 0.15 ns of delay cells at the fast corner against their min-0 budgets
# (runs/021); the inputs stand early and the outputs late by this much at
# the slow corner, about 0.13 ns at the fast one. 0.3 ns keeps the furthest
# i/o register within two thirds of the 0.5 ns that the clocks check allows.
set io_split_offset 0.3

# clock tree
set cts_cluster_size 8
set cts_max_skew 0.25
set sram_clock_lead 0.5
# tck behind each mux and at the TAP: rounds of the tree and the offset of
# a group's mean that it accepts. With the i/o registers on the sample
# clock at the mean, three rounds left the fabric registers 0.19 ns early
# and five 0.18 ns (runs/021), which the hold repair then pays for less.
set test_clock_rounds 5
set test_clock_tolerance 0.1
# the TAP's TDO register on tck's falling edge, behind an inverter: buffers
# ahead of the inverter bring it to tck's mean
set inverted_align_cell sg13g2_buf_2
set inverted_align_step 0.15
set inverted_align_rounds 3
set inverted_align_tolerance 0.1

# timing repair
# repair keeps setup slack in hand for the long wires of the strips, which
# sign-off reads slower (see eco below)
set setup_margin 0.2
# Sign-off reads the slow corner with 1.12 times the extracted capacitance.
# At the default price of area and effort the top's repairs left 0.007 ns
# after the ECO and sign-off missed by 0.55 ns on the RLS engine; with area
# priced low (there is a third of the core free) and high effort the ECO
# ends at +0.156 ns and sign-off at +0.111 ns (runs/020).
set repair_area_per_period 20
set repair_effort high
# Hold repair before the ECO stage keeps 0.05 ns in hand, the ECO stage
# 0.05 ns on extracted wires: with 0.1 ns the top's hold buffers came to
# 2.10% of its cell area, with 0.05 ns to 1.98% (runs/021).
set hold_margin 0.05
# Hold repair chooses freely among buffers and delay cells. Held to the
# delay cell with the most delay for its area (dlygate4sd3, about 0.3 ns at
# the fast corner for 16.3 um2) the hold cells took 2.314% of the cell area,
# with dlygate4sd1 and 4sd2 barred 2.519%, and free 2.232% (runs/022).
set hold_dont_use {}
# Hold on global routes reads worse than on the routed, extracted wires: the
# repair there put in about 940 cells, and 990 of the top's 1,329 hold and
# delay cells served endpoints that meet hold without them with sign-off's
# parasitics (runs/022, hold table). The ECO stage repairs hold on the
# extracted wires instead.
set route_hold_repair 0
set slew_margin 20
set cap_margin 20

# routing
# TopMetal1 carries signals at the top, and global route keeps the kit's
# small adjustment on every layer: the strips have too few tracks for the
# partition's reserve on Metal2 and Metal3.
set route_layer_adjustments {Metal2 0.05 Metal3 0.05 Metal4 0.05 Metal5 0.05 TopMetal1 0.05}
set route_congestion_iterations 50
set route_slack_floor -0.15
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 10

# eco
# Sign-off's slow corner takes the extraction's capacitance times 1.12: the
# routed top at +0.21 ns here read -0.30 ns there, on u_part0's cfg_rdata
# into the config master, and -0.08 ns with 0.35 ns kept in hand by the ECO
# stage (runs/018).
# Sign-off's fast corner read the worst hold 0.030 to 0.059 ns below the
# ECO stage's on the same layouts (runs/021, runs/022), so the ECO keeps
# 0.06 ns in hand.
set eco_hold_margin 0.06
set eco_setup_margin 0.5

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# drop analysis
set peak_activity 0.25
set supply_volts 1.08
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set clock_gate_power_w 0.0002
set clock_mux_patterns {u_clock_mux_* clk_trunk_mux clk_io_delay_*}
set partition_power_w 0.062

# column outline
# Built with DGM_OUTLINE=column (make TOP_OUTLINE=column), this is the
# trial of runs/023: a 2.4:1 outline whose width beyond the partitions,
# margins and channels goes to a column west of u_part2 that holds logic
# over its whole height. At 2.5:1 the north strip's cuts carried up to 91%
# of their tracks. The tables stand at the ends of the north edge, since
# over the column's head the cut under the seed table carried 90% of its
# tracks. The configuration master, bridge and bus slave are fenced over
# the column's head, behind the bus port, and the RLS engine is placed
# freely: fenced over the column and its head it stood at 0.89 to 0.93
# density and global route overflowed on a fifth to a third of the die.
# The column's foot is held to a low density, or the column's registers
# come into the strip beside u_part2's i/o block and their wires take
# detours of up to 6 mm. With the tree's root at the column's head ten i/o
# clock buffers left the i/o registers 0.11 ns late, and the clock tree
# stage only adds buffers. The chains take a few registers at the column's
# head between u_part1 and u_part2.
if {[info exists ::env(DGM_OUTLINE)] && $::env(DGM_OUTLINE) eq "column"} {
  set aspect_ratio 2.4
  set column_partition 2
  set seed_centre west
  set trace_centre east
  set central_pattern {u_cfg_master.* u_bridge.* u_ahb_slave.* u_top_regs.*}
  set central_width 300.0
  set central_density 0.6
  set foot_density 20
  set foot_height 60.0
  set io_clock_buffers 8
  set scan_middle_registers 6
  # The lockup latches ahead of u_part0 stand beside its scan inputs on
  # leaf buffers of their own, which hang on the net of its clock pin. On a
  # leaf of the tree that the placer chose they opened 2.4 ns after its
  # clock pin at 8 threads, and the route stage's floor stopped the layout
  # (runs/025).
  set partition_lockup_cell sg13g2_buf_4
  set lockup_clock_fanout 8
  set partition_clock_pin clk_sample
  # With them 4 and 8 threads gave the same placement and clock tree
  # (runs/026); the column is laid out at 4, its count in t9.
  set layout_threads 4
  # In the scan modes the configuration master's registers stand 0.19 ns
  # (slow) and 0.23 ns (fast) after the bridge's request registers on tck,
  # 0.40 ns at the worst pair, and sign-off read hold on that crossing
  # 0.15 ns below the ECO stage (-0.081 ns against +0.070 ns at the fast
  # corner, runs/025, t9). The ECO keeps that much more in hand there. A
  # tree that clocked the request registers 0.3 ns later instead set off
  # hold repair on global routes over the whole top (1.97% hold cells,
  # runs/026).
  set clock_hold_uncertainty 0.05
  set eco_hold_extra {u_cfg_master.data*/CLK 0.15 u_cfg_master.address*/CLK 0.15}
}
