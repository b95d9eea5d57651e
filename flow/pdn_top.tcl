# TopMetal2 trunks over every partition strap and in the gaps, with two
# buses along the north edge. The VDD trunks end below the VSS bus and reach
# the VDD bus over TopMetal1 jumpers.
proc draw_box {net_name layer_name x0 y0 x1 y1} {
  set net [$::block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  if {$swire eq ""} {
    set swire [odb::dbSWire_create $net ROUTED]
  }
  odb::dbSBox_create $swire [$::tech findLayer $layer_name] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}

# trunk centres: every full-height partition strap
set trunks {}
foreach inst [insts_of_master dgm_part] {
  set origin_x [um [lindex [$inst getOrigin] 0]]
  foreach net_name {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[um [$box yMax]] - [um [$box yMin]] > 100.0} {
          lappend trunks [list [expr {$origin_x + ([um [$box xMin]] + [um [$box xMax]]) / 2.0}] $net_name]
        }
      }
    }
  }
}
set trunks [lsort -unique -real -index 0 $trunks]

# gaps: channels and margins, alternating from the strap beside them
proc other_net {net_name} {
  return [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
}
set edge [expr {$trunk_width / 2.0 + 2.0}]
set filled {}
set first [lindex $trunks 0]
set x [expr {[lindex $first 0] - $trunk_pitch}]
set net_name [other_net [lindex $first 1]]
while {$x >= $edge} {
  lappend filled [list $x $net_name]
  set x [expr {$x - $trunk_pitch}]
  set net_name [other_net $net_name]
}
for {set i 0} {$i < [llength $trunks]} {incr i} {
  lassign [lindex $trunks $i] x net_name
  lappend filled [list $x $net_name]
  set next_x [expr {$i + 1 < [llength $trunks] ? [lindex $trunks $i+1 0] : $die_width - $edge + $trunk_pitch}]
  set next_net [expr {$i + 1 < [llength $trunks] ? [lindex $trunks $i+1 1] : ""}]
  set x [expr {$x + $trunk_pitch}]
  set net_name [other_net $net_name]
  while {1} {
    set room [expr {$net_name eq $next_net ? $trunk_width + $trunk_space : $trunk_pitch}]
    if {$next_x - $x < $room - 1e-6 || $x > $die_width - $edge} {
      break
    }
    lappend filled [list $x $net_name]
    set x [expr {$x + $trunk_pitch}]
    set net_name [other_net $net_name]
  }
}
set trunks [lsort -real -index 0 $filled]

# north buses
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set vdd_bus_y1 [expr {$die_height - 1.5 * $row_height}]
set vdd_bus_y0 [expr {$vdd_bus_y1 - $bus_height}]
set vss_bus_y1 [expr {$vdd_bus_y0 - $bus_space}]
set vss_bus_y0 [expr {$vss_bus_y1 - $bus_height}]
set vdd_trunk_top [expr {$vss_bus_y0 - $bus_space}]
draw_box VDD TopMetal2 0 $vdd_bus_y0 $die_width $vdd_bus_y1
draw_box VSS TopMetal2 0 $vss_bus_y0 $die_width $vss_bus_y1

# TopMetal1 under the trunks at both die edges and under both buses. The
# edge rails lie half outside the die: these straps reach past it, like the
# rails, far enough to enclose the rails' vias.
foreach trunk $trunks {
  lassign $trunk x net_name
  set x0 [expr {$x - $trunk_width / 2.0}]
  set x1 [expr {$x + $trunk_width / 2.0}]
  if {$net_name eq "VSS"} {
    draw_box VSS TopMetal2 $x0 0 $x1 [expr {$vss_bus_y0 + $bus_space}]
    draw_box VSS TopMetal1 $x0 [expr {$vss_bus_y0 - $jumper_overlap}] $x1 [expr {$die_height + $edge_overhang}]
  } else {
    draw_box VDD TopMetal2 $x0 0 $x1 $vdd_trunk_top
    draw_box VDD TopMetal1 $x0 [expr {$vdd_trunk_top - $jumper_overlap}] $x1 [expr {$die_height + $edge_overhang}]
  }
  draw_box $net_name TopMetal1 $x0 [expr {-$edge_overhang}] $x1 [expr {2 * $row_height + 1.0}]
}
puts "supply trunks: [llength $trunks] of $trunk_width um"

# rails, and vias from every drawn shape down to them
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
define_pdn_grid -name drawn -existing
add_pdn_connect -grid drawn -layers {Metal1 TopMetal2}
add_pdn_connect -grid drawn -layers {TopMetal1 TopMetal2}
add_pdn_connect -grid drawn -layers {Metal1 TopMetal1}
add_pdn_connect -grid drawn -layers {Metal5 TopMetal1}
add_pdn_connect -grid drawn -layers {Metal5 TopMetal2}

# partitions: their TopMetal1 pins under the trunks
define_pdn_grid -name partitions -macro -cells dgm_part -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their upright Metal4 pins, drawn like the
# trunks, since a macro grid's own straps reach no drawn shape
foreach inst [concat {*}[lmap master $macro_masters {insts_of_master $master}]] {
  set box [$inst getBBox]
  set net_name VSS
  for {set y [expr {[um [$box yMin]] + $metal5_pitch / 4.0}]} {$y + $metal5_width / 2.0 < [um [$box yMax]]} \
    {set y [expr {$y + $metal5_pitch / 2.0}]} {
    draw_box $net_name Metal5 [um [$box xMin]] [expr {$y - $metal5_width / 2.0}] [um [$box xMax]] [expr {$y + $metal5_width / 2.0}]
    set net_name [other_net $net_name]
  }
}
define_pdn_grid -name sram -macro -cells [join $macro_masters |] -grid_over_boundary \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {Metal4 Metal5}
