# Tool commands for the Makefile and flow/flow.mk

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesis, with key=value words for tools/synth.tcl
SYNTH_RUN = TMPDIR=/tmp $(SYNTH) tools/synth.tcl

# RTL lint
LINT_RUN = $(SYNTH) lint --top $(TOP) --no-latches --no-three-state --rising-only $(RTL_FILES)

# One testbench run: $(call BENCH_RUN,plusargs)
BENCH_RUN = $(SIM) sim --top $(BENCH_TOP) --timescale 1ns/1ps $(RTL_FILES) $(BENCH_FILES) $(1)

# One layout stage: $(PNR_RUN) SCRIPT, with OpenROAD's Tcl
PNR_RUN = $(PNR) -no_splash -exit
