# ============================================================================
# shift.sdc -- dbf_top scan shift and capture timing
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_mode selects scan_clk on both clock trees and bypasses the reset
# synchronizers. scan_en is left free so that shift and capture paths are
# both timed under scan_clk, including capture paths between the two trees.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set scan_period 40.0

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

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

set clock_ports [get_ports {clk axil_clk scan_clk}]
set data_inputs [delete_from_list [all_inputs] $clock_ports]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs

set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# ----------------------------------------------------------------------------
# Scan and functional ports (scan_clk)
# ----------------------------------------------------------------------------

# The tester drives and strobes every pin at a quarter of the scan period.
# The resets are bounded on their own below.
set tester_inputs [delete_from_list $data_inputs [get_ports {scan_mode rst_n axil_rst_n}]]
set_input_delay  {*}$scan_outside -max 10.0 $tester_inputs
set_input_delay  {*}$scan_outside -min 0.0  $tester_inputs
set_output_delay {*}$scan_outside -max 10.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0  [all_outputs]

# ----------------------------------------------------------------------------
# Resets (scan_clk)
# ----------------------------------------------------------------------------

# With the synchronizers bypassed, both resets reach the flops straight from
# the pins. The tester changes them only while scan_clk is stopped (rule in
# the integration notes, Scan), so they are asynchronous here: their delay
# from the pin is bounded by half the scan period instead of being timed
# against scan_clk, and their hold and removal are not timed. They carry no
# tester budget, since with one the bound left 2.5 ns of pin delay (R09).
set_input_delay {*}$scan_outside -max 0.0 [get_ports {rst_n axil_rst_n}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {rst_n axil_rst_n}]
set_max_delay [expr {$scan_period / 2}] -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
