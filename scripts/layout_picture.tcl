set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_dir/lef/RM_IHPSG13_*_256x*_c2_bm_bist.lef] {
  read_lef $lef
}
foreach lef [split $::env(PICTURE_LEFS)] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# sort instances into highlight groups
set block [ord::get_db_block]
set design [$block getName]
array set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    if {[string match RM_IHPSG13_* [$master getName]]} {
      lappend members(sram) $name
    } else {
      lappend members(partition) $name
    }
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[string match u_rls.* $name]} {
    lappend members(estimator) $name
  } elseif {[string match {gen_io\\\[*\\\].u_io_regs.*} $name]} {
    lappend members(io_register) $name
  } elseif {[regexp {^g_chan\\\[(\d+)\\\]\.} $name -> channel]} {
    lappend members(channel$channel) $name
  } else {
    lappend members(logic) $name
  }
}

# group colours: 1 yellow, 2 cyan, 3 magenta, 5 dark green, 7 blue
switch $design {
  dgm_top {
    set groups {partition 5 sram 1 estimator 2 io_register 3 logic 7}
  }
  dgm_part {
    set groups {sram 1 channel0 2 channel1 3 logic 7}
  }
  default {
    error "no highlight groups for design $design"
  }
}
foreach {kind group} $groups {
  if {![info exists members($kind)]} {
    # a partition may be built with one channel
    if {$design eq "dgm_part" && $kind eq "channel1"} {
      continue
    }
    error "$design has no instances of kind $kind"
  }
  puts "picture: [llength $members($kind)] $kind instances in group $group"
}

# Display controls and highlights work only in the GUI, so the drawing runs
# there, offscreen, and the GUI closes when the script ends.
set picture_script {
  # supply grid and top metals left out
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/TopMetal1" visible false
  gui::set_display_controls "Layers/TopMetal2" visible false

  # signal routing dimmed
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    gui::set_display_controls "Layers/$layer" color "#303030"
  }

  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  foreach {kind group} $groups {
    if {[info exists members($kind)]} {
      foreach name $members($kind) {
        gui::highlight_inst $name $group
      }
    }
  }

  file delete -force $::env(PICTURE_OUT)
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
  if {![file exists $::env(PICTURE_OUT)]} {
    error "no picture written to $::env(PICTURE_OUT)"
  }
}
gui::show $picture_script false
