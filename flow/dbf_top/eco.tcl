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

# The incremental global route of the first round on the routed top (R10,
# 1,430 nets to reroute) ran an hour in its maze stage on one thread and
# stopped with GRT-0232, congestion too high: the route stage leaves the
# top's lower layers little room. The first round therefore routes the whole
# level again, global route (4 minutes) and detailed route (22 minutes).
# Routing every net again moves the detours, though: a second round routed
# whole read -1.45 ns at global route where the first had read -0.52 ns
# (R11). Later rounds route only the nets they touch, and hand what overflow
# is left after ten rounds to the detailed router.
set eco_full_route [expr {$eco_in eq "5_route"}]
set eco_incremental_args {-allow_congestion -congestion_iterations 10}

# Repairs run on the global route's estimate with the layer RC fitted to
# the maximum and minimum RC extraction (flow/lib/eco.tcl)
set eco_parasitics global_route
set eco_layer_rc   [file dirname [info script]]/../lib/layer_rc.tcl

# scan_mode is under case analysis in every mode, so buffer_ports left it
# without a buffer (flow/lib/eco.tcl)
set eco_port_buffers {scan_mode}

read_views $corners $sram_masters $block_views
read_db $out_dir/$eco_in.odb
source [file dirname [info script]]/../lib/eco.tcl
