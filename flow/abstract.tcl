source [file join [file dirname [info script]] setup.tcl]

# one corner a session, so that each view keeps its own clock-to-output
estimate_parasitics -placement
write_timing_model -library_name dgm_part_$corner -cell_name $level $::env(DGM_OUT)

if {[info exists ::env(DGM_LEF)] && $::env(DGM_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(DGM_LEF)
}
