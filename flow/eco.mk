# Revision B: the patched RTL, its synthesis and the ECO on the routed base

REVB_BUILD := build/revb
REVB_RTL = $(patsubst rtl/%,$(REVB_BUILD)/rtl/%,$(RTL_FILES))

.PHONY: revb-rtl revb-lint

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
