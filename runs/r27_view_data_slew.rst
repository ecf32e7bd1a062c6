..
   ===========================================================================
   r27_view_data_slew.rst -- partition view margins over the data slew, and
   the cause of the top's clock-pin slew rise, run R27
   ===========================================================================

##################################################################
R27: partition input margins over the data slew, clock-pin slew
##################################################################

1 Runs
======

R27 reads run R25b's databases (the build of R23 continued at commit
7352d45) and writes nothing into that build. It is not a build of its own:
no stage of either level ran.

=====  ==================================================================
run    what
=====  ==================================================================
R27a   ``scripts/view_check.py`` of commit b04aad9, which times each
       partition copy with the data slews that the top gives its inputs,
       on R25b's netlists and SPEFs with R25b's own views
R27b   the views written again on R25b's partition database by commit
       b04aad9's writer, with a first grid of six data slews, then with the
       grid of eleven that the commit holds, each checked as in R27a
R27c   ``make -f scripts/timing.mk view_check_fault`` on R25b's build with
       R27b's views
R27d   ``signoff run signoff/dbf_top.toml --only timing`` on R25b's top
       with R27b's views in place of R25b's (scratch folder of links)
R27e   the top's clock leaf net of the worst clock pin, stage by stage in
       R25b's databases and SPEFs (``scripts/net_route_report.tcl``,
       ``scripts/spef_coupling.py``)
=====  ==================================================================

2 The views' input margins at an ideal data edge
================================================

The views written since run R23 store each input's setup and hold margin
as a table over the clock slew at ``clk``, measured with a zero transition
on the data pin. A top that reads such a view gives the margin no data
slew, while the partition's first gates inside the pin are slower on a
slow edge. The top's drivers give the partition inputs large slews:
R25b's top, timed against the views, reads up to 1.656 ns at the slow
corner (``u_pair3/scan_in[4]``), 0.967 ns at typical and 0.708 ns at fast,
with 238 of 564 input pins over 0.5 ns at the slow corner.

``make view_check`` timed each copy's netlist with ideal data edges too,
so it could not see this. Commit b04aad9 makes its top session record the
late and early slew at every partition input (rise and fall) and each
copy's netlist session apply them (``VIEW_DATA_SLEWS``); setup reads the
late slew, hold the early one. With R25b's views (R27a) it fails at every
corner (runs/r27_view_check_ideal_edge.txt):

======  ===================================  ===================================
corner  worst optimism                       worst pessimism
======  ===================================  ===================================
slow    0.513 ns, 22 of 52 figures over      0.465 ns, 21 of 52 over 0.100 ns
        0.010 ns (scan_in setup,             (scan_in hold, u_pair3/scan_in[4]
        u_pair3/scan_in[4] fall)             fall)
typ     0.281 ns, 22 of 52                   0.254 ns, 16 of 52
fast    0.156 ns, 22 of 52                   0.141 ns, 11 of 52
======  ===================================  ===================================

The optimism is all on setup and the pessimism on hold: a slower edge
takes longer through the first gates, so an input needs more setup and
less hold. What this meant for R25b's top at the slow corner in func
mode: R27a's top session gives every partition input at least 1.556 ns of
setup slack against the views; taking off each input's shift (its setup
figure in R27a's netlist session of that copy, with the top's slews,
less the same figure in R25b's own ``make view_check`` session, with
ideal edges) leaves at least 1.107 ns (``u_pair3/scan_in[2]`` rise,
shift 0.449 ns). Flat timing, which times the partition netlists themselves,
passed in every mode and corner in R25b. So no path of R25b failed
because of it; the top's sign-off figures at the boundary were optimistic
for setup and pessimistic for hold by up to these amounts.

3 Margins over the data slew
============================

Commit b04aad9 writes each margin as a table over the clock slew (index
1, ``related_pin_transition``, the eight slews as before) and the data
slew (index 2, ``constrained_pin_transition``), measured with that
transition on every data input. A first grid of six data slews (0, 0.15,
0.4, 0.8, 1.3, 2.0 ns) left 0.010 ns of optimism at the slow corner
(``u_pair2/scan_in[1]`` fall setup at a slew of 0.637 ns, between grid
points), over the limit in one of 52 figures. The grid now has eleven
points, 0 to 2.0 ns (the kit's limit is 2.507 ns):

======  ==========  ==============  ===============  =======================
corner  grid        worst optimism  worst pessimism  write time, one corner
======  ==========  ==============  ===============  =======================
slow    6 points    0.010 ns        0.009 ns         599 s
typ     6 points    0.009 ns        0.008 ns         623 s
fast    6 points    0.005 ns        0.005 ns         612 s
slow    11 points   0.002 ns        0.002 ns         857 s
typ     11 points   0.002 ns        0.002 ns         833 s
fast    11 points   0.002 ns        0.002 ns         865 s
======  ==========  ==============  ===============  =======================

The views of R25b took about 340 s a corner with one thread. Each view
gives its own database back at a clock slew of 0.1 ns and a data slew of
zero within 0.1 ps (556 input margins and 196 clock-to-output figures).
The full report is runs/r27_view_check.txt. The flow writes the three
corners one after the other, so the views now add about 25 minutes to a
full build.

The check's bad cases (R27c) all fail as they should on the new views:
a margin moved by 0.2 ns (``view_shifted_margin``, the view no longer
gives its database back), a hold margin padded by 0.2 ns
(``view_padded_margin``, pessimism over 0.100 ns), a missing view, and a
new case, ``view_ideal_edge``: the new typical view cut back to its first
data-slew column by ``tests/cases/timing/ideal_edge_view.py``, which
fails with 0.281 ns of optimism in 22 of 52 figures (``scan_in`` setup),
the same figures as R25b's own view.

4 Sign-off against the new views
================================

R27d timed R25b's routed top against R27b's views with the sign-off
command's timing checks alone (``--only timing``, so the verdict is
PARTIAL, not a sign-off): the 8 items run passed, with setup +0.27921 ns
and hold +0.033029 ns, the same figures to the last digit as R25b's
sign-off with ``--record`` against the old views. Neither worst path ends
at a partition pin. A build against the new views places and repairs the
top against them, so its figures are those of the next full run.

5 The top's clock-pin slew
==========================

R25b's clock-pin slew was 102.6 ps against 98.0 ps in R22 (limit 150 ps),
at ``u_ifft0/u_engine/index_pipe[6][4]``, on leaf net
``clknet_5_1__leaf_engine_clk[0]_regs``. R25's record put the rise at the
fix stage and said that the net was routed longer; R27e read each stage:

==========  =========================  ====================================
stage       net's capacitance (flow    route of the net
            SPEF, typical)
==========  =========================  ====================================
5_route     0.147 pF                   --
5_eco1      0.131 pF                   --
5_eco2      0.131 pF                   --
5_hold      0.131 pF                   682.56 um (Metal2 246.84, Metal3
                                       435.72), 21 vias
5_ant1      0.140 pF                   the same
5_ant2 to   0.140 pF                   the same in 5_fix and 5_hold2
5_ant
==========  =========================  ====================================

The net's own wires did not change. At the first antenna stage its
capacitance to ground fell from 0.0576 to 0.0546 pF and its coupling rose
from 0.0738 to 0.0855 pF, of which 0.0117 pF is to ``bist_addr[6]``, a net
that had no coupling to it before. That stage gave ``bist_addr[6]`` a
diode (``antenna_5_ant1_0``) and routed it again: 1,866 um on Metal2 to
Metal5 before, 1,797 um after, with Metal2 falling from 470 to 240 um and
Metal4 rising from 597 to 737 um, part of it now beside the clock net.
R22's route of the clock net was the same within 0.4 um (682.14 um).

So the rise is coupling from a signal net rerouted beside an unshielded
leaf net, within the limit. The flow gives the tree's leaf nets no
spacing rule (only its root nets have one), and nothing was changed.

6 Not done
==========

* The top has not been built against the new views in R27; the release
  run from a clean checkout of the commit that holds them does that.
* The views' clock-to-output arcs were already tables over the load and
  the clock slew; nothing about them changed.
* The leaf nets of the top's tree were given no spacing rule, so a later
  reroute beside one can move the clock-pin slew again.
