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
# leaves without loads and removes, and the new status flop, which joins an
# existing clock leaf. They are the "removed" list of build/eco/reports/eco.rpt
# and the patch's new register, written here by scripts/eco_frozen_except.py
# from build/eco/reports/eco.rpt each time make eco runs, since a new base
# layout gives a new patch and a new list.
[frozen]
start = "$base/final.def"
keep = ["placement", "clock_tree", "pins", "outline"]
except = [
  "u_road_search.g_queue\\[2\\].u_queue._476_", "u_road_search.g_queue\\[2\\].u_queue._491_",
  "u_road_search.g_queue\\[2\\].u_queue._490_", "u_road_search.g_queue\\[2\\].u_queue._475_",
  "u_road_search.g_queue\\[2\\].u_queue._555_", "u_road_search.g_queue\\[2\\].u_queue._538_",
  "u_road_search.g_queue\\[2\\].u_queue._449_", "u_road_search.g_queue\\[2\\].u_queue._448_",
  "u_road_search.g_queue\\[2\\].u_queue._554_", "u_road_search.g_queue\\[2\\].u_queue._553_",
  "u_road_search.g_queue\\[2\\].u_queue._447_", "u_road_search.g_queue\\[2\\].u_queue._620_",
  "u_road_search.g_queue\\[2\\].u_queue._619_", "u_road_search.g_queue\\[2\\].u_queue._618_",
  "u_road_search.g_queue\\[2\\].u_queue._439_", "u_road_search.g_queue\\[2\\].u_queue._617_",
  "u_road_search.g_queue\\[2\\].u_queue._616_", "u_road_search.g_queue\\[2\\].u_queue._514_",
  "u_road_search.g_queue\\[2\\].u_queue._489_", "u_road_search.g_queue\\[2\\].u_queue._437_",
  "u_road_search.g_queue\\[2\\].u_queue._615_", "u_road_search.g_queue\\[2\\].u_queue._435_",
  "u_road_search.g_queue\\[2\\].u_queue._614_", "u_road_search.g_queue\\[2\\].u_queue._609_",
  "u_road_search.g_queue\\[2\\].u_queue._543_", "u_road_search.g_queue\\[2\\].u_queue._432_",
  "u_road_search.g_queue\\[2\\].u_queue._542_", "u_road_search.g_queue\\[2\\].u_queue._552_",
  "u_road_search.g_queue\\[2\\].u_queue._537_", "u_road_search.g_queue\\[2\\].u_queue._446_",
  "u_road_search.g_queue\\[2\\].u_queue._474_", "rebuffer9397",
  "u_road_search.g_queue\\[2\\].u_queue._473_", "u_road_search.g_queue\\[2\\].u_queue._551_",
  "remap23278", "remap23277",
  "remap23276", "u_road_search.g_queue\\[2\\].u_queue._445_",
  "u_road_search.g_queue\\[2\\].u_queue._515_", "u_road_search.g_queue\\[2\\].u_queue._472_",
  "u_road_search.g_queue\\[2\\].u_queue._492_", "u_road_search.g_queue\\[2\\].u_queue._550_",
  "u_road_search.g_queue\\[2\\].u_queue._531_", "u_road_search.g_queue\\[2\\].u_queue._443_",
  "u_road_search.g_queue\\[2\\].u_queue._549_", "rebuffer13225",
  "remap23206", "remap23205",
  "remap23204", "rebuffer7055",
  "u_road_search.g_queue\\[2\\].u_queue._471_", "u_road_search.g_queue\\[2\\].u_queue._313_",
  "u_road_search.g_queue\\[2\\].u_queue._548_", "rebuffer15952",
  "remap23123", "remap23122",
  "remap23121", "u_road_search.g_queue\\[2\\].u_queue._453_",
  "u_road_search.g_queue\\[2\\].u_queue._316_", "u_road_search.g_queue\\[2\\].u_queue._470_",
  "u_road_search.g_queue\\[2\\].u_queue._469_", "u_road_search.g_queue\\[2\\].u_queue._468_",
  "u_road_search.g_queue\\[2\\].u_queue._466_", "u_road_search.g_queue\\[2\\].u_queue._334_",
  "u_csr_crossing._292_", "u_csr_crossing._291_",
  "rebuffer8453", "u_csr_crossing._290_",
  "u_csr_crossing._289_", "u_csr_crossing._288_",
  "u_csr_crossing._286_", "u_csr_crossing._285_",
  "u_road_search.g_queue\\[2\\].u_queue._544_", "u_road_search.g_queue\\[2\\].u_queue._450_",
  "u_road_search.g_queue\\[2\\].u_queue._535_", "u_road_search.g_queue\\[2\\].u_queue._441_",
  "u_road_search.g_queue\\[2\\].u_queue._547_", "u_road_search.g_queue\\[2\\].u_queue._528_",
  "u_road_search.g_queue\\[2\\].u_queue._456_", "u_road_search.g_queue\\[2\\].u_queue._315_",
  "u_road_search.g_queue\\[2\\].u_queue._467_", "u_road_search.g_queue\\[2\\].u_queue._546_",
  "remap22930", "remap22929",
  "remap22928", "u_road_search.g_queue\\[2\\].u_queue._465_",
  "u_road_search.g_queue\\[2\\].u_queue._464_", "u_road_search.g_queue\\[2\\].u_queue._541_",
  "u_road_search.g_queue\\[2\\].u_queue._534_", "u_road_search.g_queue\\[2\\].u_queue._533_",
  "u_road_search.g_queue\\[2\\].u_queue._457_", "u_road_search.g_queue\\[2\\].u_queue._511_",
  "u_road_search.g_queue\\[2\\].u_queue._416_", "load_slew17746",
  "u_map_ram_4._102_", "u_road_search.g_queue\\[2\\].u_queue._415_",
  "u_road_search.g_queue\\[2\\].u_queue._414_", "u_road_search.g_queue\\[2\\].u_queue._577_",
  "u_road_search.g_queue\\[2\\].u_queue._576_", "u_road_search.g_queue\\[2\\].u_queue._480_",
  "u_road_search.g_queue\\[2\\].u_queue._399_", "u_road_search.g_queue\\[2\\].u_queue._398_",
  "u_road_search.g_queue\\[2\\].u_queue._593_", "u_road_search.g_queue\\[2\\].u_queue._592_",
  "u_road_search.g_queue\\[2\\].u_queue._455_", "u_road_search.g_queue\\[2\\].u_queue._601_",
  "u_road_search.g_queue\\[2\\].u_queue._485_", "u_road_search.g_queue\\[2\\].u_queue._607_",
  "u_road_search.g_queue\\[2\\].u_queue._478_", "rebuffer20405",
  "u_road_search.g_queue\\[2\\].u_queue._403_", "rebuffer8428",
  "u_road_search.g_queue\\[2\\].u_queue._402_", "u_road_search.g_queue\\[2\\].u_queue._413_",
  "rebuffer20005", "u_map_ram_1._105_",
  "u_map_ram_1._104_", "u_road_search.g_queue\\[2\\].u_queue._504_",
  "u_road_search.g_queue\\[2\\].u_queue._503_", "u_road_search.g_queue\\[2\\].u_queue._407_",
  "u_road_search.g_queue\\[2\\].u_queue._406_", "u_road_search.g_queue\\[2\\].u_queue._355_",
  "rebuffer8881", "u_road_search.g_queue\\[2\\].u_queue._354_",
  "u_road_search.g_queue\\[2\\].u_queue._353_", "rebuffer540",
  "u_road_search.g_queue\\[2\\].u_queue._422_", "u_road_search.g_queue\\[2\\].u_queue._330_",
  "u_map_ram_5._100_", "u_road_search.g_queue\\[2\\].u_queue._600_",
  "u_road_search.g_queue\\[2\\].u_queue._599_", "u_road_search.g_queue\\[2\\].u_queue._484_",
  "u_road_search.g_queue\\[2\\].u_queue._421_", "u_road_search.g_queue\\[2\\].u_queue._329_",
  "u_road_search.g_queue\\[2\\].u_queue._597_", "u_road_search.g_queue\\[2\\].u_queue._596_",
  "u_road_search.g_queue\\[2\\].u_queue._479_", "u_road_search.g_queue\\[2\\].u_queue._383_",
  "u_road_search.g_queue\\[2\\].u_queue._382_", "rebuffer8883",
  "u_road_search.g_queue\\[2\\].u_queue._381_", "u_road_search.g_queue\\[2\\].u_queue._380_",
  "u_road_search.g_queue\\[2\\].u_queue._608_", "u_road_search.g_queue\\[2\\].u_queue._454_",
  "u_road_search.g_queue\\[2\\].u_queue._419_", "u_road_search.g_queue\\[2\\].u_queue._512_",
  "u_road_search.g_queue\\[2\\].u_queue._328_", "u_road_search.g_queue\\[2\\].u_queue._602_",
  "u_road_search.g_queue\\[2\\].u_queue._486_", "u_road_search.g_queue\\[2\\].u_queue._411_",
  "u_road_search.g_queue\\[2\\].u_queue._604_", "u_road_search.g_queue\\[2\\].u_queue._488_",
  "u_road_search.g_queue\\[2\\].u_queue._348_", "u_road_search.g_queue\\[2\\].u_queue._347_",
  "u_road_search.g_queue\\[2\\].u_queue._346_", "u_road_search.g_queue\\[2\\].u_queue._405_",
  "u_road_search.g_queue\\[2\\].u_queue._389_", "u_road_search.g_queue\\[2\\].u_queue._396_",
  "u_road_search.g_queue\\[2\\].u_queue._395_", "u_road_search.g_queue\\[2\\].u_queue._581_",
  "u_road_search.g_queue\\[2\\].u_queue._580_", "u_road_search.g_queue\\[2\\].u_queue._481_",
  "load_slew17938", "u_road_search.g_queue\\[2\\].u_queue._502_",
  "u_road_search.g_queue\\[2\\].u_queue._501_", "u_road_search.g_queue\\[2\\].u_queue._500_",
  "rebuffer8430", "load_slew17290",
  "u_road_search.g_queue\\[2\\].u_queue._410_", "u_road_search.g_queue\\[2\\].u_queue._409_",
  "u_road_search.g_queue\\[2\\].u_queue._420_", "u_road_search.g_queue\\[2\\].u_queue._376_",
  "u_road_search.g_queue\\[2\\].u_queue._375_", "u_road_search.g_queue\\[2\\].u_queue._374_",
  "rebuffer8427", "u_road_search.g_queue\\[2\\].u_queue._499_",
  "u_road_search.g_queue\\[2\\].u_queue._498_", "u_road_search.g_queue\\[2\\].u_queue._458_",
  "u_road_search.g_queue\\[2\\].u_queue._365_", "u_road_search.g_queue\\[2\\].u_queue._364_",
  "rebuffer8425", "u_road_search.g_queue\\[2\\].u_queue._523_",
  "rebuffer20007", "u_map_ram_2._107_",
  "u_map_ram_2._106_", "u_road_search.g_queue\\[2\\].u_queue._513_",
  "u_road_search.g_queue\\[2\\].u_queue._522_", "u_road_search.g_queue\\[2\\].u_queue._521_",
  "rebuffer7279", "u_road_search.g_queue\\[2\\].u_queue._510_",
  "u_road_search.g_queue\\[2\\].u_queue._408_", "u_road_search.g_queue\\[2\\].u_queue._584_",
  "u_road_search.g_queue\\[2\\].u_queue._583_", "u_road_search.g_queue\\[2\\].u_queue._482_",
  "rebuffer15555", "u_map_ram_1._101_",
  "u_map_ram_1._100_", "rebuffer19863",
  "u_map_ram_6._106_", "u_map_ram_6._104_",
  "u_map_ram_6._105_", "u_road_search.g_queue\\[2\\].u_queue._519_",
  "u_road_search.g_queue\\[2\\].u_queue._518_", "u_road_search.g_queue\\[2\\].u_queue._322_",
  "u_road_search.g_queue\\[2\\].u_queue._412_", "u_road_search.g_queue\\[2\\].u_queue._587_",
  "u_road_search.g_queue\\[2\\].u_queue._586_", "u_road_search.g_queue\\[2\\].u_queue._483_",
  "u_road_search.g_queue\\[2\\].u_queue._494_", "u_road_search.g_queue\\[2\\].u_queue._493_",
  "u_road_search.g_queue\\[2\\].u_queue._350_", "rebuffer8680",
  "u_map_ram_5._103_", "u_map_ram_5._099_",
  "u_map_ram_5._098_", "u_road_search.g_queue\\[2\\].u_queue._361_",
  "rebuffer8882", "u_road_search.g_queue\\[2\\].u_queue._360_",
  "u_road_search.g_queue\\[2\\].u_queue._359_", "u_road_search.g_queue\\[2\\].u_queue._418_",
  "u_road_search.g_queue\\[2\\].u_queue._417_", "rebuffer8874",
  "u_map_ram_3._106_", "rebuffer15386",
  "u_map_ram_3._105_", "u_map_ram_3._103_",
  "rebuffer13344", "rebuffer19862",
  "u_map_ram_3._101_", "u_road_search.g_queue\\[2\\].u_queue._497_",
  "rebuffer8886", "u_road_search.g_queue\\[2\\].u_queue._496_",
  "u_road_search.g_queue\\[2\\].u_queue._495_", "rebuffer8429",
  "u_road_search.g_queue\\[2\\].u_queue._558_", "rebuffer7955",
  "u_road_search.g_queue\\[2\\].u_queue._545_", "u_road_search.g_queue\\[2\\].u_queue._526_",
  "u_road_search.g_queue\\[2\\].u_queue._463_", "u_road_search.g_queue\\[2\\].u_queue._462_",
  "u_queue_ram_3._050_", "_6241_",
  "_6240_", "_6239_",
  "_5424_", "u_road_search.g_queue\\[2\\].u_queue._605_",
  "rebuffer20399", "u_road_search.g_queue\\[2\\].u_queue._606_",
  "u_road_search.g_queue\\[2\\].u_queue._404_", "rebuffer19988",
  "u_map_ram_1._103_", "u_map_ram_1._102_",
  "u_road_search.g_queue\\[2\\].u_queue._524_", "u_road_search.g_queue\\[2\\].u_queue._392_",
  "rebuffer6885", "rebuffer6884",
  "rebuffer8689", "u_road_search.g_queue\\[2\\].u_queue._391_",
  "u_road_search.g_queue\\[2\\].u_queue._326_", "u_map_ram_5._105_",
  "u_map_ram_5._104_", "rebuffer6979",
  "u_map_ram_5._102_", "u_road_search.g_queue\\[2\\].u_queue._371_",
  "u_road_search.g_queue\\[2\\].u_queue._370_", "rebuffer8426",
  "rebuffer19346", "u_map_ram_4._104_",
  "_5501_", "rebuffer6981",
  "u_road_search.g_queue\\[2\\].u_queue._622_", "u_road_search.g_queue\\[2\\].u_queue._611_",
  "u_road_search.g_queue\\[2\\].u_queue._314_", "rebuffer7280",
  "u_road_search.g_queue\\[2\\].u_queue._603_", "u_road_search.g_queue\\[2\\].u_queue._487_",
  "rebuffer7953", "u_road_search.g_queue\\[2\\].u_queue._509_",
  "u_road_search.g_queue\\[2\\].u_queue._452_", "rebuffer7954",
  "u_road_search.g_queue\\[2\\].u_queue._386_", "u_road_search.g_queue\\[2\\].u_queue._385_",
  "u_road_search.g_queue\\[2\\].u_queue._337_", "u_road_search.g_queue\\[2\\].u_queue._540_",
  "u_road_search.g_queue\\[2\\].u_queue._427_", "u_map_ram_7._110_",
  "rebuffer6626", "_5881_",
  "rebuffer13348", "rebuffer13347",
  "rebuffer6628", "u_road_search.g_queue\\[2\\].u_queue._539_",
  "remap22746", "u_road_search.g_queue\\[2\\].u_queue._451_",
  "remap22745", "rebuffer5931",
  "_6393_", "_6061_",
  "u_road_search._0430_", "u_road_search._0429_",
  "u_csr_crossing._306_", "u_csr_crossing._305_",
  "remap22026", "u_csr_crossing._303_",
  "u_csr_crossing._300_", "u_csr_crossing._299_",
  "u_csr_crossing._298_", "rebuffer19062",
  "u_csr_crossing._302_", "u_csr_crossing._301_",
  "_6349_", "_6233_",
  "_5969_", "_5966_",
  "_6265_", "rebuffer2068",
  "_6237_", "u_csr.status_level2_priority$_DFFE_PP0P_"
]
reason = "Gates that revision B's logic no longer uses are removed from the base, and the STATUS.level2_priority flop is a new sink of a clock leaf"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250
