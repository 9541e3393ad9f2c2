# Insertion delay and skew of each clock at one corner, SRAM clock pins included
#   openroad -no_init -exit scripts/clock_report.tcl with DEF, SDC, CORNER (ss or ff)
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
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Clock pins of the registers and SRAMs that a clock reaches
proc clock_sinks {clock} {
  return [all_registers -clock [get_clocks $clock] -clock_pins]
}

# Arrivals are rising edges, latest for the launch and earliest for the
# capture, derates included, so the skew is the global one with OCV
puts [format "clock insertion delay and skew at %s (ns)" $::env(CORNER)]
puts [format "%-10s %-8s %6s %8s %8s %8s" clock sinks count earliest latest skew]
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
    puts [format "%-10s %-8s %6d %8.3f %8.3f %8.3f" $clock $kind [llength $rows] $earliest $latest [expr {$latest - $earliest}]]
  }
  if {[llength $all]} {
    set earliest [tcl::mathfunc::min {*}[lmap row $all {lindex $row 1}]]
    set latest [tcl::mathfunc::max {*}[lmap row $all {lindex $row 2}]]
    puts [format "%-10s %-8s %6d %8.3f %8.3f %8.3f" $clock all [llength $all] $earliest $latest [expr {$latest - $earliest}]]
  }
  foreach row [lsort -index 0 [dict get $groups srams]] {
    puts [format "  %-40s %8.3f %8.3f" {*}$row]
  }
}
exit 0
