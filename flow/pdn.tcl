source [file join [file dirname [info script]] setup.tcl]
set stage_start [clock seconds]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "dgm_part"} {
  # rails to TopMetal1 straps, which are the partition's supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -offset [expr {$topmetal1_pitch / 2.0}] -extend_to_boundary
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}

  # the SRAMs' supply pins run upright on Metal4, so Metal5 crosses them
  define_pdn_grid -name sram -macro -cells [join $macro_masters |] -grid_over_boundary \
    -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -offset [expr {$metal5_pitch / 4.0}]
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
} else {
  source $flow_dir/pdn_top.tcl
}

pdngen

# the partition's supply pins are its TopMetal1 straps alone; the rails and
# the SRAM straps that meet the edge get pins of their own, which go
if {$level eq "dgm_part"} {
  foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
      set kept {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
            lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        odb::dbBPin_destroy $bpin
      }
      set layer [$tech findLayer $supply_pin_layer]
      foreach rect $kept {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$rect
        $bpin setPlacementStatus FIRM
      }
    }
  }
}

# the supply taps that the grid drew, from their bus to the north edge
proc add_taps {net_name} {
  set net [$::block findNet $net_name]
  set bterm [$::block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  set die_top [[$::block getDieArea] yMax]
  set half [expr {[dbu $::tap_width] / 2}]
  set taps {}
  foreach center [dict get $::tap_centers $net_name] {
    set x [dbu $center]
    set tap ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [$box yMax] == $die_top
            && [$box xMin] == $x - $half && [$box xMax] == $x + $half} {
          set tap $box
        }
      }
    }
    if {$tap eq ""} {
      error "pdn: no $net_name tap drawn at x $center um"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tap getTechLayer] [$tap xMin] [$tap yMin] [$tap xMax] [$tap yMax]
    $pin setPlacementStatus FIRM
    lappend taps [list $center [um [expr {([$tap yMin] + [$tap yMax]) / 2}]]]
  }
  return $taps
}

# the top's supply pins are the taps alone: the pins that the rails get
# where they meet the die edge go
if {$level eq "dgm_top"} {
  foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  set tap_file [open $build/taps.txt w]
  foreach net_name {VDD VSS} {
    foreach tap [add_taps $net_name] {
      puts $tap_file "$net_name [lindex $tap 0] [lindex $tap 1]"
    }
  }
  close $tap_file
}

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_pdn
puts "pdn stage took [expr {[clock seconds] - $stage_start}] s"
