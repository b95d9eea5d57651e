# the router's own repair settings, sourced by flow/setup.tcl
if {[info exists repair_area_per_period]} {
  set_opt_config -area_per_period $repair_area_per_period
}
if {[info exists repair_effort]} {
  set_opt_config -effort $repair_effort
}

# repair on extracted wires, each round rerouted and extracted again; the
# ECO stage calls this
proc routed_repair {setup_margin hold_margin extract_args route_args design_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args -route_args $route_args -design_args $design_args
}
