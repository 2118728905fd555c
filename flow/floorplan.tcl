# ============================================================================
# floorplan.tcl  Die, rows, macros, pins and taps
# ============================================================================

source flow/load.tcl

read_physical
read_libraries
read_verilog $netlist
link_design $design_name
set_up_timing

# ============================================================================
# Die and rows
# ============================================================================

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]
puts [format "core %.3f x %.3f um, %d rows, die %.3f x %.3f um" $core_width $core_height $core_rows $die_width $die_height]

# ============================================================================
# Frame buffer macros
# ============================================================================

# Bank K of a band takes slot K from the west. Slots pair up around a pin
# channel, and the band ends flush with the core's east edge.
set pair_width  [expr {2 * $macro_width + $pin_channel}]
set band_left   [expr {$core_right - ($banks_per_band / 2) * $pair_width}]
set band_bottom(north) [expr {$core_top - $macro_height}]
set band_bottom(south) $core_bottom

set placed 0
foreach instance [macro_instances] {
    set name [$instance getName]
    # Names keep the netlist's escapes, as g_band\[1\].
    if {![regexp {g_band\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} $name -> band bank]} {
        error "macro $name carries no band and bank index"
    }
    lassign [dict get $band_setting $band] side pins_right pins_left
    set pair [expr {$bank / 2}]
    set x [expr {$band_left + $pair * $pair_width + ($bank % 2) * ($macro_width + $pin_channel)}]
    set orientation [expr {$bank % 2 ? $pins_left : $pins_right}]
    place_macro -macro_name $name -location [list $x $band_bottom($side)] -orientation $orientation -exact
    incr placed
}
if {$placed != $macro_count} {
    error "found $placed of $macro_count frame buffer macros"
}

# Keep-outs: rows stop short of each macro, and the halo stays in the DEF.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
foreach instance [macro_instances] {
    odb::dbBox_create $instance $halo $halo $halo $halo
}

# ============================================================================
# Pins
# ============================================================================

set middle_bottom [expr {$core_bottom + $macro_height}]
set middle_top    [expr {$core_top - $macro_height}]
set middle_center [expr {($middle_bottom + $middle_top) / 2}]
set west_right    $band_left

proc span {low high} {
    format %.3f-%.3f $low $high
}

set symbol_pins {sym_valid sym_sof sym_i[*] sym_q[*] sym_modcod[*] sym_noise[*]}
set llr_pins    {llr_valid llr_ready llr_data[*] llr_sof llr_eof llr_modcod[*]}
set bus_pins    {hclk hresetn hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]
                 hreadyout hresp hrdata[*] scan_en scan_mode scan_in[*] scan_out[*]}
set core_pins   {clk rst_n}

set_io_pin_constraint -pin_names [get_ports $symbol_pins] -region left:[span $middle_bottom $middle_top]
set_io_pin_constraint -pin_names [get_ports $llr_pins]    -region right:[span $middle_bottom $middle_center]
set_io_pin_constraint -pin_names [get_ports $bus_pins]    -region top:[span $core_left [expr {$west_right - 10.0}]]
set_io_pin_constraint -pin_names [get_ports $core_pins]   -region top:[span [expr {$west_right - 4.0}] [expr {$west_right + 4.0}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# ============================================================================
# Taps
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pin channels can be closed to the placer while leaving their rows in place.
if {$pin_channel_soft} {
    foreach instance [macro_instances] {
        set box [$instance getBBox]
        if {[$instance getOrient] in {MY R180}} {
            set x1 [$box xMax]
            set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 [$box yMin] \
                              [expr {$x1 + round($pin_channel * $dbu)}] [$box yMax]]
            $blockage setSoft
        }
    }
}

save_stage 2_floorplan
