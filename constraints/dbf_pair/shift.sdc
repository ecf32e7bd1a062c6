# ============================================================================
# shift.sdc -- dbf_pair scan shift and capture timing
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# In scan mode the top drives the partition clock port from scan_clk.
# scan_en is free so that shift and capture are both timed.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set scan_period 40.0

create_clock -name scan_clk -period $scan_period [get_ports clk]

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
set scan_outside [at_mean_arrival scan_clk]

# ----------------------------------------------------------------------------
# Ports (scan_clk)
# ----------------------------------------------------------------------------

set tester_inputs [delete_from_list $data_inputs [get_ports scan_mode]]
set_input_delay  {*}$scan_outside -max 10.0 $tester_inputs
set_input_delay  {*}$scan_outside -min 0.0  $tester_inputs
set_output_delay {*}$scan_outside -max 10.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0  [all_outputs]
