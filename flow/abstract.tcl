set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# parasitics of the corner
# The view is timed on the wires that sign-off reads: the open extractor's
# nominal SPEF of this layout (DGM_SPEF), with the capacitance scaled by
# corner as sign-off scales it. The layout tool's own extraction gives the
# partition's wires 2 to 6 times less resistance, and views written on it
# were up to 0.27 ns optimistic at the partition pins (run 022, the
# partition's timing view).
set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
if {![info exists ::env(DGM_SPEF)] || ![file readable $::env(DGM_SPEF)]} {
  error "no nominal SPEF of the layout (DGM_SPEF)"
}
set file [open $::env(DGM_SPEF)]
set text [read $file]
close $file
if {![regsub -line {^\*C_UNIT\s+1\s+PF\s*$} $text "*C_UNIT $capacitance_scale PF" text]} {
  error "$::env(DGM_SPEF) has no nominal capacitance unit (*C_UNIT 1 PF)"
}
set corner_spef $build/views_$corner.spef
set file [open $corner_spef w]
puts -nonewline $file $text
close $file
read_spef $corner_spef

# one corner a session, so that each view keeps its own clock-to-output
if {$level ne "dgm_part"} {
  write_timing_model -library_name ${level}_$corner -cell_name $level $::env(DGM_OUT)
} else {
  # The partition's view serves the top's functional and scan modes, and
  # test_mode moves its reset checks from the synchronizer to the bypass,
  # about 5 ns apart at rst_sample_n. A model is written for each state and
  # the arcs that differ are merged under a when condition on test_mode,
  # which the top's case analysis then selects.
  foreach value {0 1} {
    set_case_analysis $value [get_ports test_mode]
    write_timing_model -library_name ${level}_$corner -cell_name $level $build/views_${corner}_test_mode_$value.lib
  }
  puts [exec python3 [file join $flow_dir .. scripts view_merge.py] --pin test_mode \
    --off $build/views_${corner}_test_mode_0.lib --on $build/views_${corner}_test_mode_1.lib --out $::env(DGM_OUT)]
}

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
