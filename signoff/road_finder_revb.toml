# Road finder, revision B: the ECO on the routed base revision
include = "signoff/road_finder.limits.toml"
name = "road_finder-$variant"
design = "build/revb/design.json"

# About 85,000 cells and twelve SRAMs: every tool gets four times its usual time
patience = 4

[vars]
variant = "revb"
layout = "build/eco"
netlist = "build/revb/synth/road_finder.v"
base = "build/flow"

[files]
synth = "$netlist"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's abstract has no antenna values, so the flow copies it with
# ANTENNAGATEAREA on each input pin. The kit's timing view limits the address
# and mask pins to 0.04 ns, which no cell of the library drives; the flow's
# copy holds them to 0.5 ns, the view's limit on its other inputs, and
# sign-off reads that copy.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$layout/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "$layout/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps every flop for its scan version and stitches the chains after placement"

# Register access between axi_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_axi_slave.request", "u_csr_crossing.acknowledge", "u_csr_crossing.core_ready"]
reason = "Four-phase request and acknowledge, and the core's ready flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_axi_slave.request_write", "u_axi_slave.request_addr", "u_axi_slave.request_wdata", "u_axi_slave.request_wstrb", "u_csr_crossing.read_data"]
reason = "Request fields held in axi_clk while the request is up, and read data held in clk while the acknowledge is up; each is loaded on the synchronized handshake"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "Asynchronous reset ports, asserted at once and released through a two-flop reset synchronizer in each domain; a third, in axi_clk, takes either reset and clears the register slave's synchronizers of the core's state"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "In test mode a mux after each synchronizer takes the reset from its port, which the tester holds inactive while it shifts"

# Register port bits that no register uses
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "Registers are word aligned, so address bits 1:0 are ignored, and write data bits 23:20 and 31:28 belong to no field of any register (THRESHOLDS uses 27:24, 19:16, 11:8 and 3:0)"

# Scan ports in functional mode: the specification budgets them only in shift.
# In func they keep the budget of the clock their chain runs on, which the
# SDC sets: 4.0 ns like the hit ports on clk, and 10 ns like AXI on axi_clk.
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The ECO starts from the routed base and keeps its macros, clock tree, pins,
# outline and placement. The exceptions are the gates that the logic patch
# leaves without loads and removes, the new status flop, which joins an
# existing clock leaf, and the base cells that the ECO's setup repair made
# larger where they no longer fitted in place, so that legalization moved
# them. They are the "removed" list of build/eco/reports/eco.rpt, the patch's
# new register and the cells whose places differ between the base's DEF and
# the ECO's, written here by scripts/eco_frozen_except.py each time make eco
# runs, since a new base layout gives a new patch and a new list.
[frozen]
start = "$base/final.def"
keep = ["placement", "clock_tree", "pins", "outline"]
except = [
  "u_csr_crossing._375_", "rebuffer9102",
  "u_csr_crossing._374_", "u_csr_crossing._373_",
  "u_csr_crossing._372_", "rebuffer8916",
  "u_csr_crossing._293_", "rebuffer8487",
  "u_csr_crossing._294_", "u_csr_crossing._387_",
  "rebuffer9356", "u_csr_crossing._386_",
  "u_csr_crossing._301_", "u_csr_crossing._385_",
  "u_csr_crossing._384_", "u_csr_crossing._286_",
  "u_csr_crossing._285_", "u_csr_crossing._284_",
  "u_csr.status_level2_priority$_DFFE_PP0P_", "_5707_",
  "_5811_"
]
reason = "Gates that revision B's logic no longer uses are removed from the base, the STATUS.level2_priority flop is a new sink of a clock leaf, and the base cells that legalization of the new cells pushed by a site or a few are listed too (six on layout run 17)"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250

# Testbench runs outside design.json's list: short core resets against the
# register crossing, core resets while axi_clk is stopped, and every clock
# gate held open by its test enable. gates_open holds scan_en at 1, which
# would shift a netlist's chains, so all three count for coverage and
# mutants on the RTL only.
[[extra_bench]]
top = "road_finder_tb"
files = ["tb/road_finder_tb_pkg.sv", "tb/road_finder_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=short_reset", "+test=clock_stop_reset", "+test=gates_open"]
