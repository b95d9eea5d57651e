# The worst setup paths across the partitions' edges at the top, with their
# stages: from a partition to the top's own registers, from the top's
# registers into a partition, and from one partition to another. Run from the
# repository root with OpenROAD's timer on a routed top, one corner and mode:
#   BOUNDARY_ODB, BOUNDARY_SPEF, BOUNDARY_LIBS (space separated, the
#   partition's view of the corner among them), BOUNDARY_SDC, BOUNDARY_OUT,
#   BOUNDARY_COUNT (paths each way, 5)

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "boundary paths: FAIL ($name is not set)"
    exit 1
  }
  return $default
}

set count [setting BOUNDARY_COUNT 5]
foreach file [concat [setting BOUNDARY_ODB] [setting BOUNDARY_SPEF] [setting BOUNDARY_LIBS] [setting BOUNDARY_SDC]] {
  if {![file readable $file]} {
    puts "boundary paths: FAIL (missing $file)"
    exit 1
  }
}
foreach file [setting BOUNDARY_LIBS] {
  read_liberty $file
}
read_db [setting BOUNDARY_ODB]
read_spef [setting BOUNDARY_SPEF]
set ::clock_tree_built 1
read_sdc [setting BOUNDARY_SDC]

set partitions [get_cells u_part*]
if {[llength $partitions] == 0} {
  puts "boundary paths: FAIL (no partition instance)"
  exit 1
}
set top_registers {}
foreach pin [all_registers -clock_pins] {
  if {![string match u_part* [get_full_name [$pin instance]]]} {
    lappend top_registers [$pin instance]
  }
}

# the same without the scan chains' lockup latches, whose paths into the
# partitions' scan inputs lead the list in every mode
set functional {}
foreach instance $top_registers {
  if {![string match scan_lockup* [get_full_name $instance]]} {
    lappend functional $instance
  }
}

set out [open [setting BOUNDARY_OUT] w]
foreach {title from to} [list \
    "partition to the top's registers" $partitions $top_registers \
    "the top's registers into a partition" $top_registers $partitions \
    "the top's registers but lockups into a partition" $functional $partitions \
    "partition to partition" $partitions $partitions] {
  puts $out "==== $title: the $count worst endpoints"
  sta::redirect_string_begin
  report_checks -path_delay max -from $from -to $to -group_path_count $count \
    -endpoint_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    puts "boundary paths: FAIL (no path $title)"
    exit 1
  }
  puts $out $text
  foreach {-> slack} [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
    puts [format "%-40s %8.3f" $title $slack]
  }
}
close $out
