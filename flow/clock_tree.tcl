# Designed distribution of clk, with the tree builder's leaf trees and axi_clk

proc clock_gate {inst} {
  return [regexp {dlclkp} [[$inst getMaster] getName]]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Buffer or inverter at a point (dbu) and its output net. The net must not
# share the cell's name, or a SPEF reader takes its nodes for the cell's pins.
proc place_clock_cell {master name input_net point} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block [expr {[string match clk_* $name] ? [regsub {^clk_} $name clknet_] : "${name}_net"}]]
  $net setSigType CLOCK
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isInputSignal]} {
      $iterm connect $input_net
    }
  }
  lassign $point x y
  $cell setLocation [expr {round($x)}] [expr {round($y)}]
  $cell setPlacementStatus PLACED
  return $net
}

# Point at a distance along a path of corner points
proc point_along {path along} {
  foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    set length [distance $start $end]
    if {$along <= $length || $end eq [lindex $path end]} {
      set share [expr {$length > 0 ? min(1.0, double($along) / $length) : 0}]
      lassign $start x0 y0
      lassign $end x1 y1
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set along [expr {$along - $length}]
  }
}

proc path_length {path} {
  set length 0
  foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    set length [expr {$length + [distance $start $end]}]
  }
  return $length
}

# Repeaters along a path, the first at its start; returns the net at its end.
# An inverter pair covers a long line faster than buffers, but its 41 fF
# input is heavy, so a line always starts with a buffer.
proc lay_line {name input_net path} {
  global clock_trunk_buffer clock_repeater_spacing clock_trunk_inverter clock_inverter_spacing
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length [path_length $path]
  if {$clock_trunk_inverter eq ""} {
    set count [expr {max(1, int(ceil($length / double($clock_repeater_spacing * $dbu))))}]
    set cells [lrepeat $count $clock_trunk_buffer]
  } else {
    set cells [list $clock_trunk_buffer]
    if {$length > $clock_repeater_spacing * $dbu} {
      set pairs [expr {int(ceil(($length / double($clock_inverter_spacing * $dbu) - 1) / 2))}]
      lappend cells {*}[lrepeat [expr {2 * $pairs}] $clock_trunk_inverter]
    }
  }
  set net $input_net
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    set point [point_along $path [expr {$length * $index / $count}]]
    set net [place_clock_cell [lindex $cells $index] ${name}_$index $net $point]
  }
  return $net
}

proc nearest_tap {taps point} {
  set best ""
  foreach {name tap} $taps {
    if {$best eq "" || [distance $tap $point] < $best_distance} {
      set best $name
      set best_distance [distance $tap $point]
    }
  }
  return $best
}

# Stage (clock gate or matched buffer) that drives a clock net, through the
# leaf tree's buffers
proc stage_of {net stages} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[dict exists $stages [$driver getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Latest rising arrival at the register and SRAM clock pins behind each stage
proc stage_arrivals {stages} {
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set iterm [sta::sta_to_db_pin $pin]
    if {$arrival eq "" || $iterm eq "NULL"} {
      continue
    }
    set stage [stage_of [$iterm getNet] $stages]
    if {$stage eq ""} {
      continue
    }
    if {![dict exists $arrivals $stage] || $arrival > [dict get $arrivals $stage]} {
      dict set arrivals $stage $arrival
    }
  }
  return $arrivals
}

proc pin_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

# Up to three delay cells whose delays come nearest a wanted delay, fewer
# cells first where they come as near
proc best_pads {wanted} {
  global clock_pad_delays
  set best {}
  set best_cost [expr {abs($wanted)}]
  set cells [dict keys $clock_pad_delays]
  foreach first $cells {
    foreach second [concat {{}} $cells] {
      foreach third [concat {{}} $cells] {
        set combination [lsort [concat $first $second $third]]
        set cost [expr {[pad_error $wanted $combination] + 0.01 * [llength $combination]}]
        if {$cost < $best_cost} {
          set best $combination
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

proc pad_error {wanted masters} {
  global clock_pad_delays
  return [expr {abs($wanted - [tcl::mathop::+ 0 {*}[lmap cell $masters {dict get $clock_pad_delays $cell}]])}]
}

proc insert_pads {stage masters} {
  set block [ord::get_db_block]
  set inst [$block findInst $stage]
  set input [$inst findITerm [expr {[clock_gate $inst] ? "CLK" : "A"}]]
  set name [string map {\\ "" [ _ ] _ . _} clk_pad_$stage]
  set added {}
  foreach master $masters {
    set index 0
    while {[$block findInst ${name}_$index] ne "NULL"} {
      incr index
    }
    set net [place_clock_cell $master ${name}_$index [$input getNet] [pin_point $input]]
    $input disconnect
    $input connect $net
    lappend added [$block findInst ${name}_$index]
  }
  return $added
}

proc remove_pad {pad} {
  set input_net [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output_net
}

proc build_clock_distribution {cts_args} {
  global clock_trunk_buffer clock_stage_buffer clock_pad_delays clock_balance_rounds clock_balance_tolerance
  global clock_leaf_cluster_size clock_leaf_cluster_diameter clock_leaf_buffer clock_leaf_max_slew
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set clk_net [[$block findBTerm clk] getNet]

  # Macro columns and rows
  set columns {}
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend columns [list [$box xMin] [$box xMax]]
      lappend rows [list [$box yMin] [$box yMax]]
    }
  }
  set columns [lsort -unique -integer -index 0 $columns]
  set rows [lsort -unique -integer -index 0 $rows]

  # Channel west of each column, and corridor centres from south to north
  set channel_x [dict create]
  set west [$core xMin]
  foreach column $columns {
    dict set channel_x [lindex $column 0] [expr {($west + [lindex $column 0]) / 2}]
    set west [lindex $column 1]
  }
  set corridor_y {}
  set south [$core yMin]
  foreach row $rows {
    lappend corridor_y [expr {($south + [lindex $row 0]) / 2}]
    set south [lindex $row 1]
  }
  lappend corridor_y [expr {($south + [$core yMax]) / 2}]
  set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set middle_y [lindex [lsort -integer -command [list apply {{m a b} {expr {abs($a - $m) - abs($b - $m)}}} $core_middle] $corridor_y] 0]
  set south_y [lindex $corridor_y 0]

  # Gates on clk and the registers that no gate reaches
  set gates {}
  set gate_sinks [dict create]
  set registers {}
  foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    if {[clock_gate $inst]} {
      set points {}
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend points [pin_point $load]
        }
      }
      lappend gates $inst
      dict set gate_sinks [$inst getName] [mean_point $points]
    } else {
      lappend registers $iterm
    }
  }

  # Taps
  # A plane's tap stands in the channel at its map macro's port-0 end, at the
  # mean height of the plane's sinks.
  set taps [dict create]
  set plane_points [dict create]
  foreach inst $gates {
    set plane [plane_of [$inst getName]]
    if {$plane ne ""} {
      dict lappend plane_points $plane [dict get $gate_sinks [$inst getName]]
    }
  }
  foreach iterm $registers {
    set plane [plane_of [[$iterm getInst] getName]]
    if {$plane ne ""} {
      dict lappend plane_points $plane [pin_point $iterm]
    }
  }
  foreach plane [lsort [dict keys $plane_points]] {
    set macro_x [[[$block findInst u_map_ram_$plane.u_macro] getBBox] xMin]
    set y [lindex [mean_point [dict get $plane_points $plane]] 1]
    dict set taps plane_$plane [list [dict get $channel_x $macro_x] $y]
  }
  set queue_box [[$block findInst u_queue_ram_1.u_macro] getBBox]
  set spine_x [dict get $channel_x [$queue_box xMin]]
  set queue_x [expr {([$queue_box xMin] + [$queue_box xMax]) / 2}]
  set corridor 0
  foreach y $corridor_y {
    dict set taps spine_$corridor [list $spine_x $y]
    dict set taps queue_$corridor [list $queue_x $y]
    incr corridor
  }

  # Gates and registers to their nearest taps
  set tap_gates [dict create]
  set tap_registers [dict create]
  foreach inst $gates {
    dict lappend tap_gates [nearest_tap $taps [dict get $gate_sinks [$inst getName]]] $inst
  }
  foreach iterm $registers {
    dict lappend tap_registers [nearest_tap $taps [pin_point $iterm]] $iterm
  }
  foreach name [dict keys $taps] {
    if {![dict exists $tap_gates $name] && ![dict exists $tap_registers $name]} {
      dict unset taps $name
    }
  }

  # Main lines
  # Both start with their own buffer at the clk pin, which serves as the root.
  set pin_box [[$block findBTerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set plane_channels [lsort -unique -integer [lmap {name tap} $taps {
    if {![string match plane_* $name]} continue
    lindex $tap 0
  }]]
  set plane_channels [lsort -integer -command [list apply {{x a b} {expr {abs($a - $x) - abs($b - $x)}}} $pin_x] $plane_channels]
  set nodes [dict create]
  set node [list $pin_x $south_y]
  set node_net $clk_net
  foreach channel $plane_channels {
    set path [list $node [list $channel [lindex $node 1]] [list $channel $middle_y]]
    set node [list $channel $middle_y]
    set node_net [lay_line clk_trunk_west_[dict size $nodes] $node_net $path]
    dict set nodes $channel $node_net
  }
  set east_path [list [list $pin_x $south_y] [list $spine_x $south_y] [list $spine_x $middle_y]]
  dict set nodes $spine_x [lay_line clk_trunk_east $clk_net $east_path]

  # Tap lines
  set tap_nets [dict create]
  foreach {name tap} $taps {
    lassign $tap x y
    if {[string match plane_* $name]} {
      set node_net [dict get $nodes $x]
      set path [list [list $x $middle_y] $tap]
    } else {
      set node_net [dict get $nodes $spine_x]
      set path [list [list $spine_x $middle_y] [list $spine_x $y] $tap]
    }
    dict set tap_nets $name [lay_line clk_tap_$name $node_net $path]
  }

  # Gates and matched stages at the taps
  set stages [dict create]
  foreach {name tap} $taps {
    set tap_net [dict get $tap_nets $name]
    lassign $tap x y
    if {[dict exists $tap_gates $name]} {
      foreach inst [dict get $tap_gates $name] {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $tap_net
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        dict set stages [$inst getName] $name
      }
    }
    if {[dict exists $tap_registers $name]} {
      set stage_net [place_clock_cell $clock_stage_buffer clk_stage_$name $tap_net $tap]
      foreach iterm [dict get $tap_registers $name] {
        $iterm disconnect
        $iterm connect $stage_net
      }
      dict set stages clk_stage_$name $name
    }
    puts [format "clock tap %-10s at %6.0f %6.0f um: %2d gates, %4d registers" $name [expr {$x / $dbu}] [expr {$y / $dbu}] \
      [expr {[dict exists $tap_gates $name] ? [llength [dict get $tap_gates $name]] : 0}] \
      [expr {[dict exists $tap_registers $name] ? [llength [dict get $tap_registers $name]] : 0}]]
  }

  # Test enables of the moved gates
  # The planned scan enable tree placed its leaves for the gates' old
  # places, so a gate at its tap takes its test enable from the leaf nearest
  # the tap instead, or its SCE pin is left at the end of a long leaf net.
  set scan_leaves {}
  foreach inst [$block getInsts] {
    if {[string match scan_en_leaf_* [$inst getName]]} {
      lappend scan_leaves $inst
    }
  }
  if {[llength $scan_leaves]} {
    foreach inst $gates {
      set point [pin_point [$inst findITerm SCE]]
      set best ""
      foreach leaf $scan_leaves {
        set leaf_distance [distance $point [pin_point [$leaf findITerm X]]]
        if {$best eq "" || $leaf_distance < $best_distance} {
          set best $leaf
          set best_distance $leaf_distance
        }
      }
      set enable_pin [$inst findITerm SCE]
      set old_net [$enable_pin getNet]
      set new_net [[$best findITerm X] getNet]
      $old_net setDoNotTouch 0
      $new_net setDoNotTouch 0
      $enable_pin disconnect
      $enable_pin connect $new_net
      $old_net setDoNotTouch 1
      $new_net setDoNotTouch 1
    }
  }
  detailed_placement

  # Leaf trees and axi_clk
  # Only these nets are listed, or the builder would buffer the trunk again.
  set leaf_nets {}
  foreach inst [$block getInsts] {
    if {[clock_gate $inst]} {
      lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  foreach stage [dict keys $stages] {
    if {[string match clk_stage_* $stage]} {
      lappend leaf_nets [[[[$block findInst $stage] findITerm X] getNet] getName]
    }
  }
  lappend leaf_nets [[[$block findBTerm axi_clk] getNet] getName]
  set leaf_args [dict merge $cts_args [dict create -sink_clustering_size $clock_leaf_cluster_size \
    -sink_clustering_max_diameter $clock_leaf_cluster_diameter -sink_clustering_buffer $clock_leaf_buffer -max_slew $clock_leaf_max_slew]]
  clock_tree_synthesis {*}$leaf_args -clk_nets $leaf_nets
  set_propagated_clock [all_clocks]

  # SRAM clock pins
  # The builder leaves one buffer beside an SRAM port's gate and a long wire
  # to the macro edge, so each pin gets a buffer beside it for its slew.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set name [string map {. _} clk_macro_[$inst getName]_[[$iterm getMTerm] getName]]
      set buffer_net [place_clock_cell $clock_leaf_buffer $name $net [pin_point $iterm]]
      $iterm disconnect
      $iterm connect $buffer_net
    }
  }
  detailed_placement

  # Balance at the taps
  # The builder does not balance one leaf tree against another. Each round
  # chooses a stage's delay cells afresh for what it lacks, with their delays
  # scaled as measured in place.
  set arrivals [stage_arrivals $stages]
  foreach {stage arrival} $arrivals {
    puts [format "clock stage %-70s %-9s %.3f ns" [string map {\\ ""} $stage] [dict get $stages $stage] $arrival]
  }
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  set pads [dict create]
  for {set round 0} {$round <= $clock_balance_rounds} {incr round} {
    set changed 0
    foreach {stage arrival} $arrivals {
      set early [expr {$target - $arrival}]
      if {abs($early) <= $clock_balance_tolerance} {
        continue
      }
      set list [expr {[dict exists $pads $stage] ? [dict get $pads $stage] : {}}]
      set measured 0.0
      set nominal 0.0
      foreach pad $list {
        set measured [expr {$measured + [pin_arrival [$pad findITerm X]] - [pin_arrival [$pad findITerm A]]}]
        set nominal [expr {$nominal + [dict get $clock_pad_delays [[$pad getMaster] getName]]}]
      }
      set scale [expr {[llength $list] ? $measured / $nominal : 1.0}]
      set wanted [expr {($measured + $early) / $scale}]
      set masters [best_pads $wanted]
      set current [lmap pad $list {[$pad getMaster] getName}]
      if {[pad_error $wanted $masters] > [pad_error $wanted $current] - $clock_balance_tolerance / 2} {
        continue
      }
      foreach pad $list {
        remove_pad $pad
      }
      dict set pads $stage [insert_pads $stage [lsort -decreasing -command [list apply {{delays a b} {
        expr {[dict get $delays $a] < [dict get $delays $b] ? -1 : 1}}} $clock_pad_delays] $masters]]
      incr changed
    }
    if {!$changed} {
      break
    }
    detailed_placement
    set arrivals [stage_arrivals $stages]
    puts [format "clock balance round %d: %d stages changed, latest arrival %.3f to %.3f ns" $round $changed [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
  }
  set pad_count [tcl::mathop::+ 0 {*}[lmap {stage list} $pads {llength $list}]]
  puts [format "clock balance: %d stages, %d delay cells, latest arrival %.3f to %.3f ns at ss" [dict size $arrivals] $pad_count \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
}
