# Timing ECO on the routed database: the last setup, hold, slew and load
# misses, each round routed again on met1 to met4 and extracted

source [file join [file dirname [info script]] common.tcl]

load_stage 5_route 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4]

set hooks [file join [file dirname [info script]] .. tools hooks]
source [file join $hooks routed_repair.tcl]

# Last slew and load misses: the repair above prices most nets quickly, and
# sign-off's extraction read 16 ps over the limit on a net that it passed.
# Nets within the margin of a limit get a larger driver or a buffer, and
# only their wires are routed again.
extract_parasitics -for_timing -ext_model_file $extraction_rules(ss)
repair_design -slew_margin $final_limit_margin -cap_margin $final_limit_margin
detailed_placement
check_placement
detailed_route -output_drc $build_dir/reports/fix_drc.rpt {*}$route_args

extract_parasitics -for_timing -ext_model_file $extraction_rules(ss)
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_unit_slack
report_checks -path_delay max -corner ss -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -violators -corner ss > $build_dir/reports/limits_fixed.rpt
source [file join $hooks wiring_check.tcl]
drt::check_drc -output_file $build_dir/reports/route_drc_final.rpt

save_stage 5_fix
