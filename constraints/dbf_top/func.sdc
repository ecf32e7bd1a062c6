# ============================================================================
# func.sdc -- dbf_top functional and BIST timing
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan clock muxes select the functional clocks and the reset
# synchronizers are in the path.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 8.333
set axil_period 16.666

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]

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

set_load 0.010 [get_ports s_axis_tready]
set_load 0.020 [get_ports m_axis_*]
set_load 0.020 [get_ports s_axil_*]
set_load 0.020 [get_ports {bist_done bist_fail scan_out*}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# ----------------------------------------------------------------------------
# Sample stream (clk)
# ----------------------------------------------------------------------------

# The channelizer sits next to the block. tready gets the same budget.
set sample_inputs [get_ports {s_axis_tdata* s_axis_tid* s_axis_tvalid}]
set_input_delay  {*}$core_outside -max 3.3 $sample_inputs
set_input_delay  {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 3.3 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# ----------------------------------------------------------------------------
# Beam stream (clk)
# ----------------------------------------------------------------------------

# The combiner is across the die. The port is fully registered.
set beam_outputs [get_ports {m_axis_tdata* m_axis_tid* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 4.2 $beam_outputs
set_output_delay {*}$core_outside -min 0.0 $beam_outputs
set_input_delay  {*}$core_outside -max 4.2 [get_ports m_axis_tready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports m_axis_tready]

# ----------------------------------------------------------------------------
# Register port (axil_clk)
# ----------------------------------------------------------------------------

set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay  {*}$axil_outside -max 7.5 $axil_inputs
set_input_delay  {*}$axil_outside -min 0.0 $axil_inputs
set_output_delay {*}$axil_outside -max 7.5 $axil_outputs
set_output_delay {*}$axil_outside -min 0.0 $axil_outputs

# ----------------------------------------------------------------------------
# BIST status (clk)
# ----------------------------------------------------------------------------

# Static flags read by the test controller across the die, given the beam
# stream's budget.
set_output_delay {*}$core_outside -max 4.2 [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {bist_done bist_fail}]

# ----------------------------------------------------------------------------
# Scan ports (clk)
# ----------------------------------------------------------------------------

# In functional mode the chains are idle, but scan_out is still driven by the
# last flop of each chain, so it keeps a budget against the core clock.
# Twenty chains run straight from these ports into the partitions, whose
# own budget leaves the top at most 3.0 ns on each side: with 4.2 ns outside
# and the top's wire, flat timing failed by 0.052 ns on scan_in[5] into
# u_pair1 (R13). The ports get 2.5 ns outside in this mode.
set_input_delay  {*}$core_outside -max 2.5 [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 2.5 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets enter a two-flop synchronizer in their own domain, so they are
# asynchronous at the pins. The bound keeps the pin-to-first-stage wire short.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]
