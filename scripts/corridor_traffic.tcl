# Through traffic of the corridors: nets that cross the middle of column A,
# B or C, by corridor and by the units at their ends

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_((map|queue)_ram_[0-9a-z]+)} [$inst getName] -> role]} {
    set macro($role) [$inst getBBox]
  }
}
set cut(A) [expr {([$macro(map_ram_0) xMin] + [$macro(map_ram_0) xMax]) / 2}]
set cut(B) [expr {([$macro(map_ram_4) xMin] + [$macro(map_ram_4) xMax]) / 2}]
set span(A) [list [$macro(map_ram_0) xMin] [$macro(map_ram_0) xMax]]
set span(B) [list [$macro(map_ram_4) xMin] [$macro(map_ram_4) xMax]]
set cut(C) [expr {([$macro(queue_ram_1) xMin] + [$macro(queue_ram_1) xMax]) / 2}]
set span(C) [list [$macro(queue_ram_1) xMin] [$macro(queue_ram_1) xMax]]
set row_edges {}
foreach role {map_ram_0 map_ram_1 map_ram_2 map_ram_3} {
  lappend row_edges [$macro($role) yMin] [$macro($role) yMax]
}
set corridors {south_binning search_1_2 middle_binning search_3_4 north_binning}

proc corridor_of {y} {
  global row_edges corridors
  set index 0
  foreach {bottom top} $row_edges {
    if {$y < $bottom} {
      return [lindex $corridors $index]
    }
    incr index
  }
  return [lindex $corridors end]
}

# Unit of an instance: two levels of its path, plane and queue indices kept
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(u_map_frontend\.g_plane\[\d\]\.u_\w+|u_map_frontend\.g_ingress\[\d\]|u_road_search\.g_plane\[\d\]|u_road_search\.g_queue\[\d\]|u_\w+\.u_\w+|u_\w+)} $name -> unit]} {
    return $unit
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Source unit: back through buffers to the driving cell, and one gate further
# for a cell without a unit name
proc source_unit {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port [regsub {\[.*} [$bterm getName] {}]"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    set unit [unit_of [$inst getName]]
    if {$unit ne ""} {
      return $unit
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    if {[is_buffer $inst]} {
      set net [lindex $inputs 0]
      continue
    }
    foreach input $inputs {
      set before [driver_of $input]
      if {$before ne "" && [set unit [unit_of [[$before getInst] getName]]] ne ""} {
        return $unit
      }
    }
    return "unnamed"
  }
  return "unnamed"
}

# Sink units: forward through buffers, and one gate further
proc sink_units {net} {
  set units {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      lappend units "port [regsub {\[.*} [$bterm getName] {}]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set unit [unit_of [$inst getName]]
      if {$unit ne ""} {
        lappend units $unit
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        if {[is_buffer $inst]} {
          lappend queue [$output getNet]
        } else {
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [set unit [unit_of [[$load getInst] getName]]] ne ""} {
              lappend units $unit
            }
          }
        }
      }
    }
  }
  return [lsort -unique $units]
}

proc center_x {iterm} {
  set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# x of the cells at the ends of a buffered wire: its driver and its loads
# other than buffers
proc chain_ends {net} {
  set xs {}
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $start]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set start [[lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  foreach bterm [$start getBTerms] {
    lappend xs [[$bterm getBBox] xMin]
  }
  if {$driver ne ""} {
    lappend xs [center_x $driver]
  }
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$current getBTerms] {
      lappend xs [[$bterm getBBox] xMin]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_buffer [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend xs [center_x $iterm]
      }
    }
  }
  return $xs
}

set traffic [dict create]
set totals [dict create]
set through [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  foreach column {A B C} {
    if {$x0 >= $cut($column) || $x1 <= $cut($column)} {
      continue
    }
    set corridor [corridor_of [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    if {[$net getSigType] eq "CLOCK" || [regexp {^clknet} [$net getName]]} {
      set key clock
    } else {
      set sinks [sink_units $net]
      if {[llength $sinks] > 3} {
        set sinks [concat [lrange $sinks 0 2] "and [expr {[llength $sinks] - 3}] more"]
      }
      set key "[source_unit $net] -> [join $sinks {, }]"
    }
    dict incr totals "$column $corridor"
    # Through wires leave the column at one end at least, counted between
    # the cells at the ends of their buffer chains
    lassign $span($column) left right
    set ends [chain_ends $net]
    if {[tcl::mathfunc::min {*}$ends] < $left || [tcl::mathfunc::max {*}$ends] > $right} {
      dict incr through "$column $corridor"
    }
    dict incr traffic "$column $corridor: $key"
  }
}

proc count {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}
puts "nets across the middle of each column, by corridor, all and through:"
foreach corridor $corridors {
  puts [format "  %-16s A %5d %5d   B %5d %5d   C %5d %5d" $corridor \
    [count $totals "A $corridor"] [count $through "A $corridor"] [count $totals "B $corridor"] [count $through "B $corridor"] \
    [count $totals "C $corridor"] [count $through "C $corridor"]]
}
set limit [expr {[info exists ::env(TRAFFIC_MIN)] ? $::env(TRAFFIC_MIN) : 8}]
puts "groups of at least $limit nets:"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $traffic] {
  if {$count >= $limit} {
    puts [format "  %5d  %s" $count $key]
  }
}
exit 0
