# Revision B as an ECO on the routed base layout

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] .. tools hooks eco_sizing.tcl]

set base_dir $::env(BASE)
# Setup slack that the ECO's repair aims for, beyond the flow's margin: the
# router's extraction read 0.1 ns better than sign-off's on this layout
set eco_setup_margin [expr {$setup_margin + 0.1}]
# Slew and load margin of the ECO's nets, in percent of the SDC's limits
set eco_limit_margin 10
set_thread_count $::env(ECO_THREADS)

read_corners
read_db $base_dir/5_fix.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Netlist of the base, for the patch search
if {$::env(ECO_STEP) eq "netlist"} {
  write_verilog $build_dir/base.v
  exit
}

read_constraints 1
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $groute_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $build_dir/patch.tcl

set report [open $build_dir/reports/eco.rpt w]
proc note {text} {
  puts $text
  puts $::report $text
}

# Places of the cells and names of the nets before the change
set start_places [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set resized [dict create]
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# The planned trees of the test and reset nets are kept from repair, and a
# new load joins such a net with that hold lifted for the connection only
proc join_net {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    dict set ::touched $name 1
  }
  return $net
}

proc touch_net {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

global_route -start_incremental
set touched [dict create]

# Gates that the change leaves without loads
set removed_names {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    touch_net [$iterm getNet]
  }
  lappend removed_names "$name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

# New gates and nets
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    join_net [$inst findITerm $pin] [find_net $net_name]
    touch_net [$block findNet $net_name]
  }
  lappend added $inst
}

# New registers, as scan flops like every other register. The clock and the
# scan pins are joined after placement.
set new_registers {}
foreach register $eco_registers {
  lassign $register name master_name pins clock
  set master [$db findMaster [scan_twin $master_name]]
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    join_net [$inst findITerm $pin] [find_net $net_name]
    touch_net [$block findNet $net_name]
  }
  lappend added $inst
  lappend new_registers [list $inst [lindex $clock 1]]
}

# Rewired pins of existing cells
foreach rewire $eco_rewires {
  lassign $rewire name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  set old_net [$iterm getNet]
  touch_net $old_net
  set kept [$old_net isDoNotTouch]
  $old_net setDoNotTouch 0
  $iterm disconnect
  $old_net setDoNotTouch $kept
  join_net $iterm [find_net $net_name]
  touch_net [$block findNet $net_name]
}

# Nets left without any pin
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
global_connect
note "logic: [llength $added] cells added, [llength $removed_names] removed, [llength $eco_rewires] pins rewired"
save_stage eco_1_logic

# Placement
# Each new cell goes to the mean of one point a net: the driver of each input
# net and the centre of the loads of its output net, so that a wide net does
# not outweigh the others and a gate sits between where its signals come from
# and where they go. Cells that connect only to new cells are placed in later
# passes, and every pass after the first moves all new cells again by the
# places of the others. Every other cell is locked, so that detailed
# placement moves the new ones alone.
proc centre_of {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set output [$iterm isOutputSignal]
    set net_x 0.0
    set net_y 0.0
    set points 0
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      # loads of an output net, the driver of an input net
      if {$output ? ![$other isInputSignal] : ![$other isOutputSignal]} {
        continue
      }
      lassign [$other_inst getLocation] other_x other_y
      set net_x [expr {$net_x + $other_x}]
      set net_y [expr {$net_y + $other_y}]
      incr points
    }
    if {$points > 0} {
      set x [expr {$x + $net_x / $points}]
      set y [expr {$y + $net_y / $points}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

foreach pass {1 2 3 4 5 6 7 8} {
  foreach inst $added {
    if {$pass <= 4 && [$inst isPlaced]} {
      continue
    }
    set centre [centre_of $inst]
    if {$centre ne ""} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    error "no place for [$inst getName]: it connects to nothing placed"
  }
}

# Cells of the base are locked while the new ones are legalized
proc legalize_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_places [$inst getName]]
        && ![dict exists $::resized [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::conb_padding -right $::conb_padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The padding is checked by the legalizer for the new cells only: tie
  # cells that the routed repair of the base placed sit closer.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement
}

legalize_new_cells

# Clock of each new register: the nearest leaf buffer of its clock port's
# own tree, so that no clock buffer is added
proc ungated_leaf {inst port} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  if {![string match clknet_leaf_* [[$output getNet] getName]]} {
    return 0
  }
  return [expr {[clock_branch [[$inst findITerm A] getNet]] eq $port}]
}

set clock_nets {}
foreach register $new_registers {
  lassign $register flop port
  lassign [$flop getLocation] flop_x flop_y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![regexp {__clkbuf_} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[ungated_leaf $inst $port]} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of $port for [$flop getName]"
  }
  set leaf_net [[$best getFirstOutput] getNet]
  set sinks [expr {[llength [$leaf_net getITerms]] - 1}]
  [$flop findITerm CLK] connect $leaf_net
  touch_net $leaf_net
  lappend clock_nets $leaf_net
  note "clock: [$flop getName] on leaf buffer [$best getName] ([[$best getMaster] getName]),\
    net [$leaf_net getName], [format %.1f [expr {$best_distance / 1000.0}]] um away, $sinks to [expr {$sinks + 1}] sinks"
}

# Scan
# Each new flop goes into the clk chain between the nearest scan flop whose
# Q feeds the next flop's SCD directly and that next flop.
proc next_scan_flop {q_net} {
  set found {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

# Chain of every scan flop of the base, as scripts/scan_chains.tcl traced it
set chain_table [open $build_dir/base_chains.tsv]
gets $chain_table
while {[gets $chain_table line] >= 0} {
  lassign [split $line \t] chain position name
  set base_chain($name) $chain
}
close $chain_table

foreach register $new_registers {
  lassign $register flop port
  lassign [$flop getLocation] flop_x flop_y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {$inst eq $flop || ![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[clock_port [[$inst findITerm CLK] getNet]] ne $port} {
      continue
    }
    set next [next_scan_flop [[$inst findITerm Q] getNet]]
    if {[llength $next] != 1} {
      continue
    }
    set best $inst
    set best_distance $distance
  }
  if {$best eq ""} {
    error "no scan flop of $port to follow [$flop getName]"
  }
  set q_net [[$best findITerm Q] getNet]
  set next [next_scan_flop $q_net]
  set next_scd [$next findITerm SCD]
  set chain $base_chain([$best getName])
  $next_scd disconnect
  $next_scd connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCD] connect $q_net
  join_net [$flop findITerm SCE] [[$best findITerm SCE] getNet]
  touch_net $q_net
  touch_net [[$flop findITerm Q] getNet]
  touch_net [[$best findITerm SCE] getNet]
  note "scan: [$flop getName] after [$best getName] and before [$next getName] in chain $chain,\
    [format %.1f [expr {$best_distance / 1000.0}]] um away"
  set chain_of([$flop getName]) $chain
}

# Core reset of each new register: a register given the root of the planned
# core reset tree takes the nearest leaf of that tree instead. On the root it
# drew the root's wire across the die (release 1.4's first ECO: 1,618 um for
# 1,107, and 1.06 ns of slew at the first tap in sign-off).
foreach register $new_registers {
  set flop [lindex $register 0]
  set iterm [$flop findITerm RESET_B]
  if {$iterm eq "NULL"} {
    continue
  }
  set root [$iterm getNet]
  set is_root 0
  foreach load [$root getITerms] {
    if {[string match core_reset_tap_* [[$load getInst] getName]]} {
      set is_root 1
    }
  }
  if {!$is_root} {
    continue
  }
  lassign [$flop getLocation] flop_x flop_y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match core_reset_leaf_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no core reset leaf for [$flop getName]"
  }
  set leaf_net [[$best findITerm X] getNet]
  set kept [$root isDoNotTouch]
  $root setDoNotTouch 0
  $iterm disconnect
  $root setDoNotTouch $kept
  join_net $iterm $leaf_net
  touch_net $leaf_net
  # the root is back to the base's pins, so its wires stay
  dict unset touched [$root getName]
  note "reset: [$flop getName] on core reset leaf [$best getName], net [$leaf_net getName],\
    [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# Repair of the new logic
# Cells and nets that the change leaves alone are held, so that the repair
# sizes and buffers only the new cells and the nets whose pins changed.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {(![dict exists $touched [$net getName]] || [lsearch -exact $clock_nets $net] >= 0) && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
# Clock buffers are barred, so that no new cell reads as part of the tree
set_dont_use [concat $dont_use sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_*]
estimate_parasitics -placement
repair_design -slew_margin $limit_margin -cap_margin $limit_margin

# Setup of the new logic: sizes, pin swaps and rebuilt cones of the new
# cells, without buffering of the nets, which took the new cells past the
# 250 that the ECO may add (75 buffers for 0.7 ns) in an earlier trial.
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_last_gasp

# The new gates lengthen paths that the base had closed with little to
# spare, and sizes of the new cells alone do not win that back. The base's
# logic cells on the paths that still miss are then sized too, in rounds, as
# other paths come up: registers, SRAMs, the clock tree and every untouched
# net stay held, so nothing is buffered or moved there. A resized cell keeps
# its place unless it overlaps a neighbour, and the nets on its pins are
# rerouted.
proc sizable {inst {new_cells 0}} {
  if {!$new_cells && ![dict exists $::start_places [$inst getName]]} {
    return 0
  }
  if {![$inst isDoNotTouch]} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]
      || [regexp {__(clkbuf|clkinv|clkdlybuf|dlclkp|sdlclkp|conb|tap|decap|fill)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

set freed 0
foreach round {1 2 3} {
  set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 5 \
    -slack_max $eco_setup_margin]
  set count 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      if {[sizable $inst]} {
        $inst setDoNotTouch 0
        incr count
      }
    }
  }
  note "setup: round $round, [llength $ends] paths under [format %.2f $eco_setup_margin] ns, $count more cells of the base may be sized"
  if {$count == 0} {
    break
  }
  incr freed $count
  size_for_setup $eco_setup_margin
}
repair_timing -hold -hold_margin $hold_margin
foreach object $held {
  $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    dict set resized $name [dict get $start_masters $name]
    foreach iterm [$inst getITerms] {
      touch_net [$iterm getNet]
    }
  }
}
note "setup: [dict size $resized] cells of the base resized"
legalize_new_cells

# Chain lengths of the base, and the one that grew
set place_log [open $base_dir/logs/2_place.log]
set lengths {}
while {[gets $place_log line] >= 0} {
  if {[regexp {^scan: (\d+) chains, lengths ([\d ]+)$} $line -> count lengths]} {
    break
  }
}
close $place_log
if {$lengths eq ""} {
  error "no chain lengths in $base_dir/logs/2_place.log"
}
foreach {name chain} [array get chain_of] {
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  note "scan: chain $chain grows to [lindex $lengths $chain] flops"
}
note "scan: [llength $lengths] chains, lengths $lengths"
save_stage eco_2_place

# Routing
# Wires of every net whose pins changed are removed, so that global routing
# gives them new guides and detailed routing routes them alone.
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]]} {
    dict set touched [$net getName] 1
  }
}
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
note "routing: $rerouted nets with changed pins rerouted"
save_stage eco_3_groute

detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
save_stage eco_4_route

# Slew and load limits on the routed ECO. A new load at the end of a long
# wire can take a base net over the SDC's slew limit (sign-off read 1.004 ns
# against 1.0 on one such net). Only the nets that the ECO changed, and the
# logic cells that drive them, are left free: where a limit is within the
# margin, the driver gets a larger size or the net a buffer, and the nets
# on every changed cell are routed again. Everything else stays held.
proc repair_limits {label} {
  extract_parasitics -for_timing -ext_model_file $::extraction_rules(ss)
  set held {}
  foreach inst [$::block getInsts] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set free_nets {}
  foreach net [$::block getNets] {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
      if {[dict exists $::touched [$net getName]] && ![$net isSpecial]
          && [$net getSigType] ne "CLOCK"} {
        lappend free_nets $net
      }
    }
  }
  set before [dict create]
  foreach net $free_nets {
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {![dict exists $before [$inst getName]] && [sizable $inst 1]} {
          $inst setDoNotTouch 0
          dict set before [$inst getName] [[$inst getMaster] getName]
        }
      }
    }
  }
  set names_before [dict create]
  foreach inst [$::block getInsts] {
    dict set names_before [$inst getName] 1
  }
  note "$label: [llength $free_nets] changed nets and [dict size $before] drivers free, margin $::eco_limit_margin %"
  global_route -start_incremental
  repair_design -slew_margin $::eco_limit_margin -cap_margin $::eco_limit_margin
  foreach object $held {
    $object setDoNotTouch 0
  }
  set changed {}
  foreach name [dict keys $before] {
    set inst [$::block findInst $name]
    if {[[$inst getMaster] getName] ne [dict get $before $name]} {
      lappend changed $inst
      if {[dict exists $::start_places $name]} {
        dict set ::resized $name [dict get $::start_masters $name]
      }
    }
  }
  set buffers 0
  foreach inst [$::block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
      lappend changed $inst
      incr buffers
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      touch_net $net
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  note "$label: [expr {[llength $changed] - $buffers}] cells resized, $buffers buffers added"
  legalize_new_cells
  global_route -end_incremental
  if {[llength $changed] > 0} {
    detailed_route -output_drc $::build_dir/reports/eco_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
  }
}

proc limit_misses {} {
  extract_parasitics -for_timing -ext_model_file $::extraction_rules(ss)
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

repair_limits "routed limits"

# Setup on the routed ECO: the wires as extracted at ss, the same sizing of
# the cells on the paths that miss (new cells too, now), and the nets on
# their pins routed again. Placement estimates read long wires up to 0.5 ns
# short here.
foreach round {1 2} {
  extract_parasitics -for_timing -ext_model_file $extraction_rules(ss)
  set worst [sta::worst_slack -max]
  note "routed setup: round $round, worst slack [format %.3f $worst] ns at ss"
  if {$worst >= $eco_setup_margin} {
    break
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set before [dict create]
  set count 0
  foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 5 \
      -slack_max $eco_setup_margin] {
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $before [$inst getName]]} {
        continue
      }
      set name [$inst getName]
      if {[sizable $inst 1]} {
        $inst setDoNotTouch 0
        dict set before $name [[$inst getMaster] getName]
        incr count
      }
    }
  }
  note "routed setup: round $round, $count cells on the paths that miss may be sized"
  global_route -start_incremental
  size_for_setup $eco_setup_margin
  foreach object $held {
    $object setDoNotTouch 0
  }
  set changed 0
  foreach name [dict keys $before] {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne [dict get $before $name]} {
      incr changed
      if {[dict exists $start_places $name]} {
        dict set resized $name [dict get $start_masters $name]
      }
      foreach iterm [$inst getITerms] {
        touch_net [$iterm getNet]
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  note "routed setup: round $round, $changed cells resized"
  legalize_new_cells
  global_route -end_incremental
  if {$changed == 0} {
    break
  }
  detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
}
# The sizing for setup can load a driver again: a last round of the
# limits where any are still missed, and the misses that remain reported
if {[limit_misses] > 0} {
  repair_limits "last routed limits"
}
set misses [limit_misses]
report_check_types -max_slew -max_capacitance -violators -corner ss > $build_dir/reports/eco_limits.rpt
note "routed limits: $misses slew and load misses at ss, worst setup slack [format %.3f [sta::worst_slack -max]] ns"
save_stage eco_5_timing

# Fill and hand-off files
filler_placement $fill_cells
global_connect
check_placement
check_power_grid -net $power_net
check_power_grid -net $ground_net

# Cells added, removed and moved, fill aside
set moved 0
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    if {![string match *__fill_* [[$inst getMaster] getName]]} {
      lappend added $inst
    }
  } elseif {[dict get $start_places $name] ne [$inst getLocation]} {
    incr moved
  }
}
# A cell that a later round sized back to its base master counts as
# unchanged, as sign-off counts it
set resized_back 0
foreach name [dict keys $resized] {
  if {[[[$block findInst $name] getMaster] getName] eq [dict get $resized $name]} {
    dict unset resized $name
    incr resized_back
  }
}
note "cells: [llength $added] added, [llength $removed_names] removed, $moved moved, [dict size $resized] resized ($resized_back sized back to the base's master)"
note "added:"
foreach inst $added {
  lassign [$inst getLocation] x y
  note [format "  %-28s %-28s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
note "removed:"
foreach item $removed_names {
  note "  $item"
}
note "resized:"
foreach name [lsort [dict keys $resized]] {
  note [format "  %-40s %-28s %s" $name [dict get $resized $name] [[[$block findInst $name] getMaster] getName]]
}
close $report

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
report_checks -path_delay max -corner ss -group_path_count 10 -format end
report_checks -path_delay min -corner ff -group_path_count 10 -format end

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
file copy -force $build_dir/final_ss.spef $build_dir/final.spef
