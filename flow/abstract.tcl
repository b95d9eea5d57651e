set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# one corner a session, so that each view keeps its own clock-to-output
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(DGM_OUT)

# A partition carries no signal on its supply pin layer, so its obstruction
# there goes and the top may route between the straps and join them from
# above.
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
  foreach line $lines {
    set word [lindex $line 0]
    if {$word eq "OBS"} {
      set in_obstruction 1
    } elseif {$word eq "END"} {
      set in_obstruction 0
      set skipping 0
    } elseif {$in_obstruction && $word eq "LAYER"} {
      set skipping [expr {[lindex $line 1] eq $supply_pin_layer}]
    }
    if {!$skipping} {
      lappend kept $line
    }
  }
  set file [open $::env(DGM_LEF) w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}
