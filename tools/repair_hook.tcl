# the router's own repair settings, sourced by flow/setup.tcl
if {[info exists repair_area_per_period]} {
  set_opt_config -area_per_period $repair_area_per_period
}
if {[info exists repair_effort]} {
  set_opt_config -effort $repair_effort
}
