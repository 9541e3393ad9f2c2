# Fill, final checks and hand-off files

source [file join [file dirname [info script]] common.tcl]

load_stage 5_route 1

filler_placement $fill_cells
global_connect
check_placement

check_power_grid -net $power_net
check_power_grid -net $ground_net

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
