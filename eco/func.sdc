# ============================================================================
# func.sdc  ECO functional mode, tighter symbol and LLR budgets
# ============================================================================

source constraints/func.sdc

# The symbol source now takes 500 ps of the cycle, 100 ps more than before
set_input_delay {*}$clk_reference -max 500 $symbol_inputs

# The LLR sink, now at the south edge, takes 550 ps of the cycle
set_output_delay {*}$clk_reference -max 550 $llr_outputs
