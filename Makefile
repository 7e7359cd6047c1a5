# otu4_tx build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := otu4_tx
BUILD := build
SYN_DIR := $(BUILD)/syn
PNR_DIR := $(BUILD)/pnr
EQ_DIR := $(BUILD)/eq
RELEASE_DIR := $(BUILD)/release_2_0
RELEASE_PNR := $(RELEASE_DIR)/pnr
HANDOFF_DIR := $(RELEASE_DIR)/handoff
OWN_DIR := $(RELEASE_DIR)/own_checks
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_NAME := $(TOP)
SIGNOFF_PARASITICS = $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics

# Sources
FUNC_SDC := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift_1_3.sdc
DESIGN_JSON := design.json
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
PLACE_INPUTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl flow/place.tcl \
  flow/scan_stitch.tcl release/pins_release_1_1.csv

# Stage outputs
# build/pnr holds the layout through its final database; the release adds the spare cells to it
# and writes its final database and every hand-off view below build/release_2_0.
SYN_NETLIST := $(SYN_DIR)/$(TOP).v
PLACE_SCRIPTS := flow/floorplan.tcl flow/place.tcl
PLACED_DEF := $(PNR_DIR)/2_place.def
PLACED_NETLIST := $(PNR_DIR)/2_place.v
LAYOUT_DEF := $(PNR_DIR)/final.def
FINAL_DEF := $(RELEASE_PNR)/final.def
FINAL_GDS := $(RELEASE_PNR)/final.gds
VIEW_CORNERS := SS FF TT
# Tiles to take spares, all where empty; a trial with a few goes to its own folder:
#   make release RELEASE_DIR=build/release_2_0_trial SPARE_TILES="t00_05 t03_04"
SPARE_TILES ?=

comma := ,
empty :=
space := $(empty) $(empty)

# Write the sha256 of the files and words given, and touch the stamp only when it changes
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: all synth place layout eco release release-2.0 handoff picture equivalence equivalence-synth early \
  check-floorplan test own-checks handoff-check path-report signoff clean FORCE
all: synth

include tools/tools.mk
include tests/bench.mk

# File list
$(SYN_DIR)/rtl.f: $(DESIGN_JSON) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Stages
synth: $(SYN_NETLIST)

place: $(PLACED_DEF)
	python3 scripts/cell_count.py $(PLACED_DEF)

# Timing repair on the routed design, on its own extraction
eco: $(PNR_DIR)/5_eco.odb

layout: $(LAYOUT_DEF) $(PNR_DIR)/place.png

# Pictures
$(PNR_DIR)/place.png: $(PLACED_DEF) flow/picture.tcl
	PNR_OUT_DIR=$(CURDIR)/$(PNR_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

$(RELEASE_PNR)/route.png: $(FINAL_DEF) flow/route_picture.tcl
	PNR_OUT_DIR=$(CURDIR)/$(RELEASE_PNR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/route_picture.tcl

$(RELEASE_PNR)/spares.png: $(FINAL_DEF) flow/spare_picture.tcl
	PNR_OUT_DIR=$(CURDIR)/$(RELEASE_PNR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/spare_picture.tcl

# Picture of the units for the README
picture: $(RELEASE_PNR)/units.png

$(RELEASE_PNR)/units.png: $(FINAL_DEF) flow/unit_picture.tcl
	PNR_OUT_DIR=$(CURDIR)/$(RELEASE_PNR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/unit_picture.tcl

# Scan chain order and spare table for the chip
# The clock tree stage writes the final order; the own scan check traces it in the hand-off netlist.
$(HANDOFF_DIR)/$(TOP)_scan_chains.csv: $(FINAL_DEF)
	cp $(RELEASE_PNR)/scan_chains.csv $@

$(HANDOFF_DIR)/$(TOP)_spare_cells.csv: $(FINAL_DEF)
	cp $(RELEASE_PNR)/spare_cells.csv $@

# PHY black-box views from the final layout
PHY_VIEWS := $(addprefix $(HANDOFF_DIR)/phy_tx_lanes.,lef lib sv)

$(PHY_VIEWS) &: $(FINAL_DEF) scripts/phy_views.py
	python3 scripts/phy_views.py --def $(FINAL_DEF) --out $(HANDOFF_DIR)

# GDS merge
ASAP7 := $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram7_64x256.lef
GDS_CELLS = $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit has no layout for the SRAMs, so their cells stay empty in the merged GDS.
$(FINAL_GDS): $(FINAL_DEF) flow/gds_merge.py
	@echo "layout: GDS merge"
	klayout -zz -r flow/gds_merge.py -rd def=$(FINAL_DEF) -rd gds=$@ -rd platform=$(ASAP7) \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd allow_empty='^fakeram'
	cp $@ $(HANDOFF_DIR)/$(TOP).gds

# Hand-off constraints
# One file for each mode and corner, from a timing session on the final layout that resolves every
# port budget as sign-off does, and a copy without set_driving_cell that the timing views read.
HANDOFF_MODES := func shift
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)

$(HANDOFF_SDCS): $(HANDOFF_DIR)/$(TOP)_%.sdc: $(FINAL_DEF) $(FUNC_SDC) $(SHIFT_SDC) flow/handoff_sdc.tcl
	@echo "layout: hand-off constraints $*"
	PNR_SDC_MODE=$(firstword $(subst _, ,$*)) PNR_SDC_CORNER=$(lastword $(subst _, ,$*)) PNR_THREADS=$(THREADS) \
	  PNR_OUT_DIR=$(CURDIR)/$(RELEASE_PNR) PNR_HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) PNR_SHIFT_SDC=$(CURDIR)/$(SHIFT_SDC) \
	  openroad -no_init -exit flow/handoff_sdc.tcl 2>&1 | tee $(RELEASE_PNR)/handoff_sdc_$*.log

$(HANDOFF_VIEWS): $(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)_func_%.sdc

# Release 2.0: spare cells in the layout's fill, its final database and every hand-off view
RELEASE_FILES = $(FINAL_DEF) $(FINAL_GDS) $(HANDOFF_VIEWS) $(HANDOFF_SDCS) $(PHY_VIEWS) \
  $(HANDOFF_DIR)/$(TOP)_scan_chains.csv $(HANDOFF_DIR)/$(TOP)_spare_cells.csv \
  $(RELEASE_PNR)/route.png $(RELEASE_PNR)/units.png $(RELEASE_PNR)/spares.png

release: layout $(RELEASE_FILES)

release-2.0: release

handoff: release

# Equivalence of the synthesized and the placed netlist with the RTL
equivalence-synth: $(EQ_DIR)/synth/pass

equivalence: $(EQ_DIR)/placed/pass

# Floorplan and scan targets of the placed design
check-floorplan: $(PLACED_DEF)
	python3 tests/check_floorplan.py --def $(PLACED_DEF)

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# Checks for every landing
# Every check runs, also after one has failed, and the last line counts them.
TEST_STEPS := equivalence early check-floorplan

test:
	@passed=0; failed=0; failures=""; \
	echo "test: unfilled fields in the documents"; if bash tests/doc_fields.sh; then passed=$$((passed + 1)); else failed=$$((failed + 1)); failures="$$failures doc-fields"; fi; \
	echo "test: bench, mutants and coverage"; \
	if signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/test; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); failures="$$failures bench"; fi; \
	echo "test: unit tests of the lane FIFO, the lane bank and the reset assertion"; \
	if BUILD_DIR=$(BUILD)/tb_units $(MAKE) --no-print-directory bench-units; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); failures="$$failures units"; fi; \
	echo "test: synthesis and placement"; \
	if $(MAKE) --no-print-directory place; then \
	  passed=$$((passed + 1)); \
	  for step in $(TEST_STEPS); do \
	    echo "test: $$step of the placed design"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	  done; \
	else \
	  failed=$$((failed + 1 + $(words $(TEST_STEPS)))); failures="$$failures place $(TEST_STEPS)"; \
	fi; \
	[ -z "$$failures" ] || echo "test: failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Own checks on the release's final layout, on the parasitics of its last sign-off
# Every check runs, also after one has failed, and the last line counts them.
OWN_TIMING = CORNER=$(1) LAYOUT=$(FINAL_DEF) PARASITICS_DIR=$(abspath $(SIGNOFF_PARASITICS)) \
  REPORT_DIR=$(abspath $(OWN_DIR))/timing QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/$(2).tcl
SCAN_CHAIN_TABLE := $(HANDOFF_DIR)/$(TOP)_scan_chains.csv
SPARE_TABLE := $(HANDOFF_DIR)/$(TOP)_spare_cells.csv

# Hold cells against release 1.1's count, area and own power, from the sign-off's parasitics and power
HOLD_CELLS_CHECK = python3 scripts/hold_cells.py --layout $(FINAL_DEF) --parasitics-dir $(abspath $(SIGNOFF_PARASITICS)) \
  --power $(BUILD)/signoff/$(SIGNOFF_NAME)/power/instances.tsv --scan-chains $(RELEASE_PNR)/scan_chains.csv \
  --baseline signoff/hold_cells_release_1_1.json --max-fraction 0.5 --jobs 4 --out $(OWN_DIR)/hold_cells

# Scan timing in shift: every chain member, lockup latch and clock gate has a rising scan_clk and a
# setup and a hold check at each scan pin, at SS and FF
SCAN_TIMING_CHECK = python3 scripts/scan_timing.py --layout $(FINAL_DEF) --parasitics-dir $(abspath $(SIGNOFF_PARASITICS)) \
  --chains $(SCAN_CHAIN_TABLE) --sdc $(SHIFT_SDC) --jobs 2 --out $(OWN_DIR)/scan_timing

# Hand-off netlist and constraints against the final layout, clock by clock
HANDOFF_SDC_CHECK = python3 scripts/handoff_sdc_check.py --jobs $(THREADS) --handoff-dir $(abspath $(HANDOFF_DIR)) \
  --layout $(abspath $(FINAL_DEF)) --signoff-parasitics $(abspath $(SIGNOFF_PARASITICS)) --out $(abspath $(OWN_DIR))/handoff_sdc \
  --block-sdc func=$(abspath $(FUNC_SDC)) --block-sdc shift=$(abspath $(SHIFT_SDC))

OWN_CHECKS := \
  "four-state RTL|bash scripts/four_state.sh --design $(DESIGN_JSON) --out $(OWN_DIR)/four_state/rtl" \
  "four-state final netlist|bash scripts/four_state.sh --netlist $(HANDOFF_DIR)/$(TOP).v --out $(OWN_DIR)/four_state/netlist" \
  "scan shift|bash scripts/scan_shift.sh --netlist $(HANDOFF_DIR)/$(TOP).v --chains $(SCAN_CHAIN_TABLE) --out $(OWN_DIR)/scan_shift" \
  "scan chain rules|python3 tests/check_floorplan.py --def $(FINAL_DEF) --scan-only" \
  "scan timing|$(SCAN_TIMING_CHECK)" \
  "hold cells|$(HOLD_CELLS_CHECK)" \
  "SLVT share|python3 scripts/slvt_share.py $(FINAL_DEF)" \
  "utilization|python3 scripts/utilization.py --max 65 $(FINAL_DEF)" \
  "clock trees SS|$(call OWN_TIMING,SS,clock_report)" \
  "clock trees FF|$(call OWN_TIMING,FF,clock_report)" \
  "lane table SS|$(call OWN_TIMING,SS,lane_table)" \
  "lane table FF|$(call OWN_TIMING,FF,lane_table)" \
  "PHY view|python3 tests/check_phy_view.py --def $(FINAL_DEF)" \
  "spare cells|python3 scripts/spare_cells.py --def $(FINAL_DEF) --table $(SPARE_TABLE)" \
  "spare routes|python3 scripts/spare_routes.py --start $(LAYOUT_DEF) --final $(FINAL_DEF)" \
  "spare routes on a moved net|bash tests/spare_routes_test.sh $(LAYOUT_DEF) $(FINAL_DEF)" \
  "hand-off constraints|$(HANDOFF_SDC_CHECK)" \
  "own checks on bad inputs|LAYOUT=$(FINAL_DEF) SPEF=$(SIGNOFF_PARASITICS)/SS.spef HANDOFF_DIR=$(HANDOFF_DIR) \
    OWN_DIR=$(OWN_DIR) bash tests/own_checks_selftest.sh"

own-checks:
	@passed=0; failed=0; failures=""; \
	for entry in $(OWN_CHECKS); do \
	  name=$${entry%%|*}; command=$${entry#*|}; \
	  echo "own check: $$name"; \
	  if [ -n "$${command// }" ] && eval "$$command"; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures, $$name"; fi; \
	done; \
	[ -z "$$failures" ] || echo "own checks failed:$${failures#,}"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: handoff-sdc-check
handoff-sdc-check: $(HANDOFF_SDCS)
	$(HANDOFF_SDC_CHECK)

# Hand-off views read back
# The abstract is compared with the GDS, the timing views with a timing session on the final layout
# at the slow corner, and the netlist is linked against the kit. Every part runs, also after one has
# failed, and the last line counts them.
HANDOFF_SPEF ?= $(SIGNOFF_PARASITICS)/SS.spef
HANDOFF_CHECK_DIR := $(OWN_DIR)/handoff
HANDOFF_PARTS := \
  "abstract and GDS|python3 scripts/handoff_layout.py --handoff $(HANDOFF_DIR)" \
  "timing views|HANDOFF=$(HANDOFF_DIR) LAYOUT=$(FINAL_DEF) SPEF=$(HANDOFF_SPEF) CORNER=SS REPORT_DIR=$(HANDOFF_CHECK_DIR) \
    QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit scripts/handoff_block_timing.tcl \
    && HANDOFF=$(HANDOFF_DIR) REPORT_DIR=$(HANDOFF_CHECK_DIR) sta -no_init -exit scripts/handoff_views.tcl" \
  "netlist and kit|HANDOFF=$(HANDOFF_DIR) sta -no_init -exit scripts/handoff_netlist.tcl"

handoff-check:
	@passed=0; failed=0; failures=""; \
	for entry in $(HANDOFF_PARTS); do \
	  name=$${entry%%|*}; command=$${entry#*|}; \
	  echo "handoff check: $$name"; \
	  if eval "$$command"; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures, $$name"; fi; \
	done; \
	[ -z "$$failures" ] || echo "handoff check failed:$${failures#,}"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Worst path per class for the run record: setup at SS and hold at FF, in both modes
# It is a report, so it fails only where a class has no path or the session cannot run.
PATH_REPORT_RUNS := SS:func FF:func SS:shift FF:shift

path-report:
	@failed=0; \
	for run in $(PATH_REPORT_RUNS); do \
	  corner=$${run%:*}; mode=$${run#*:}; \
	  echo "path report: $$corner $$mode"; \
	  sdc=$(abspath $(FUNC_SDC)); [ $$mode != shift ] || sdc=$(abspath $(SHIFT_SDC)); \
	  CORNER=$$corner MODE=$$mode SDC=$$sdc LAYOUT=$(FINAL_DEF) PARASITICS_DIR=$(abspath $(SIGNOFF_PARASITICS)) \
	    REPORT_DIR=$(abspath $(OWN_DIR))/timing QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -threads 2 -exit scripts/worst_paths.tcl || failed=$$((failed + 1)); \
	done; \
	echo "path report: $$failed of $(words $(PATH_REPORT_RUNS)) runs failed"; \
	[ $$failed -eq 0 ]

# Full sign-off from a clean checkout, outside CI
# The release is built, signed off, and then its own checks, the hand-off views read back and the
# worst paths run on the sign-off's parasitics, and the testbench's rate runs. Every step runs,
# also after one has failed, and the last line counts them. SIGNOFF_FLAGS can add --record or
# --release.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := own-checks handoff-check path-report bench-rate

signoff:
	@passed=0; failed=0; failures=""; \
	echo "signoff: build release 2.0, $$(date +%H:%M:%S)"; \
	if $(MAKE) --no-print-directory release; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); failures="$$failures release"; fi; \
	echo "signoff: $(SIGNOFF_CONFIG), $$(date +%H:%M:%S)"; \
	if signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(SIGNOFF_NAME) 2>&1 | tee $(BUILD)/signoff_$(SIGNOFF_NAME).log; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); failures="$$failures signoff"; fi; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step, $$(date +%H:%M:%S)"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "signoff: failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(SYN_DIR) $(PNR_DIR) $(EQ_DIR) $(RELEASE_DIR)
