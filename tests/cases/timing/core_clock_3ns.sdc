# ============================================================================
# core_clock_3ns.sdc -- core clock redefined far above 120 MHz
# ============================================================================

# Read after the mode's constraints. At 3 ns the SRAM reads alone take longer
# than the period, so setup slack must go negative.
create_clock -name clk -period 3.0 [get_ports clk]
set_propagated_clock [get_clocks clk]
