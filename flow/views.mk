# ============================================================================
# views.mk  Hand-off views of the routed block
# ============================================================================

VIEWS_DIR     ?= build/views
VIEWS_WORK     = $(VIEWS_DIR)/work
VIEWS_STAMPS   = $(VIEWS_WORK)/stamps
VIEWS_CORNERS := SS FF
VIEWS_SDC      = $(VIEWS_WORK)/sdc/func.sdc

VIEWS_MODELS   = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib)
VIEWS_MODES   := func shift
VIEWS_SDCS     = $(VIEWS_MODES:%=$(VIEWS_DIR)/$(TOP)_%.sdc)
VIEWS_COPIES   = $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef
VIEWS_FILES    = $(VIEWS_DIR)/$(TOP).lef $(VIEWS_MODELS) $(VIEWS_SDCS) $(VIEWS_COPIES)
VIEWS_SCRIPTS  = flow/views.tcl flow/config.tcl flow/load.tcl tools/tools.mk

.PHONY: views

views: $(VIEWS_DIR)/MANIFEST.txt
	@python3 scripts/check_views.py $(VIEWS_DIR) --def $(FLOW_DIR)/final.def \
	    --corners $(VIEWS_CORNERS) --config $(SIGNOFF_CONFIG) | tee $(VIEWS_WORK)/check.log; \
	exit $${PIPESTATUS[0]}

# ============================================================================
# Stamps
# ============================================================================

$(VIEWS_STAMPS)/sdc.sha: FORCE
	$(call stamp,$(SDC_FILES) flow/views.mk,)

$(VIEWS_STAMPS)/lef.sha: $(FLOW_DIR)/10_final.odb FORCE
	$(call stamp,$(FLOW_DIR)/10_final.odb $(VIEWS_SCRIPTS),$(THREADS))

$(VIEWS_STAMPS)/model.sha: $(FLOW_DIR)/10_final.odb $(VIEWS_SDC) FORCE
	$(call stamp,$(FLOW_DIR)/10_final.odb $(FLOW_DIR)/final.spef $(VIEWS_SDC) $(VIEWS_SCRIPTS),$(THREADS))

# ============================================================================
# Constraints for the timing models
# ============================================================================

# The functional SDC with its set_driving_cell line removed, sourcing the
# copy beside it. Either edit must hit exactly one line.
$(VIEWS_SDC): $(VIEWS_STAMPS)/sdc.sha
	@mkdir -p $(dir $@)
	@grep -v '^set_driving_cell ' constraints/$(TOP).sdc > $(dir $@)$(TOP).sdc
	@[ $$(( $$(wc -l < constraints/$(TOP).sdc) - $$(wc -l < $(dir $@)$(TOP).sdc) )) -eq 1 ] \
	    || { echo "views: expected one set_driving_cell line in constraints/$(TOP).sdc"; exit 1; }
	@sed 's|^source constraints/$(TOP).sdc$$|source $(dir $@)$(TOP).sdc|' constraints/func.sdc > $@
	@[ $$(grep -c '^source $(dir $@)$(TOP).sdc$$' $@) -eq 1 ] \
	    || { echo "views: constraints/func.sdc does not source constraints/$(TOP).sdc"; rm -f $@; exit 1; }

# ============================================================================
# Abstract and timing models
# ============================================================================

# views_session(view, log): one view in a fresh session of the layout tool
define views_session
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "views $(1) -> $@"
	@start=$$(date +%s); \
	VIEW=$(1) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_SDC=$(VIEWS_SDC) \
	$(LAYOUT_RUN) flow/views.tcl > $(VIEWS_WORK)/$(2).log 2>&1 || { tail -30 $(VIEWS_WORK)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_WORK)/runtime.txt
endef

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_STAMPS)/lef.sha
	$(call views_session,lef,lef)

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_STAMPS)/model.sha
	$(call views_session,$*,model_$*)

$(VIEWS_STAMPS)/constraints.sha: $(FLOW_DIR)/10_final.odb FORCE
	$(call stamp,$(FLOW_DIR)/10_final.odb $(FLOW_DIR)/final.spef $(SDC_FILES) $(VIEWS_SCRIPTS),$(THREADS))

$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_STAMPS)/constraints.sha
	$(call views_session,sdc_$*,sdc_$*)

# ============================================================================
# Copies
# ============================================================================

$(VIEWS_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(FLOW_DIR)/final.v
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/$(TOP).spef: $(FLOW_DIR)/10_final.odb
	@mkdir -p $(dir $@)
	cp $(FLOW_DIR)/final.spef $@

# ============================================================================
# Manifest
# ============================================================================

$(VIEWS_DIR)/MANIFEST.txt: $(VIEWS_FILES)
	@{ printf '%-24s %-64s  %s\n' file sha256 source; \
	  for file in $(VIEWS_FILES); do \
	    name=$$(basename $$file); \
	    case $$name in \
	      *.lef)        source="$(FLOW_DIR)/10_final.odb, abstract" ;; \
	      $(TOP)_*.lib) corner=$${name#$(TOP)_}; \
	                    source="$(FLOW_DIR)/10_final.odb and final.spef, corner $${corner%.lib}" ;; \
	      $(TOP).gds)   source=$(FLOW_DIR)/final.gds ;; \
	      $(TOP).v)     source=$(FLOW_DIR)/final.v ;; \
	      $(TOP).spef)  source=$(FLOW_DIR)/final.spef ;; \
	      *.sdc)        mode=$${name#$(TOP)_}; \
	                    source="constraints/$${mode%.sdc}.sdc, written resolved" ;; \
	    esac; \
	    printf '%-24s %-64s  %s\n' $$name $$(sha256sum $$file | cut -d' ' -f1) "$$source"; \
	  done; } > $@
