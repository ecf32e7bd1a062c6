..
   ===========================================================================
   r10_second_pass.rst -- second full pass of both levels
   ===========================================================================

######################################################################
R10 Second full pass: scan enables, register names, locked ECO
######################################################################

1 Runs
======

All implementation runs are ``make`` targets at ``THREADS=8``. The flow
changes are in commits ddecd5a (scan enables, synthesis, views, ECO
legalisation, shift-mode resets) and the top's route adjustment after it.

=====  ==================================================================
run    what
=====  ==================================================================
R10a   partition to GDS with the scan-enable, view and ECO changes on the
       earlier synthesis (not kept), and three probes of the top's global
       route on the new netlist (``build/top_probe10``)
R10b   partition of commit ddecd5a to GDS and views, and its sign-off run
R10    top of commit 03e29c5 (route adjustment) through its route stage,
       GDS of that stage, and its sign-off run
R11    top ECO rounds of commit b6c8f1f on R10's routed database (first
       round routed whole, second incremental), GDS of the second round,
       its sign-off run, a repeated partition sign-off run, and the
       project's own checks on both final netlists
R11a   a second ECO round routed whole, stopped at its global route
R11b   a third ECO round with the slow-driver step (commit d656540), in a
       copy (``build/top_eco3``, four threads)
R11c   a third ECO round with the slow-driver and port-buffer steps (commit
       fa37eaf), in a copy (``build/top_eco3b``, eight threads)
=====  ==================================================================

2 Flow changes
==============

The top's scan-mode failure of R09 came from the flow. Every clock gate that
synthesis inferred had its test enable joined to ``scan_mode``, so in scan
capture the gates stayed open and registers lost their load enables. The
test enables are now joined to ``scan_en`` at the floorplan and moved behind
the scan-enable port buffer when the chains are stitched (17 gates in the
partition, 51 in the top), so that ``repair_design`` builds one tree for
them and the flops' scan enables. This also removes the unbuffered
``scan_mode`` nets of R09 (12.9 ns of slew).

Synthesis now keeps one flip-flop per RTL register bit. The top's ``rtl``
check of R09 found 135 RTL registers without a partner in the netlist. Three
Yosys steps caused it, as found in trial syntheses: ``opt_mem_widen`` folded
the words of small register arrays into word 0 (the multiplier's
``high_low_1[1][b]`` became ``high_low_1[0][b+19]``), ``wreduce`` trimmed
sign-extension bits, and ``opt_merge`` joined equal registers
(``s_axil_wready`` into ``s_axil_awready``). Arrays are now mapped before
``synth`` without widening, and single-bit registers are marked keep. The
effect on the synthesized netlists is given in the table below.

=========  ============  ============  ==========  ==========
level      flops before  flops after   cells       area
=========  ============  ============  ==========  ==========
dbf_pair   2,317         2,339         20,023      +0.6%
dbf_top    3,996         4,040         25,180      +1.0%
=========  ============  ============  ==========  ==========

Registers that only ever load a constant and have no reset (``drain_addr[0]``,
``held_entry[32]``) are still folded by ``opt_dff``.

The partition's timing views are written from a copy of the SDC without
``set_driving_cell``. OpenSTA keeps a driving cell beside a later
``set_drive 0``, so the views of R09 counted the clock port's driver into
every arc.

Each ECO round now locks the cells that its repair left in place and unsized
while it legalises the new and resized ones. The partition's rounds rerouted
358, 79 and 16 nets in R10b (397, 45 and 6 in R10a). R09's first top round,
legalised with every cell free, had rerouted 5,608.

In shift mode the top's resets carried the tester's 10 ns input budget under
their ``set_max_delay`` of 20 ns, which left 2.5 ns for the reset fanout from
the pins (-6.07 ns in R09). They now count from the registers' mean clock
arrival with no budget, and the sign-off configuration gives ``*rst_n`` a
shift-mode port entry to match. The early sign-off run on the top's netlist
passes ``sdc``, ``constrained`` and ``exceptions`` with it.

3 Partition
===========

The partition of commit ddecd5a went through its three ECO rounds as follows
(flow extraction, maximum RC for setup, minimum RC for hold).

==========  ==================  =================
stage       setup, slow (ns)    hold, fast (ns)
==========  ==================  =================
routed      -1.445              -0.038
5_eco1      -0.420              -0.047
5_eco2      +0.235              +0.017
5_eco       +0.236              +0.050
==========  ==================  =================

``signoff run signoff/dbf_pair.toml --record -j 6`` on it gave SIGNOFF PASS,
28 checks (runs/r10_signoff_dbf_pair.txt): setup +0.236 ns, hold +0.040 ns,
IR drop 0.019%, power 5.07 mW, gatesim 24 of 24, rtl 2,327 of 2,327
registers, mutants 26 of 30 and 15 of 20, coverage 97.81% and 97.84%. The
worst port skew is 0.476 ns against the limit of 0.5 ns.

4 Top global route
==================

With the new netlist, the top's global route at an adjustment of 0.2 on
Metal2 and Metal3 (R09's setting) needed 31 rounds to clear its overflow and
detoured local nets of the inverse engine's multiplier up to 0.78 pF
(setup -19.2 ns before repair). Without rounds, the overflow (19,939 in all,
most on Metal2 and Metal4) lay in the spine beside the engines and on the
weight-load and drain buses. The probes of R10a read the following before
repair.

============================  ======  ==========  =============
setting                       rounds  wire (m)    setup (ns)
============================  ======  ==========  =============
0.2 (R09's)                   31      3.40        -19.16
0.2, 20% critical nets        32      3.41        -13.07
0.1                           27      2.93        -1.85
============================  ======  ==========  =============

The route stage now uses 0.1 on Metal2 and Metal3, and the top's ECO rounds
take the same.

5 Top route stage and its sign-off run (R10)
============================================

The route stage of the top (``make dbf_top_final THREADS=8``) read, at the
slow corner for setup and the fast corner for hold:

==========================  ==========  =========  ==========
stage                       setup (ns)  TNS (ns)   hold (ns)
==========================  ==========  =========  ==========
global route                -1.853      -74.79     -0.258
global route, repaired      -0.446      -7.18      +0.024
global route, second pass   -0.462      -9.47      +0.046
detailed route (nominal)    -0.460      -10.73     -0.052
extracted, max / min RC     -1.156      -69.07     -0.105
==========================  ==========  =========  ==========

The global route took 2 min 37 s, the detailed route 21 minutes to 0
violations, 2.347 m of wire. The route stage's check found 162 nets over the
antenna ratio, which it leaves to the ECO rounds.

The first ECO round then ran with the incremental global route of commit
03e29c5. Its repair (105 reset buffers made x8, 170 clock buffers made x16,
9 leaf nets buffered, 244 drivers grown or buffered for 578 pins near their
electrical limits, setup repair to -0.530 ns on the resizer's estimate, 53
hold buffers, 784 cells legalised with 33,757 locked) touched 1,430 nets.
The incremental global route of those nets then ran for an hour on one
thread in its maze stage and stopped with GRT-0232, congestion too high.

A GDS was written from the route stage's database
(``PD_FINISH_FROM=5_route``), and ``signoff run signoff/dbf_top.toml --out
build/signoff/dbf_top_r10 --record -j 6`` was run on it, with the pending
list of R09. What it gave before its drc stage:

* passed: lock, design, size, placement, structure, coverage, grid, equiv,
  parasitics, corners, crossings, routing, bench, exceptions, constrained,
  sdc, macros, power, ir, mutants;
* gatesim passed all 24 runs, so the pending row of R09 failed: the
  scan-mode register read that failed in R09 passes with the test enables
  on ``scan_en``;
* rtl: 4 of 4,018 registers (``u_stream_out.fifo_entry[0..3][32]``) and 4
  bank address pins (``A_ADDR[0]``) differed from the RTL, all through two
  RTL registers with no partner, ``drain_addr[0]`` and
  ``u_stream_out.held_entry[32]``; R09's 93 unmatched registers are gone;
* antenna 162 nets, electrical 219 pins over their slew limit and 86 over
  their load limit at the slow corner, clock-pin slew 43 pins over 150 ps
  at the typical corner (worst 238 ps), setup -1.156 ns and hold -0.096 ns
  (func, fast) and -0.135 ns (shift, fast): the database before any ECO
  round;
* lvs stopped with an error for the partition: ``nothing shows that this
  macro is clean``. The partition's GDS had been written again from the
  same final database after its R10b sign-off run, and its hash no longer
  matched that run's. The partition's sign-off run was repeated on it
  (section 7).

Its drc stage had run for over two hours, the sign-off runs of R11 beside
it for the last 40 minutes, when it was stopped in favour of R11: it has no verdict and no
figures in runs/signoff.csv. Its output is not kept in runs/.

6 Top ECO rounds (R11)
======================

The ECO script now routes the whole level again in the first round and
only the touched nets in later rounds, with ten rounds of the global
router's overflow repair and what overflow is left handed to the detailed
router (commit b6c8f1f). The rounds read (flow extraction, maximum RC for
setup, minimum RC for hold; nets is the count rerouted, and an incremental
round reports no global-route estimate):

============================  ==========  =========  ==========  ========
stage                         setup (ns)  TNS (ns)   hold (ns)   nets
============================  ==========  =========  ==========  ========
routed (R10)                  -1.156      -69.07     -0.105      --
round 1, global route         -0.522      -13.23     -0.175      33,791
round 1, extracted            -1.260      -46.52     -0.095
round 2, extracted            -1.226      -30.29     +0.008      343
============================  ==========  =========  ==========  ========

Round 1 routed the whole level again: global route 4 minutes, 103 diodes on
it, detailed route to 0 violations, then 73 nets over the antenna ratio, 128
diodes and a second detailed route to 0 violations and 1 net. Routed whole
again, a second round (R11a) read -1.453 ns at its global route where the
first had read -0.522 ns: rerouting every net moved the detours. It was
stopped there, and the script changed to route later rounds
incrementally. Round 2 (incremental) rerouted 343 nets; its global route
left overflow to the detailed router, which reached 0 violations; after 29
diodes, the second detailed route ended at its last iteration with 1
violation, and 2 nets were left over the antenna ratio. The final database
and GDS were written from round 2 (``PD_FINISH_FROM=5_eco2``); the third
round of the committed flow has not run on it.

The worst paths of round 2 are in ``u_ifft1``'s engine. On the worst one,
three size-1 drivers each drive about 200 fF of wire: a bank output flop
(208 fF, 1.21 ns), a hold delay cell that also fans out to eight loads
(202 fF, 1.88 ns) and a nand2b (193 fF, 1.46 ns). The timing repair judged
the nets that it touched on the wire-load model (EST-0027), so it left
them; its own estimate after repair was -0.308 ns against -1.226 ns
extracted.

A step for these drivers came after R11 (``repair_slow_drivers`` in
flow/lib/eco.tcl, which the top's eco.tcl turns on at 0.9 ns): every
driver on a failing setup path with more than 0.9 ns of slew at the slow
corner takes the next size of its cell, and a delay cell becomes an x4
buffer, before the timing repair. On round 2's database it picked 14
drivers and grew 10; the other four (two nand2_2, a nand3_1 and an
o21ai_1) have no larger size in the library. A third round with it (R11b) ran in a copy at
four threads, from round 2's database; it rerouted 107 nets.
A second step came after it (commit fa37eaf): ``scan_mode``, which
``buffer_ports`` leaves unbuffered since it is under case analysis, gets an
x8 buffer at its pin, and ``repair_design`` builds the tree behind it. On
round 2's database the step buffered the port's 22 loads, and
``repair_design`` then left no slew or load miss on its estimate. A third
round with both steps (R11c) ran from round 2's database in a second copy
(``build/top_eco3b``, eight threads).

Neither copy had an extracted result when this record was written. R11b's
first detailed route ran to its 62nd iteration in 80 minutes at four
threads, between 1 and 12 violations from its 20th iteration on; R11c's
reached its 35th iteration with 4. Their markers lie in the lower part of
the spine between x 1,490 and 1,675 um and y 470 and 590 um, the place of
round 2's short: shorts and spacing on Metal5 and TopMetal1 among
``u_ifft1``'s bank enables and addresses, a clock leaf net and the register
file's write data. The third round's routing there is the next thing to
judge, before another sign-off run.

7 Sign-off runs (R11)
=====================

``signoff run signoff/dbf_pair.toml --record -j 4`` was repeated on the
partition's present GDS: SIGNOFF PASS, 28 checks, with the figures of R10b
(setup +0.236 ns, hold +0.040 ns, power 5.07 mW, IR drop 0.019%)
(runs/r11_signoff_dbf_pair.txt).

``signoff run signoff/dbf_top.toml --record -j 6`` on the top's second
round (runs/r11_signoff_dbf_top.txt) ran with the pending list of R09 and
the ``[[retimed]]`` entry of commit b6c8f1f. SIGNOFF FAIL, 21 checks
passed:

* gatesim (24 of 24 runs), rtl and clocks passed every item of their own
  and failed only because their R09 pending rows found nothing to fail;
  those rows are removed;
* rtl: every register and macro input matches; 30 of 13,930 compare
  points rest on 20,000 random cycles, and the points behind the two
  ``[[retimed]]`` registers (the drain ports' ``A_ADDR[0]`` and the output
  FIFO's bit 32) never changed in those cycles, so they are not tested
  there;
* routing: 3 Metal_Spacing markers on TopMetal1 between a clock leaf net of
  ``u_ifft1``'s engine and ``u_ifft1/b_addr[4]`` at x 1,592.64 um, and a
  Metal5 short of VDD to ``u_ifft1/a_men_in[1]`` at (1,570.56, 560.92) um,
  the one violation that round 2's detailed route left; lvs finds the same
  short, drc one TM1.b marker at (1,592.64, 566.00);
* antenna: 2 nets, among them ``drain_data[71]`` on Metal3;
* electrical: 19 pins over their slew limit at the slow corner, all on the
  ``scan_mode`` port net (6.04 ns against 2.51 ns at a partition-edge
  diode), which reaches the root clock gates' test enables, the clock
  muxes, the reset bypasses and the partitions without a buffer; the ECO's
  electrical repair leaves nets driven from a port. One buffer drives
  383 fF against 300 fF;
* slack: setup -1.226 ns (func and bist, slow), in ``u_ifft1``'s engine;
  func hold met at every corner; shift hold -0.075 ns (fast) and -0.005 ns
  (typical) from ``s_axil_araddr[0]``, since the ECO repairs hold under the
  func-mode constraints only;
* passed: lock, design, size, structure, equiv, grid, placement, crossings,
  bench (17 of 17), macros, parasitics, corners, power (35.15 mW, each
  partition at 5.07 mW of its own run), coverage (98.31% lines, 97.85%
  branches), ir (0.41%), constrained, exceptions, sdc, mutants (28 of 30,
  18 of 20), levels and goals. The whole run took 31 minutes.

8 The project's own checks (R11)
================================

Each ran on the final netlists of both levels (the top's from round 2) with
the top's SPEF of round 2 named on the command line, since the targets'
defaults follow a third round:

* ``make flat_timing TIMING_TOP_SPEF=build/dbf_top/5_eco2.spef``, nominal
  extraction, every mode and corner: FAIL. func slow setup -0.708 ns (TNS
  -8.44 ns), hold -0.021 ns; func fast hold -0.102 ns; shift hold -0.265 ns
  (slow) and -0.191 ns (fast); bist as func. No driver without parasitics
  and no unconstrained endpoint;
* ``make clock_report outline_report`` with the same SPEF: pass. The top's
  flops have 5.455 to 6.235 ns of insertion at the slow corner (spread
  0.780 ns), the partitions' flops 5.356 to 5.668 ns through their views,
  the top's SRAM clock pins lead their flops by 0.579 to 0.732 ns; the
  partition's core less macros is at 56.6% utilization, both channels
  22.68 um;
* ``make gate``: scan shift PASS (partition 5 chains of 467 to 468 flops;
  top 25 chains of 98 to 986, 1,050 shifts at 40 ns), four-state reset PASS
  (9 control outputs), BIST PASS (clean run done alone; a fault in
  ``u_pair2.u_wram`` word 0b7 reported as macro 8 word 0b7);
* ``make power-ratios`` with ``POWER_TOP_SPEF=build/dbf_top/5_eco2.spef``:
  idle standard cells 4.4% of full load (limit 15%), partial load 63.9%
  (limit 65%), PASS.

The top's LEF abstract and its Liberty view of each corner were written
from R11's final database with the Makefile's rule for them
(``flow/dbf_top/abstract.tcl``, ``PD_CORNERS`` slow, then typ, then fast,
each in a session of its own, two threads); each session ended without
error. The hand-off set was then put together in ``build/handoff`` with the
commands of ``make handoff``, the top's SPEF taken from round 2
(``5_eco2.spef``) in place of the third round's, and its SHA-256 manifest
written. ``make handoff`` itself was not run, since it would first run the
third ECO round.

9 SRAM power
============

The SRAM power of one partition at full load was counted by hand from the
kit's Liberty (typical corner) and the bench's activity of ``u_pair0``: a
read of a 256x32 bank takes 26.0 pJ and a write 33.4 pJ, a read of the
512x64 weight RAM 68.9 pJ, an idle clock edge none. The counts and powers
are in the table below.

==========  ====================  ====================  ===========
macro       frame window          whole run             per access
==========  ====================  ====================  ===========
u_bank0     105 M reads/s,        14.1 M reads/s,       26.0 pJ read,
            97.5 M writes/s,      13.3 M writes/s,      33.4 pJ write
            6.24 mW               0.86 mW
u_bank1     6.25 mW               0.86 mW               same
u_wram      60.0 M reads/s,       7.7 M reads/s,        68.9 pJ read
            4.22 mW               1.0 M writes/s,
                                  0.63 mW
partition   16.70 mW              2.35 mW
==========  ====================  ====================  ===========

The project's netlist power (12.8 mW in the frame window) is 24% low. Its
``power_estimate.tcl`` reads the window's SAIF, which carries each enable
net's high time alone, and the memory enable and read or write enable of
each port are one registered strobe. Taken as independent, their product
counts 0.875 squared of the edges as reads where 0.875 are (bank port A),
and the hand count with that product gives 12.73 mW against the script's
12.77 mW. The partition's sign-off power lists 0.18 mW for its macros over
the whole run, 13 times below the 2.35 mW counted for that run; the same
independent product gives 0.17 mW. This was not investigated further, and
the power check, which passes, has no limit on the macros alone. The
correction of the project's script (count accesses from the enables, or
read a VCD) has not been made.
