# Nets across routing cuts of the top's strips, margins and channels, by
# source, against the tracks left at each cut. A net counts at a cut when
# its pin bounding box crosses the cut line and overlaps the region.
# Run on a placed top: DGM_IN (database), DGM_OUT (table), DGM_CUT_STEP (um).

read_db $::env(DGM_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set step [expr {[info exists ::env(DGM_CUT_STEP)] ? $::env(DGM_CUT_STEP) : 250.0}]
set adjustment 0.05

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# outline
set die [$block getDieArea]
set die_x [um [$die xMax]]
set die_y [um [$die yMax]]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dgm_part"} {
    set box [$inst getBBox]
    lappend partitions [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]]
  }
}
set partitions [lsort -real -index 0 $partitions]
if {[llength $partitions] != 4} {
  puts "cut_table: [llength $partitions] partitions found, 4 expected"
  exit 1
}
set strip_bottom [lindex $partitions 0 3]
set strip_top_south [lindex $partitions 0 1]

# Buffers and inverters that the flow inserted carry no module name; the
# nets on either side of one form a single logical net.
proc inserted {inst} {
  return [expr {[string first . [$inst getName]] < 0 && ![string match u_* [$inst getName]] && ![string match gen_* [$inst getName]]}]
}

proc find {id} {
  while {$::parent($id) != $id} {
    set ::parent($id) $::parent($::parent($id))
    set id $::parent($id)
  }
  return $id
}

foreach net [$block getNets] {
  set parent([$net getId]) [$net getId]
}
foreach inst [$block getInsts] {
  if {![inserted $inst]} {
    continue
  }
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    continue
  }
  set ids {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend ids [find [$net getId]]
    }
  }
  if {[llength $ids] == 2} {
    set parent([lindex $ids 0]) [lindex $ids 1]
  }
}

# net classes and pin boxes of each logical net
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set group [find [$net getId]]
  if {![info exists group_box($group)]} {
    set group_box($group) {1e9 1e9 -1e9 -1e9}
    set group_pins($group) 0
    set group_owners($group) {}
    set group_flags($group) {0 0}
  }
  lassign $group_box($group) xlo ylo xhi yhi
  lassign $group_flags($group) clock_reset on_partition
  if {$type eq "CLOCK" || $type eq "RESET"} {
    set clock_reset 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[inserted $inst] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst getMaster] getName] eq "dgm_part"} {
      set on_partition 1
      if {[regexp {^(clk|tck|rst|trst)} $pin]} {
        set clock_reset 1
      }
    }
    if {$pin in {CLK RESET_B SET_B}} {
      set clock_reset 1
    }
    if {![inserted $inst]} {
      set owner [lindex [split [$inst getName] .] 0]
      if {$owner ni $group_owners($group)} {
        lappend group_owners($group) $owner
      }
    }
    set box [$iterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set xlo [expr {min($xlo, $x)}]
    set xhi [expr {max($xhi, $x)}]
    set ylo [expr {min($ylo, $y)}]
    set yhi [expr {max($yhi, $y)}]
    incr group_pins($group)
  }
  foreach bterm [$net getBTerms] {
    if {"port" ni $group_owners($group)} {
      lappend group_owners($group) port
    }
    if {[regexp {^(clk|tck|rst|trst)} [$bterm getName]]} {
      set clock_reset 1
    }
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set xlo [expr {min($xlo, $x)}]
    set xhi [expr {max($xhi, $x)}]
    set ylo [expr {min($ylo, $y)}]
    set yhi [expr {max($yhi, $y)}]
    incr group_pins($group)
  }
  set group_box($group) [list $xlo $ylo $xhi $yhi]
  set group_flags($group) [list $clock_reset $on_partition]
}

set nets {}
foreach group [array names group_box] {
  if {$group_pins($group) < 2} {
    continue
  }
  lassign $group_flags($group) clock_reset on_partition
  if {$clock_reset} {
    set class clock_reset
  } elseif {$on_partition} {
    set class bus
  } elseif {$group_owners($group) eq "u_rls"} {
    set class rls
  } else {
    set class rest
  }
  lappend nets [list $class {*}$group_box($group)]
}

# obstructing boxes by layer: macro obstructions and supply wires
proc collect_obstructions {} {
  array set boxes {}
  foreach inst $::macros {
    set transform [$inst getTransform]
    foreach obstruction [[$inst getMaster] getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
      $transform apply $rect
      lappend boxes([$layer getName]) [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
    }
  }
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          foreach shape [$wire getViaBoxes] {
            set layer [$shape getTechLayer]
            if {[$layer getType] eq "ROUTING"} {
              lappend boxes([$layer getName]) [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
            }
          }
          continue
        }
        lappend boxes([[$wire getTechLayer] getName]) [list [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
      }
    }
  }
  return [array get boxes]
}

proc blocked_intervals {layer_name axis position low high} {
  set intervals {}
  if {![dict exists $::obstructions $layer_name]} {
    return {}
  }
  foreach box [dict get $::obstructions $layer_name] {
    lassign $box xlo ylo xhi yhi
    lappend intervals {*}[cut_interval $xlo $ylo $xhi $yhi $axis $position]
  }
  return $intervals
}

# The part of a box that a cut band crosses, along the cut. The band is one
# global-routing cell wide, since a track that a via pad breaks anywhere in
# a cell carries no wire through it.
set band 3.6
proc cut_interval {xlo ylo xhi yhi axis position} {
  set low [expr {$position - $::band}]
  set high [expr {$position + $::band}]
  if {$axis eq "x"} {
    if {$xlo <= $high && $low <= $xhi} {
      return [list [list $ylo $yhi]]
    }
  } else {
    if {$ylo <= $high && $low <= $yhi} {
      return [list [list $xlo $xhi]]
    }
  }
  return {}
}

# free tracks of a layer on a cut line between low and high
proc free_tracks {layer_name axis position low high} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {$axis eq "x"} {
    set coordinates [$grid getGridY]
  } else {
    set coordinates [$grid getGridX]
  }
  set intervals [blocked_intervals $layer_name $axis $position $low $high]
  set spacing [um [$layer getSpacing]]
  set half_width [expr {[um [$layer getWidth]] / 2.0}]
  set free 0
  foreach coordinate $coordinates {
    set track [um $coordinate]
    if {$track < $low || $track > $high} {
      continue
    }
    set blocked 0
    foreach interval $intervals {
      if {$track + $half_width + $spacing > [lindex $interval 0] && $track - $half_width - $spacing < [lindex $interval 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      incr free
    }
  }
  return $free
}

set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "dgm_part"} {
    lappend macros $inst
  }
}
set obstructions [collect_obstructions]

# nets that cross a cut line inside a region
proc crossing_counts {axis position low high} {
  array set counts {rls 0 bus 0 clock_reset 0 rest 0}
  foreach net $::nets {
    lassign $net class xlo ylo xhi yhi
    if {$axis eq "x"} {
      set crosses [expr {$xlo < $position && $position < $xhi && $yhi >= $low && $ylo <= $high}]
    } else {
      set crosses [expr {$ylo < $position && $position < $yhi && $xhi >= $low && $xlo <= $high}]
    }
    if {$crosses} {
      incr counts($class)
    }
  }
  return [list $counts(rls) $counts(bus) $counts(clock_reset) $counts(rest)]
}

set out [open $::env(DGM_OUT) w]
puts $out "# region, cut (um), rls, bus, clock_reset, rest, total, tracks, use (%)"
puts $out "# tracks: signal tracks across the region that no macro obstruction, supply wire or"
puts $out "# supply via breaks within $band um of the cut, less the global router's adjustment of $adjustment"

proc report_cut {region axis position low high layers} {
  lassign [crossing_counts $axis $position $low $high] rls bus clock_reset rest
  set total [expr {$rls + $bus + $clock_reset + $rest}]
  set tracks 0
  foreach layer $layers {
    incr tracks [free_tracks $layer $axis $position $low $high]
  }
  set capacity [expr {int($tracks * (1.0 - $::adjustment))}]
  set use [expr {$capacity > 0 ? 100.0 * $total / $capacity : 999.0}]
  puts $::out [format "%-14s %8.1f %6d %6d %6d %6d %6d %6d %6.1f" $region $position $rls $bus $clock_reset $rest $total $capacity $use]
}

# north strip: upright cuts, horizontal layers
for {set x $step} {$x < $die_x} {set x [expr {$x + $step}]} {
  report_cut north_strip x $x $strip_bottom $die_y {Metal3 Metal5}
}

# south strip: upright cuts
for {set x $step} {$x < $die_x} {set x [expr {$x + $step}]} {
  report_cut south_strip x $x 0.0 $strip_top_south {Metal3 Metal5}
}

# north strip: level cuts, upright layers, between the side margins
set strip_west [lindex $partitions 0 0]
set strip_east [lindex $partitions 3 2]
foreach fraction {0.25 0.5 0.75} {
  set y [expr {$strip_bottom + $fraction * ($die_y - $strip_bottom)}]
  report_cut north_level y $y $strip_west $strip_east {Metal2 Metal4 TopMetal1}
}

# side margins and channels: level cuts, upright layers
set columns [list [list west_margin 0.0 [lindex $partitions 0 0]]]
for {set index 1} {$index < 4} {incr index} {
  lappend columns [list channel_$index [lindex $partitions [expr {$index - 1}] 2] [lindex $partitions $index 0]]
}
lappend columns [list east_margin [lindex $partitions 3 2] $die_x]
foreach column $columns {
  lassign $column region low high
  foreach y [list [expr {$strip_top_south + 10.0}] 250.0 500.0 750.0 1000.0 1250.0 [expr {$strip_bottom - 10.0}]] {
    report_cut $region y $y $low $high {Metal2 Metal4 TopMetal1}
  }
}
close $out
puts "cut_table: [llength $nets] nets, written to $::env(DGM_OUT)"
