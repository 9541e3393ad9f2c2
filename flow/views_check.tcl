# Read-back of the hand-off views of one revision

source [file join [file dirname [info script]] settings.tcl]

set views_dir $::env(VIEWS)
set kit_tech_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# Abstract with the kit's technology LEF: every pin shape, for the pin table
if {$::env(CHECK) eq "abstract"} {
  read_lef $kit_tech_lef
  read_lef $views_dir/$design.lef
  set master [[ord::get_db] findMaster $design]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set file [open $views_dir/logs/pins.tsv w]
  puts $file [format "outline\t%.3f\t%.3f" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        puts $file [join [list [$term getName] [$term getIoType] [$term getSigType] [[$box getTechLayer] getName] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] "\t"]
      }
    }
  }
  close $file
  puts "abstract $design: [llength [$master getMTerms]] pins"
  exit
}

# Netlists against the kit's cells and the SRAM
if {$::env(CHECK) eq "netlist"} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  foreach netlist [list $design.v ${design}_pg.v] {
    read_verilog $views_dir/$netlist
    link_design $design
    set block [ord::get_db_block]
    set instances [$block getInsts]
    set macros [llength [lsearch -all [lmap inst $instances {[$inst getMaster] getType}] BLOCK]]
    puts "netlist $netlist: [llength $instances] instances, $macros macros, [llength [$block getBTerms]] ports"
    if {$macros != 12} {
      puts "netlist $netlist: FAIL, 12 SRAMs expected"
      exit 1
    }
  }

  # Inputs that no cell reads, which the timing models leave without arcs
  set file [open $views_dir/logs/unread.txt w]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [llength [$net getITerms]] == 0} {
      puts $file [$bterm getName]
    }
  }
  close $file
  exit
}

# Timing model in a wrapper of its ports, under the functional constraints.
# The clocks stay ideal, as at a chip before its tree is built: the timer
# then takes the block's own insertion delay out of its arcs.
set corner $::env(CORNER)
read_liberty $corner_lib($corner)
read_liberty $sram_lib
read_liberty $views_dir/${design}_$corner.lib
set cell [get_lib_cells ${design}_$corner/$design]
set buses {}
set scalars {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {[$pin is_bus]} {
    continue
  }
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    if {![dict exists $buses $base] || $index > [lindex [dict get $buses $base] 0]} {
      dict set buses $base [list $index $direction]
    }
  } else {
    dict set scalars $name $direction
  }
}
set names [concat [dict keys $buses] [dict keys $scalars]]
set wrapper $views_dir/logs/view_top_$corner.v
set file [open $wrapper w]
puts $file "module view_top ([join $names {, }]);"
dict for {base info} $buses {
  lassign $info top direction
  puts $file "  $direction \[$top:0\] $base;"
}
dict for {name direction} $scalars {
  puts $file "  $direction $name;"
}
puts $file "  $design u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design view_top

# The model already holds the block's derates
read_sdc $views_dir/func.sdc
unset_timing_derate

# Worst slack at every data port. Only the inputs that no cell reads may
# stay without timing.
set unread [split [string trim [read [open $views_dir/logs/unread.txt]]] "\n"]
set untimed 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[regexp {^(clk|axi_clk|rst_n|axi_rst_n|scan_en|test_mode)$} $name]} {
    continue
  }
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  puts [format "port %-18s %-6s setup %s hold %s" $name [get_property $port direction] $setup $hold]
  if {($setup eq "INF" || $hold eq "INF") && $name ni $unread} {
    incr untimed
  }
}
puts "timing model $corner: [llength [get_ports *]] ports, [llength $unread] unread inputs,\
  $untimed other data ports without timing"
if {$untimed} {
  exit 1
}
