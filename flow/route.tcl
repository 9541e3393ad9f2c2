# Detailed routing

source [file join [file dirname [info script]] common.tcl]

load_stage 4_groute 1
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4

# Timing repair on the extracted wires, each round routed again on met1 to met4
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer met1 -top_routing_layer met4]

check_wiring
drt::check_drc -output_file $build_dir/reports/route_drc_final.rpt

save_stage 5_route
