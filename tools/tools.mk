# ============================================================================
# tools.mk  Tool commands for synthesis and layout
# ============================================================================

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
VIEW_TOOL    := openroad

# Synthesis: script, top, netlist, report folder, then the RTL files
SYNTH_RUN     = $(SYNTH_TOOL) tools/synth.tcl

# Layout: one stage script a session, with the thread count pinned
LAYOUT_RUN    = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# Picture: the layout tool draws none, so OpenROAD renders the placed DEF
VIEW_RUN      = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# Versions, for tools/README.rst and the logs
tool-versions:
	@$(SYNTH_TOOL) --version 2>&1 | head -1
	@$(LAYOUT_TOOL) --version 2>&1 | head -1
	@echo "$(VIEW_TOOL) $$($(VIEW_TOOL) -version 2>&1 | head -1)"
