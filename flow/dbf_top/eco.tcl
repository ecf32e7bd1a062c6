# ============================================================================
# eco.tcl -- top timing repair on extracted parasitics
# ============================================================================

source [file dirname [info script]]/setup.tcl

# Each round starts from the database and SPEFs of the one before
set eco_in  [env_or PD_ECO_IN  5_route]
set eco_out [env_or PD_ECO_OUT 5_eco]

# The synchronized resets leave through the bypass muxes
set eco_reset_roots {u_core_reset_sync/u_bypass/X u_axil_reset_sync/u_bypass/X}

# Metal2 and Metal3 as the route stage offers them (route.tcl)
set eco_lower_adjustment 0.1

read_views $corners $sram_masters $block_views
read_db $out_dir/$eco_in.odb
source [file dirname [info script]]/../lib/eco.tcl
