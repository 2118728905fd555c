# ============================================================================
# Makefile  Synthesis and layout of lipari_demap
# ============================================================================

SHELL       := /bin/bash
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

.PHONY: cts groute route final gds layout
cts:       $(FLOW_DIR)/7_cts.odb
groute:    $(FLOW_DIR)/8_grt.odb
route:     $(FLOW_DIR)/9_route.odb
final:     $(FLOW_DIR)/10_final.odb
gds:       $(FLOW_DIR)/final.gds
layout:    gds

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
	$(call stamp,$(FLOW_DIR)/4_scan.odb flow/global_place.tcl flow/spares.tcl flow/scan.tcl $(FLOW_COMMON),$(THREADS))

$(STAMPS)/placed.sha: $(FLOW_DIR)/5_global.odb FORCE
	$(call stamp,$(FLOW_DIR)/5_global.odb flow/detail_place.tcl $(FLOW_COMMON),$(THREADS))

$(STAMPS)/image.sha: $(FLOW_DIR)/6_placed.def FORCE
	$(call stamp,$(FLOW_DIR)/6_placed.def flow/image.tcl flow/config.tcl,$(THREADS))

$(STAMPS)/cts.sha: $(FLOW_DIR)/6_placed.odb FORCE
	$(call stamp,$(FLOW_DIR)/6_placed.odb flow/cts.tcl flow/corners.tcl flow/scan.tcl $(FLOW_COMMON),$(THREADS))

$(STAMPS)/grt.sha: $(FLOW_DIR)/7_cts.odb FORCE
	$(call stamp,$(FLOW_DIR)/7_cts.odb flow/global_route.tcl flow/corners.tcl $(FLOW_COMMON),$(THREADS))

$(STAMPS)/route.sha: $(FLOW_DIR)/8_grt.odb FORCE
	$(call stamp,$(FLOW_DIR)/8_grt.odb flow/detail_route.tcl flow/corners.tcl $(FLOW_COMMON),$(THREADS))

$(STAMPS)/final.sha: $(FLOW_DIR)/9_route.odb FORCE
	$(call stamp,$(FLOW_DIR)/9_route.odb flow/finish.tcl flow/corners.tcl $(FLOW_COMMON),$(THREADS))

$(STAMPS)/gds.sha: $(FLOW_DIR)/final.def FORCE
	$(call stamp,$(FLOW_DIR)/final.def scripts/gds_merge.py tools/tools.mk,$(THREADS))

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

$(FLOW_DIR)/7_cts.odb: $(STAMPS)/cts.sha
	$(call layout,cts,7_cts)

$(FLOW_DIR)/8_grt.odb: $(STAMPS)/grt.sha
	$(call layout,global_route,8_grt)

$(FLOW_DIR)/9_route.odb: $(STAMPS)/route.sha
	$(call layout,detail_route,9_route)

$(FLOW_DIR)/10_final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(STAMPS)/final.sha
	$(call layout,finish,10_final)

$(FLOW_DIR)/final.gds: $(STAMPS)/gds.sha
	@mkdir -p $(LOGS)
	@echo "gds_merge -> $@"
	@start=$$(date +%s); \
	$(GDS_RUN) $(FLOW_DIR)/final.def $@ > $(LOGS)/11_gds.log 2>&1 || { tail -20 $(LOGS)/11_gds.log; exit 1; }; \
	echo "11_gds $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/runtime.txt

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

# ============================================================================
# Global placement checks
# ============================================================================

# Guards on the stitched placement. They also write the DEF and netlist that
# the early sign-off and the equivalence proof read, and detailed placement
# waits for them.
$(FLOW_DIR)/5_global.def $(FLOW_DIR)/5_global.v &: $(FLOW_DIR)/5_global.odb flow/check_global.tcl
	$(call layout,check_global,5_global_check)

$(STAMPS)/placed.sha: $(FLOW_DIR)/5_global.def

# ============================================================================
# Continuous integration
# ============================================================================

# make ci starts from an empty CI_DIR, runs every step even after a failure
# and ends with a summary. A step whose check could not run fails.
CI_DIR             ?= build/ci
CI_THREADS         ?= 6
CI_CONFIG          ?= signoff/lipari_demap.toml
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
CI_STEPS           := function flow equiv early floorplan
CI_FLOW_DIR         = $(CI_DIR)/flow
CI_SYNTH_DIR        = $(CI_DIR)/synth
CI_NETLIST         ?= $(CI_FLOW_DIR)/5_global.v
CI_EQUIV_DIR       ?= $(CI_DIR)/equiv

# The flow in CI's own folders, with the synthesis stages for the proof
CI_FLOW = SYNTH_STAGES=$(CI_SYNTH_DIR)/stages $(MAKE) --no-print-directory \
          FLOW_DIR=$(CI_FLOW_DIR) SYNTH_DIR=$(CI_SYNTH_DIR) THREADS=$(CI_THREADS) SYNTH_RUN='$(SYNTH_STAGES_RUN)'

.PHONY: ci $(CI_STEPS:%=ci-%)
$(CI_STEPS:%=ci-%): THREADS := $(CI_THREADS)

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci-$$step; then result=PASS; else result=FAIL; fi; \
	    echo "$$step $$result $$(( $$(date +%s) - start ))" >> $(CI_DIR)/summary.txt; \
	done
	@echo
	@awk '{ printf "%-10s %s %6d s\n", $$1, $$2, $$3; total += $$3; count[$$2]++ } \
	    END { printf "%-15s %6d s\n", "total", total; \
	          printf "%d passed, %d failed\n", count["PASS"], count["FAIL"]; exit count["FAIL"] > 0 }' \
	    $(CI_DIR)/summary.txt

ci-function:
	$(call signoff_run,$(CI_DIR)/function,--only $(CI_FUNCTION_CHECKS))

ci-flow:
	@$(CI_FLOW) $(CI_FLOW_DIR)/5_global.def $(CI_FLOW_DIR)/5_global.v
	@cat $(CI_FLOW_DIR)/reports/5_global_checks.rpt

ci-equiv:
	@$(CI_FLOW) $(CI_FLOW_DIR)/5_global.v
	$(call equiv,$(CI_NETLIST),$(CI_SYNTH_DIR)/stages,$(CI_EQUIV_DIR))

ci-early:
	@$(CI_FLOW) $(CI_FLOW_DIR)/5_global.def
	$(call signoff_run,$(CI_DIR)/early,--early $(CI_FLOW_DIR)/5_global.def)

ci-floorplan:
	@$(CI_FLOW) $(CI_FLOW_DIR)/6_placed.def
	python3 scripts/check_floorplan.py $(CI_FLOW_DIR)/6_placed.def --config flow/config.tcl

# signoff_run(folder, options): passes on exit 0 with a last verdict of PASS,
# OPEN or PARTIAL. FAIL, ERROR, a crash or a missing verdict fail the step.
define signoff_run
	@mkdir -p $(dir $(1))
	@signoff run $(CI_CONFIG) $(2) --out $(1) -j $(CI_THREADS) > $(1).log 2>&1; status=$$?; \
	cat $(1).log; \
	grep -E '^SIGNOFF ' $(1).log | tail -1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) ' && [ $$status -eq 0 ]
endef

# ============================================================================
# Four-state check after reset
# ============================================================================

# The bench ends with BENCH PASS only when no output is unknown after reset.
# The simulator's exit code alone does not say so, so the last line is read.
XCHECK_DIR     ?= build/xcheck
XCHECK_DEFINES ?=

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print("\n".join(d["files"] + ["sim/fakeram_256x128.sv", "sim/asap7_cells.sv", "tb/lipari_demap_xcheck_tb.sv"]))' $(DESIGN_JSON) > $(XCHECK_DIR)/files.f
	@$(FOUR_STATE_RUN) $(XCHECK_DIR)/files.f --top lipari_demap_xcheck_tb $(XCHECK_DEFINES) > $(XCHECK_DIR)/run.log 2>&1; status=$$?; \
	tail -5 $(XCHECK_DIR)/run.log; \
	[ $$status -eq 0 ] && [ "$$(tail -1 $(XCHECK_DIR)/run.log)" = "BENCH PASS" ]

# ============================================================================
# Clock gates
# ============================================================================

# The bench watches the clocks of all 24 SRAM banks and of the tracker and
# candidate array inside the design, four-state. It ends with BENCH PASS only
# when no rule was broken and every clock was seen both running and still,
# so the last line is read as for xcheck. The first errors are shown.
GATES_DIR ?= build/gates

.PHONY: gates
gates:
	@mkdir -p $(GATES_DIR)
	@python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print("\n".join(d["files"] + ["sim/fakeram_256x128.sv", "sim/asap7_cells.sv", "tb/lipari_demap_gates_tb.sv"]))' $(DESIGN_JSON) > $(GATES_DIR)/files.f
	@$(FOUR_STATE_RUN) $(GATES_DIR)/files.f --top lipari_demap_gates_tb > $(GATES_DIR)/run.log 2>&1; status=$$?; \
	grep -m 4 '^ERROR' $(GATES_DIR)/run.log; \
	tail -5 $(GATES_DIR)/run.log; \
	[ $$status -eq 0 ] && [ "$$(tail -1 $(GATES_DIR)/run.log)" = "BENCH PASS" ]

# ============================================================================
# Counters at the top of their range
# ============================================================================

# The counters bench runs on the base RTL and on the metal revision's, each
# from three test-only start values (2^32 - 2, 0x0000_FFFF with the lower half
# full, and 2^32 - 1), and ends with BENCH PASS only when every counter
# wrapped or held as its revision must. Each of the six runs has its own log.
COUNTERS_DIR     ?= build/counters
COUNTERS_STARTS  := FFFFFFFE 0000FFFF FFFFFFFF

.PHONY: counters
counters:
	@mkdir -p $(COUNTERS_DIR)
	@python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print("\n".join(d["files"] + ["sim/fakeram_256x128.sv", "sim/asap7_cells.sv", "tests/counters/lipari_demap_counters_tb.sv"]))' $(DESIGN_JSON) > $(COUNTERS_DIR)/files.f
	@failed=0; \
	for start in $(COUNTERS_STARTS); do \
	    for revision in base metal; do \
	        variant=$$revision-$$start; \
	        defines="+define+DEMAP_COUNTER_PRELOAD=32'h$$start"; \
	        [ $$revision = metal ] && defines="$$defines +define+DEMAP_METAL_REVISION"; \
	        $(FOUR_STATE_RUN) $(COUNTERS_DIR)/files.f --top lipari_demap_counters_tb --timescale 1ns/1ps $$defines \
	            +seed=1 +period_ns=1.0 > $(COUNTERS_DIR)/$$variant.log 2>&1; status=$$?; \
	        echo "$$variant: $$(tail -2 $(COUNTERS_DIR)/$$variant.log | tr '\n' ' ')"; \
	        [ $$status -eq 0 ] && [ "$$(tail -1 $(COUNTERS_DIR)/$$variant.log)" = "BENCH PASS" ] || failed=1; \
	    done; \
	done; \
	[ $$failed -eq 0 ]

# ============================================================================
# Sign-off
# ============================================================================

# make signoff builds every result from the sources, runs the sign-off
# command over all its checks, then the project's own checks, each with its
# log in SIGNOFF_DIR. SIGNOFF_FLAGS=--record writes runs/signoff.csv. Every step runs even after a failure, and the summary
# counts them. SIGNOFF FAIL and SIGNOFF OPEN both fail the first step, since
# only SIGNOFF PASS is signed off.
SIGNOFF_DIR    ?= build/signoff_run
SIGNOFF_CONFIG ?= signoff/lipari_demap.toml
SIGNOFF_STEPS  := signoff clock cells floorplan xcheck gates counters scan views eco-signoff eco-check \
                  meco-signoff meco-check
SIGNOFF_FLAGS  ?=

.PHONY: signoff $(SIGNOFF_STEPS:%=signoff-%)

signoff: layout
	@rm -rf $(SIGNOFF_DIR)
	@mkdir -p $(SIGNOFF_DIR)
	@for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory signoff-$$step; then result=PASS; else result=FAIL; fi; \
	    echo "$$step $$result $$(( $$(date +%s) - start ))" >> $(SIGNOFF_DIR)/summary.txt; \
	done
	@echo
	@awk '{ printf "%-10s %s %6d s\n", $$1, $$2, $$3; count[$$2]++ } \
	    END { printf "%d passed, %d failed\n", count["PASS"], count["FAIL"]; exit count["FAIL"] > 0 }' \
	    $(SIGNOFF_DIR)/summary.txt

signoff-signoff:
	@signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/lipari_demap -j $(THREADS) > $(SIGNOFF_DIR)/lipari_demap.log 2>&1; \
	tail -40 $(SIGNOFF_DIR)/lipari_demap.log; \
	grep -Eq '^SIGNOFF PASS ' $(SIGNOFF_DIR)/lipari_demap.log

signoff-clock:
	@FLOW_DIR=$(FLOW_DIR) $(LAYOUT_CHECK_RUN) scripts/check_clock.tcl > $(SIGNOFF_DIR)/clock.log 2>&1; status=$$?; \
	cat $(SIGNOFF_DIR)/clock.log; [ $$status -eq 0 ]

signoff-cells:
	@python3 scripts/check_cells.py $(FLOW_DIR)/final.v | tee $(SIGNOFF_DIR)/cells.log; exit $${PIPESTATUS[0]}

signoff-floorplan:
	@python3 scripts/check_floorplan.py $(FLOW_DIR)/final.def --config flow/config.tcl | tee $(SIGNOFF_DIR)/floorplan.log; exit $${PIPESTATUS[0]}

# The ECO revision, built on the routed base, with its own configuration
signoff-eco-signoff:
	@$(MAKE) --no-print-directory eco > $(SIGNOFF_DIR)/eco_build.log 2>&1 || { tail -20 $(SIGNOFF_DIR)/eco_build.log; exit 1; }
	@signoff run signoff/lipari_demap_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/lipari_demap_eco -j $(THREADS) \
	    > $(SIGNOFF_DIR)/lipari_demap_eco.log 2>&1; \
	tail -40 $(SIGNOFF_DIR)/lipari_demap_eco.log; \
	grep -Eq '^SIGNOFF PASS ' $(SIGNOFF_DIR)/lipari_demap_eco.log

signoff-eco-check:
	@$(MAKE) --no-print-directory eco-check ECO_CHECK_DIR=$(SIGNOFF_DIR)/eco_checks

# The metal revision, patched onto the ECO revision's spares
signoff-meco-signoff:
	@$(MAKE) --no-print-directory meco > $(SIGNOFF_DIR)/meco_build.log 2>&1 || { tail -20 $(SIGNOFF_DIR)/meco_build.log; exit 1; }
	@signoff run signoff/lipari_demap_meco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/lipari_demap_meco -j $(THREADS) \
	    > $(SIGNOFF_DIR)/lipari_demap_meco.log 2>&1; \
	tail -40 $(SIGNOFF_DIR)/lipari_demap_meco.log; \
	grep -Eq '^SIGNOFF PASS ' $(SIGNOFF_DIR)/lipari_demap_meco.log

signoff-meco-check:
	@$(MAKE) --no-print-directory meco-check MECO_CHECK_DIR=$(SIGNOFF_DIR)/meco_checks

signoff-counters:
	@$(MAKE) --no-print-directory counters COUNTERS_DIR=$(SIGNOFF_DIR)/counters

# Views of both revisions, which also builds the ECO revision
signoff-views:
	@$(MAKE) --no-print-directory views > $(SIGNOFF_DIR)/views.log 2>&1; status=$$?; \
	grep -E '^(=== |MISS |PASS|FAIL)' $(SIGNOFF_DIR)/views.log; [ $$status -eq 0 ]

signoff-xcheck:
	@$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(SIGNOFF_DIR)/xcheck

signoff-gates:
	@$(MAKE) --no-print-directory gates GATES_DIR=$(SIGNOFF_DIR)/gates

signoff-scan:
	@bash scripts/scan_shift.sh $(FLOW_DIR)/final.v $(SIGNOFF_DIR)/scan_shift > $(SIGNOFF_DIR)/scan_shift.log 2>&1; status=$$?; \
	tail -20 $(SIGNOFF_DIR)/scan_shift.log; [ $$status -eq 0 ]

# ============================================================================
# Picture
# ============================================================================

# runs/layout.png is the README's picture of the routed layout, and
# runs/spares.png maps the spare clusters with the spares that the metal
# revision uses. Both are generated here and committed, since the layout is
# not.
.PHONY: picture
picture: $(FLOW_DIR)/final.def
	IMAGE_DEF=$(FLOW_DIR)/final.def IMAGE_PNG=runs/layout.png IMAGE_RESOLUTION=0.6 \
	$(VIEW_RUN) flow/image.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }
	$(GDS_PYTHON) scripts/spare_map.py --def $(MECO_DIR)/final.def --used $(MECO_DIR)/spares_used.txt --out runs/spares.png

include flow/eco.mk
include flow/meco.mk
include flow/views.mk
