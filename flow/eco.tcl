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

# Registers whose hold sign-off reads below this extraction by a measured
# amount keep that much more in hand (eco_hold_extra: clock pins and ns),
# through their clock pins' hold uncertainty.
set extra_pins {}
if {[info exists eco_hold_extra]} {
  foreach {pattern extra} $eco_hold_extra {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
      error "eco_hold_extra: no pin matches $pattern"
    }
    set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $extra}] $pins
    lappend extra_pins {*}$pins
    puts "eco: [llength $pins] clock pins of $pattern keep $extra ns more hold slack"
  }
  report_checks -path_delay min -to [get_cells -of_objects [lindex $extra_pins 0]] -format full_clock_expanded
}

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

# Slew and capacitance kept within the other stages' margins of their
# limits: sign-off reads the slow corner's capacitance 1.12 times, and a
# pin at 273 fF here was 305.6 fF there against 300 (runs/020). The least
# slack of each check as a share of its limit.
proc limits_short {} {
  set short {}
  foreach {check margin} [list capacitance $::cap_margin slew $::slew_margin] {
    set share [sta::max_${check}_check_slack_limit]
    if {$share < $margin / 100.0} {
      lappend short [format "%s %.1f%% of its limit in hand, %s%% asked" $check [expr {100 * $share}] $margin]
    }
  }
  return $short
}
set route_args [list -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $signal_layers -] 1]]
set design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
if {[llength [limits_short]]} {
  puts "eco: [join [limits_short] {; }]"
  incr misses
}

# repair_design with the margins, on the extracted wires, and the nets that
# it changed routed again
proc repair_limits {} {
  global build signal_layers route_args design_args rc_rules
  set short [limits_short]
  if {![llength $short]} {
    return
  }
  puts "eco: [join $short {; }], repaired with the margins"
  global_route -start_incremental
  repair_design {*}$design_args
  detailed_placement
  check_placement
  global_connect
  global_route -end_incremental
  detailed_route {*}$route_args -output_drc $build/reports/7_eco_drc.rpt
  extract_parasitics -ext_model_file $rc_rules -for_timing
  set short [limits_short]
  puts "eco: after the repair of limits: [expr {[llength $short] ? [join $short {; }] : "within the margins"}]"
}

if {$misses == 0} {
  puts "eco: slack and limits are met on extracted wires, the routed database stands"
  file copy -force $build/7_eco_before.metrics $build/7_eco.metrics
  file copy -force $build/reports/6_route_drc.rpt $build/reports/7_eco_drc.rpt
  note_drc 7_eco $build/reports/7_eco_drc.rpt
} else {
  # repairs on extracted wires, each round rerouted and extracted again
  # the layout tool's routed repair, from its hook (tools/repair_hook.tcl)
  if {[info commands routed_repair] eq ""} {
    error "eco: no routed_repair command; the layout tool's hook is missing"
  }
  if {[llength $hold_dont_use]} {
    set_dont_use $hold_dont_use
  }
  # The scan links into the partitions are timed here on the sample clock's
  # half period, which no sign-off mode does: the functional modes hold
  # their setup false, as proven by scripts/scan_link_check.tcl, and the
  # scan modes time them on tck (see stage_report). Left in, the link into
  # u_part1/scan_in[13] (-0.05 ns) was the worst endpoint, the repair
  # stopped on it, and the RLS engine's paths kept 0.33 ns on these wires
  # where the margin asks 0.5; sign-off read them at +0.059 ns (runs/025).
  # Their setup is held false for the repair; their hold is repaired. A
  # level's settings may add pins to the list (eco_free_links).
  set link_patterns {u_part1/scan_in* u_part2/scan_in* u_part3/scan_in* u_part1/scan_out*}
  if {[info exists eco_free_links]} {
    lappend link_patterns {*}$eco_free_links
  }
  set links [get_pins -quiet $link_patterns]
  if {[llength $links]} {
    set_false_path -setup -through $links
  }
  routed_repair [expr {max($setup_margin, $setup_floor)}] $eco_hold_margin \
    [list -ext_model_file $rc_rules] $route_args $design_args
  if {[llength $links]} {
    unset_path_exceptions -setup -through $links
  }
  if {[llength $hold_dont_use]} {
    unset_dont_use $hold_dont_use
  }
  detailed_route {*}$route_args -output_drc $build/reports/7_eco_drc.rpt
  extract_parasitics -ext_model_file $rc_rules -for_timing
  repair_limits
  check_antennas -report_file $build/reports/7_eco_antenna.rpt
  save_stage 7_eco
  extract_parasitics -ext_model_file $rc_rules -for_timing
  if {[llength $extra_pins]} {
    unset_clock_uncertainty -hold $extra_pins
  }
  stage_report 7_eco
  note_drc 7_eco $build/reports/7_eco_drc.rpt
}
puts "eco stage took [expr {[clock seconds] - $stage_start}] s"
