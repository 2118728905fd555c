# ============================================================================
# check_global.tcl  Guards on the globally placed, stitched design
# ============================================================================

# Reading the SDC stops on a query that matches nothing (load.tcl).
source flow/load.tcl
open_stage $flow_dir/5_global.odb

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set report [open $report_dir/5_global_checks.rpt w]
set faults 0

proc finding {status text} {
    if {$status eq "FAIL"} {
        incr ::faults
    }
    puts "$status  $text"
    puts $::report "$status  $text"
}

# ============================================================================
# Constraints
# ============================================================================

# The layout SDC false-paths scan_en, which leaves every SE pin untimed.
# Holding it at 0, as the sign-off's func mode does, judges all the rest.
set_case_analysis 0 [get_ports $scan_enable_port]
with_output_to_variable gaps {
    set clean [check_setup -verbose]
}
set gaps [string trim $gaps]
if {$clean == 1 && $gaps eq ""} {
    finding PASS "constraints: every endpoint is timed, no port lacks a delay, no clock pin is unclocked"
} else {
    set lines [split $gaps "\n"]
    finding FAIL "constraints: check_setup found gaps ([llength $lines] lines in the log)"
    foreach line [lrange $lines 0 19] {
        puts "      $line"
        puts $report "      $line"
    }
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set grid [expr {max(1, [$tech getManufacturingGrid])}]
set macros [macro_instances]
if {[llength $macros] == $macro_count} {
    finding PASS "macros: all $macro_count found"
} else {
    finding FAIL "macros: found [llength $macros] of $macro_count"
}

foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    lassign [$macro getLocation] x y
    if {![$macro isFixed]} {
        finding FAIL "macro $name is [$macro getPlacementStatus], so placement may move it"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        finding FAIL "macro $name lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
        finding FAIL "macro $name at ($x, $y) is off the manufacturing grid of $grid"
    }

    # A pin the router can reach only off its tracks counts as off grid.
    set transform [$macro getTransform]
    set off_track 0
    foreach term [$macro getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
        foreach pin [[$term getMTerm] getMPins] {
            foreach shape [$pin getGeometry] {
                set layer [$shape getTechLayer]
                if {[$layer getRoutingLevel] == 0} continue
                set centre [odb::Point [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
                $transform apply $centre
                set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
                set layer_name [$layer getName]
                if {![info exists tracks($layer_name)]} {
                    set track_grid [$block findTrackGrid $layer]
                    set tracks($layer_name) [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}]
                }
                set across [expr {$horizontal ? [$centre getY] : [$centre getX]}]
                if {[lsearch -sorted -integer -exact $tracks($layer_name) $across] < 0} {
                    incr off_track
                }
            }
        }
    }
    if {$off_track} {
        finding FAIL "macro $name has $off_track pin shapes off the tracks of their layer"
    }
}

# Banks abut in pairs, so only a shared area counts as an overlap.
for {set index 0} {$index < [llength $macros]} {incr index} {
    set first [lindex $macros $index]
    set a [$first getBBox]
    foreach second [lrange $macros $index+1 end] {
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            finding FAIL "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# ============================================================================
# Placement
# ============================================================================

# Movable cells are not legal until detailed placement, so only faults that
# name a macro, tap or endcap count here. Those of movable cells are told. A
# tap or endcap that a movable cell overlaps is named alone in an overlap
# fault, so such a fault is also left to detailed placement.
set placement_file $report_dir/5_global_placement.json
file delete $placement_file
if {![catch {check_placement -report_file_name $placement_file} message]} {
    finding PASS "placement: check_placement found no fault"
} elseif {![file exists $placement_file]} {
    finding FAIL "placement: check_placement stopped without a report ($message)"
} else {
    set fixed_faults 0
    set listed 0
    set movable {}
    set category ""
    set channel [open $placement_file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^"(\w+)": \{"description"} $line -> category]} {
            dict set movable $category 0
            continue
        }
        foreach {-> escaped} [regexp -all -inline {"name": "((?:[^"\\]|\\.)*)"} $line] {
            set name [string map {\\\\ \\ \\\" \"} $escaped]
            incr listed
            set instance [$block findInst $name]
            set intruder ""
            if {$instance ne "NULL" && [$instance isFixed] && ![[$instance getMaster] isBlock]} {
                set fixed_box [$instance getBBox]
                foreach other [$block getInsts] {
                    if {[$other isFixed] || ![$other isPlaced]} {
                        continue
                    }
                    set other_box [$other getBBox]
                    if {[$other_box xMin] < [$fixed_box xMax] && [$other_box xMax] > [$fixed_box xMin]
                        && [$other_box yMin] < [$fixed_box yMax] && [$other_box yMax] > [$fixed_box yMin]} {
                        set intruder [$other getName]
                        break
                    }
                }
            }
            if {$intruder ne ""} {
                dict incr movable $category
            } elseif {$instance eq "NULL" || [$instance isFixed]} {
                if {[incr fixed_faults] <= 20} {
                    finding FAIL "placement: $category names $name"
                }
            } else {
                dict incr movable $category
            }
        }
    }
    close $channel
    if {!$listed} {
        finding FAIL "placement: check_placement failed, and its report names no cell"
    } elseif {$fixed_faults > 20} {
        finding FAIL "placement: [expr {$fixed_faults - 20}] more faults name a macro, tap or endcap"
    } elseif {!$fixed_faults} {
        finding PASS "placement: no fault names a macro, tap or endcap"
    }
    # The report lists at most 10,000 cells of a kind.
    dict for {category count} $movable {
        if {$count} {
            finding INFO "placement: $category on $count listed movable cells, left to detailed placement"
        }
    }
}

# ============================================================================
# Supply
# ============================================================================

set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        dict set supplies [$net getName] [$net getSigType]
    }
}
foreach kind {POWER GROUND} {
    if {$kind ni [dict values $supplies]} {
        finding FAIL "supply: no [string tolower $kind] net"
    }
}

set open_pins {}
foreach instance [$block getInsts] {
    foreach term [$instance getITerms] {
        set kind [[$term getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend open_pins "[$instance getName]/[[$term getMTerm] getName]"
        }
    }
}
if {[llength $open_pins]} {
    finding FAIL "supply: [llength $open_pins] supply pins on no supply net, first [lindex $open_pins 0]"
} else {
    finding PASS "supply: every supply pin is on its supply net"
}

# Cells off their rows reach no rail before detailed placement, so the grid
# is judged as at the floorplan, and the pins by their nets above.
dict for {name kind} $supplies {
    if {[catch {check_power_grid -net $name -floorplanning -error_file $report_dir/5_global_grid_$name.rpt} message]} {
        finding FAIL "supply: $name is not one connected grid ($message)"
    } else {
        finding PASS "supply: $name grid is connected"
    }
}

# ============================================================================
# Views for the checks downstream
# ============================================================================

close $report
if {$faults} {
    error "$faults checks failed on the global placement, see $report_dir/5_global_checks.rpt"
}
write_def $flow_dir/5_global.def
write_verilog $flow_dir/5_global.v
