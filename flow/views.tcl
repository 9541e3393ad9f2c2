# Hand-off views of one routed layout: abstract and netlists, or one corner's
# parasitics and timing model

source [file join [file dirname [info script]] settings.tcl]

set layout_dir $::env(LAYOUT)
set out_dir $::env(OUT)
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# Abstract and netlists
if {$::env(VIEW) eq "abstract"} {
  read_def $layout_dir/final.def
  write_verilog $out_dir/$design.v
  write_verilog -include_pwr_gnd $out_dir/${design}_pg.v

  # Take the met5 straps and their vias out of this session's copy before
  # the abstract is written, or met5 is blocked over the whole block. They
  # stay in the abstract as the pins of the supply nets, and chip routes may
  # run between them.
  set block [ord::get_db_block]
  foreach net_name [list $power_net $ground_net] {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getName] eq "met5"} {
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  exit
}

# One corner a session, because with several corners loaded the timer can
# give a fast model the slow corner's clock-to-output, which hides hold
# misses at the chip
set corner $::env(CORNER)
read_liberty $corner_lib($corner)
read_liberty $sram_lib
read_def $layout_dir/final.def

extract_parasitics -ext_model_file $extraction_rules($corner)
write_spef $out_dir/${design}_$corner.spef
read_spef $out_dir/${design}_$corner.spef

# The view's SDC has no set_driving_cell, which would add the port driver's
# delay into every arc of the model
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
