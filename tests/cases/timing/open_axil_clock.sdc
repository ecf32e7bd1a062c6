# ============================================================================
# open_axil_clock.sdc -- axil_clk cut off behind its root mux
# ============================================================================

# The register port flops lose their clock without a constant on their clock
# pins, so their inputs become unconstrained endpoints.
set_disable_timing -from A0 -to X [get_cells u_clock_root/u_axil_mux/u_cell]
