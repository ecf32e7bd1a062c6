..
   ===========================================================================
   r25_top_routes.rst -- the top's antenna-stage short and shift-mode hold,
   runs R25 and R25b
   ===========================================================================

##########################################################################
R25: TopMetal1 capacity beside the straps, and a shift-mode hold stage
##########################################################################

1 Runs
======

=====  ==================================================================
run    what
=====  ==================================================================
R25p   probes on R23's top hold-stage database (``5_hold.odb``): the first
       antenna stage run up to its incremental global route, then its
       guides written and the session ended; once as committed, once
       with the route stage's layer adjustments set before the route, once
       with TopMetal1 obstructions beside the straps (section 2)
R25t   the first antenna stage run whole on the same database with the
       strap halos (``flow/lib/hold_eco.tcl`` of commit e33fdfc, 6
       threads, in a folder of its own)
R25    R23's build continued in a checkout of commit e33fdfc with
       ``THREADS=8 make synth final handoff``; then ``signoff run
       signoff/dbf_top.toml --record`` (stopped in drc, see section 3),
       ``make view_check`` and ``make flat_timing``
R25b   R25's build continued at commit 7352d45 with ``THREADS=8 make synth
       final handoff``; then the partition's sign-off run on its new GDS,
       the top's sign-off run with ``--record``, and the own checks named
       in section 4
R25c   ``THREADS=8 make signoff`` in R25b's built tree at commit a5c9664,
       with ``scripts/signoff.sh`` as in commit 2eedc5b
=====  ==================================================================

2 The first antenna stage's TopMetal1 short
===========================================

R23's top ended its first antenna stage on one TopMetal1 short between
``u_ifft1/_035_`` and ``clknet_1_1_0_engine_clk[1]`` over ``u_ifft1``'s
bank (runs/r23_views.rst, section 4), after 64 detailed-route iterations
(1 h 18 min), and a trial of the new-guide repair passes (R23t) repeated
them.

2.1 Cause
---------

``u_ifft1/_035_`` is a two-pin net from an electrical-repair buffer
(``u_ifft1/eco_electrical_buf7355``, ``sg13g2_buf_8``, at y = 1,037 um) to
one NAND input (``u_ifft1/_238_/B``, y = 467 um), across the bank
(x 1,252.8 to 1,955.6 um, y 589.7 to 726.7 um). In the hold stage's
database it ran round the bank on Metal5, about 1,200 um, and broke the
antenna ratio there (Metal5 cumulative ratio 493 against 200), so the
antenna stage put a diode at the NAND pin and routed the net again.

Over the bank only TopMetal1 runs upright. The top's TopMetal1 tracks stand
3.36 um apart and its supply straps are 8.8 um wide, 50.4 um a pair, so
between a VSS strap (x 1,657.54 to 1,666.34 um) and the next VDD strap
(x 1,682.74 um) there are three usable tracks, at x 1,671.36, 1,674.72 and
1,678.08 um, all taken in the hold stage's database (the engine clock net
and two register-file write nets). The track at x 1,668.00 um lies 0.84 um
from the VSS strap, under the layer's 1.64 um spacing, so no wire can use
it; but the global router counts it as free. The probe's guide for the net
went straight up the 7.2 um column of global-route cells from x 1,663.2 to
1,670.4 um, whose only track is that one, and the detailed router could
only put the net on the neighbouring gap's tracks, all of them taken.

2.2 What was tried, at global route (R25p)
------------------------------------------

=========================================  ===============================
probe                                      guide of ``u_ifft1/_035_``
=========================================  ===============================
as committed (no layer adjustment)         TopMetal1 column x 1,663.2 to
                                           1,670.4 um, y 504 to 1,022 um
route stage's adjustments set first        the same; the guide file of all
(Metal2 to Metal5 0.1, TopMetal1 0.25)     56 nets is the same byte for
                                           byte
obstruction over each TopMetal1 strap,     no TopMetal1; Metal5 from
wider by spacing plus half a width         x 1,670.4 to 2,008.8 um at
(2.459 um a side)                          y 569 to 576 um, round the bank
=========================================  ===============================

The layer adjustments left every guide as it was, so they were not added.
The obstructions ("strap halos", ``flow/lib/strap_halo.tcl``) go in before
each incremental global route of the top's repair stages
(``flow/lib/hold_eco.tcl``, ``flow/lib/fix_eco.tcl``) and come out before
the detailed route, since a wire at the closest legal place overlaps them.
The partition routes up to Metal5 and gets none; its hold stage's database
came out byte for byte as in R23 (same MD5) and its three views too.
Both guards of the file were run once on a bad input, by hand in a scratch
session on the partition's database: with every TopMetal1 strap deleted
``strap_halos_create`` stops with FLW-0180, and with one stray TopMetal1
obstruction added ``strap_halos_destroy`` stops with FLW-0181.

2.3 Result
----------

Detailed route of the first antenna stage (router violations per
iteration, flow's own runs):

=====  =================================  ==========  =========
run    iterations                         time        left
=====  =================================  ==========  =========
R23t   821, 156, 131, 78, ... (64)        1 h 18 min  1 short
R25t   888, 98, 87, 41, 39, ... (15)      13.5 min    0
R25    4 iterations                       --          0
=====  =================================  ==========  =========

R25t ran on R23's hold-stage database; R25 on its own, whose second ECO
round and hold stage had the halos too (same flow figures as R23's hold
stage: setup +0.260 ns, hold +0.012 ns). Every later stage of R25 and
R25b ended with no router violation.

3 Shift-mode hold at the AXI-Lite inputs
========================================

3.1 What R25's sign-off found
-----------------------------

R25's top sign-off run with ``--record`` failed ``slack`` on one item:
shift mode, fast corner, hold -0.061518 ns from ``s_axil_awaddr[2]`` to
``u_regfile/u_axil_slave/write_address[2]``, 25 of 13,299 endpoints short
by 0.9164 ns in all, every one an AXI-Lite input into the register file.
``make flat_timing`` read the same (shift fast hold -0.062 ns, 25
endpoints, class top); every other mode and corner passed. Its ``lvs``
stopped with an error because the partition's GDS had been written again
(same layout, new dates in its header) and had no sign-off run yet. The run
was stopped in ``drc``.

3.2 Cause
---------

The shift mode's port budgets refer to the register whose clock arrives
closest to the mean (``at_mean_arrival`` in the SDC). Flow extraction of
shift-mode hold at the fast corner, stage by stage (R25):

===============  ============  ==============================
stage            hold (ns)     reference arrival, fast (ns)
===============  ============  ==============================
second ECO       +0.031        2.203
hold             +0.031        --
second antenna   +0.025        2.195
fix              -0.012        2.158
last hold        -0.011        --
last antenna     -0.011        2.158
===============  ============  ==============================

The stages after the second ECO round repair func alone, and the fix
stage's clock-leaf fixes moved the reference register's clock 0.037 ns
earlier. Besides, the repair scripts read the SDC before the parasitics, so
the reference was picked on unannotated arrivals: on the last antenna
stage it was ``u_ifft0/u_bank1/a_rdata[16]`` (2.158 ns); read after them,
``u_beam_sum/pair_i[1][16]`` (2.099 ns), and the flow then read -0.070 ns
where it had read -0.011 ns. Sign-off picked ``u_ifft0/u_engine/src_lo[5]``
(2.107 ns in flat timing).

3.3 Change (commit 7352d45)
---------------------------

* ``flow/lib/hold_eco.tcl``: ``PD_SPEF_FIRST=1`` reads the input stage's
  parasitics before the SDC. Other stages keep the order of their signed
  runs.
* ``flow/pd.mk``: a stage ``5_shift`` between the last func hold stage and
  the last antenna stage, ``hold_eco.tcl`` under ``shift.sdc`` with
  ``PD_SPEF_FIRST=1``.

In R25b the stage put 48 delay cells at shift-mode hold endpoints within
its 0.03 ns margin: 33 write address and data flops of the register file
(the 25 that sign-off found among them), 10 of its handshake and state
flops and five stream-input data flops. It rerouted 96 nets with no router
violation, and took shift-mode hold at the fast corner from
-0.070 to +0.028 ns (flow extraction, SDC after the parasitics). Func
after the last antenna stage: setup +0.279 ns, hold +0.033 ns (flow
extraction). The delay cells' func setup was not checked by the stage (it
times shift mode alone); sign-off and flat timing time it (section 4).

4 R25b: sign-off and own checks
===============================

Partition: ``signoff run signoff/dbf_pair.toml`` on R25b's partition
(its database and views the same as R23's, its GDS written again):
SIGNOFF PASS, 30 checks, with R23's figures (setup +0.24767 ns, hold
+0.049881 ns, 48.997 mW). Its rows of runs/signoff.csv stand.

Top: ``signoff run signoff/dbf_top.toml --record`` on R25b: SIGNOFF PASS,
30 checks (``record`` not compared, since the run wrote it); the top rows
of runs/signoff.csv are renewed from it (commit 310bfa1).

=============================  ====================  ====================
figure                         R22 (release bars)    R25b (``--record``)
=============================  ====================  ====================
setup, slow corner             +0.195 ns             +0.279 ns
hold, worst mode and corner    +0.013 ns (shift,     +0.033 ns (func,
                               fast)                 shift and bist, fast)
power at full load             273.68 mW             273.60 mW
static IR drop, VDD / VSS      0.77% / 0.75%         0.78% / 0.75%
                                                     (9.32 / 8.96 mV)
clock-pin slew, typical        98.0 ps               102.6 ps
cell area                      588,860 um2           589,110 um2
wire length                    2.1997 m              2.2033 m
mutants, all / control         28 of 30 / 18 of 20   28 of 30 / 18 of 20
coverage, lines / branches     98.3% / 97.9%         98.3% / 97.9%
=============================  ====================  ====================

The worst hold is now inside the inverse engine
(``u_ifft1/u_engine/wr_addr[6]`` to ``src_hi[5]``, scan data, 0.033 ns at
the fast corner in func, shift and bist alike); the worst shift-mode hold
at an AXI-Lite input is no longer among the worst paths.

Own checks on R25b's build, each its ``make`` target as
``scripts/signoff.sh`` runs it:

====================================  ======  ===========================================
check                                 result  figures
====================================  ======  ===========================================
``make flat_timing``                  PASS    func slow setup +0.248 ns; hold +0.033 ns
                                              (func, shift, bist fast); shift slow setup
                                              +8.594 ns; no failing path in any class
``make view_check``                   PASS    worst optimism 0.001 / 0.002 / 0.000 ns,
                                              pessimism 0.001 / 0.001 / 0.000 ns
                                              (slow / typ / fast)
``make gate``                         PASS    scan: partition 5 chains, top 30; reset;
                                              BIST clean and 7 planted faults found
``make clock_report``                 PASS
``make power-ratios``                 PASS    idle 3.8%, partial 63.7%
``make equiv``                        PASS    its bad case fails
``make check_floorplan``,             PASS    the fault cases fail as expected
``check_floorplan_fault``
``make outline_report``               PASS
``make gate-cases``                   PASS
``make timing_faults``                PASS
``make power-ratios-faults``          PASS    37 cases
====================================  ======  ===========================================

The top's flat setup (+0.248 ns) is the partition's own worst path; the
top alone reads +0.279 ns in sign-off.

R25c, ``THREADS=8 make signoff`` in R25b's built tree once the record was
committed (commit a5c9664, with the script change of commit 2eedc5b that
runs the two sign-off runs beside the own checks), passed all 14 steps in
47 minutes: both levels SIGNOFF PASS with the release bars (partition 30
checks, top 31, ``record`` 17 of 17 and 18 of 18 against the renewed
file), and every own check, ``views`` among them (runs/r25c_make_signoff.txt).
Its build step found every stage up to date. It was not a clean checkout,
so it is no release run.

5 Not done or not checked
=========================

* No ``make signoff`` from a clean checkout of these commits has been
  run; release 1.3 is not tagged.
* The partition's stages and every ECO round still read the SDC before
  the parasitics. On R25b's partition hold-stage database (flow
  extraction, both orders in a scratch session), reading the parasitics
  first picks another reference register (``u_fft/u_complex_mult/
  high_low_1[1][6]`` for ``u_fft/difference0[0]``) and leaves the worst
  setup and hold where they were in func and shift (+0.248 and +0.050 ns);
  only port-bound figures away from the worst move (fast-corner setup in
  func 3.748 to 3.709 ns). The ECO rounds of both levels were not probed.
* The fix stage's own repair passes route their nets again on their old
  guides (only the hold and antenna stages give new guides).
* The strap halos cover TopMetal1 alone; Metal5 straps have the same
  spacing, but at 0.42 um tracks a track beside a strap is a small share of
  a global-route cell, and no violation was traced to it.
* The GDS writer stamps the date into the header, so a GDS written again
  from the same database needs a new sign-off run before the level above
  can pass ``lvs`` (R25).
* The clock-pin slew of the top rose from 98.0 to 102.6 ps (limit
  150 ps), at the same pin as in R22 (``u_ifft0/u_engine/index_pipe[6][4]``,
  on leaf net ``clknet_5_1__leaf_engine_clk[0]_regs``). Its extracted
  capacitance rose from 0.131 to 0.140 pF. This bullet first put the rise
  at the fix stage and called the route longer; run R27 read every
  stage's SPEF and database of R25b and found otherwise: the rise comes at
  the first antenna stage, the net's own route is the same in every stage
  (682.56 um, 21 vias), and the added capacitance is coupling to
  ``bist_addr[6]``, which that stage routed again beside it
  (runs/r27_view_data_slew.rst, section 5).
