# Hold and delay cells of the routed top by the path class they serve, with
# the hold slack of their endpoints as built and with the cells taken out.
# Run from anywhere with OpenROAD; settings from the environment:
#   HOLD_BUILD   build folder of a make signoff run (dgm_top/final.def,
#                dgm_part/views, signoff/dgm_top/parasitics)
#   HOLD_OUT     the table
#   HOLD_WORK    scratch folder for each mode's records and SPEF copy
#   HOLD_LABEL   build named in the table's header
#   HOLD_MODES   func scan_shift mbist flow
#   HOLD_CORNER  fast
#   HOLD_SPEF    sign-off's SPEF of the corner unless given

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    give_up "$name is not set"
  }
  return $default
}

proc give_up {message} {
  puts "hold table: FAIL ($message)"
  exit 1
}

set root [file dirname [file dirname [file normalize [info script]]]]
set build [file normalize [setting HOLD_BUILD]]
set out [file normalize [setting HOLD_OUT]]
set work [file normalize [setting HOLD_WORK [file dirname $out]]]
set label [setting HOLD_LABEL $build]
set modes [setting HOLD_MODES {func scan_shift mbist flow}]
set corner [setting HOLD_CORNER fast]

# inputs
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C]
set sram_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C]
if {![dict exists $cell_suffix $corner]} {
  give_up "HOLD_CORNER is $corner, not slow, typ or fast"
}
set srams {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set libs [list $platform/lib/sg13g2_stdcell_[dict get $cell_suffix $corner].lib]
foreach sram $srams {
  lappend lefs $sram_dir/lef/$sram.lef
  lappend libs $sram_dir/lib/${sram}_[dict get $sram_suffix $corner].lib
}
lappend lefs $build/dgm_part/views/dgm_part.lef
lappend libs $build/dgm_part/views/dgm_part_$corner.lib
set def $build/dgm_top/final.def
set signoff_spef [setting HOLD_SPEF $build/signoff/dgm_top/parasitics/[dict get $cell_suffix $corner].spef]
set flow_spef $build/dgm_top/final.spef
set needed [concat $lefs $libs [list $def $signoff_spef $flow_spef]]
foreach mode $modes {
  if {$mode ni {func scan_shift scan_capture mbist flow}} {
    give_up "unknown mode $mode"
  }
  lappend needed $root/constraints/dgm_top_$mode.sdc
}
foreach file $needed {
  if {![file readable $file]} {
    give_up "missing $file"
  }
}
file mkdir $work

# several modes: one session each, side by side, then the table
if {[llength $modes] > 1} {
  if {![file readable $root/scripts/hold_table.py]} {
    give_up "missing $root/scripts/hold_table.py"
  }
  set running {}
  foreach mode $modes {
    set ::env(HOLD_MODES) $mode
    set log $work/$mode.log
    lappend running [list $mode $log [open "|[list [info nameofexecutable] -no_splash -no_init -threads 1 -exit [info script]] >& $log" w]]
  }
  set failed {}
  foreach job $running {
    lassign $job mode log channel
    if {[catch {close $channel}] || ![file exists $work/$mode.tsv]} {
      lappend failed "$mode (see $log)"
    }
  }
  if {[llength $failed]} {
    give_up "no records for [join $failed {, }]"
  }
  set records [lmap mode $modes {file join $work $mode.tsv}]
  if {[catch {exec python3 $root/scripts/hold_table.py --label $label --out $out {*}$records} message]} {
    give_up "table not written: $message"
  }
  puts $message
  exit 0
}

# this session: one mode
set mode [lindex $modes 0]
set records $work/$mode.tsv
file delete $records
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sign-off's extraction if it covers every driver, else the flow's. It goes
# in before the constraints, whose port budgets count from the mean clock
# arrival measured while they are read.
proc unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    give_up "no parasitic annotation report"
  }
  # unread ports and buffers left without loads carry no wire
  set missing 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net eq ""} {
      continue
    }
    set loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_full_name $pin] ne $name} {
        incr loads
      }
    }
    if {$loads > 0} {
      incr missing
    }
  }
  return [expr {$missing + $partial}]
}
read_spef $signoff_spef
set spef $signoff_spef
set spef_source "sign-off's extraction"
set missing [unannotated]
if {$missing > 0} {
  puts "sign-off's SPEF leaves $missing drivers without parasitics: the flow's extraction is read"
  read_spef $flow_spef
  set spef $flow_spef
  set spef_source "the flow's extraction"
  set missing [unannotated]
  if {$missing > 0} {
    give_up "$missing drivers without parasitics in either extraction"
  }
}

set ::clock_tree_built 1
set here [pwd]
cd $root
read_sdc constraints/dgm_top_$mode.sdc
cd $here
set_propagated_clock [all_clocks]

# Hold and delay cells as the project's hold-area check counts them: cells
# named hold<N> and every delay cell; blocks, fill, decap and antenna cells
# stay out of the cell area.
set cell_area 0.0
set cells {}
set masters {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^sg13g2_(fill|decap|antenna)} $master_name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* $master_name]} {
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} {
      give_up "[$inst getName] not found in the timer"
    }
    lappend cells [lindex $cell 0]
    dict set masters [$inst getName] $master_name
    dict set areas [$inst getName] $area
  }
}
if {![llength $cells]} {
  give_up "no hold or delay cell in $def"
}

# pin kinds by name: ports carry no instance, instances are flat names
proc pin_parts {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return [list "" $name]
  }
  return [list [string range $name 0 [expr {$slash - 1}]] [string range $name [expr {$slash + 1}] end]]
}

proc endpoint_kind {pin} {
  lassign [pin_parts $pin] instance name
  if {$instance eq ""} {
    foreach {pattern kind} {mrg_* merged ahb_* ahb scan_out* scan_port} {
      if {[string match $pattern $name]} {
        return $kind
      }
    }
    return port
  }
  if {[string match u_part* $instance]} {
    if {[string match scan_* $name]} {
      return partition_scan
    }
    if {[string match bist_* $name]} {
      return partition_bist
    }
    return partition
  }
  if {[string match scan_lockup* $instance]} {
    return lockup
  }
  if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
    return [expr {[string match A_BIST_* $name] ? "sram_bist" : "sram"}]
  }
  if {$name in {SCD SCE}} {
    return scan_pin
  }
  return [unit $instance]
}

proc startpoint_kind {pin} {
  lassign [pin_parts $pin] instance name
  if {$instance eq ""} {
    foreach {pattern kind} {adc_* adc ahb_* ahb scan_in* scan_port scan_en scan_port} {
      if {[string match $pattern $name]} {
        return $kind
      }
    }
    return port
  }
  if {[string match u_part* $instance]} {
    return [expr {[string match scan_* $name] ? "partition_scan" : "partition"}]
  }
  if {[string match scan_lockup* $instance]} {
    return lockup
  }
  return [unit $instance]
}

proc unit {instance} {
  regexp {^[^.\[]+} $instance first
  return $first
}

proc path_class {start end} {
  if {$start eq "adc"} {
    return adc
  }
  if {$end eq "merged"} {
    return merged
  }
  if {"ahb" in [list $start $end]} {
    return ahb
  }
  if {$start in {lockup partition_scan} || $end in {lockup partition_scan}} {
    return lockup
  }
  if {$start eq "scan_port" || $end in {scan_port scan_pin}} {
    return scan
  }
  if {$end in {sram_bist partition_bist} || ($end eq "sram" && $start in {u_mbist_rls gen_part_mbist u_mbist_sync})} {
    return mbist
  }
  if {"u_bridge" in [list $start $end]} {
    return bridge
  }
  if {$end eq "partition"} {
    return to_partition
  }
  if {$start eq "partition"} {
    return from_partition
  }
  return other
}

# The paths through a cell run from each startpoint of its fanin to each
# endpoint of its fanout. A partition's outputs start at its clock pin in the
# view, so its pins on the way tell scan from data.
set serving {}
set endpoints {}
foreach cell $cells {
  set name [get_full_name $cell]
  set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  if {[sta::is_clock $output]} {
    give_up "$name drives a clock, which taking it out would move"
  }
  set starts {}
  foreach pin [get_fanin -to $input -flat -startpoints_only -trace_arcs all] {
    lassign [pin_parts $pin] instance
    if {![string match u_part* $instance]} {
      dict set starts [startpoint_kind $pin] [get_full_name $pin]
    }
  }
  foreach pin [get_fanin -to $input -flat -trace_arcs all] {
    lassign [pin_parts $pin] instance
    if {[string match u_part* $instance] && [get_property $pin direction] eq "output"} {
      dict set starts [startpoint_kind $pin] [get_full_name $pin]
    }
  }
  if {![dict size $starts]} {
    dict set starts none -
  }
  foreach pin [get_fanout -from $output -flat -endpoints_only -trace_arcs all] {
    lassign [pin_parts $pin] instance
    if {$instance ne "" && [string match sg13g2_antenna* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set end [endpoint_kind $pin]
    set end_name [get_full_name $pin]
    dict set endpoints $end_name $pin
    dict for {start start_name} $starts {
      set class [path_class $start $end]
      if {![dict exists $serving $name $class $end_name]} {
        dict set serving $name $class $end_name $start_name
      }
    }
  }
  if {![dict exists $serving $name]} {
    dict set serving $name other - -
  }
}

proc hold_slacks {} {
  set found {}
  dict for {name pin} $::endpoints {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      set slack untimed
    }
    dict set found $name $slack
  }
  return $found
}
set with [hold_slacks]

# Out with the cells, named one by one: remove_buffers with an empty list
# takes every buffer, the clock trees' among them.
set before [llength [get_cells *]]
set clock_buffers [llength [get_cells -quiet clkbuf*]]
set joined {}
foreach cell $cells {
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend joined [get_full_name $net]
    }
  }
}
remove_buffers {*}$cells
set removed [expr {$before - [llength [get_cells *]]}]
if {$removed != [llength $cells] || [llength [get_cells -quiet clkbuf*]] != $clock_buffers} {
  give_up "removal took $removed cells for [llength $cells], and left [llength [get_cells -quiet clkbuf*]] of $clock_buffers clock buffers"
}

# The nets that joined get a placement estimate; every other net goes back
# to its extracted parasitics, from a copy of the SPEF without the joined nets.
set survivors {}
foreach net [lsort -unique $joined] {
  if {[get_nets -quiet $net] ne ""} {
    dict set survivors [string map {\\ ""} $net] 1
  }
}
source $platform/setRC.tcl
estimate_parasitics -placement
set copy $work/${mode}_without_joined.spef
set source_file [open $spef]
set copy_file [open $copy w]
set indices {}
set section header
set skip 0
set dropped 0
while {[gets $source_file line] >= 0} {
  if {[string match {\*NAME_MAP*} $line]} {
    set section names
  } elseif {$section eq "names" && [regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
    if {[dict exists $survivors [string map {\\ ""} $name]]} {
      dict set indices *$index 1
    }
  } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> net]} {
    set section nets
    set skip [expr {[dict exists $indices $net] || [dict exists $survivors [string map {\\ ""} $net]]}]
    incr dropped $skip
  }
  if {!$skip} {
    puts $copy_file $line
  }
  if {$skip && [string match {\*END*} $line]} {
    set skip 0
  }
}
close $source_file
close $copy_file
if {$dropped != [dict size $survivors]} {
  give_up "$dropped of [dict size $survivors] joined nets found in $spef"
}
read_spef $copy
set without [hold_slacks]

# records for the table
set file [open $records.part w]
puts $file "info\tmode\t$mode"
puts $file "info\tcorner\t$corner"
puts $file "info\tparasitics\t$spef_source"
puts $file "info\tspef\t$spef"
puts $file "info\tdef\t$def"
puts $file "info\tunannotated\t$missing"
puts $file "info\tcell_area\t[format %.6f $cell_area]"
puts $file "info\tjoined_nets\t[dict size $survivors]"
foreach name [dict keys $masters] {
  puts $file "cell\t$name\t[dict get $masters $name]\t[format %.6f [dict get $areas $name]]"
  dict for {class ends} [dict get $serving $name] {
    dict for {end start} $ends {
      puts $file "serve\t$name\t$class\t$end\t$start"
    }
  }
}
dict for {name slack} $with {
  puts $file "slack\t$name\t$slack\t[dict get $without $name]"
}
close $file
file rename -force $records.part $records
puts "hold table: $mode at $corner, [llength $cells] cells, [dict size $endpoints] endpoints, $spef_source"
