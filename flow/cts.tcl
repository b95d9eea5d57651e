source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
set stage_start [clock seconds]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# a buffer at every switching port, as the sign-off asks, unless placement
# put them in already
if {![info exists port_buffer_stage] || $port_buffer_stage ne "place"} {
  buffer_ports -inputs -outputs
  detailed_placement
}

# SRAMs clocked ahead of the registers that take their read data, which
# also gives their inputs hold margin; the tree builds the latency as skew
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $macro_masters} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
        lappend sram_clock_pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
}
set_clock_latency -$sram_clock_lead $sram_clock_pins

# registers clocked later than their tree would, by name
if {[info exists clock_pin_delays]} {
  foreach {pattern delay} $clock_pin_delays {
    set pins {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lappend pins [sta::db_to_sta_pin [$inst findITerm CLK]]
      }
    }
    if {[llength $pins]} {
      set_clock_latency $delay $pins
    }
    puts "$pattern: [llength $pins] registers clocked $delay ns late"
  }
}

# Behind a clock mux each output gets a tree of its own, and the port a
# tree for the registers that it clocks directly; without muxes the trees
# start at the clock ports.
set tree_nets {}
set port_nets {}
set test_clocks {}
set muxed 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set direct 0
    set mux_loads 0
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[info exists clock_trunk_pattern] && [string match $clock_trunk_pattern [[$iterm getInst] getName]]} {
        continue
      }
      if {[string match sg13g2_mux2_* $master_name]} {
        lappend tree_nets [[[[$iterm getInst] findITerm X] getNet] getName]
        set muxed 1
        incr mux_loads
      } else {
        set direct 1
      }
    }
    if {$direct} {
      lappend port_nets [$net getName]
    }
    if {$direct && $mux_loads} {
      lappend test_clocks [get_name $clock]
    }
  }
}
# the far ends of clock trunks that placement built
set trunk_ends {}
if {[info exists clock_trunk_nets]} {
  foreach name $clock_trunk_nets {
    if {[$block findNet $name] ne "NULL"} {
      lappend trunk_ends $name
      set muxed 1
    }
  }
}
set tree_nets [concat $trunk_ends [lsort -unique $tree_nets]]
set port_nets [lsort -unique $port_nets]

# the mux or port at the root of a register's clock
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [$net getName]
}

# registers of a clock by the mux or port that they hang on: pins and the
# mean of their arrivals at the slow corner
proc clock_groups {clock} {
  estimate_parasitics -placement
  set groups [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    # a pin that the rising edge does not reach shows "---"
    if {[regexp "\\($clock \\^\\) r (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*)" $text -> early late]} {
      dict lappend groups [clock_source [sta::sta_to_db_pin $pin]] [list $pin [expr {($early + $late) / 2}]]
    }
  }
  set all {}
  dict for {name members} $groups {
    set all [concat $all [lmap member $members {lindex $member 1}]]
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set ::clock_mean $mean
  set ::pin_arrivals [dict create]
  dict for {name members} $groups {
    foreach member $members {
      dict set ::pin_arrivals [get_full_name [lindex $member 0]] [lindex $member 1]
    }
  }
  set result [dict create]
  dict for {name members} $groups {
    set arrivals [lmap member $members {lindex $member 1}]
    dict set result $name [list [lmap member $members {lindex $member 0}] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]]
  }
  return $result
}

# mean offset from the clock's mean of some of the pins that the last
# clock_groups measured
proc pins_offset {pins} {
  set arrivals {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $::pin_arrivals $name]} {
      error "no arrival measured at $name"
    }
    lappend arrivals [dict get $::pin_arrivals $name]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $::clock_mean}]
}

# a chain of buffers into an input pin, or out of it again
proc add_delay_buffers {input master prefix location count added_name} {
  upvar $added_name added
  for {set k 0} {$k < $count} {incr k} {
    set index [llength $added]
    set buffer [odb::dbInst_create $::block $master ${prefix}_$index]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    set net [$input getNet]
    $input disconnect
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $::block ${prefix}_net_$index]
    [$buffer findITerm X] connect $out
    $input connect $out
    lappend added $buffer
  }
  for {set k 0} {$k < -$count && [llength $added]} {incr k} {
    set buffer [lindex $added end]
    set added [lrange $added 0 end-1]
    set in_net [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm X] getNet]
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    $input connect $in_net
  }
}

proc check_delay_buffers {added location what} {
  foreach buffer $added {
    set far [um [expr {abs([lindex [$buffer getLocation] 0] - [lindex $location 0]) + abs([lindex [$buffer getLocation] 1] - [lindex $location 1])}]]
    if {$far > 100.0} {
      error "[$buffer getName] placed $far um from its place beside $what"
    }
  }
}

# Delay buffers at a clock mux's input A0, placed beside the mux, until the
# registers behind it stand within io_align_tolerance of their clock's mean
# at the slow corner; each is dont_touch, as the rest of the trunk.
proc align_io_clock {clock} {
  global block sample_clock_mux clock_trunk_cell io_align_rounds io_align_tolerance io_align_step io_align_target
  set mux [$block findInst [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $sample_clock_mux] 0]]
  set input [$mux findITerm A0]
  set master [[ord::get_db] findMaster $clock_trunk_cell]
  set added {}
  set step $io_align_step
  set first ""
  for {set round 0} {$round <= $io_align_rounds} {incr round} {
    set groups [clock_groups $clock]
    if {![dict exists $groups [$mux getName]]} {
      error "align_io_clock: no register of $clock behind [$mux getName]"
    }
    if {[llength $::io_split_pins]} {
      # the inputs' and outputs' means sit either side of the target
      set input_offset [pins_offset [dict get $::io_split_pins in]]
      set output_offset [pins_offset [dict get $::io_split_pins out]]
      puts [format "%s round %d: i/o inputs %+.3f ns, outputs %+.3f ns from the mean" $clock $round $input_offset $output_offset]
      set offset [expr {($input_offset + $output_offset) / 2 - $io_align_target}]
    } else {
      set offset [expr {[lindex [dict get $groups [$mux getName]] 1] - $io_align_target}]
    }
    if {$first eq ""} {
      set first $offset
    } elseif {[llength $added]} {
      set step [expr {($offset - $first) / [llength $added]}]
    }
    puts [format "%s round %d: registers behind %s %+.3f ns from the mean and its target %+.3f, %d delay buffers at its input, %.3f ns each" \
      $clock $round [$mux getName] [expr {$offset + $io_align_target}] $io_align_target [llength $added] $step]
    if {abs($offset) <= $io_align_tolerance || $round == $io_align_rounds || $step <= 0} {
      break
    }
    set count [expr {int(round(-$offset / $step))}]
    if {$count == 0} {
      break
    }
    # beside the i/o registers' own delay chain, where placement found
    # room: rows next to the mux are kept clear for the port buffers
    set anchor [$block findInst clk_io_delay_0]
    set location [[expr {$anchor ne "NULL" ? $anchor : $mux}] getLocation]
    add_delay_buffers $input $master clk_io_delay_f $location $count added
    detailed_placement
    check_delay_buffers $added $location "the i/o chain"
  }
  foreach buffer $added {
    set_dont_touch [list [[$buffer findITerm X] getNet] [$buffer getName]]
  }
  puts "$clock: [llength $added] delay buffers at the input of [$mux getName]"
}

# Inverted clocks of a test clock's falling-edge registers (the TAP's TDO
# register) hang on a leaf of its tree near the root, outside the groups
# that the rounds balance. Buffers ahead of the inverter, beside it, delay
# such a register to the clock's mean: counted from the offset measured
# here, each round's count from the delay that the buffers added so far
# gave.
proc align_inverted_registers {clock} {
  global block inverted_align_cell inverted_align_step inverted_align_rounds inverted_align_tolerance
  set master [[ord::get_db] findMaster $inverted_align_cell]
  # the waveform is in seconds, arrivals in ns
  set fall_time [expr {[lindex [[get_clocks $clock] waveform] 1] * 1e9}]
  set number 0
  foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      error "align_inverted_registers: [get_full_name $pin] is not clocked through an inverter"
    }
    set inverter [$driver getInst]
    set input [$inverter findITerm A]
    set location [$inverter getLocation]
    set added {}
    set step $inverted_align_step
    set first ""
    for {set round 0} {$round <= $inverted_align_rounds} {incr round} {
      clock_groups $clock
      with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
      if {![regexp "\\($clock v\\) r (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*)" $text -> early late]} {
        error "align_inverted_registers: no falling $clock arrival at [get_full_name $pin]"
      }
      set offset [expr {($early + $late) / 2 - $fall_time - $::clock_mean}]
      if {$first eq ""} {
        set first $offset
      } elseif {[llength $added]} {
        set step [expr {($offset - $first) / [llength $added]}]
      }
      puts [format "%s round %d: %s %+.3f ns from the mean, %d buffers ahead of %s, %.3f ns each" \
        $clock $round [get_full_name $pin] $offset [llength $added] [$inverter getName] $step]
      if {abs($offset) <= $inverted_align_tolerance || $round == $inverted_align_rounds || $step <= 0} {
        break
      }
      set count [expr {int(round(-$offset / $step))}]
      if {$count == 0} {
        break
      }
      add_delay_buffers $input $master clk_inverted_delay_${number} $location $count added
      detailed_placement
      check_delay_buffers $added $location [$inverter getName]
    }
    foreach buffer $added {
      set_dont_touch [list [[$buffer findITerm X] getNet] [$buffer getName]]
    }
    incr number
  }
}

# The i/o registers' capture of the ADC inputs and launch of the merged
# outputs want opposite clock offsets for hold against their min-0 budgets:
# the tree builds the inputs early and the outputs late by io_split_offset,
# and the alignment below centres the two on the mean.
set io_split_pins {}
if {[info exists io_split_offset]} {
  set io_split_pins [dict create in {} out {}]
  set file [open $build/io_registers.txt]
  foreach line [split [read -nonewline $file] \n] {
    lassign $line port name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no i/o register $name of $port"
    }
    if {[string match adc_* $port]} {
      dict lappend io_split_pins in [sta::db_to_sta_pin [$inst findITerm CLK]]
    } elseif {[string match mrg_* $port]} {
      dict lappend io_split_pins out [sta::db_to_sta_pin [$inst findITerm CLK]]
    }
  }
  close $file
  if {![llength [dict get $io_split_pins in]] || ![llength [dict get $io_split_pins out]]} {
    error "no input or no output register in $build/io_registers.txt"
  }
  puts "i/o registers: [llength [dict get $io_split_pins in]] inputs, [llength [dict get $io_split_pins out]] outputs, $io_split_offset ns apart from the mean"
}

# clock trees, leaves within the kit's fanout limit
set tree_options [list -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -latency_as_skew]
if {$muxed} {
  # In the scan modes tck reaches every register, through the muxes' test
  # inputs and straight to the TAP. Its tree is built after the trees behind
  # the muxes, so that it balances the mux inputs against them; built
  # together, it reached the muxes as early as the TAP's registers, about
  # 2.3 ns ahead of the registers behind them.
  puts "clock trees on: $tree_nets, then $port_nets"
  if {[llength $io_split_pins]} {
    set_clock_latency -$io_split_offset [dict get $io_split_pins in]
    set_clock_latency $io_split_offset [dict get $io_split_pins out]
  }
  clock_tree_synthesis {*}$tree_options -clk_nets $tree_nets
  if {[llength $io_split_pins]} {
    unset_clock_latency [concat [dict get $io_split_pins in] [dict get $io_split_pins out]]
  }
  if {[llength $port_nets]} {
    clock_tree_synthesis {*}$tree_options -clk_nets $port_nets
  }

  # The i/o registers' sample clock: their tree starts at the mux beside the
  # pin, the rest behind the trunk up the central channel, so they stand
  # early by the trunk. Buffers between the pin and the mux's clock input,
  # on the sample clock alone (tck reaches the mux's other input), delay
  # them to the mean of the sample clock's registers: counted from the
  # offset measured here, each round's count from the delay that the
  # buffers added so far gave.
  if {[info exists io_align_clock]} {
    align_io_clock $io_align_clock
  }

  # The builder balances the mux inputs against the spread of the trees
  # behind them, not against their registers' mean, which left the i/o
  # registers (clocked late for the trunk) 0.4 ns after the rest. No group
  # can come earlier than its own trunk allows, so each group ahead of the
  # latest asks for the difference as a delay, added up over the rounds, and
  # the test clock's tree is built again.
  foreach clock $test_clocks {
    set asks [dict create]
    for {set round 0} {$round <= $test_clock_rounds} {incr round} {
      set changed 0
      set groups [clock_groups $clock]
      set latest [tcl::mathfunc::max {*}[lmap {name group} $groups {lindex $group 1}]]
      dict for {name group} $groups {
        lassign $group pins offset
        puts [format "%s round %d: %d registers behind %s, %+.3f ns from the mean" $clock $round [llength $pins] $name $offset]
        if {$latest - $offset > $test_clock_tolerance} {
          dict set asks $name [list $pins [expr {([dict exists $asks $name] ? [lindex [dict get $asks $name] 1] : 0.0) + $latest - $offset}]]
          set changed 1
        }
      }
      if {!$changed || $round == $test_clock_rounds} {
        break
      }
      dict for {name ask} $asks {
        set_clock_latency -clock $clock [lindex $ask 1] [lindex $ask 0]
      }
      clock_tree_synthesis {*}$tree_options -clk_nets $port_nets
      dict for {name ask} $asks {
        unset_clock_latency -clock $clock [lindex $ask 0]
      }
    }
    if {[info exists inverted_align_cell]} {
      align_inverted_registers $clock
    }
  }
} else {
  puts "clock trees on: $port_nets"
  clock_tree_synthesis {*}$tree_options
}

# The lockup latches ahead of a partition's scan inputs, which placement
# put beside them, take the partition's own clock: leaf buffers on the net
# of its clock pin, beside the pin, each with at most lockup_clock_fanout
# latches. On a leaf of the tree chosen by the placer they could open up to
# 2.4 ns after the partition's registers sample (runs/025).
proc partition_lockup_clock {} {
  global block partition_lockup_cell partition_clock_pin
  set master [[ord::get_db] findMaster $partition_lockup_cell]
  set placed {}
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {![regexp {^(.+)_lockup_clock_(\d+)$} [$net getName] -> partition index]} {
      continue
    }
    set inst [$block findInst $partition]
    set top [[$inst getBBox] yMax]
    set clock_iterm [$inst findITerm $partition_clock_pin]
    set clock_box [$clock_iterm getBBox]

    # leaf buffer beside the clock pin
    set latch_count [llength [$net getITerms]]
    set buffer [odb::dbInst_create $block $master ${partition}_lockup_clkbuf_$index]
    [$buffer findITerm A] connect [$clock_iterm getNet]
    [$buffer findITerm X] connect $net
    set location [list [$clock_box xMin] [expr {$top + [dbu 4.0]}]]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set_dont_touch [list $net [$buffer getName]]
    lappend placed [list $buffer $location]
    puts "$partition: $latch_count lockup latches on [$buffer getName]"
  }
  detailed_placement
  foreach item $placed {
    check_delay_buffers [list [lindex $item 0]] [lindex $item 1] "its place by the partition's pins"
  }

  # the latches' clock against the partition pin's, at the slow corner
  estimate_parasitics -placement
  foreach net [$block getNets] {
    if {![regexp {^(.+)_lockup_clock_(\d+)$} [$net getName] -> partition index]} {
      continue
    }
    set pins [list [sta::db_to_sta_pin [[$block findInst $partition] findITerm $partition_clock_pin]]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
    foreach pin $pins {
      with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
      if {![regexp {\(clk_sample \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
      }
      puts [format "lockup clock %-40s %.3f ns" [get_full_name $pin] $late]
    }
  }
}
if {[info exists partition_lockup_cell]} {
  partition_lockup_clock
}
puts "clock tree took [expr {[clock seconds] - $stage_start}] s"

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(DGM_SDC)
estimate_parasitics -placement
report_clock_latency
source $flow_dir/clock_checks.tcl

# setup at the slow corner, hold at both
set step_time [clock seconds]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
if {[llength $hold_dont_use]} {
  set_dont_use $hold_dont_use
}
repair_timing -hold -hold_margin $hold_margin
if {[llength $hold_dont_use]} {
  unset_dont_use $hold_dont_use
}
detailed_placement
check_placement
global_connect
puts "timing repair took [expr {[clock seconds] - $step_time}] s"

estimate_parasitics -placement
source $flow_dir/clock_checks.tcl
source $flow_dir/stage_report.tcl
stage_report 5_cts

save_stage 5_cts
puts "cts stage took [expr {[clock seconds] - $stage_start}] s"
