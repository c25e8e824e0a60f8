# ============================================================================
# clock_skewed.sdc : clock of the skewed tree test
# ============================================================================

create_clock -name core_clk -period 680 [get_ports clk]
