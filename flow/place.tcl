source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan_stitch.tcl
set stage_start [clock seconds]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# synthesis buffered without places; the repairs below buffer by placement
remove_buffers

# where the i/o registers are fixed, the port buffers are placed with them
if {[info exists port_buffer_stage] && $port_buffer_stage eq "place"} {
  buffer_ports -inputs -outputs
}

# The sample reset reaches the i/o registers in the south strip through a
# trunk of fixed buffers: down the central channel, which holds no other
# cells, then along the south strip to each register block. Repair leaves
# the trunk alone.
proc trunk_buffer {name x y {master_name ""}} {
  if {$master_name eq ""} {
    set master_name $::reset_trunk_cell
  }
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
  set width [um [[$inst getMaster] getWidth]]
  set x [expr {round(($x - $width / 2.0) / $::site_width) * $::site_width}]
  set row [expr {int(floor($y / $::row_height))}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [dbu $x] [dbu [expr {$row * $::row_height}]]
  $inst setPlacementStatus FIRM
  clear_site $inst
  return $inst
}

# a fixed trunk buffer takes its site out of any blockage over it
proc clear_site {inst} {
  set site [$inst getBBox]
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= [$site xMax] || [$box xMax] <= [$site xMin] || [$box yMin] >= [$site yMax] || [$box yMax] <= [$site yMin]} {
      continue
    }
    set soft [$blockage isSoft]
    set density [$blockage getMaxDensity]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
    lassign [list [$site xMin] [$site yMin] [$site xMax] [$site yMax]] sx0 sy0 sx1 sy1
    odb::dbBlockage_destroy $blockage
    set pieces [list [list $bx0 $by0 $sx0 $by1] [list $sx1 $by0 $bx1 $by1] \
      [list $sx0 $by0 $sx1 $sy0] [list $sx0 $sy1 $sx1 $by1]]
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      set x0 [expr {max($x0, $bx0)}]
      set x1 [expr {min($x1, $bx1)}]
      set y0 [expr {max($y0, $by0)}]
      set y1 [expr {min($y1, $by1)}]
      if {$x1 > $x0 && $y1 > $y0} {
        set part [odb::dbBlockage_create $::block $x0 $y0 $x1 $y1]
        $part setMaxDensity $density
        if {$soft} {
          $part setSoft
        }
      }
    }
  }
}

proc drive_with {inst net_name loads} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
    [$inst findITerm X] connect $net
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}

if {$level eq "dgm_top"} {
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
  set partitions [insts_of_master dgm_part]
  set part_boxes [lmap inst $partitions {$inst getBBox}]
  set part_w [um [[lindex $part_boxes 0] getDX]]

  # the valid registers' resets, by block; data registers' resets are tied
  set reset_net ""
  set sinks [dict create]
  set extents [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^gen_io\\?\[(\d+)\\?\]\.u_io_regs\.} [$inst getName] -> group]} {
      continue
    }
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $extents $group]} {
      dict set extents $group [list [um [$box xMin]] [um [$box xMax]]]
    }
    lassign [dict get $extents $group] x0 x1
    dict set extents $group [list [expr {min($x0, [um [$box xMin]])}] [expr {max($x1, [um [$box xMax]])}]]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match {*tie*} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set reset_net [$pin getNet]
    dict lappend sinks $group $pin
  }
  puts "sample reset trunk from [$reset_net getName]: [join [lmap g [dict keys $sinks] {llength [dict get $sinks $g]}] { }] valid registers"

  # block centres: below the margin or channel west of each partition
  set centres {}
  foreach group [lsort -integer [dict keys $extents]] {
    lappend centres [expr {([lindex [dict get $extents $group] 0] + [lindex [dict get $extents $group] 1]) / 2.0}]
  }
  set part_x [lsort -real [lmap box $part_boxes {um [$box xMin]}]]
  set central_index [expr {[info exists column_partition] ? $column_partition : [llength $part_boxes] / 2}]
  set channel_x [expr {([lindex $part_x [expr {$central_index - 1}]] + $part_w + [lindex $part_x $central_index]) / 2.0}]
  if {[info exists column_trunk_offset]} {
    set channel_x [expr {$channel_x + $column_trunk_offset}]
  }
  set north_y [expr {[um [[lindex $part_boxes 0] yMax]] + $partition_halo + 3 * $row_height}]
  set south_y [expr {$south_strip - $partition_halo}]
  set spine_y [expr {$south_strip / 2.0}]

  # down the channel
  set trunk_nets {}
  set top [trunk_buffer reset_trunk_0 $channel_x $north_y]
  set previous $top
  set steps [expr {int(ceil(($north_y - $south_y) / $reset_trunk_step))}]
  for {set k 1} {$k <= $steps} {incr k} {
    set y [expr {$north_y - $k * ($north_y - $south_y) / $steps}]
    set buffer [trunk_buffer reset_trunk_$k $channel_x $y]
    lappend trunk_nets [drive_with $previous reset_trunk_net_$k [list [$buffer findITerm A]]]
    set previous $buffer
  }
  set bottom $previous

  # along the south strip, each way from the channel, with a leaf on the
  # near side of each block
  foreach direction {-1 1} {
    set previous $bottom
    set x $channel_x
    set order {}
    for {set group 0} {$group < [llength $centres]} {incr group} {
      set offset [expr {$direction * ([lindex $centres $group] - $channel_x)}]
      if {$offset > 1.0 || ($direction > 0 && abs($offset) <= 1.0)} {
        lappend order [list $group $offset]
      }
    }
    foreach item [lsort -real -index 1 $order] {
      lassign $item group offset
      set near_edge [lindex [dict get $extents $group] [expr {$direction < 0 ? 1 : 0}]]
      set target [expr {$near_edge - $direction * $reset_leaf_gap}]
      set hops [expr {max(1, int(ceil(abs($target - $x) / $reset_trunk_step)))}]
      for {set k 1} {$k <= $hops} {incr k} {
        set buffer [trunk_buffer reset_spine_${group}_$k [expr {$x + $k * ($target - $x) / $hops}] $spine_y]
        lappend trunk_nets [drive_with $previous reset_spine_net_${group}_$k [list [$buffer findITerm A]]]
        set previous $buffer
      }
      lappend trunk_nets [drive_with $previous reset_leaf_net_$group [dict get $sinks $group]]
      set x $target
    }
  }
  # The trunk takes the reset from a copy of its driver (the test bypass
  # mux), or repair would hang the root at the end of the tree it grows for
  # the north strip.
  set driver [[$reset_net getFirstOutput] getInst]
  if {[$driver findITerm CLK] eq "NULL"} {
    set copy [odb::dbInst_create $block [$driver getMaster] reset_trunk_driver]
    foreach iterm [$driver getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    lappend trunk_nets [drive_with $copy reset_trunk_net_0 [list [$top findITerm A]]]
  } else {
    [$top findITerm A] connect $reset_net
  }
  set_dont_touch [lsort -unique $trunk_nets]

  # The sample clock mux stands beside the clk_sample pin, in the row over
  # the i/o block there, and clocks the i/o registers. A trunk carries the
  # clock from the pin up the central channel, beside the reset trunk, to a
  # copy of the mux in the north strip, which drives the rest of the clock.
  # tck and test_mode reach the copy from the north edge.
  set mux [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $sample_clock_mux] 0]
  set mux [$block findInst $mux]
  set clock_row [expr {int(floor($south_strip / $row_height + 1e-6)) - 1}]
  set clock_south_y [expr {($clock_row + 0.5) * $row_height}]
  set clock_port [$block findBTerm clk_sample]
  set pin_x [um [lindex [$clock_port getFirstPinLocation] 1]]
  set mux_x [expr {round(($pin_x - $clock_trunk_offset - [um [[$mux getMaster] getWidth]] / 2.0) / $site_width) * $site_width}]
  $mux setOrient [expr {$clock_row % 2 ? "MX" : "R0"}]
  $mux setLocation [dbu $mux_x] [dbu [expr {$clock_row * $row_height}]]
  $mux setPlacementStatus FIRM
  clear_site $mux
  set south_net [[$mux findITerm X] getNet]
  set north_loads {}
  foreach iterm [$south_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![$inst isFixed] || [um [lindex [$inst getLocation] 1]] >= $south_strip - $partition_halo} {
      lappend north_loads $iterm
    }
  }

  set clock_x [expr {$channel_x + $clock_trunk_offset}]
  set root [trunk_buffer clk_trunk_0 $clock_x $clock_south_y $clock_trunk_cell]
  [$root findITerm A] connect [$clock_port getNet]
  set previous $root
  set clock_nets {}
  set steps [expr {int(ceil(($north_y - $clock_south_y) / $reset_trunk_step))}]
  for {set k 1} {$k <= $steps} {incr k} {
    set y [expr {$clock_south_y + $k * ($north_y - $clock_south_y) / $steps}]
    set buffer [trunk_buffer clk_trunk_$k $clock_x $y $clock_trunk_cell]
    lappend clock_nets [drive_with $previous clk_trunk_net_$k [list [$buffer findITerm A]]]
    set previous $buffer
  }

  set mux_copy [odb::dbInst_create $block [$mux getMaster] clk_trunk_mux]
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net ne "NULL" && [$iterm isInputSignal] && $pin ne "A0"} {
      [$mux_copy findITerm $pin] connect $net
    }
  }
  set top_box [$previous getBBox]
  $mux_copy setOrient [$previous getOrient]
  $mux_copy setLocation [$top_box xMax] [$top_box yMin]
  $mux_copy setPlacementStatus FIRM
  clear_site $mux_copy
  lappend clock_nets [drive_with $previous clk_trunk_net_[expr {$steps + 1}] [list [$mux_copy findITerm A0]]]
  drive_with $mux_copy [lindex $clock_trunk_nets 0] $north_loads

  # The i/o registers' clock passes through a chain of the trunk's buffers,
  # so that their tree starts about as late as the north strip's at every
  # corner. Without it the tree builder left the i/o registers 1.1 ns ahead
  # of the mean at the slow corner, and hold repair put delay cells on every
  # merged output (runs/017). The placer puts the chain between the mux and
  # the registers.
  set io_loads {}
  foreach iterm [$south_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend io_loads $iterm
    }
  }
  set delays {}
  for {set k 0} {$k < $io_clock_buffers} {incr k} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_trunk_cell] clk_io_delay_$k]
    $buffer setLocation [dbu $mux_x] [dbu [expr {($clock_row - 1) * $row_height}]]
    $buffer setPlacementStatus PLACED
    lappend delays $buffer
  }
  drive_with [lindex $delays end] [lindex $clock_trunk_nets 1] $io_loads
  [[lindex $delays 0] findITerm A] connect $south_net
  for {set k 1} {$k < $io_clock_buffers} {incr k} {
    lappend clock_nets [drive_with [lindex $delays [expr {$k - 1}]] clk_io_delay_net_$k [list [[lindex $delays $k] findITerm A]]]
  }
  set_dont_touch $clock_nets
  puts [format "sample clock: mux at (%.2f, %.2f), %d loads in the south strip behind %d buffers, %d through a trunk of %d buffers" \
    $mux_x [expr {$clock_row * $row_height}] [llength $io_loads] [llength $delays] [llength $north_loads] [expr {$steps + 1}]]
}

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
  if {[info exists partition_lockup_cell]} {
    place_partition_lockups
  }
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
if {[info exists partition_lockup_cell]} {
  place_partition_lockups
  detailed_placement
}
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
