# Detailed routing, then timing and limits repaired on the extracted wires

source [file join [file dirname [info script]] common.tcl]

load_stage 4_groute 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4]

detailed_route -output_drc $build_dir/reports/route_drc.rpt {*}$route_args

# Timing repair on the extracted wires, each round routed again on met1 to met4
set hooks [file join [file dirname [info script]] .. tools hooks]
source [file join $hooks routed_repair.tcl]

extract_parasitics -for_timing -ext_model_file $extraction_rules(ss)
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -violators -corner ss > $build_dir/reports/limits_routed_final.rpt
source [file join $hooks wiring_check.tcl]
drt::check_drc -output_file $build_dir/reports/route_drc_final.rpt

save_stage 5_route
