# TopMetal2 trunks over every partition strap and in the gaps, with two
# buses along the north edge. The VDD trunks end below the VSS bus and reach
# the VDD bus over TopMetal1 jumpers. The rails reach the trunks only through
# narrow TopMetal1 straps under some of them, since a via stack under every
# trunk broke most upright tracks of the strips and channels.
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
draw_box VSS TopMetal2 0 $vss_bus_y0 $die_width $vss_bus_y1

# Supply taps run from their bus to the north edge, so that the chip's
# TopMetal2 reaches each of them there. The VSS taps stand between the VDD
# taps and cross the VDD bus through gaps in it; the VDD trunks' TopMetal1
# jumpers feed every piece of the bus.
set tap_half [expr {$tap_width / 2.0}]
set tap_centers [dict create]
for {set k 0} {$k < $tap_count} {incr k} {
  dict lappend tap_centers VDD [expr {round($die_width * ($k + 0.25) / $tap_count / 0.48) * 0.48}]
  dict lappend tap_centers VSS [expr {round($die_width * ($k + 0.75) / $tap_count / 0.48) * 0.48}]
}
set x 0.0
foreach center [dict get $tap_centers VSS] {
  draw_box VDD TopMetal2 $x $vdd_bus_y0 [expr {$center - $tap_half - $bus_space}] $vdd_bus_y1
  draw_box VSS TopMetal2 [expr {$center - $tap_half}] $vss_bus_y0 [expr {$center + $tap_half}] $die_height
  set x [expr {$center + $tap_half + $bus_space}]
}
draw_box VDD TopMetal2 $x $vdd_bus_y0 $die_width $vdd_bus_y1
foreach center [dict get $tap_centers VDD] {
  draw_box VDD TopMetal2 [expr {$center - $tap_half}] $vdd_bus_y0 [expr {$center + $tap_half}] $die_height
}

# strips: the rows above and below the partitions
set partition_boxes [lmap inst [insts_of_master dgm_part] {$inst getBBox}]
set south_top [um [[lindex $partition_boxes 0] yMin]]
set north_top [um [[lindex $partition_boxes 0] yMax]]
set north_bottom [expr {$north_top + $partition_halo}]

# rows beside the partitions: the columns that keep rows, each with its
# x extent and the y extent of its rows
array set column_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [um [$box yMin]]
  if {$y >= $south_top - $row_height - 1e-3 && $y < $north_bottom - $partition_halo + $row_height - 1e-3} {
    set key [list [um [$box xMin]] [um [$box xMax]]]
    if {![info exists column_rows($key)]} {
      set column_rows($key) [list $y [expr {$y + $row_height}]]
    }
    lassign $column_rows($key) y0 y1
    set column_rows($key) [list [expr {min($y0, $y)}] [expr {max($y1, $y + $row_height)}]]
  }
}
set columns [lsort [array names column_rows]]

# Trunks, with TopMetal1 under them at the die edges and under both buses.
# The rows along the die edges are left out, so every rail and strap stays
# inside the die. A strap under every
# strap_step-th trunk crosses each strip, so that the two nets alternate
# along it, and every trunk over a column with rows has one over the column.
set strap_half [expr {$strap_width / 2.0}]
set index 0
set column_nets {}
foreach trunk $trunks {
  lassign $trunk x net_name
  set x0 [expr {$x - $trunk_width / 2.0}]
  set x1 [expr {$x + $trunk_width / 2.0}]
  set s0 [expr {$x - $strap_half}]
  set s1 [expr {$x + $strap_half}]
  if {$net_name eq "VSS"} {
    draw_box VSS TopMetal2 $x0 0 $x1 [expr {$vss_bus_y0 + $bus_space}]
    draw_box VSS TopMetal1 $s0 [expr {$vss_bus_y0 - $jumper_overlap}] $s1 $die_height
  } else {
    draw_box VDD TopMetal2 $x0 0 $x1 $vdd_trunk_top
    draw_box VDD TopMetal1 $s0 [expr {$vdd_trunk_top - $jumper_overlap}] $s1 $die_height
  }
  if {$index % $strap_step == 0} {
    draw_box $net_name TopMetal1 $s0 0 $s1 $south_top
    draw_box $net_name TopMetal1 $s0 $north_top $s1 $die_height
  } else {
    draw_box $net_name TopMetal1 $s0 0 $s1 [expr {2 * $row_height + 1.0}]
  }
  foreach column $columns {
    lassign $column c0 c1
    set step [expr {[info exists column_strap_width] && $c1 - $c0 > $column_strap_width ? $strap_step : 1}]
    if {$s0 >= $c0 && $s1 <= $c1 && $index % $step == 0} {
      lassign $column_rows($column) r0 r1
      draw_box $net_name TopMetal1 $s0 [expr {max(0.0, $r0 - $row_height)}] $s1 [expr {$r1 + $row_height}]
      lappend column_nets "$column $net_name"
    }
  }
  incr index
}
foreach column $columns {
  foreach net_name {VDD VSS} {
    if {"$column $net_name" ni $column_nets} {
      error "pdn: no $net_name strap over the rows from x [lindex $column 0] to [lindex $column 1] um"
    }
  }
}
puts "supply trunks: [llength $trunks] of $trunk_width um, straps of $strap_width um under every $strap_step"

# rails, and vias from every drawn shape down to them
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
define_pdn_grid -name drawn -existing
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
