# ============================================================================
# check_clock.tcl  Insertion delay and skew of clk on the routed design
# ============================================================================

# Run from the project's root in the layout tool. FLOW_DIR names the flow's
# folder; the design is its 10_final.odb timed with final.spef. SDC_DIR, if
# set, holds the func.sdc and shift.sdc that replace the base's (eco for the
# ECO revision).
source flow/load.tcl
source flow/corners.tcl
if {[info exists ::env(SDC_DIR)]} {
    set sdc_file  $::env(SDC_DIR)/func.sdc
    set shift_sdc $::env(SDC_DIR)/shift.sdc
}

# The specification's limits, in ps
set insertion_limit 350.0
set skew_limit      80.0

set misses {}
foreach needed [list $flow_dir/10_final.odb $flow_dir/final.spef] {
    if {![file exists $needed]} {
        puts "MISS  $needed is missing"
        puts FAIL
        exit 1
    }
}
open_corners $flow_dir/10_final.odb
constrain_built_tree
read_spef $flow_dir/final.spef

# ============================================================================
# Sinks
# ============================================================================

set sinks [all_registers -rise_clock clk -edge_triggered -clock_pins]
set macro_pins {}
foreach instance [macro_instances] {
    lappend macro_pins [get_pins -of_objects [get_cells [$instance getName]] -filter "name == clk"]
}
set macro_names [lmap pin $macro_pins { get_full_name $pin }]
set sinks [lsort -unique [concat [lmap pin $sinks { get_full_name $pin }] $macro_names]]
puts "clk sinks: [llength $sinks], of which [llength $macro_pins] SRAM clock pins"
if {[llength $macro_pins] != $macro_count} {
    lappend misses "found [llength $macro_pins] SRAM clock pins, expected $macro_count"
}

# ============================================================================
# Arrivals
# ============================================================================

# Rising arrival at each sink: late for insertion, halfway between early and
# late for skew, so that the derates do not count as skew.
set worst_insertion 0.0
set worst_skew      0.0
foreach corner {slow fast} {
    set latest  -1e9
    set lowest   1e9
    set highest -1e9
    set macro_middles {}
    set read 0
    foreach name $sinks {
        with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $name] }
        if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} continue
        incr read
        set middle [expr {($early + $late) / 2.0}]
        set latest  [expr {max($latest, $late)}]
        set lowest  [expr {min($lowest, $middle)}]
        set highest [expr {max($highest, $middle)}]
        if {$name in $macro_names} {
            lappend macro_middles $middle
        }
    }
    if {$read != [llength $sinks]} {
        lappend misses "$corner: clk reaches [expr {[llength $sinks] - $read}] sinks with no rising arrival"
    }
    set skew [expr {$highest - $lowest}]
    puts [format "%-5s insertion %6.1f ps, skew %5.1f ps over %d sinks, mid arrivals %.1f to %.1f ps" \
              $corner $latest $skew $read $lowest $highest]
    if {[llength $macro_middles]} {
        puts [format "%-5s SRAM clock pins: mid arrivals %.1f to %.1f ps" $corner \
                  [tcl::mathfunc::min {*}$macro_middles] [tcl::mathfunc::max {*}$macro_middles]]
    }
    if {$latest > $insertion_limit} {
        lappend misses [format "%s: insertion %.1f ps over %.0f" $corner $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend misses [format "%s: skew %.1f ps over %.0f" $corner $skew $skew_limit]
    }
    set worst_insertion [expr {max($worst_insertion, $latest)}]
    set worst_skew      [expr {max($worst_skew, $skew)}]
}

puts [format "FIGURE clock_insertion_ps %.1f" $worst_insertion]
puts [format "FIGURE clock_skew_ps %.1f" $worst_skew]
foreach miss $misses {
    puts "MISS  $miss"
}
if {[llength $misses]} {
    puts FAIL
    exit 1
}
puts PASS
