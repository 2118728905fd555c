# ============================================================================
# load.tcl  Kit, design and timing set-up for every stage
# ============================================================================

source flow/config.tcl
file mkdir $report_dir

proc read_libraries {} {
    foreach library [concat $::slow_libs [list $::macro_lib]] {
        read_liberty $library
    }
}

proc read_physical {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    read_lef $::macro_lef
}

# STA only warns where a pattern finds nothing, and the constraint then
# drops out unseen, wholly or for that pattern. While the SDC is read, any
# warning of a query, or an empty answer, is an error.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::plain_$query
        proc ::$query {args} [format {
            with_output_to_variable warning {
                set found [::plain_%1$s {*}$args]
            }
            if {"-quiet" ni $args && ($warning ne "" || ![llength $found])} {
                error "%1$s $args: [expr {$warning eq "" ? "no match" : [string trim $warning]}]"
            }
            return $found
        } $query]
    }
    catch {read_sdc $file} message options
    foreach query $queries {
        rename ::$query {}
        rename ::plain_$query ::$query
    }
    return -options $options $message
}

# Constraints, wire values and cell choice, once the design is linked
proc set_up_timing {} {
    read_constraints $::sdc_file
    source $::platform/setRC.tcl
    # The platform's clock wire is M2-like (51 ohm/um); the tree runs on M5.
    set_wire_rc -clock -layer M5
    # The platform gives M8 and M9 no resistance, which stops drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $::dont_use_cells
}

proc open_stage {database} {
    read_libraries
    read_db $database
    set_up_timing
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
    file mkdir $::flow_dir
    write_db $::flow_dir/$name.odb
}

proc macro_instances {} {
    set found {}
    foreach instance [[ord::get_db_block] getInsts] {
        if {[[$instance getMaster] getName] eq $::macro_master} {
            lappend found $instance
        }
    }
    return $found
}
