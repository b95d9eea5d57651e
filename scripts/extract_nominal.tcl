# The open extractor with the kit's rules is the extraction that sign-off
# runs, at nominal capacitance; the timing views scale it by corner.

foreach name {EXTRACT_DEF EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "extract: FAIL ($name is not set)"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# technology, cells and blocks
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach master {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend lefs $sram_lef/$master.lef
}
if {[info exists ::env(EXTRACT_LEFS)]} {
  lappend lefs {*}$::env(EXTRACT_LEFS)
}
foreach file [concat $lefs [list $::env(EXTRACT_DEF) $platform/rcx_patterns.rules]] {
  if {![file readable $file]} {
    puts "extract: FAIL (missing $file)"
    exit 1
  }
}
foreach file $lefs {
  read_lef $file
}
read_def $::env(EXTRACT_DEF)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
