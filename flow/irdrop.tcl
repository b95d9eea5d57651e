# no workload activity yet: every signal toggles at the peak estimate
set_power_activity -global -activity $peak_activity
set_power_activity -input -activity $peak_activity
report_power

# before the tree, a clock gate or clock mux carries the switching of its
# whole clock net at one spot; it is given the share of one clock buffer
if {![info exists clock_mux_patterns]} {
  set clock_mux_patterns {}
}
foreach inst [$block getInsts] {
  set clock_driver [expr {[[$inst getMaster] getName] in $clock_gate_cells}]
  foreach pattern $clock_mux_patterns {
    if {[string match $pattern [$inst getName]]} {
      set clock_driver 1
    }
  }
  if {$clock_driver} {
    set_pdnsim_inst_power -inst [$inst getName] -power $clock_gate_power_w
  }
}

proc write_sources {net_name layer_name spacing path} {
  set volts [expr {$net_name eq "VSS" ? 0.0 : $::supply_volts}]
  set file [open $path w]
  set count 0
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      set x0 [um [$box xMin]]
      set y0 [um [$box yMin]]
      set x1 [um [$box xMax]]
      set y1 [um [$box yMax]]
      set vertical [expr {$y1 - $y0 > $x1 - $x0}]
      set length [expr {$vertical ? $y1 - $y0 : $x1 - $x0}]
      set steps [expr {max(1, int(ceil($length / $spacing)))}]
      for {set k 0} {$k <= $steps} {incr k} {
        set t [expr {min($length, $k * $spacing)}]
        if {$vertical} {
          set x [expr {($x0 + $x1) / 2}]
          set y [expr {$y0 + $t}]
        } else {
          set x [expr {$x0 + $t}]
          set y [expr {($y0 + $y1) / 2}]
        }
        puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y [expr {min($x1 - $x0, $y1 - $y0)}] $volts]
        incr count
      }
    }
  }
  close $file
  return $count
}

proc write_tap_sources {net_name path} {
  set volts [expr {$net_name eq "VSS" ? 0.0 : $::supply_volts}]
  set file [open $path w]
  set count 0
  foreach line [split [string trim [read [set taps [open $::build/taps.txt]]]] "\n"] {
    lassign $line name x y
    if {$name eq $net_name} {
      puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $::tap_width $volts]
      incr count
    }
  }
  close $taps
  close $file
  return $count
}

# partitions draw their own estimated peak power through their pins
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $block_masters} {
    set_pdnsim_inst_power -inst [$inst getName] -power $partition_power_w
  }
}

foreach net_name {VDD VSS} {
  set source_file $build/ir_sources_$net_name.txt
  if {$level eq "dgm_part"} {
    set count [write_sources $net_name $supply_pin_layer $source_spacing $source_file]
  } else {
    set count [write_tap_sources $net_name $source_file]
  }
  puts "$net_name: $count source points"
  analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $build/ir_$net_name.csv
}
