# ============================================================================
# lipari_demap.sdc  Clocks, port budgets and crossings, both modes
# ============================================================================

# Times in ps, loads in fF. func.sdc or shift.sdc sets sdc_mode first.
# Synthesis and layout read func.sdc without SIGNOFF_MODE: scan_en is then
# left free, so shift paths are timed and repaired for hold too.
if {![info exists sdc_mode]} {
    set sdc_mode func
}
set signoff_session [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]

# ============================================================================
# Clocks
# ============================================================================

#                          clk     hclk   setup uncertainty (clk hclk)
array set clock_setting {
    func               {  1000    4000    30  120 }
    shift              { 10000   10000   300  300 }
}
lassign $clock_setting($sdc_mode) clk_period hclk_period clk_setup hclk_setup
set hold_uncertainty 10

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup $clk_setup  [get_clocks clk]
set_clock_uncertainty -setup $hclk_setup [get_clocks hclk]
set_clock_uncertainty -hold  $hold_uncertainty [get_clocks {clk hclk}]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The frame-buffer macros have a typical view only, so they carry twice the
# cell derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ============================================================================
# Test mode
# ============================================================================

if {$signoff_session} {
    set scan_level [expr {$sdc_mode eq "shift" ? 1 : 0}]
    # Scan is static in each sign-off mode: 0 in func, 1 in shift
    set_case_analysis $scan_level [get_ports {scan_en scan_mode}]
} else {
    # scan_mode is static; at 1 it only opens the reset bypass and the clock
    # gates, which shift mode times at its own period
    set_case_analysis 0 [get_ports scan_mode]
}

# ============================================================================
# Drive and load
# ============================================================================

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set clk_reference  [at_mean_arrival clk]
set hclk_reference [at_mean_arrival hclk]

# ============================================================================
# Symbol input (clk)
# ============================================================================

set symbol_inputs [get_ports {sym_valid sym_sof sym_i[*] sym_q[*] sym_modcod[*] sym_noise[*]}]
set_input_delay {*}$clk_reference -max 400 $symbol_inputs
set_input_delay {*}$clk_reference -min 0   $symbol_inputs

# ============================================================================
# LLR output (clk)
# ============================================================================

set_input_delay {*}$clk_reference -max 400 [get_ports llr_ready]
set_input_delay {*}$clk_reference -min 0   [get_ports llr_ready]

set llr_outputs [get_ports {llr_valid llr_data[*] llr_sof llr_eof llr_modcod[*]}]
set_output_delay {*}$clk_reference -max 400 $llr_outputs
set_output_delay {*}$clk_reference -min 0   $llr_outputs

# ============================================================================
# AHB-Lite slave (hclk)
# ============================================================================

set bus_inputs [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}]
set_input_delay {*}$hclk_reference -max 1800 $bus_inputs
set_input_delay {*}$hclk_reference -min 0    $bus_inputs

set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$hclk_reference -max 1800 $bus_outputs
set_output_delay {*}$hclk_reference -min 0    $bus_outputs

# ============================================================================
# Resets
# ============================================================================

set_input_delay {*}$clk_reference -max 400 [get_ports rst_n]
set_input_delay {*}$clk_reference -min 0   [get_ports rst_n]
set_input_delay {*}$hclk_reference -max 1800 [get_ports hresetn]
set_input_delay {*}$hclk_reference -min 0    [get_ports hresetn]

# In func the resets are asynchronous and feed only their synchronizers. One
# period of the reset's own clock bounds the wire, and hold has no meaning
# before the first stage. In shift, scan_mode makes the synchronizers
# transparent, so each reset is an ordinary input of its clock and is timed
# by the input delay above.
if {$sdc_mode eq "func"} {
    # rst_n: bound on the wire into the core reset synchronizer
    set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
    # rst_n: no hold check into the synchronizer's first stage
    set_false_path -hold -from [get_ports rst_n]
    # hresetn: bound on the wire into the bus reset synchronizer
    set_max_delay 4000 -ignore_clock_latency -from [get_ports hresetn]
    # hresetn: no hold check into the synchronizer's first stage
    set_false_path -hold -from [get_ports hresetn]
} else {
    # rst_n: the bypass also carries it to the hclk synchronizer of the
    # core's reset state. No held word follows that flag, and only shifting
    # runs in this mode, so one shift period bounds it in place of the
    # functional crossing bound below.
    set_max_delay $clk_period -from [get_ports rst_n] -to [get_clocks hclk]
}

# ============================================================================
# Scan (clk chains 0 to 14, hclk chain 15)
# ============================================================================

# The specification gives scan ports no budget, so they take 40% of their
# clock's period on each side in every mode.
set clk_scan_budget  [expr {0.4 * $clk_period}]
set hclk_scan_budget [expr {0.4 * $hclk_period}]

set clk_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                 scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                                 scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                 scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                 scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$clk_reference  -max $clk_scan_budget  $clk_scan_inputs
set_input_delay  {*}$clk_reference  -min 0                 $clk_scan_inputs
set_output_delay {*}$clk_reference  -max $clk_scan_budget  $clk_scan_outputs
set_output_delay {*}$clk_reference  -min 0                 $clk_scan_outputs
set_input_delay  {*}$hclk_reference -max $hclk_scan_budget [get_ports {scan_in[15]}]
set_input_delay  {*}$hclk_reference -min 0                 [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_reference -max $hclk_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_reference -min 0                 [get_ports {scan_out[15]}]

set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_reference  -max $clk_scan_budget  $scan_controls
set_input_delay {*}$clk_reference  -min 0                 $scan_controls
set_input_delay {*}$hclk_reference -max $hclk_scan_budget $scan_controls -add_delay
set_input_delay {*}$hclk_reference -min 0                 $scan_controls -add_delay

if {!$signoff_session} {
    # Layout only: scan_en switches between shift and capture at the 10 ns
    # test clock, never at the functional one, so the flow only buffers it
    # for slew and load. The sign-off holds it constant in each mode.
    set_false_path -from [get_ports scan_en]
}

# ============================================================================
# Crossings between clk and hclk
# ============================================================================

# clk to hclk: toggle synchronizers and the words that they qualify, which the
# sender holds until the flag has passed two hclk stages. One clk period keeps
# every bit of a held word ahead of its flag.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# clk to hclk: synchronized or held, so no hold check (see above)
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# hclk to clk: configuration words held behind the update handshake and its
# synchronizer. One clk period keeps every bit of a word ahead of its flag.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hclk to clk: synchronized or held, so no hold check (see above)
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
