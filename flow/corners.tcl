# ============================================================================
# corners.tcl  Slow and fast corners for the stages after placement
# ============================================================================

# Corners must be named before any library is read, so these stages open
# their database here rather than through open_stage. The scenes slow and
# fast time the functional constraints. Shift mode adds shift_slow and
# shift_fast, so that repair also meets the checks that only shift makes,
# such as reset removal at the synchronizers.
proc open_corners {database} {
    define_corners slow fast
    foreach library [concat $::slow_libs [list $::macro_lib]] {
        read_liberty -corner slow $library
    }
    foreach library [concat $::fast_libs [list $::macro_lib]] {
        read_liberty -corner fast $library
    }
    read_db $database
    # The first mode named takes over the default one, which must therefore
    # be named before any constraint is read.
    set_mode func
    set_up_timing
    read_sdc -mode shift $::shift_sdc
    define_scene shift_slow -mode shift -liberty [concat $::slow_libs [list $::macro_lib]]
    define_scene shift_fast -mode shift -liberty [concat $::fast_libs [list $::macro_lib]]
    set_scene slow
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Port budgets count from the tree's mean arrival once it stands.
proc constrain_built_tree {} {
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    read_sdc -mode shift $::shift_sdc
    set_scene slow
}

# ============================================================================
# Figures
# ============================================================================

# Latest late arrival and spread over the clock pins of registers and
# macros (earliest early to latest late, derates in, no CRPR)
proc clock_spread {clock corner} {
    with_output_to_variable text { report_clock_latency -clock $clock -corner $corner -digits 1 }
    if {![regexp {(-?[\d.]+)\s+(-?[\d.]+) latency\s+(-?[\d.]+) skew} $text -> early late skew]} {
        error "no latency of $clock at $corner"
    }
    return [list $late $skew]
}

proc corner_slacks {name} {
    set scene [sta::find_scene $name]
    lmap side {max max min min} measure {worst total worst total} {
        if {$measure eq "worst"} {
            set value [sta::worst_slack_scene $scene $side]
        } else {
            set value [sta::total_negative_slack_scene_cmd $scene $side]
        }
        expr {min(1e6, [sta::time_sta_ui $value])}
    }
}

# One table a stage: slack of every scene and the clocks at both corners.
# Stages call it last, since it holds scan_en at 0 in functional mode.
proc report_stage {stage parasitics} {
    set_case_analysis 0 [get_ports $::scan_enable_port]
    set channel [open $::report_dir/${stage}_timing.rpt w]
    puts $channel "Stage $stage, parasitics $parasitics, times in ps"
    puts $channel ""
    puts $channel [format "%-12s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach scene {slow fast shift_slow shift_fast} {
        set line [format "%-12s %10.1f %10.1f %10.1f %10.1f" $scene {*}[corner_slacks $scene]]
        puts $channel $line
        puts "$stage $line"
    }
    puts $channel ""
    puts $channel [format "%-8s %-8s %10s %10s" clock corner insertion skew]
    foreach clock {clk hclk} {
        foreach corner {slow fast} {
            set line [format "%-8s %-8s %10.1f %10.1f" $clock $corner {*}[clock_spread $clock $corner]]
            puts $channel $line
            puts "$stage $line"
        }
    }
    close $channel

    foreach {corner side} {slow max slow min fast min} {
        report_checks -path_delay $side -corner $corner -group_path_count 10 -sort_by_slack \
            -fields {slew cap fanout} -digits 1 > $::report_dir/${stage}_paths_${corner}_$side.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/${stage}_electrical.rpt
    report_design_area > $::report_dir/${stage}_area.rpt
}
