# Class, unit and cause of every instance, and the nets behind them

source flow/settings.tcl
suppress_message ORD 2011

# Design: a database, a DEF or a Verilog netlist
set design_file $::env(INPUT)
if {![file isfile $design_file]} {
  error "$design_file is missing"
}
if {[string match *.odb $design_file]} {
  read_db $design_file
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  if {[string match *.def $design_file]} {
    read_def $design_file
  } else {
    read_verilog $design_file
    link_design $design
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layout [expr {![string match *.v $design_file]}]

# Units by instance name, first match wins
set units {
  hit_ingress {^u_map_frontend\.g_ingress\[\d+\]\.}
  binner {^u_map_frontend\.g_plane\[\d+\]\.u_binner\.}
  level0_map {^u_map_frontend\.g_plane\[\d+\]\.u_level0\.}
  level1_map {^u_map_frontend\.g_plane\[\d+\]\.u_level1\.}
  map_ram_glue {^u_map_ram_\d+\.}
  event_sync {^u_map_frontend\.u_event_sync\.}
  buffer_ctrl {^u_map_frontend\.u_buffer_ctrl\.}
  seed_lanes {^u_road_search\.u_seed_lanes\.}
  seed_serializer {^u_road_search\.u_seed_serializer\.}
  level1_engine {^u_road_search\.u_level1\.}
  level2_engine {^u_road_search\.u_level2\.}
  level3_engine {^u_road_search\.u_level3\.}
  read_slice {^u_road_search\.g_plane\[\d+\]\.u_slice\.}
  arbiter {^u_road_search\.u_arbiter\.}
  queue {^u_road_search\.g_queue\[\d+\]\.}
  queue_ram_glue {^u_queue_ram_\w+\.}
  output {^u_road_search\.u_output\.}
  csr {^u_csr\.}
  csr_crossing {^u_csr_crossing\.}
  axi_slave {^u_axi_slave\.}
  top_level {^_\d+_$}
}

# Kinds by master, first match wins
set kinds {
  sram {^sky130_sram_}
  physical {__(tapvpwrvgnd|tap|fill|decap|lpflow_decapkapwr)_}
  clock_gate {__s?dlclkp_}
  buffer {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate\w+|dlymetal\w+)_}
  flop {__(df|sdf|sedf|edf|dl)}
  tie {__conb_}
  diode {__diode_}
}

# Causes of cells that the layout added, by name, first match wins
set causes {
  antenna_diode {^ANTENNA_\d+$}
  timing_buffer {^rebuffer\d+$}
  repair_remap {^remap\d+$}
  slew_repair {^(load_slew|max_cap|wire)\d+$}
  fanout_split {^cluster_buffer_\d+$}
  port_buffer {^(input|output)\d+$}
  hold {^hold\d+$}
  clock_tree {^(clkbuf_leaf_|clkbuf_own|clkbuf_|clkinv|clkload)}
  antenna_buffer {^(antload|antbuf)\d+$}
  scan_stitch {^scan_out_buffer_\d+$}
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc first_match {table name} {
  foreach {key pattern} $table {
    if {[regexp $pattern $name]} {
      return $key
    }
  }
  return ""
}

# Instances
set names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lappend names $name
  set master [[$inst getMaster] getName]
  set master_of($name) $master
  if {![info exists kind_of_master($master)]} {
    set master_area($master) [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    set master_kind [first_match $kinds $master]
    set kind_of_master($master) [expr {$master_kind eq "" ? "logic" : $master_kind}]
  }
  set kind($name) $kind_of_master($master)
  set added($name) [expr {$layout && ([$inst getSourceType] eq "TIMING" ||
    (![string match u_* $name] && ![regexp {^_\d+_$} $name]))}]
  set inputs($name) {}
  set outputs($name) {}
  set area($name) $master_area($master)
  set place($name) {"" ""}
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    set place($name) [list [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
      [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
  }
}

# Nets: a driver (a cell, a port or none) and the loads, supplies left out
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  lappend nets $name
  set loads($name) {}
  set pins($name) 0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [[$iterm getInst] getName]
    set pin [$mterm getName]
    incr pins($name)
    if {[$mterm getIoType] eq "OUTPUT"} {
      set driver($name) [list cell $inst]
      lappend outputs($inst) [list $pin $name]
    } else {
      lappend loads($name) [list cell $inst $pin]
      lappend inputs($inst) [list $pin $name]
    }
  }
  foreach bterm [$net getBTerms] {
    incr pins($name)
    if {[$bterm getIoType] eq "INPUT"} {
      set driver($name) [list port [$bterm getName]]
    } else {
      lappend loads($name) [list port [$bterm getName]]
    }
  }
}
foreach name $names {
  set inputs($name) [lsort -index 0 [lsort -index 1 $inputs($name)]]
}

# Clock nets from the clock ports through buffers and clock gates, with the
# level of each cell on them and whether a clock gate lies behind it
set pending {}
foreach port {clk axi_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    set net [[$bterm getNet] getName]
    set clock_level($net) 0
    set gated($net) 0
    lappend pending $net
  }
}
while {[llength $pending]} {
  set next {}
  foreach net $pending {
    foreach load $loads($net) {
      lassign $load type cell pin
      if {$type ne "cell" || [info exists level($cell)]} {
        continue
      }
      set through_gate [expr {$kind($cell) eq "clock_gate" && $pin eq "CLK"}]
      if {$kind($cell) ne "buffer" && !$through_gate} {
        continue
      }
      set level($cell) [expr {$clock_level($net) + 1}]
      foreach output $outputs($cell) {
        set out [lindex $output 1]
        set clock_level($out) $level($cell)
        set gated($out) [expr {$through_gate || $gated($net)}]
        lappend next $out
      }
    }
  }
  set pending $next
}

proc on_clock {cell} {
  global inputs clock_level
  foreach input $inputs($cell) {
    if {[info exists clock_level([lindex $input 1])]} {
      return 1
    }
  }
  return 0
}

proc added_buffer {cell} {
  global added kind
  return [expr {$added($cell) && $kind($cell) eq "buffer"}]
}

# Root of a net back through the buffers that the layout added
proc root {net} {
  global root_of driver inputs
  set path {}
  while {![info exists root_of($net)]} {
    if {![info exists driver($net)] || [lindex $driver($net) 0] eq "port" || ![added_buffer [lindex $driver($net) 1]]} {
      set root_of($net) $net
      break
    }
    lappend path $net
    set cell [lindex $driver($net) 1]
    if {[llength $inputs($cell)] != 1} {
      error "buffer [plain $cell] has [llength $inputs($cell)] connected inputs"
    }
    set net [lindex $inputs($cell) 0 1]
    if {$net in $path} {
      error "loop of added buffers through net [plain $net]"
    }
  }
  foreach step $path {
    set root_of($step) $root_of($net)
  }
  return $root_of($net)
}

proc driver_unit {net} {
  global driver
  if {![info exists driver($net)]} {
    return other
  }
  lassign $driver($net) type owner
  return [expr {$type eq "port" ? "ports" : [unit_of $owner]}]
}

# Unit of a cell: by name, or for an added cell the unit that most of its
# inputs' root drivers belong to, or without inputs most of its loads
proc unit_of {cell {depth 0}} {
  global added units unit_memo inputs outputs
  if {!$added($cell)} {
    if {![info exists unit_memo($cell)]} {
      set unit [first_match $units [plain $cell]]
      set unit_memo($cell) [list [expr {$unit eq "" ? "other" : $unit}] ""]
    }
    return [lindex $unit_memo($cell) 0]
  }
  if {[info exists unit_memo($cell)]} {
    return [lindex $unit_memo($cell) 0]
  }
  if {$depth > 200} {
    error "attribution of [plain $cell] does not end"
  }
  set votes [dict create]
  set first [dict create]
  if {[llength $inputs($cell)]} {
    foreach input $inputs($cell) {
      set root_net [root [lindex $input 1]]
      set unit [driver_unit_from $root_net $depth]
      dict incr votes $unit
      if {![dict exists $first $unit]} {
        dict set first $unit $root_net
      }
    }
  } else {
    foreach output $outputs($cell) {
      set net [lindex $output 1]
      dict set first "" $net
      dict for {unit count} [lindex [downstream $net] 0] {
        dict incr votes $unit $count
      }
    }
  }
  set best other
  set best_votes 0
  dict for {unit count} $votes {
    if {$count > $best_votes} {
      set best $unit
      set best_votes $count
    }
  }
  if {[llength $inputs($cell)]} {
    set unit_memo($cell) [list $best [dict get $first $best]]
  } else {
    set unit_memo($cell) [list $best [expr {[dict exists $first ""] ? [dict get $first ""] : ""}]]
  }
  return $best
}

proc driver_unit_from {root_net depth} {
  global driver added
  if {[info exists driver($root_net)] && [lindex $driver($root_net) 0] eq "cell" && $added([lindex $driver($root_net) 1])} {
    return [unit_of [lindex $driver($root_net) 1] [expr {$depth + 1}]]
  }
  return [driver_unit $root_net]
}

# Root followed on through added logic to the synthesized source it was attributed to
proc origin {net} {
  global driver added unit_memo
  set root_net [root $net]
  set seen {}
  while {[info exists driver($root_net)] && [lindex $driver($root_net) 0] eq "cell" && $added([lindex $driver($root_net) 1])} {
    set cell [lindex $driver($root_net) 1]
    if {$cell in $seen} {
      break
    }
    lappend seen $cell
    unit_of $cell
    set next [lindex $unit_memo($cell) 1]
    if {$next eq "" || $next eq $root_net} {
      break
    }
    set root_net [root $next]
  }
  return $root_net
}

# Loads below a net through added buffers: units and the count of synthesized loads
proc downstream {net} {
  global downstream_memo loads outputs kind added
  if {[info exists downstream_memo($net)]} {
    return $downstream_memo($net)
  }
  set found [dict create]
  set count 0
  foreach load $loads($net) {
    lassign $load type cell
    if {$type eq "port"} {
      dict incr found ports
      incr count
    } elseif {[added_buffer $cell]} {
      foreach output $outputs($cell) {
        lassign [downstream [lindex $output 1]] below below_count
        dict for {unit number} $below {
          dict incr found $unit $number
        }
        incr count $below_count
      }
    } elseif {$kind($cell) ne "diode"} {
      dict incr found [unit_of $cell]
      if {!$added($cell)} {
        incr count
      }
    }
  }
  set downstream_memo($net) [list $found $count]
  return $downstream_memo($net)
}

# Synchronized resets: the synchronizer flops' outputs, and cells that take
# both those and a reset port, such as the test-mode bypass
foreach name $names {
  if {!$added($name) && [regexp {(^|\.)u_\w*reset\.} [plain $name]]} {
    foreach output $outputs($name) {
      set reset_net([lindex $output 1]) 1
    }
  }
}
set bypass_nets {}
foreach name $names {
  if {$added($name) || $kind($name) in {physical sram}} {
    continue
  }
  set from_synchronizer 0
  set from_port 0
  foreach input $inputs($name) {
    set root_net [root [lindex $input 1]]
    if {[info exists reset_net($root_net)]} {
      set from_synchronizer 1
    }
    if {[info exists driver($root_net)] && [lindex $driver($root_net) 0] eq "port" &&
        [regexp {(^|[^a-z])(rst|reset)} [string tolower [lindex $driver($root_net) 1]]]} {
      set from_port 1
    }
  }
  if {$from_synchronizer && $from_port} {
    foreach output $outputs($name) {
      lappend bypass_nets [lindex $output 1]
    }
  }
}
foreach net $bypass_nets {
  set reset_net($net) 1
}

# Class of the net that a root net feeds
proc net_class {root_net} {
  global net_class_memo driver clock_level reset_net
  if {[info exists net_class_memo($root_net)]} {
    return $net_class_memo($root_net)
  }
  set source_net [origin $root_net]
  set source {}
  if {[info exists driver($source_net)]} {
    set source $driver($source_net)
  }
  set names [list [string tolower [plain $root_net]] [string tolower [plain $source_net]]]
  if {[llength $source]} {
    lappend names [string tolower [plain [lindex $source 1]]]
  }
  set class ordinary
  if {[info exists clock_level($root_net)] || [info exists clock_level($source_net)]} {
    set class clock
  } elseif {[lsearch -regexp $names {(^|[^a-z])(rst|reset)}] >= 0 || [info exists reset_net($root_net)] ||
            [info exists reset_net($source_net)]} {
    set class reset
  } elseif {$source eq {port scan_en}} {
    set class scan_enable
  } elseif {$source eq {port test_mode}} {
    set class test_mode
  } else {
    foreach name $names {
      if {[regexp {g_plane\[\d+\]\.u_level[01]\.|u_buffer_ctrl\.} $name] &&
          [regexp {clear|clr|sel} [lindex [split $name .] end]]} {
        set class map_control
        break
      }
    }
  }
  if {$class eq "ordinary"} {
    lassign [downstream $root_net] load_units loads
    if {[lindex $source 0] eq "cell" && [unit_of [lindex $source 1]] eq "level0_map" &&
        ([dict exists $load_units seed_lanes] || [dict exists $load_units seed_serializer])} {
      set class level0_bits
    } elseif {$loads >= 200} {
      set class high_fanout
    }
  }
  set net_class_memo($root_net) $class
  return $class
}

# Instance table. x and y give the cell's centre, and net is the root net
# that an added cell is counted to or that a buffer serves.
set table [open $::env(INSTANCES) w]
puts $table [join {name master area_um2 x_um y_um unit class cause level net} \t]
foreach name $names {
  set kind_name $kind($name)
  set class $kind_name
  set served ""
  switch $kind_name {
    diode {
      set class physical
    }
    flop {
      set class flop_free
      foreach input $inputs($name) {
        set net [lindex $input 1]
        if {[info exists gated($net)] && $gated($net)} {
          set class flop_gated
        }
      }
    }
    buffer {
      if {[llength $inputs($name)]} {
        set served [root [lindex $inputs($name) 0 1]]
      }
      if {[on_clock $name]} {
        set class clock_buffer
      } else {
        set class [expr {$served eq "" ? "buffer_ordinary" : "buffer_[net_class $served]"}]
      }
    }
  }
  set unit [unit_of $name]
  if {$kind_name eq "physical"} {
    set cause physical
  } elseif {$added($name)} {
    set served [lindex $unit_memo($name) 1]
    if {[on_clock $name] && $kind_name ne "diode"} {
      set cause clock_tree
    } else {
      set cause [first_match $causes $name]
      if {$cause eq ""} {
        set cause [expr {$kind_name eq "tie" ? "tie" : "other"}]
      }
    }
  } else {
    set cause synthesis
  }
  set cell_level [expr {[info exists level($name)] ? $level($name) : ""}]
  puts $table [join [list [plain $name] $master_of($name) $area($name) {*}$place($name) $unit $class $cause \
    $cell_level [plain $served]] \t]
}
close $table

# Net table: driver and its unit, root and source, the root's class, and
# the units of the loads below the net through added buffers
if {[info exists ::env(NETS)]} {
  set table [open $::env(NETS) w]
  puts $table [join {net driver unit root source class clock pins loads load_units} \t]
  foreach net $nets {
    set driver_name ""
    if {[info exists driver($net)]} {
      set driver_name [lindex $driver($net) 1]
    }
    set root_net [root $net]
    set source_net [origin $root_net]
    set source_name ""
    if {[info exists driver($source_net)]} {
      set source_name [lindex $driver($source_net) 1]
    }
    set clock [expr {[info exists clock_level($net)] ||
      ($driver_name ne "" && [lindex $driver($net) 0] eq "cell" && $kind($driver_name) eq "clock_gate")}]
    lassign [downstream $net] load_units load_count
    set unit_list {}
    dict for {unit count} $load_units {
      lappend unit_list $unit:$count
    }
    puts $table [join [list [plain $net] [plain $driver_name] [driver_unit $net] [plain $root_net] [plain $source_name] \
      [net_class $root_net] $clock $pins($net) $load_count [join $unit_list ,]] \t]
  }
  close $table
}

# Layout summary: each library master's area, and the routing tracks across the die
if {[info exists ::env(SUMMARY)]} {
  set table [open $::env(SUMMARY) w]
  puts $table [join [list input $design_file] \t]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      puts $table [join [list master [$master getName] [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]] \t]
    }
  }
  if {$layout} {
    set die [$block getDieArea]
    foreach grid [$block getTrackGrids] {
      set layer [$grid getTechLayer]
      set direction [$layer getDirection]
      if {$direction eq "HORIZONTAL"} {
        set tracks [llength [$grid getGridY]]
        set span [expr {[$die dx] / double($dbu)}]
      } else {
        set tracks [llength [$grid getGridX]]
        set span [expr {[$die dy] / double($dbu)}]
      }
      puts $table [join [list track [$layer getName] [string tolower $direction] $tracks $span] \t]
    }
  }
  close $table
}
