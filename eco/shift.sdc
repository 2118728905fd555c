# ============================================================================
# shift.sdc  ECO scan shift mode, tighter symbol and LLR budgets
# ============================================================================

source constraints/shift.sdc

# Shift keeps the functional budgets, so symbols take 500 ps here too
set_input_delay {*}$clk_reference -max 500 $symbol_inputs

# Shift keeps the functional budgets, so the LLR sink takes 550 ps here too
set_output_delay {*}$clk_reference -max 550 $llr_outputs
