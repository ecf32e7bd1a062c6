# ============================================================================
# setup.tcl -- element-pair partition settings
# ============================================================================

source [file dirname [info script]]/../lib/common.tcl

set design      dbf_pair
set out_dir     [env_or PD_OUT     $::repo_dir/build/dbf_pair]
set netlist     [env_or PD_NETLIST $::repo_dir/build/dbf_pair/synth.v]
set sdc         [env_or PD_SDC     $::repo_dir/constraints/dbf_pair/func.sdc]
set corners     [env_or PD_CORNERS {slow fast}]

set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization      0.56
set placement_growth 1.03
set routing_growth   1.10
set aspect_ratio     1.3
set core_margin      5.0

# Macro column, north to south: path level, master, orientation
set macro_stack {
  u_wram   RM_IHPSG13_1P_512x64_c2_bm_bist  R0
  u_bank1  RM_IHPSG13_2P_256x32_c2_bm_bist  R0
  u_bank0  RM_IHPSG13_2P_256x32_c2_bm_bist  MX
}
set weight_band       60.0
set fft_band_min      280.0
set logic_column_min  200.0

# Keep-out around every macro, also the row cut
set halo_x 10.0
set halo_y 5.0

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The copy in R0 stands lower left in the top, so its ports gather at the
# north end of the port edge, nearest the die's centre line.
set port_edge   right
set port_end    [env_or PD_PORT_END north]
set pin_order   {pb_ ctl_ clk rst_ wl_ smp_ bist_ scan_}
set pin_layer   Metal3
set pin_pitch   0.84
set pin_gap     4.2
set pin_corner  10.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Metal1 carries pin access only
set min_routing_layer  Metal2
set max_routing_layer  Metal5
set supply_pin_layer   TopMetal1

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.44
set strap_width        2.2
set strap_pitch        50.4
set strap_offset       18.9
set sram_strap_width   1.6
set sram_strap_pitch   12.6
set sram_strap_offset  4.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.65

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too, so clusters stay at 8.
set clock_root_buffer      sg13g2_buf_16
set clock_buffers          {sg13g2_buf_4 sg13g2_buf_8}
set clock_cluster_size     8
set clock_cluster_diameter 50
set clock_buffer_distance  100
set hold_margin            0.05
