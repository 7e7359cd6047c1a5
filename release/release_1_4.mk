# Release 1.4: spare cells in release 1.3's base layers
# The stage reads release 1.3's final database, puts spare clusters into its fill, ties them,
# joins each spare flop to a clock leaf with headroom, routes the new connections and times both
# modes at SS, FF and TT. The rules of release 1.0 then write the final database and the hand-off
# views below build/release_1_4. A trial with a few tiles goes to its own folder:
#   make release-1.4 R14_DIR=build/release_1_4_trial SPARE_TILES="t00_05 t03_04"

R14_DIR := $(BUILD)/release_1_4
R14_PNR = $(R14_DIR)/pnr
R14_HANDOFF = $(R14_DIR)/handoff
R14_OWN = $(R14_DIR)/own_checks
R14_CONFIG := signoff/$(TOP)_1_4.toml
R14_SIGNOFF_NAME := $(TOP)_1_4
SPARE_TILES ?=

.PHONY: release-1.4 release-1.4-stage release-1.4-views signoff-1.4 checks-1.4 spare-windows

# Every rule of release 1.0, on release 1.4's folders and release 1.3's shift constraints
R14_MAKE = PNR_OUT_DIR=$(CURDIR)/$(R14_PNR) PNR_HANDOFF_DIR=$(CURDIR)/$(R14_HANDOFF) \
  PNR_SHIFT_SDC=$(CURDIR)/$(R13_SHIFT_SDC) $(MAKE) --no-print-directory -o $(R14_PNR)/5_eco.odb RELEASE=1.4 \
  PNR_RELEASE=1.2 SHIFT_SDC=$(R13_SHIFT_SDC) SYN_DIR=$(ECO1_DIR)/syn EQ_RTL_LIST=$(ECO1_DIR)/rtl.f \
  EQ_DIR=$(R14_DIR)/eq PNR_DIR=$(R14_PNR) HANDOFF_DIR=$(R14_HANDOFF) SIGNOFF_CONFIG=$(R14_CONFIG) \
  SIGNOFF_NAME=$(R14_SIGNOFF_NAME) DESIGN_JSON=$(ECO1_DIR)/design.json OWN_DIR=$(R14_OWN) R14_DIR=$(R14_DIR)
R14_FILES = $(R14_PNR)/final.def $(R14_PNR)/final.gds $(R14_PNR)/route.png $(R14_PNR)/units.png \
  $(foreach corner,$(VIEW_CORNERS),$(R14_HANDOFF)/$(TOP)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(R14_HANDOFF)/$(TOP)_$(mode)_$(corner).sdc)) \
  $(addprefix $(R14_HANDOFF)/phy_tx_lanes.,lef lib sv) $(R14_HANDOFF)/$(TOP)_scan_chains.csv \
  $(R14_HANDOFF)/$(TOP)_spare_cells.csv

release-1.4-stage: release-1.3
	$(MAKE) --no-print-directory $(R14_PNR)/5_eco.odb

release-1.4: release-1.4-stage
	$(MAKE) --no-print-directory release-1.4-views

release-1.4-views:
	$(R14_MAKE) $(R14_FILES) $(R14_PNR)/spares.png

# Scan chain order and spare table for the chip
ifeq ($(RELEASE),1.4)
$(HANDOFF_DIR)/$(TOP)_scan_chains.csv: $(FINAL_DEF)
	cp $(PNR_DIR)/scan_chains.csv $@

$(HANDOFF_DIR)/$(TOP)_spare_cells.csv: $(FINAL_DEF)
	cp $(PNR_DIR)/spare_cells.csv $@

OWN_CHECKS := $(subst --out $(OWN_DIR)/scan_shift,--chains $(HANDOFF_DIR)/$(TOP)_scan_chains.csv --out $(OWN_DIR)/scan_shift,$(OWN_CHECKS))
OWN_CHECKS += "scan chain rules|python3 tests/check_floorplan.py --def $(FINAL_DEF) --scan-only"
OWN_CHECKS += "hold cells|$(HOLD_CELLS_CHECK)"
OWN_CHECKS += "scan timing|$(SCAN_TIMING_CHECK)"
OWN_CHECKS += "spare cells|python3 scripts/spare_cells.py --def $(FINAL_DEF) --table $(HANDOFF_DIR)/$(TOP)_spare_cells.csv"
OWN_CHECKS += "clock trees and lanes against release 1.3|python3 scripts/release_compare.py --reports $(OWN_DIR)/timing \
  --reference release/release_1_3_timing.json"
OWN_CHECKS += "release comparison on a bad reference|bash tests/release_compare_test.sh $(OWN_DIR)/timing"
OWN_CHECKS += "spare routes|python3 scripts/spare_routes.py --start $(R13_PNR)/final.def --final $(FINAL_DEF)"
OWN_CHECKS += "spare routes on a moved net|bash tests/spare_routes_test.sh $(R13_PNR)/final.def $(FINAL_DEF)"
endif

# Picture of the spares for the run record
$(R14_PNR)/spares.png: $(R14_PNR)/final.def flow/spare_picture.tcl
	PNR_OUT_DIR=$(CURDIR)/$(R14_PNR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/spare_picture.tcl

# DRC windows that the spares, their tie nets and the clock stubs touch
# The sign-off's DRC draws a sample of windows, so spare-drc runs further seeds of release 1.4's
# DRC, three at a time, until every touched window has been drawn or six seeds have run, and
# spare-windows lists the run that drew each touched window. DRC_RUNS names the runs to read.
SPARE_DRC_SEEDS ?= 1 2 3 4 5 6
SPARE_DRC_JOBS ?= 3
SPARE_DRC_CORES ?= 4
DRC_RUNS ?= $(BUILD)/signoff/$(R14_SIGNOFF_NAME) $(patsubst %/report.json,%,$(wildcard $(BUILD)/signoff/drc_r14_s*/report.json))
SPARE_NETS = $$(awk -F, 'NR > 1 {print $$1}' $(R14_PNR)/spare_leaves.csv) \
  $$(awk -F, '$$3 == "TIEHI" || $$3 == "TIELO" {print $$1 "_net"}' $(R14_PNR)/spare_cells.csv)

.PHONY: spare-drc
spare-windows:
	@mkdir -p $(R14_OWN)/spare_windows
	python3 scripts/drc_windows.py $(DRC_RUNS) --json $(R14_OWN)/spare_windows/drawn.json
	python3 scripts/eco_windows.py --def $(R14_PNR)/final.def --cell-prefix spare_ --nets $(SPARE_NETS) \
	  --drawn $(R14_OWN)/spare_windows/drawn.json | tee $(R14_OWN)/spare_windows/windows.txt

spare-drc:
	@set -- $(SPARE_DRC_SEEDS); \
	while [ $$# -gt 0 ]; do \
	  if $(MAKE) --no-print-directory spare-windows > /dev/null 2>&1; then echo "spare drc: every touched window drawn"; break; fi; \
	  batch=""; for index in $$(seq 1 $(SPARE_DRC_JOBS)); do [ $$# -gt 0 ] && { batch="$$batch $$1"; shift; }; done; \
	  for seed in $$batch; do \
	    echo "spare drc: seed $$seed, $$(date +%H:%M:%S)"; \
	    signoff run $(R14_CONFIG) -j $(SPARE_DRC_CORES) --only drc --seed $$seed --out $(BUILD)/signoff/drc_r14_s$$seed \
	      > $(BUILD)/signoff/drc_r14_s$$seed.log 2>&1 & \
	  done; \
	  wait; \
	done; \
	$(MAKE) --no-print-directory spare-windows

# Sign-off of release 1.4 with its checks
signoff-1.4: release-1.4
	@status=0; \
	signoff run $(R14_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks-1.4 || status=1; \
	exit $$status

checks-1.4:
	@status=0; \
	$(R14_MAKE) own-checks || status=1; \
	$(R14_MAKE) handoff-check || status=1; \
	$(R14_MAKE) path-report || status=1; \
	exit $$status

# Release 1.4's stage on release 1.3's final database
# A make that runs release 1.0's rules on release 1.4's folders leaves this stage out.
ifneq ($(PNR_DIR),$(R14_PNR))
$(R14_PNR)/spare_1_4.sha256: FORCE
	$(call content_stamp,$(R13_PNR)/final.odb $(R13_PNR)/final.def $(BACKEND_COMMON) $(R13_SHIFT_SDC) flow/spare_1_4.tcl \
	  scripts/route_blockage.py,$(TOOL_VERSIONS) $(SPARE_TILES))

$(R14_PNR)/5_eco.odb: $(R14_PNR)/spare_1_4.sha256
	@echo "layout: flow/spare_1_4.tcl"
	python3 scripts/route_blockage.py $(R13_PNR)/final.def --out $(R14_PNR)/route_blockage.txt
	PNR_OUT_DIR=$(CURDIR)/$(R14_PNR) PNR_START_DB=$(CURDIR)/$(R13_PNR)/final.odb PNR_SHIFT_SDC=$(CURDIR)/$(R13_SHIFT_SDC) \
	  PNR_RELEASE=1.2 PNR_SPARE_TILES="$(SPARE_TILES)" $(call stage_run,$(R14_PNR)/spare_1_4.log,flow/spare_1_4.tcl)
	cp $(R13_PNR)/scan_chains.csv $(R14_PNR)/scan_chains.csv
endif
