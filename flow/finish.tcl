# Fill, final checks and hand-off files

source [file join [file dirname [info script]] common.tcl]

load_stage 5_fix 1

filler_placement $fill_cells
global_connect
check_placement

check_power_grid -net $power_net
check_power_grid -net $ground_net

# Parasitics by corner, max rules at ss and min at ff, as sign-off reads them
foreach corner $corners {
  extract_parasitics -ext_model_file $extraction_rules($corner)
  write_spef $build_dir/final_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/final_$corner.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_unit_slack
report_checks -path_delay max -corner ss -group_path_count 10 -format end
report_checks -path_delay min -corner ff -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/limits_final.rpt

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
file copy -force $build_dir/final_ss.spef $build_dir/final.spef
