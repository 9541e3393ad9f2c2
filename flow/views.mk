# Hand-off views of the base revision and of revision B

STA ?= sta

VIEWS_BUILD := build/views
VIEWS_BASE_LAYOUT ?= $(FLOW_BUILD)
VIEWS_REVB_LAYOUT ?= build/eco
VIEWS_THREADS ?= 2
VIEWS_CORNERS := ss tt ff

.PHONY: views views-base views-revb views-doc views-doc-revb

views: views-base views-revb

# $(call views_revision,name,layout folder[,revision whose pins it must share])
define views_revision
VIEWS_$(1)_FILES := $$(addprefix $(VIEWS_BUILD)/$(1)/$(TOP), .gds .lef .v _pg.v \
    $$(foreach corner,$(VIEWS_CORNERS),_$$(corner).lib _$$(corner).spef)) \
    $(VIEWS_BUILD)/$(1)/func.sdc $(VIEWS_BUILD)/$(1)/shift.sdc

views-$(1): $(VIEWS_BUILD)/$(1)/checks.done

$(VIEWS_BUILD)/$(1)/$(TOP).gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_BUILD)/$(1)/%.sdc: constraints/%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# Abstract and netlists in one session
$(VIEWS_BUILD)/$(1)/$(TOP).lef $(VIEWS_BUILD)/$(1)/$(TOP).v $(VIEWS_BUILD)/$(1)/$(TOP)_pg.v &: \
    $(2)/final.def flow/views.tcl $(FLOW_VIEWS)
	@mkdir -p $$(@D)/logs
	FLOW_BUILD=$(FLOW_BUILD) LAYOUT=$(2) OUT=$$(@D) THREADS=$(VIEWS_THREADS) VIEW=abstract \
	    $(PNR_RUN) flow/views.tcl > $$(@D)/logs/abstract.log 2>&1 || (tail -20 $$(@D)/logs/abstract.log; exit 1)

# Parasitics and timing model, one corner a session, under the functional
# constraints without their port driver
$(VIEWS_BUILD)/$(1)/logs/view.sdc: constraints/func.sdc
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

$(VIEWS_BUILD)/$(1)/$(TOP)_%.lib $(VIEWS_BUILD)/$(1)/$(TOP)_%.spef: \
    $(2)/final.def flow/views.tcl $(VIEWS_BUILD)/$(1)/logs/view.sdc $(FLOW_VIEWS)
	FLOW_BUILD=$(FLOW_BUILD) LAYOUT=$(2) OUT=$$(@D) THREADS=$(VIEWS_THREADS) VIEW=corner CORNER=$$* \
	    SDC=$(VIEWS_BUILD)/$(1)/logs/view.sdc \
	    $(PNR_RUN) flow/views.tcl > $$(@D)/logs/corner_$$*.log 2>&1 || (tail -20 $$(@D)/logs/corner_$$*.log; exit 1)

# Read-back of every view: pin sides of the abstract with the kit's
# technology LEF, both netlists linked, port timing of each model
$(VIEWS_BUILD)/$(1)/checks.done: $$(VIEWS_$(1)_FILES) flow/views_check.tcl scripts/view_tables.py \
    $(if $(3),$(VIEWS_BUILD)/$(3)/checks.done)
	rm -f $$@
	FLOW_BUILD=$(FLOW_BUILD) VIEWS=$$(@D) CHECK=abstract $(OPENROAD) -no_init -exit flow/views_check.tcl \
	    > $$(@D)/logs/check_abstract.log 2>&1 || (tail -20 $$(@D)/logs/check_abstract.log; exit 1)
	python3 scripts/view_tables.py check $$(@D)/logs/pins.tsv
	$(if $(3),diff -q $(VIEWS_BUILD)/$(3)/logs/pins.tsv $$(@D)/logs/pins.tsv)
	FLOW_BUILD=$(FLOW_BUILD) VIEWS=$$(@D) CHECK=netlist $(OPENROAD) -no_init -exit flow/views_check.tcl \
	    > $$(@D)/logs/check_netlist.log 2>&1 || (tail -20 $$(@D)/logs/check_netlist.log; exit 1)
	@grep '^netlist ' $$(@D)/logs/check_netlist.log
	@for corner in $(VIEWS_CORNERS); do \
	    FLOW_BUILD=$(FLOW_BUILD) VIEWS=$$(@D) CHECK=timing CORNER=$$$$corner $(STA) -no_init -exit flow/views_check.tcl \
	        > $$(@D)/logs/check_timing_$$$$corner.log 2>&1 || { tail -20 $$(@D)/logs/check_timing_$$$$corner.log; exit 1; }; \
	    grep '^timing model' $$(@D)/logs/check_timing_$$$$corner.log; \
	done
	touch $$@
endef

$(eval $(call views_revision,base,$(VIEWS_BASE_LAYOUT)))
# Revision B is an ECO on the routed base, so its outline and pins must not move
$(eval $(call views_revision,revb,$(VIEWS_REVB_LAYOUT),base))

# Tables of the integration notes, from the base views. VIEWS_RUN names the
# layout and sign-off run that the figures come from.
VIEWS_RUN ?= the layout in $(VIEWS_BASE_LAYOUT)

views-doc: $(VIEWS_BUILD)/base/checks.done
	python3 scripts/view_tables.py pins $(VIEWS_BUILD)/base/logs/pins.tsv --run "$(VIEWS_RUN)" -o doc/integration_pins.inc
	python3 scripts/view_tables.py timing $(VIEWS_BUILD)/base --run "$(VIEWS_RUN)" -o doc/integration_timing.inc

views-doc-revb: $(VIEWS_BUILD)/revb/checks.done
	python3 scripts/view_tables.py timing $(VIEWS_BUILD)/revb --run "$(VIEWS_RUN)" -o doc/integration_timing_revb.inc
