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

# The first round routes the whole level again from a fresh global route.
# In R12 it routed its 667 touched nets in place from the incremental
# guides and stalled at 4 to 32 violations on TopMetal1 and Metal4 over the
# inner banks (u_ifft0/u_bank1 and u_ifft1/u_bank0) for 26 iterations.
# Reroutes of the violating nets only, or of every net on the same guides,
# stalled there too, at 9 to 46. A fresh global route reached 0 in 23
# iterations (R13). The later rounds touch a few hundred nets and route
# them in place.
set eco_full_route [expr {$eco_in eq "5_route"}]
set eco_incremental_args {-allow_congestion -congestion_iterations 10}
set eco_droute_end_iter 30

# Antennas: the routed nets run longer than their global routes, and with
# diodes for a margin of 20 in one iteration 73 nets were still over the
# ratio after the detailed route. Repair after it, with jumpers, with
# diodes only, or with diodes only and every other cell locked, began
# detailed routes at 4,103, 1,035 and 1,285 violations that stalled at 131,
# 176 and 61, most of them TopMetal1 shorts (R13). Diodes go in before the
# detailed route, and none after it. With a margin of 50 and jumpers, 70
# nets were over the ratio (R13): 17 of them among the 193 nets whose
# global route had a jumper, which the detailed route need not keep, and
# the routed ratio of the others reached 2.8 times (median) the 100 that
# the margin allowed. Diodes only, for a margin of 70.
set eco_route_antenna_args {-iterations 3 -ratio_margin 70 -diode_only}
set eco_antenna_passes     0

# The level routed again moved the loads of 19 slew and 4 load pins past
# their limits, which the repair had not seen within 12% of them (R13): every
# pin within 30% of a limit counts here.
set eco_electrical_margin 0.3
set eco_no_delay_buffers  1

# The round's hold repair put a three-stage delay cell (1.19 ns at the slow
# corner) between s_axis_tid[0] and its port buffer, for the one flop that
# takes the tag straight from the port, and so onto the sample acceptance
# paths, which then missed setup by 0.511 ns (R14). Hold is left to the
# hold stages after the round, which put each delay cell in front of its
# endpoint.
set eco_hold_repair 0

# scan_mode is under case analysis in every mode, so buffer_ports left it
# without a buffer (flow/lib/eco.tcl)
set eco_port_buffers {scan_mode}
set eco_tree_ports   {scan_mode 0}

read_views $corners $sram_masters $block_views
read_db $out_dir/$eco_in.odb
source [file dirname [info script]]/../lib/eco.tcl
