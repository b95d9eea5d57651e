# TopMetal1 straps on a pitch that divides the partition pitch, so that a
# pair stands in every channel and side margin and carries the taps' current
# past the partitions to the south strip
set partitions [insts_of_master dgm_part]
set first_box [[lindex $partitions 0] getBBox]
set partition_pitch [um [expr {[[[lindex $partitions 1] getBBox] xMin] - [$first_box xMin]}]]
set strap_pitch [expr {$partition_pitch / ceil($partition_pitch / $topmetal1_pitch)}]
set pair_width [expr {2 * $topmetal1_width + $topmetal1_spacing}]
set channel_center [expr {[um [$first_box xMax]] + $channel_width / 2.0}]
set strap_offset [expr {fmod($channel_center - $pair_width / 2.0 + $topmetal1_width / 2.0, $strap_pitch)}]
set strap_sets [expr {int(($die_width - $strap_offset - $pair_width) / $strap_pitch) + 1}]

# rails, TopMetal1 in the strips, margins and channels, TopMetal2 over all
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -spacing $topmetal1_spacing \
  -pitch $strap_pitch -offset $strap_offset -number_of_straps $strap_sets -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch \
  -offset [expr {$topmetal2_pitch / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 pins meet the TopMetal2 straps
define_pdn_grid -name partitions -macro -cells dgm_part -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 across their upright Metal4 pins
define_pdn_grid -name sram -macro -cells [join $macro_masters |] -grid_over_boundary \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset [expr {$metal5_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
