# clock tree of a register: its clock traced back through buffers, inverters
# and clock gates to a clock mux or a port; an odd count of inverters marks
# a falling-edge register
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list $net $inverted]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list $net $inverted]
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master_name]} {
      set inverted [expr {!$inverted}]
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master_name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master_name]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      return [list $net $inverted]
    }
  }
  error "clock of [$inst getName] not traced"
}

# partition segment lengths from the partition's own chain file
set partition_chains [dict create]
set chain_file [open [file dirname $build]/dgm_part/chains.json]
set chain_text [read $chain_file]
close $chain_file
foreach {match index length} [regexp -all -inline {"index": (\d+),[^\}]*?"length": (\d+)} $chain_text] {
  dict set partition_chains $index $length
}
set partitions [lsort -dictionary [lmap inst [insts_of_master dgm_part] {$inst getName}]]

# The TAP's own registers, clocked from the tck port and not through a
# mux, stay out of the chains and go back to their plain twins. The TAP
# must keep its state while the chains shift, and its TDO register, on the
# falling edge, gave the scan_in and scan_en ports half a tck period.
set tck_net [[$block findBTerm tck] getNet]
set tap_registers {}
set pools [dict create]
foreach inst [scan_registers] {
  lassign [clock_root $inst] root inverted
  if {$root eq $tck_net} {
    lappend tap_registers $inst
  } else {
    dict lappend pools "[$root getName] $inverted" $inst
  }
}
set db [ord::get_db]
foreach inst $tap_registers {
  set name [$inst getName]
  set plain [$db findMaster [string map {sg13g2_sdf sg13g2_df} [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net ne "NULL" && $pin ni {SCD SCE} && [$net getSigType] ni {POWER GROUND}} {
      lappend connections $pin $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $plain $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
puts "scan: [llength $tap_registers] TAP registers left out of the chains"

# Chain ends: registers of the largest rising tree nearest the scan_out
# pins, so that each pin is driven from close by; the rest start the chains.
set last_key ""
dict for {key registers} $pools {
  if {[lindex $key 1] == 0 && ($last_key eq "" || [llength $registers] > [llength [dict get $pools $last_key]])} {
    set last_key $key
  }
}
set end_count [expr {$scan_chains * $scan_end_registers}]
if {$last_key eq "" || [llength [dict get $pools $last_key]] < $end_count} {
  error "no rising tree with $end_count registers for the chain ends"
}
set pin_x 0.0
set pin_y 0.0
set out_pins {}
for {set i 0} {$i < $scan_chains} {incr i} {
  lappend out_pins [$block findBTerm "scan_out\[$i\]"]
}
foreach bterm $out_pins {
  set box [$bterm getBBox]
  set pin_x [expr {$pin_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]] / [llength $out_pins]}]
  set pin_y [expr {$pin_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]] / [llength $out_pins]}]
}
set by_distance {}
foreach inst [dict get $pools $last_key] {
  lassign [inst_xy $inst] x y
  lappend by_distance [list [expr {hypot($x - $pin_x, $y - $pin_y)}] $inst]
}
set by_distance [lsort -real -index 0 $by_distance]
set last_pool [lmap item [lrange $by_distance 0 [expr {$end_count - 1}]] {lindex $item 1}]
set first_pool [dict replace $pools $last_key [lmap item [lrange $by_distance $end_count end] {lindex $item 1}]]
puts [format "scan: %d registers of %s within %.0f um of the scan_out pins end the chains" \
  $end_count [lindex $last_key 0] [lindex $by_distance [expr {$end_count - 1}] 0]]

# Middle segments: where partitions stand apart by a column, the chains
# pass through registers of the same tree in the column's head between the
# two partitions, so that no hop between partitions grows longer than those
# across the plain channels.
set middle_segments {}
set middle_after ""
if {[info exists column_partition] && $scan_middle_registers > 0} {
  set by_x [lsort -real -index 1 [lmap name $partitions {
    list $name [um [[[$block findInst $name] getBBox] xMin]]
  }]]
  set west_box [[$block findInst [lindex $by_x [expr {$column_partition - 1}] 0]] getBBox]
  set east_box [[$block findInst [lindex $by_x $column_partition 0]] getBBox]
  set middle_after [lindex $by_x [expr {$column_partition - 1}] 0]
  set column_x0 [um [$west_box xMax]]
  set column_x1 [um [$east_box xMin]]
  set head_y [um [$east_box yMax]]
  set middle_count [expr {$scan_chains * $scan_middle_registers}]
  set candidates {}
  set head_x [expr {($column_x0 + $column_x1) / 2.0}]
  foreach inst [dict get $first_pool $last_key] {
    lassign [inst_xy $inst] x y
    if {$x > $column_x0 && $x < $column_x1} {
      lappend candidates [list [expr {hypot($x - $head_x, $y - $head_y)}] $inst]
    }
  }
  if {[llength $candidates] < $middle_count} {
    error "scan: [llength $candidates] registers in the column, $middle_count needed for the middle segments"
  }
  set candidates [lsort -real -index 0 $candidates]
  set middle_pool [lmap item [lrange $candidates 0 [expr {$middle_count - 1}]] {lindex $item 1}]
  set taken [dict create]
  foreach inst $middle_pool {
    dict set taken [$inst getName] 1
  }
  dict set first_pool $last_key [lmap inst [dict get $first_pool $last_key] {
    if {[dict exists $taken [$inst getName]]} continue
    set inst
  }]
  set middle_order [serpentine_order $middle_pool [expr {$die_height / (2 * $scan_chains)}] $head_y]
  set middle_segments [cut_segments $middle_order $scan_chains]
  puts [format "scan: %d registers of %s within %.0f um of the column's head take the chains from %s to the next partition" \
    $middle_count [lindex $last_key 0] [lindex $candidates [expr {$middle_count - 1}] 0] $middle_after]
}

# falling-edge trees first, so that every chain ends on a rising edge
set first_units {}
foreach key [lsort -command {apply {{a b} {
    expr {[lindex $b 1] - [lindex $a 1]}
  }}} [dict keys $first_pool]] {
  set first_units [concat $first_units [scan_units [serpentine_order [dict get $first_pool $key] \
    [expr {$die_height / (2 * $scan_chains)}] $die_height]]]
}
set first_count 0
foreach unit $first_units {
  incr first_count [llength $unit]
}
set last_order [serpentine_order $last_pool [expr {$die_height / (2 * $scan_chains)}] $die_height]

# lengths: last segments equal, first segments fill each chain to the mean
set total [expr {$first_count + [llength $last_order]}]
for {set i 0} {$i < $scan_chains} {incr i} {
  set total [expr {$total + [llength $partitions] * [dict get $partition_chains $i]}]
}
foreach segment $middle_segments {
  set total [expr {$total + [llength $segment]}]
}
set last_segments [cut_segments $last_order $scan_chains]
set first_lengths {}
set assigned 0
for {set i 0} {$i < $scan_chains} {incr i} {
  set goal [expr {($i + 1) * $total / $scan_chains}]
  set fixed [expr {[llength $partitions] * [dict get $partition_chains $i] + [llength [lindex $last_segments $i]]}]
  if {$middle_segments ne ""} {
    incr fixed [llength [lindex $middle_segments $i]]
  }
  set share [expr {max(0, $goal - $assigned - $fixed)}]
  lappend first_lengths $share
  set assigned [expr {$assigned + $share + $fixed}]
}
set first_segments [split_units $first_units $first_lengths]

# The latches ahead of the first partition take its own clock from leaf
# buffers beside its clock pin, which the clock tree stage adds once the
# pin's arrival is known; until then their clock nets have no driver.
proc partition_lockup_net {partition chain} {
  set name "${partition}_lockup_clock_[expr {$chain / $::lockup_clock_fanout}]"
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
  }
  return $net
}

# each such latch and its tie cell beside the scan input that it drives,
# again once placement has spread the rest
proc place_partition_lockups {} {
  foreach net [$::block getNets] {
    if {![regexp {^(.+)_lockup_clock_\d+$} [$net getName] -> partition]} {
      continue
    }
    set top [[[$::block findInst $partition] getBBox] yMax]
    foreach iterm [$net getITerms] {
      set latch [$iterm getInst]
      set pin_box ""
      foreach sink [[[$latch findITerm Q] getNet] getITerms] {
        if {[[$sink getInst] getName] eq $partition} {
          set pin_box [$sink getBBox]
        }
      }
      if {$pin_box eq ""} {
        error "[$latch getName] drives no pin of $partition"
      }
      foreach cell [list $latch [$::block findInst "[$latch getName]_tie"]] {
        $cell setLocation [$pin_box xMin] [expr {$top + [dbu 4.0]}]
        $cell setPlacementStatus PLACED
      }
    }
  }
}

proc partition_pin_net {inst_name pin} {
  set iterm [[$::block findInst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $iterm disconnect
  }
  return $iterm
}

for {set i 0} {$i < $scan_chains} {incr i} {
  set first [lindex $first_segments $i]
  set elements {}
  set previous_net [input_port_net "scan_in\[$i\]"]
  set previous_inst ""
  set previous_root ""
  set lockups 0

  # first top segment, a lockup latch at each change of tree
  foreach inst $first {
    set root [lindex [clock_root $inst] 0]
    if {$previous_inst ne "" && $root ne $previous_root} {
      set latch [add_lockup "scan_lockup_${i}_[incr lockups]" $previous_inst]
      [$latch findITerm GATE_N] connect $previous_root
      set previous_net [output_net $latch Q]
      lappend elements "lockup:[$latch getName]"
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $inst Q]
    set previous_inst $inst
    set previous_root $root
    lappend elements "cell:[$inst getName]"
  }

  # lockup latch before the first partition
  if {$previous_inst ne ""} {
    set latch [add_lockup "scan_lockup_${i}_[incr lockups]" $previous_inst]
    if {[info exists partition_lockup_cell]} {
      [$latch findITerm GATE_N] connect [partition_lockup_net [lindex $partitions 0] $i]
    } else {
      [$latch findITerm GATE_N] connect $previous_root
    }
    set previous_net [output_net $latch Q]
    lappend elements "lockup:[$latch getName]"
  }

  # through the partitions west to east; each ends its segment in a lockup latch
  foreach name $partitions {
    [partition_pin_net $name "scan_in\[$i\]"] connect $previous_net
    set out_iterm [partition_pin_net $name "scan_out\[$i\]"]
    set previous_net [odb::dbNet_create $block "${name}_scan_out_$i"]
    $out_iterm connect $previous_net
    lappend elements "block:$name:[dict get $partition_chains $i]"

    # middle segment after the partition west of the column, and a lockup
    # latch before the next partition
    if {$name eq $middle_after} {
      set middle_inst ""
      foreach inst [lindex $middle_segments $i] {
        [$inst findITerm SCD] connect $previous_net
        set previous_net [output_net $inst Q]
        set middle_inst $inst
        lappend elements "cell:[$inst getName]"
      }
      set latch [add_lockup "scan_lockup_${i}_middle" $middle_inst]
      [$latch findITerm GATE_N] connect [lindex [clock_root $middle_inst] 0]
      set previous_net [output_net $latch Q]
      lappend elements "lockup:[$latch getName]"
    }
  }

  # last top segment, near the scan pins
  set last_inst ""
  foreach inst [lindex $last_segments $i] {
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $inst Q]
    set last_inst $inst
    lappend elements "cell:[$inst getName]"
  }
  drive_port "scan_out\[$i\]" $last_inst Q
  lappend chains [list $i $elements]
}
