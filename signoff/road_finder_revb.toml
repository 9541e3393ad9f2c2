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
reason = "The SRAM view limits address and mask pins to 0.04 ns, which no cell of the library drives; they are held to the 0.5 ns of the SDC, the view's limit on its other inputs"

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
# leaves without loads and removes, and the new status flop, which joins an
# existing clock leaf. They are the "removed" list of build/eco/reports/eco.rpt
# and the patch's new register, copied here from the ECO on layout run 7;
# a new base layout gives a new patch and a new list.
[frozen]
start = "$base/final.def"
keep = ["placement", "clock_tree", "pins", "outline"]
except = [
  "load_slew39461", "load_slew39462", "rebuffer10010", "rebuffer13155", "rebuffer13156",
  "rebuffer13157", "rebuffer13158", "rebuffer13159", "rebuffer13505", "rebuffer13634",
  "rebuffer13635", "rebuffer14517", "rebuffer14520", "rebuffer14851", "rebuffer16396",
  "rebuffer17602", "rebuffer17605", "rebuffer17606", "rebuffer17607", "rebuffer17608",
  "rebuffer18562", "rebuffer18563", "rebuffer18569", "rebuffer18570", "rebuffer18588",
  "rebuffer18594", "rebuffer18853", "rebuffer19288", "rebuffer19724", "rebuffer19990",
  "rebuffer20955", "rebuffer29293", "rebuffer29689", "rebuffer29732", "rebuffer29739",
  "rebuffer34323", "rebuffer34324", "rebuffer34326", "rebuffer35341", "rebuffer35500",
  "rebuffer35659", "rebuffer35660", "rebuffer35661", "rebuffer35662", "rebuffer35796",
  "rebuffer35797", "rebuffer35813", "rebuffer38020", "rebuffer38021", "rebuffer42356",
  "rebuffer42357", "rebuffer42832", "rebuffer42833", "rebuffer42834", "rebuffer42886",
  "rebuffer42887", "rebuffer42888", "rebuffer42890", "rebuffer42893", "rebuffer42998",
  "rebuffer42999", "rebuffer43000", "rebuffer43089", "rebuffer43090", "rebuffer43091",
  "rebuffer43092", "rebuffer43273", "rebuffer50104", "rebuffer50429", "rebuffer50464",
  "rebuffer50498", "rebuffer50499", "rebuffer50554", "rebuffer55229", "rebuffer55434",
  "rebuffer55647", "rebuffer55753", "rebuffer56361", "rebuffer56447", "rebuffer59975",
  "rebuffer59976", "rebuffer60176", "remap46455", "u_csr_crossing._285_", "u_csr_crossing._286_",
  "u_csr_crossing._288_", "u_csr_crossing._289_", "u_csr_crossing._298_", "u_csr_crossing._299_",
  "u_csr_crossing._300_", "u_csr_crossing._301_", "u_csr_crossing._302_", "u_csr_crossing._303_",
  "u_csr_crossing._304_", "u_csr_crossing._305_", "u_csr_crossing._306_", "u_map_ram_0._096_",
  "u_map_ram_0._097_", "u_map_ram_0._098_", "u_map_ram_1._102_", "u_map_ram_1._104_",
  "u_map_ram_1._105_", "u_map_ram_2._100_", "u_map_ram_2._101_", "u_map_ram_2._102_",
  "u_map_ram_2._103_", "u_map_ram_2._104_", "u_map_ram_2._105_", "u_map_ram_2._106_",
  "u_map_ram_2._107_", "u_map_ram_3._108_", "u_map_ram_3._109_", "u_map_ram_4._102_",
  "u_map_ram_4._103_", "u_map_ram_4._104_", "u_map_ram_5._098_", "u_map_ram_5._099_",
  "u_map_ram_5._100_", "u_map_ram_5._103_", "u_map_ram_6._099_", "u_map_ram_6._100_",
  "u_road_search.g_queue\\[2\\].u_queue._346_", "u_road_search.g_queue\\[2\\].u_queue._347_",
  "u_road_search.g_queue\\[2\\].u_queue._348_", "u_road_search.g_queue\\[2\\].u_queue._350_",
  "u_road_search.g_queue\\[2\\].u_queue._353_", "u_road_search.g_queue\\[2\\].u_queue._354_",
  "u_road_search.g_queue\\[2\\].u_queue._355_", "u_road_search.g_queue\\[2\\].u_queue._359_",
  "u_road_search.g_queue\\[2\\].u_queue._360_", "u_road_search.g_queue\\[2\\].u_queue._361_",
  "u_road_search.g_queue\\[2\\].u_queue._364_", "u_road_search.g_queue\\[2\\].u_queue._365_",
  "u_road_search.g_queue\\[2\\].u_queue._370_", "u_road_search.g_queue\\[2\\].u_queue._371_",
  "u_road_search.g_queue\\[2\\].u_queue._374_", "u_road_search.g_queue\\[2\\].u_queue._375_",
  "u_road_search.g_queue\\[2\\].u_queue._376_", "u_road_search.g_queue\\[2\\].u_queue._380_",
  "u_road_search.g_queue\\[2\\].u_queue._381_", "u_road_search.g_queue\\[2\\].u_queue._382_",
  "u_road_search.g_queue\\[2\\].u_queue._383_", "u_road_search.g_queue\\[2\\].u_queue._385_",
  "u_road_search.g_queue\\[2\\].u_queue._391_", "u_road_search.g_queue\\[2\\].u_queue._392_",
  "u_road_search.g_queue\\[2\\].u_queue._395_", "u_road_search.g_queue\\[2\\].u_queue._396_",
  "u_road_search.g_queue\\[2\\].u_queue._398_", "u_road_search.g_queue\\[2\\].u_queue._399_",
  "u_road_search.g_queue\\[2\\].u_queue._402_", "u_road_search.g_queue\\[2\\].u_queue._403_",
  "u_road_search.g_queue\\[2\\].u_queue._425_", "u_road_search.g_queue\\[2\\].u_queue._426_",
  "u_road_search.g_queue\\[2\\].u_queue._427_", "u_road_search.g_queue\\[2\\].u_queue._428_",
  "u_road_search.g_queue\\[2\\].u_queue._429_", "u_road_search.g_queue\\[2\\].u_queue._430_",
  "u_road_search.g_queue\\[2\\].u_queue._431_", "u_road_search.g_queue\\[2\\].u_queue._432_",
  "u_road_search.g_queue\\[2\\].u_queue._433_", "u_road_search.g_queue\\[2\\].u_queue._434_",
  "u_road_search.g_queue\\[2\\].u_queue._435_", "u_road_search.g_queue\\[2\\].u_queue._436_",
  "u_road_search.g_queue\\[2\\].u_queue._437_", "u_road_search.g_queue\\[2\\].u_queue._438_",
  "u_road_search.g_queue\\[2\\].u_queue._439_", "u_road_search.g_queue\\[2\\].u_queue._440_",
  "u_road_search.g_queue\\[2\\].u_queue._441_", "u_road_search.g_queue\\[2\\].u_queue._450_",
  "u_road_search.g_queue\\[2\\].u_queue._451_", "u_road_search.g_queue\\[2\\].u_queue._455_",
  "u_road_search.g_queue\\[2\\].u_queue._457_", "u_road_search.g_queue\\[2\\].u_queue._458_",
  "u_road_search.g_queue\\[2\\].u_queue._479_", "u_road_search.g_queue\\[2\\].u_queue._480_",
  "u_road_search.g_queue\\[2\\].u_queue._481_", "u_road_search.g_queue\\[2\\].u_queue._482_",
  "u_road_search.g_queue\\[2\\].u_queue._483_", "u_road_search.g_queue\\[2\\].u_queue._484_",
  "u_road_search.g_queue\\[2\\].u_queue._489_", "u_road_search.g_queue\\[2\\].u_queue._493_",
  "u_road_search.g_queue\\[2\\].u_queue._494_", "u_road_search.g_queue\\[2\\].u_queue._495_",
  "u_road_search.g_queue\\[2\\].u_queue._496_", "u_road_search.g_queue\\[2\\].u_queue._497_",
  "u_road_search.g_queue\\[2\\].u_queue._498_", "u_road_search.g_queue\\[2\\].u_queue._499_",
  "u_road_search.g_queue\\[2\\].u_queue._500_", "u_road_search.g_queue\\[2\\].u_queue._501_",
  "u_road_search.g_queue\\[2\\].u_queue._502_", "u_road_search.g_queue\\[2\\].u_queue._503_",
  "u_road_search.g_queue\\[2\\].u_queue._504_", "u_road_search.g_queue\\[2\\].u_queue._514_",
  "u_road_search.g_queue\\[2\\].u_queue._518_", "u_road_search.g_queue\\[2\\].u_queue._519_",
  "u_road_search.g_queue\\[2\\].u_queue._521_", "u_road_search.g_queue\\[2\\].u_queue._522_",
  "u_road_search.g_queue\\[2\\].u_queue._532_", "u_road_search.g_queue\\[2\\].u_queue._533_",
  "u_road_search.g_queue\\[2\\].u_queue._534_", "u_road_search.g_queue\\[2\\].u_queue._535_",
  "u_road_search.g_queue\\[2\\].u_queue._539_", "u_road_search.g_queue\\[2\\].u_queue._540_",
  "u_road_search.g_queue\\[2\\].u_queue._541_", "u_road_search.g_queue\\[2\\].u_queue._542_",
  "u_road_search.g_queue\\[2\\].u_queue._543_", "u_road_search.g_queue\\[2\\].u_queue._544_",
  "u_road_search.g_queue\\[2\\].u_queue._558_", "u_road_search.g_queue\\[2\\].u_queue._576_",
  "u_road_search.g_queue\\[2\\].u_queue._577_", "u_road_search.g_queue\\[2\\].u_queue._580_",
  "u_road_search.g_queue\\[2\\].u_queue._581_", "u_road_search.g_queue\\[2\\].u_queue._583_",
  "u_road_search.g_queue\\[2\\].u_queue._584_", "u_road_search.g_queue\\[2\\].u_queue._586_",
  "u_road_search.g_queue\\[2\\].u_queue._587_", "u_road_search.g_queue\\[2\\].u_queue._592_",
  "u_road_search.g_queue\\[2\\].u_queue._593_", "u_road_search.g_queue\\[2\\].u_queue._596_",
  "u_road_search.g_queue\\[2\\].u_queue._597_", "u_road_search.g_queue\\[2\\].u_queue._599_",
  "u_road_search.g_queue\\[2\\].u_queue._600_", "u_road_search.g_queue\\[2\\].u_queue._609_",
  "u_road_search.g_queue\\[2\\].u_queue._611_", "u_road_search.g_queue\\[2\\].u_queue._614_",
  "u_road_search.g_queue\\[2\\].u_queue._615_", "u_road_search.g_queue\\[2\\].u_queue._616_",
  "u_road_search.g_queue\\[2\\].u_queue._617_", "u_road_search.g_queue\\[2\\].u_queue._618_",
  "u_road_search.g_queue\\[2\\].u_queue._619_", "u_road_search.g_queue\\[2\\].u_queue._620_",
  "u_road_search.g_queue\\[2\\].u_queue._622_", "u_csr.status_level2_priority$_DFFE_PP0P_"
]
reason = "Gates that revision B's logic no longer uses are removed from the base, and the STATUS.level2_priority flop is a new sink of a clock leaf"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250
