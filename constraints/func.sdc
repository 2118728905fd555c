# ============================================================================
# func.sdc  Functional mode, clk 1.0 ns and hclk 4.0 ns
# ============================================================================

set sdc_mode func
source constraints/lipari_demap.sdc
