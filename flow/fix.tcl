# Timing ECO on the routed database: the last setup, hold, slew and load
# misses, each round routed again on met1 to met4 and extracted

source [file join [file dirname [info script]] common.tcl]

load_stage 5_route 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4]

# Buffers, inverters and tie cells whose outputs drive nothing: the scan
# stitching takes the RTL's ties off the scan_out ports and leaves the
# buffers that synthesis put between them, and the placement's repair then
# buffered their tie net across the die (layout run 14: a 2.4 mm net whose
# far end had a 1.25 ns slew in sign-off). They are taken out, with the nets
# that are left without loads, before the repair, also where a tree marked
# them to be kept: synthesis may buffer scan_en through an inverter pair that
# placement then repairs, and once the clock gates take their test enables
# from the planned tree's leaves, that branch drives nothing. The antenna
# repair's gate loads, whose outputs are open on purpose, stay.
proc remove_dangling_cells {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv|conb)_} $master]} {
        continue
      }
      # the antenna repair's gate loads have open outputs on purpose
      if {[string match antload* [$inst getName]]} {
        continue
      }
      set used 0
      set inputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            set used 1
          }
        } elseif {[$iterm isInputSignal]} {
          lappend inputs $net
        }
      }
      if {$used} {
        continue
      }
      $inst setDoNotTouch 0
      set kept {}
      foreach net $inputs {
        if {[$net isDoNotTouch]} {
          lappend kept $net
          $net setDoNotTouch 0
        }
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$iterm isOutputSignal]} {
          $net setDoNotTouch 0
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      foreach net $inputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        } elseif {[lsearch -exact $kept $net] >= 0} {
          $net setDoNotTouch 1
        }
      }
      incr removed
      set changed 1
    }
  }
  puts "dangling cells removed: $removed"
}
remove_dangling_cells

# The routed repair keeps this much setup in hand, for the difference between
# the router's extraction and sign-off's: on layout run 14 the flow read
# +0.03 ns at the level-2 queue's count where sign-off read -0.09 ns.
if {![info exists fix_setup_margin]} {
  set fix_setup_margin 0.15
}
set setup_margin $fix_setup_margin

set hooks [file join [file dirname [info script]] .. tools hooks]

# Slew and load first. Nets that the router took round crowded places come
# to this stage far over their limits (release 1.4's first build: 128 pins,
# up to 2.26 ns at the level-2 queue SRAM's data pins), and repairing them
# only after the timing rounds cost that build 0.5 ns of setup that no later
# round could route back. Buffered here, they are timed in every round.
proc repair_limits {} {
  global final_limit_margin build_dir route_args extraction_rules
  extract_parasitics -for_timing -ext_model_file $extraction_rules(ss)
  repair_design -slew_margin $final_limit_margin -cap_margin $final_limit_margin
  detailed_placement
  check_placement
  detailed_route -output_drc $build_dir/reports/fix_drc.rpt {*}$route_args
}
repair_limits

source [file join $hooks routed_repair.tcl]

# Last slew and load misses: the repair above prices most nets quickly, and
# sign-off's extraction read 16 ps over the limit on a net that it passed.
# Nets within the margin of a limit get a larger driver or a buffer, and
# only their wires are routed again.
repair_limits

# The nets that this repair buffers are routed again, and a detour there can
# cost setup (layout outline trial at 5.50 mm2: +0.19 ns before it, -0.45 ns
# after, on a level-1 map read path). A last timing round takes that back
# where setup is missed.
extract_parasitics -for_timing -ext_model_file $extraction_rules(ss)
if {[sta::worst_slack -max] < 0.0} {
  source [file join $hooks routed_repair.tcl]
}

# Rings of wire
# The router can close a ring through a cell's pin, and its own check passes
# it: in release 1.5's first build, two mcons 0.18 um apart on one li1 pin of
# a set flop failed sign-off's DRC (ct.1_b). A net with a ring is routed
# again, and where the ring stays, the cell under it is mirrored in its row,
# on the same sites, so that the router reaches the pin from the other side.
proc reroute_nets {nets} {
  global build_dir route_args
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/fix_drc.rpt {*}$route_args
}

proc ring_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach ring $::wiring_rings {
    lappend nets [$block findNet [lindex $ring 0]]
  }
  return [lsort -unique $nets]
}

source [file join $hooks wiring_check.tcl]
if {[llength $::wiring_rings] > 0} {
  reroute_nets [ring_nets]
  source [file join $hooks wiring_check.tcl]
}
if {[llength $::wiring_rings] > 0} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set mirrored {}
  foreach ring $::wiring_rings {
    lassign $ring net_name layer x y
    set px [expr {round($x * $units)}]
    set py [expr {round($y * $units)}]
    foreach iterm [[$block findNet $net_name] getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
      set box [$inst getBBox]
      lassign [$inst getLocation] lx ly
      $inst setLocation [expr {$lx + $x0 - [$box xMin]}] [expr {$ly + $y0 - [$box yMin]}]
      puts "ring on $net_name: [$inst getName] mirrored to [$inst getOrient]"
      lappend mirrored $inst
    }
  }
  check_placement
  set nets {}
  foreach inst [lsort -unique $mirrored] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  reroute_nets [lsort -unique [concat $nets [ring_nets]]]
  source [file join $hooks wiring_check.tcl]
}
puts "wire rings left: [llength $::wiring_rings]"

# Markers that the last routing left, mended in place
source [file join $hooks route_mend.tcl]

extract_parasitics -for_timing -ext_model_file $extraction_rules(ss)
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_unit_slack
report_checks -path_delay max -corner ss -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -violators -corner ss > $build_dir/reports/limits_fixed.rpt
source [file join $hooks wiring_check.tcl]
drt::check_drc -output_file $build_dir/reports/route_drc_final.rpt

save_stage 5_fix
