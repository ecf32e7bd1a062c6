..
   ===========================================================================
   r36_instant_marks.rst -- runs R33 to R36s: instant marks of the stream
   input, the top laid out again and signed off
   ===========================================================================

####################################################################
R33 to R36s: instant marks of the stream input
####################################################################

1 Runs
======

The runs are listed below. R33 to R35 built the top from a clean clone on
a copy of R32s's partition folder, whose inputs are unchanged since commit
60e2688, with ``THREADS=8 make synth final handoff``.

==========  ==============================================================
run         what
==========  ==============================================================
R33         Commit 9f278e4 (requested pairs mark the source's instants,
            tag 7 ends an instant). Stopped in the top's second ECO round
            when the bench failed ``pair_handover`` on this RTL (section
            2.2).
R34         Commit 1b1bfc8 (the highest requested element ends an
            instant). Stopped in the top's first ECO round when the bench
            failed ``pair_join_stall`` on this RTL (section 2.3).
R35         Commit cc28623 (the end is withdrawn while its pair stays
            requested and a higher pair is requested): the top's layout.
R35s        ``THREADS=8 make signoff`` in R35's build from a clean clone
            of commit 921ad15, whose bench holds the new tests. Every
            layout stage was up to date. Stopped after 11 steps, when the
            top's sign-off run had failed ``clocks`` and ``record``
            (section 4).
R36         Commit d109add (the fix stage's clock-leaf rule, section
            4), from a copy of R35's top at its second antenna stage: the
            fix, last hold, shift and antenna stages and the GDS again.
R36r        ``signoff run signoff/dbf_top.toml --record`` on R36's build
            (commit 5bb397d). Stopped in ``drc`` after 55 minutes (section
            4.2); runs/signoff.csv was not renewed.
R36e        ``signoff run signoff/dbf_top.toml --record --only
            exceptions`` on R36's build: the top's exception counts in
            runs/signoff.csv renewed (1,448 excepted endpoints).
R36s        ``THREADS=8 make signoff`` in R36's build, a clone at commit
            0f7a64f: all 14 steps passed, both levels SIGNOFF PASS with
            the release bars (section 4.3).
R36t        ``signoff run signoff/dbf_top.toml --record`` on R36's build
            after R36s, with the partition's sign-off report of R36s in
            the build: the top's rows of runs/signoff.csv renewed
            (section 4.3).
R37         ``THREADS=8 make signoff`` from a clean clone of commit
            0f7a64f, with ``build`` linked to an empty folder (section
            4.6).
==========  ==============================================================

2 Changes
=========

2.1 Defect
----------

The stream input set ``last_tag`` from every transfer, and took any tag
not above it as the first sample of the source's next instant. A pair that
becomes enabled, at a start or by a PAIR_EN write, counts from that
instant. A tag of a pair that is neither enabled nor requested may come
anywhere inside an instant, so with the tags 0, 1, 2, 6, 3, 4, 5, 7 (pair 3
never set) and pair 1 added after tag 2, tag 3 was taken as a new instant:
ORDER_ERR was set, pairs 0 and 2 each lost an instant, and every later
output was one instant off the input. Only samples of pairs set in
CTRL.PAIR_EN now mark the source's instants (commit 9f278e4).

2.2 The hand-over (R33)
-----------------------

With requested pairs marking and tag 7 alone ending an instant, the top
bench's ``pair_handover`` failed. The source stops at the end of an
instant, PAIR_EN goes from pair 0 alone to pair 2 alone and the start
applies it. The last marking tag was 1 and pair 2's first tag is 4, so
pair 2 counted from the instant after next. No pair was active in between,
so the block counted no instant there and its frames fell one instant
behind the source::

    ERROR 128 of 128 samples differ, first frame 14 ... design 00b8ff93, model 01da0127
    ERROR frame 18 never started

The marking sample of the highest element set in CTRL.PAIR_EN now ends the
instant, which is what tag 7 did for a source with every pair set (commit
1b1bfc8).

2.3 The waiting sample (R34)
----------------------------

With that end, ``pair_join_stall`` failed. With pair 0 alone the source
sends tag 1 and waits on ``s_axis_tready`` with tag 2 of the same instant
presented. PAIR_EN 0x3 and the start that applies it then made pair 1
count at once, and tag 2 came while tag 0 was expected::

    ERROR bench sent a sample out of order after pairs 0011 were applied with element 2 waiting

A sample that is presented cannot be withdrawn on the stream port, so the
source cannot avoid this. The end is now withdrawn while the ending
sample's pair stays set and a pair above it is set (commit cc28623). The
register ``ended`` records whether the last marking sample was the highest
set element at its transfer, and ``settled`` is computed from it,
``last_tag`` and CTRL.PAIR_EN as they stand.

2.4 What the rule cannot tell
-----------------------------

A hand-over written after the sample of the old pair's last element and
before the new pair's elements of the same instant looks, in the samples
of set pairs, exactly like one between instants. The block counts the new
pair's samples of that instant as the next instant, one instant early,
without a flag. The integration notes (section 4) ask the source to send
the new pair only from its next instant in that case, and rounds of
``pair_handover_inside`` run it and expect that outcome. Before this
change such a source was handled only when it also sent the pairs that
are not set, in order.

2.5 Equivalence
---------------

The plain reference (tests/cases/equiv/dbf_stream_in_plain.sv) follows
each step with a form of its own (the highest set element from a loop,
the pair compare on tag halves), and the bad case is regenerated by its
sed line. ``make equiv`` on commit cc28623::

    PASS equiv: dbf_stream_in equals its plain RTL (158 are proven)
    PASS equiv: the bad case fails (8 are unproven)

The first form of the withdrawal summed the pair index in two bits, which
wrapped for pair 3, and the proof failed on it before commit.

3 Tests
=======

The tests below were added to the top bench (tb/dbf_tb.sv) and folded into
three of its 12 plusargs runs. Each fails on the RTL of commit 70f04e0 and
passes on commit cc28623, seed 1.

=========================  ====================================================
test                       what it runs
=========================  ====================================================
``pair_join_stray``        Pair 1 added by a start while the source, half a
                           frame ahead, stops inside an instant sent as 0, 1,
                           2, 6, 3, 4, 5, 7, and three other orders with pair
                           3's tags elsewhere.
``pair_return_stray``      Pair 1 cleared by a PAIR_EN write between instants
                           and set again inside the next one, the same orders.
``pair_handover_inside``   Eleven hand-overs between lone pairs with the write
                           and the start inside an instant, upwards and
                           downwards, before and after the old pair's last
                           element, and one pair added above a pair that stays
                           with the rest of the instant sent at once.
=========================  ====================================================

Lines from the bench on the RTL of commit 70f04e0::

    [166338] ERROR STATUS.ORDER_ERR set after pair 1 joined in instant 19, tags 0 1 2 6 3 4 5 7, although every instant was sent in order
    [167005] ERROR 104 of 128 samples differ, first frame 3 beam 0 point 32: design 023cffdc, model 023bffdc (plan 0, pairs 0101, beams 1111)
    [191858] ERROR STATUS.ORDER_ERR set after pair 1 was set again in instant 12, tags 0 1 2 6 3 4 5 7, although every instant was sent in order
    [156704] ERROR frame 14 did not start within 191 cycles of frame 13 after pairs 0001 to 0100 after tags 0 1 2 of instant 3 (FRAMES 14)

The follow-mode model of the bench marks instants only by samples of pairs
set in CTRL.PAIR_EN and judges the end of an instant as section 4.1 of the
interface specification gives it. Two altered copies of the RTL, run only
outside the repository, show that ``pair_handover_inside`` sees both parts
of the end rule: without the withdrawal its round 10 sets ORDER_ERR, and
with the end dropped when the sample's pair is cleared its round 2 misses
a start. The bench stops a test at its first failing round, so on the RTL
of commit 70f04e0 only the first rounds of each new test are run.

Seeds move the source's timing and so the tags after which each change
lands. With the top bench that R36s's sign-off run compiled (commit
0f7a64f), ``pair_handover_inside``, ``pair_join_stray``,
``pair_return_stray``, ``pair_handover`` and ``pair_join_stall`` were
run one test a run with ``+verilator+seed+2`` to ``+verilator+seed+21``:
100 runs, each ending ``BENCH PASS``. Seeds 2 and 3 of
``pair_handover_inside`` were seen to differ in the instants at which the
changes land.

4 Results
=========

4.1 The clock leaf of R35
-------------------------

R35s passed every step it reached but the top's sign-off run, which
failed two checks::

    FAIL  clocks       18 of 21 items passed, 239 s
            fail slew/func/typ_1p20V_25C: 197.35 ps (at most 150), u_ifft1/u_engine/wr_addr[6]$_DFFE_PN0P_/CLK; 1 of 4048 pins over
    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 1448, recorded as 1430 (within 0.02)

The register's leaf net had three other sinks near y = 556 um and this
one at y = 907 um. The fix stage had seen the pin at 0.209 ns at the slow
corner and put one x16 buffer at the centre of every sink, which the
legaliser placed at (1557, 548) um, so the register stayed 350 um of
wire from its driver. The rule now buffers only the pins over 0.17 ns, at
their own centre (commit d109add). R36 ran the fix stage and the stages
after it again from R35's second antenna stage; the stage buffered the
same two pins as in R35 (``u_ifft1/u_collar0/a_bist_addr[6]`` at
0.234 ns, ``u_ifft1/u_engine/wr_addr[6]`` at 0.209 ns). The count of
endpoints under timing exceptions rose from 1,430 to 1,448 with the new
layout, as in earlier runs where the antenna diodes on the ``rst_n`` net
moved.

4.2 Sign-off
------------

R35s's partition run passed with the release bars (30 checks, ``record``
17 of 17, setup +0.164 ns, hold +0.043 ns, 48.9 mW), as its database is
R32's. Its top run passed 29 of 31 checks (setup +0.083 ns, hold
+0.031 ns, 274.2 mW, 26,084 synthesized cells, mutants 27 of 30 and 19 of
20 with the same survivors as R32s). R35s passed the own steps build,
equiv, floorplan, gate, gate_cases, outline, flat_timing, views and
timing_cases, and was stopped before power, power_cases and the clock
report, since R36 was to replace the top. ``make power-reports`` on R35's
databases, in a copy of its build, gave 275.62 / 175.62 / 6.82 mW at full
load, partial load and idle, and ratios of 3.7% and 63.7%.

R36r ran on a build folder that held R36's two levels but no partition
sign-off report. Its checks up to ``mutants`` passed, ``clocks`` 21 of 21
among them, but ``lvs`` gave an error::

    ERROR lvs          11 of 12 items passed, 494 s
            error inside/dbf_pair: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

and ``drc``, without the partition's report to black-box it by, checked
the partitions flat and had not ended after 55 minutes, when the run was
stopped. In R35s, whose build held the partition's report, the top's
``drc`` and ``lvs`` took 24 s and 19 s. A top run needs the partition's
sign-off report in the same build, as ``make signoff`` gives it.

4.3 Sign-off of R36 (R36s)
--------------------------

R36s ran ``THREADS=8 make signoff`` in R36's build, a clone at commit
0f7a64f; the build step found every stage up to date and wrote only the
hand-off SDCs again. All 14 steps passed (runs/r36_make_signoff.txt),
in 52 minutes from its start to the end of its last step:

* partition: SIGNOFF PASS with the release bars, 30 checks, ``record`` 17
  of 17 (runs/r36_signoff_dbf_pair.txt), the same figures as R32s, whose
  database it is;
* top: SIGNOFF PASS with the release bars, 31 checks, ``record`` 18 of 18
  against the rows that R36e left (runs/r36_signoff_dbf_top.txt): setup
  +0.085 ns (``s_axis_tid[1]`` to ``u_clock_root/pair_enable[1]``), hold
  +0.032 ns (every mode, fast corner, ``u_ifft0/u_engine/wr_addr[2]`` to
  ``u_ifft0/u_engine/busy`` at its scan data pin), 274.13 mW, IR drop
  0.77% VDD and 0.74% VSS, clock-pin slew 123.83 ps at the typical
  corner, 26,084 synthesized cells, 597,320 um2 of cells, mutants 27 of
  30 and 19 of 20 with the survivors of R32s (0, 3, 6 and 90);
* own checks: ``equiv`` (158 points proven, the bad case unproven),
  ``gate`` (30 top chains of 98 to 468 flops), ``gate_cases``,
  ``outline`` (channels 22.68 um), ``flat_timing`` (every mode and
  corner passes, setup +0.087 ns, hold +0.032 ns), ``views`` (at most
  0.003 ns optimistic and 0.002 ns pessimistic, data slews up to
  1.608 ns), ``timing_cases``, ``power`` (idle 3.7%, partial load
  63.7%) and ``power_cases`` (37 cases);
* the clock report, its four sessions side by side (commit 5bb397d), took
  2,459 s, against 4,069 s for the sessions one after the other in R32.

R36s was not a run from an empty build: its partition is R32s's folder
and its top R35's up to the second antenna stage, with R36's stages
after it, as section 1 gives.

R36t, the top's ``--record`` run on the same build after R36s, passed
30 checks (SIGNOFF PASS, ``record`` not compared) with R36s's figures and
wrote the top's 16 rows of runs/signoff.csv: against R32r's rows the cell
area, hold, power, setup, synthesized cells, timed endpoints and wire
length changed. Without the release bars its ``drc`` ran the kit's extra
rules as well, with the partitions black-boxed by R36s's partition
report, and took 1,382 s; R36r's, with the partitions flat, had not ended
after 55 minutes.

``make power-reports`` on R36's databases, after R36s, gave 275.58 /
175.62 / 6.82 mW at full load, partial load and idle, ratios 3.7% and
63.7% (runs/r36_power_reports.txt).

4.4 The top's setup margin
--------------------------

The top's worst setup path in R32s was ``u_bist_ctrl/active`` to
``u_stream_in/s_axis_tready`` (+0.193 ns). In R35s and R36s it runs from
the sample port's ``s_axis_tid[1]`` through the stream input's instant
marks into the frame sequencer and ``u_clock_root/pair_enable[1]``:
+0.083 ns in R35s, +0.085 ns in R36s. In R32s's sign-off timing
(the path table of its slow func session) the same endpoint from the same
port had +0.513 ns. The path runs through the logic that commits 9f278e4
to cc28623 put between the tag and the pair enables (the set-pair test of
the tag, the compare with ``last_tag`` and ``ended``, and the highest set
element): in R36s it has 19 cells after the port's input buffer, five of
them buffers, behind an input delay of 3.3 ns. The next four paths of
R36s start at the same port (+0.086 to +0.157 ns). The path of R32s was
not printed cell by cell, so the two were compared only by slack.

4.5 The clock report's time
---------------------------

The ``clocks`` step of ``make signoff`` (``make clock_report``) took
2,459 s in R36s with its four sessions side by side, and about 34
minutes a top session in R32s. A top slow session on R36's databases,
with each command and line timed, had printed its flop insertion delays
after 12.6 s and then printed nothing more for over 15 minutes, when it
was stopped. The next step of the script read the partition view's clock
tree arc with one lazy regular expression over the whole 1.1 MB view;
that expression alone, in ``tclsh`` on R36's slow view, had not ended
after 15 minutes. Its second pattern expected a scalar ``cell_rise``,
while the views give a table over the clk slew, so every report since
the views became tables printed ``-`` in the partition rows with a note
and passed.

The report now cuts the clk group out of the view by counting its braces
(9 ms), reads the arc's ``cell_rise`` at the pin's late slew (linear
between the table's points and beyond its ends) and fails when the view
has no arc that it can read. On R36's databases ``make clock_report``
took 17 s and printed the same lines as R36s's but for the partition
rows, which now read, at the slow corner::

    partition    clk pin  clk slew   model tree partition flops  top flop mean
    u_pair0        1.997     0.085        2.699           4.696          4.885
    u_pair1        2.003     0.110        2.710           4.713          4.885
    u_pair2        2.014     0.127        2.717           4.732          4.885
    u_pair3        2.018     0.138        2.722           4.740          4.885

and 2.104 to 2.135 ns against a top flop mean of 2.164 ns at the fast
corner. The new bad case ``clock_no_tree_arc`` (the slow view without its
``max_clock_tree_path`` group, ``tests/cases/timing/drop_tree_arc.py``)
fails as it should, and the four older clock cases still do
(``make -f scripts/timing.mk clock_report_fault``, 41 s)::

    case clock_no_tree_arc
      FAIL  partition view dbf_pair_slow.lib: no max_clock_tree_path arc on clk

The old script was not run on the bad view; by its code it printed the
note and passed. No ``make signoff`` has run with the new report yet.

4.6 A build from an empty folder (R37)
--------------------------------------

R37 ran ``THREADS=8 make signoff`` from a clean clone of commit 0f7a64f,
with ``build`` linked to an empty folder, so that both levels were built
from the committed files alone. Its build step passed in 13,820 s
(runs/r37_make_signoff.txt). Both levels' ``final.odb`` and ``final.v``
are R36's byte for byte, and so is every stage database of the top from
placement to ``final`` that was compared (``2_floorplan`` to ``4_cts``,
``5_route``, ``5_eco1``, ``5_eco2``, ``5_hold``, ``5_ant1``, ``5_ant2``,
``5_fix``, ``5_hold2``, ``5_shift``, ``5_ant``). The top's
``5_1_grt.odb`` differs from R35's, while the route stage's log and its
output are the same. Of the 42 hand-off files
(runs/r37_handoff_manifest.txt), only the two GDS and six SPEF files
differ from R36's. Each SPEF file differs in its date line alone. The
GDS files have the same sizes as R36's and differ in 2,028 bytes
(partition) and 2,226 bytes (top) spread over the files, as the dates of
each structure would; they were not compared structure by structure.

R37's checks ran on these databases until the sign-off track had ended:
build, equiv, floorplan, signoff_pair (516 s), gate (668 s) and
signoff_top (959 s) passed, both levels SIGNOFF PASS with the release
bars and with figures that are R36s's to the last digit. The run was
then stopped, in ``gate_cases`` and in the clock report, to land the
change; outline, flat_timing, views, timing_cases, power and power_cases
did not run in R37. Their results on the same databases are R36s's.


5 Not done or open
==================

* R37's check steps were stopped before they ended (section 4.6); the
  checks of the present databases are R36s's.
* A hand-over written after the old pair's last element and before the
  new pair's elements of the same instant is taken one instant early
  (section 2.4).
* The new tests ran with seed 1 in the release configuration and seeds 2
  to 21 alone (section 3); no seed sweep of the combined runs was made.
