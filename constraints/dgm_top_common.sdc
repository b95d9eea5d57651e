# read through one of dgm_top_<mode>.sdc, which sets dgm_mode to func,
# scan_shift, scan_capture, mbist or flow

set scan_mode [expr {$dgm_mode in {scan_shift scan_capture}}]

# clocks
# in the scan modes the clock muxes at the roots of clk_sample and
# clk_fabric select tck, which then reaches every register through them
create_clock -name tck -period 40.000 [get_ports tck]
set_clock_uncertainty -setup 1.200 [get_clocks tck]
set_clock_uncertainty -hold 0.050 [get_clocks tck]
if {!$scan_mode} {
  create_clock -name clk_sample -period 6.666 [get_ports clk_sample]
  set_clock_uncertainty -setup 0.200 [get_clocks clk_sample]
  set_clock_uncertainty -hold 0.050 [get_clocks clk_sample]

  create_clock -name clk_fabric -period 10.000 [get_ports clk_fabric]
  set_clock_uncertainty -setup 0.300 [get_clocks clk_fabric]
  set_clock_uncertainty -hold 0.050 [get_clocks clk_fabric]
}
if {$dgm_mode eq "flow"} {
  # test_mode is left free here, so tck also passes the clock muxes, but a
  # mux passes only one of its clocks at a time
  set_clock_groups -logically_exclusive -group tck -group {clk_sample clk_fabric}
  # The partitions' views carry the reset checks of both test_mode states
  # at rst_sample_n, and the scan modes time the bypass state's on tck. The
  # flow, which times the partitions on the sample clock, takes their
  # functional state.
  set_case_analysis 0 [get_pins u_part*/test_mode]
}

# mode selection
if {$dgm_mode in {func mbist}} {
  # functional mode: clock muxes on the functional clocks, clock gating
  # and reset synchronizers in use
  set_case_analysis 0 [get_ports test_mode]
  # functional mode: scan flops take their functional data
  set_case_analysis 0 [get_ports scan_en]
} elseif {$dgm_mode eq "scan_shift"} {
  # scan mode: tck on every register, clock gates open, resets from the pins
  set_case_analysis 1 [get_ports test_mode]
  # shift: scan flops take their scan data
  set_case_analysis 1 [get_ports scan_en]
} elseif {$dgm_mode eq "scan_capture"} {
  # scan mode: tck on every register, clock gates open, resets from the pins
  set_case_analysis 1 [get_ports test_mode]
  # capture: scan flops take their functional data
  set_case_analysis 0 [get_ports scan_en]
}
if {$dgm_mode eq "mbist"} {
  # memory test: the top's macros take their BIST pins
  set_case_analysis 1 [get_pins -hierarchical */A_BIST_EN]
}

# drivers and loads
# The neighbours (ADC deserializer, histogram engine, fabric and tester
# interface) drive each input from a cell no stronger than a 4x buffer.
# They abut the die and buffer their own pins, so each output sees one
# buffer input (4 fF) and about 30 um of route.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set test [at_mean_arrival tck]
if {!$scan_mode} {
  set sample [at_mean_arrival clk_sample]
  set fabric [at_mean_arrival clk_fabric]
}

# adc inputs and merged outputs
if {$scan_mode} {
  set_input_delay {*}$test -max 16.000 [get_ports adc_*]
  set_output_delay {*}$test -max 16.000 [get_ports mrg_*]
} else {
  set_input_delay {*}$sample -max 2.700 [get_ports adc_*]
  set_output_delay {*}$sample -max 3.000 [get_ports mrg_*]
}
set_input_delay {*}[expr {$scan_mode ? $test : $sample}] -min 0.000 [get_ports adc_*]
set_output_delay {*}[expr {$scan_mode ? $test : $sample}] -min 0.000 [get_ports mrg_*]
# The flow also repairs the scan modes' budgets of these ports, timed on
# tck, once the clock tree is built. Synthesis and placement leave them out,
# since they moved the RLS engine's synthesis and with it the placement.
set scan_budgets [expr {$dgm_mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built}]
if {$scan_budgets} {
  set_input_delay {*}$test -max 16.000 -add_delay [get_ports adc_*]
  set_input_delay {*}$test -min 0.000 -add_delay [get_ports adc_*]
  set_output_delay {*}$test -max 16.000 -add_delay [get_ports mrg_*]
  set_output_delay {*}$test -min 0.000 -add_delay [get_ports mrg_*]
}

# ahb-lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
if {$scan_mode} {
  set_input_delay {*}$test -max 16.000 $ahb_inputs
  set_input_delay {*}$test -min 0.000 $ahb_inputs
  set_output_delay {*}$test -max 16.000 $ahb_outputs
  set_output_delay {*}$test -min 0.000 $ahb_outputs
} else {
  set_input_delay {*}$fabric -max 5.000 $ahb_inputs
  set_input_delay {*}$fabric -min 0.000 $ahb_inputs
  set_output_delay {*}$fabric -max 5.000 $ahb_outputs
  set_output_delay {*}$fabric -min 0.000 $ahb_outputs
}
if {$scan_budgets} {
  set_input_delay {*}$test -max 16.000 -add_delay $ahb_inputs
  set_input_delay {*}$test -min 0.000 -add_delay $ahb_inputs
  set_output_delay {*}$test -max 16.000 -add_delay $ahb_outputs
  set_output_delay {*}$test -min 0.000 -add_delay $ahb_outputs
}

# tap
set_input_delay {*}$test -max 16.000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$test -min 0.000 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$test -max 16.000 [get_ports tap_tdo]
set_output_delay {*}$test -min 0.000 [get_ports tap_tdo]

# scan chains
if {$scan_mode || $dgm_mode eq "flow"} {
  set_input_delay {*}$test -max 16.000 [get_ports scan_in*]
  set_input_delay {*}$test -min 0.000 [get_ports scan_in*]
  set_output_delay {*}$test -max 16.000 [get_ports scan_out*]
  set_output_delay {*}$test -min 0.000 [get_ports scan_out*]
}
if {$dgm_mode in {func mbist}} {
  # functional modes: the chains carry no data while scan_en is 0, so their
  # pins are bounded like asynchronous ones, by one sample period
  set_max_delay 6.666 -from [get_ports scan_in*]
  # functional modes: scan_in has no hold relation to any clock
  set_false_path -hold -from [get_ports scan_in*]
  # functional modes: scan_out bounded like scan_in
  set_max_delay 6.666 -to [get_ports scan_out*]
  # functional modes: scan_out has no hold relation to any clock
  set_false_path -hold -to [get_ports scan_out*]
  # functional modes: a partition's scan inputs end only at its scan flops'
  # SCD pins, and u_part1's scan outputs only at the SCD pins of the
  # column's chain segments (scripts/scan_link_check.tcl). Their setup arcs
  # carry no condition on SCE, so the timer times them with scan_en held at
  # 0, where the flops take D; the links are timed on tck in the scan
  # modes. Only the links between neighbours on the sample clock: u_part0's
  # scan inputs come from the top's lockup latches on several clocks, whose
  # crossings keep their bounds.
  set_false_path -setup -through [get_pins {u_part1/scan_in* u_part2/scan_in* u_part3/scan_in* u_part1/scan_out*}]
}
if {$dgm_mode eq "flow"} {
  set_input_delay {*}$test -max 16.000 [get_ports scan_en]
  set_input_delay {*}$test -min 0.000 [get_ports scan_en]
}

# crossings between the functional clocks
if {!$scan_mode} {
  # bridge request, address and write data, and the fabric reset into the
  # bridge's sample half: two-stage synchronizers on the request and the
  # reset, the rest held until acknowledged; bounded by one sample period
  set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
  # bridge request: asynchronous, no hold relation
  set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
  # bridge acknowledge, read data, and the sample reset into the bridge's
  # fabric half and its status: synchronized or held; bounded by one sample
  # period
  set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
  # bridge acknowledge: asynchronous, no hold relation
  set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
}
if {$dgm_mode in {func mbist}} {
  # memory test start and controller select from the tap: synchronized,
  # select held; bounded by one sample period
  set_max_delay 6.666 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_sample]
  # memory test start: asynchronous, no hold relation
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_sample]
  # memory test busy, done and fail flags to the tap: synchronized, flags
  # held; bounded by one sample period
  set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks tck]
  # memory test flags: asynchronous, no hold relation
  set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks tck]
}

# resets
# each reset pin is asynchronous and released through a synchronizer in its
# own domain, so it is bounded by that clock's period (by tck's in the scan
# modes, where the pins reach the registers directly) and has no hold check.
# The flow leaves test_mode free, so there the pins also reach every register
# through the synchronizers' bypass, which only the scan modes use: the flow
# takes the scan bound, and the synchronized resets keep their own recovery
# checks through the same buffers.
set reset_direct [expr {$scan_mode || $dgm_mode eq "flow"}]
set_max_delay [expr {$reset_direct ? 40.000 : 6.666}] -from [get_ports rst_sample_n]
# sample reset: asynchronous, no hold relation
set_false_path -hold -from [get_ports rst_sample_n]
# fabric reset: see the sample reset
set_max_delay [expr {$reset_direct ? 40.000 : 10.000}] -from [get_ports rst_fabric_n]
# fabric reset: asynchronous, no hold relation
set_false_path -hold -from [get_ports rst_fabric_n]
# tap reset: see the sample reset
set_max_delay 40.000 -from [get_ports trst_n]
# tap reset: asynchronous, no hold relation
set_false_path -hold -from [get_ports trst_n]
