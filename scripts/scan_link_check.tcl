proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "scan link check: FAIL ($message)"
  exit 1
}

# inputs
if {![info exists ::env(FLOW_HOME)]} {
  give_up "FLOW_HOME is not set"
}
set netlist [setting SCAN_LINK_NETLIST build/dgm_part/final.v]
set liberty [setting SCAN_LINK_LIBERTY $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set top [setting SCAN_LINK_TOP dgm_part]
set blocks [setting SCAN_LINK_BLOCKS ""]
set starts [setting SCAN_LINK_FROM ""]
foreach file [concat [list $netlist $liberty] $blocks] {
  if {![file readable $file]} {
    give_up "missing $file"
  }
}
read_liberty $liberty
foreach file $blocks {
  read_liberty $file
}
read_verilog $netlist
if {[catch {link_design $top} message] || [get_cells -quiet *] eq ""} {
  give_up "$top does not link from $netlist"
}

# buffer, inverter or neither, from the cell's function
proc cell_kind {instance} {
  set name [get_property $instance ref_name]
  if {[dict exists $::kinds $name]} {
    return [dict get $::kinds $name]
  }
  set inputs 0
  set functions {}
  set cell [get_lib_cells -quiet $name]
  if {$cell ne ""} {
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_pwr_gnd]} {
        continue
      }
      switch [get_property $port direction] {
        input {incr inputs}
        output {lappend functions [$port function]}
        default {lappend functions other}
      }
    }
    $ports finish
  }
  set kind other
  if {$cell ne "" && $functions eq ""} {
    set kind passive
  } elseif {$inputs == 1 && $functions eq "A"} {
    set kind buffer
  } elseif {$inputs == 1 && $functions eq "!A"} {
    set kind inverter
  }
  dict set ::kinds $name $kind
  return $kind
}
set kinds [dict create]

proc output_net {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction==output"] {
    return [get_nets -quiet -of_objects $pin]
  }
  return ""
}

# inversions from scan_en to a net, or an error
proc enable_parity {net} {
  set name [get_full_name $net]
  if {[dict exists $::parities $name]} {
    return [dict get $::parities $name]
  }
  set ports [get_ports -quiet -of_objects $net]
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $ports] + [llength $drivers] != 1} {
    set result "net $name has [expr {[llength $ports] + [llength $drivers]}] drivers"
  } elseif {$ports ne ""} {
    set result "net $name comes from port [get_full_name $ports]"
    if {[get_full_name $ports] eq "scan_en"} {
      set result 0
    }
  } else {
    set instance [$drivers instance]
    set kind [cell_kind $instance]
    set result "net $name is driven by [get_full_name $drivers] ([get_property $instance ref_name])"
    if {$kind in {buffer inverter}} {
      set input [get_nets -quiet -of_objects [get_pins -of_objects $instance -filter "direction==input"]]
      if {$input eq ""} {
        set result "[get_full_name $instance] has a floating input"
      } else {
        set result [enable_parity $input]
        if {[string is integer $result] && $kind eq "inverter"} {
          set result [expr {1 - $result}]
        }
      }
    }
  }
  dict set ::parities $name $result
  return $result
}
set parities [dict create]

# the scan inputs, or the block pins that SCAN_LINK_FROM names
set scan_inputs {}
if {$starts eq ""} {
  foreach port [get_ports -quiet scan_in*] {
    lappend scan_inputs [get_full_name $port]
  }
} else {
  foreach pin [get_pins -quiet $starts] {
    lappend scan_inputs [get_full_name $pin]
  }
}
if {$scan_inputs eq ""} {
  give_up "$top has no [expr {$starts eq "" ? "scan_in port" : "pin $starts"}]"
}

# walk each scan input through buffers, inverters and lockup latches
set failures 0
foreach port [lsort -dictionary $scan_inputs] {
  set flops {}
  set latches 0
  set blocks 0
  set problem ""
  if {$starts eq ""} {
    set pending [list [get_nets -quiet $port]]
  } else {
    set pending [list [get_nets -quiet -of_objects [get_pins $port]]]
  }
  set seen {}
  while {$pending ne "" && $problem eq ""} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq ""} {
      set problem "a net in its fanout is unconnected"
      break
    }
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach other [get_ports -quiet -of_objects $net] {
      if {[get_full_name $other] ne $port} {
        set problem "reaches port [get_full_name $other]"
      }
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {[get_full_name $pin] eq $port} {
        continue
      }
      set instance [$pin instance]
      set cell [get_property $instance ref_name]
      set pin_name [get_property $pin lib_pin_name]
      set kind [cell_kind $instance]
      if {$kind in {buffer inverter}} {
        lappend pending [output_net $instance]
      } elseif {[string match sg13g2_sdfrbpq_* $cell] && $pin_name eq "SCD"} {
        lappend flops $instance
      } elseif {[string match sg13g2_dllrq_* $cell] && $pin_name eq "D"} {
        incr latches
        lappend pending [output_net $instance]
      } elseif {$cell eq "dgm_part" && [string match scan_in* $pin_name]} {
        # the partition's own run of this check covers its scan inputs
        incr blocks
      } elseif {$kind ne "passive"} {
        set problem "reaches [get_full_name $pin] ($cell)"
        break
      }
    }
  }
  if {$problem eq "" && $flops eq "" && $blocks == 0} {
    set problem "reaches no SCD pin"
  }

  # scan enable of every flop it reaches
  foreach flop $flops {
    if {$problem ne ""} {
      break
    }
    set enable [get_nets -quiet -of_objects [get_pins -of_objects $flop -filter "lib_pin_name==SCE"]]
    if {$enable eq ""} {
      set problem "[get_full_name $flop]/SCE is unconnected"
      continue
    }
    set parity [enable_parity $enable]
    if {$parity eq "1"} {
      set problem "[get_full_name $flop]/SCE is the inverse of scan_en"
    } elseif {$parity ne "0"} {
      set problem "[get_full_name $flop]/SCE: $parity"
    }
  }

  if {$problem eq ""} {
    puts [format "%-20s %4d SCD %2d latch %d partition  PASS" $port [llength $flops] $latches $blocks]
  } else {
    puts [format "%-20s %4d SCD %2d latch %d partition  FAIL (%s)" $port [llength $flops] $latches $blocks $problem]
    incr failures
  }
}

if {$failures > 0} {
  give_up "$failures of [llength $scan_inputs] scan inputs"
}
puts "scan link check: PASS"
exit 0
