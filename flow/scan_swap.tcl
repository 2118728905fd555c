# ============================================================================
# scan_swap.tcl  Plain flops to their scan twins
# ============================================================================

source flow/load.tcl
source flow/scan.tcl
open_stage $flow_dir/3_pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Flops kept plain
# ============================================================================

# Reset synchronizers stay plain flops, so rst_n and hresetn alone decide the
# reset of each domain in capture, whatever was shifted. Those with an
# asynchronous clear have no scan twin anyway.
set kept [reset_synchronizer_flops $reset_ports $reset_sync_stages]
foreach instance [$block getInsts] {
    set master [[$instance getMaster] getName]
    if {[string match DFFASRHQN* $master]} {
        set clear [lindex [net_source [pin_net $instance RESETN]] 1]
        if {$clear in $reset_ports} {
            dict set kept $instance "reset synchronizer, cleared by $clear, no scan twin"
        } else {
            dict set kept $instance "asynchronous set or clear, no scan twin"
        }
    }
    foreach pattern $scan_excluded {
        if {[string match $pattern [$instance getName]]} {
            dict set kept $instance "named in scan_excluded"
        }
    }
}

# ============================================================================
# Swap
# ============================================================================

# The masters differ in pin count, so each flop is made anew under its own
# name with the same D, CLK and QN nets. SDFH has only QN, like DFFHQN. SE
# and SI stay open until the chains are stitched after global placement.
set swapped 0
foreach instance [$block getInsts] {
    set master [[$instance getMaster] getName]
    if {![regexp {^(DFFHQNx\d+)_ASAP7_75t_(L|R|SL)$} $master -> plain flavor]} continue
    if {[dict exists $kept $instance]} continue

    set name [$instance getName]
    set twin [$db findMaster [dict get $scan_twin $plain]_ASAP7_75t_$flavor]
    set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
    foreach pin {D CLK QN} {
        set net [pin_net $instance $pin]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $instance
    $scan_flop rename $name
    incr swapped
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ============================================================================
# Report
# ============================================================================

set report [open $report_dir/4_scan_swap.rpt w]
puts $report "swapped to scan flops: $swapped"
puts $report "kept plain: [dict size $kept]"
puts $report ""
puts $report [format "%-60s %s" flop reason]
dict for {instance reason} $kept {
    puts $report [format "%-60s %s" [$instance getName] $reason]
}
close $report
puts "swapped $swapped flops, kept [dict size $kept] plain"

save_stage 4_scan
