# ============================================================================
# broken_create_clock.sdc -- constraint file that fails to read
# ============================================================================

create_clock -name clk -period [get_ports clk]
