# Clock tree and timing repair at both corners

source [file join [file dirname [info script]] common.tcl]
set before_fix 1

load_stage 2_place 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

estimate_parasitics -placement
set cts_args [list -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -sink_clustering_buffer $cts_leaf_buffer]
if {$cts_designed} {
  source [file join [file dirname [info script]] clock_tree.tcl]
  build_clock_distribution $cts_args
} else {
  clock_tree_synthesis {*}$cts_args
}
set_propagated_clock [all_clocks]
detailed_placement

# Constraints again, so that the port budgets follow the built tree
read_constraints 1
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_unit_slack
report_checks -path_delay max -corner ss -group_path_count 10 -format end
report_checks -path_delay min -corner ff -group_path_count 10 -format end
report_checks -path_delay max -corner ss

save_stage 3_cts
