# ============================================================================
# Makefile  Synthesis and layout of lipari_demap
# ============================================================================

DESIGN_JSON ?= design.json
SYNTH_DIR   ?= build/synth
FLOW_DIR    ?= build/flow
THREADS     := 8

TOP         := lipari_demap
NETLIST     := $(SYNTH_DIR)/$(TOP).v
STAMPS      := $(FLOW_DIR)/stamps
LOGS        := $(FLOW_DIR)/logs
REPORTS     := $(FLOW_DIR)/reports

include tools/tools.mk

RTL_FILES    = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FILES   := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/config.tcl flow/load.tcl $(SDC_FILES) tools/tools.mk

FLOW_THREADS := $(THREADS)
export FLOW_DIR NETLIST FLOW_THREADS

.PHONY: synth floorplan pdn scan place clean tool-versions FORCE
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

synth:     $(NETLIST)
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn:       $(FLOW_DIR)/3_pdn.odb
scan:      $(FLOW_DIR)/4_scan.odb
place:     $(FLOW_DIR)/6_placed.odb $(REPORTS)/6_placed.png

# ============================================================================
# Stamps
# ============================================================================

# A stamp holds the hash of a stage's inputs and settings, and is rewritten
# only when that hash changes, so file dates alone never rerun a stage. The
# previous stage's output is also a prerequisite, so that it is made first.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(if $(wildcard $(DESIGN_JSON)),,$(error $(DESIGN_JSON) is missing, so the RTL file list is unknown))
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SDC_FILES) tools/tools.mk,$(TOP) $(THREADS))

$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/floorplan.tcl $(FLOW_COMMON),$(THREADS))

$(STAMPS)/pdn.sha: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON),$(THREADS))

$(STAMPS)/scan.sha: $(FLOW_DIR)/3_pdn.odb FORCE
	$(call stamp,$(FLOW_DIR)/3_pdn.odb flow/scan_swap.tcl flow/scan.tcl $(FLOW_COMMON),$(THREADS))

$(STAMPS)/global.sha: $(FLOW_DIR)/4_scan.odb FORCE
	$(call stamp,$(FLOW_DIR)/4_scan.odb flow/global_place.tcl flow/scan.tcl $(FLOW_COMMON),$(THREADS))

$(STAMPS)/placed.sha: $(FLOW_DIR)/5_global.odb FORCE
	$(call stamp,$(FLOW_DIR)/5_global.odb flow/detail_place.tcl $(FLOW_COMMON),$(THREADS))

$(STAMPS)/image.sha: $(FLOW_DIR)/6_placed.def FORCE
	$(call stamp,$(FLOW_DIR)/6_placed.def flow/image.tcl flow/config.tcl,$(THREADS))

# ============================================================================
# Stages
# ============================================================================

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	@echo "synthesis -> $@"
	@start=$$(date +%s); \
	$(SYNTH_RUN) $(TOP) $@ $(SYNTH_DIR) $(RTL_FILES) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/runtime.txt
	@cat $(SYNTH_DIR)/synth_summary.txt

$(FLOW_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call layout,floorplan,2_floorplan)

$(FLOW_DIR)/3_pdn.odb: $(STAMPS)/pdn.sha
	$(call layout,pdn,3_pdn)

$(FLOW_DIR)/4_scan.odb: $(STAMPS)/scan.sha
	$(call layout,scan_swap,4_scan)

$(FLOW_DIR)/5_global.odb: $(STAMPS)/global.sha
	$(call layout,global_place,5_global)

$(FLOW_DIR)/6_placed.odb $(FLOW_DIR)/6_placed.def &: $(STAMPS)/placed.sha
	$(call layout,detail_place,6_placed)

$(REPORTS)/6_placed.png: $(STAMPS)/image.sha
	@mkdir -p $(REPORTS)
	$(VIEW_RUN) flow/image.tcl > $(LOGS)/6_image.log 2>&1 || { tail -20 $(LOGS)/6_image.log; exit 1; }

# layout(script, log): one stage in a fresh session, timed into its log
define layout
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1) -> $@"
	@start=$$(date +%s); \
	$(LAYOUT_RUN) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/runtime.txt
endef

FORCE:

clean:
	rm -rf $(FLOW_DIR) $(SYNTH_DIR)
