..
   ===========================================================================
   r44_first_sample.rst -- run R44: the first sample after RUN, laid out
   with the antenna diodes and the 5 um rings
   ===========================================================================

####################################################################
R44: a pair counts at once only before any sample since RUN
####################################################################

1 Runs
======

The runs are listed below. Every layout run started from an empty build
folder linked under /var/cache, at ``THREADS=8`` unless a row says
otherwise.

==========  ==============================================================
run         what
==========  ==============================================================
R44b        ``signoff run signoff/dbf_top.toml --only lock,design,bench``
            at commit 0ea78ea, and the same with the stream input of
            commit 029a50c in a copy outside the repository; then the
            bench binary of each for ``+test=pair_join_first`` with seeds
            1 to 10 (section 3).
R44         the partition from synthesis to its third ECO round at commit
            0ea78ea; then its fix, antenna and hold stages, views and GDS
            at commit fc64ef2 (section 4.1). The top from synthesis
            (0ea78ea's RTL) to its last hold stage on that partition;
            then the skew stage and the stages after it, GDS, views and
            hand-off at commit b93f00f (section 4.2).
R44r        ``signoff run signoff/dbf_pair.toml --record -j 4`` on R44's
            partition (runs/r44_signoff_dbf_pair.txt).
R44e        ``signoff run signoff/dbf_top.toml --record --only bench,size,
            placement,routing,power,slack,exceptions,constrained -j 8`` on
            R44's top: the top's rows of runs/signoff.csv renewed.
R44d        ``make check_diodes check_diodes_fault`` on R44's final
            databases (runs/r44_check_diodes.txt).
R44k        ``scripts/kit_rules.sh antenna`` on R44's partition GDS alone
            (4 threads), and ``make kit_rules`` on the top's GDS
            (runs/r44_kit_rules.txt).
R44s        the steps of ``make signoff`` at commit b93f00f in R44's build,
            run one by one and side by side rather than through
            scripts/signoff.sh: both levels with the release bars, and the
            own checks (runs/r44_make_signoff.txt).
==========  ==============================================================

2 Change
========

2.1 Defect
----------

The stream input let a pair that became enabled count at once while no
marking sample had come since RUN was set (register ``unmarked``). A
source that runs with PAIR_EN 0 sends samples that mark nothing, so it
is inside one of its instants when a start enables a pair. With every
instant sent in ascending order, the source held after tags 0 to h-1 of
an instant m, and pair p enabled by the start that falls in the hold:

* h = 2p+1, the pair's first element sent before the start: the next
  expected element was 2p, tag 2p+1 of instant m was discarded as out of
  order and STATUS.ORDER_ERR was set; the pair's data began at m+1;
* h from 1 to 2p: the pair's tags 2p and 2p+1 of instant m were written
  into the ring, so the pair counted from m instead of m+1, and every
  output word held the source instant before the one it should.

``last_tag`` is 7 while no marking sample has come, so the first marking
sample after RUN began an instant by the rule "tag not above the marking
tag before" whatever its tag; clearing ``unmarked`` on every sample alone
would still have taken the pair's samples of instant m.

2.2 Rule
--------

Commit 0ea78ea adds the register ``unsampled``, set with ``unmarked`` by
reset, by a clear RUN and by a BIST run, and cleared by any transfer.
Only ``unsampled`` lets a pair count at once. The rule "tag not above the
marking tag before" applies only once a marking sample has come, so until
then only the order of all samples begins an instant, and only while no
counted pair remains. Interface specification, section 4.1, states the
rule. The follow model of the top bench lets a pair count at once only
before the first sample of a run.

2.3 Equivalence
---------------

The plain reference (tests/cases/equiv/dbf_stream_in_plain.sv) follows
the same rule, and the bad case is generated again from the new module by
the command in its header. ``bash tests/equiv/run.sh`` at commit
0ea78ea::

    PASS equiv: dbf_stream_in equals its plain RTL (173 are proven)
    PASS equiv: the bad case fails (8 are unproven)

3 Tests
=======

One test was added to the top bench, ``pair_join_first``, and folded into
the plusargs run ``+test=idle,pair_join_first`` (the bench allows 12
runs). It runs 16 rounds. Each sets RUN with PAIR_EN 0 (the first round
after the core reset of the run, the others after RUN was cleared),
clears ORDER_ERR, and has the source send every tag in ascending order,
an instant each 16 cycles. The source holds after tags 0 to h-1 of an
instant, CTRL is written with pair p alone, the next start applies it
while the source holds, and the source then sends the rest of the
instant and three frames of whole instants. Rounds 0 to 3 are h = 2p+1
for p = 0 to 3; rounds 4 to 15 are h = 1 to 2p for p = 1 to 3. Every
output sample and ORDER_ERR after each round are checked; a failing
round lets the next one run.

On the stream input of commit 029a50c (R44b), seed 1, the run fails with
30 errors::

    [93666] ERROR STATUS.ORDER_ERR set after pair 0 joined after tags 0 to 0 of the held instant, although every instant was sent in order
    [104918] ERROR 128 of 128 samples differ, first frame 22 beam 0 point 32: design 00cdfe9e, model 02e6009f (plan 0, pairs 0010, beams 1111)

ORDER_ERR in the four rounds with h = 2p+1, and two output frames off by
one instant for each of the other rounds (the scoreboard reports them
while the next round runs). The test alone fails with 30 errors for seeds
1 to 10 there. On commit 0ea78ea every plusargs run of the top bench
passes (17 of 17 items) and the test alone passes for seeds 1 to 10
(81 frames checked).

4 Results
=========

4.1 Partition (R44, R44r)
-------------------------

The partition's inputs had not changed since R41b but for the flow's
diode rule (commit 9eb069a) and names (03b13b0). Its stages gave, at the
slow corner (flow figures, WNS in ns):

=================================  ========  ===========================
stage                              setup     note
=================================  ========  ===========================
global route, repaired             -0.010    as R41b
detailed route                     -1.308    R41b: -1.159
first ECO round, extracted         -0.166    R41b: +0.268
third ECO round, extracted         -0.168
fix stage (new), extracted         +0.223    three slow drivers buffered
antenna stage (new), extracted     +0.223    one diode
hold stage, extracted              +0.223    hold +0.047 ns
=================================  ========  ===========================

The detailed route ran net ``_165_`` 432 um between an ``sg13g2_nand2_1``
at (199.7, 319.4) and the ``o21ai_1`` that it drives at (199.7, 236.3),
so the nand2_1 drove 0.209 pF with 2.06 ns of slew on the path from
``frame_start_q`` to ``u_bank0/u_macro/A_ADDR[4]``. The ECO rounds'
``repair_timing`` resized two cells and stopped (RSZ-0062). The top's fix
stage (flow/lib/fix_eco.tcl) now runs on the partition after the third
round (commit fc64ef2) and buffered ``_426_``, ``_427_`` and
``u_seq/_130_``; the rerouted ``_165_`` (398 um) then stood at an antenna
ratio of 294 at ``_427_/B1``, which the new antenna stage mended with one
diode. The route stage put 1,042 diodes, the ECO rounds 43, 14 and 13,
the hold stage none.

R44r, the partition's ``--record`` run: SIGNOFF PASS, 29 checks, setup
+0.223 ns, hold +0.029 ns, 48.92 mW, 20,041 synthesized cells; its 15
figures replaced the partition's rows of runs/signoff.csv.

4.2 Top (R44, R44e)
-------------------

===========================================  ========  =======================
stage, slow corner                           setup     note
===========================================  ========  =======================
global route, second pass (WNS / TNS)        -0.190    TNS -0.34 ns
detailed route                               +0.293    0 violations
route stage, extracted                       -0.172
ECO round, extracted                         -0.040    71 diodes added
func hold stage, extracted                   -0.209    0 diodes added
first antenna stage, extracted               -0.248    66 diodes
fix stage, extracted                         -0.289    three slow drivers
last hold stage, extracted                   -0.169
skew stage (new), extracted                  +0.048    16 buffers
last antenna stage, extracted                +0.048    hold +0.031 ns
===========================================  ========  =======================

The route stage put 2,130 diodes, the ECO round 71 and the shift-mode
ECO round 20; the func hold stage, whose R41b run had stopped with
GRT-0232, added none and routed with no violation. The worst path after
the last hold stage was the one of R38, ``s_axis_tid[0]`` to
``u_clock_root/pair_enable[1]``, 19 cells of the stream input and five
of the frame sequencer; its capture clock is derated to 0.54 ns before
the mean arrival that the port budget counts from. Every register at its
end had more than 3.6 ns of setup on the paths it starts and at least
0.17 ns of hold at its data input, so the new skew stage (commit b93f00f,
flow/lib/skew_eco.tcl) gave 18 registers on 11 leaf nets later clocks
through 16 ``sg13g2_buf_2``, by +0.10 to +0.30 ns. ``pair_enable[3]``'s
scan data input fell to -0.032 ns of hold, which the shift-mode hold
stage mended with one delay cell. A first run of the stage, which took
only failing registers, ended the flow at +0.002 ns; the rule now takes
every register under 0.05 ns.

R44e, the top's figure checks with ``--record``: all 8 passed, setup
+0.089 ns, hold +0.031 ns, 273.65 mW, 26,231 synthesized cells, cell area
608,100 um2, wire length 2,285,900 um, 1,440 excepted endpoints; its 16
figures replaced the top's rows of runs/signoff.csv.

4.3 Diodes and kit rules (R44d, R44k)
-------------------------------------

``make check_diodes`` passes at both levels. Partition: 1,042 pins; the
nearest diode stands within 10 um of 40, within 25 um of 696, within
50 um of 167, within 100 um of 90 and within 200 um of 49 (worst
172.9 um). Top: 2,130 pins; within 10 um 93, 25 um 1,209, 50 um 651,
100 um 83, 200 um 43, 400 um 51 (worst 250.1 um). Every pin without a
diode within 25 um is on a net with at least as many diodes as listed
pins. ``make check_diodes_fault`` removes one diode at each level and the
check fails there.

The strict antenna deck on the partition's GDS alone (R44k, 266 s): no
gate over 220, two at 200.5 on Metal4 (stand), at (1152.68, 628.28) and
(1152.68, 630.25), by the port edge. On the top's GDS, which holds the
partitions and the macros (``make kit_rules``, 973 s at 4 threads): no
gate over 200, so none of R38's five nets into the partitions nor any
other stands over the ratio; TM2.bR: no marker. A first run of the
partition's check with relative paths stopped with no report, since the
kit's deck reads a relative report path from the GDS's folder; commit
23eed55 makes both paths absolute (runs/r44_kit_rules.txt).

4.4 Sign-off (R44s)
-------------------

R44s ran the steps of ``make signoff`` in R44's build at commit b93f00f,
one by one and side by side rather than through scripts/signoff.sh
(runs/r44_make_signoff.txt):

* partition: SIGNOFF PASS with the release bars, 30 checks, ``record``
  17 of 17 against R44r's rows: setup +0.223 ns, hold +0.047 ns (removal
  +0.029 ns), 48.92 mW, IR drop 0.10% VDD and 0.09% VSS, clock-pin slew
  116.5 ps, coverage 97.8% / 97.9%, mutants 26 of 30 and 15 of 20;
* top: SIGNOFF PASS with the release bars, 31 checks, ``record`` 18 of
  18 against R44e's rows: setup +0.089 ns (``u_bist_ctrl/active`` to
  ``u_stream_in/s_axis_tready``), hold +0.031 ns (fast corner,
  ``u_beam_sum/fill_addr[7]`` to ``u_ifft1/u_bank1/u_macro/B_ADDR[7]``),
  273.7 mW, IR drop 0.77% VDD and 0.75% VSS, clock-pin slew 123.3 ps,
  coverage 98.4% / 98.0%, mutants 27 of 30 and 19 of 20 with the
  survivors of R38s (0, 3, 6 and 90);
* own checks: ``equiv``, ``floorplan``, ``diodes``, ``kit_cases``,
  ``kit_rules``, ``clocks``, ``gate``, ``gate_cases``, ``flat_timing``
  (every mode and corner, setup +0.089 ns, hold +0.031 ns), ``views``
  (at most 0.003 ns optimistic and 0.003 ns pessimistic),
  ``timing_cases``, ``power`` (idle 3.9%, partial load 63.8%; full load
  275.10 mW over the netlists) and ``power_cases`` pass; ``outline`` fails: partition utilization 57.7%
  against 56% +-1.5 of the core less macros (R32: 56.6%), since the
  diodes and the fix stage's buffers add about 7,200 um2.

5 Not run or open
=================

* ``make power-reports`` did not run on R44's databases.
* No clean-checkout ``make signoff`` of this design ran; R44 started from
  an empty build folder, but its stages ran in several make calls as the
  flow changed (section 1).
* The partition's utilization miss stands (README, Open).
