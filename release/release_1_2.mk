# Release 1.2: a new layout of release 1.1's function with less hold repair
# It lays out the patched copy of functional ECO 1 and its synthesis with the layout stages of
# release 1.0 under PNR_RELEASE=1.2, which repairs hold with the kit's hold cells and orders the
# scan chains by clock leaf, and writes all of its results below build/release_1_2.

R12_DIR := $(BUILD)/release_1_2
R12_PNR := $(R12_DIR)/pnr
R12_HANDOFF := $(R12_DIR)/handoff
R12_OWN := $(R12_DIR)/own_checks
R12_CONFIG := signoff/$(TOP)_1_2.toml
R12_SIGNOFF_NAME := $(TOP)_1_2

.PHONY: release-1.2 release-1.2-place signoff-1.2 hold-cells release-defs

# Every rule of release 1.0, on release 1.2's folders and settings; the picture scripts take
# their folder from PNR_OUT_DIR
R12_MAKE = PNR_OUT_DIR=$(CURDIR)/$(R12_PNR) PNR_HANDOFF_DIR=$(CURDIR)/$(R12_HANDOFF) $(MAKE) --no-print-directory RELEASE=1.2 \
  SYN_DIR=$(ECO1_DIR)/syn EQ_RTL_LIST=$(ECO1_DIR)/rtl.f EQ_DIR=$(R12_DIR)/eq PNR_DIR=$(R12_PNR) \
  HANDOFF_DIR=$(R12_HANDOFF) SIGNOFF_CONFIG=$(R12_CONFIG) SIGNOFF_NAME=$(R12_SIGNOFF_NAME) \
  DESIGN_JSON=$(ECO1_DIR)/design.json OWN_DIR=$(R12_OWN)

release-1.2-place: eco1-synth
	$(R12_MAKE) place

release-1.2: eco1-synth
	$(R12_MAKE) handoff picture $(R12_HANDOFF)/$(TOP)_scan_chains.csv

# Hold cells of the final layout against release 1.1's
# Count, area and own power of the hold repair, read from the sign-off's parasitics and power.
HOLD_CELLS_CHECK = python3 scripts/hold_cells.py --layout $(FINAL_DEF) --parasitics-dir $(abspath $(SIGNOFF_PARASITICS)) \
  --power $(BUILD)/signoff/$(SIGNOFF_NAME)/power/instances.tsv --scan-chains $(PNR_DIR)/scan_chains.csv \
  --baseline signoff/hold_cells_release_1_1.json --max-fraction 0.5 --jobs 4 --out $(OWN_DIR)/hold_cells

# Scan chain order for the tester
# The clock tree stage writes the final order; the own scan check traces it in the hand-off netlist.
ifeq ($(RELEASE),1.2)
$(HANDOFF_DIR)/$(TOP)_scan_chains.csv: $(FINAL_DEF)
	cp $(PNR_DIR)/scan_chains.csv $@

OWN_CHECKS := $(subst --out $(OWN_DIR)/scan_shift,--chains $(HANDOFF_DIR)/$(TOP)_scan_chains.csv --out $(OWN_DIR)/scan_shift,$(OWN_CHECKS))
OWN_CHECKS += "scan chain rules|python3 tests/check_floorplan.py --def $(FINAL_DEF) --scan-only"
OWN_CHECKS += "hold cells|$(HOLD_CELLS_CHECK)"
endif

# The count of release 1.2's layout, whichever release the make was called for
hold-cells:
ifeq ($(RELEASE),1.2)
	$(HOLD_CELLS_CHECK)
else
	$(R12_MAKE) hold-cells
endif

# The released layouts of releases 1.0 and 1.1 must rebuild exactly
release-defs:
	sha256sum -c release/final_def.sha256

# Sign-off of release 1.2 with its checks
signoff-1.2: release-1.2
	@status=0; \
	signoff run $(R12_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(R12_MAKE) own-checks || status=1; \
	$(R12_MAKE) handoff-check || status=1; \
	$(R12_MAKE) path-report || status=1; \
	exit $$status
