# ============================================================================
# detail_route.tcl  Detailed routes and repair on extracted parasitics
# ============================================================================

source flow/load.tcl
source flow/corners.tcl
open_corners $flow_dir/8_grt.odb
constrain_built_tree

# ============================================================================
# Routes
# ============================================================================

detailed_route -output_drc $report_dir/9_route_drc.rpt -verbose 1

# Each round extracts, repairs and routes again, and is undone if it loses.
repair_routed_timing -extract_args [list -ext_model_file $extraction_rules] \
    -setup_margin $setup_margin -hold_margin $routed_hold_margin

# Saved ahead of extraction, which drops the router's patches
save_stage 9_route

# ============================================================================
# Reports
# ============================================================================

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage 9_route extracted
