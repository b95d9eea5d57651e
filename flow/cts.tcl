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
set muxed 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set direct 0
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[info exists clock_trunk_pattern] && [string match $clock_trunk_pattern [[$iterm getInst] getName]]} {
        continue
      }
      if {[string match sg13g2_mux2_* $master_name]} {
        lappend tree_nets [[[[$iterm getInst] findITerm X] getNet] getName]
        set muxed 1
      } else {
        set direct 1
      }
    }
    if {$direct} {
      lappend tree_nets [$net getName]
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
set tree_options {}
if {$muxed} {
  set tree_options [list -clk_nets $tree_nets]
}
puts "clock trees on: $tree_nets"

# clock trees, leaves within the kit's fanout limit
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -latency_as_skew {*}$tree_options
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
repair_timing -hold -hold_margin $hold_margin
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
