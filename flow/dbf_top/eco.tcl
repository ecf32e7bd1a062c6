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

# With the inverse units in their bands the route stage's detailed route
# ends clean, and every round routes only the nets it touches, from the
# guides of the round before. (Before the bands, the incremental route of
# the first round ran an hour and stopped with GRT-0232, and the first round
# routed the whole level again, R10 and R11.) Overflow left after ten rounds
# of the global router goes to the detailed router.
set eco_full_route 0
set eco_incremental_args {-allow_congestion -congestion_iterations 10}

# scan_mode is under case analysis in every mode, so buffer_ports left it
# without a buffer (flow/lib/eco.tcl)
set eco_port_buffers {scan_mode}

read_views $corners $sram_masters $block_views
read_db $out_dir/$eco_in.odb
source [file dirname [info script]]/../lib/eco.tcl
