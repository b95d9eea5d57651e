# run from the repository root with the timer; the FLAT_* settings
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
# Cells are read from the flow's platform, as the layout and sign-off read
# them. The kit's newer cell Liberty gives each input a capacitance range,
# which the timer takes as separate early and late loads.
set platform [setting FLOW_HOME ""]/platforms/ihp-sg13g2
set sram_dir [setting PDK_ROOT ""]/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
set sram_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
set macros {
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
foreach corner $corners {
  set files [list $platform/lib/sg13g2_stdcell_[dict get $cell_suffix $corner].lib]
  foreach macro $macros {
    lappend files $sram_dir/lib/${macro}_[dict get $sram_suffix $corner].lib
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

# The timer does not join a net's parasitics across a partition pin: read
# with -path, each side keeps only its own wire, and the wire of the other
# level is lost. Each corner's SPEFs are joined into one flat SPEF instead.
proc join_spef {corner} {
  set top [string map [list %corner $corner] $::top_spef]
  set part [string map [list %corner $corner] $::part_spef]
  set joined $::reports/joined_$corner.spef
  if {[catch {exec python3 scripts/stitch_spef.py --top $top --part $part \
      --instances {*}$::partitions --out $joined} message]} {
    give_up "parasitics not joined: $message"
  }
  puts $message
  return $joined
}
set joined [expr {$top_spef ne "none" && $part_spef ne "none"}]

# One session for each mode at each corner, as the sign-off times them: the
# SDC's port budgets count from the top's mean clock arrival, which is
# measured while the SDC is read, so the corner's libraries and parasitics
# and the propagated clocks must be in first.
set corners [setting FLAT_CORNERS $corners]
if {[llength $modes] > 1 || [llength $corners] > 1} {
  # four sessions at a time, each with its own log
  set failed 0
  set jobs {}
  foreach mode $modes {
    foreach corner $corners {
      lappend jobs [list $mode $corner]
    }
  }
  if {$joined} {
    # one joined SPEF for the corners that share their files
    set made {}
    foreach corner $corners {
      set files [string map [list %corner $corner] [list $top_spef $part_spef]]
      if {![dict exists $made $files]} {
        dict set made $files [join_spef $corner]
      }
      set ::env(FLAT_JOINED_SPEF_$corner) [dict get $made $files]
    }
  }
  set rows {}
  set references {}
  for {set first 0} {$first < [llength $jobs]} {incr first 4} {
    set running {}
    foreach job [lrange $jobs $first [expr {$first + 3}]] {
      lassign $job mode corner
      set ::env(FLAT_MODES) $mode
      set ::env(FLAT_CORNERS) $corner
      set log $reports/${mode}_$corner.log
      lappend running [list $mode $corner $log [open "|[list [info nameofexecutable] -no_splash -exit [info script]] >& $log" w]]
    }
    foreach job $running {
      lassign $job mode corner log channel
      set status [catch {close $channel}]
      set row ""
      foreach line [split [read [set file [open $log]]] \n] {
        if {[string match "flat timing row: *" $line]} {
          set row [string range $line 17 end]
        }
        if {[string match "flat timing reference: *" $line]} {
          lappend references [string range $line 23 end]
        }
      }
      close $file
      if {$row eq ""} {
        set row [format "%-14s %-6s %10s %10s  %s" $mode $corner . . "no result, see $log"]
        set failed 1
      } elseif {$status} {
        set failed 1
      }
      lappend rows $row
    }
  }
  puts [format "%-14s %-6s %10s %10s" mode corner setup_ns hold_ns]
  foreach row $rows {
    puts $row
  }
  puts "port budgets counted from"
  foreach reference $references {
    puts $reference
  }
  puts "flat timing: [expr {$failed ? "FAIL" : "PASS"}] ([llength $modes] modes at [join $corners " and "], reports in $reports)"
  exit $failed
}

# this session: one mode at one corner
set mode [lindex $modes 0]
set corner [lindex $corners 0]
foreach file [dict get $liberty $corner] {
  read_liberty $file
}
read_verilog $part_netlist
read_verilog $top_netlist
link_design dgm_top

proc read_level_spef {pattern path} {
  if {$pattern eq "none"} {
    return
  }
  set path_option {}
  if {$path ne ""} {
    set path_option [list -path $path]
  }
  read_spef {*}$path_option [string map [list %corner $::corner] $pattern]
}
if {$joined} {
  if {[info exists ::env(FLAT_JOINED_SPEF_$corner)]} {
    read_spef $::env(FLAT_JOINED_SPEF_$corner)
  } else {
    read_spef [join_spef $corner]
  }
  # every driver's net complete, or the figures are not flat figures
  sta::with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    give_up "no parasitic annotation report"
  }
  if {$partial > 0} {
    give_up "$partial drivers with part of their net's parasitics"
  }
} else {
  foreach instance $partitions {
    read_level_spef $part_spef $instance
  }
  read_level_spef $top_spef ""
}
if {$top_spef eq "none" || $part_spef eq "none"} {
  puts "flat timing: wires without parasitics at one level at least; the figures are not sign-off figures"
}

# each clock is propagated as the SDC creates it, before its budgets
if {$clocks eq "propagated"} {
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
}

# The port budgets count from the top's own mean clock arrival, because the
# hand-off publishes that mean and the top's sign-off, which sees the
# partitions as blocks, counts from it. Flat, the helper's at_mean_arrival
# would also average the partitions' registers, so it is replaced as soon
# as the SDC has sourced it.
proc at_top_mean_arrival {clock} {
  set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set top {}
  set flat {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [$pin instance]
    if {[string match RM_IHPSG13_* [get_property $instance ref_name]]} {
      continue
    }
    set gates_clock 0
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gates_clock 1
      }
    }
    if {$gates_clock} {
      continue
    }

    # midway between early and late, as the helper takes it
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    set arrival [expr {($early + $late) / 2.0 - $rise}]
    lappend flat $arrival
    set name [get_full_name $pin]
    if {[lindex [split $name /] 0] ni $::partitions} {
      lappend top [list $name $arrival $pin]
    }
  }
  if {![llength $top]} {
    give_up "no top-level register on the rising edge of $clock"
  }

  set top_mean [expr {[tcl::mathop::+ {*}[lmap entry $top {lindex $entry 1}]] / [llength $top]}]
  set flat_mean [expr {[tcl::mathop::+ {*}$flat] / [llength $flat]}]
  set ranked [lmap entry $top {list [expr {abs([lindex $entry 1] - $top_mean)}] {*}$entry}]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name arrival pin
  puts [format "flat timing reference: %-14s %-6s %-10s %s at %.3f ns, top mean %.3f ns (%d registers), flat mean %.3f ns (%d registers)" \
      $::mode $::corner $clock $name $arrival $top_mean [llength $top] $flat_mean [llength $flat]]
  return [list -clock $clock -reference_pin $pin]
}
rename ::source ::tcl_source
proc ::source {args} {
  set result [uplevel 1 [list ::tcl_source {*}$args]]
  if {[info procs ::at_mean_arrival] ne ""} {
    rename ::at_mean_arrival {}
    interp alias {} ::at_mean_arrival {} ::at_top_mean_arrival
  }
  return $result
}
read_sdc constraints/dgm_top_$mode.sdc
if {[info procs ::at_mean_arrival] ne "" || [interp alias {} ::at_mean_arrival] eq ""} {
  give_up "the SDC's at_mean_arrival was not replaced"
}

# Clock arrival by group, when FLAT_ARRIVALS is set: for every register and
# macro clock pin, the mean of its early and late arrival of each clock at
# this corner, as the port budgets' helper takes it, written with the group
# that the pin's instance belongs to, the clock edge that triggers it and
# the port groups whose paths it sits on. A register on the falling edge (a
# falling-edge cell, or a rising-edge cell behind an inverter such as the
# TAP's TDO register) is written less the falling edge's time in the
# waveform, so that it compares with the rising-edge registers.
proc arrival_group {name is_macro} {
  if {[regexp {^(u_part\d)/} $name -> part]} {
    return [expr {$is_macro ? "${part}_sram" : $part}]
  }
  if {$is_macro} {
    return top_sram
  }
  foreach {pattern group} {
    gen_io* io u_rls* rls u_cfg_master* cfg_master u_mbist* mbist u_tap* tap
    u_bridge* bridge u_ahb_slave* bridge
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

proc port_group {name} {
  foreach {prefix group} {adc_ adc mrg_ mrg ahb_ ahb tap_ tap scan_ scan} {
    if {[string match $prefix* $name]} {
      return $group
    }
  }
  return other
}

# Registers on port paths, by instance: the capture registers of each input
# and the launch registers of each output, through combinational logic
# only. Only data pins count at the capture end, so the reset inputs, which
# reach asynchronous pins alone, and the constant inputs mark no register.
proc port_registers {clock_pins macro_clocks} {
  # the timer counts asynchronous pins among the data pins
  set data_pins {}
  foreach pin [all_registers -edge_triggered -data_pins] {
    dict set data_pins [get_full_name $pin] 1
  }
  foreach pin [all_registers -edge_triggered -async_pins] {
    dict unset data_pins [get_full_name $pin]
  }
  foreach clock_pin $macro_clocks {
    foreach pin [get_pins -of_objects [$clock_pin instance]] {
      if {[get_property $pin direction] eq "input" && ![dict exists $clock_pins [get_full_name $pin]]} {
        dict set data_pins [get_full_name $pin] 1
      }
    }
  }
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set sources [get_full_name $source] 1
    }
  }

  set marks {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $sources $name]} {
      continue
    }
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
      if {[dict exists $data_pins [get_full_name $pin]]} {
        dict set marks [get_full_name [$pin instance]] [port_group $name]:in 1
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach pin [get_fanin -to $port -flat -startpoints_only] {
      if {[dict exists $clock_pins [get_full_name $pin]]} {
        dict set marks [get_full_name [$pin instance]] [port_group $name]:out 1
      }
    }
  }
  return $marks
}

proc write_arrivals {file} {
  # triggering edge of each register's clock pin, by clock
  set pins {}
  set edges {}
  set edge_times {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    lassign [$clock waveform] rise fall
    dict set edge_times $clock_name ^ [sta::time_sta_ui $rise]
    dict set edge_times $clock_name v [sta::time_sta_ui $fall]
    foreach {edge symbol} {rise ^ fall v} {
      foreach pin [all_registers -edge_triggered -${edge}_clock $clock -clock_pins] {
        set name [get_full_name $pin]
        dict set pins $name $pin
        dict lappend edges $name $clock_name $symbol
      }
    }
  }
  # the SRAMs' clock pins, which the timer does not count as registers:
  # their edge is the one that their clock pin rises on
  set macro_clocks {}
  foreach name {A_CLK B_CLK} {
    set macro_clocks [concat $macro_clocks [get_pins -quiet -hierarchical */$name]]
  }
  foreach pin $macro_clocks {
    dict set pins [get_full_name $pin] $pin
  }
  set marks [port_registers $pins $macro_clocks]

  set out [open $file w]
  puts $out "# mode corner clock group pin arrival_ns edge ports"
  set count 0
  set falling 0
  set on_ports 0
  set unclocked 0
  dict for {name pin} $pins {
    set instance [$pin instance]
    set cell [get_property $instance ref_name]
    if {[string match *lgcp* $cell]} {
      continue
    }
    set is_macro [string match RM_IHPSG13_* $cell]
    set group [arrival_group [get_full_name $instance] $is_macro]
    set ports -
    if {[dict exists $marks [get_full_name $instance]]} {
      set ports [join [lsort [dict keys [dict get $marks [get_full_name $instance]]]] ,]
    }

    # the report goes to the report channel, which only a redirect catches
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    set found {}
    foreach {-> clock symbol rise_early rise_late fall_early fall_late} [regexp -all -inline \
        {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
      dict set found $clock $symbol [list $rise_early $rise_late $fall_early $fall_late]
    }
    set wanted {}
    if {$is_macro} {
      dict for {clock by_edge} $found {
        dict for {symbol values} $by_edge {
          if {[string is double -strict [lindex $values 0]]} {
            lappend wanted $clock $symbol
          }
        }
      }
    } else {
      set wanted [dict get $edges $name]
    }

    # a clock that the register list names may still not reach the pin
    set written 0
    foreach {clock symbol} $wanted {
      if {![dict exists $found $clock $symbol]} {
        continue
      }
      # the pin's rise, unless only its fall is timed (a falling-edge cell)
      lassign [dict get $found $clock $symbol] early late fall_early fall_late
      if {![string is double -strict $early]} {
        set early $fall_early
        set late $fall_late
      }
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        continue
      }
      set arrival [expr {($early + $late) / 2.0 - [dict get $edge_times $clock $symbol]}]
      set edge [expr {$symbol eq "^" ? "rise" : "fall"}]
      puts $out [format "%s %s %s %s %s %.4f %s %s" $::mode $::corner $clock $group $name $arrival $edge $ports]
      incr count
      incr written
      if {$edge eq "fall"} {
        incr falling
      }
      if {$ports ne "-"} {
        incr on_ports
      }
    }
    if {!$written} {
      incr unclocked
    }
  }
  close $out
  puts "clock arrivals: $count pins and clocks in $file ($falling on a falling edge, $on_ports on port paths, $unclocked pins without a clock)"
  if {$count == 0} {
    give_up "no clock arrival found"
  }
  if {$on_ports == 0} {
    give_up "no register on a port path"
  }
}
if {[setting FLAT_ARRIVALS ""] ne ""} {
  write_arrivals $reports/arrivals_${mode}_$corner.txt
}

# worst slack, the least over the path groups
proc worst_slack {delay} {
  sta::with_output_to_variable text [list report_checks -path_delay $delay -format slack_only]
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
set setup [worst_slack max]
set hold [worst_slack min]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/${mode}_${corner}_hold.rpt
set failed 0
set note ""
if {$setup eq "" || $hold eq ""} {
  set note "no constrained path"
  set failed 1
} elseif {$hold < 0 || ($corner eq "slow" && $setup < 0)} {
  set note "violated"
  set failed 1
}
puts [format "flat timing row: %-14s %-6s %10s %10s  %s" $mode $corner $setup $hold $note]
exit $failed
