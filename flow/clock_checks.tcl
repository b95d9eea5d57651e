# early and late arrival of the rising clock at a pin, in one scene
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp {\(clk_sample \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk_sample arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# clock pins of the registers that a macro port's DOUT reaches, through buffers
proc dout_register_clocks {inst port} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match "${port}_DOUT*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set sink_inst [$sink getInst]
      set master_name [[$sink_inst getMaster] getName]
      if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
        lappend nets [[$sink_inst findITerm X] getNet]
      } elseif {[$sink_inst findITerm CLK] ne "NULL" && [[$sink getMTerm] getName] eq "D"} {
        lappend found [sta::db_to_sta_pin [$sink_inst findITerm CLK]]
      }
    }
  }
  return $found
}

# each SRAM's clock must arrive no later than that of the registers that
# take its read data, whose path has only about 0.9 ns to spare
set sram_clock_late 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach port {A B} {
    set clock_pin [get_pins -quiet "$name/${port}_CLK"]
    if {$clock_pin eq ""} {
      continue
    }
    set register_clocks [dout_register_clocks $inst $port]
    if {![llength $register_clocks]} {
      continue
    }
    foreach scene {slow fast} {
      set macro_late [lindex [clock_arrival $clock_pin $scene] 1]
      set earliest ""
      foreach register_clock $register_clocks {
        set early [lindex [clock_arrival $register_clock $scene] 0]
        if {$earliest eq "" || $early < $earliest} {
          set earliest $early
        }
      }
      set lead [expr {$earliest - $macro_late}]
      puts [format "sram clock %-50s %s %-4s macro %.3f ns, first DOUT register %.3f ns, lead %.3f ns" \
        $name $port $scene $macro_late $earliest $lead]
      if {$lead < 0} {
        set sram_clock_late 1
      }
    }
  }
}
if {$sram_clock_late} {
  puts "WARNING: an SRAM is clocked after its DOUT registers"
}

# In the scan modes tck reaches every register, through the muxes' test
# inputs. Port budgets count from its mean arrival, so each register should
# lie within 2% of the period of that mean, as at sign-off.
set scan_scenes {}
if {[llength [get_clocks -quiet tck]]} {
  set scan_period [get_property [get_clocks tck] period]
  set scan_scenes {slow fast}
}
foreach scene $scan_scenes {
  set arrivals {}
  foreach pin [all_registers -rise_clock tck -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {[regexp {\(tck \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2}]
    }
  }
  if {![llength $arrivals]} {
    puts "WARNING: no register on tck at the $scene corner"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  set furthest [expr {max($last - $mean, $mean - $first)}]
  puts [format "scan clock %-4s tck at %d registers %.3f to %.3f ns, mean %.3f ns, skew %.3f ns, furthest from the mean %.3f ns" \
    $scene [llength $arrivals] $first $last $mean [expr {$last - $first}] $furthest]
  if {$furthest > 0.02 * $scan_period} {
    puts "WARNING: a register takes tck over 2% of the period from its mean arrival"
  }
}
