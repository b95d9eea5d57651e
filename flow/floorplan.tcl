source [file join [file dirname [info script]] setup.tcl]
set stage_start [clock seconds]

# scan registers before the grid
source $flow_dir/scan_swap.tcl

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc place_fixed_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-45s %-38s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] \
    [[$inst getMaster] getName] $orient [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc hard_blockage {x0 y0 x1 y1} {
  if {$x1 - $x0 > 0.01 && $y1 - $y0 > 0.01} {
    odb::dbBlockage_create $::block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
}

proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $::block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
}

# pin-edge keep-out: a routing gap, then the DOUT rows, which only the placer is kept from
proc pin_keepout {x0 x1 edge_y rows_y direction} {
  set rows_height [expr {$::dout_rows * $::row_height}]
  if {$direction > 0} {
    hard_blockage $x0 $edge_y $x1 $rows_y
    soft_blockage $x0 $rows_y $x1 [expr {$rows_y + $rows_height}]
  } else {
    set rows_top [expr {$rows_y + $::row_height}]
    hard_blockage $x0 $rows_top $x1 $edge_y
    soft_blockage $x0 [expr {$rows_top - $rows_height}] $x1 $rows_top
  }
}

# the register that takes each DOUT pin of a macro
proc dout_registers {macro} {
  set pairs {}
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match *_DOUT* $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin_x [um [lindex [$iterm getAvgXY] 1]]
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getName] eq "D" && [[$sink getInst] isCore]} {
        lappend pairs [list $pin_x [$sink getInst]]
      }
    }
  }
  return [lsort -real -index 0 $pairs]
}

# DOUT registers in rows beside the pin edge, each below or above its own pin
proc place_dout_rows {macro first_row_y row_step} {
  set box [$macro getBBox]
  set x_min [um [$box xMin]]
  set x_max [um [$box xMax]]
  set pairs [dout_registers $macro]
  set rows {}
  for {set r 0} {$r < $::dout_rows} {incr r} {
    lappend rows {}
  }
  set index 0
  foreach pair $pairs {
    set r [expr {$index % $::dout_rows}]
    lset rows $r [concat [lindex $rows $r] [list $pair]]
    incr index
  }
  for {set r 0} {$r < $::dout_rows} {incr r} {
    set y [expr {$first_row_y + $r * $row_step}]
    set placed {}
    set next_free [expr {max($x_min, $::core_inset)}]
    foreach pair [lindex $rows $r] {
      lassign $pair pin_x inst
      set width [um [[$inst getMaster] getWidth]]
      set x [snap_up [expr {max($pin_x - $width / 2.0, $next_free)}] $::site_width]
      lappend placed [list $inst $x $width]
      set next_free [expr {$x + $width}]
    }
    set limit [snap_down [expr {min($x_max, $::die_width - $::core_inset)}] $::site_width]
    for {set i [expr {[llength $placed] - 1}]} {$i >= 0} {incr i -1} {
      lassign [lindex $placed $i] inst x width
      set x [expr {min($x, $limit - $width)}]
      lset placed $i 1 $x
      set limit $x
    }
    foreach item $placed {
      lassign $item inst x width
      set row_index [expr {round($y / $::row_height)}]
      $inst setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus FIRM
    }
  }
  puts "macro [$macro getName]: [llength $pairs] DOUT registers in $::dout_rows rows from y = $first_row_y"
  return [llength $pairs]
}



proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}]
}

proc is_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

# the register that takes an input port or drives an output port, through buffers
proc port_register {port_name} {
  set nets [list [[$::block findBTerm $port_name] getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_register $inst] && $pin in {D Q}} {
        return $inst
      }
      if {[is_buffer $inst]} {
        set other [expr {[$iterm isInputSignal] ? "X" : "A"}]
        lappend nets [[$inst findITerm $other] getNet]
      }
    }
  }
  error "no register at port $port_name"
}

if {$level eq "dgm_top"} {
  set partitions [lsort -dictionary [lmap inst [insts_of_master dgm_part] {$inst getName}]]
  lassign [macro_size [$block findInst [lindex $partitions 0]]] part_w part_h
  foreach lib [[ord::get_db] getLibs] {
    set site_object [$lib findSite $site]
    if {$site_object ne "NULL"} {
      set row_step [um [$site_object getHeight]]
    }
  }
  set gaps {}
  for {set p 0} {$p < $partition_count} {incr p} {
    lappend gaps [expr {$p == 0 ? $west_margin : $channel_width}]
  }
  if {[info exists aspect_ratio]} {
    # the column west of one partition takes the width that the aspect
    # ratio leaves under the area ceiling
    set die_height [snap_down [expr {sqrt($die_area_limit / $aspect_ratio)}] $row_step]
    set die_width [snap_down [expr {$aspect_ratio * $die_height}] 0.48]
    set column_width [expr {$die_width - $west_margin - $east_margin - $partition_count * $part_w \
      - ($partition_count - 2) * $channel_width}]
    lset gaps $column_partition $column_width
  } else {
    set die_width [snap_up [expr {$west_margin + $east_margin + $partition_count * $part_w + ($partition_count - 1) * $channel_width}] 0.48]
    set die_height [snap_down [expr {$die_area_limit / $die_width}] $row_step]
  }
  if {$die_width * $die_height > $die_area_limit} {
    error "outline over the area ceiling"
  }
  set north_strip [expr {$die_height - $south_strip - $part_h}]
  puts [format "outline: %.2f x %.2f um, north strip %.2f um, %.3f mm2, %.2f:1" $die_width $die_height \
    $north_strip [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]
}

# outline and rows
# Cells' wells reach 0.24 um past their sides, so the rows stop one site
# short of the east and west edges and no well lies outside the outline.
set core_inset 0.48
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset 0 [expr {$die_width - $core_inset}] $die_height]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set keepout_depth [expr {$pin_gap + $dout_rows * $row_height}]

if {$level eq "dgm_part"} {
  # gain table at the south, pins up to band A
  set gain [lindex [insts_of_master $gain_master] 0]
  lassign [macro_size $gain] gain_w gain_h
  set gain_x [expr {$die_width - $gain_w}]
  place_fixed_macro $gain $gain_x 0 MX
  set gain_top $gain_h

  # coefficient table at the north, pins down to band B
  set coef [lindex [insts_of_master $coef_master] 0]
  lassign [macro_size $coef] coef_w coef_h
  set coef_x [expr {$die_width - $coef_w}]
  set coef_y [expr {$die_height - $coef_h}]
  place_fixed_macro $coef $coef_x $coef_y R0

  # history windows back to back, channel 0 facing band A, channel 1 facing band B
  # The macros' wells come within 5 nm of their outlines, so abutted they
  # stand 10 nm apart and break the well spacing: a row lies between them.
  lassign [insts_of_master $history_master] history0 history1
  lassign [macro_size $history0] history_w history_h
  set history_x [expr {$die_width - $history_w}]
  set history_top_free [expr {$coef_y - $keepout_depth - $band_b_height}]
  set history0_y [snap_down [expr {$history_top_free - 2 * $history_h - $row_height}] $row_height]
  set history1_y [expr {$history0_y + $history_h + $row_height}]
  set history_top [expr {$history1_y + $history_h}]
  place_fixed_macro $history0 $history_x $history0_y R0
  place_fixed_macro $history1 $history_x $history1_y MX
  cut_rows -halo_width_x $macro_halo -halo_width_y 0.5

  # DOUT rows and their keep-outs
  set gain_rows_y [snap_up [expr {$gain_top + $pin_gap}] $row_height]
  place_dout_rows $gain $gain_rows_y $row_height
  pin_keepout $gain_x $die_width $gain_top $gain_rows_y 1

  set history0_rows_y [snap_down [expr {$history0_y - $pin_gap - $row_height}] $row_height]
  place_dout_rows $history0 $history0_rows_y -$row_height
  pin_keepout $history_x $die_width $history0_y $history0_rows_y -1

  set history1_rows_y [snap_up [expr {$history_top + $pin_gap}] $row_height]
  place_dout_rows $history1 $history1_rows_y $row_height
  pin_keepout $history_x $die_width $history_top $history1_rows_y 1

  set coef_rows_y [snap_down [expr {$coef_y - $pin_gap - $row_height}] $row_height]
  place_dout_rows $coef $coef_rows_y -$row_height
  # the keep-out reaches under the west halo too, so that no well comes near the corner
  pin_keepout [expr {$coef_x - $macro_halo}] $die_width $coef_y $coef_rows_y -1

  # halos on the west sides, and the column beside the history windows carries only routing
  hard_blockage [expr {$gain_x - $macro_halo}] 0 $gain_x $gain_top
  hard_blockage [expr {$coef_x - $macro_halo}] $coef_y $coef_x $die_height
  set column_x1 [expr {$history_x - $macro_halo}]
  hard_blockage 0 $history0_y $history_x $history_top

  set band_a [list $gain_top [expr {$history0_rows_y - ($dout_rows - 1) * $row_height}]]
  set band_b [list [expr {$history1_rows_y + $dout_rows * $row_height}] $coef_y]
  puts [format "band A from y = %.2f to %.2f, band B from y = %.2f to %.2f" {*}$band_a {*}$band_b]

  # data pins on the west edge beside band A, channel by channel, from the south
  set data_pins {}
  set channel_count [expr {[llength [get_ports adc_hg_valid*]]}]
  for {set c 0} {$c < $channel_count} {incr c} {
    foreach {bus width} {adc_hg_data 12 adc_hg_valid 0 adc_lg_data 12 adc_lg_valid 0 mrg_data 16 mrg_valid 0} {
      if {$width == 0} {
        lappend data_pins "$bus\[$c\]"
      } else {
        for {set b 0} {$b < $width} {incr b} {
          lappend data_pins "$bus\[[expr {$width * $c + $b}]\]"
        }
      }
    }
  }
  set pin_y0 [expr {[lindex $band_a 0] + 20.0}]
  set pin_y1 [expr {[lindex $band_a 1] - 20.0}]
  set pin_step [snap_down [expr {($pin_y1 - $pin_y0) / ([llength $data_pins] - 1)}] 0.42]
  set y $pin_y0
  set pin_order_file [open $build/pin_order.txt w]
  foreach pin $data_pins {
    set y [snap_down $y 0.42]
    place_pin -pin_name $pin -layer $data_pin_layer -location [list 0 $y] -force_to_die_boundary
    puts $pin_order_file "$pin west $y"
    set y [expr {$y + $pin_step}]
  }
  close $pin_order_file

  # control pins on the north edge beside the coefficient table
  set north_end [expr {$coef_x - $macro_halo - 5.0}]
  # the supply straps' via stacks on the edge rail reach Metal2 to Metal5, so pins keep clear of them
  set strap_excludes {}
  for {set x [expr {$topmetal1_pitch / 2.0}]} {$x < $north_end} {set x [expr {$x + $topmetal1_pitch / 2.0}]} {
    lappend strap_excludes -exclude top:[expr {$x - $topmetal1_width / 2.0 - 1.0}]-[expr {$x + $topmetal1_width / 2.0 + 1.0}]
  }
  place_pins -hor_layers $data_pin_layer -ver_layers $north_pin_layers -min_distance 2 -min_distance_in_tracks \
    -exclude left:* -exclude right:* -exclude bottom:* -exclude top:$north_end-$die_width {*}$strap_excludes

  set column [list 0 $history0_y $history_x $history_top]
}


if {$level eq "dgm_top"} {
  # partitions standing in a row, west to east
  set partition_x {}
  set x 0.0
  for {set p 0} {$p < $partition_count} {incr p} {
    set inst [$block findInst [lindex $partitions $p]]
    set gap [lindex $gaps $p]
    set x [expr {$x + $gap}]
    lappend partition_x $x
    place_fixed_macro $inst $x $south_strip R0
    hard_blockage [expr {$x - $partition_halo}] [expr {$south_strip - $partition_halo}] \
      [expr {$x + $part_w + $partition_halo}] [expr {$south_strip + $part_h + $partition_halo}]
    if {!([info exists column_partition] && $p == $column_partition)} {
      hard_blockage [expr {$x - $gap}] $south_strip $x [expr {$south_strip + $part_h}]
    }
    if {$p == $partition_count - 1} {
      hard_blockage [expr {$x + $part_w}] $south_strip $die_width [expr {$south_strip + $part_h}]
    }

    # The top's straps stop short of the partition's edge, so the rail over
    # the first two rows above it would have no via: those rows stay empty.
    set top_y [expr {$south_strip + $part_h}]
    hard_blockage [expr {$x - $partition_halo}] $top_y [expr {$x + $part_w + $partition_halo}] \
      [expr {[snap_up [expr {$top_y + $partition_halo}] $row_height] + 2 * $row_height}]
    set x [expr {$x + $part_w}]
  }

  # the central channel, or the column
  set central_index [expr {[info exists column_partition] ? $column_partition : $partition_count / 2}]
  set central_x1 [lindex $partition_x $central_index]
  set central_x0 [expr {$central_x1 - [lindex $gaps $central_index]}]

  # seed table and trace at the north edge, pins down to the RLS logic: the
  # SRAMs' pins lie on the south edge of their outline, so they stand
  # unmirrored (mirrored, the pins would face the die edge and every net
  # would climb over the array, where only Metal5 and TopMetal1 are free)
  set trace [lindex [insts_of_master $trace_master] 0]
  set seed [lindex [insts_of_master $seed_master] 0]
  lassign [macro_size $trace] trace_w trace_h
  lassign [macro_size $seed] seed_w seed_h
  # The tables stand apart, centred at the fractions of the die width that
  # the settings give, so that the middle of the strip, which most of its
  # nets cross, keeps Metal3 over its whole height (the tables bar Metal2
  # to Metal4), and the logic at the tables' pins stays clear of the side
  # margins.
  # With a column, the seed table stands over the column's head, by the
  # multiplier that it feeds, and the trace against the east margin, where
  # the strip carries only u_part3's buses.
  set seed_y [expr {$die_height - $seed_h}]
  set seed_orient R0
  if {$seed_centre eq "column"} {
    set seed_x [snap_down [expr {($central_x0 + $central_x1 - $seed_w) / 2.0}] $site_width]
  } elseif {$seed_centre eq "west"} {
    set seed_x $core_inset
  } elseif {$seed_centre eq "foot"} {
    set seed_x [snap_up [expr {$central_x0 + $partition_halo + $macro_halo}] $site_width]
    set seed_y [snap_up [expr {$south_strip + $row_height}] $row_height]
    set seed_orient MX
  } else {
    set seed_x [snap_down [expr {$die_width * $seed_centre - $seed_w / 2.0}] $site_width]
  }
  if {$trace_centre eq "east"} {
    set trace_x [snap_down [expr {$die_width - $core_inset - $trace_w}] $site_width]
  } else {
    set trace_x [snap_down [expr {$die_width * $trace_centre - $trace_w / 2.0}] $site_width]
  }
  place_fixed_macro $trace $trace_x [expr {$die_height - $trace_h}] R0
  place_fixed_macro $seed $seed_x $seed_y $seed_orient
  cut_rows -halo_width_x $macro_halo -halo_width_y 0.5

  # Beside the partitions, and one row beyond them, rows stay only where
  # cells must stand: the central channel, for the trunks of the sample
  # clock and reset, and the band of each partition's data pins, for the
  # antenna diodes at those pins. Rows elsewhere would need supply vias that
  # break the upright tracks of the margins and channels.
  set pin_y0 1e9
  set pin_y1 -1e9
  foreach mterm [[[$block findInst [lindex $partitions 0]] getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      set box [$mpin getBBox]
      if {[$box xMin] == 0} {
        set pin_y0 [expr {min($pin_y0, [um [$box yMin]])}]
        set pin_y1 [expr {max($pin_y1, [um [$box yMax]])}]
      }
    }
  }
  set band_y0 [snap_down [expr {$south_strip + $pin_y0 - $pin_gap}] $row_height]
  set band_y1 [snap_up [expr {$south_strip + $pin_y1 + $pin_gap}] $row_height]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [um [$box yMin]]
    if {$y < $south_strip - $row_height - 1e-3 || $y >= $south_strip + $part_h + $row_height - 1e-3} {
      continue
    }
    if {[um [$box xMin]] >= $central_x0 - 1e-3 && [um [$box xMax]] <= $central_x1 + 1e-3} {
      continue
    }
    set beside_pins [expr {$y >= $band_y0 - 1e-3 && $y < $band_y1 - 1e-3 && [um [$box xMin]] < [lindex $partition_x end]}]
    if {$beside_pins} {
      continue
    }
    odb::dbRow_destroy $row
    incr removed
  }

  puts [format "rows beside the partitions: %d removed, kept in the central channel and beside the data pins (y %.2f to %.2f um)" \
    $removed $band_y0 $band_y1]
  foreach {macro x w h} [list $trace $trace_x $trace_w $trace_h $seed $seed_x $seed_w $seed_h] {
    set box [$macro getBBox]
    if {[$macro getOrient] eq "MX"} {
      # pins on the top edge, facing the column
      set edge_y [um [$box yMax]]
      set rows_y [snap_up [expr {$edge_y + $pin_gap}] $row_height]
      place_dout_rows $macro $rows_y $row_height
      pin_keepout [expr {$x - $macro_halo}] [expr {$x + $w + $macro_halo}] $edge_y $rows_y 1
      hard_blockage [expr {$x - $macro_halo}] [um [$box yMin]] $x $edge_y
      hard_blockage [expr {$x + $w}] [um [$box yMin]] [expr {$x + $w + $macro_halo}] $edge_y
      continue
    }
    set edge_y [expr {$die_height - $h}]
    set rows_y [snap_down [expr {$edge_y - $pin_gap - $row_height}] $row_height]
    place_dout_rows $macro $rows_y -$row_height
    # the keep-out reaches under both halos, since the macro's well comes
    # 0.225 um below its edge and a cell at its corner broke NW.b1
    pin_keepout [expr {$x - $macro_halo}] [expr {$x + $w + $macro_halo}] $edge_y $rows_y -1
    hard_blockage [expr {$x - $macro_halo}] $edge_y $x $die_height
    hard_blockage [expr {$x + $w}] $edge_y [expr {$x + $w + $macro_halo}] $die_height
  }

  # south edge: each partition's channels below the channel west of it
  set channels_per_partition [expr {[llength [get_ports adc_hg_valid*]] / $partition_count}]
  set pin_order_file [open $build/pin_order.txt w]
  set partition_pins {}
  for {set p 0} {$p < $partition_count} {incr p} {
    set names {}
    for {set local 0} {$local < $channels_per_partition} {incr local} {
      set c [expr {$p * $channels_per_partition + $local}]
      foreach {bus width} {adc_hg_data 12 adc_hg_valid 0 adc_lg_data 12 adc_lg_valid 0 mrg_data 16 mrg_valid 0} {
        if {$width == 0} {
          lappend names "$bus\[$c\]"
        } else {
          for {set b 0} {$b < $width} {incr b} {
            lappend names "$bus\[[expr {$width * $c + $b}]\]"
          }
        }
      }
    }
    lappend partition_pins $names
    set gap [expr {$p == 0 ? $west_margin : $channel_width}]
    set center [expr {[lindex $partition_x $p] - $gap / 2.0}]

    # u_part0's group keeps on its west side the room for buffers that the
    # other groups have on both sides, rather than meeting the die's edge
    if {$p == 0} {
      set io_rows [expr {int(($south_strip - $partition_halo) / $row_height) - 1}]
      set widths [lmap name $names {um [[[port_register $name] getMaster] getWidth]}]
      set block_width [expr {ceil([llength $names] / double($io_rows)) * ([tcl::mathfunc::max {*}$widths] + $port_buffer_gap)}]
      set west_center [expr {max($center, $port_buffer_room + $block_width / 2.0)}]
      set center $west_center
    }
    set pitch 0.96
    set x [snap_down [expr {max($corner_keepout, $center - $pitch * ([llength $names] - 1) / 2.0)}] 0.48]
    foreach name $names {
      place_pin -pin_name $name -layer $data_pin_layer -location [list $x 0] -force_to_die_boundary
      puts $pin_order_file "$name south $x"
      set x [expr {$x + $pitch}]
    }
  }
  close $pin_order_file
  place_pin -pin_name clk_sample -layer $data_pin_layer \
    -location [list [snap_down [expr {($central_x0 + $central_x1) / 2.0 + ([info exists column_trunk_offset] ? $column_trunk_offset : 0.0)}] 0.48] 0] -force_to_die_boundary

  # north edge: the bus port just west of the seed table and the tap just
  # east of the trace, so that their logic gathers between the tables; the
  # other pins take the rest of the edge
  set north_pitch 0.96
  set bus_ports [lsort -dictionary [lmap port [get_ports {ahb_* clk_fabric rst_fabric_n}] {get_name $port}]]
  if {[info exists central_pattern]} {
    set x [snap_down [expr {($central_x0 + $central_x1 + [llength $bus_ports] * $north_pitch) / 2.0}] 0.48]
  } else {
    set x [snap_down [expr {$seed_x - $macro_halo - 20.0}] 0.48]
  }
  foreach port $bus_ports {
    place_pin -pin_name $port -layer [lindex $north_pin_layers 0] -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x - $north_pitch}]
  }
  if {$trace_centre eq "east"} {
    set x [snap_down [expr {$trace_x - $macro_halo - 20.0}] 0.48]
    set tap_step -$north_pitch
  } else {
    set x [snap_up [expr {$trace_x + $trace_w + $macro_halo + 20.0}] 0.48]
    set tap_step $north_pitch
  }
  foreach port [lsort -dictionary [lmap port [get_ports {tap_* tck trst_n}] {get_name $port}]] {
    place_pin -pin_name $port -layer [lindex $north_pin_layers 0] -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $tap_step}]
  }
  place_pins -hor_layers Metal3 -ver_layers $north_pin_layers -min_distance 2 -min_distance_in_tracks \
    -exclude left:* -exclude right:* -exclude bottom:*

  # i/o registers in the south strip, columns of them west to east in pin order
  set io_rows [expr {int(($south_strip - $partition_halo) / $row_height) - 1}]
  set io_file [open $build/io_registers.txt w]
  set io_blocks {}
  for {set p 0} {$p < $partition_count} {incr p} {
    set registers {}
    foreach name [lindex $partition_pins $p] {
      lappend registers [list $name [port_register $name]]
    }
    # each register keeps a gap on its east side for its port buffer
    set column_width [expr {[tcl::mathfunc::max {*}[lmap item $registers {um [[[lindex $item 1] getMaster] getWidth]}]] + $port_buffer_gap}]
    set columns [expr {int(ceil([llength $registers] / double($io_rows)))}]
    set gap [expr {$p == 0 ? $west_margin : $channel_width}]
    set center [expr {$p == 0 ? $west_center : [lindex $partition_x $p] - $gap / 2.0}]
    set x0 [snap_down [expr {max(0.0, $center - $columns * $column_width / 2.0)}] $site_width]
    lappend io_blocks [list $x0 [expr {$x0 + $columns * $column_width}]]
    set k 0
    foreach item $registers {
      lassign $item name inst
      set x [expr {$x0 + ($k / $io_rows) * $column_width}]
      set row [expr {$k % $io_rows + 1}]
      $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
      $inst setLocation [dbu $x] [dbu [expr {$row * $row_height}]]
      $inst setPlacementStatus FIRM
      puts $io_file [format "%s %s %.2f %.2f" $name [string map {\\ {}} [$inst getName]] $x [expr {$row * $row_height}]]
      incr k
    }
  }
  close $io_file
  puts "i/o registers: $partition_count groups of [llength $registers] in $io_rows rows of the south strip"

  if {[info exists column_partition]} {
    set column_x0 [expr {$central_x0 + $partition_halo}]
    set column_x1 [expr {$central_x1 - $partition_halo}]
    set column_y0 $south_strip
    set column_y1 [expr {$south_strip + $part_h}]
    set head_y1 [expr {$die_height - $row_height}]
  }

  # the configuration master, bridge and bus slave at the north edge over
  # the column's head, behind the bus port and central to the partitions
  set fence_area 0.0
  if {[info exists central_pattern]} {
    set fence_members {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isCore] || [$inst isFixed]} {
        continue
      }
      foreach pattern $central_pattern {
        if {[string match $pattern [$inst getName]]} {
          lappend fence_members $inst
          set fence_area [expr {$fence_area + [um [$master getWidth]] * [um [$master getHeight]]}]
          break
        }
      }
    }
    set fence_x0 [snap_down [expr {($central_x0 + $central_x1 - $central_width) / 2.0}] $site_width]
    set fence_x1 [snap_up [expr {($central_x0 + $central_x1 + $central_width) / 2.0}] $site_width]
    set fence_y0 [snap_down [expr {$head_y1 - $fence_area / $central_density / ($fence_x1 - $fence_x0)}] $row_height]
    set fence [odb::dbRegion_create $block central_region]
    $fence setRegionType INCLUSIVE
    odb::dbBox_create $fence [dbu $fence_x0] [dbu $fence_y0] [dbu $fence_x1] [dbu $head_y1]
    set fence_group [odb::dbGroup_create $fence central_group]
    foreach inst $fence_members {
      $fence_group addInst $inst
    }
    puts [format "central fence: %d cells of %s, %.0f um2, x %.2f to %.2f um, y %.2f to %.2f um" \
      [llength $fence_members] $central_pattern $fence_area $fence_x0 $fence_x1 $fence_y0 $head_y1]
  }

  # A fence for the RLS engine over the column and the strip at its head
  # (column outline trials): the head takes what the column cannot hold at
  # region_density. Its area after the synthesis buffers are removed is the
  # netlist's times region_area_factor.
  if {[info exists region_pattern]} {
    set members {}
    set region_cells 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isCore] && ![$inst isFixed] && [string match $region_pattern [$inst getName]]} {
        lappend members $inst
        set region_cells [expr {$region_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
    set needed [expr {$region_cells * $region_area_factor / $region_density}]
    set column_area [expr {($column_x1 - $column_x0) * ($column_y1 - $column_y0)}]
    if {$seed_centre eq "foot"} {
      set column_area [expr {$column_area - ($seed_w + 2 * $macro_halo) * ($seed_h + $keepout_depth)}]
    } else {
      set needed [expr {$needed + $seed_w * $seed_h}]
    }
    set head_top [expr {[info exists central_pattern] ? $fence_y0 : $head_y1}]
    set head_height [expr {$head_y1 - $column_y1}]
    set head_width [expr {($needed - $column_area + $fence_area / $central_density) / $head_height}]
    set head_width [expr {max($head_width, $column_x1 - $column_x0)}]
    set head_x0 [snap_down [expr {($column_x0 + $column_x1 - $head_width) / 2.0}] $site_width]
    set head_x1 [snap_up [expr {($column_x0 + $column_x1 + $head_width) / 2.0}] $site_width]
    set region [odb::dbRegion_create $block rls_region]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $column_x0] [dbu $column_y0] [dbu $column_x1] [dbu $column_y1]
    odb::dbBox_create $region [dbu $head_x0] [dbu $column_y1] [dbu $head_x1] [dbu $head_top]
    if {[info exists central_pattern]} {
      odb::dbBox_create $region [dbu $head_x0] [dbu $fence_y0] [dbu $fence_x0] [dbu $head_y1]
      odb::dbBox_create $region [dbu $fence_x1] [dbu $fence_y0] [dbu $head_x1] [dbu $head_y1]
    }
    set group [odb::dbGroup_create $region rls_group]
    foreach inst $members {
      $group addInst $inst
    }
    puts [format "region: %d cells of %s, %.0f um2 in the netlist, %.0f um2 needed; column %.2f to %.2f um, head %.2f to %.2f um (%.0f um wide)" \
      [llength $members] $region_pattern $region_cells $needed $column_x0 $column_x1 $head_x0 $head_x1 [expr {$head_x1 - $head_x0}]]
  }

  # The top's own logic belongs in the north strip and the side margins.
  # The south strip is held to a low density, so that only buffers and the
  # i/o registers use it, but for some room beside each i/o block.
  set strip_top [expr {$south_strip - $partition_halo}]
  set x 0.0
  foreach io_block [concat $io_blocks [list [list $die_width $die_width]]] {
    lassign $io_block x0 x1
    set room_x0 [expr {max(0.0, $x0 - $port_buffer_room)}]
    if {$room_x0 - $x > 1.0} {
      create_blockage -region [list $x 0 $room_x0 $strip_top] -max_density $strip_density
    }
    set x [expr {min($die_width, $x1 + $port_buffer_room)}]
  }

  # The column's foot is held low too, under the column and along its
  # lowest rows, or the column's logic spills into the strip beside
  # u_part2's i/o block and crowds its few tracks.
  if {[info exists column_partition] && [info exists foot_density]} {
    set io_x0 [lindex $io_blocks $column_partition 0]
    set foot_x1 [expr {min($column_x1, $io_x0)}]
    if {$foot_x1 - $column_x0 > 1.0} {
      create_blockage -region [list $column_x0 0 $foot_x1 $strip_top] -max_density $foot_density
    }
    create_blockage -region [list $column_x0 $south_strip $column_x1 [expr {$south_strip + $foot_height}]] \
      -max_density $foot_density
  }
}

# The rails of the first and last rows would lie half outside the outline,
# with their via stacks, so those rows go and every rail stays inside. At the
# partition this keeps the top's wires clear of its edges.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == [dbu $die_height]} {
    odb::dbRow_destroy $row
  }
}

# trial placement to count the nets across the narrowest column
proc column_crossings {column} {
  lassign $column x0 y0 x1 y1
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set below 0
    set above 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isPlaced]} {
        continue
      }
      set y [um [lindex [$iterm getAvgXY] 2]]
      if {$y < $y0} {set below 1}
      if {$y > $y1} {set above 1}
    }
    foreach bterm [$net getBTerms] {
      set y [um [lindex [$bterm getFirstPinLocation] 2]]
      if {$y < $y0} {set below 1}
      if {$y > $y1} {set above 1}
    }
    if {$below && $above} {
      incr count
    }
  }
  set tracks 0
  foreach layer_name $::column_layers {
    set tracks [expr {$tracks + int(($x1 - $x0) / 0.48)}]
  }
  return [list $count $tracks]
}

if {[info exists column]} {
  global_placement -density $place_density -skip_io
  lassign [column_crossings $column] crossing tracks
  set use [expr {double($crossing) / $tracks}]
  puts [format "narrowest column: %.2f um wide, %d nets cross it, %d tracks on %s, use %.1f%% (limit %.0f%%)" \
    [expr {[lindex $column 2] - [lindex $column 0]}] $crossing $tracks [join $column_layers " and "] \
    [expr {100 * $use}] [expr {100 * $column_track_limit}]]
  set report [open $build/column.txt w]
  puts $report "crossing $crossing tracks $tracks use [format %.4f $use]"
  close $report
  foreach inst [$block getInsts] {
    if {[$inst isCore] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus NONE
    }
  }
  if {$use > $column_track_limit} {
    error "the narrowest column is over its track limit: widen the partition"
  }
}

report_design_area
save_stage 2_floorplan
puts "floorplan stage took [expr {[clock seconds] - $stage_start}] s"
