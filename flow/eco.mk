# Revision B: the patched RTL, its synthesis and the ECO on the routed base

REVB_BUILD := build/revb
REVB_RTL := $(patsubst rtl/%,$(REVB_BUILD)/rtl/%,$(RTL_FILES))

.PHONY: revb-rtl revb-lint revb-synth

# RTL copy with eco/revb.patch applied, and a design.json that names it with
# the same testbench
$(REVB_BUILD)/design.json: eco/revb.patch design.json $(RTL_FILES)
	rm -rf $(REVB_BUILD)/rtl
	mkdir -p $(REVB_BUILD)
	cp -r rtl $(REVB_BUILD)/rtl
	patch -p1 -s --no-backup-if-mismatch -d $(REVB_BUILD) < eco/revb.patch
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	    d["files"] = [f.replace("rtl/", "$(REVB_BUILD)/rtl/", 1) if f.startswith("rtl/") else f for f in d["files"]]; \
	    json.dump(d, open(sys.argv[1], "w"), indent=2); print(file=open(sys.argv[1], "a"))' $@

revb-rtl: $(REVB_BUILD)/design.json

revb-lint: revb-rtl
	$(MAKE) --no-print-directory lint RTL_FILES="$(REVB_RTL)"

# Synthesis of revision B, as the base's
REVB_SYNTH := $(REVB_BUILD)/synth
REVB_NETLIST := $(REVB_SYNTH)/road_finder.v
ECO_THREADS ?= 5

$(REVB_NETLIST): $(REVB_BUILD)/design.json constraints/func.sdc tools/synth.tcl tools/tools.mk
	@mkdir -p $(REVB_SYNTH)
	rm -f $@
	$(SYNTH_RUN) out=$(REVB_SYNTH) threads=$(ECO_THREADS) $(REVB_RTL) > $(REVB_SYNTH)/synth.log 2>&1 \
	    || (tail -20 $(REVB_SYNTH)/synth.log; exit 1)
	@cat $(REVB_SYNTH)/reports/results.txt

revb-synth: $(REVB_NETLIST)

# ECO on the routed base layout. BASE names the base's layout folder, which
# must hold 5_fix.odb (the routed database after its timing ECO), views/ and
# logs/2_place.log.
BASE ?= build/flow
ECO_BUILD := build/eco
ECO_ENV := FLOW_BUILD=$(ECO_BUILD) BASE=$(BASE) SDC=constraints/func.sdc ECO_THREADS=$(ECO_THREADS)
ECO_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

.PHONY: eco eco-equiv eco-equiv-run eco-scan-check

$(ECO_BUILD)/views/%: $(BASE)/views/%
	@mkdir -p $(@D)
	cp $< $@

ECO_VIEWS := $(ECO_BUILD)/views/$(SRAM_NAME).lef $(ECO_BUILD)/views/$(SRAM_NAME)_TT_1p8V_25C.lib

$(ECO_BUILD)/base.v: $(BASE)/5_fix.odb flow/eco.tcl $(ECO_VIEWS)
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_ENV) ECO_STEP=netlist $(PNR_RUN) flow/eco.tcl > $(ECO_BUILD)/logs/eco_netlist.log 2>&1 \
	    || (tail -20 $(ECO_BUILD)/logs/eco_netlist.log; exit 1)

$(ECO_BUILD)/base_chains.tsv: $(BASE)/5_fix.odb scripts/scan_chains.tcl
	@mkdir -p $(ECO_BUILD)/logs
	DB=$< OUT=$@ $(PNR_RUN) scripts/scan_chains.tcl > $(ECO_BUILD)/logs/base_chains.log 2>&1 \
	    || (tail -5 $(ECO_BUILD)/logs/base_chains.log; exit 1)

# Kept buffers that revision B ties to the other constant are tied anew
# first, so that the patch search sees only the rest of the change.
$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/base.v $(REVB_NETLIST) $(SYNTH_NETLIST) eco/find_patch.py eco/netlist.py eco/tie_kept.py
	python3 eco/tie_kept.py --base $(ECO_BUILD)/base.v --revised $(REVB_NETLIST) --base-synth $(SYNTH_NETLIST) \
	    --out $(ECO_BUILD)/base_tied.v --tcl $(ECO_BUILD)/ties.tcl > $(ECO_BUILD)/reports/tie_kept.log 2>&1 \
	    || (tail -20 $(ECO_BUILD)/reports/tie_kept.log; exit 1)
	@cat $(ECO_BUILD)/reports/tie_kept.log
	python3 eco/find_patch.py --base $(ECO_BUILD)/base_tied.v --revised $(REVB_NETLIST) --liberty $(ECO_LIBERTY) \
	    --out $(ECO_BUILD)/patch.json --tcl $@.new > $(ECO_BUILD)/reports/find_patch.log 2>&1 \
	    || (tail -20 $(ECO_BUILD)/reports/find_patch.log; exit 1)
	cat $(ECO_BUILD)/ties.tcl >> $@.new
	mv $@.new $@
	@grep -E '^(changed|check|patch)' $(ECO_BUILD)/reports/find_patch.log

$(ECO_BUILD)/final.def: $(ECO_BUILD)/patch.tcl $(ECO_BUILD)/base_chains.tsv flow/eco.tcl $(FLOW_SCRIPTS) flow/scan.tcl \
    tools/hooks/eco_sizing.tcl $(ECO_VIEWS)
	$(ECO_ENV) ECO_STEP=apply $(PNR_RUN) flow/eco.tcl > $(ECO_BUILD)/logs/eco.log 2>&1 \
	    || (tail -30 $(ECO_BUILD)/logs/eco.log; exit 1)
	@cat $(ECO_BUILD)/reports/eco.rpt | grep -v '^  '
	python3 scripts/eco_frozen_except.py --report $(ECO_BUILD)/reports/eco.rpt --config signoff/road_finder_revb.toml \
	    --base-def $(BASE)/final.def --eco-def $(ECO_BUILD)/final.def

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$< -rd out_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lef_files="$(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(ECO_BUILD)/views/$(SRAM_NAME).lef)" \
	    -rd gds_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_KIT)/gds/$(SRAM_NAME).gds" \
	    > $(ECO_BUILD)/logs/eco_gds.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/eco_gds.log; exit 1)

eco: $(ECO_BUILD)/final.gds

# Checks of the ECO netlist: equivalence with revision B's RTL, with scan
# held off, and the scan shift through every chain
ECO_SCAN := $(ECO_BUILD)/scan_check

# The checker takes revision B's RTL through a make of its own, since a
# target-specific RTL_FILES would reach the base's synthesis and layout
# through the prerequisites.
eco-equiv: $(ECO_BUILD)/final.def
	$(MAKE) --no-print-directory eco-equiv-run RTL_FILES="$(REVB_RTL)"

eco-equiv-run:
	$(call EQUIV_RUN,$(ECO_BUILD)/equiv,$(ECO_BUILD)/final.v,$(REVB_SYNTH)/stages)

eco-scan-check: $(ECO_BUILD)/final.def
	@mkdir -p $(ECO_SCAN)
	@DB=$(ECO_BUILD)/final.odb OUT=$(ECO_SCAN)/chains.tsv $(PNR_RUN) scripts/scan_chains.tcl > $(ECO_SCAN)/chains.log 2>&1 \
	    || (tail -5 $(ECO_SCAN)/chains.log; exit 1)
	@grep '^scan chains' $(ECO_SCAN)/chains.log
	python3 scripts/scan_shift.py bench --netlist $(ECO_BUILD)/final.v --chains $(ECO_SCAN)/chains.tsv \
	    --flow-log $(ECO_BUILD)/logs/eco.log --out $(ECO_SCAN)/scan_shift_tb.sv
	@$(call SIM_RUN,scan_shift_tb,$(ECO_BUILD)/final.v $(ECO_SCAN)/scan_shift_tb.sv) > $(ECO_SCAN)/scan_shift.log 2>&1; \
	status=$$?; grep -E '^(chain |flop order|scan_out|SCAN SHIFT)' $(ECO_SCAN)/scan_shift.log; \
	test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(ECO_SCAN)/scan_shift.log
