# Detailed routing

source [file join [file dirname [info script]] common.tcl]
set before_fix 1

load_stage 4_groute 1
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4

extract_parasitics -for_timing -ext_model_file $extraction_rules(ss)
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_unit_slack
report_check_types -max_slew -max_capacitance -violators -corner ss > $build_dir/reports/limits_routed.rpt

save_stage 5_route
