# Insertion delay, skew and slew of each clock at one corner, SRAM clock pins included
#   openroad -no_init -exit scripts/clock_report.tcl with DEF, SDC, CORNER (ss, tt or ff)
#   and FLOW_BUILD; ROUTED=1 extracts the wires, SPEF reads them instead

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $corner_lib($::env(CORNER))
read_liberty $sram_lib
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules($::env(CORNER))
  # The timer sees extracted wires only through a SPEF file
  set spef_file $build_dir/reports/clock_$::env(CORNER).spef
  write_spef $spef_file
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# Clock pins of the registers and SRAMs that a clock reaches
proc clock_sinks {clock} {
  return [all_registers -clock [get_clocks $clock] -clock_pins]
}

# Arrivals are rising edges, latest for the launch and earliest for the
# capture, derates included, so the skew is the global one with OCV. The
# cost of OCV is the mean gap between a pin's late and early arrival: what
# the derates take from a path whose launch and capture share only the root.
puts [format "clock insertion delay and skew at %s (ns)" $::env(CORNER)]
puts [format "%-10s %-8s %6s %8s %8s %8s %8s" clock sinks count earliest latest skew ocv]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set groups [dict create registers {} srams {}]
  foreach pin [clock_sinks $clock] {
    set cell [get_cells -of_objects $pin]
    set kind [expr {[get_property $cell ref_name] eq $sram_master ? "srams" : "registers"}]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      continue
    }
    dict lappend groups $kind [list [get_full_name $pin] $early $late]
  }
  set all {}
  foreach kind {registers srams} {
    set rows [dict get $groups $kind]
    if {![llength $rows]} {
      continue
    }
    lappend all {*}$rows
    set earliest [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
    set latest [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
    set ocv [expr {[tcl::mathop::+ {*}[lmap row $rows {expr {[lindex $row 2] - [lindex $row 1]}}]] / [llength $rows]}]
    puts [format "%-10s %-8s %6d %8.3f %8.3f %8.3f %8.3f" $clock $kind [llength $rows] $earliest $latest [expr {$latest - $earliest}] $ocv]
  }
  if {[llength $all]} {
    set earliest [tcl::mathfunc::min {*}[lmap row $all {lindex $row 1}]]
    set latest [tcl::mathfunc::max {*}[lmap row $all {lindex $row 2}]]
    set ocv [expr {[tcl::mathop::+ {*}[lmap row $all {expr {[lindex $row 2] - [lindex $row 1]}}]] / [llength $all]}]
    puts [format "%-10s %-8s %6d %8.3f %8.3f %8.3f %8.3f" $clock all [llength $all] $earliest $latest [expr {$latest - $earliest}] $ocv]
  }
  foreach row [lsort -index 0 [dict get $groups srams]] {
    puts [format "  %-40s %8.3f %8.3f" {*}$row]
  }
}
# Clock slew at the register and SRAM clock pins, against the 150 ps that
# sign-off allows at tt
set slew_limit 0.150
puts [format "clock slew at %s (ns)" $::env(CORNER)]
puts [format "%-10s %6s %8s %8s %8s  %s" clock pins worst "> 0.120" "> $slew_limit" "worst pin"]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set worst 0.0
  set worst_pin ""
  set over_aim 0
  set over_limit 0
  set count 0
  foreach pin [clock_sinks $clock] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    incr count
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > 0.120} {
      incr over_aim
    }
    if {$slew > $slew_limit} {
      incr over_limit
    }
  }
  puts [format "%-10s %6d %8.3f %8d %8d  %s" $clock $count $worst $over_aim $over_limit $worst_pin]
}

# Clock gates against the registers that no gate reaches
source flow/scan.tcl
puts [format "gated branches of clk at %s (ns): latest rising arrival" $::env(CORNER)]
puts [format "%-64s %6s %8s %8s %8s" branch pins earliest mean latest]
set branches [dict create]
foreach pin [clock_sinks clk] {
  set arrival [get_property $pin arrival_max_rise]
  set iterm [sta::sta_to_db_pin $pin]
  if {$arrival eq "" || $iterm eq "NULL"} {
    continue
  }
  dict lappend branches [string map {\\ ""} [clock_branch [$iterm getNet]]] $arrival
}
foreach branch [lsort [dict keys $branches]] {
  set arrivals [dict get $branches $branch]
  puts [format "%-64s %6d %8.3f %8.3f %8.3f" $branch [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}
exit 0
