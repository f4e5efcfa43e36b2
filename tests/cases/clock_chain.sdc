# ============================================================================
# clock_chain.sdc: clock for the clock-chain case
# ============================================================================

create_clock -name core_clk -period 1.25 [get_ports clk]
set_input_transition 0.02 [get_ports clk]
