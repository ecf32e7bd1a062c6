..
   ===========================================================================
   r08_top_route.rst -- top tree and first routing runs
   ===========================================================================

##################################
R08 Top clock tree and routing
##################################

1 Runs
======

``make dbf_top_final THREADS=10`` to ``THREADS=14`` on the partition's
routed views (R07), from commit 09943a8 with the route stage changes named
below. Trial runs on the partition's tree views came first, in
``build/top_probe`` and ``build/dbf_top``.

2 Cause and fix
===============

**AXI4-Lite tree.** The core tree is balanced to the partitions' insertion
delay, and reached the top's flops at 5.4 ns, while the small AXI4-Lite tree
reached its flops at 1.3 ns. Hold repair then put delay cells on the setup
paths between the two domains (-0.34 ns in the register file). A measured
chain of 42 buffers at the AXI4-Lite root brings its flops to 5.60 ns
against 5.47 ns for the core flops.

**Beam bank clocks.** Without an early clock the bank address pins kept
-0.19 ns of hold at the fast corner after global-route repair. The banks'
clock pins now hang on a tap below their engine's root gate, 0.62 to
0.65 ns ahead of the engine's flops.

**Spine width.** With about 29 um beside each bank, global routing left
1,274 overflows, most of them upright beside the lower banks (design
review C11). With 60 um on each side the spine is 823.68 um and the global
route has no overflow:

.. code-block:: text

   Metal2          270155         78159           28.93%             0 /  0 /  0
   Metal3          318923        119050           37.33%             0 /  0 /  0
   Metal4          351270         43504           12.38%             0 /  0 /  0
   Metal5          461274         62801           13.61%             0 /  0 /  0
   TopMetal1          66594          7536           11.32%             0 /  0 /  0

**Shared tie.** The floorplan's scan fix destroyed a tie net that also
drove ``s_axil_bresp[0]`` and ``s_axil_rresp[0]``, which took both ports
out of the netlist. The tie now stays when it drives a port.

**Detailed routing.** The first detailed route stopped improving at about
470 violations: shorts and spacing on Metal4 inside ``u_ifft1/u_bank0``,
where nets crossing the bank reached its upright supply pins. With Metal4
closed over the banks, 362 violations were left after ten iterations, 269
of them on TopMetal1 over the same bank. TopMetal1's tracks stand 2.28 um
apart, below its width plus spacing (3.28 um), so neighbouring tracks
cannot both carry a wire. The global route now offers half the TopMetal1
tracks. With that, the global route has no overflow (TopMetal1 at 13.6% of
its halved capacity) and the detailed route reached no violation: 8,009
after the first iteration, 80 after the fourth, then one stubborn
violation that cleared at the 39th. The antenna check then found 273 nets
to repair. After ``repair_antennas`` (three iterations, though the tool
asks for one on detailed routes) put diodes at 281 pins, the second
detailed route stood at 6,518 violations after its first iteration and
still at 741 after its tenth, about three minutes an iteration.

Removing the tree stage's rebuffer chains before repair was tried and
dropped: global-route setup went from -0.33 ns to -0.55 ns, and after
global routing ``remove_buffers`` crashed in the router.

3 Results
=========

The figures at global route after repair, on the partition's routed views,
are listed below.

==========================  ============  ============  ==========
run                         slow setup    fast hold     overflow
==========================  ============  ============  ==========
tree stage                  -0.045 ns     +0.050 ns     --
global route, repaired      -0.304 ns     -0.160 ns     0
==========================  ============  ============  ==========

The hold misses are stream_in flops behind ``s_axis_tdata``, which the
route-stage repair left and the ECO rounds are to take. ``make
outline_report`` on the top's tree-stage database gives a die of 3,199.68
by 1,874.88 um, channels of 22.68 um on both sides, a 30.24 um ring margin
and 48.0% utilization of the core less the partitions and banks.

4 Not done
==========

The top has no converged detailed route after antenna repair, no ECO
round, no GDS and no sign-off run at this commit. Flat timing, the top's
DRC, LVS, IR drop and power, and the power ratios on the routed top are not
run. A third run (route stage of commit d67be8b with the change now in
``flow/dbf_top/route.tcl``) repairs antennas once on the clean global route
(181 diodes, 268 jumpers) before the detailed route: it went from 8,178
violations after the first iteration to 6 in its stubborn iterations, and
was stopped unfinished at the end of this session's time.
