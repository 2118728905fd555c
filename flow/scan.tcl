# ============================================================================
# scan.tcl  Netlist queries for scan swap and stitching
# ============================================================================

proc is_flop {instance} {
    regexp {^(DFFHQN|SDFH|DFFASRHQN)x\d+_ASAP7_75t_(L|R|SL)$} [[$instance getMaster] getName]
}

proc is_repeater {instance} {
    regexp {^(BUF|INV|CKINV|HB)[^_]*_ASAP7_75t_} [[$instance getMaster] getName]
}

proc pin_net {instance pin} {
    set term [$instance findITerm $pin]
    if {$term eq "NULL"} {
        return NULL
    }
    return [$term getNet]
}

# The input port or the cell that drives a net
proc net_driver {net} {
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            return [list port [$port getName]]
        }
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [list cell [$term getInst]]
        }
    }
    return {}
}

# The port or flop output that drives a net, seen through repeaters
proc net_source {net} {
    while {$net ne "NULL"} {
        lassign [net_driver $net] kind driver
        if {$kind ne "cell"} {
            return [net_driver $net]
        }
        if {[is_flop $driver]} {
            return [list flop $driver]
        }
        if {![is_repeater $driver]} {
            return [list logic $driver]
        }
        set net [pin_net $driver A]
    }
    return {}
}

# The clock port behind a clock pin, through repeaters and clock gates
proc clock_port {net} {
    while {$net ne "NULL"} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            return $driver
        }
        if {$kind ne "cell"} {
            return ""
        }
        if {[is_repeater $driver]} {
            set net [pin_net $driver A]
        } elseif {[string match ICG* [[$driver getMaster] getName]]} {
            set net [pin_net $driver CLK]
        } else {
            return ""
        }
    }
    return ""
}

proc flop_clock {flop} {
    clock_port [pin_net $flop CLK]
}

# Flops whose D is fed, through repeaters only, by the net given
proc flops_fed_by {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set instance [$term getInst]
            set pin [[$term getMTerm] getName]
            if {[is_flop $instance] && $pin eq "D"} {
                lappend found $instance
            } elseif {[is_repeater $instance]} {
                lappend pending [[$instance getFirstOutput] getNet]
            }
        }
    }
    return $found
}

# Stages of the reset synchronizers: from each reset port, flops in a row
proc reset_synchronizer_flops {ports stages} {
    set block [ord::get_db_block]
    set found {}
    foreach port $ports {
        set term [$block findBTerm $port]
        if {$term eq "NULL"} continue
        set stage [flops_fed_by [$term getNet]]
        for {set depth 1} {$depth <= $stages && [llength $stage]} {incr depth} {
            set next {}
            foreach flop $stage {
                if {[dict exists $found $flop]} continue
                dict set found $flop "reset synchronizer of $port, stage $depth"
                lappend next {*}[flops_fed_by [pin_net $flop QN]]
            }
            set stage $next
        }
    }
    return $found
}

# Flops that feed a net through at most depth levels of logic
proc fanin_flops {net depth} {
    set found {}
    set seen {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net level]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set driver [$term getInst]
            if {[is_flop $driver]} {
                dict set found $driver 1
            } elseif {$level < $depth && ![$driver isBlock]} {
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend pending [$input getNet] [expr {$level + 1}]
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

# Ends of crossings: flops that a flop of the other clock feeds through a
# few gates, as a synchronizer's first stage behind its reset gate
proc crossing_first_stages {flops} {
    set found {}
    foreach flop $flops {
        set clock [flop_clock $flop]
        foreach source [fanin_flops [pin_net $flop D] 3] {
            if {[flop_clock $source] ne $clock} {
                dict set found $flop 1
                break
            }
        }
    }
    return $found
}

# ============================================================================
# Stitching
# ============================================================================

# Flops in strips of the given height, west to east and back, from the south
proc serpentine_order {flops strip} {
    set core [[ord::get_db_block] getCoreArea]
    set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
    set height [expr {round($strip * $dbu)}]
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {($y - [$core yMin]) / $height}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$flop getName] $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }]
}

# Cuts a list into pieces of near-equal length
proc split_even {items count} {
    set total [llength $items]
    set pieces {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last  [expr {($index + 1) * $total / $count - 1}]
        lappend pieces [lrange $items $first $last]
    }
    return $pieces
}

proc distance_to {flop x y} {
    lassign [$flop getLocation] fx fy
    expr {abs($fx - $x) + abs($fy - $y)}
}

# Moves a crossing's first stage off the end of a chain
proc keep_first_stage_inside {chain first_stages} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [lindex $chain $index]]} break
    }
    if {$index < 0 || $index == $last} {
        return $chain
    }
    set tail [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $tail]]
}

# A port's own net, freed from any tie cell or buffer that drove it
proc free_output_port {port} {
    set old [$port getNet]
    $port disconnect
    if {$old eq "NULL"} return
    set pending [list $old]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[llength [$net getBTerms]]} continue
        set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        if {[llength $loads]} continue
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend pending [$input getNet]
                    }
                }
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $net
    }
}

proc connect_chain {chain scan_in scan_out} {
    set previous [$scan_in getNet]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [pin_net $flop QN]
    }
    free_output_port $scan_out
    $scan_out connect $previous
}
