# the fast corner beside the slow one, so that repairs see both
set corner_libraries {}
foreach {name cell_suffix macro_suffix} {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  set files [list $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib]
  foreach master $macro_masters {
    lappend files $sram_dir/lib/${master}_$macro_suffix.lib
  }
  foreach master $block_masters {
    lappend files $views_dir/${master}_$name.lib
  }
  if {$name ne $corner} {
    foreach file $files {
      read_liberty $file
    }
  }
  dict set corner_libraries $name $files
}
dict for {name files} $corner_libraries {
  define_scene $name -liberty $files
}
