# Placement: first placement, scan stitching, timing-driven placement and repair

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage 1_floorplan 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# First placement, only to order the scan chains by location
global_placement -skip_io -density $place_density

set chains [stitch_scan_chains $scan_clk_chains $scan_axi_chains $scan_bin]
set clk_pin [[$block findBTerm clk] getBBox]
place_scan_pins $chains [expr {([$clk_pin xMin] + [$clk_pin xMax]) / 2.0 / $dbu}] 20

# Placement for timing, from the start, with the chains in
global_placement -timing_driven -routability_driven -density $place_density

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_unit_slack
report_checks -path_delay max -corner ss -group_path_count 10 -format end
report_checks -path_delay max -corner ss -fields {slew cap fanout}

save_stage 2_place
