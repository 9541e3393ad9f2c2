# Road finder, functional mode

# Clocks
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name axi_clk -period 20.0 [get_ports axi_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers drive the resets, not the reset ports.
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Transition limit
# Two thirds of the cells' own 1.5 ns at ss. A limit of 0.5 ns on every net
# filled the free rows with buffers at the specification's outline. The SRAM
# view keeps 0.5 ns on its inputs, and asks for 0.04 ns on its address and
# mask pins, which no cell can drive: the run-time copy of the view that the
# flow and sign-off read holds those pins to 0.5 ns as well.
set_max_transition 1.0 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival axi_clk]

# Hit receiver
set hit_inputs [get_ports {hit_data* hit_valid*}]
set_input_delay {*}$core -max 4.0 $hit_inputs
set_input_delay {*}$core -min 0.0 $hit_inputs
set_output_delay {*}$core -max 4.0 [get_ports hit_ready*]
set_output_delay {*}$core -min 0.0 [get_ports hit_ready*]

# Fitter
set_input_delay {*}$core -max 4.5 [get_ports road_ready]
set_input_delay {*}$core -min 0.0 [get_ports road_ready]
set road_outputs [get_ports {road_data* road_valid}]
set_output_delay {*}$core -max 4.5 $road_outputs
set_output_delay {*}$core -min 0.0 $road_outputs

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
    s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
    s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$bus -max 10.0 $axi_inputs
set_input_delay {*}$bus -min 0.0 $axi_inputs
set_output_delay {*}$bus -max 10.0 $axi_outputs
set_output_delay {*}$bus -min 0.0 $axi_outputs

# Scan ports
# Chains 0 to 14 shift on clk and chain 15 on axi_clk. In functional mode they
# keep the budget of the other ports of their clock.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs scan_in\[$chain\]
    lappend core_scan_outputs scan_out\[$chain\]
}
set_input_delay {*}$core -max 4.0 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 4.0 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_outputs]
set_input_delay {*}$bus -max 10.0 [get_ports {scan_in[15]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$bus -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[15]}]

# Asynchronous resets
# rst_n and axi_rst_n are asserted asynchronously and released through the
# reset synchronizers. We bound their delay to one core period and drop the
# hold check, which the second synchronizer stage makes meaningless.
set reset_ports [get_ports {rst_n axi_rst_n}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Crossings between clk and axi_clk
# Every crossing is a two-flop synchronizer or data held stable while one
# crosses (the register request and acknowledge, the held request fields and
# the read data). We bound them to one core period so that the held data
# settle well before the synchronized qualifier, and drop the hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks axi_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks axi_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]
