# Road finder, one flat level
include = "signoff/road_finder.limits.toml"
name = "road_finder-$variant"
design = "design.json"

# About 85,000 cells and twelve SRAMs: every tool gets four times its usual time
patience = 4

[vars]
variant = "base"
layout = "build/flow"
netlist = "build/synth/road_finder.v"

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
