set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
source $flow_dir/stage_report.tcl
set stage_start [clock seconds]
set_routing_layers -signal $signal_layers -clock $clock_layers
set rc_rules $platform_dir/rcx_patterns.rules

# the routed database stands unless extraction shows something to mend;
# it is saved first, since extraction drops the router's patches
save_stage 7_eco
extract_parasitics -ext_model_file $rc_rules -for_timing
stage_report 7_eco_before

# Sign-off times the slow corner with the extraction's maximum RC, which the
# nominal extraction here does not give; a level may keep that much setup
# slack in hand.
set setup_floor [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0.0}]
set misses 0
foreach scene {slow fast} {
  foreach side {max min} {
    set floor [expr {$side eq "max" ? $setup_floor * 1e-9 : 0.0}]
    if {[sta::worst_slack_scene [sta::find_scene $scene] $side] < $floor} {
      incr misses
    }
  }
}
with_output_to_variable limits {report_check_types -violators -max_slew -max_capacitance -max_fanout}
if {[string trim $limits] ne ""} {
  incr misses
}

if {$misses == 0} {
  puts "eco: slack and limits are met on extracted wires, the routed database stands"
  file copy -force $build/7_eco_before.metrics $build/7_eco.metrics
  file copy -force $build/reports/6_route_drc.rpt $build/reports/7_eco_drc.rpt
  note_drc 7_eco $build/reports/7_eco_drc.rpt
} else {
  # repairs on extracted wires, each round rerouted and extracted again
  repair_routed_timing -setup_margin [expr {max($setup_margin, $setup_floor)}] -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $rc_rules] \
    -route_args [list -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $signal_layers -] 1]]
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $build/reports/7_eco_drc.rpt
  check_antennas -report_file $build/reports/7_eco_antenna.rpt
  save_stage 7_eco
  extract_parasitics -ext_model_file $rc_rules -for_timing
  stage_report 7_eco
  note_drc 7_eco $build/reports/7_eco_drc.rpt
}
puts "eco stage took [expr {[clock seconds] - $stage_start}] s"
