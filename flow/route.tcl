set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
source $flow_dir/stage_report.tcl
set stage_start [clock seconds]
file mkdir $build/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# A hardened block's abstract carries no antenna values, so a diode stands
# beside each of its inputs and beside each gate that one of its outputs
# drives.
if {[llength $block_masters]} {
  # The diodes at the partitions' data pins go into the channels' rows
  # beside the pins: the channels' placement blockages stand aside while
  # the diodes are legalized, and return once they are fixed, so that no
  # repair buffer enters a channel.
  set block_boxes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $block_masters} continue
    $inst getBBox
  }]
  set cleared {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} {
      continue
    }
    set beside 0
    foreach block_box $block_boxes {
      if {[$box yMin] >= [$block_box yMin] && [$box yMax] <= [$block_box yMax]
          && ([$box xMax] <= [$block_box xMin] || [$box xMin] >= [$block_box xMax])} {
        set beside 1
      }
    }
    set inside 0
    foreach block_box $block_boxes {
      if {[$box xMin] < [$block_box xMax] && [$box xMax] > [$block_box xMin]} {
        set inside 1
      }
    }
    if {$beside && !$inside} {
      lappend cleared [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBlockage_destroy $blockage
    }
  }

  set diode_master [[ord::get_db] findMaster $antenna_cell]
  set diode_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $block_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set targets [list $iterm]
      } elseif {[$iterm isOutputSignal]} {
        set targets {}
        foreach sink [$net getITerms] {
          if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
            lappend targets $sink
          }
        }
      } else {
        continue
      }
      foreach target $targets {
        set diode [odb::dbInst_create $block $diode_master "block_antenna_[incr diode_count]"]
        [$diode findITerm A] connect $net
        lassign [$target getAvgXY] found x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
      }
    }
  }
  puts "block pins: $diode_count antenna diodes"
  detailed_placement
  check_placement
  foreach inst [$block getInsts] {
    if {[string match block_antenna_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  # each blockage returns row by row around the diodes in it
  set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
  set pieces 0
  foreach box $cleared {
    lassign $box x0 y0 x1 y1
    set bands [dict create]
    foreach inst [$block getInsts] {
      if {![string match block_antenna_* [$inst getName]]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
        dict lappend bands [$cell yMin] [list [$cell xMin] [$cell xMax]]
      }
    }
    set y $y0
    foreach key [lsort -integer [dict keys $bands]] {
      set band [expr {max($key, $y0)}]
      if {$band > $y} {
        odb::dbBlockage_create $block $x0 $y $x1 $band
        incr pieces
      }
      set x $x0
      foreach cell [lsort -integer -index 0 [dict get $bands $key]] {
        if {[lindex $cell 0] > $x} {
          odb::dbBlockage_create $block $x $band [lindex $cell 0] [expr {min($band + $row_step, $y1)}]
          incr pieces
        }
        set x [expr {max($x, [lindex $cell 1])}]
      }
      set band_top [expr {min($band + $row_step, $y1)}]
      if {$x < $x1} {
        odb::dbBlockage_create $block $x $band $x1 $band_top
        incr pieces
      }
      set y $band_top
    }
    if {$y < $y1} {
      odb::dbBlockage_create $block $x0 $y $x1 $y1
      incr pieces
    }
  }
  puts "channel blockages: [llength $cleared] set aside for the diodes and restored around them in $pieces pieces"
  global_connect
}

# global route, stopped on overflow so that the congestion map is read first
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $build/reports/6_route_congestion.rpt \
  -guide_file $build/6_route.guide
puts "global route took [expr {[clock seconds] - $stage_start}] s"

# timing on the global routes
estimate_parasitics -global_routing
stage_report 6_route_global
set step_time [clock seconds]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
if {$route_hold_repair} {
  if {[llength $hold_dont_use]} {
    set_dont_use $hold_dont_use
  }
  repair_timing -hold -hold_margin $hold_margin
  if {[llength $hold_dont_use]} {
    unset_dont_use $hold_dont_use
  }
}
detailed_placement
check_placement
global_connect
global_route -start_incremental
global_route -end_incremental
puts "repair on global routes took [expr {[clock seconds] - $step_time}] s"

# antennas, by diodes where bridges can't cure them
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
detailed_placement
check_placement
global_connect
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
stage_report 6_route_repaired
# The floor leaves out the scan links that the stage's figures leave out
# (stage_report): on a column outline they read -0.38 ns on the sample
# clock's half period, which no sign-off mode times, and stopped a layout
# whose figures read +0.042 ns (runs/025).
set links [get_pins -quiet {u_part1/scan_in* u_part2/scan_in* u_part3/scan_in* u_part1/scan_out*}]
if {[llength $links]} {
  set_false_path -setup -through $links
}
set setup_worst [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
if {[llength $links]} {
  unset_path_exceptions -setup -through $links
}
set hold_worst [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], \
  [sta::worst_slack_scene [sta::find_scene fast] min]) * 1e9}]
if {$setup_worst < $route_slack_floor || ($route_hold_repair && $hold_worst < $route_slack_floor)} {
  error [format "timing on global routes too far from closure (setup %.3f ns, hold %.3f ns): no detailed route" \
    $setup_worst $hold_worst]
}

# detailed route
set step_time [clock seconds]
file delete -force $build/reports/6_route_drc.rpt
detailed_route -output_drc $build/reports/6_route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
puts "detailed route took [expr {[clock seconds] - $step_time}] s"
check_antennas -report_file $build/reports/6_route_antenna.rpt

# the database before extraction, which drops the router's patches
save_stage 6_route

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
stage_report 6_route
note_drc 6_route $build/reports/6_route_drc.rpt
puts "route stage took [expr {[clock seconds] - $stage_start}] s"
