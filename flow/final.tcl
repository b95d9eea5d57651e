set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/stage_report.tcl
set stage_start [clock seconds]
file mkdir $build/reports

# plain fill cells: decap cells break the kit's Metal1 spacing rule
filler_placement $fill_cells
global_connect
check_placement

# the router's checker and antennas once more, with the fill in
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete -force $build/reports/final_drc.rpt
detailed_route -check_only -output_drc $build/reports/final_drc.rpt
check_antennas -report_file $build/reports/final_antenna.rpt
close [open $build/final.metrics w]
note_drc final $build/reports/final_drc.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# the database, DEF and netlist, before extraction
save_stage final
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# parasitics for the hand-off
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
puts "final stage took [expr {[clock seconds] - $stage_start}] s"
