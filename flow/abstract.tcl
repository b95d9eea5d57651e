set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# one corner a session, so that each view keeps its own clock-to-output
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(DGM_OUT)

# A partition carries no signal on its supply pin layer, so its obstruction
# there goes and the top may route between the straps and join them from
# above. The bloated obstructions reach past the outline as far as the edge
# rails do, which shuts in the pins on the north edge: above Metal1 they
# stop at the outline.
if {[info exists ::env(DGM_LEF)] && $::env(DGM_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(DGM_LEF)
  if {![info exists supply_pin_layer]} {
    return
  }
  set file [open $::env(DGM_LEF)]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set in_obstruction 0
  set skipping 0
  set layer ""
  foreach line $lines {
    set word [lindex $line 0]
    if {$word eq "SIZE"} {
      set width [lindex $line 1]
      set height [lindex $line 3]
    } elseif {$word eq "OBS"} {
      set in_obstruction 1
    } elseif {$word eq "END"} {
      set in_obstruction 0
      set skipping 0
    } elseif {$in_obstruction && $word eq "LAYER"} {
      set layer [lindex $line 1]
      set skipping [expr {$layer eq $supply_pin_layer}]
    } elseif {$in_obstruction && $word eq "RECT" && $layer ne "Metal1"} {
      lassign [lrange $line 1 4] x0 y0 x1 y1
      set line [format "     RECT  %g %g %g %g ;" [expr {max($x0, 0)}] [expr {max($y0, 0)}] \
        [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
    }
    if {!$skipping} {
      lappend kept $line
    }
  }
  set file [open $::env(DGM_LEF) w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}
