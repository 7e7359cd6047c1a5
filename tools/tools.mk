# Tool rules for otu4_tx

# Tools
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQ_TOOL ?= eqcheck
THREADS ?= 4
EQ_WALL_SECONDS ?= 3600

# Kit views at the slow corner
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
SRAM_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram7_64x256.lib
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(EQ_TOOL) --version)

# Synthesis
# The netlist is rebuilt only when the hash of the RTL, the constraints or the script changes.
$(SYN_DIR)/inputs.sha256: $(SYN_DIR)/rtl.f FORCE
	$(call content_stamp,$(RTL_FILES) $(FUNC_SDC) $(SYN_DIR)/rtl.f tools/synth.tcl,$(TOOL_VERSIONS))

$(SYN_NETLIST): $(SYN_DIR)/inputs.sha256
	@echo "synth: $(words $(RTL_FILES)) RTL files, $(THREADS) threads"
	rm -rf $(SYN_DIR)/stages
	$(SYNTH_TOOL) tools/synth.tcl $(CURDIR) $(SYN_DIR)/rtl.f $(SYN_DIR) $(THREADS) 2>&1 | tee $(SYN_DIR)/synth.log
	@grep -h "FLOW-040" $(SYN_DIR)/synth.log || true

# Layout
# Each layout script takes its netlist, constraints, folders and thread count from the
# environment. A stage is redone when the hash of its input database or of its scripts changes.
# The layout stages write build/pnr; the spare stage and the release's final rules write the
# release's own folders, starting from build/pnr's final database.
PNR_ENV = PNR_NETLIST=$(CURDIR)/$(SYN_NETLIST) PNR_SDC=$(CURDIR)/$(FUNC_SDC) PNR_SHIFT_SDC=$(CURDIR)/$(SHIFT_SDC) \
  PNR_THREADS=$(THREADS) FLOW_HOOK_DIR=$(CURDIR)/tools/hooks
PNR_RUN = $(PNR_ENV) PNR_OUT_DIR=$(CURDIR)/$(PNR_DIR) PNR_HANDOFF_DIR=$(CURDIR)/$(PNR_DIR)/views \
  $(PNR_TOOL) -exit -no_splash -threads $(THREADS)
RELEASE_RUN = $(PNR_ENV) PNR_OUT_DIR=$(CURDIR)/$(RELEASE_PNR) PNR_HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) \
  PNR_START_DB=$(CURDIR)/$(PNR_DIR)/final.odb $(PNR_TOOL) -exit -no_splash -threads $(THREADS)
PNR_COMMON = $(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl $(wildcard tools/hooks/*.tcl)
BACKEND_COMMON = $(PNR_COMMON) flow/backend_settings.tcl flow/hold_repair.tcl flow/stage_reports.tcl

$(PNR_DIR)/place.sha256: $(SYN_NETLIST) FORCE
	$(call content_stamp,$(SYN_NETLIST) $(PNR_COMMON) $(PLACE_INPUTS),$(TOOL_VERSIONS))

$(PLACED_DEF) $(PLACED_NETLIST) &: $(PNR_DIR)/place.sha256
	@for script in $(PLACE_SCRIPTS); do \
	  echo "layout: $$script"; \
	  $(PNR_RUN) -log $(PNR_DIR)/$$(basename $$script .tcl).log $$script || exit 1; \
	done

$(PNR_DIR)/cts.sha256: $(PLACED_DEF) FORCE
	$(call content_stamp,$(PNR_DIR)/2_place.odb $(BACKEND_COMMON) flow/cts.tcl flow/scan_reorder.tcl,$(TOOL_VERSIONS))

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/cts.sha256
	@echo "layout: flow/cts.tcl"
	$(PNR_RUN) -log $(PNR_DIR)/cts.log flow/cts.tcl

$(PNR_DIR)/route.sha256: $(PNR_DIR)/3_cts.odb FORCE
	$(call content_stamp,$(PNR_DIR)/3_cts.odb $(BACKEND_COMMON) flow/route.tcl,$(TOOL_VERSIONS))

$(PNR_DIR)/4_route.odb: $(PNR_DIR)/route.sha256
	@echo "layout: flow/route.tcl"
	$(PNR_RUN) -log $(PNR_DIR)/route.log flow/route.tcl

$(PNR_DIR)/eco.sha256: $(PNR_DIR)/4_route.odb FORCE
	$(call content_stamp,$(PNR_DIR)/4_route.odb $(BACKEND_COMMON) flow/eco.tcl,$(TOOL_VERSIONS))

$(PNR_DIR)/5_eco.odb: $(PNR_DIR)/eco.sha256
	@echo "layout: flow/eco.tcl"
	$(PNR_RUN) -log $(PNR_DIR)/eco.log flow/eco.tcl

$(PNR_DIR)/final.sha256: $(PNR_DIR)/5_eco.odb FORCE
	$(call content_stamp,$(PNR_DIR)/5_eco.odb $(BACKEND_COMMON) flow/finish.tcl,$(TOOL_VERSIONS))

$(LAYOUT_DEF) $(PNR_DIR)/final.odb &: $(PNR_DIR)/final.sha256
	@echo "layout: flow/finish.tcl"
	$(PNR_RUN) -log $(PNR_DIR)/finish.log flow/finish.tcl

# Spare cells in the fill of the final layout
$(RELEASE_PNR)/spare.sha256: $(LAYOUT_DEF) FORCE
	$(call content_stamp,$(PNR_DIR)/final.odb $(LAYOUT_DEF) $(BACKEND_COMMON) flow/spare_1_4.tcl scripts/route_blockage.py,$(TOOL_VERSIONS) $(SPARE_TILES))

$(RELEASE_PNR)/5_eco.odb: $(RELEASE_PNR)/spare.sha256
	@echo "layout: flow/spare_1_4.tcl"
	python3 scripts/route_blockage.py $(LAYOUT_DEF) --out $(RELEASE_PNR)/route_blockage.txt
	PNR_SPARE_TILES="$(SPARE_TILES)" $(RELEASE_RUN) -log $(RELEASE_PNR)/spare.log flow/spare_1_4.tcl
	cp $(PNR_DIR)/scan_chains.csv $(RELEASE_PNR)/scan_chains.csv

# Final database, netlist, abstract and parasitics of the release
$(RELEASE_PNR)/final.sha256: $(RELEASE_PNR)/5_eco.odb FORCE
	$(call content_stamp,$(RELEASE_PNR)/5_eco.odb $(BACKEND_COMMON) flow/finish.tcl,$(TOOL_VERSIONS))

$(FINAL_DEF) $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).lef &: $(RELEASE_PNR)/final.sha256
	@echo "layout: flow/finish.tcl on the release"
	$(RELEASE_RUN) -log $(RELEASE_PNR)/finish.log flow/finish.tcl

# Timing views, one session for each corner
$(HANDOFF_DIR)/$(TOP)_%.lib: $(FINAL_DEF)
	@echo "layout: timing view $*"
	PNR_VIEW_CORNER=$$(echo $* | tr A-Z a-z) $(RELEASE_RUN) -log $(RELEASE_PNR)/timing_view_$*.log flow/timing_view.tcl

# Equivalence
.PHONY: eqcheck eqcheck-synth
eqcheck: equivalence
eqcheck-synth: equivalence-synth

# The checker refuses links and inputs in its own folder, so each job runs in the real build folder
# with its inputs copied one level below. An x in the reference may take any value where the
# reader reports one.
EQ_LIBERTY = $(subst $(space),$(comma)$(space),$(foreach lib,$(CELL_LIBS) $(SRAM_LIBS),'$(lib)'))
EQ_REF_FLAGS = --top $(TOP) --ignore-assertions $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIBS)) -f $(EQ_RTL_LIST)
EQ_RTL_LIST ?= $(SYN_DIR)/rtl.f

# Arguments: job folder, further reference flags, cells to ignore
define eq_prepare
	rm -rf $(1)
	mkdir -p $(1)/in
	cp -r $(SYN_DIR)/stages $(1)/in/st
	$(SYNTH_TOOL) ref $(EQ_REF_FLAGS) $(2) -o $(1)/in/ref.v --findings $(1)/in/ref.found
	@sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQ_WALL_SECONDS)|" \
	  -e "s|@IGNORED@|$(3)|" \
	  -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case)[[:space:]]' $(1)/in/ref.found && echo dont_care || echo free)|" \
	  tools/eqcheck.yaml.in > $(1)/job.yaml
	@echo "eqcheck: job $(1)/job.yaml, golden_x $$(sed -n 's/^golden_x: //p' $(1)/job.yaml)"
endef

define eq_run
	cd $$(realpath $(1)) && $(EQ_TOOL) --config job.yaml 2>&1 | tee eqcheck.out
	touch $(1)/pass
endef

$(EQ_DIR)/synth/pass: $(SYN_NETLIST)
	@echo "eqcheck: synthesized netlist against the RTL"
	$(call eq_prepare,$(EQ_DIR)/synth,,)
	cp $(SYN_NETLIST) $(EQ_DIR)/synth/in/net.v
	$(call eq_run,$(EQ_DIR)/synth)

# Scan is stitched in layout, so the chain outputs leave both sides and scan_en is held at 0.
$(EQ_DIR)/placed/pass: $(PLACED_NETLIST)
	@echo "eqcheck: placed netlist against the RTL"
	$(call eq_prepare,$(EQ_DIR)/placed,--remove-port scan_out,'TAPCELL*')
	python3 tools/drop_ports.py scan_out < $(PLACED_NETLIST) > $(EQ_DIR)/placed/in/net.v
	$(call eq_run,$(EQ_DIR)/placed)
