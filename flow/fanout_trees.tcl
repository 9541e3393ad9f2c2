# Planned buffer trees for the scan enable, the test mode and the core reset

# Buffer at (x, y) in database units, driven by input_net, with a new net of
# its own name on its output
proc add_tree_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Points {x y item} cut across their longer side into groups of at most
# max_count points within a half perimeter of max_span. Too many points are
# cut into groups of about the same size, too wide a group at its largest gap.
proc split_points {points max_count max_span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  if {$count < 2 || ($count <= $max_count && $width + $height <= $max_span)} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  if {$count > $max_count} {
    set parts [expr {($count + $max_count - 1) / $max_count}]
    set cut [expr {max(1, $count * ($parts / 2) / $parts)}]
  } else {
    set cut 1
    set gap -1
    for {set index 1} {$index < $count} {incr index} {
      set distance [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$distance > $gap} {
        set gap $distance
        set cut $index
      }
    }
  }
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $max_count $max_span] \
    [split_points [lrange $sorted $cut end] $max_count $max_span]]
}

# Tree of one net: a tap in the spine at every corridor, chained from the
# root, ribs chained along each corridor to the west and east of the spine,
# and leaf buffers over groups of nearby loads. Each load belongs to the
# corridor nearest to it. Returns the tree's buffers.
proc build_spine_tree {prefix root_net loads spine_x corridors} {
  global fanout_leaf_buffer fanout_leaf_loads fanout_leaf_span fanout_trunk_buffer
  global fanout_leaf_min_loads fanout_rib_leaves fanout_rib_span
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band_count [llength $corridors]
  set span [expr {round($fanout_leaf_span * $dbu)}]

  # Loads by corridor band
  set bands [dict create]
  foreach iterm $loads {
    lassign [iterm_location $iterm] x y
    set band 0
    while {$band < $band_count - 1 && $y > [lindex $corridors $band 2]} {
      incr band
    }
    dict lappend bands $band [list $x $y $iterm]
    $iterm disconnect
  }

  set buffers {}
  set tap_input $root_net
  set leaf_index 0
  set rib_count 0
  for {set band 0} {$band < $band_count} {incr band} {
    if {![dict exists $bands $band]} {
      continue
    }
    set corridor_y [lindex $corridors $band 1]

    # Trunk tap in the spine
    set tap_name ${prefix}_tap_$band
    set tap_net [add_tree_buffer $fanout_trunk_buffer $tap_name $tap_input $spine_x $corridor_y]
    lappend buffers $tap_name
    set tap_input $tap_net

    # Leaves: the loads of each unit are grouped first, because a unit's
    # cells stay together when placement for timing moves them, and the
    # loads left over in small groups are then grouped by place alone
    set units [dict create]
    foreach point [dict get $bands $band] {
      set levels [lrange [split [string map {\\ ""} [[[lindex $point 2] getInst] getName]] .] 0 end-1]
      dict lappend units [join [lrange $levels 0 2] .] $point
    }
    set groups {}
    set rest {}
    dict for {unit points} $units {
      foreach group [split_points $points $fanout_leaf_loads $span] {
        if {[llength $group] >= $fanout_leaf_min_loads} {
          lappend groups $group
        } else {
          lappend rest {*}$group
        }
      }
    }
    set strays {}
    if {[llength $rest]} {
      foreach group [split_points $rest $fanout_leaf_loads $span] {
        if {[llength $group] >= $fanout_leaf_min_loads || ![llength $groups]} {
          lappend groups $group
        } else {
          lappend strays {*}$group
        }
      }
    }
    set leaves {}
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      lappend leaves [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] $group]
    }

    # Stray loads join the nearest leaf
    foreach point $strays {
      lassign $point x y
      set nearest 0
      set best ""
      for {set index 0} {$index < [llength $leaves]} {incr index} {
        set distance [expr {abs([lindex $leaves $index 0] - $x) + abs([lindex $leaves $index 1] - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $index
        }
      }
      lset leaves $nearest 2 end+1 $point
    }

    # Ribs west and east of the spine, each rib buffer driving the leaves
    # of its stretch of the band and the next rib buffer outwards
    foreach side {west east} {
      set stretch {}
      foreach leaf $leaves {
        set distance [expr {[lindex $leaf 0] - $spine_x}]
        if {($side eq "west") == ($distance < 0)} {
          lappend stretch [list [expr {abs($distance)}] {*}$leaf]
        }
      }
      set stretch [lsort -integer -index 0 $stretch]
      set rib_input $tap_net
      set index 0
      while {[llength $stretch]} {
        set start [lindex $stretch 0 0]
        set members {}
        while {[llength $stretch] && [llength $members] < $fanout_rib_leaves
               && [lindex $stretch 0 0] - $start <= $fanout_rib_span * $dbu} {
          lappend members [lindex $stretch 0]
          set stretch [lrange $stretch 1 end]
        }
        set sum_x 0
        foreach member $members {
          incr sum_x [lindex $member 1]
        }
        set name ${prefix}_rib_${band}_${side}_$index
        set rib_net [add_tree_buffer $fanout_trunk_buffer $name $rib_input [expr {$sum_x / [llength $members]}] $corridor_y]
        lappend buffers $name
        foreach member $members {
          lassign $member distance x y group
          set name ${prefix}_leaf_[incr leaf_index]
          set leaf_net [add_tree_buffer $fanout_leaf_buffer $name $rib_net $x $y]
          lappend buffers $name
          foreach point $group {
            [lindex $point 2] connect $leaf_net
          }
        }
        set rib_input $rib_net
        incr index
        incr rib_count
      }
    }
  }
  puts "fanout tree $prefix: [llength $loads] loads, [dict size $bands] taps, $rib_count rib buffers, $leaf_index leaf buffers"
  return $buffers
}

# Core reset: the test mode multiplexer after the synchronizer drives it.
# Placement for timing may have put buffers between the two.
proc core_reset_net {block} {
  set stage [lindex [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^u_core_reset\..*stage2}] 0]
  set nets [list [[[$block findInst $stage] findITerm Q] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm S] ne "NULL"} {
        return [[$inst findITerm X] getNet]
      }
      if {[string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  error "no reset multiplexer after the core reset synchronizer"
}

# Root nets of the trees, which placement for timing must leave unbuffered
proc fanout_root_nets {} {
  set block [ord::get_db_block]
  return [list [[$block findBTerm scan_en] getNet] [core_reset_net $block] [[$block findBTerm test_mode] getNet]]
}

proc build_fanout_trees {} {
  global fanout_trunk_buffer fanout_repeater_spacing
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # Corridors: the gaps between macro rows, each {bottom centre top}, and
  # the band of each reaching halfway into the rows beside it
  set rows {}
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend rows [list [$box yMin] [$box yMax]]
      lappend columns [list [$box xMin] [$box xMax]]
    }
  }
  set rows [lsort -unique -integer -index 0 $rows]
  set columns [lsort -unique -integer -index 0 $columns]
  set corridors {}
  set bottom [$core yMin]
  foreach row [concat $rows [list [list [$core yMax] [$core yMax]]]] {
    lassign $row row_bottom row_top
    set band_top [expr {($row_bottom + $row_top) / 2}]
    lappend corridors [list $bottom [expr {($bottom + $row_bottom) / 2}] $band_top]
    set bottom $row_top
  }

  # Spine: the gap between macro columns above the scan enable pin
  set scan_en_pin [$block findBTerm scan_en]
  set pin_box [$scan_en_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set spine_x0 [$core xMin]
  set spine_x1 [$core xMax]
  foreach column $columns {
    lassign $column x0 x1
    if {$x1 <= $pin_x && $x1 > $spine_x0} {
      set spine_x0 $x1
    }
    if {$x0 >= $pin_x && $x0 < $spine_x1} {
      set spine_x1 $x0
    }
  }
  set spine_x [expr {($spine_x0 + $spine_x1) / 2}]
  puts [format "fanout trees: spine %.1f to %.1f um, corridors at %s um" [expr {$spine_x0 / double($dbu)}] \
    [expr {$spine_x1 / double($dbu)}] [lmap corridor $corridors {format %.1f [expr {[lindex $corridor 1] / double($dbu)}]}]]

  # Scan enable
  set scan_en [$scan_en_pin getNet]
  set buffers [build_spine_tree scan_en $scan_en [$scan_en getITerms] $spine_x $corridors]
  set nets [list [$scan_en getName]]

  # Core reset
  set reset [core_reset_net $block]
  set loads {}
  foreach iterm [$reset getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lappend buffers {*}[build_spine_tree core_reset $reset $loads $spine_x $corridors]
  lappend nets [$reset getName]

  # Test mode: two multiplexer selects, one beside each reset synchronizer,
  # reached by repeaters up the spine no further apart than the spacing
  set test_mode [[$block findBTerm test_mode] getNet]
  set loads [$test_mode getITerms]
  set y0 [lindex $corridors 0 1]
  set reach [tcl::mathfunc::max {*}[lmap iterm $loads {lindex [iterm_location $iterm] 1}]]
  set steps [expr {max(1, int(ceil(($reach - $y0) / ($fanout_repeater_spacing * $dbu))))}]
  set step [expr {($reach - $y0) / double($steps)}]
  set stages {}
  set input $test_mode
  for {set index 0} {$index < $steps} {incr index} {
    set name test_mode_repeater_$index
    set input [add_tree_buffer $fanout_trunk_buffer $name $input $spine_x [expr {$y0 + $index * $step}]]
    lappend stages $input
    lappend buffers $name
  }
  foreach iterm $loads {
    set index [expr {min($steps - 1, max(0, int(([lindex [iterm_location $iterm] 1] - $y0) / $step)))}]
    $iterm disconnect
    $iterm connect [lindex $stages $index]
  }
  lappend nets [$test_mode getName]
  puts "fanout tree test_mode: [llength $loads] loads, $steps repeaters"

  # Repair must leave the trees as built, because it would chain buffers
  # along them again
  foreach name $buffers {
    lappend nets [[[[$block findInst $name] findITerm X] getNet] getName]
  }
  set_dont_touch [get_cells $buffers]
  set_dont_touch [get_nets $nets]
}
