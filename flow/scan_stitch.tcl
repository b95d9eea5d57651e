# scan chains stitched by placement, a lockup latch at the end of every segment
proc scan_registers {} {
  set registers {}
  foreach inst [$::block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
      lappend registers $inst
    }
  }
  return $registers
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# boustrophedon order in horizontal strips from the north edge
proc serpentine_order {registers strip_height top_y} {
  set keyed {}
  foreach inst $registers {
    lassign [inst_xy $inst] x y
    set strip [expr {int(($top_y - $y) / $strip_height)}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $inst]
  }
  set ordered {}
  foreach item [lsort -command {apply {{a b} {
      set d [expr {[lindex $a 0] - [lindex $b 0]}]
      if {$d != 0} {return $d}
      return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0)}]
    }}} $keyed] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A synchronizer's second stage follows its first stage in the chain, so that
# the first stage feeds nothing but its own second stage, and no chain end or
# lockup latch falls between the two.
proc second_stage {inst} {
  if {![string match $::sync_first_stage_pattern [$inst getName]]} {
    return ""
  }
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set sink [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [$sink findITerm SCD] ne "NULL"} {
      return $sink
    }
  }
  return ""
}

# ordered registers as units of one register or one synchronizer pair
proc scan_units {ordered} {
  set seconds [dict create]
  foreach inst $ordered {
    set second [second_stage $inst]
    if {$second ne ""} {
      dict set seconds [$second getName] $inst
    }
  }
  set units {}
  foreach inst $ordered {
    if {[dict exists $seconds [$inst getName]]} {
      continue
    }
    set second [second_stage $inst]
    lappend units [expr {$second eq "" ? [list $inst] : [list $inst $second]}]
  }
  return $units
}

# cut units into segments of about the given lengths, at unit boundaries
proc split_units {units lengths} {
  set segments {}
  set goal 0
  set count 0
  set segment {}
  set index 0
  foreach length $lengths {
    set goal [expr {$goal + $length}]
    set segment {}
    while {$index < [llength $units]} {
      set unit [lindex $units $index]
      set size [llength $unit]
      if {$count + $size > $goal && $count + $size / 2.0 > $goal && [llength $segment] > 0} {
        break
      }
      set segment [concat $segment $unit]
      incr count $size
      incr index
    }
    lappend segments $segment
  }
  set rest {}
  foreach unit [lrange $units $index end] {
    set rest [concat $rest $unit]
  }
  lset segments end [concat [lindex $segments end] $rest]
  return $segments
}

# equal shares of the ordered registers
proc cut_segments {ordered count} {
  set units [scan_units $ordered]
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set lengths {}
  set assigned 0
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {($i + 1) * $total / $count}]
    lappend lengths [expr {$end - $assigned}]
    set assigned $end
  }
  return [split_units $units $lengths]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc clock_net {inst} {
  foreach pin {CLK GATE_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "no clock pin on [$inst getName]"
}

proc place_near {inst anchor} {
  set box [$anchor getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# a latch open while the launching clock is low, reset tied off
proc add_lockup {name from_inst} {
  set db [ord::get_db]
  set latch [odb::dbInst_create $::block [$db findMaster $::lockup_cell] $name]
  set tie [odb::dbInst_create $::block [$db findMaster $::tie_high_cell] ${name}_tie]
  set tie_net [odb::dbNet_create $::block ${name}_reset_b]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect [output_net $from_inst Q]
  [$latch findITerm GATE_N] connect [clock_net $from_inst]
  place_near $latch $from_inst
  place_near $tie $from_inst
  return $latch
}

# an output port takes a new driver; the tie cell that held it goes
proc drive_port {port_name driver_inst driver_pin} {
  set bterm [$::block findBTerm $port_name]
  set old_net [$bterm getNet]
  set net [output_net $driver_inst $driver_pin]
  if {$old_net ne "NULL" && $old_net ne $net} {
    # synthesis may share the port's constant with other loads; the net
    # that keeps them must lose the port's name, or a netlist written from
    # the layout joins it to the port again
    $bterm disconnect
    $old_net rename "[$old_net getName]_constant"
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old_net
        break
      }
    }
  }
  # At the top every scan_out port is driven through a buffer of its own,
  # as every other port is, since the chain's last register also drives
  # logic; the partition's lockup latches drive only their ports.
  if {$::level eq "dgm_top"} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::scan_port_buffer] \
      "[regsub -all {\W+} $port_name _]buffer"]
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $::block "[regsub -all {\W+} $port_name _]port"]
    [$buffer findITerm X] connect $port_net
    $buffer setLocation {*}[$driver_inst getLocation]
    $buffer setPlacementStatus PLACED
    set net $port_net
  }
  $bterm connect $net
}

proc input_port_net {port_name} {
  set bterm [$::block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $port_name]
    $bterm connect $net
  }
  return $net
}

proc link_segment {segment first_net} {
  set previous $first_net
  foreach inst $segment {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
  }
}

proc write_chains {chains} {
  set file [open $::build/chains.json w]
  puts $file "\{\n  \"level\": \"$::level\",\n  \"chains\": \["
  set first 1
  foreach chain $chains {
    if {!$first} {puts $file ","}
    set first 0
    lassign $chain index elements
    set quoted {}
    foreach element $elements {
      lappend quoted "\"[string map {\\ \\\\ \" \\\"} $element]\""
    }
    set length 0
    foreach element $elements {
      if {[string match {cell:*} $element]} {incr length}
      if {[string match {block:*} $element]} {incr length [lindex [split $element :] end]}
    }
    puts -nonewline $file "    \{\"index\": $index, \"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\", \"length\": $length, \"elements\": \[[join $quoted {, }]\]\}"
  }
  puts $file "\n  \]\n\}"
  close $file
}
