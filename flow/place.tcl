# Placement: first placement, scan stitching, timing-driven placement and repair

source [file join [file dirname [info script]] common.tcl]
set before_fix 1
source [file join [file dirname [info script]] scan.tcl]

load_stage 1_floorplan 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# Plane regions
# The binner and level-1 map of each plane, with the glue logic of its SRAM
# wrapper, are held in the band of rows around their own macro: the zone at
# the macro's port-0 end and the corridors above and below it, from that end
# to the middle of the column, so that no plane's own wires cross a column
# middle. Where the column across the zone has no port-0 end of its own
# facing it, its half corridors join the region too. The level-0 maps are
# held in the spine beside the seed lanes, which read all of their bits.
set core [$block getCoreArea]
set map_macros {}
foreach plane {0 1 2 3 4 5 6 7} {
  lappend map_macros [$block findInst "u_map_ram_$plane.u_macro"]
}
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

proc port0_west {inst} {
  return [expr {[$inst getOrient] in {R0 MX}}]
}

# Macro columns by x, with the side of each that a plane's port 0 uses
set column_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend column_boxes [list [$box xMin] [$box xMax]]
  }
}
set column_boxes [lsort -unique -integer -index 0 $column_boxes]
set claimed {}
foreach macro $map_macros {
  set box [$macro getBBox]
  lappend claimed [list [$box xMin] [expr {[port0_west $macro] ? "west" : "east"}]]
}

# Spine: the gap on the west side of the queue column
set queue_box [[$block findInst u_queue_ram_1.u_macro] getBBox]
set spine_x0 [$core xMin]
foreach column $column_boxes {
  if {[lindex $column 1] <= [$queue_box xMin] && [lindex $column 1] > $spine_x0} {
    set spine_x0 [lindex $column 1]
  }
}
set spine_box [list [expr {$spine_x0 / double($dbu)}] [expr {[$queue_box xMin] / double($dbu)}]]

if {$plane_regions} {
  foreach plane {0 1 2 3 4 5 6 7} {
    set macro [lindex $map_macros $plane]
    set box [$macro getBBox]
    set x_mid [expr {([$box xMin] + [$box xMax]) / 2}]
    set west [port0_west $macro]

    # Band: from the middle of the corridor below to the middle of the one above
    set y0 [$core yMin]
    set y1 [$core yMax]
    foreach other $map_macros {
      set other_box [$other getBBox]
      if {[$other_box xMin] != [$box xMin] || $other eq $macro} {
        continue
      }
      if {[$other_box yMax] <= [$box yMin]} {
        set y0 [expr {max($y0, ([$other_box yMax] + [$box yMin]) / 2)}]
      } elseif {[$other_box yMin] >= [$box yMax]} {
        set y1 [expr {min($y1, ([$box yMax] + [$other_box yMin]) / 2)}]
      }
    }

    # Zone at the port-0 end, up to the next column or the core edge
    set zone_x0 [$core xMin]
    set zone_x1 [$core xMax]
    set across ""
    foreach column $column_boxes {
      lassign $column c0 c1
      if {$west && $c1 <= [$box xMin] && $c1 > $zone_x0} {
        set zone_x0 $c1
        set across $column
      }
      if {!$west && $c0 >= [$box xMax] && $c0 < $zone_x1} {
        set zone_x1 $c0
        set across $column
      }
    }
    if {$west} {
      set zone_x1 [$box xMin]
      set half [list [$box xMin] $x_mid]
    } else {
      set zone_x0 [$box xMax]
      set half [list $x_mid [$box xMax]]
    }
    set boxes [list [list $zone_x0 $y0 $zone_x1 $y1]]
    lappend boxes [list [lindex $half 0] $y0 [lindex $half 1] [$box yMin]]
    lappend boxes [list [lindex $half 0] [$box yMax] [lindex $half 1] $y1]

    # Half corridors of the column across the zone, unless a port-0 end faces this way there
    if {$plane_neighbour_halves && $across ne ""} {
      lassign $across c0 c1
      set facing [expr {$west ? "east" : "west"}]
      if {[lsearch -exact $claimed [list $c0 $facing]] < 0} {
        set c_mid [expr {($c0 + $c1) / 2}]
        set near [expr {$west ? [list $c_mid $c1] : [list $c0 $c_mid]}]
        lappend boxes [list [lindex $near 0] $y0 [lindex $near 1] $y1]
      }
    }

    set region [odb::dbRegion_create $block "plane_$plane"]
    $region setRegionType INCLUSIVE
    foreach area $boxes {
      odb::dbBox_create $region {*}$area
    }
    set group [odb::dbGroup_create $region "plane_$plane"]
    set cell_area 0.0
    foreach inst [dict get $members $plane] {
      $group addInst $inst
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
    puts [format "region plane_%d: %d cells, %.0f um2, boxes %s" $plane [llength [dict get $members $plane]] \
      [expr {$cell_area / $dbu / $dbu}] [lmap area $boxes {lmap v $area {expr {$v / $dbu}}}]]
  }

  # Level-0 maps in a strip down the middle of the spine, at the density
  # of the plane regions, since a region is closed to every other cell
  set cell_area 0.0
  foreach inst $spine_members {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
  set strip [expr {$cell_area / $plane_density / ([$core yMax] - [$core yMin])}]
  set spine_mid [expr {([lindex $spine_box 0] + [lindex $spine_box 1]) / 2.0 * $dbu}]
  set region [odb::dbRegion_create $block spine]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($spine_mid - $strip / 2)}] [$core yMin] [expr {round($spine_mid + $strip / 2)}] [$core yMax]
  set group [odb::dbGroup_create $region spine]
  foreach inst $spine_members {
    $group addInst $inst
  }
  puts [format "region spine: %d cells in a strip %.1f um wide" [llength $spine_members] [expr {$strip / $dbu}]]
}

# Corridor mouths of the queue column
# Where two queue SRAMs face each other across a corridor with their port-0
# edges, the pins of both lie along the corridor and down the west edges
# beside the spine, and all their nets come in from the spine through the
# corridor's west end. Release 1.4's first builds left that corner the most
# crowded place at global routing, and detailed routing there ended with 724
# shorts and spacing faults (more nets than tracks). A soft blockage keeps
# placement out of the corner, while buffers may still sit there.
if {$queue_mouth_keepout} {
  set queue_x0 [$queue_box xMin]
  set queue_macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == $queue_x0} {
      lappend queue_macros [list [[$inst getBBox] yMin] $inst]
    }
  }
  set queue_macros [lsort -integer -index 0 $queue_macros]
  foreach lower [lrange $queue_macros 0 end-1] upper [lrange $queue_macros 1 end] {
    set lower [lindex $lower 1]
    set upper [lindex $upper 1]
    # port-0 edge on top for MX, at the bottom for R0
    if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
      continue
    }
    set x0 [expr {$queue_x0 - round($queue_mouth_spine * $dbu)}]
    set x1 [expr {$queue_x0 + round($queue_mouth_corridor * $dbu)}]
    set y0 [expr {[[$lower getBBox] yMax] - round($queue_mouth_reach * $dbu)}]
    set y1 [expr {[[$upper getBBox] yMin] + round($queue_mouth_reach * $dbu)}]
    set keepout [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $keepout setSoft
    puts [format "corridor mouth keep-out: %.1f %.1f %.1f %.1f um" \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
}

# First placement, only to order the scan chains by location
global_placement -skip_io -density $place_density

set chains [stitch_scan_chains $scan_clk_chains $scan_axi_chains $scan_bin]
set clk_pin [[$block findBTerm clk] getBBox]
place_scan_pins $chains [expr {([$clk_pin xMin] + [$clk_pin xMax]) / 2.0 / $dbu}] 20

# High-fanout nets
# A net with hundreds of loads spread over several zones and corridors
# (resets, scan enable, the level-1 maps' clears and buffer selects) gets one
# buffer for each tile of its loads, placed at their centre, so that the
# repair buffers each tile locally and only the trunk crosses a column.
if {!$fanout_planned && $cluster_min_loads > 0} {
  set tile [expr {round($cluster_tile * $dbu)}]
  set cluster_master [[ord::get_db] findMaster $cluster_buffer]
  set clustered_nets 0
  set cluster_buffers {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT] >= 0} {
      continue
    }
    set groups [dict create]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set loads -1
        break
      }
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      dict lappend groups "[expr {$x / $tile}] [expr {$y / $tile}]" $iterm
      incr loads
    }
    if {$loads < $cluster_min_loads || [dict size $groups] < 2} {
      continue
    }
    incr clustered_nets
    foreach key [dict keys $groups] {
      set iterms [dict get $groups $key]
      if {[llength $iterms] < $cluster_min_tile_loads} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set index [llength $cluster_buffers]
      set buffer [odb::dbInst_create $block $cluster_master "cluster_buffer_$index"]
      set branch [odb::dbNet_create $block "cluster_net_$index"]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
      $buffer setPlacementStatus PLACED
      lappend cluster_buffers $buffer
    }
  }
  foreach buffer $cluster_buffers {
    set_dont_touch [get_cells [$buffer getName]]
  }
  puts "high-fanout nets: $clustered_nets nets of $cluster_min_loads loads or more, [llength $cluster_buffers] tile buffers"
}

# Placement for timing, from the places of the first placement, with the
# chains in. Unless plane_fences is set, the regions are taken off first and
# only guide where each plane starts.
if {!$plane_fences} {
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

# Capture registers at the SRAMs' read ports
# Read data leaves an SRAM after the falling edge, so the registers that
# capture it (the queues' output registers, the map read slices) and the few
# gates before them are held in a strip of the corridor in front of the
# macro's port-1 data pins through placement for timing.
if {$capture_regions} {
  set capture_depth [expr {round($capture_strip * $dbu)}]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set found {}
    set pin_box {}
    set frontier {}
    foreach iterm [$macro getITerms] {
      if {![regexp {^dout1\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set pin_box [expr {[llength $pin_box] ? [list [expr {min([lindex $pin_box 0], [$box xMin])}] [expr {min([lindex $pin_box 1], [$box yMin])}] \
        [expr {max([lindex $pin_box 2], [$box xMax])}] [expr {max([lindex $pin_box 3], [$box yMax])}]] : [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
      lappend frontier [$iterm getNet]
    }
    if {![llength $frontier]} {
      continue
    }
    # Forward from the read data through at most capture_levels gates to the first registers
    for {set level 0} {$level <= $capture_levels && [llength $frontier]} {incr level} {
      set next {}
      foreach net $frontier {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [lsearch -exact $found $inst] >= 0} {
            continue
          }
          if {[[$inst getMaster] getType] ne "CORE"} {
            continue
          }
          lappend found $inst
          if {[is_sequential [$inst getMaster]]} {
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set frontier $next
    }
    set box [$macro getBBox]
    if {[lindex $pin_box 1] > ([$box yMin] + [$box yMax]) / 2} {
      set strip [list [lindex $pin_box 0] [$box yMax] [lindex $pin_box 2] [expr {[$box yMax] + $capture_depth}]]
    } else {
      set strip [list [lindex $pin_box 0] [expr {[$box yMin] - $capture_depth}] [lindex $pin_box 2] [$box yMin]]
    }
    set region [odb::dbRegion_create $block "capture_[$macro getName]"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$strip
    set group [odb::dbGroup_create $region "capture_[$macro getName]"]
    foreach inst $found {
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
      }
    }
    puts "capture strip of [$macro getName]: [llength $found] cells"
  }
}

# Seed logic at the south end of the spine
# The seed serializer and the seed lanes are the largest shared units, and
# their wide internal buses spread into the corridors on both sides of the
# spine unless they are held together, next to the level-1 queue's write
# port at the spine's south end.
if {$seed_region_density > 0} {
  set seed_members {}
  set seed_area 0.0
  foreach inst [$block getInsts] {
    if {[regexp {^u_road_search\.u_seed_(serializer|lanes)\.} [string map {\\ ""} [$inst getName]]] && [$inst getGroup] eq "NULL"} {
      lappend seed_members $inst
      set master [$inst getMaster]
      set seed_area [expr {$seed_area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set x0 [expr {round([lindex $spine_box 0] * $dbu)}]
  set x1 [expr {round([lindex $spine_box 1] * $dbu)}]
  set height [expr {round($seed_area / $seed_region_density / ($x1 - $x0))}]
  set region [odb::dbRegion_create $block seed]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 [$core yMin] $x1 [expr {[$core yMin] + $height}]
  set group [odb::dbGroup_create $region seed]
  foreach inst $seed_members {
    $group addInst $inst
  }
  puts [format "region seed: %d cells, %.0f um of the spine's height" [llength $seed_members] [expr {$height / double($dbu)}]]
}

# The planned trees' root nets stay unbuffered through placement for timing
if {$fanout_planned} {
  source [file join [file dirname [info script]] fanout_trees.tcl]
  set_dont_touch [get_nets [lmap net [fanout_root_nets] {$net getName}]]
}

global_placement -timing_driven -routability_driven -density $place_density -skip_initial_place \
  -keep_resize_below_overflow $place_keep_resize

# Fences end with global placement: buffers, clock cells and repairs
# belong to no region and must be free to sit beside the cells they serve
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Planned trees of the test and reset nets, built once the loads have
# their places, and kept by the repairs
if {$fanout_planned} {
  unset_dont_touch [get_nets [lmap net [fanout_root_nets] {$net getName}]]
  build_fanout_trees
}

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
