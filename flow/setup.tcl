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
# The kit's SRAM views give a few inputs' gate area on Metal3 alone, though
# their pins are on Metal2. Sign-off's antenna check counts that gate on
# Metal2 as well and the router's does not, so a Metal2 run of 265 um into
# the gain table's A_BIST_ADDR[3] passed the flow and read 205 against 200 at
# sign-off (runs/027). A run-time copy of each view gives those pins the
# same gate area on their own layer, so that the antenna repair sees them as
# sign-off does.
proc sram_view_copy {source target} {
  set file [open $source]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set pin {}
  foreach line $lines {
    if {[regexp {^  PIN } $line]} {
      set pin [list $line]
      continue
    }
    if {![llength $pin]} {
      lappend kept $line
      continue
    }
    lappend pin $line
    if {![regexp {^  END } $line]} {
      continue
    }
    set gate_layers {}
    set gate_line -1
    set port_layer ""
    set in_port 0
    for {set k 0} {$k < [llength $pin]} {incr k} {
      set words [lindex $pin $k]
      if {[lindex $words 0] eq "ANTENNAGATEAREA" && [lindex $words 2] eq "LAYER"} {
        lappend gate_layers [lindex $words 3]
        if {$gate_line < 0} {
          set gate_line $k
          set gate_area [lindex $words 1]
        }
      } elseif {[lindex $words 0] eq "PORT"} {
        set in_port 1
      } elseif {$in_port && $port_layer eq "" && [lindex $words 0] eq "LAYER"} {
        set port_layer [lindex $words 1]
      }
    }
    if {$gate_line >= 0 && $port_layer ne "" && $port_layer ni $gate_layers} {
      set pin [linsert $pin $gate_line "      ANTENNAGATEAREA $gate_area LAYER $port_layer ;"]
    }
    lappend kept {*}$pin
    set pin {}
  }
  # Runs side by side (the partition's three timing views) each write the
  # copies: each writes its own file and renames it into place, so that no
  # run reads a copy while another rewrites it.
  set scratch $target.[pid]
  set file [open $scratch w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  file rename -force $scratch $target
}

file mkdir $build/sram_views
foreach master $macro_masters {
  sram_view_copy $sram_dir/lef/$master.lef $build/sram_views/$master.lef
  read_lef $build/sram_views/$master.lef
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
