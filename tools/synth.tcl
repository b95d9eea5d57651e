# run as: gatesyn tools/synth.tcl, with these set by tools/flow.mk
#   DGM_LEVEL      dgm_part or dgm_top
#   DGM_RTL        RTL files, blank separated
#   DGM_SDC        flow SDC of the level
#   DGM_OUT        netlist to write
#   DGM_REPORTS    folder for reports
#   DGM_THREADS    thread count
#   DGM_BLOCK_LIB  slow Liberty view of dgm_part (top only, may be empty)

set level   $env(DGM_LEVEL)
set reports $env(DGM_REPORTS)
file mkdir $reports

set pdk       $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell   $pdk/sg13g2_stdcell
set sram      $pdk/sg13g2_sram
set_thread_count $env(DGM_THREADS)

# slow corner first, since the first library sets the units
read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

set block_lib ""
if {[info exists env(DGM_BLOCK_LIB)]} {
  set block_lib $env(DGM_BLOCK_LIB)
}
if {$level eq "dgm_top" && $block_lib ne "" && [file exists $block_lib]} {
  read_liberty $block_lib
  puts "synth: dgm_part timed by $block_lib"
} elseif {$level eq "dgm_top"} {
  puts "synth: dgm_part is an empty box without timing"
}

# wires from the technology, not the library's wire load model
read_lef -tech $stdcell/lef/sg13g2_tech.lef
read_lef -library $stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $sram/lef/$macro.lef
}

# scan flops are swapped in after the floorplan
set_dont_use {sg13g2_sdf* sg13g2_sighold sg13g2_antennanp sg13g2_decap* sg13g2_fill* sg13g2_IOPad*}

# registers stay as written and in their own polarity, so that the
# netlist pairs register by register with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units stay grouped by module for the cell count, while logic is
# still optimised across their borders
set_keep_hierarchy -all -across

set rtl_options [list -top $level -unit_per_file]
if {$level eq "dgm_top"} {
  lappend rtl_options -blackbox dgm_part
}
read_rtl {*}$rtl_options {*}$env(DGM_RTL)
link_design $level

# instantiated clock gates and clock muxes stay as placed
set clock_cells [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_slgcp_*"]
lappend clock_cells {*}[get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_mux2_*"]
if {[llength $clock_cells]} {
  set_dont_touch $clock_cells
}
puts "synth: [llength $clock_cells] clock gates and clock muxes kept"

read_sdc -read_dir /opt/signoff $env(DGM_SDC)

# The top's RLS engine is spread along the north strip, and its placed paths
# were over 2 ns longer than the balanced build's estimate, so the top is
# built for speed (5.44 ns by the estimate, for 1% more area).
if {$level eq "dgm_top"} {
  synthesize -goal speed
} else {
  synthesize
}
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells_by_module.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_worst_slack -max > $reports/synth_worst_slack.txt
report_estimate > $reports/synth_estimate.txt
write_register_record -flat $reports/synth_registers.tsv
write_netlist -flat -paths $env(DGM_OUT)

# cells by unit: the first two levels of each instance path
set netlist [open $env(DGM_OUT) r]
array set unit_cells {}
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(sg13g2_\w+|RM_\w+|dgm_\w+)\s+(?:#\(.*\)\s+)?\\?(\S+)\s*\(} $line -> cell name]} {
    continue
  }
  set path [split $name .]
  if {[llength $path] > 2} {
    set unit [join [lrange $path 0 1] .]
  } elseif {[llength $path] == 2} {
    set unit [lindex $path 0]
  } else {
    set unit "(top)"
  }
  incr unit_cells($unit)
}
close $netlist
set units [open $reports/synth_units.txt w]
set total 0
foreach unit [lsort [array names unit_cells]] {
  puts $units [format "%8d  %s" $unit_cells($unit) $unit]
  incr total $unit_cells($unit)
}
puts $units [format "%8d  total" $total]
close $units
