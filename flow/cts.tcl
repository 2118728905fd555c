# ============================================================================
# cts.tcl  Clock trees, post-tree timing repair at both corners
# ============================================================================

source flow/load.tcl
source flow/scan.tcl
source flow/corners.tcl
open_corners $flow_dir/6_placed.odb

estimate_parasitics -placement

# ============================================================================
# Trees
# ============================================================================

# The SRAM clock pins are register sinks behind their bank's gate, so the
# builder balances them with the flops rather than on a tree of their own.
clock_tree_synthesis -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew -apply_ndr $cts_ndr

# A gate with a handful of loads can be left driving them bare, which the
# sign-off does not count as a built tree: give each such net a leaf buffer.
set block [ord::get_db_block]
set mended 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated [pin_net $gate GCLK]
    if {$gated eq "NULL"} continue
    set bare 1
    foreach term [$gated getITerms] {
        if {[$term getInst] ne $gate && [is_repeater [$term getInst]]} {
            set bare 0
        }
    }
    if {$bare} {
        set name [$gate getName]
        insert_buffer -net [$gated getName] -buffer_cell $cts_leaf_buffer \
            -buffer_name ${name}_leaf -net_name ${name}_leaf
        incr mended
    }
}
puts "gated clock nets given a leaf buffer: $mended"
if {$mended} {
    repair_clock_tree -max_skew $cts_max_skew
}

constrain_built_tree
estimate_parasitics -placement
report_cts -out_file $report_dir/7_cts_tree.rpt

# ============================================================================
# Repair
# ============================================================================

# scan_en stays free: shift paths are repaired for hold with the rest.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

save_stage 7_cts

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_stage 7_cts "estimated from placement"
