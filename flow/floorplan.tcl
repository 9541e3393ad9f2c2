# Floorplan: outline, macros, pins, taps, scan flops and power grid

source [file join [file dirname [info script]] common.tcl]
set before_fix 1
source [file join [file dirname [info script]] scan.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_corners
read_verilog $::env(NETLIST)
link_design $design
read_constraints 0
set_wire_values

# Standard-cell area, counting every flop at the size of its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set plane_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[plane_of [$inst getName]] ne ""} {
      set plane_area [expr {$plane_area + $area}]
    }
  }
}
puts [format "floorplan: netlist cell area %.0f um2 with scan flops, %.0f um2 of it plane logic, macro area %.0f um2" \
  $cell_area $plane_area $macro_area]
if {[info exists ::env(FLOOR_CELL_AREA)]} {
  set cell_area $::env(FLOOR_CELL_AREA)
  puts [format "floorplan: outline sized for an estimated cell area of %.0f um2" $cell_area]
}

# Core of width 1.3 times height, holding the cells at the target
# utilization of the area that the macros leave
set core_area [expr {$macro_area + $cell_area / $utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set core_height [expr {$row_height * round($core_height / $row_height)}]
set core_width [expr {$site_width * round($aspect_ratio * $core_height / $site_width)}]
if {[info exists core_size] && ![info exists ::env(FLOOR_CELL_AREA)]} {
  lassign $core_size core_width core_height
}
puts [format "floorplan: utilization %.1f %% of the area that the macros leave" \
  [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin_x}] [expr {$core_y1 + $core_margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height \
  [expr {$core_x1 + $core_margin_x}] [expr {$core_y1 + $core_margin_y}]]

# Routing tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

# Taps, with rows cut a halo around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

swap_scan_flops

source [file join [file dirname [info script]] pdn.tcl]

save_stage 1_floorplan
