# Detailed routing, then repair of limits and timing on the extracted wires

source [file join [file dirname [info script]] common.tcl]

load_stage 4_groute 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4]

detailed_route -output_drc $build_dir/reports/route_drc.rpt {*}$route_args

# Pins of a net with their places, to find the nets that a repair touched
proc pin_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    lappend places "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
  }
  return [lsort $places]
}

# Slew and load repair on the extracted wires at ss, and the touched nets
# routed again. Their old wires are removed first, because the router keeps
# the wires of a net that it takes for finished, and a split net would keep
# its far branch.
proc repair_routed_limits {round} {
  global extraction_rules limit_margin build_dir route_args
  set block [ord::get_db_block]
  extract_parasitics -for_timing -ext_model_file $extraction_rules(ss)
  report_check_types -max_slew -max_capacitance -violators -corner ss > $build_dir/reports/limits_routed_$round.rpt

  set before [dict create]
  foreach net [$block getNets] {
    dict set before [$net getName] [pin_places $net]
  }
  global_route -start_incremental
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin
  detailed_placement
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [pin_places $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "limit repair $round: $touched nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/route_drc_$round.rpt {*}$route_args
}

repair_routed_limits 1

# Timing repair on the extracted wires, each round routed again on met1 to met4
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $extraction_rules(ss)] \
  -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] \
  -route_args $route_args

repair_routed_limits 2

extract_parasitics -for_timing -ext_model_file $extraction_rules(ss)
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -violators -corner ss > $build_dir/reports/limits_routed_final.rpt
check_wiring
drt::check_drc -output_file $build_dir/reports/route_drc_final.rpt

save_stage 5_route
