# ============================================================================
# eco_route.tcl  Detailed routes of the ECO's nets
# ============================================================================

source flow/eco_load.tcl
open_corners $flow_dir/eco_grt.odb
constrain_built_tree

detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1

# Saved ahead of extraction, which drops the router's patches
save_stage eco_route

# ============================================================================
# Reports
# ============================================================================

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage eco_route extracted
