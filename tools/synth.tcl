# Synthesis of road_finder at the slow corner
#   gatesyn tools/synth.tcl out=DIR [lanes=N] [sdc=FILE] [threads=N] SOURCES

set options [dict create out build/synth lanes "" sdc constraints/func.sdc threads 8]
set sources {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        dict set options $key $value
    } else {
        lappend sources $word
    }
}
set out [dict get $options out]
file mkdir $out/reports

# Libraries
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# Cells the layout must not get
# The scan swap in the flow maps dfrtp, dfxtp and dfstp only, so every other
# flip-flop is barred. Scan flops come from the flow, not from synthesis.
set barred {
    sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfrbp_*
    sky130_fd_sc_hd__dfrtn_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_*
    sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__edfxtp_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
}

# Latches, inferred clock gates and delay cells. The delay cells are kept
# for hold repair in the flow.
lappend barred sky130_fd_sc_hd__dl* sky130_fd_sc_hd__clkdlybuf4s*

# Three-state drivers
lappend barred sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einvn_* sky130_fd_sc_hd__einvp_*

# Probe cells carry metal on every layer up to met5, which must stay free for
# the chip. The lpflow cells serve power domains that this block does not have.
lappend barred sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
lappend barred sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__macro_sparecell

set_dont_use $barred

# Design rules
set_thread_count [dict get $options threads]
set_design_rules -same_polarity -no_loops
set_register_policy keep
set_keep_registers

# Every cell is named after the instance path of its module, so that layout
# can hold each unit in its own region. Logic is still optimized across the
# module borders, and the netlist stays flat.
set_keep_hierarchy -all -across

# RTL
if {[dict get $options lanes] ne ""} {
    read_rtl -parameter LANES=[dict get $options lanes] -top road_finder $sources
} else {
    read_rtl -top road_finder $sources
}
link_design road_finder

# Instantiated clock gates stay, also where the enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]

# So do the instantiated buffers of the map read grants, which revision B's
# ECO changes in front of
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__buf_2"]

# Constraints. Synthesis keeps the 0.5 ns transition target with which the
# RTL was frozen, so that the frozen netlist, and the outline sized from it,
# stay as they were when layout took a looser limit of its own.
read_sdc -read_dir /opt/signoff [dict get $options sdc]
set_max_transition 0.5 [current_design]

synthesize -stages $out/stages

# Reports
report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_cell_usage > $out/reports/cells.txt
report_checks -path_count 50 -group_path_count 50 -format end > $out/reports/endpoints.txt
report_checks -path_count 10 -group_path_count 10 > $out/reports/paths.txt
write_register_record -flat $out/reports/registers.tsv

write_netlist -flat -paths $out/road_finder.v
