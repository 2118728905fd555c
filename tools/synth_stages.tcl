# ============================================================================
# synth_stages.tcl  Synthesis that also writes the stages for eqcheck
# ============================================================================

# Same words as synth.tcl. The stages guide the equivalence proof and leave
# the netlist byte for byte as synth.tcl writes it, so this runs that script
# with synthesize given -stages SYNTH_STAGES.
rename synthesize synthesize_netlist
proc synthesize {args} {
    synthesize_netlist -stages $::env(SYNTH_STAGES) {*}$args
}
source tools/synth.tcl
