# Road finder block

TOP := road_finder
.DEFAULT_GOAL := all
CONFIG := signoff/road_finder.toml
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

include tools/tools.mk

# Sources, from design.json
design = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))' 2>/dev/null)
RTL_FILES = $(call design,d["files"])
BENCH_TOP = $(call design,[d["bench"]["top"]])
BENCH_FILES = $(call design,d["bench"]["files"])
BENCH_PERIOD = $(call design,[str(d["clocks"][0]["period_ns"])])

# Sizing parameter, empty for the default of the top
LANES ?=

SYNTH_DIR := build/synth
NETLIST := $(SYNTH_DIR)/road_finder.v

# Run-time copy of the SRAM abstract with antenna gate areas, made by the flow
SRAM_LEF := build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Input of the early check: the synthesized netlist until the flow places the design
EARLY_INPUT ?= $(NETLIST)

# Steps of make ci; flow/flow.mk adds the layout between synthesis and the early check
CI_FLOW_STEPS ?=
SIGNOFF_INPUTS ?=

-include flow/flow.mk

.PHONY: all lint rtl bench synth early signoff ci ci-bench ci-synth ci-early clean

all: synth

# RTL
lint:
	$(LINT_RUN)

rtl: lint

# Testbench, every run of design.json in the simulator
bench:
	@mkdir -p build/bench
	@python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > build/bench/runs.txt
	@failed=0; while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	    $(call BENCH_RUN,$$args +period_ns=$(BENCH_PERIOD)) > build/bench/$$name.log 2>&1; \
	    if [ $$? -eq 0 ] && grep -q '^BENCH PASS' build/bench/$$name.log && ! grep -q 'BENCH FAIL' build/bench/$$name.log; then \
	        echo "pass  $$name"; \
	    else \
	        echo "FAIL  $$name (build/bench/$$name.log)"; failed=1; \
	    fi; \
	done < build/bench/runs.txt; exit $$failed

# Synthesis
$(NETLIST): design.json $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk
	@mkdir -p $(SYNTH_DIR)
	rm -f $@
	$(SYNTH_RUN) out=$(SYNTH_DIR) $(if $(LANES),lanes=$(LANES)) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@cat $(SYNTH_DIR)/reports/results.txt

synth: $(NETLIST)

# Sign-off
early: $(EARLY_INPUT) $(SRAM_LEF)
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(CONFIG) --early $(EARLY_INPUT) --out build/signoff_early

signoff: $(NETLIST) $(SIGNOFF_INPUTS) $(SRAM_LEF)
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(CONFIG) --out build/signoff_full

# Continuous integration
CI_STEPS = ci-bench ci-synth $(CI_FLOW_STEPS) ci-early

ci-bench:
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(CONFIG) --only lock,design,bench --out build/signoff_ci

ci-synth: synth

ci-early: early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "== $$step failed"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/synth build/bench build/signoff_early build/signoff_ci build/signoff_full
