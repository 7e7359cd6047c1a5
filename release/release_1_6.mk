# Release 1.6: ECO 2 again on release 1.4's spares, with V4 and every layer above it held
# The plan session reads release 1.4's final database and writes the new connections; the cut
# takes each changed net's wiring apart below V4, the route session routes the new pieces on M2
# to M4 with every other net held as special wiring, and the splice joins them to the kept
# wiring, which the stage then reads into release 1.4's database to check and time. No cell is
# added, removed, moved or resized. The rules of release 1.0 then write the final database and the
# hand-off views below build/release_1_6.

R16_DIR := $(BUILD)/release_1_6
# Cell and technology LEFs that the wiring script reads for vias and pins
R16_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
R16_PNR = $(R16_DIR)/pnr
R16_HANDOFF = $(R16_DIR)/handoff
R16_OWN = $(R16_DIR)/own_checks
R16_CONFIG := signoff/$(TOP)_1_6.toml
R16_SIGNOFF_NAME := $(TOP)_1_6

.PHONY: release-1.6 release-1.6-stage release-1.6-views signoff-1.6 checks-1.6 eco2-drc-1.6 eco2-windows-1.6

# Every rule of release 1.0, on release 1.6's folders, ECO 2's netlist and release 1.3's shift constraints
R16_MAKE = PNR_OUT_DIR=$(CURDIR)/$(R16_PNR) PNR_HANDOFF_DIR=$(CURDIR)/$(R16_HANDOFF) \
  PNR_SHIFT_SDC=$(CURDIR)/$(R13_SHIFT_SDC) $(MAKE) --no-print-directory -o $(R16_PNR)/5_eco.odb RELEASE=1.6 \
  PNR_RELEASE=1.2 SHIFT_SDC=$(R13_SHIFT_SDC) SYN_DIR=$(ECO2_DIR)/syn EQ_RTL_LIST=$(ECO2_DIR)/rtl.f \
  EQ_DIR=$(R16_DIR)/eq PNR_DIR=$(R16_PNR) HANDOFF_DIR=$(R16_HANDOFF) SIGNOFF_CONFIG=$(R16_CONFIG) \
  SIGNOFF_NAME=$(R16_SIGNOFF_NAME) DESIGN_JSON=$(ECO2_DIR)/design.json OWN_DIR=$(R16_OWN) R16_DIR=$(R16_DIR)
R16_FILES = $(R16_PNR)/final.def $(R16_PNR)/final.gds $(R16_PNR)/route.png $(R16_PNR)/units.png \
  $(foreach corner,$(VIEW_CORNERS),$(R16_HANDOFF)/$(TOP)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(R16_HANDOFF)/$(TOP)_$(mode)_$(corner).sdc)) \
  $(addprefix $(R16_HANDOFF)/phy_tx_lanes.,lef lib sv) $(R16_HANDOFF)/$(TOP)_scan_chains.csv \
  $(R16_HANDOFF)/$(TOP)_spare_cells.csv $(R16_HANDOFF)/$(TOP)_mask_list.csv

release-1.6-stage: release-1.4
	$(MAKE) --no-print-directory $(R16_PNR)/5_eco.odb

release-1.6: release-1.6-stage $(ECO2_DIR)/syn/$(TOP).v
	$(MAKE) --no-print-directory release-1.6-views

release-1.6-views:
	$(R16_MAKE) $(R16_FILES) $(R16_PNR)/eco2.png

# Scan chain order, spare table and mask list for the chip
ifeq ($(RELEASE),1.6)
$(HANDOFF_DIR)/$(TOP)_scan_chains.csv: $(FINAL_DEF)
	cp $(PNR_DIR)/scan_chains.csv $@

$(HANDOFF_DIR)/$(TOP)_spare_cells.csv: $(FINAL_DEF)
	cp $(PNR_DIR)/spare_cells.csv $@

$(HANDOFF_DIR)/$(TOP)_mask_list.csv: $(FINAL_GDS) $(R14_PNR)/final.gds scripts/mask_list.py
	python3 scripts/mask_list.py --base $(R14_PNR)/final.gds --revision $(FINAL_GDS) --base-name 1.4 --revision-name 1.6 \
	  --allowed M1 V1 M2 V2 M3 V3 M4 --csv $@ | tee $(PNR_DIR)/mask_list.txt

OWN_CHECKS := $(subst --out $(OWN_DIR)/scan_shift,--chains $(HANDOFF_DIR)/$(TOP)_scan_chains.csv --out $(OWN_DIR)/scan_shift,$(OWN_CHECKS))
OWN_CHECKS += "scan chain rules|python3 tests/check_floorplan.py --def $(FINAL_DEF) --scan-only"
OWN_CHECKS += "hold cells|$(HOLD_CELLS_CHECK)"
OWN_CHECKS += "scan timing|$(SCAN_TIMING_CHECK)"
OWN_CHECKS += "spare cells|python3 scripts/spare_cells.py --def $(FINAL_DEF) --table $(HANDOFF_DIR)/$(TOP)_spare_cells.csv"
OWN_CHECKS += "clock trees and lanes against release 1.4|python3 scripts/release_compare.py --reports $(OWN_DIR)/timing \
  --reference release/release_1_4_timing.json"
OWN_CHECKS += "release comparison on a bad reference|bash tests/release_compare_test.sh $(OWN_DIR)/timing"
OWN_CHECKS += "spare routes|python3 scripts/spare_routes.py --start $(R14_PNR)/final.def --final $(FINAL_DEF) \
  --changed $(PNR_DIR)/eco2_nets.txt"
OWN_CHECKS += "spare routes on a moved net|bash tests/spare_routes_test.sh $(R14_PNR)/final.def $(FINAL_DEF) $(PNR_DIR)/eco2_nets.txt"
OWN_CHECKS += "mask list|python3 scripts/mask_list.py --base $(R14_PNR)/final.gds --revision $(FINAL_GDS) \
  --base-name 1.4 --revision-name 1.6 --allowed M1 V1 M2 V2 M3 V3 M4"
OWN_CHECKS += "wiring at V4 and above against release 1.4|python3 scripts/eco2_wires.py upper \
  --base $(R14_PNR)/final.def --revision $(FINAL_DEF) --lef $(R16_LEFS)"
OWN_CHECKS += "wiring at V4 and above on release 1.5's layout|bash tests/upper_layers_test.sh $(R14_PNR)/final.def \
  $(R15_PNR)/final.def"
OWN_CHECKS += "mask list on bad copies|bash tests/mask_list_test.sh"
endif

# Picture of the rewired spares for the run record
$(R16_PNR)/eco2.png: $(R16_PNR)/final.def flow/eco2_picture.tcl
	PNR_OUT_DIR=$(CURDIR)/$(R16_PNR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/eco2_picture.tcl

# DRC windows that the rewired nets touch
# The sign-off's DRC draws a sample of windows, so eco2-drc runs further seeds of release 1.6's
# DRC, ECO2_DRC_JOBS_1_6 at a time, until every touched window has been drawn or six seeds have run,
# and eco2-windows-1.6 lists the run that drew each touched window.
ECO2_DRC_SEEDS_1_6 ?= 1 2 3 4 5 6
ECO2_DRC_JOBS_1_6 ?= 3
ECO2_DRC_CORES_1_6 ?= 4
ECO2_DRC_RUNS_1_6 ?= $(BUILD)/signoff/$(R16_SIGNOFF_NAME) $(patsubst %/report.json,%,$(wildcard $(BUILD)/signoff/drc_r16_s*/report.json))

eco2-windows-1.6:
	@mkdir -p $(R16_OWN)/eco2_windows_1_6
	python3 scripts/drc_windows.py $(ECO2_DRC_RUNS_1_6) --json $(R16_OWN)/eco2_windows_1_6/drawn.json
	python3 scripts/eco_windows.py --def $(R16_PNR)/final.def --nets $$(cat $(R16_PNR)/eco2_nets.txt) \
	  --cells $$(awk -F, '$$9 == "used" {print $$1}' $(R16_PNR)/spare_cells.csv) \
	  --drawn $(R16_OWN)/eco2_windows_1_6/drawn.json | tee $(R16_OWN)/eco2_windows_1_6/windows.txt

eco2-drc-1.6:
	@set -- $(ECO2_DRC_SEEDS_1_6); \
	while [ $$# -gt 0 ]; do \
	  if $(MAKE) --no-print-directory eco2-windows-1.6 > /dev/null 2>&1; then echo "eco2 drc 1.6: every touched window drawn"; break; fi; \
	  batch=""; for index in $$(seq 1 $(ECO2_DRC_JOBS_1_6)); do [ $$# -gt 0 ] && { batch="$$batch $$1"; shift; }; done; \
	  for seed in $$batch; do \
	    echo "eco2 drc 1.6: seed $$seed, $$(date +%H:%M:%S)"; \
	    signoff run $(R16_CONFIG) -j $(ECO2_DRC_CORES_1_6) --only drc --seed $$seed --out $(BUILD)/signoff/drc_r16_s$$seed \
	      > $(BUILD)/signoff/drc_r16_s$$seed.log 2>&1 & \
	  done; \
	  wait; \
	done; \
	$(MAKE) --no-print-directory eco2-windows-1.6

# Sign-off of release 1.6 with its checks
signoff-1.6: release-1.6
	@status=0; \
	signoff run $(R16_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks-1.6 || status=1; \
	exit $$status

checks-1.6:
	@status=0; \
	$(R16_MAKE) own-checks || status=1; \
	$(R16_MAKE) handoff-check || status=1; \
	$(R16_MAKE) path-report || status=1; \
	exit $$status

# Release 1.6's stage on release 1.4's final database
# A make that runs release 1.0's rules on release 1.6's folders leaves this stage out.
R16_STAGE_SCRIPTS = flow/eco2_1_6_plan.tcl flow/eco2_route_1_6.tcl flow/eco2_1_6.tcl scripts/eco2_plan.py \
  scripts/eco2_wires.py
ifneq ($(PNR_DIR),$(R16_PNR))
$(R16_PNR)/eco2_1_6.sha256: FORCE
	$(call content_stamp,$(R14_PNR)/final.odb $(R14_PNR)/final.def $(R14_PNR)/spare_cells.csv $(BACKEND_COMMON) \
	  $(R13_SHIFT_SDC) $(R16_STAGE_SCRIPTS),$(TOOL_VERSIONS))

$(R16_PNR)/5_eco.odb: $(R16_PNR)/eco2_1_6.sha256
	@rm -f $@
	@echo "layout: flow/eco2_1_6_plan.tcl"
	PNR_OUT_DIR=$(CURDIR)/$(R16_PNR) PNR_START_DB=$(CURDIR)/$(R14_PNR)/final.odb PNR_START_DEF=$(CURDIR)/$(R14_PNR)/final.def \
	  PNR_SPARE_TABLE=$(CURDIR)/$(R14_PNR)/spare_cells.csv PNR_RELEASE=1.2 \
	  $(call stage_run,$(R16_PNR)/eco2_1_6_plan.log,flow/eco2_1_6_plan.tcl)
	python3 scripts/eco2_wires.py cut --start $(R14_PNR)/final.def --patched $(R16_PNR)/eco2_patched.def \
	  --plan $(R16_PNR)/eco2_plan.json --lef $(R16_LEFS) --route-def $(R16_PNR)/eco2_route.def \
	  --json $(R16_PNR)/eco2_cut.json --report $(R16_PNR)/eco2_cut.txt
	python3 -c 'import json, sys; print("\n".join(sorted(json.load(open(sys.argv[1]))["route"])))' \
	  $(R16_PNR)/eco2_cut.json > $(R16_PNR)/eco2_route_nets.txt
	@echo "layout: flow/eco2_route_1_6.tcl"
	PNR_OUT_DIR=$(CURDIR)/$(R16_PNR) PNR_ROUTE_DEF=$(CURDIR)/$(R16_PNR)/eco2_route.def \
	  PNR_ROUTE_NETS=$(CURDIR)/$(R16_PNR)/eco2_route_nets.txt PNR_RELEASE=1.2 \
	  $(call stage_run,$(R16_PNR)/eco2_route_1_6.log,flow/eco2_route_1_6.tcl)
	python3 scripts/eco2_wires.py splice --cut $(R16_PNR)/eco2_cut.json --routed $(R16_PNR)/eco2_routed.def \
	  --lef $(R16_LEFS) --tcl $(R16_PNR)/eco2_wires.tcl | tee $(R16_PNR)/eco2_splice.txt
	@echo "layout: flow/eco2_1_6.tcl"
	PNR_OUT_DIR=$(CURDIR)/$(R16_PNR) PNR_START_DB=$(CURDIR)/$(R14_PNR)/final.odb PNR_START_DEF=$(CURDIR)/$(R14_PNR)/final.def \
	  PNR_SPARE_TABLE=$(CURDIR)/$(R14_PNR)/spare_cells.csv PNR_SHIFT_SDC=$(CURDIR)/$(R13_SHIFT_SDC) \
	  PNR_RELEASE=1.2 $(call stage_run,$(R16_PNR)/eco2_1_6.log,flow/eco2_1_6.tcl)
	python3 scripts/eco2_wires.py upper --base $(R14_PNR)/final.def --revision $(R16_PNR)/5_eco.def \
	  --lef $(R16_LEFS) | tee $(R16_PNR)/eco2_upper.txt || { rm -f $@; exit 1; }
	cp $(R14_PNR)/scan_chains.csv $(R16_PNR)/scan_chains.csv
endif
