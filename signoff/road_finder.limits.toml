# Road finder, flat top level: the specification's limits
kind = "block"
kit = "sky130hd"

# Ceiling on synthesized cells, twice the planned 85,000
cells = 170000

[limits]
ir_drop_pct = 3

# Signals on met1 to met4, met5 left to the grid and chip-level routes
[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.3]

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

# Any other clock in any mode
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

# Hit receiver, west edge
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Fitter, east edge
[[timing.port]]
name = "road_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# AXI4-Lite, north edge, half of its 20 ns period
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every timed port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Sustained workload, printed by the testbench as FIGURE cycles_per_event
[[goal]]
figure = "bench_cycles_per_event"
max = 32

# Full-load run: 16 hits a plane and 32 level-2 plus level-3 map fetches in
# every event, printed by the testbench as FIGURE full_load_cycles_per_event
[[goal]]
figure = "bench_full_load_cycles_per_event"
max = 32

# Outline fixed at RTL freeze: 58 % starting utilization of the frozen RTL's
# 0.750 mm2 of standard cells, width 1.3 times height, die 2495.5 x 1925.8 um
[[goal]]
figure = "die_area_um2"
max = 4806000
