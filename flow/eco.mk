# ============================================================================
# eco.mk  ECO revision lipari_demap_eco on the routed base
# ============================================================================

# Included from the Makefile after its own rules, whose stamp macro, THREADS
# and FLOW_DIR it uses. The base's outputs are inputs here, read and hashed
# but never remade: make layout builds the base, make eco the revision.
# Sub-makes name both files, and the guard keeps this one from being read
# twice where the Makefile includes it.
ifndef ECO_MK
ECO_MK      := $(lastword $(MAKEFILE_LIST))
ECO_MAKE    := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(ECO_MK)

ECO_DIR     ?= build/eco
ECO_STAMPS  := $(ECO_DIR)/stamps
ECO_LOGS    := $(ECO_DIR)/logs
ECO_BASE    := $(FLOW_DIR)/10_final.odb
ECO_COMMON  := flow/eco_load.tcl flow/corners.tcl eco/func.sdc eco/shift.sdc $(ECO_REPAIR_HOOK) $(FLOW_COMMON)

.PHONY: eco eco-grt eco-route eco-final
eco:       $(ECO_DIR)/final.gds
eco-grt:   $(ECO_DIR)/eco_grt.odb
eco-route: $(ECO_DIR)/eco_route.odb
eco-final: $(ECO_DIR)/10_final.odb

# ============================================================================
# Stamps
# ============================================================================

$(ECO_STAMPS)/grt.sha: FORCE
	$(if $(wildcard $(ECO_BASE)),,$(error $(ECO_BASE) is missing, so make layout must build the base first))
	$(call stamp,$(ECO_BASE) flow/eco.tcl $(ECO_COMMON),$(THREADS))

$(ECO_STAMPS)/route.sha: $(ECO_DIR)/eco_grt.odb FORCE
	$(call stamp,$(ECO_DIR)/eco_grt.odb flow/eco_route.tcl $(ECO_COMMON),$(THREADS))

$(ECO_STAMPS)/final.sha: $(ECO_DIR)/eco_route.odb FORCE
	$(call stamp,$(ECO_DIR)/eco_route.odb $(ECO_DIR)/base_cells.tsv flow/eco_finish.tcl $(ECO_COMMON),$(THREADS))

$(ECO_STAMPS)/gds.sha: $(ECO_DIR)/final.def FORCE
	$(call stamp,$(ECO_DIR)/final.def scripts/gds_merge.py tools/tools.mk,$(THREADS))

# ============================================================================
# Stages
# ============================================================================

$(ECO_DIR)/eco_grt.odb $(ECO_DIR)/base_cells.tsv &: $(ECO_STAMPS)/grt.sha
	$(call eco_layout,eco,eco_grt)

$(ECO_DIR)/eco_route.odb: $(ECO_STAMPS)/route.sha
	$(call eco_layout,eco_route,eco_route)

$(ECO_DIR)/10_final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef $(ECO_DIR)/eco_cells.txt &: $(ECO_STAMPS)/final.sha
	$(call eco_layout,eco_finish,10_final)

$(ECO_DIR)/final.gds: $(ECO_STAMPS)/gds.sha
	@mkdir -p $(ECO_LOGS)
	@echo "gds_merge -> $@"
	@start=$$(date +%s); \
	$(GDS_RUN) $(ECO_DIR)/final.def $@ > $(ECO_LOGS)/11_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/11_gds.log; exit 1; }; \
	echo "11_gds $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/runtime.txt

# eco_layout(script, log): one ECO stage in a fresh session of the layout tool
define eco_layout
	@mkdir -p $(ECO_LOGS)
	@echo "$(1) -> $@"
	@start=$$(date +%s); \
	ECO_DIR=$(ECO_DIR) BASE_DIR=$(FLOW_DIR) ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) $(LAYOUT_RUN) flow/$(1).tcl > $(ECO_LOGS)/$(2).log 2>&1 \
	    || { tail -30 $(ECO_LOGS)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/runtime.txt
endef

# ============================================================================
# Checks
# ============================================================================

# make eco-check builds the revision, then runs each check with its log in
# ECO_CHECK_DIR, every step even after a failure, and counts them. A single
# check can be pointed at other inputs through ECO_DEF, ECO_CELLS and
# ECO_CLOCK_DIR.
ECO_CHECK_DIR ?= $(ECO_DIR)/checks
ECO_DEF       ?= $(ECO_DIR)/final.def
ECO_CELLS     ?= $(ECO_DIR)/eco_cells.txt
ECO_CLOCK_DIR ?= $(ECO_DIR)
ECO_CHECKS    := pins cells clock

.PHONY: eco-check $(ECO_CHECKS:%=eco-check-%)

eco-check: eco
	@rm -rf $(ECO_CHECK_DIR)
	@mkdir -p $(ECO_CHECK_DIR)
	@for step in $(ECO_CHECKS); do \
	    echo "=== $$step"; \
	    start=$$(date +%s); \
	    if $(ECO_MAKE) eco-check-$$step; then result=PASS; else result=FAIL; fi; \
	    echo "$$step $$result $$(( $$(date +%s) - start ))" >> $(ECO_CHECK_DIR)/summary.txt; \
	done
	@echo
	@awk '{ printf "%-10s %s %6d s\n", $$1, $$2, $$3; count[$$2]++ } \
	    END { printf "%d passed, %d failed\n", count["PASS"], count["FAIL"]; exit count["FAIL"] > 0 }' \
	    $(ECO_CHECK_DIR)/summary.txt

# LLR pins on the east half of the south edge and clear of the pin channels,
# every other pin where the base has it
eco-check-pins:
	@mkdir -p $(ECO_CHECK_DIR)
	@python3 scripts/check_floorplan.py $(ECO_DEF) --config flow/config.tcl --pins eco --base-def $(FLOW_DIR)/final.def \
	    | tee $(ECO_CHECK_DIR)/pins.log; exit $${PIPESTATUS[0]}

# The list of touched cells matches the two DEFs and stays within 3%
eco-check-cells:
	@mkdir -p $(ECO_CHECK_DIR)
	@python3 eco/check_touched.py --base $(FLOW_DIR)/final.def --eco $(ECO_DEF) --list $(ECO_CELLS) \
	    | tee $(ECO_CHECK_DIR)/cells.log; exit $${PIPESTATUS[0]}

# Insertion delay and skew of clk on the revision's database
eco-check-clock:
	@mkdir -p $(ECO_CHECK_DIR)
	@FLOW_DIR=$(ECO_CLOCK_DIR) SDC_DIR=eco $(LAYOUT_CHECK_RUN) scripts/check_clock.tcl > $(ECO_CHECK_DIR)/clock.log 2>&1; \
	status=$$?; cat $(ECO_CHECK_DIR)/clock.log; [ $$status -eq 0 ]

endif
