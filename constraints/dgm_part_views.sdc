# The timing view stands for the partition in every mode of the top, and
# the top puts its own constants, budgets and exceptions on the partition
# pins. The view is therefore written from the clock alone: a port budget
# or exception of the partition's own modes would change or drop the
# pin's check (the functional false hold paths at scan_in and rst_sample_n
# left the view without the hold checks that the scan modes need). No pin
# gets a driving cell, since the model would count it into every arc.

# clocks
# the period only sets the edges that arcs are taken from
create_clock -name clk_sample -period 6.666 [get_ports clk_sample]
# the arcs count the partition's own clock tree
set_propagated_clock [get_clocks clk_sample]

# mode selection
# test_mode is left free here: the view script writes a model with it at
# 0 and one with it at 1. scan_en stays at 0, where the scan data pins
# keep their checks, since the scan flops' SCD arcs carry no condition,
# and the top holds scan_en constant in every mode.
set_case_analysis 0 [get_ports scan_en]

# variation
# The model puts these into its setup and hold arcs (data late and clock
# early for setup, the reverse for hold), where the top derates nothing,
# and writes the clock-to-output arcs at nominal delay, which the top
# derates as cell delays.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
