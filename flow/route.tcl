# Detailed routing

source [file join [file dirname [info script]] common.tcl]

load_stage 4_groute 1
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4

save_stage 5_route
