# ============================================================================
# hold_uncertainty.sdc  Faulty input of the clock pin transition report
# ============================================================================
# Raises the hold uncertainty inside core_clk from 8 to 20 ps, more than the
# worst hold slack of either layout, so that the report must fail at FF.
set_clock_uncertainty -hold 20 -from [get_clocks core_clk] -to [get_clocks core_clk]
