# Layout flow: floorplan to routed database, GDS and picture

ifndef PNR
include tools/tools.mk
endif

OPENROAD ?= openroad
KLAYOUT ?= klayout

FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/road_finder.v
FLOW_SDC ?= constraints/func.sdc
SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLOW_VIEWS := $(FLOW_BUILD)/views/$(SRAM_NAME).lef $(FLOW_BUILD)/views/$(SRAM_NAME)_TT_1p8V_25C.lib \
    $(FLOW_BUILD)/views/$(SRAM_NAME)_TT_1p8V_25C_relaxed.lib
FLOW_SCRIPTS := flow/settings.tcl flow/common.tcl
FLOW_ENV := FLOW_BUILD=$(FLOW_BUILD) NETLIST=$(FLOW_NETLIST) SDC=$(FLOW_SDC)
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd

# One stage: $(call flow_stage,script,log)
flow_stage = mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports && \
    $(FLOW_ENV) $(PNR_RUN) $(1) > $(FLOW_BUILD)/logs/$(2).log 2>&1 \
    || (tail -30 $(FLOW_BUILD)/logs/$(2).log; exit 1)

.PHONY: flow floorplan place cts groute route fix finish gds picture check-floorplan check-route ci-flow \
    clock-report corridor-traffic area-report power-report trials

flow: gds picture check-floorplan check-route clock-report

# Run-time SRAM views: antenna gate area on every input pin, and the 0.04 ns
# transition limit of the address and mask pins, which no cell of the library
# can meet, raised to the 0.5 ns that the view keeps on its other inputs
$(FLOW_BUILD)/views/$(SRAM_NAME).lef: $(SRAM_KIT)/lef/$(SRAM_NAME).lef
	@mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

$(FLOW_BUILD)/views/$(SRAM_NAME)_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed 's/max_transition *: *0.04 *;/max_transition : 0.5 ;/' $< > $@

$(FLOW_BUILD)/views/$(SRAM_NAME)_TT_1p8V_25C_relaxed.lib: $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# Stage stamps, from the content of the sources that each stage reads. The
# floorplan's also holds the netlist, so that a synthesis run that gives the
# same netlist redoes no layout.
STAMPS := $(FLOW_BUILD)/stamps
STAGE_SOURCES := $(FLOW_SCRIPTS) $(FLOW_SDC)

$(STAMPS)/1_floorplan.sha256: STAMP_INPUTS = $(FLOW_NETLIST) $(STAGE_SOURCES) \
    flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl
$(STAMPS)/1_floorplan.sha256: | $(FLOW_NETLIST)
$(STAMPS)/2_place.sha256: STAMP_INPUTS = $(STAGE_SOURCES) flow/place.tcl flow/scan.tcl flow/fanout_trees.tcl
$(STAMPS)/3_cts.sha256: STAMP_INPUTS = $(STAGE_SOURCES) flow/cts.tcl flow/clock_tree.tcl
$(STAMPS)/4_groute.sha256: STAMP_INPUTS = $(STAGE_SOURCES) flow/global_route.tcl
$(STAMPS)/5_route.sha256: STAMP_INPUTS = $(STAGE_SOURCES) flow/route.tcl
$(STAMPS)/5_fix.sha256: STAMP_INPUTS = $(STAGE_SOURCES) flow/fix.tcl tools/hooks/routed_repair.tcl tools/hooks/wiring_check.tcl tools/hooks/route_mend.tcl
$(STAMPS)/6_finish.sha256: STAMP_INPUTS = $(STAGE_SOURCES) flow/finish.tcl
$(STAMPS)/7_gds.sha256: STAMP_INPUTS = flow/merge_gds.py
$(STAMPS)/picture.sha256: STAMP_INPUTS = $(FLOW_SCRIPTS) flow/picture.tcl

$(STAMPS)/%.sha256: FORCE
	@$(call content_stamp,$@,$(STAMP_INPUTS))

$(FLOW_BUILD)/1_floorplan.odb: $(STAMPS)/1_floorplan.sha256 $(FLOW_VIEWS)
	$(call flow_stage,flow/floorplan.tcl,1_floorplan)

$(FLOW_BUILD)/2_place.odb: $(FLOW_BUILD)/1_floorplan.odb $(STAMPS)/2_place.sha256
	$(call flow_stage,flow/place.tcl,2_place)

$(FLOW_BUILD)/3_cts.odb: $(FLOW_BUILD)/2_place.odb $(STAMPS)/3_cts.sha256
	$(call flow_stage,flow/cts.tcl,3_cts)

$(FLOW_BUILD)/4_groute.odb: $(FLOW_BUILD)/3_cts.odb $(STAMPS)/4_groute.sha256
	$(call flow_stage,flow/global_route.tcl,4_groute)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/4_groute.odb $(STAMPS)/5_route.sha256
	$(call flow_stage,flow/route.tcl,5_route)

# Timing ECO on the routed database
$(FLOW_BUILD)/5_fix.odb: $(FLOW_BUILD)/5_route.odb $(STAMPS)/5_fix.sha256
	$(call flow_stage,flow/fix.tcl,5_fix)

$(FLOW_BUILD)/final.def: $(FLOW_BUILD)/5_fix.odb $(STAMPS)/6_finish.sha256
	$(call flow_stage,flow/finish.tcl,6_finish)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def $(STAMPS)/7_gds.sha256
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$< -rd out_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lef_files="$(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(FLOW_BUILD)/views/$(SRAM_NAME).lef)" \
	    -rd gds_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_KIT)/gds/$(SRAM_NAME).gds" \
	    > $(FLOW_BUILD)/logs/7_gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/7_gds.log; exit 1)

$(FLOW_BUILD)/road_finder.png: $(FLOW_BUILD)/final.def $(STAMPS)/picture.sha256
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) DEF=$< IMAGE=$@ IMAGE_RESOLUTION=2.5 \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1

$(FLOW_BUILD)/2_place.def: $(FLOW_BUILD)/2_place.odb
	@test -f $@

floorplan: $(FLOW_BUILD)/1_floorplan.odb
place: $(FLOW_BUILD)/2_place.odb
cts: $(FLOW_BUILD)/3_cts.odb
groute: $(FLOW_BUILD)/4_groute.odb
route: $(FLOW_BUILD)/5_route.odb
fix: $(FLOW_BUILD)/5_fix.odb
finish: $(FLOW_BUILD)/final.def
gds: $(FLOW_BUILD)/final.gds
picture: $(FLOW_BUILD)/road_finder.png

# Floorplan and scan targets: utilization on the floorplan, the rest on the
# placed and the routed design
check_layout = $(FLOW_ENV) DEF=$(1) CHECK_UTILIZATION=$(2) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
    > $(FLOW_BUILD)/logs/$(3).log 2>&1; status=$$?; grep -E '^(check|note|PASS|FAIL)' $(FLOW_BUILD)/logs/$(3).log; exit $$status

check-floorplan: $(FLOW_BUILD)/2_place.def
	@status=0; \
	( $(call check_layout,$(FLOW_BUILD)/1_floorplan.def,1,check_floorplan) ) || status=1; \
	( $(call check_layout,$(FLOW_BUILD)/2_place.def,0,check_place) ) || status=1; \
	exit $$status

check-route: $(FLOW_BUILD)/5_fix.def
	$(call check_layout,$(FLOW_BUILD)/5_fix.def,0,check_route)

$(FLOW_BUILD)/5_fix.def: $(FLOW_BUILD)/5_fix.odb
	@test -f $@

# Insertion delay, skew and slew per clock, SRAM clock pins included, on the
# routed design at the three corners
clock-report: $(FLOW_BUILD)/5_fix.def
	@for corner in ss tt ff; do \
	    $(FLOW_ENV) DEF=$< CORNER=$$corner ROUTED=1 $(OPENROAD) -no_init -exit scripts/clock_report.tcl \
	        > $(FLOW_BUILD)/reports/clock_$$corner.rpt 2>&1 || exit 1; \
	    sed -n '/^clock insertion/,/^clk .*all/p;/^clock slew/,/^clk /p' $(FLOW_BUILD)/reports/clock_$$corner.rpt; \
	done

# Nets across the middle of columns A, B and C, by corridor and unit
corridor-traffic: $(FLOW_BUILD)/2_place.def
	$(FLOW_ENV) DEF=$< $(OPENROAD) -no_init -exit scripts/corridor_traffic.tcl > $(FLOW_BUILD)/reports/corridor_traffic.rpt 2>&1
	sed -n '/^nets across/,/^groups/p' $(FLOW_BUILD)/reports/corridor_traffic.rpt

ci-flow: fix check-floorplan check-route

CI_FLOW_STEPS += ci-flow
EARLY_INPUT := $(FLOW_BUILD)/2_place.def
SIGNOFF_INPUTS += $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds

# Class, unit and cause of every instance: $(call instance_classes,input,name),
# with the net table and summary that the area report also reads
instance_classes = $(FLOW_ENV) INPUT=$(1) INSTANCES=$(FLOW_BUILD)/reports/$(2)_instances.tsv \
    NETS=$(FLOW_BUILD)/reports/$(2)_nets.tsv SUMMARY=$(FLOW_BUILD)/reports/$(2)_summary.tsv \
    $(OPENROAD) -no_init -exit scripts/instance_classes.tcl > $(FLOW_BUILD)/logs/$(2)_classes.log 2>&1 \
    || (tail -20 $(FLOW_BUILD)/logs/$(2)_classes.log; exit 1)
area_tables = $(foreach table,instances nets summary,--$(table) $(FLOW_BUILD)/reports/$(1)_$(table).tsv)

# Cell area by unit and cause, at synthesis, placement and global routing,
# and the global routes' wire by net class
area-report: $(FLOW_BUILD)/4_groute.odb
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(call instance_classes,$(FLOW_NETLIST),synthesis)
	$(call instance_classes,$(FLOW_BUILD)/2_place.def,placement)
	$(call instance_classes,$(FLOW_BUILD)/4_groute.def,global_route)
	python3 scripts/area_breakdown.py $(call area_tables,synthesis) --label synthesis \
	    --json $(FLOW_BUILD)/reports/area_synthesis.json > $(FLOW_BUILD)/reports/area_synthesis.rpt
	python3 scripts/area_breakdown.py $(call area_tables,placement) --label placement \
	    --json $(FLOW_BUILD)/reports/area_placement.json > $(FLOW_BUILD)/reports/area_placement.rpt
	python3 scripts/area_breakdown.py $(call area_tables,global_route) \
	    --wire $(FLOW_BUILD)/reports/groute_wire.txt --label global_route \
	    --json $(FLOW_BUILD)/reports/area_global_route.json > $(FLOW_BUILD)/reports/area_global_route.rpt
	grep -A10 '^1\. ' $(FLOW_BUILD)/reports/area_global_route.rpt

# Power of a sign-off run by instance class, clock-tree level and unit, on
# the layout that the run itself exported
POWER_RUN ?= build/signoff_full
power-report:
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(FLOW_ENV) INPUT=$(POWER_RUN)/layout/final.odb INSTANCES=$(FLOW_BUILD)/reports/power_instances.tsv \
	    $(OPENROAD) -no_init -exit scripts/instance_classes.tcl > $(FLOW_BUILD)/logs/power_classes.log 2>&1 \
	    || (tail -20 $(FLOW_BUILD)/logs/power_classes.log; exit 1)
	python3 scripts/power_breakdown.py --classes $(FLOW_BUILD)/reports/power_instances.tsv --power-run $(POWER_RUN) \
	    > $(FLOW_BUILD)/reports/power.rpt
	sed -n '/^1\. /,/^$$/p;/^2\. /,/^$$/p' $(FLOW_BUILD)/reports/power.rpt

# Layout trials: a settings file of flow/trials taken to global routing in a
# build folder of its own (trial-NAME), or on to the routed timing ECO
# (trial-route-NAME)
TRIALS := $(basename $(notdir $(wildcard flow/trials/*.tcl)))
trial-%:
	FLOW_TRIAL_SETTINGS=$(abspath flow/trials/$*.tcl) $(MAKE) --no-print-directory \
	    groute corridor-traffic area-report FLOW_BUILD=build/trial_$*

trial-route-%:
	FLOW_TRIAL_SETTINGS=$(abspath flow/trials/$*.tcl) $(MAKE) --no-print-directory fix FLOW_BUILD=build/trial_$*

trials: $(addprefix trial-,$(TRIALS))
