# slack by corner, area and hold cells after a stage, into the log and
# into build/LEVEL/STAGE.metrics for the run records and CI
proc stage_report {stage} {
  # The flow's constraints time the scan links into the partitions on the
  # sample clock's half period, which no sign-off mode does: the functional
  # modes hold their setup false (scripts/scan_link_check.tcl) and the scan
  # modes time them on tck. The figures and reports leave them out, and the
  # exception goes again before the stage continues.
  set links [get_pins -quiet {u_part1/scan_in* u_part2/scan_in* u_part3/scan_in* u_part1/scan_out*}]
  if {[llength $links]} {
    set_false_path -setup -through $links
  }

  set metrics {}
  foreach scene {slow fast} {
    set scene_object [sta::find_scene $scene]
    foreach {side name} {max setup min hold} {
      set worst [expr {[sta::worst_slack_scene $scene_object $side] * 1e9}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene_object $side] * 1e9}]
      lappend metrics ${name}_wns_${scene}_ns [format %.3f [expr {min($worst, 0.0)}]] \
        ${name}_tns_${scene}_ns [format %.3f $total] ${name}_slack_${scene}_ns [format %.3f $worst]
    }
  }

  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    # the hold repair's buffers by name, and every delay cell, as the
    # project's hold-area check counts them
    if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  lappend metrics cell_area_um2 [format %.1f $cell_area] hold_cells $hold_count \
    hold_area_um2 [format %.1f $hold_area] hold_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]

  set file [open $::build/$stage.metrics w]
  foreach {key value} $metrics {
    puts $file "$key $value"
  }
  close $file
  puts "$stage: $metrics"

  file mkdir $::build/reports
  foreach scene {slow fast} {
    report_checks -scene $scene -path_delay max -group_path_count 20 -format full_clock_expanded \
      -fields {fanout cap slew} > $::build/reports/${stage}_setup_$scene.rpt
    report_checks -scene $scene -path_delay min -group_path_count 20 -format full_clock_expanded \
      -fields {fanout cap slew} > $::build/reports/${stage}_hold_$scene.rpt
  }
  report_check_types -violators -max_slew -max_capacitance -max_fanout > $::build/reports/${stage}_limits.rpt
  report_clock_skew
  report_design_area
  if {[llength $links]} {
    unset_path_exceptions -setup -through $links
  }
}

# markers in a report of the router's checker, added to the stage's metrics
proc note_drc {stage report} {
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $file
  }
  set metrics [open $::build/$stage.metrics a]
  puts $metrics "router_violations $count"
  close $metrics
  puts "$stage: $count router violations"
  return $count
}
