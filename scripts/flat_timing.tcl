# run from the repository root with sta (or openroad); the FLAT_* settings
# below come from the environment, and a SPEF name may hold %corner

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "flat timing: FAIL ($message)"
  exit 1
}

set stage [setting FLAT_STAGE 6_final]
set top_netlist [setting FLAT_TOP_NETLIST build/dgm_top/$stage.v]
set part_netlist [setting FLAT_PART_NETLIST build/dgm_part/$stage.v]
set top_spef [setting FLAT_TOP_SPEF build/dgm_top/$stage.spef]
set part_spef [setting FLAT_PART_SPEF build/dgm_part/$stage.spef]
set modes [setting FLAT_MODES {func scan_shift scan_capture mbist}]
set clocks [setting FLAT_CLOCKS propagated]
set reports [setting FLAT_REPORTS build/flat_timing]
set partitions {u_part0 u_part1 u_part2 u_part3}
set corners {slow fast}

# libraries by corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
set sram_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
set macros {
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
foreach corner $corners {
  set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_suffix $corner].lib]
  foreach macro $macros {
    lappend files $kit/sg13g2_sram/lib/${macro}_[dict get $sram_suffix $corner].lib
  }
  dict set liberty $corner $files
}

# every input must be there before anything is read
set needed [list $top_netlist $part_netlist {*}[dict get $liberty slow] {*}[dict get $liberty fast]]
foreach mode $modes {
  lappend needed constraints/dgm_top_$mode.sdc
}
set spef_files {}
foreach spef [list $top_spef $part_spef] {
  if {$spef eq "none"} {
    continue
  }
  foreach corner $corners {
    lappend needed [string map [list %corner $corner] $spef]
  }
}
foreach file $needed {
  if {![file readable $file]} {
    give_up "missing $file"
  }
}
if {$clocks ni {propagated ideal}} {
  give_up "FLAT_CLOCKS is $clocks, not propagated or ideal"
}
file mkdir $reports

# both levels, the partition netlist under each of its four instances
foreach corner $corners {
  foreach file [dict get $liberty $corner] {
    read_liberty $file
  }
}
# openroad links through its database, which needs the LEF views and keeps
# the hierarchy only when asked
set link_options {}
if {[info commands ord::get_db] ne ""} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  set link_options -hier
}
read_verilog $part_netlist
read_verilog $top_netlist
link_design {*}$link_options dgm_top

# The SDC's port budgets count from the mean arrival of each clock at the
# registers, which its helper measures while the SDC is read. This session
# propagates each clock as the SDC creates it, so that the budgets count
# from the register of the built tree nearest that mean. OpenSTA cannot
# replace such a budget, so the register is chosen before the parasitics are
# read; the budget then follows that register's extracted arrival.
if {$clocks eq "propagated"} {
  rename create_clock sdc_create_clock
  proc create_clock {args} {
    sdc_create_clock {*}$args
    set name_at [lsearch -exact $args -name]
    if {$name_at >= 0} {
      set_propagated_clock [get_clocks [lindex $args [expr {$name_at + 1}]]]
    }
  }
}

# one scene for each mode at each corner
foreach mode $modes {
  read_sdc -mode $mode constraints/dgm_top_$mode.sdc
  if {$clocks eq "propagated"} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}
foreach mode $modes {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $liberty $corner]
  }
}

# parasitics: one extraction serves every scene unless it is given by corner
proc read_level_spef {pattern path} {
  if {$pattern eq "none"} {
    return
  }
  set path_option {}
  if {$path ne ""} {
    set path_option [list -path $path]
  }
  if {[string first %corner $pattern] < 0} {
    read_spef {*}$path_option $pattern
    return
  }
  foreach scene [sta::scenes] {
    set corner [lindex [split $scene _] end]
    read_spef -corner $scene {*}$path_option [string map [list %corner $corner] $pattern]
  }
}
foreach instance $partitions {
  read_level_spef $part_spef $instance
}
read_level_spef $top_spef ""
if {$top_spef eq "none" || $part_spef eq "none"} {
  puts "flat timing: wires without parasitics at one level at least; the figures are not sign-off figures"
}


# worst slack of a scene, the least over its path groups
proc scene_worst_slack {scene delay} {
  sta::with_output_to_variable text [list report_checks -scenes $scene -path_delay $delay -format slack_only]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {^\S.*\s(-?\d+\.\d+)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# setup closes at the slow corner, hold at both
set failed 0
puts [format "%-14s %-6s %10s %10s" mode corner setup_ns hold_ns]
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    set setup [scene_worst_slack $scene max]
    set hold [scene_worst_slack $scene min]
    report_checks -scenes $scene -path_delay max -group_path_count 10 -format full_clock_expanded \
      > $reports/${scene}_setup.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 10 -format full_clock_expanded \
      > $reports/${scene}_hold.rpt
    set note ""
    if {$setup eq "" || $hold eq ""} {
      set note "no constrained path"
      set failed 1
    } elseif {$hold < 0 || ($corner eq "slow" && $setup < 0)} {
      set note "violated"
      set failed 1
    }
    puts [format "%-14s %-6s %10s %10s  %s" $mode $corner $setup $hold $note]
  }
}
puts "flat timing: [expr {$failed ? "FAIL" : "PASS"}] ([llength $modes] modes at slow and fast, reports in $reports)"
exit $failed
