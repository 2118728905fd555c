# ============================================================================
# shift.sdc  Scan shift mode, both clocks at 10 ns
# ============================================================================

set sdc_mode shift
source constraints/lipari_demap.sdc
