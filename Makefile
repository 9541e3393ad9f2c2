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
CLOCKS = $(call design,[c["port"] for c in d["clocks"]])

# Sizing parameter, empty for the default of the top
LANES ?=

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/road_finder.v

# Run-time copy of the SRAM abstract with antenna gate areas, made by the flow
SRAM_LEF := build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Input of the early check: the synthesized netlist until the flow places the design
EARLY_INPUT ?= $(SYNTH_NETLIST)

# Content stamps: $(call content_stamp,stamp,files,settings). A stage depends
# on the stamp of its source files, which is rewritten only when their hash
# changes, so a fresh checkout with new file dates redoes nothing that build/
# already holds.
.PHONY: FORCE
content_stamp = mkdir -p $(dir $(1)) && sum=$$( (sha256sum $(2) && echo '$(3)') | sha256sum | cut -d' ' -f1) && \
    if [ "$$(cat $(1) 2>/dev/null)" != "$$sum" ]; then echo $$sum > $(1); fi

# Steps of make ci; flow/flow.mk adds the layout between synthesis and the early check
CI_FLOW_STEPS ?=
SIGNOFF_INPUTS ?=

-include flow/flow.mk
-include flow/eco.mk
-include flow/views.mk

.PHONY: all lint rtl bench activity synth early signoff ci ci-bench ci-synth ci-early clean
.PHONY: equiv equiv-final equiv-layout layout-netlist scan-check xcheck ci-equiv ci-scan ci-xcheck ci-layout

all: synth

# RTL
lint:
	$(LINT_RUN)

rtl: lint

# Testbench, every run of design.json in the simulator, then the runs of the RTL alone.
# Those stay out of design.json, which holds the sign-off maximum of twelve, and
# gates_open holds scan_en at 1, which would shift a netlist with scan chains.
BENCH_RTL_RUNS := +test=short_reset +test=gates_open +test=clock_stop_reset

bench:
	@mkdir -p build/bench
	@python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > build/bench/runs.txt
	@for run in $(BENCH_RTL_RUNS); do echo $$run; done >> build/bench/runs.txt
	@failed=0; while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	    $(call BENCH_RUN,$$args +period_ns=$(BENCH_PERIOD)) > build/bench/$$name.log 2>&1; \
	    if [ $$? -eq 0 ] && grep -q '^BENCH PASS' build/bench/$$name.log && ! grep -q 'BENCH FAIL' build/bench/$$name.log; then \
	        echo "pass  $$name"; \
	    else \
	        echo "FAIL  $$name (build/bench/$$name.log)"; failed=1; \
	    fi; \
	done < build/bench/runs.txt; exit $$failed

# Full-load throughput against the seeds of an event at one LANES value (16
# when unset), for runs/seed_bound.rst: the full-load case, 300 random
# full-load events, EVENTS full-load events of exactly each count in SEEDS,
# with SEED_CAP 300 of at most that many seeds, and two heavy kinds of event.
# SEED_DRAW draws every event again from another start. The SRAM model's
# access lines are left out of the log.
SEEDS ?= 20,24,25,26,27,28,29,30,31,32,34,36,40
SEED_CAP ?=
SEED_DRAW ?=
EVENTS ?= 64
SEED_BOUND_LANES = $(or $(LANES),16)
SEED_BOUND_LOG = build/seed_bound/lanes$(SEED_BOUND_LANES)$(if $(SEED_DRAW),_draw$(SEED_DRAW)).log

.PHONY: seed-bound
seed-bound:
	@mkdir -p build/seed_bound
	@$(call SIM_RUN,seed_bound_lanes$(SEED_BOUND_LANES),$(RTL_FILES) tb/road_finder_tb_pkg.sv tb/seed_bound_tb.sv) \
	    +seeds=$(SEEDS) +events=$(EVENTS) +random $(if $(SEED_CAP),+cap=$(SEED_CAP)) +tracks +two_rows \
	    $(if $(SEED_DRAW),+draw=$(SEED_DRAW)) 2>&1 | grep -v -E ' (Reading|Writing) ' > $(SEED_BOUND_LOG); \
	grep '^SEED BOUND' $(SEED_BOUND_LOG); grep -q '^SEED BOUND PASS' $(SEED_BOUND_LOG)

# Register and SRAM activity on the workload run, from the RTL's waveforms
# and the synthesized netlist's flops
ACTIVITY_DIR := build/activity
activity: $(SYNTH_NETLIST)
	@mkdir -p $(ACTIVITY_DIR)
	$(call BENCH_RUN,+test=workload +period_ns=$(BENCH_PERIOD) $(call DUMP_WAVES,$(ACTIVITY_DIR)/workload.vcd)) \
	    > $(ACTIVITY_DIR)/workload.log 2>&1
	@grep -q '^BENCH PASS' $(ACTIVITY_DIR)/workload.log || (echo "workload run failed: $(ACTIVITY_DIR)/workload.log"; exit 1)
	python3 scripts/rtl_activity.py $(ACTIVITY_DIR)/workload.vcd $(SYNTH_NETLIST) $(ACTIVITY_DIR)/activity.rpt
	@sed -n '/^## SRAM/,/^$$/p' $(ACTIVITY_DIR)/activity.rpt

# Synthesis
SYNTH_SOURCES = $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk

$(SYNTH_DIR)/sources.sha256: FORCE
	@$(call content_stamp,$@,$(SYNTH_SOURCES),lanes=$(LANES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/sources.sha256
	@mkdir -p $(SYNTH_DIR)
	rm -f $@
	$(SYNTH_RUN) out=$(SYNTH_DIR) $(if $(LANES),lanes=$(LANES)) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@cat $(SYNTH_DIR)/reports/results.txt

synth: $(SYNTH_NETLIST)

# Netlist against the RTL, by default the synthesized one. A netlist of the
# layout is checked with scan_en held low and scan_out left out.
NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR := build/equiv

equiv:
	@test -f $(NETLIST) || (echo "no netlist $(NETLIST)"; exit 1)
	$(call EQUIV_RUN,$(EQUIV_DIR)/$(basename $(notdir $(NETLIST))),$(NETLIST),$(SYNTH_DIR)/stages)

equiv-final: $(FLOW_BUILD)/final.def
	$(MAKE) --no-print-directory equiv NETLIST=$(FLOW_BUILD)/final.v

# The hints come from the latest synthesis, and the search runs out of time
# on a layout of an earlier one, so such a layout fails at once.
equiv-layout: layout-netlist
	@test $(LAYOUT_DB) -nt $(FLOW_NETLIST) || (echo "$(LAYOUT_DB) is older than $(FLOW_NETLIST): run the flow first"; exit 1)
	$(MAKE) --no-print-directory equiv NETLIST=$(LAYOUT_NETLIST)

# Netlist of the newest layout database from placement on. The database is
# not a prerequisite, so that a check never starts a layout stage.
LAYOUT_STAGES := 2_place 3_cts 4_groute 5_route 5_fix final
LAYOUT_DBS = $(wildcard $(foreach stage,$(LAYOUT_STAGES),$(FLOW_BUILD)/$(stage).odb))
LAYOUT_DB = $(if $(LAYOUT_DBS),$(firstword $(shell ls -t $(LAYOUT_DBS))))
LAYOUT_NETLIST = build/layout_netlist/$(basename $(notdir $(LAYOUT_DB))).v

layout-netlist:
	@test -n "$(LAYOUT_DB)" || (echo "no placed database in $(FLOW_BUILD)"; exit 1)
	@mkdir -p $(dir $(LAYOUT_NETLIST))
	@test $(LAYOUT_NETLIST) -nt $(LAYOUT_DB) || DB=$(LAYOUT_DB) OUT=$(LAYOUT_NETLIST) $(PNR_RUN) \
	    scripts/write_netlist.tcl > $(LAYOUT_NETLIST:.v=.log) 2>&1 || (tail -20 $(LAYOUT_NETLIST:.v=.log); exit 1)
	@echo "layout netlist $(LAYOUT_NETLIST) from $(LAYOUT_DB)"

# Scan shift through every chain of the latest layout netlist, against the
# chain order traced on its database
SCAN_DIR := build/scan_check

scan-check: layout-netlist
	@mkdir -p $(SCAN_DIR)
	@DB=$(LAYOUT_DB) OUT=$(SCAN_DIR)/chains.tsv $(PNR_RUN) scripts/scan_chains.tcl > $(SCAN_DIR)/chains.log 2>&1 \
	    || (tail -5 $(SCAN_DIR)/chains.log; exit 1)
	@grep '^scan chains' $(SCAN_DIR)/chains.log
	python3 scripts/scan_shift.py bench --netlist $(LAYOUT_NETLIST) --chains $(SCAN_DIR)/chains.tsv \
	    --flow-log $(FLOW_BUILD)/logs/2_place.log --out $(SCAN_DIR)/scan_shift_tb.sv
	@$(call SIM_RUN,scan_shift_tb,$(LAYOUT_NETLIST) $(SCAN_DIR)/scan_shift_tb.sv) > $(SCAN_DIR)/scan_shift.log 2>&1; \
	status=$$?; grep -E '^(chain |flop order|scan_out|SCAN SHIFT)' $(SCAN_DIR)/scan_shift.log; \
	test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/scan_shift.log

# Four-state reset check of the RTL with the kit's models
xcheck:
	@mkdir -p build/xcheck
	@$(call SIM_RUN,reset_x_tb,$(RTL_FILES) tb/reset_x_tb.sv) > build/xcheck/reset_x.log 2>&1; \
	status=$$?; grep -E '^(X on|RESET X CHECK)' build/xcheck/reset_x.log | tail -5; \
	test $$status -eq 0 && grep -q '^RESET X CHECK PASS' build/xcheck/reset_x.log

# Sign-off
early: $(EARLY_INPUT) $(SRAM_LEF)
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(CONFIG) --early $(EARLY_INPUT) --out build/signoff_early

# The whole sign-off, then our own checks of what it does not judge
# Both revisions: the base layout, then revision B's ECO on it. Each whole
# sign-off needs about 30 GB, so they run one after the other.
REVB_CONFIG := signoff/road_finder_revb.toml

# Every part runs even where one before it failed, and each part's result is
# printed at the end; the target fails if any part failed. Revision B's parts
# need its ECO, so they fail where that failed.
SIGNOFF_LOG := build/signoff_parts.txt

signoff: $(SYNTH_NETLIST) $(SIGNOFF_INPUTS) $(SRAM_LEF)
	@rm -f $(SIGNOFF_LOG); start=$$(date +%s); \
	part() { name=$$1; shift; t0=$$(date +%s); \
	    if "$$@"; then result=pass; else result=FAIL; fi; \
	    echo "$$name: $$result, $$(( $$(date +%s) - t0 )) s" >> $(SIGNOFF_LOG); }; \
	part "base sign-off" sh -c '$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(CONFIG) --out build/signoff_full \
	    > build/signoff_full.log 2>&1; rc=$$?; tail -60 build/signoff_full.log; exit $$rc'; \
	for check in xcheck scan-check equiv-final check-floorplan check-route clock-report; do \
	    part "base $$check" $(MAKE) --no-print-directory $$check; \
	done; \
	part "revision B ECO" $(MAKE) --no-print-directory eco; \
	part "revision B sign-off" sh -c '$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(REVB_CONFIG) --out build/signoff_revb \
	    > build/signoff_revb.log 2>&1; rc=$$?; tail -60 build/signoff_revb.log; exit $$rc'; \
	for check in eco-equiv eco-scan-check; do \
	    part "revision B $$check" $(MAKE) --no-print-directory $$check; \
	done; \
	echo "== make signoff, $$(( $$(date +%s) - start )) s"; cat $(SIGNOFF_LOG); \
	grep -E 'SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)' build/signoff_full.log build/signoff_revb.log; \
	! grep -q FAIL $(SIGNOFF_LOG)

# Continuous integration
CI_STEPS = ci-bench ci-xcheck ci-synth $(CI_FLOW_STEPS) ci-layout ci-equiv ci-scan ci-early

ci-bench:
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci

# The routed layout: unrouted nets, router DRC, slack, unconstrained endpoints,
# constraints that match nothing, macros and supplies. A miss passes only where
# signoff/pending lists it.
ci-layout: finish
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(CONFIG) --only routing,slack,constrained,sdc,macros,grid --out build/signoff_ci_layout

ci-synth: synth

ci-early: early

ci-xcheck: xcheck

ci-equiv: equiv-layout

ci-scan: scan-check

# Steps run side by side, each in a make of its own with its log in
# build/ci. The testbench step (SIGNOFF_JOBS threads) and the four-state check
# start at once beside the layout chain, whose synthesis and flow take 8
# threads, so CI needs about 13 of the machine's threads at any time.
CI_DIR ?= build/ci
CI_MAKE ?= $(MAKE) -j1 --no-print-directory
CI_RUNS = $(addprefix ci-run-,$(CI_STEPS))
.PHONY: $(CI_RUNS)

# Layout chain, each step after the one before and only if it passed
ci_chain = $(if $(word 2,$(1)),$(eval ci-run-$(word 2,$(1)): ci-run-$(word 1,$(1)))$(eval \
    CI_NEEDS_$(word 2,$(1)) := $(word 1,$(1)))$(call ci_chain,$(wordlist 2,$(words $(1)),$(1))))
$(call ci_chain,ci-synth $(CI_FLOW_STEPS) ci-layout)

# Checks of the layout. The early check reads only the placed design, so it
# runs beside the sign-off of the routed one. The equivalence and scan steps
# wait until that step has finished the layout, and run one after the other
# because both write the layout's netlist.
CI_LAYOUT := $(lastword ci-synth $(CI_FLOW_STEPS))
ci-run-ci-early: ci-run-$(CI_LAYOUT)
ci-run-ci-equiv: ci-run-ci-layout
ci-run-ci-scan: ci-run-ci-equiv
CI_NEEDS_ci-early := $(CI_LAYOUT)
CI_NEEDS_ci-equiv := $(CI_LAYOUT)
CI_NEEDS_ci-scan := $(CI_LAYOUT)

$(CI_RUNS): ci-run-%:
	+@start=$$(date +%s); result=pass; \
	for need in $(CI_NEEDS_$*); do \
	    grep -q '^pass' $(CI_DIR)/$$need.status 2>/dev/null || result="FAIL, not run as $$need failed"; \
	done; \
	if [ "$$result" = pass ]; then \
	    $(CI_MAKE) $* > $(CI_DIR)/$*.log 2>&1 || result=FAIL; \
	else \
	    echo "$$result" > $(CI_DIR)/$*.log; \
	fi; \
	echo "$$result, $$(( $$(date +%s) - start )) s" > $(CI_DIR)/$*.status; \
	echo "== $* $$(cat $(CI_DIR)/$*.status)"; \
	if [ "$$result" = FAIL ]; then tail -30 $(CI_DIR)/$*.log; fi

ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR); start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(words $(CI_STEPS)) --output-sync=target $(CI_RUNS); \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    status=$$(cat $(CI_DIR)/$$step.status 2>/dev/null || echo "FAIL, no result"); \
	    printf '%-12s %s\n' $$step "$$status"; \
	    case $$status in pass*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	echo "CI took $$(( $$(date +%s) - start )) s, logs in $(CI_DIR)"; \
	test $$failed -eq 0

clean:
	rm -rf build/synth build/bench build/signoff_early build/signoff_ci build/signoff_full
	rm -rf build/equiv build/layout_netlist build/scan_check build/xcheck/reset_x.log
