read_db $::env(DGM_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

write_abstract_lef -bloat_occupied_layers $::env(DGM_OUT)

# supply pin shapes by layer
set pin_boxes [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc subtract {rect cut} {
  lassign $rect x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$cy0 > $y0} {
    lappend pieces [list $x0 $y0 $x1 $cy0]
  }
  if {$cy1 < $y1} {
    lappend pieces [list $x0 $cy1 $x1 $y1]
  }
  set low [expr {max($y0, $cy0)}]
  set high [expr {min($y1, $cy1)}]
  if {$cx0 > $x0} {
    lappend pieces [list $x0 $low $cx0 $high]
  }
  if {$cx1 < $x1} {
    lappend pieces [list $cx1 $low $x1 $high]
  }
  return $pieces
}

# The bloated obstruction covers the supply taps, which the chip's grid
# must reach on their own layer. There the obstruction becomes the grid's
# own shapes without the taps.
set obstructions [dict create]
foreach layer [dict keys $pin_boxes] {
  set rects {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        foreach cut [dict get $pin_boxes $layer] {
          set left {}
          foreach piece $pieces {
            lappend left {*}[subtract $piece $cut]
          }
          set pieces $left
        }
        lappend rects {*}$pieces
      }
    }
  }
  dict set obstructions $layer $rects
}

set file [open $::env(DGM_OUT)]
set lines [split [read $file] "\n"]
close $file
set kept {}
set in_obstruction 0
set skipping 0
foreach line $lines {
  set word [lindex $line 0]
  if {$word eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $word eq "LAYER"} {
    set skipping [dict exists $obstructions [lindex $line 1]]
  } elseif {$in_obstruction && $word eq "END"} {
    dict for {layer rects} $obstructions {
      lappend kept "    LAYER $layer ;"
      foreach rect $rects {
        lappend kept [format "     RECT  %g %g %g %g ;" {*}[lmap value $rect {expr {double($value) / $dbu}}]]
      }
    }
    set in_obstruction 0
    set skipping 0
  }
  if {!$skipping} {
    lappend kept $line
  }
}
set file [open $::env(DGM_OUT) w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "abstract $::env(DGM_OUT): obstruction on [join [dict keys $obstructions]] from the grid's shapes"
