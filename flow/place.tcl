# Placement: first placement, scan stitching, timing-driven placement and repair

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage 1_floorplan 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# Plane regions
# The binner and level-1 map of each plane, with the glue logic of its SRAM
# wrapper, start beside their own macro: in the vertical zone at its west
# end (west zone for column A, A-B channel for column B), between the middles
# of the corridors above and below, and in the west part of the corridor at
# its port-0 face, where the port-0 data pins are.
set core [$block getCoreArea]
set map_macros {}
foreach plane {0 1 2 3 4 5 6 7} {
  lappend map_macros [$block findInst "u_map_ram_$plane.u_macro"]
}
set band_edges [list [$core yMin]]
foreach row {0 1 2} {
  set below [[[lindex $map_macros $row] getBBox] yMax]
  set above [[[lindex $map_macros [expr {$row + 1}]] getBBox] yMin]
  lappend band_edges [expr {($below + $above) / 2}]
}
lappend band_edges [$core yMax]

set members [dict create]
set spine_members {}
foreach inst [$block getInsts] {
  set plane [plane_of [$inst getName]]
  if {$plane ne ""} {
    dict lappend members $plane $inst
  } elseif {[regexp $spine_pattern [string map {\\ ""} [$inst getName]]]} {
    lappend spine_members $inst
  }
}

if {$plane_regions} {
  set face_length [expr {round($plane_face_length * $dbu)}]
  foreach plane {0 1 2 3 4 5 6 7} {
    set column [expr {$plane / 4}]
    set row [expr {$plane % 4}]
    set macro [[lindex $map_macros $plane] getBBox]
    set zone_x0 [expr {$column ? [[[lindex $map_macros 0] getBBox] xMax] : [$core xMin]}]
    set y0 [lindex $band_edges $row]
    set y1 [lindex $band_edges [expr {$row + 1}]]
    set region [odb::dbRegion_create $block "plane_$plane"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $zone_x0 $y0 [$macro xMin] $y1
    if {$row % 2} {
      odb::dbBox_create $region [$macro xMin] [$macro yMax] [expr {[$macro xMin] + $face_length}] $y1
    } else {
      odb::dbBox_create $region [$macro xMin] $y0 [expr {[$macro xMin] + $face_length}] [$macro yMin]
    }
    set group [odb::dbGroup_create $region "plane_$plane"]
    set cell_area 0.0
    foreach inst [dict get $members $plane] {
      $group addInst $inst
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
    set free [expr {double([$macro xMin] - $zone_x0) * ($y1 - $y0) + double($face_length) * abs($row % 2 ? $y1 - [$macro yMax] : [$macro yMin] - $y0)}]
    puts [format "region plane_%d: %d cells, %.0f um2, %.1f %% of the region" \
      $plane [llength [dict get $members $plane]] [expr {$cell_area / $dbu / $dbu}] [expr {100 * $cell_area / $free}]]
  }

  # Level-0 maps and seed logic in the spine
  set region [odb::dbRegion_create $block spine]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [[[lindex $map_macros 4] getBBox] xMax] [$core yMin] \
    [[[$block findInst u_queue_ram_1.u_macro] getBBox] xMin] [$core yMax]
  set group [odb::dbGroup_create $region spine]
  foreach inst $spine_members {
    $group addInst $inst
  }
  puts "region spine: [llength $spine_members] cells"
}

# First placement, only to order the scan chains by location
global_placement -skip_io -density $place_density

set chains [stitch_scan_chains $scan_clk_chains $scan_axi_chains $scan_bin]
set clk_pin [[$block findBTerm clk] getBBox]
place_scan_pins $chains [expr {([$clk_pin xMin] + [$clk_pin xMax]) / 2.0 / $dbu}] 20

# Placement for timing, from the places of the first placement, with the
# chains in. The regions are taken off first: held as fences they leave the
# shared logic too little room, so they only guide where each plane starts.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
global_placement -timing_driven -routability_driven -density $place_density -skip_initial_place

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
