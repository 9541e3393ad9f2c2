# Global routing and antenna repair

source [file join [file dirname [info script]] common.tcl]
set before_fix 1

load_stage 3_cts 1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# Signals stay on met1 to met4, so met5 carries only the grid
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $groute_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion an overflow stops the run here. Trials of an
# outline may go on, to measure the wires and the timing.
set congestion_option [expr {$groute_allow_congestion ? "-allow_congestion" : ""}]
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose {*}$congestion_option

# Timing repair on the routed wires, which detour round the macros and
# crowded corridors more than the placement estimate assumed
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
check_placement
global_route -end_incremental {*}$congestion_option -congestion_report_file $build_dir/reports/congestion_after_repair.rpt

repair_antennas -ratio_margin $antenna_margin
global_route -start_incremental
detailed_placement
check_placement
global_route -end_incremental {*}$congestion_option -congestion_report_file $build_dir/reports/congestion_after_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_unit_slack
report_checks -path_delay max -corner ss -group_path_count 10 -format end
report_checks -path_delay min -corner ff -group_path_count 10 -format end

report_wire_length -summary -global_route
report_wire_length -net [get_nets *] -global_route -file $build_dir/reports/groute_wire.txt

save_stage 4_groute
