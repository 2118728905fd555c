# ============================================================================
# config.tcl  Layout settings by stage
# ============================================================================

# Every stage sources this file from the project's root. Outputs go to
# FLOW_DIR, and the netlist comes from NETLIST (both set by the Makefile).
set design_name   lipari_demap
set flow_dir      [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set netlist       [expr {[info exists ::env(NETLIST)]  ? $::env(NETLIST)  : "build/synth/lipari_demap.v"}]
set report_dir    $flow_dir/reports
set sdc_file      constraints/func.sdc
set shift_sdc     constraints/shift.sdc

# ============================================================================
# Kit
# ============================================================================

set platform      $::env(FLOW_HOME)/platforms/asap7
set tech_lef      $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs     [lmap flavor {L R SL} { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform $flavor }]
set macro_master  fakeram_256x128
set macro_lef     $platform/lef/$macro_master.lef
set macro_lib     $platform/lib/NLDM/$macro_master.lib
set site          asap7sc7p5t
set row_height    0.270
set site_width    0.054
set tap_master    TAPCELL_ASAP7_75t_L

# Slow corner only, as synthesis; the fast corner joins at the clock tree.
set slow_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
set fast_libs [lmap library $slow_libs { string map {_SS_ _FF_} $library }]
set extraction_rules $platform/rcx_patterns.rules

# Repair may use neither the crowding xp and x1p cells nor latches, clock
# gates and flops without a scan twin.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    ICG* DHL* DLL* SDFL*
    DFFHQx4* DFFLQx4* DFFLQN*
}

# M1 to M7 carry signals; M8 and M9 hold only the supply mesh.
set signal_layers M2-M7
set clock_layers  M5-M7
set top_layer     M7

# ============================================================================
# Floorplan
# ============================================================================

# The core follows from the first synthesis. Standard cells grow by
# cell_growth: SDFH in place of DFFHQN (+25% on the flops, some 15% of the
# cells), port and repair buffers and taps make 1.15 at placement, and the
# rest is kept for the clock tree and timing repair. With 24 macros of
# 16.72 x 84.0 um (33,707 um2):
#   core area   = (macros + cells x growth) / utilization
#               = (33,707 + 7,111 x 1.25) / 0.54   = 78,880 um2
#   core width  = sqrt(1.6 x area)                 = 355.3 um (whole sites)
#   core height = area / width                     = 221.4 um (820 rows)
# Rows count 4 modulo 8, which puts the pins of the flipped north band on
# M4 tracks. synth_cell_area is the standard-cell area of the synthesized RTL
# (build/synth/synth_summary.txt), fixed here so that the die does not follow
# every change of the RTL.
set synth_cell_area    7111.3
set cell_growth        1.25
set utilization        0.54
set aspect             1.6
set core_margin        2.16

set macro_width        16.72
set macro_height       84.0
set macro_count        24
set macro_area         [expr {$macro_count * $macro_width * $macro_height}]
set core_area_target   [expr {($macro_area + $synth_cell_area * $cell_growth) / $utilization}]
set core_sites         [expr {int(round(sqrt($aspect * $core_area_target) / $site_width))}]
set core_width         [expr {$core_sites * $site_width}]
set core_rows          [expr {int(round($core_area_target / $core_width / $row_height))}]
set core_rows          [expr {$core_rows - (($core_rows - 4) % 8)}]
set core_height        [expr {$core_rows * $row_height}]
set die_width          [expr {$core_width + 2 * $core_margin}]
set die_height         [expr {$core_height + 2 * $core_margin}]

# Frame buffer bands: 12 banks each, pin edges facing a channel in pairs.
set banks_per_band     12
set pin_channel        10.0
set macro_halo         2.0
set pin_channel_soft   0

#                      band  y side   orientations (pins right, pins left)
set band_setting {
    0                  { north        R180 MX }
    1                  { south        MY   R0 }
}

# ============================================================================
# Pins
# ============================================================================

set pin_layer_horizontal M4
set pin_layer_vertical   M5

# ============================================================================
# Power grid
# ============================================================================

#                      layer  width   spacing  pitch   offset
set strap_setting {
    M5                 { 0.120  0.072   5.40    0.300 }
    M6                 { 0.288  0.096   5.40    0.513 }
    M7                 { 0.544  0.544  21.60    2.000 }
    M8                 { 1.600  1.600  21.60    4.000 }
    M9                 { 1.600  1.600  21.60    6.000 }
}
set rail_width         0.018
# V6 and V8 cuts at the kit's default pitch break the deck's cut spacing.
set cut_pitch_m6_m7    0.078
set cut_pitch_m8_m9    0.114

# ============================================================================
# Taps
# ============================================================================

# The sign-off holds every cell within 30 um of a tap along both wells.
set tap_distance       25

# ============================================================================
# Global placement
# ============================================================================

set place_density      0.60
set place_seed         1

# ============================================================================
# Scan
# ============================================================================

#                      scan flop for each plain flop
set scan_twin {
    DFFHQNx1           SDFHx1
    DFFHQNx2           SDFHx2
    DFFHQNx3           SDFHx3
}
# Reset synchronizers stay out of the chains: a chain through them would
# release the domain's reset while shifting.
set reset_ports        {rst_n hresetn}
set reset_sync_stages  3
set scan_excluded      {}

#                      clock  chains
set chain_setting {
    clk                { 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 }
    hclk               { 15 }
}
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
# Height of the strips that the chains follow, in um
set scan_strip         10.0

# ============================================================================
# Clock tree
# ============================================================================

# Times in ps. The skew bound holds a reserve for routing, and sign-off's
# slew limit at the clock pins (60 ps) is taken at typical, where edges are
# about a quarter faster than at the slow corner.
set cts_max_skew          40
set cts_max_sink_slew     70
set cts_ndr               half
set cts_leaf_buffer       BUFx4_ASAP7_75t_L

# ============================================================================
# Timing repair
# ============================================================================

set setup_margin          0
set hold_margin           15
set hold_buffer_percent   20

# ============================================================================
# Global routing
# ============================================================================

# Share of each signal layer's tracks held back from the global router
set routing_adjustment    0.0

# ============================================================================
# Detailed routing
# ============================================================================

# Extraction can still move hold by a few ps after the last repair.
set routed_hold_margin    5

# ============================================================================
# Finish
# ============================================================================

# Plain fillers only, since decaps placed after routing can break wire
# spacing. Each threshold flavor fills beside its own cells.
set fill_cells            {}
foreach flavor {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
