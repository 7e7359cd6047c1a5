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
SIGNOFF_CONFIG := signoff/$(TOP).toml
# Layout behaviour of the release built; see release/release_1_2.mk
RELEASE ?= 1.0

# Sources
FUNC_SDC := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLACE_INPUTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl flow/place.tcl \
  flow/scan_stitch.tcl release/pins_release_1_1.csv

# Stage outputs
SYN_NETLIST := $(SYN_DIR)/$(TOP).v
PLACE_SCRIPTS ?= flow/floorplan.tcl flow/place.tcl
PLACED_DEF ?= $(PNR_DIR)/2_place.def
PLACED_NETLIST ?= $(PNR_DIR)/2_place.v
FINAL_DEF := $(PNR_DIR)/final.def
FINAL_GDS := $(PNR_DIR)/final.gds
HANDOFF_DIR := $(BUILD)/handoff
VIEW_CORNERS := SS FF TT

comma := ,
empty :=
space := $(empty) $(empty)

# Write the sha256 of the files and words given, and touch the stamp only when it changes
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: all synth place layout eco handoff equivalence equivalence-synth early check-floorplan test own-checks signoff clean FORCE
all: synth

include eco/eco1.mk
include eco/eco2.mk
include tools/tools.mk

# File list
$(SYN_DIR)/rtl.f: design.json FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Stages
synth: $(SYN_NETLIST)

place: $(PLACED_DEF)
	python3 scripts/cell_count.py $(PLACED_DEF)

layout: $(FINAL_DEF) $(FINAL_GDS) $(PNR_DIR)/place.png $(PNR_DIR)/route.png

# Pictures
$(PNR_DIR)/place.png: $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

$(PNR_DIR)/route.png: $(FINAL_DEF) flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/route_picture.tcl

# Picture of the units for the README
.PHONY: picture

picture: $(PNR_DIR)/units.png

$(PNR_DIR)/units.png: $(FINAL_DEF) flow/unit_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/unit_picture.tcl

handoff: layout $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)

# PHY black-box views from the final layout
PHY_VIEWS := $(addprefix $(HANDOFF_DIR)/phy_tx_lanes.,lef lib sv)

handoff: $(PHY_VIEWS)

$(PHY_VIEWS) &: $(FINAL_DEF) scripts/phy_views.py
	python3 scripts/phy_views.py --def $(FINAL_DEF) --out $(HANDOFF_DIR)

# Timing repair on the routed design, on its own extraction
eco: $(PNR_DIR)/5_eco.odb

# Equivalence of the synthesized and the placed netlist with the RTL
equivalence-synth: $(EQ_DIR)/synth/pass

equivalence: $(EQ_DIR)/placed/pass

# Floorplan and scan targets of the placed design
check-floorplan: $(PLACED_DEF)
	python3 tests/check_floorplan.py --def $(PLACED_DEF)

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

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# Checks for every landing
# Every check runs, also after one has failed, and the last line counts them.
TEST_STEPS := equivalence early check-floorplan

test:
	@passed=0; failed=0; failures=""; \
	echo "test: unfilled fields in the documents"; if bash tests/doc_fields.sh; then passed=$$((passed + 1)); else failed=$$((failed + 1)); failures="$$failures doc-fields"; fi; \
	echo "test: bench, mutants and coverage"; \
	if signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/test; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); failures="$$failures bench"; fi; \
	echo "test: bench of functional ECO 1"; \
	if $(MAKE) --no-print-directory eco1-test; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); failures="$$failures eco1-bench"; fi; \
	echo "test: bench of ECO 2"; \
	if $(MAKE) --no-print-directory eco2-test; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); failures="$$failures eco2-bench"; fi; \
	echo "test: synthesis and placement of release 1.2, which releases 1.3 to 1.6 keep"; \
	if $(MAKE) --no-print-directory release-1.2-place; then \
	  passed=$$((passed + 1)); \
	  for step in $(TEST_STEPS); do \
	    echo "test: $$step of release 1.6's placement"; \
	    if $(R12_MAKE) SIGNOFF_CONFIG=$(R16_CONFIG) $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	  done; \
	else \
	  failed=$$((failed + 1 + $(words $(TEST_STEPS)))); failures="$$failures place $(TEST_STEPS)"; \
	fi; \
	[ -z "$$failures" ] || echo "test: failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Full sign-off, outside CI
# Every check runs, also after one has failed, and the last line counts them.
# Another layout is checked by setting PNR_DIR, HANDOFF_DIR, SIGNOFF_NAME (the sign-off run whose parasitics
# are read), DESIGN_JSON and OWN_DIR on the command line. OWN_DIR keeps its reports apart from release 1.0's.
SIGNOFF_NAME := $(TOP)
SIGNOFF_PARASITICS = $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics
DESIGN_JSON := design.json
OWN_DIR := $(BUILD)/own_checks
OWN_TIMING = CORNER=$(1) LAYOUT=$(FINAL_DEF) PARASITICS_DIR=$(abspath $(SIGNOFF_PARASITICS)) \
  REPORT_DIR=$(abspath $(OWN_DIR))/timing QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/$(2).tcl
OWN_CHECKS := \
  "four-state RTL|bash scripts/four_state.sh --design $(DESIGN_JSON) --out $(OWN_DIR)/four_state/rtl" \
  "four-state final netlist|bash scripts/four_state.sh --netlist $(HANDOFF_DIR)/$(TOP).v --out $(OWN_DIR)/four_state/netlist" \
  "scan shift|bash scripts/scan_shift.sh --netlist $(HANDOFF_DIR)/$(TOP).v --out $(OWN_DIR)/scan_shift" \
  "SLVT share|python3 scripts/slvt_share.py $(FINAL_DEF)" \
  "utilization|python3 scripts/utilization.py --max 65 $(FINAL_DEF)" \
  "clock trees SS|$(call OWN_TIMING,SS,clock_report)" \
  "clock trees FF|$(call OWN_TIMING,FF,clock_report)" \
  "lane table SS|$(call OWN_TIMING,SS,lane_table)" \
  "lane table FF|$(call OWN_TIMING,FF,lane_table)" \
  "PHY view|python3 tests/check_phy_view.py --def $(FINAL_DEF)" \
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

# Full sign-off from a clean checkout
# Releases 1.0 and 1.2 are laid out side by side, functional ECO 1 is applied to release 1.0's
# final database as release 1.1, release 1.3 takes release 1.2's final database, release 1.4
# release 1.3's, and releases 1.5 and 1.6 release 1.4's, and the final layouts of releases 1.0 to
# 1.6 are compared with the released ones. make signoff then signs off the current release, 1.6,
# with its own checks, the hand-off views read back and the worst paths. make signoff-all also
# signs off releases 1.0 to 1.5, as many at a time as the free memory holds, each started once
# SIGNOFF_PEAK_GB is free or after an hour of waiting for it, then runs the checks of releases 1.3,
# 1.4 and 1.5 on their parasitics and the scan timing check on release 1.2's constraints, where it
# must fail. Every step runs, also after one has failed. signoff-1.0 to signoff-1.6 take one
# release each. SIGNOFF_FLAGS can add --record or --release.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 2
# Peak resident memory of one sign-off run in GB: 28.4 for release 1.1's in the clean run of cad1edd (runs/10_release_1_3.rst)
SIGNOFF_PEAK_GB ?= 29
SIGNOFF_RUNS = 1.0:$(SIGNOFF_CONFIG) 1.1:$(ECO1_CONFIG) 1.2:$(R12_CONFIG) 1.3:$(R13_CONFIG) 1.4:$(R14_CONFIG) \
  1.5:$(R15_CONFIG)
.PHONY: signoff-all signoff-1.0 signoff-1.1 signoff-builds

signoff-builds:
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) handoff eco1 release-1.5 release-1.6

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-builds || status=1; \
	$(MAKE) --no-print-directory release-defs || status=1; \
	echo "signoff: release 1.6, $(R16_CONFIG), $$(date +%H:%M:%S)"; \
	signoff run $(R16_CONFIG) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff_1.6.log || status=1; \
	$(MAKE) --no-print-directory checks-1.6 || status=1; \
	exit $$status

signoff-all:
	@status=0; \
	$(MAKE) --no-print-directory signoff || status=1; \
	available=$$(awk '/^MemAvailable:/ {print int($$2 / 1048576)}' /proc/meminfo); \
	slots=$$((available / $(SIGNOFF_PEAK_GB))); \
	[ $$slots -ge 1 ] || slots=1; \
	echo "signoff: $$available GB free, $(SIGNOFF_PEAK_GB) GB for each run, $$slots at a time"; \
	for run in $(SIGNOFF_RUNS); do \
	  while [ $$(jobs -pr | wc -l) -ge $$slots ]; do wait -n || true; done; \
	  waited=0; \
	  while [ $$(awk '/^MemAvailable:/ {print int($$2 / 1048576)}' /proc/meminfo) -lt $(SIGNOFF_PEAK_GB) ] \
	    && [ $$waited -lt 3600 ]; do sleep 30; waited=$$((waited + 30)); done; \
	  release=$${run%%:*}; config=$${run#*:}; \
	  echo "signoff: release $$release, $$config, $$(date +%H:%M:%S)"; \
	  (signoff run $$config $(SIGNOFF_FLAGS) > $(BUILD)/signoff_$$release.log 2>&1 && echo pass || echo fail) \
	    > $(BUILD)/signoff_$$release.status & \
	done; \
	wait; \
	for run in $(SIGNOFF_RUNS); do \
	  release=$${run%%:*}; \
	  echo "signoff: release $$release"; tail -n 3 $(BUILD)/signoff_$$release.log; \
	  [ "$$(cat $(BUILD)/signoff_$$release.status)" = pass ] || status=1; \
	done; \
	$(MAKE) --no-print-directory checks-1.3 || status=1; \
	$(MAKE) --no-print-directory checks-1.4 || status=1; \
	$(MAKE) --no-print-directory checks-1.5 || status=1; \
	$(MAKE) --no-print-directory scan-timing-on-1.2 || status=1; \
	exit $$status

signoff-1.0: handoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	$(MAKE) --no-print-directory path-report || status=1; \
	exit $$status

signoff-1.1: eco1
	@status=0; \
	signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(ECO1_MAKE) own-checks || status=1; \
	$(ECO1_MAKE) handoff-check || status=1; \
	$(ECO1_MAKE) path-report || status=1; \
	exit $$status

# Hand-off constraints
# One file for each mode and corner, from a timing session on the final layout that resolves every
# port budget as sign-off does, and a copy without set_driving_cell that the timing views read.
HANDOFF_MODES := func shift
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)

handoff: $(HANDOFF_SDCS)

$(HANDOFF_SDCS): $(HANDOFF_DIR)/$(TOP)_%.sdc: $(FINAL_DEF) $(FUNC_SDC) $(SHIFT_SDC) flow/handoff_sdc.tcl
	@echo "layout: hand-off constraints $*"
	PNR_SDC_MODE=$(firstword $(subst _, ,$*)) PNR_SDC_CORNER=$(lastword $(subst _, ,$*)) PNR_THREADS=$(THREADS) \
	  PNR_OUT_DIR=$(CURDIR)/$(PNR_DIR) PNR_HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) \
	  openroad -no_init -exit flow/handoff_sdc.tcl 2>&1 | tee $(PNR_DIR)/handoff_sdc_$*.log

$(HANDOFF_VIEWS): $(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)_func_%.sdc

# Hand-off netlist and constraints against the final layout, clock by clock
HANDOFF_SDC_CHECK = python3 scripts/handoff_sdc_check.py --jobs $(THREADS) --handoff-dir $(abspath $(HANDOFF_DIR)) \
  --layout $(abspath $(FINAL_DEF)) --signoff-parasitics $(abspath $(SIGNOFF_PARASITICS)) --out $(abspath $(OWN_DIR))/handoff_sdc \
  --block-sdc func=$(abspath $(FUNC_SDC)) --block-sdc shift=$(abspath $(SHIFT_SDC))

.PHONY: handoff-sdc-check
handoff-sdc-check: $(HANDOFF_SDCS)
	$(HANDOFF_SDC_CHECK)

OWN_CHECKS += "hand-off constraints|$(HANDOFF_SDC_CHECK)"

# Worst path per class for the run record: setup at SS and hold at FF, in both modes
# It is a report, so it fails only where a class has no path or the session cannot run.
PATH_REPORT_RUNS := SS:func FF:func SS:shift FF:shift

.PHONY: path-report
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

.PHONY: handoff-check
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

clean:
	rm -rf $(SYN_DIR) $(PNR_DIR) $(EQ_DIR) $(HANDOFF_DIR)

include release/release_1_2.mk
include release/release_1_3.mk
include release/release_1_4.mk
include release/release_1_5.mk
include release/release_1_6.mk
