# ============================================================================
# eco_finish.tcl  Touched cells, fill, checks and the ECO's outputs
# ============================================================================

source flow/eco_load.tcl
open_corners $flow_dir/eco_route.odb
constrain_built_tree

# ============================================================================
# Touched cells
# ============================================================================

set changes [lsort -index 1 [cell_changes [read_cell_table $base_cells]]]
set channel [open $flow_dir/eco_cells.txt w]
foreach change $changes {
    puts $channel [join [concat [lrange $change 0 1] [lindex $change 2]] " "]
}
close $channel
set counts [dict create added 0 resized 0 moved 0 removed 0]
foreach change $changes {
    dict incr counts [lindex $change 0]
}
puts "touched cells: [dict get $counts added] added, [dict get $counts resized] resized,\
      [dict get $counts moved] moved, [dict get $counts removed] removed"

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# ============================================================================
# Checks
# ============================================================================

set faults [check_wiring]
if {$faults} {
    error "$faults wiring faults in the routed design"
}
drt::check_drc -output_file $report_dir/10_final_drc.rpt

# ============================================================================
# Outputs
# ============================================================================

# Saved ahead of extraction, which drops the router's patches
save_stage 10_final
write_def $flow_dir/final.def
write_verilog -remove_cells $fill_cells $flow_dir/final.v

# The timer sees the extraction only once it comes back through SPEF.
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef

# ============================================================================
# Reports
# ============================================================================

report_stage 10_final extracted
report_clock_skew -digits 1 > $report_dir/10_final_clock_skew.rpt
