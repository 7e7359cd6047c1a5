# Functional ECO 1: encoder 5 takes OA2 in FAS byte 5 (release 1.1)
# The ECO starts from release 1.0's final database, which the rules of the Makefile rebuild from
# the frozen RTL and scripts, and writes all of its own results below build/eco1.

ECO1_DIR := $(BUILD)/eco1
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/test.patch
ECO1_CONFIG := signoff/$(TOP)_eco1.toml
ECO1_PNR := $(ECO1_DIR)/pnr
ECO1_HANDOFF := $(ECO1_DIR)/handoff
ECO1_COPIED := rtl tb model tests design.json
ECO1_TEST_ONLY := $(BUILD)/eco1_test_only
RELEASE_PNR_DIR := $(BUILD)/pnr

.PHONY: eco1 eco1-source eco1-synth eco1-layout eco1-handoff eco1-test eco1-bench-on-1.0

# Patched copies
# The copy is made again only when a copied file, a patch or the script changes.
$(ECO1_DIR)/source.sha256: FORCE
	$(call content_stamp,$$(find $(ECO1_COPIED) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort) \
	  $(ECO1_PATCHES) scripts/eco_source.py,)

$(ECO1_DIR)/design.json $(ECO1_DIR)/rtl.f &: $(ECO1_DIR)/source.sha256
	python3 scripts/eco_source.py --out $(ECO1_DIR) $(ECO1_PATCHES)

eco1-source: $(ECO1_DIR)/design.json

# The test part alone, on release 1.0's RTL
$(ECO1_TEST_ONLY)/design.json: $(ECO1_DIR)/source.sha256
	python3 scripts/eco_source.py --out $(ECO1_TEST_ONLY) eco/eco1/test.patch

eco1-synth: $(ECO1_DIR)/syn/$(TOP).v

eco1-layout: $(ECO1_PNR)/5_eco.odb

# Final database, GDS and hand-off views of the ECO
# The rules of release 1.0 run again on the ECO's folders. The ECO's stage database is taken as
# built, so that nothing before it is remade there.
ECO1_MAKE = PNR_OUT_DIR=$(CURDIR)/$(ECO1_PNR) PNR_HANDOFF_DIR=$(CURDIR)/$(ECO1_HANDOFF) $(MAKE) --no-print-directory -o $(ECO1_PNR)/5_eco.odb \
  PNR_DIR=$(ECO1_PNR) HANDOFF_DIR=$(ECO1_HANDOFF) SIGNOFF_NAME=$(TOP)_eco1 DESIGN_JSON=$(ECO1_DIR)/design.json \
  OWN_DIR=$(ECO1_DIR)/own_checks
ECO1_HANDOFF_FILES = $(ECO1_PNR)/final.def $(ECO1_PNR)/final.gds $(ECO1_PNR)/route.png $(ECO1_PNR)/units.png \
  $(foreach corner,$(VIEW_CORNERS),$(ECO1_HANDOFF)/$(TOP)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO1_HANDOFF)/$(TOP)_$(mode)_$(corner).sdc)) \
  $(addprefix $(ECO1_HANDOFF)/phy_tx_lanes.,lef lib sv)

eco1-handoff: $(ECO1_PNR)/5_eco.odb
	$(ECO1_MAKE) $(ECO1_HANDOFF_FILES)

# The picture reads the final DEF, which the hand-off's own make writes, so it follows that make
# even when make runs jobs side by side.
eco1: eco1-synth eco1-handoff
	$(MAKE) --no-print-directory $(ECO1_PNR)/eco1.png

# Picture of the ECO's window for the run record
$(ECO1_PNR)/eco1.png: $(ECO1_PNR)/5_eco.odb $(ECO1_PNR)/final.def flow/eco1_picture.tcl
	PNR_OUT_DIR=$(CURDIR)/$(ECO1_PNR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/eco1_picture.tcl

# Bench of the ECO, for every landing
eco1-test: $(ECO1_DIR)/design.json
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/test_eco1

# The far-end check must fail on release 1.0's RTL
# It passes only where the bench ran and failed.
eco1-bench-on-1.0: $(ECO1_TEST_ONLY)/design.json
	@out=$(BUILD)/signoff/eco1_bench_on_1.0; \
	signoff run $(ECO1_CONFIG) -D eco=$(ECO1_TEST_ONLY) --only design,bench --out $$out || true; \
	python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
	  sys.exit(0 if checks.get("design", {}).get("status") == "pass" and checks.get("bench", {}).get("status") == "fail" else 1)' \
	  $$out/report.json \
	  && echo "eco1: the bench fails on release 1.0's RTL, as it must" \
	  || { echo "eco1: the bench did not fail on release 1.0's RTL"; exit 1; }
