# Tool commands for the Makefile and flow/flow.mk

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesis, with key=value words for tools/synth.tcl
SYNTH_RUN = TMPDIR=/tmp $(SYNTH) tools/synth.tcl

# RTL lint, with the kit's cells and SRAM as black boxes
KIT_REF = $(PDK_ROOT)/sky130A/libs.ref
LINT_RUN = $(SYNTH) lint --top $(TOP) --rules chip --no-latches --no-three-state --rising-only \
    --ours $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v \
    --ours $(KIT_REF)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    --empty-blackboxes --blackbox sky130_sram_2kbyte_1rw1r_32x512_8 $(RTL_FILES)

# One testbench run, with the kit's cell and SRAM models: $(call BENCH_RUN,plusargs)
KIT_MODELS = -DFUNCTIONAL -DUNIT_DELAY= \
    -v $(KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v \
    -v $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
    -v $(KIT_REF)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
BENCH_RUN = $(SIM) sim --top $(BENCH_TOP) --timescale 1ns/1ps $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) $(1)

# One layout stage: $(PNR_RUN) SCRIPT, with OpenROAD's Tcl
PNR_RUN = $(PNR) -no_splash -exit

# Netlist against the RTL: $(call EQUIV_RUN,folder,netlist,stages of synthesis)
EQUIV_LIBERTY = $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(KIT_REF)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 300
EQUIV_RUN = SYNTH=$(SYNTH) EQUIV=$(EQUIV) TOP=$(TOP) RTL_FILES="$(RTL_FILES)" CLOCKS="$(CLOCKS)" \
    EQUIV_LIBERTY="$(EQUIV_LIBERTY)" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) \
    tools/equiv.sh $(1) $(2) $(3)

# A testbench of its own with the kit's models: $(call SIM_RUN,top,files)
SIM_RUN = $(SIM) sim --top $(1) --timescale 1ns/1ps $(KIT_MODELS) $(2)

# Waveform dump of one simulator run: $(call DUMP_WAVES,file.vcd)
DUMP_WAVES = -vcd $(1)
