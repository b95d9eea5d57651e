# The mode's budgets name the register nearest the mean clock arrival, which
# only the routed layout can tell; written out here, the constraints need no
# helper script.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow setup.tcl]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_sdc -no_timestamp $::env(DGM_OUT)
