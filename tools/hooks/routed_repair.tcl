# Routed repair and wiring check, with laypnr's own commands
# Sourced by flow/fix.tcl on the routed database, with its variables.

repair_routed_timing -more_rounds -all_gains -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $extraction_rules(ss)] \
  -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] \
  -route_args $route_args
