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

# Constraints, wire values and cell choice, once the design is linked
proc set_up_timing {} {
    read_sdc $::sdc_file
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
