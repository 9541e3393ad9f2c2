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
FLOW_VIEWS := $(FLOW_BUILD)/views/$(SRAM_NAME).lef $(FLOW_BUILD)/views/$(SRAM_NAME)_TT_1p8V_25C.lib
FLOW_SCRIPTS := flow/settings.tcl flow/common.tcl
FLOW_ENV := FLOW_BUILD=$(FLOW_BUILD) NETLIST=$(FLOW_NETLIST) SDC=$(FLOW_SDC)
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd

# One stage: $(call flow_stage,script,log)
flow_stage = mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports && \
    $(FLOW_ENV) $(PNR_RUN) $(1) > $(FLOW_BUILD)/logs/$(2).log 2>&1 \
    || (tail -30 $(FLOW_BUILD)/logs/$(2).log; exit 1)

.PHONY: flow floorplan place cts groute route finish gds picture check-floorplan check-route ci-flow \
    clock-report corridor-traffic

flow: gds picture check-floorplan check-route clock-report

# Run-time SRAM views: antenna gate area on every input pin, and no 0.04 ns
# transition limit, which no cell of the library can meet
$(FLOW_BUILD)/views/$(SRAM_NAME).lef: $(SRAM_KIT)/lef/$(SRAM_NAME).lef
	@mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

$(FLOW_BUILD)/views/$(SRAM_NAME)_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_VIEWS) $(FLOW_SCRIPTS) \
    flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl
	$(call flow_stage,flow/floorplan.tcl,1_floorplan)

$(FLOW_BUILD)/2_place.odb: $(FLOW_BUILD)/1_floorplan.odb flow/place.tcl flow/scan.tcl
	$(call flow_stage,flow/place.tcl,2_place)

$(FLOW_BUILD)/3_cts.odb: $(FLOW_BUILD)/2_place.odb flow/cts.tcl
	$(call flow_stage,flow/cts.tcl,3_cts)

$(FLOW_BUILD)/4_groute.odb: $(FLOW_BUILD)/3_cts.odb flow/global_route.tcl
	$(call flow_stage,flow/global_route.tcl,4_groute)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/4_groute.odb flow/route.tcl
	$(call flow_stage,flow/route.tcl,5_route)

$(FLOW_BUILD)/final.def: $(FLOW_BUILD)/5_route.odb flow/finish.tcl
	$(call flow_stage,flow/finish.tcl,6_finish)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$< -rd out_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lef_files="$(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(FLOW_BUILD)/views/$(SRAM_NAME).lef)" \
	    -rd gds_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_KIT)/gds/$(SRAM_NAME).gds" \
	    > $(FLOW_BUILD)/logs/7_gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/7_gds.log; exit 1)

$(FLOW_BUILD)/road_finder.png: $(FLOW_BUILD)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) DEF=$< IMAGE=$@ IMAGE_RESOLUTION=2.5 \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1

$(FLOW_BUILD)/2_place.def: $(FLOW_BUILD)/2_place.odb
	@test -f $@

floorplan: $(FLOW_BUILD)/1_floorplan.odb
place: $(FLOW_BUILD)/2_place.odb
cts: $(FLOW_BUILD)/3_cts.odb
groute: $(FLOW_BUILD)/4_groute.odb
route: $(FLOW_BUILD)/5_route.odb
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

check-route: $(FLOW_BUILD)/5_route.def
	$(call check_layout,$(FLOW_BUILD)/5_route.def,0,check_route)

$(FLOW_BUILD)/5_route.def: $(FLOW_BUILD)/5_route.odb
	@test -f $@

# Insertion delay and skew per clock, SRAM clock pins included, on the
# routed design at both corners
clock-report: $(FLOW_BUILD)/5_route.def
	@for corner in ss ff; do \
	    $(FLOW_ENV) DEF=$< CORNER=$$corner ROUTED=1 $(OPENROAD) -no_init -exit scripts/clock_report.tcl \
	        > $(FLOW_BUILD)/reports/clock_$$corner.rpt 2>&1 || exit 1; \
	    sed -n '/^clock insertion/,/^clk .*all/p' $(FLOW_BUILD)/reports/clock_$$corner.rpt; \
	done

# Nets across the middle of columns A and B, by corridor and unit
corridor-traffic: $(FLOW_BUILD)/2_place.def
	$(FLOW_ENV) DEF=$< $(OPENROAD) -no_init -exit scripts/corridor_traffic.tcl > $(FLOW_BUILD)/reports/corridor_traffic.rpt 2>&1
	sed -n '/^nets across/,/^groups/p' $(FLOW_BUILD)/reports/corridor_traffic.rpt

ci-flow: route check-floorplan check-route

CI_FLOW_STEPS += ci-flow
EARLY_INPUT := $(FLOW_BUILD)/2_place.def
SIGNOFF_INPUTS += $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds
