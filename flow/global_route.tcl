# ============================================================================
# global_route.tcl  Global routes, antennas and repair on routed estimates
# ============================================================================

source flow/load.tcl
source flow/corners.tcl
open_corners $flow_dir/7_cts.odb

# The tree's port budgets are recomputed on this session's tree.
constrain_built_tree

# ============================================================================
# Routes
# ============================================================================

# No -allow_congestion: a route that overflows stops the stage.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -verbose -congestion_report_file $report_dir/8_grt_congestion.rpt
estimate_parasitics -global_routing

# ASAP7's LEF has no antenna rules, so this repairs nothing unless the
# kit gains some.
if {[check_antennas -report_file $report_dir/8_grt_antennas.rpt]} {
    repair_antennas -jumper_only
}

# ============================================================================
# Repair
# ============================================================================

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_grt_congestion_repaired.rpt
check_placement -verbose

save_stage 8_grt

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_stage 8_grt "estimated from global routes"
