# read through one of dgm_part_<mode>.sdc, which sets dgm_mode to func,
# scan_shift, scan_capture, mbist or flow

# the budget outside the partition is 60% of the period, rounded up
if {$dgm_mode in {scan_shift scan_capture}} {
  set clock tck
  set period 40.000
  set setup_uncertainty 1.200
  set top_share 24.000
} else {
  set clock clk_sample
  set period 6.666
  set setup_uncertainty 0.200
  set top_share 4.000
}

# clocks
# in the scan modes the top's clock mux drives tck into clk_sample
create_clock -name $clock -period $period [get_ports clk_sample]
if {$dgm_mode eq "flow"} {
  # the flow times shift paths on the same pin and tree as the functional ones
  create_clock -name tck -period 40.000 -add [get_ports clk_sample]
}

set_clock_uncertainty -setup $setup_uncertainty [get_clocks $clock]
set_clock_uncertainty -hold 0.050 [get_clocks $clock]
if {$dgm_mode eq "flow"} {
  set_clock_uncertainty -setup 1.200 [get_clocks tck]
  set_clock_uncertainty -hold 0.050 [get_clocks tck]

  # one of the two clocks reaches the registers at a time, through the
  # top's clock mux, so paths between them do not exist
  set_clock_groups -logically_exclusive -group clk_sample -group tck
}

# mode selection
if {$dgm_mode in {func mbist}} {
  # functional mode: test clock gating and reset bypass off
  set_case_analysis 0 [get_ports test_mode]
  # functional mode: scan flops take their functional data
  set_case_analysis 0 [get_ports scan_en]
} elseif {$dgm_mode eq "scan_shift"} {
  # scan mode: clock gates open and resets from the pin
  set_case_analysis 1 [get_ports test_mode]
  # shift: scan flops take their scan data
  set_case_analysis 1 [get_ports scan_en]
} elseif {$dgm_mode eq "scan_capture"} {
  # scan mode: clock gates open and resets from the pin
  set_case_analysis 1 [get_ports test_mode]
  # capture: scan flops take their functional data
  set_case_analysis 0 [get_ports scan_en]
}
if {$dgm_mode eq "mbist"} {
  # memory test: every macro takes its BIST pins
  set_case_analysis 1 [get_pins -hierarchical */A_BIST_EN]
  # memory test: the read port of each history window also follows BIST
  set_case_analysis 1 [get_pins -hierarchical */B_BIST_EN]
}

# drivers and loads
# the top drives every pin from a register or a repeater no stronger than
# a 4x buffer, and loads each output with its first repeater (4 fF) and
# about 80 um of route
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets
# Each partition pin meets a register of the top on one side and a
# register of the partition beside the pin on the other, so a transfer
# takes exactly one period. The top's side holds the long route across the
# top (a clock-to-output and up to about 1.3 mm of repeated wire, or the
# wire and a setup time), and the partition's side only a pin buffer and a
# register, so 60% of the period is given to the top and 40% to the
# partition. Each side carries the full setup uncertainty on its own,
# which leaves 0.2 ns spare in a flat timing at 6.666 ns:
#   top side       0.60 x 6.666 - 0.200 = 3.800 ns
#   partition side 0.40 x 6.666 - 0.200 = 2.466 ns
# In the scan modes the same shares of 40 ns give 24 ns to the top, except
# at scan_out: it leaves a lockup latch that opens on the falling edge, so
# its outside share is 40% (16 ns), and the 60% (24 ns) at scan_in covers
# the half period that the lockup latch upstream already takes.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

set data_inputs [get_ports {adc_* cfg_req cfg_write cfg_addr* cfg_wdata* pair_req pair_chan wb_* bist_hold bist_en bist_men bist_wen bist_ren bist_addr* bist_data bist_check bist_clear}]
set data_outputs [get_ports {mrg_* cfg_ack cfg_rdata* pair_ack pair_fresh pair_reload pair_tag* pair_hg* pair_lg* pair_gain* pair_offset* bist_fail*}]

# adc, config, pair, write-back and memory test buses
set_input_delay {*}$outside -max $top_share $data_inputs
set_input_delay {*}$outside -min 0.000 $data_inputs
set_output_delay {*}$outside -max $top_share $data_outputs
set_output_delay {*}$outside -min 0.000 $data_outputs

# scan chain
if {$dgm_mode in {scan_shift scan_capture flow}} {
  set scan [at_mean_arrival tck]
  set_input_delay {*}$scan -max 24.000 [get_ports scan_in*]
  set_input_delay {*}$scan -min 0.000 [get_ports scan_in*]
  set_output_delay {*}$scan -max 16.000 [get_ports scan_out*]
  set_output_delay {*}$scan -min 0.000 [get_ports scan_out*]
}
if {$dgm_mode in {func mbist}} {
  # functional modes: the chains carry no data while scan_en is 0, so their
  # pins are bounded like asynchronous ones, by one period
  set_max_delay $period -from [get_ports scan_in*]
  # functional modes: scan_in has no hold relation to the clock
  set_false_path -hold -from [get_ports scan_in*]
  # functional modes: scan_out bounded like scan_in
  set_max_delay $period -to [get_ports scan_out*]
  # functional modes: scan_out has no hold relation to the clock
  set_false_path -hold -to [get_ports scan_out*]
}
if {$dgm_mode eq "flow"} {
  set_input_delay {*}$scan -max 24.000 [get_ports scan_en]
  set_input_delay {*}$scan -min 0.000 [get_ports scan_en]
}

# reset
# rst_sample_n is asynchronous: it is released through the partition's own
# reset synchronizer, so it is bounded by one period and has no hold check
set_max_delay $period -from [get_ports rst_sample_n]
# asynchronous reset: no hold relation to the clock
set_false_path -hold -from [get_ports rst_sample_n]
