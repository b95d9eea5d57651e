source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan_stitch.tcl
set stage_start [clock seconds]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# synthesis buffered without places; the repairs below buffer by placement
remove_buffers

# first placement, for the chain order
global_placement -density $place_density -skip_io
set step_time [clock seconds]
puts "first placement took [expr {$step_time - $stage_start}] s"

# scan chains
set chains {}
if {$level eq "dgm_part"} {
  set ordered [serpentine_order [scan_registers] [expr {$die_height / (2 * $scan_chains)}] $die_height]
  set segments [cut_segments $ordered $scan_chains]
  for {set i 0} {$i < $scan_chains} {incr i} {
    set segment [lindex $segments $i]
    link_segment $segment [input_port_net "scan_in\[$i\]"]
    set latch [add_lockup "scan_lockup_$i" [lindex $segment end]]
    drive_port "scan_out\[$i\]" $latch Q
    set elements {}
    foreach inst $segment {
      lappend elements "cell:[$inst getName]"
    }
    lappend elements "lockup:[$latch getName]"
    lappend chains [list $i $elements]
  }
} else {
  source $flow_dir/scan_top.tcl
}
global_connect
write_chains $chains
set lengths {}
foreach chain $chains {
  set count 0
  foreach element [lindex $chain 1] {
    if {[string match {cell:*} $element]} {incr count}
  }
  lappend lengths $count
}
puts "scan chains: [llength $chains], registers per chain at this level: $lengths"

# timing-driven placement with the chains in
global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement
repair_design
global_connect
detailed_placement

# setup repair on the legal placement
estimate_parasitics -placement
repair_timing -setup
global_connect
detailed_placement
improve_placement
check_placement
puts "placement and repair took [expr {[clock seconds] - $step_time}] s"

# setup at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > $build/4_place_setup.rpt
report_checks -path_delay max -group_path_count 5

save_stage 4_place
write_def $build/4_place.def
puts "place stage took [expr {[clock seconds] - $stage_start}] s"

# static drop at the estimated peak workload
source $flow_dir/irdrop.tcl
