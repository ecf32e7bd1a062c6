# ============================================================================
# idle_scan_reference.sdc -- scan_out budgets against the idle scan clock
# ============================================================================

# Read after the functional mode's constraints, which define at_mean_arrival.
# scan_mode is held at 0 there, so scan_clk reaches no register and the mean
# behind these budgets is taken over none.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]

set scan_outside [at_mean_arrival scan_clk]
set_output_delay {*}$scan_outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0.0  [get_ports scan_out*]
