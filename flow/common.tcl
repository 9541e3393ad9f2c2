# Loading and saving between layout stages

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

proc read_corners {} {
  global corners corner_lib sram_lib sram_lib_relaxed sram_pins_late
  set view $sram_lib
  if {$sram_pins_late && [info exists ::before_fix] && $::before_fix} {
    set view $sram_lib_relaxed
  }
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $corner_lib($corner)
    read_liberty -corner $corner $view
  }
}

# The SDC reads ::clock_tree_built to time ports against the built tree.
# The flow frees scan_en and test_mode, which the functional constraints
# hold at 0, so that the shift paths are timed and get hold repair too.
proc read_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports {scan_en test_mode}]
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Plane of a cell of the plane logic (the units of plane_units and the glue
# of the map SRAM wrappers), or an empty string
proc plane_of {name} {
  global plane_units
  set name [string map {\\ ""} $name]
  if {[regexp {^u_map_frontend\.g_plane\[(\d)\]\.u_(\w+)\.} $name -> plane unit] && $unit in $plane_units} {
    return $plane
  }
  if {[regexp {^u_map_ram_(\d)\.} $name -> plane] && ![regexp {u_macro$} $name]} {
    return $plane
  }
  return ""
}

# The platform script gives the vias and li1, the settings the metal layers
proc set_wire_values {} {
  global platform_dir corners layer_rc signal_wire_layer clock_wire_layer
  source $platform_dir/setRC.tcl
  foreach corner $corners {
    foreach {layer resistance capacitance} $layer_rc($corner) {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -corner $corner -signal -layer $signal_wire_layer
    set_wire_rc -corner $corner -clock -layer $clock_wire_layer
  }
}

proc load_stage {db_name tree_built} {
  global build_dir dont_use
  read_corners
  read_db $build_dir/$db_name.odb
  read_constraints $tree_built
  set_wire_values
  set_dont_use $dont_use
}

proc save_stage {db_name} {
  global build_dir
  write_db $build_dir/$db_name.odb
  write_def $build_dir/$db_name.def
}

# Worst setup slack at the slow corner by unit, two levels of instance names
proc report_unit_slack {{count 5000}} {
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [get_property $path_end endpoint]]
    set slash [string last / $pin]
    if {$slash < 0} {
      set unit ports
    } else {
      set levels [lrange [split [string range $pin 0 [expr {$slash - 1}]] .] 0 end-1]
      set unit [expr {[llength $levels] ? [join [lrange $levels 0 1] .] : "top"}]
    }
    set slack [get_property $path_end slack]
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
      dict set worst $unit $slack
    }
  }
  puts "unit slack at ss (ns):"
  foreach {unit slack} [lsort -stride 2 -index 1 -real $worst] {
    puts [format "  %-40s %8.3f" $unit $slack]
  }
}
