# Pin placement by interface and edge

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Track positions: met2 x = 0.23 + 0.46k, met3 y = 0.34 + 0.68k
proc on_track {value offset pitch} {
  return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

proc place_edge_pins {pins edge center pitch} {
  global die_x1 die_y1 pin_layer_horizontal pin_layer_vertical
  set start [expr {$center - ([llength $pins] - 1) * $pitch / 2.0}]
  set index 0
  foreach pin $pins {
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      west  {set location [list 0 [on_track $along 0.34 0.68]]; set layer $pin_layer_horizontal}
      east  {set location [list $die_x1 [on_track $along 0.34 0.68]]; set layer $pin_layer_horizontal}
      south {set location [list [on_track $along 0.23 0.46] 0]; set layer $pin_layer_vertical}
      north {set location [list [on_track $along 0.23 0.46] $die_y1]; set layer $pin_layer_vertical}
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bus {name high {low 0}} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Hit receiver, west edge, one band per plane from south to north
set band [expr {$core_height / 8.0}]
for {set plane 0} {$plane < 8} {incr plane} {
  set pins [list "hit_valid\[$plane\]" "hit_ready\[$plane\]"]
  lappend pins {*}[bus hit_data [expr {16 * $plane + 15}] [expr {16 * $plane}]]
  place_edge_pins $pins west [expr {$core_y0 + ($plane + 0.5) * $band}] $pin_pitch_horizontal
}

# Fitter, east edge, at the output FIFO's read corridor
set fifo [dict get $sram_insts queue_ram_out]
set fifo_y [expr {[[$fifo getBBox] yMin] / double($dbu)}]
set pins [concat [bus road_data 31] road_valid road_ready]
place_edge_pins $pins east $fifo_y $pin_pitch_horizontal

# AXI4-Lite, north edge, over the spine
set pins [concat \
  [bus s_axi_awaddr 11] s_axi_awvalid s_axi_awready \
  [bus s_axi_wdata 31] [bus s_axi_wstrb 3] s_axi_wvalid s_axi_wready \
  [bus s_axi_bresp 1] s_axi_bvalid s_axi_bready \
  axi_clk axi_rst_n \
  [bus s_axi_araddr 11] s_axi_arvalid s_axi_arready \
  [bus s_axi_rdata 31] [bus s_axi_rresp 1] s_axi_rvalid s_axi_rready]
place_edge_pins $pins north $spine_center $pin_pitch_vertical

# Clock at the middle of the south edge, where the tree's trunk starts
# towards the middle of the die; resets and test under the spine
place_edge_pins {clk} south [expr {$core_x0 + $core_width / 2.0}] $pin_pitch_vertical
place_edge_pins {rst_n scan_en test_mode} south $spine_center [expr {4 * $pin_pitch_vertical}]

# Scan ports are spread along the south edge here and moved next to their
# chains once the chains are stitched.
set slot [expr {$core_width / 16.0}]
for {set chain 0} {$chain < 16} {incr chain} {
  set center [expr {$core_x0 + ($chain + 0.5) * $slot}]
  foreach taken [list $spine_center [expr {$core_x0 + $core_width / 2.0}]] {
    if {abs($center - $taken) < 20} {
      set center [expr {$center + 40}]
    }
  }
  place_edge_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south $center [expr {4 * $pin_pitch_vertical}]
}
