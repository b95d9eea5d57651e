set level $::env(DGM_LEVEL)
set build $::env(DGM_BUILD)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$level.cfg.tcl
file mkdir $build

# a level's own thread count, since placement and repair differ between counts
if {[info exists layout_threads]} {
  set_thread_count $layout_threads
}

set corner slow
if {[info exists ::env(DGM_CORNER)]} {
  set corner $::env(DGM_CORNER)
}
set corner_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

# technology and cells
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
set views_dir [file dirname $build]/dgm_part/views
foreach master $block_masters {
  read_lef $views_dir/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner_suffix.lib
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
}
foreach master $block_masters {
  read_liberty $views_dir/${master}_$corner.lib
}

# design
set design_in $::env(DGM_IN)
if {[file extension $design_in] eq ".odb"} {
  read_db $design_in
} else {
  read_verilog $design_in
  link_design $level
}
read_sdc $::env(DGM_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# repair settings that only the layout tool names
set repair_hook [file join $flow_dir .. tools repair_hook.tcl]
if {[file exists $repair_hook]} {
  source $repair_hook
}
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

if {[[$block getDieArea] dx] > 0} {
  set die_width [um [[$block getDieArea] dx]]
  set die_height [um [[$block getDieArea] dy]]
}

proc insts_of_master {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc save_stage {name} {
  write_db $::build/$name.odb
}
