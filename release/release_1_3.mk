# Release 1.3: release 1.2's layout under the shift and capture constraints
# The stage reads release 1.2's final database, times it in both modes with the shift constraints
# that leave scan_en free, and writes it unchanged below build/release_1_3 once nothing misses.
# The rules of release 1.0 then write the final database and the hand-off views there.

R13_DIR := $(BUILD)/release_1_3
R13_PNR := $(R13_DIR)/pnr
R13_HANDOFF := $(R13_DIR)/handoff
R13_OWN := $(R13_DIR)/own_checks
R13_CONFIG := signoff/$(TOP)_1_3.toml
R13_SIGNOFF_NAME := $(TOP)_1_3
R13_SHIFT_SDC := constraints/$(TOP)_shift_1_3.sdc

.PHONY: release-1.3 release-1.3-stage signoff-1.3 checks-1.3 scan-timing scan-timing-on-1.2

# Every rule of release 1.0, on release 1.3's folders and shift constraints; the stage database is
# taken as built, so that nothing before it is remade there
R13_MAKE = PNR_OUT_DIR=$(CURDIR)/$(R13_PNR) PNR_HANDOFF_DIR=$(CURDIR)/$(R13_HANDOFF) \
  PNR_SHIFT_SDC=$(CURDIR)/$(R13_SHIFT_SDC) $(MAKE) --no-print-directory -o $(R13_PNR)/5_eco.odb RELEASE=1.3 \
  PNR_RELEASE=1.2 SHIFT_SDC=$(R13_SHIFT_SDC) SYN_DIR=$(ECO1_DIR)/syn EQ_RTL_LIST=$(ECO1_DIR)/rtl.f \
  EQ_DIR=$(R13_DIR)/eq PNR_DIR=$(R13_PNR) HANDOFF_DIR=$(R13_HANDOFF) SIGNOFF_CONFIG=$(R13_CONFIG) \
  SIGNOFF_NAME=$(R13_SIGNOFF_NAME) DESIGN_JSON=$(ECO1_DIR)/design.json OWN_DIR=$(R13_OWN)
R13_FILES = $(R13_PNR)/final.def $(R13_PNR)/final.gds $(R13_PNR)/route.png $(R13_PNR)/units.png \
  $(foreach corner,$(VIEW_CORNERS),$(R13_HANDOFF)/$(TOP)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(R13_HANDOFF)/$(TOP)_$(mode)_$(corner).sdc)) \
  $(addprefix $(R13_HANDOFF)/phy_tx_lanes.,lef lib sv) $(R13_HANDOFF)/$(TOP)_scan_chains.csv

release-1.3-stage: release-1.2
	$(MAKE) --no-print-directory $(R13_PNR)/5_eco.odb

release-1.3: release-1.3-stage
	$(R13_MAKE) $(R13_FILES)

# Scan timing in shift: every chain member, lockup latch and clock gate has a rising scan_clk and a
# setup and a hold check at each scan pin, at SS and FF
SCAN_TIMING_CHECK = python3 scripts/scan_timing.py --layout $(FINAL_DEF) --parasitics-dir $(abspath $(SIGNOFF_PARASITICS)) \
  --chains $(HANDOFF_DIR)/$(TOP)_scan_chains.csv --sdc $(SHIFT_SDC) --jobs 2 --out $(OWN_DIR)/scan_timing

# Scan chain order for the tester, and the checks of release 1.2 that still apply
ifeq ($(RELEASE),1.3)
$(HANDOFF_DIR)/$(TOP)_scan_chains.csv: $(FINAL_DEF)
	cp $(PNR_DIR)/scan_chains.csv $@

OWN_CHECKS := $(subst --out $(OWN_DIR)/scan_shift,--chains $(HANDOFF_DIR)/$(TOP)_scan_chains.csv --out $(OWN_DIR)/scan_shift,$(OWN_CHECKS))
OWN_CHECKS += "scan chain rules|python3 tests/check_floorplan.py --def $(FINAL_DEF) --scan-only"
OWN_CHECKS += "hold cells|$(HOLD_CELLS_CHECK)"
OWN_CHECKS += "scan timing|$(SCAN_TIMING_CHECK)"
endif

scan-timing:
ifeq ($(RELEASE),1.3)
	$(SCAN_TIMING_CHECK)
else
	$(R13_MAKE) scan-timing
endif

# The scan timing check must fail on release 1.2's shift constraints
# It passes only where the check ran and found cells without their scan timing (exit 1).
scan-timing-on-1.2:
	@status=0; \
	python3 scripts/scan_timing.py --layout $(R12_PNR)/final.def --parasitics-dir $(abspath $(BUILD)/signoff/$(R12_SIGNOFF_NAME)/parasitics) \
	  --chains $(R12_HANDOFF)/$(TOP)_scan_chains.csv --sdc constraints/$(TOP)_shift.sdc --jobs 2 \
	  --out $(R12_OWN)/scan_timing_release_1_2 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "scan timing: fails on release 1.2's shift constraints, as it must"; \
	else echo "scan timing: exit $$status on release 1.2's shift constraints, not the failure expected"; exit 1; fi

# Sign-off of release 1.3 with its checks
# checks-1.3 runs the checks alone, on the parasitics of release 1.3's last sign-off.
signoff-1.3: release-1.3
	@status=0; \
	signoff run $(R13_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks-1.3 || status=1; \
	exit $$status

checks-1.3:
	@status=0; \
	$(R13_MAKE) own-checks || status=1; \
	$(R13_MAKE) handoff-check || status=1; \
	$(R13_MAKE) path-report || status=1; \
	exit $$status

# Release 1.3's stage on release 1.2's final database
# A make that runs release 1.0's rules on release 1.3's folders leaves this stage out.
ifneq ($(PNR_DIR),$(R13_PNR))
$(R13_PNR)/release_1_3.sha256: FORCE
	$(call content_stamp,$(R12_PNR)/final.odb $(BACKEND_COMMON) $(R13_SHIFT_SDC) flow/release_1_3.tcl,$(TOOL_VERSIONS))

$(R13_PNR)/5_eco.odb: $(R13_PNR)/release_1_3.sha256
	@echo "layout: flow/release_1_3.tcl"
	PNR_OUT_DIR=$(CURDIR)/$(R13_PNR) PNR_START_DB=$(CURDIR)/$(R12_PNR)/final.odb PNR_SHIFT_SDC=$(CURDIR)/$(R13_SHIFT_SDC) \
	  PNR_RELEASE=1.2 $(call stage_run,$(R13_PNR)/release_1_3.log,flow/release_1_3.tcl)
	cp $(R12_PNR)/scan_chains.csv $(R13_PNR)/scan_chains.csv
endif
