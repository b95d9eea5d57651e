# run from the repository root with the timer; the COMPARE_* settings
# below come from the environment

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "view compare: FAIL ($message)"
  exit 1
}

set build [setting COMPARE_BUILD build]
set views [setting COMPARE_VIEWS $build/dgm_part/views]
set instances [setting COMPARE_INSTANCES {u_part1 u_part2}]
set modes [setting COMPARE_MODES {func scan_shift scan_capture mbist}]
set corners [setting COMPARE_CORNERS {slow fast}]
set work [setting COMPARE_WORK $build/view_compare]
set out [setting COMPARE_OUT $work/view_compare.txt]
set limit [setting COMPARE_LIMIT 0.020]
set title [setting COMPARE_TITLE "partition view against flat timing"]
set partitions {u_part0 u_part1 u_part2 u_part3}

set top_netlist $build/dgm_top/final.v
set part_netlist $build/dgm_part/final.v

# parasitics: the flow's extraction has one RC corner, sign-off's one file a corner
set pvt [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
set parasitics [dict create \
  signoff [list $build/signoff/dgm_top/parasitics/%pvt.spef $build/signoff/dgm_part/parasitics/%pvt.spef] \
  flow [list $build/dgm_top/final.spef $build/dgm_part/final.spef]]

proc corner_file {pattern corner} {
  return [string map [list %pvt [dict get $::pvt $corner]] $pattern]
}

# libraries by corner
# cells from the flow's platform, as the layout and sign-off read them
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
set macros {
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
foreach corner {slow fast} {
  set files [list $platform/lib/sg13g2_stdcell_[dict get $pvt $corner].lib]
  foreach macro $macros {
    lappend files $kit/sg13g2_sram/lib/${macro}_[dict get $sram_suffix $corner].lib
  }
  dict set liberty $corner $files
}

# every input must be there before anything is read
set needed [list $top_netlist $part_netlist scripts/stitch_spef.py scripts/view_compare.py]
foreach corner $corners {
  if {![dict exists $pvt $corner]} {
    give_up "corner $corner is not slow or fast"
  }
  lappend needed {*}[dict get $liberty $corner] $views/dgm_part_$corner.lib
  dict for {name files} $parasitics {
    foreach pattern $files {
      lappend needed [corner_file $pattern $corner]
    }
  }
}
foreach mode $modes {
  lappend needed constraints/dgm_top_$mode.sdc
}
foreach file $needed {
  if {![file readable $file]} {
    give_up "missing $file"
  }
}
file mkdir $work/tables

# Columns: flat timing with both levels' netlists and parasitics, and the
# top with the partition's Liberty view and the top's parasitics alone,
# each with sign-off's parasitics and with the flow's.
set columns {{flat signoff} {flat flow} {view signoff} {view flow}}

proc table_file {kind source mode corner} {
  return $::work/tables/${kind}_${source}_${mode}_$corner.txt
}

proc joined_spef {source corner} {
  lassign [dict get $::parasitics $source] top part
  set top [corner_file $top $corner]
  set part [corner_file $part $corner]
  set joined $::work/joined_${source}_[file rootname [file tail $top]].spef
  return [list $top $part $joined]
}

if {![info exists ::env(COMPARE_SESSION)]} {
  # flat tables of the same build are kept between runs, so a new view is
  # compared without timing the flat design again
  set keep_flat [expr {[setting COMPARE_KEEP_FLAT 0] eq "1"}]
  set jobs {}
  set kept {}
  foreach column $columns {
    lassign $column kind source
    foreach mode $modes {
      foreach corner $corners {
        set table [table_file $kind $source $mode $corner]
        if {$kind eq "flat" && $keep_flat && [file readable $table]} {
          lappend kept $table
          continue
        }
        file delete $table
        lappend jobs [list $kind $source $mode $corner]
      }
    }
  }

  # the timer does not join a net's parasitics across a partition pin, so
  # each set of SPEFs is joined into one flat SPEF first
  set joins {}
  foreach job $jobs {
    lassign $job kind source mode corner
    if {$kind eq "flat"} {
      lassign [joined_spef $source $corner] top part joined
      dict set joins $joined [list $top $part]
    }
  }
  dict for {joined files} $joins {
    lassign $files top part
    if {[catch {exec python3 scripts/stitch_spef.py --top $top --part $part \
        --instances {*}$partitions --out $joined} message]} {
      give_up "parasitics not joined: $message"
    }
    puts $message
  }

  # four sessions at a time, each with its own log
  set failed {}
  for {set first 0} {$first < [llength $jobs]} {incr first 4} {
    set running {}
    foreach job [lrange $jobs $first [expr {$first + 3}]] {
      set ::env(COMPARE_SESSION) $job
      set log $work/tables/[join $job _].log
      lappend running [list $job $log [open "|[list [info nameofexecutable] -no_splash -exit [info script]] >& $log" w]]
    }
    foreach session $running {
      lassign $session job log channel
      if {[catch {close $channel}] || ![file readable [table_file {*}$job]]} {
        lappend failed "[join $job " "] (see $log)"
      }
    }
  }
  unset ::env(COMPARE_SESSION)
  if {[llength $failed] > 0} {
    give_up "sessions without a table: [join $failed ", "]"
  }

  set tables {}
  foreach column $columns {
    foreach mode $modes {
      foreach corner $corners {
        lappend tables [table_file {*}$column $mode $corner]
      }
    }
  }
  set status [catch {exec python3 scripts/view_compare.py --limit $limit --title $title \
      --views $views --build $build --instances {*}$instances --out $out {*}$tables} message]
  puts $message
  if {[llength $kept] > 0} {
    puts "view compare: [llength $kept] flat tables kept from an earlier run in $work/tables"
  }
  exit $status
}

# this session: one column, one mode, one corner
lassign $::env(COMPARE_SESSION) kind source mode corner
foreach file [dict get $liberty $corner] {
  read_liberty $file
}
if {$kind eq "flat"} {
  read_verilog $part_netlist
} else {
  read_liberty $views/dgm_part_$corner.lib
}
read_verilog $top_netlist
link_design dgm_top

if {$kind eq "flat"} {
  read_spef [lindex [joined_spef $source $corner] 2]
} else {
  read_spef [corner_file [lindex [dict get $parasitics $source] 0] $corner]
}

# every driver's net complete, or the figures are not flat figures
sta::with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  give_up "no parasitic annotation report"
}
if {$partial > 0} {
  give_up "$partial drivers with part of their net's parasitics"
}

# each clock is propagated as the SDC creates it, before its budgets
rename ::sta::create_clock ::sta::sdc_create_clock
proc ::sta::create_clock {args} {
  ::sta::sdc_create_clock {*}$args
  set name_at [lsearch -exact $args -name]
  if {$name_at >= 0} {
    ::sta::set_propagated_clock [::sta::get_clocks [lindex $args [expr {$name_at + 1}]]]
  }
}
catch {rename ::create_clock {}}
interp alias {} ::create_clock {} ::sta::create_clock
read_sdc constraints/dgm_top_$mode.sdc

# The timer's pin slacks take a view's clock pin for a reconvergence point
# of its own and came out up to 0.16 ns above the slack of the worst path
# through the pin. Reconvergence credit is turned off on both sides: at
# the partition pins the shared clock path is the top's in both.
set sta_crpr_enabled 0

# The flat netlist has no timing node at a partition pin. A path through
# an input pin goes through one of the pin's loads inside the partition,
# and a path through an output pin through one of its loads outside, so
# the worst of those loads stands for the pin; the view's own pin is one
# such load for its inputs.
proc receivers {instance pin kind} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    return {}
  }
  set inside [expr {[get_property $pin direction] eq "input"}]
  set found {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![$other is_leaf] || [get_property $other direction] eq "output"} {
      continue
    }
    set name [get_full_name $other]
    if {$kind eq "view" && $inside} {
      set wanted [expr {$name eq [get_full_name $pin]}]
    } else {
      set wanted [expr {[string match $instance/* $name] == $inside && $name ne [get_full_name $pin]}]
    }
    if {$wanted} {
      lappend found $other
    }
  }
  $iterator finish
  return $found
}

proc worst {values pick} {
  set kept {}
  foreach value $values {
    if {$value ne "INF" && $value ne "-INF" && abs($value) < 1e20} {
      lappend kept $value
    }
  }
  if {[llength $kept] == 0} {
    return .
  }
  return [format %.4f [tcl::mathfunc::$pick {*}$kept]]
}

set table [open [table_file $kind $source $mode $corner].part w]
puts $table "# $kind $source $mode $corner"
puts $table "# pin direction receivers where setup_slack hold_slack late_arrival early_arrival"
set count 0
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    set loads [receivers $instance $pin $kind]
    set setup {}
    set hold {}
    set late {}
    set early {}
    set where top
    foreach load $loads {
      lappend setup [get_property $load slack_max]
      lappend hold [get_property $load slack_min]
      lappend late [get_property $load arrival_max_rise] [get_property $load arrival_max_fall]
      lappend early [get_property $load arrival_min_rise] [get_property $load arrival_min_fall]
      if {$direction eq "output" && [regexp {^u_part\d/} [get_full_name $load]]} {
        set where partition
      }
    }
    puts $table [format "%s %s %d %s %s %s %s %s" [get_full_name $pin] $direction [llength $loads] $where \
      [worst $setup min] [worst $hold min] [worst $late max] [worst $early min]]
    incr count
  }
}
puts $table "# complete: $count pins"
close $table
if {$count == 0} {
  give_up "no partition pin found"
}
file rename -force [table_file $kind $source $mode $corner].part [table_file $kind $source $mode $corner]
puts "view compare: $count pins in [table_file $kind $source $mode $corner]"
