# ============================================================================
# secchiara_dmc_func.sdc  New view of the view comparison test pair
# ============================================================================
create_clock -name core_clk -period 1200 [get_ports core_clk]
