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

# equal shares; a synchronizer's first stage never ends a share
proc cut_segments {ordered count} {
  set total [llength $ordered]
  set segments {}
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {($i + 1) * $total / $count}]
    set segment [lrange $ordered $start [expr {$end - 1}]]
    set last [lindex $segment end]
    if {[llength $segment] > 1 && [string match $::sync_first_stage_pattern [$last getName]]} {
      set segment [lreplace $segment end-1 end $last [lindex $segment end-1]]
    }
    lappend segments $segment
    set start $end
  }
  return $segments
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
    $bterm disconnect
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old_net
        break
      }
    }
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
