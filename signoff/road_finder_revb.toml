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
# ANTENNAGATEAREA on each input pin
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$layout/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["u_*_ram_*.u_macro/addr0", "u_*_ram_*.u_macro/addr1", "u_*_ram_*.u_macro/wmask0"]
reason = "The SRAM view limits address and mask pins to 0.04 ns, which no cell of the library drives; they are held to the SDC's limit, and the layout flow repairs them to 0.5 ns, the view's limit on its other inputs"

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
reason = "Asynchronous reset ports, asserted at once and released through a two-flop reset synchronizer in each domain"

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
  "u_csr_crossing._292_", "u_csr_crossing._291_",
  "rebuffer8453", "u_csr_crossing._290_",
  "u_csr_crossing._289_", "u_csr_crossing._288_",
  "u_csr_crossing._286_", "u_csr_crossing._285_",
  "u_map_ram_6._100_", "u_map_ram_6._099_",
  "rebuffer20005", "u_map_ram_1._105_",
  "u_map_ram_1._104_", "load_slew17746",
  "u_map_ram_4._102_", "u_map_ram_0._100_",
  "rebuffer12997", "rebuffer19907",
  "rebuffer12994", "u_map_ram_0._099_",
  "rebuffer18847", "rebuffer12361",
  "rebuffer20007", "u_map_ram_2._107_",
  "u_map_ram_2._106_", "load_slew17745",
  "u_map_ram_4._100_", "rebuffer8680",
  "u_map_ram_5._103_", "u_map_ram_5._099_",
  "u_map_ram_5._098_", "u_map_ram_5._100_",
  "u_map_ram_4._104_", "_5501_",
  "load_slew17761", "rebuffer19874",
  "_6450_", "rebuffer7078",
  "_6460_", "u_csr_crossing._306_",
  "u_csr_crossing._305_", "remap22026",
  "u_csr_crossing._303_", "u_csr_crossing._300_",
  "u_csr_crossing._299_", "u_csr_crossing._298_",
  "rebuffer19062", "u_csr_crossing._302_",
  "u_csr_crossing._301_", "rebuffer5928",
  "u_csr.status_level2_priority$_DFFE_PP0P_", "_5011_",
  "_5363_", "_5424_",
  "_5497_", "_5878_",
  "_5882_", "_6237_",
  "_6241_", "_6266_",
  "_6348_", "_6356_",
  "_6557_", "_6566_",
  "_6567_", "_6573_",
  "load_slew28290", "load_slew28318",
  "load_slew28347", "load_slew28357",
  "load_slew28372", "load_slew28375",
  "load_slew28641", "rebuffer10224",
  "rebuffer10498", "rebuffer14582",
  "rebuffer15112", "rebuffer15845",
  "rebuffer18344", "rebuffer19246",
  "rebuffer19573", "rebuffer19574",
  "rebuffer19920", "rebuffer20058",
  "rebuffer20341", "rebuffer2197",
  "rebuffer566", "rebuffer8444",
  "rebuffer8446", "rebuffer9706",
  "remap22333", "remap22489",
  "u_map_ram_3._108_", "u_map_ram_3._109_",
  "u_road_search.g_queue\\[0\\].u_queue._326_", "u_road_search.g_queue\\[1\\].u_queue._401_",
  "u_road_search.g_queue\\[1\\].u_queue._469_", "u_road_search.g_queue\\[1\\].u_queue._507_",
  "u_road_search.g_queue\\[1\\].u_queue._616_", "u_road_search.g_queue\\[1\\].u_queue._626_",
  "u_road_search.g_queue\\[1\\].u_queue._634_", "u_road_search.g_queue\\[1\\].u_queue._678_",
  "u_road_search.g_queue\\[1\\].u_queue._688_", "u_road_search.g_queue\\[2\\].u_queue._462_",
  "u_road_search.g_queue\\[2\\].u_queue._466_", "u_road_search.g_queue\\[2\\].u_queue._468_",
  "u_road_search.u_level1._1074_", "u_road_search.u_level1._1076_",
  "u_road_search.u_seed_serializer._21844_"
]
reason = "Gates that revision B's logic no longer uses are removed from the base, the STATUS.level2_priority flop is a new sink of a clock leaf, and the base cells that legalization of the new cells moved (one buffer, by one site, on layout run 12) are listed too"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250
