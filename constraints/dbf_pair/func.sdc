# ============================================================================
# func.sdc -- dbf_pair functional and BIST timing
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: clock gates follow their enables and scan flops take
# their functional inputs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 8.333

create_clock -name clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set data_inputs [delete_from_list [all_inputs] [get_ports clk]]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Partition ports (clk)
# ----------------------------------------------------------------------------

# Every port meets a flop on both sides. The top spends at most 3.0 ns from
# its launching flop to this edge and from this edge to its capturing flop,
# which leaves each side of the boundary more than 5 ns.
set port_inputs [delete_from_list $data_inputs [get_ports {scan_mode scan_en}]]
set_input_delay  {*}$core_outside -max 3.0 $port_inputs
set_input_delay  {*}$core_outside -min 0.0 $port_inputs
set_output_delay {*}$core_outside -max 3.0 [all_outputs]
set_output_delay {*}$core_outside -min 0.0 [all_outputs]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n arrives from the top's synchronizer, so it is timed as a data input
# against clk like the other ports.
