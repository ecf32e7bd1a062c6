# ============================================================================
# setup.tcl -- beamformer top settings
# ============================================================================

source [file dirname [info script]]/../lib/common.tcl

set design      dbf_top
set out_dir     [env_or PD_OUT      $::repo_dir/build/dbf_top]
set netlist     [env_or PD_NETLIST  $::repo_dir/build/dbf_top/synth.v]
set sdc         [env_or PD_SDC      $::repo_dir/constraints/dbf_top/func.sdc]
set corners     [env_or PD_CORNERS  {slow fast}]
set pair_dir    [env_or PD_PAIR_DIR $::repo_dir/build/dbf_pair]

set partition_master dbf_pair
set bank_master      RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_masters     [list $bank_master]
set block_views [list $partition_master $pair_dir/$partition_master.lef [dict create \
  slow $pair_dir/${partition_master}_slow.lib \
  typ  $pair_dir/${partition_master}_typ.lib \
  fast $pair_dir/${partition_master}_fast.lib]]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Partitions in name order take these slots: column, row, orientation.
# Each one's port edge then faces the spine and its ports the centre line.
set partition_slots {
  left   lower  R0
  left   upper  MX
  right  lower  MY
  right  upper  R180
}
set ring_margin      30.0
set channel_height   20.0
set channel_limit    25.0
# The engine's and the beam sum's nets pass the banks on both sides, so the
# spine leaves 60 um beside each bank (28.6 gave 1,274 global-route
# overflows, most of them upright beside the lower banks).
set spine_clearance  60.0

# Each band holds an inverse unit (about 200,000 um2 of cells), 59% of a
# 420 um band, and the centre between the inner banks holds the beam sum,
# the streams and the register file at about the same density.
set engine_band      420.0

# Keep-out around the beam banks, also the row cut next to partitions
set halo_x 10.0
set halo_y 5.0

# Row pieces shorter than a strap pitch would get no TopMetal1 strap
set row_min_width 60.0

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set pin_sides {
  s_axis_  left
  m_axis_  right
}
set default_pin_side bottom
set pin_order   {s_axil_ clk axil_ rst_ scan_ bist_}
set pin_h_layer Metal3
set pin_v_layer Metal2
set pin_pitch   {left 0.84 right 0.84 bottom 0.96}
set pin_gap     4.2

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_routing_layer  Metal2
set max_routing_layer  TopMetal1
set supply_pin_layer   TopMetal2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Full-load power is 274 mW, fed by three taps a rail on each of the north
# and south rings (R11, SRAMs counted by access). With 6 um rings, 2.2 um
# TopMetal1 straps, 4 um TopMetal2 straps and 20 um taps the worst drop was
# 30 mV (2.5%), 16 mV of it between the taps and the nearest cells. Over
# the partitions only TopMetal2 belongs to the top, so the current for them
# rises on TopMetal1 in the spine and the rings. On the placed top, drop
# analysis of the grid alone read 1.17% with 4.4 um TopMetal1 straps and
# 16 um TopMetal2 straps, 1.02% with 200 um taps as well, and 0.70% with
# 8.8 um TopMetal1 straps on top of that. TopMetal2 carries no signals at
# the top, so its straps take two thirds of the layer. The kit's rule TM2.bR
# asks 5 um beside a TopMetal2 line wider than 5 um over a run of more than
# 50 um, so the two rings stand 5 um apart. The outer ring, which holds the
# supply taps, lies 19 um outside the core and 2.24 um inside the die.
set ring_width          9.0
set ring_spacing        5.0
set ring_offset         5.0
set rail_width          0.44
set strap_width         8.8
set strap_pitch         50.4
set strap_offset        18.9
set top_strap_width     16.0
set top_strap_spacing   9.0
set top_strap_pitch     50.0
set top_strap_offset    20.0
set sram_strap_width    1.6
set sram_strap_pitch    12.6
set sram_strap_offset   4.0
set taps_per_edge       3
set tap_length          200.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.65

# Inverse units and the banks below and above their bands
set engine_bands {
  u_ifft0 u_ifft0/u_bank1/u_macro u_ifft0/u_bank0/u_macro
  u_ifft1 u_ifft1/u_bank1/u_macro u_ifft1/u_bank0/u_macro
}

# ----------------------------------------------------------------------------
# Hold stages
# ----------------------------------------------------------------------------

# Slew and load pins within 5% of their limits on the level's last routes
# are repaired in each hold stage (flow/lib/hold_eco.tcl)
set hold_electrical_margin 0.05
