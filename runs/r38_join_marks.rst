..
   ===========================================================================
   r38_join_marks.rst -- run R38: enabled pairs wait for the next instant
   ===========================================================================

####################################################################
R38: an enabled pair waits for an instant begun after the change
####################################################################

1 Runs
======

The runs are listed below. R38 is a clone of commit 12831be whose build
folder is a copy of R36's, so the partition is R32's database (its inputs
have not changed since commit 60e2688) and the top was built again from
synthesis.

==========  ==============================================================
run         what
==========  ==============================================================
R38         ``THREADS=8 make pd`` and ``THREADS=8 make final`` at commit
            12831be: the top from synthesis to GDS on R32's partition.
R38e        ``signoff run signoff/dbf_top.toml --record --only bench,size,
            placement,routing,power,slack,exceptions,constrained`` on
            R38's layout (a clone at commit 780a30e): the top's rows of
            runs/signoff.csv renewed (commit 8b2a72d).
R38s        ``THREADS=8 make signoff`` in R38's build, a clone at commit
            8b2a72d: all 14 steps passed, both levels SIGNOFF PASS with
            the release bars (section 4.3).
R38p        ``make power-reports`` on R38's databases after R38s
            (runs/r38_power_reports.txt).
==========  ==============================================================

2 Change
========

2.1 Defect
----------

The stream input took the source's instant as ended after the marking
sample of the highest element set, and a pair that became enabled after
it counted at once. That end is not certain. Samples of pairs that are
not set mark nothing, so the source may already have begun its next
instant with them, the new pair's own samples among them. And when the
write clears the pair of that last sample, the source may still send
pairs above it in the same instant. With every instant sent in ascending
order, pair 0 added below pair 2 after tags 0 to 3 of an instant lost the
rest of that instant for pair 2 and set ORDER_ERR, and a write that
replaced pair 0 by pair 2 after tags 0 to 3 took pair 2's tags 4 and 5 of
that instant into the block's next one, so every later output held the
input of the instant before.

2.2 Rule
--------

The end-of-instant shortcut (registers ``ended`` and ``settled``) is gone
(commit 12831be). A pair that becomes enabled waits until a marking
sample begins one of the source's instants. A marking sample begins an
instant when its tag is not above the marking tag before it, or, while
no enabled pair that the block counts remains, when any sample since the
later of the last enabling change and the last marking sample had a tag
not above the one before it (``last_any``, ``descended``). The waiting
pairs count from that sample when its tag is not above the first element
of the lowest of them. An instant that begins above it was begun before
the change, since a source that sends every element in one order would
otherwise have sent the waiting pair's element after the change, so the
pairs wait for the next beginning (``passed``). A change that enables
another pair clears both flags (``enabled_before``).

With a kept pair, only marking samples decide, so tags of unset pairs out
of order (``pair_join_stray``, ``pair_return_stray``) cannot begin an
instant. Without one, the samples of set pairs alone cannot tell a write
after the old pair's last element from one between instants, and the
order of all samples decides. A source that leaves out the samples of
unset pairs, or sends them out of order, can then have its new pair
counted one instant late or early; the integration notes (section 4)
state this, and the README lists it.

2.3 Equivalence
---------------

The plain reference follows the rule with a loop for the lowest waiting
pair and one compare of the tag with it; the present RTL computes the
outcome for each tag from registers, with a mask of the pairs below each
tag. ``make equiv`` on commit 12831be::

    PASS equiv: dbf_stream_in equals its plain RTL (172 are proven)
    PASS equiv: the bad case fails (8 are unproven)

3 Tests
=======

Two tests were added to the top bench and folded into two of its 12
plusargs runs, and the follow-mode model of the bench was written again
from interface specification 4.1 (commit 780a30e).

=====================  ========================================================
test                   what it runs
=====================  ========================================================
``pair_join_head``     Eight rounds. Pair 0 added below pair 2, which stays,
                       at a start (the source held 40 to 110 cycles before
                       it) or by a write after pair 0 was cleared between
                       instants, with the source held after 1 to 4 tags.
``pair_swap_head``     Twelve rounds. Writes that clear the pair of the last
                       set element and set another: pair 0 to pair 2 at a
                       start and by writes after 2 to 4 tags, after 5 tags,
                       pair 2 to pair 0 after 1 tag, and pair 2 to pair 3
                       with pairs 0 and 1 kept after 6 tags, by writes and
                       at a start.
=====================  ========================================================

Every instant is sent in ascending order whatever CTRL.PAIR_EN holds, and
every output sample and STATUS.ORDER_ERR are checked. Lines from the
bench on the RTL of commit bcfc374, seed 1::

    [29124] ERROR STATUS.ORDER_ERR set after PAIR_EN 0100 to 0101 at a start after tags 0 of instant 14, although every instant was sent in order
    [32179] ERROR 128 of 128 samples differ, first frame 6 beam 0 point 32: design 014dfeae, model fcce00e6 (plan 0, pairs 0101, beams 1111)

Both tests fail on that RTL for seeds 1 to 10, and ``pair_handover_inside``
fails there from round 2 on, since rounds 2 and 6 now expect the new
pair's samples of the stopped instant to be discarded. On commit 12831be
all 12 plusargs runs pass (17 of 17 items), and seeds 1 to 10 of both new
tests pass. Run one round at a time in copies outside the repository,
the replacement of pair 0 by pair 2 (first row of ``pair_swap_head``)
gives no ORDER_ERR on the old RTL and is seen only in the output of later
frames; with three frames after it, it passed there.

4 Results
=========

4.1 Layout
----------

R38 rebuilt the top from synthesis (26,144 cells against R36's 26,084)
with the flow of commit d109add, and every stage's inputs but the RTL
were R36's. The stages that judge ideas gave, against R36:

==============================================  ================  ================
stage, slow corner                              R36               R38
==============================================  ================  ================
global route, second pass (WNS / TNS, ns)       -0.422 / -6.81    -0.265 / -1.50
detailed route, extracted (WNS, ns)             +0.092            +0.144
last antenna stage, extracted (WNS, ns)         +0.104            +0.020
sign-off (WNS, ns)                              +0.085            +0.017
==============================================  ================  ================

The ECO round lost the margin that the route stage had (+0.144 to
-0.068 ns, extracted), and the fix and last hold stages won back part of
it. The sign-off's worst setup paths all start at the sample port::

    0.0167 s_axis_tid[0] to u_clock_root/pair_enable[1]$_DFF_PN0_
    0.0827 s_axis_tid[0] to u_clock_root/pair_enable[3]$_DFF_PN0_
    0.0981 s_axis_tid[0] to u_clock_root/pair_enable[2]$_DFF_PN0_
    0.1419 s_axis_tid[0] to u_stream_in/pair_instants[5]$_DFFE_PN0P_

The worst runs through 19 cells of the stream input (2.32 ns after the
port buffer) and five of the frame sequencer into the clock root's
enable register. Which of the stream input's terms its cells carry was
not traced. R36's worst path was the same endpoint from ``s_axis_tid[1]`` at
+0.085 ns. No ECO script or metal patch was written for this change.

4.2 Record
----------

Against R36t's rows the top's excepted endpoints fell from 1,448 to
1,442 (antenna diodes on the ``rst_n`` net, as in earlier layouts) and
its wire length by 2.2%, both outside the record's tolerance. R38e
renewed the top's 16 figures from the figure checks alone, each of
which passed, before R38s.

4.3 Sign-off (R38s)
-------------------

R38s ran ``THREADS=8 make signoff`` in R38's build at commit 8b2a72d. The
build step found every stage up to date and wrote only the hand-off
files again. All 14 steps passed (runs/r38_make_signoff.txt):

* partition: SIGNOFF PASS with the release bars, 30 checks, ``record`` 17
  of 17 (runs/r38_signoff_dbf_pair.txt), the figures of R32s, whose
  database it is;
* top: SIGNOFF PASS with the release bars, 31 checks, ``record`` 18 of 18
  (runs/r38_signoff_dbf_top.txt): setup +0.017 ns, hold +0.021 ns
  (shift mode, fast corner, ``s_axil_wstrb[1]`` to
  ``u_regfile/u_axil_slave/write_full``), 273.63 mW, IR drop 0.76% VDD
  and 0.74% VSS, clock-pin slew 131.1 ps at the typical corner
  (``u_ifft0/u_engine/wr_addr[4]``), coverage 98.4% of lines and 98.0%
  of branches, mutants 27 of 30 and 19 of 20 with the survivors of R36s
  (0, 3, 6 and 90);
* own checks: ``equiv`` (172 points proven, the bad case unproven),
  ``clocks`` (the mended clock report, 18 s), ``gate`` (30 top chains of
  98 to 468 flops), ``gate_cases``, ``outline`` (channels 22.68 um),
  ``flat_timing`` (every mode and corner passes, setup +0.018 ns, hold
  +0.020 ns), ``views`` (at most 0.002 ns optimistic and 0.002 ns
  pessimistic, data slews up to 1.477 ns), ``timing_cases``, ``power``
  (idle 4.1%, partial load 63.8%) and ``power_cases``.

The power step took 1,549 s, of which most was the compile of the
netlist bench, since the top bench had changed.

4.4 Power
---------

The idle ratio rose from 3.7% to 4.1%. At idle the top's clock tree
reads 5.82 mW against 5.33 mW in R36s, and the stream input 0.73 mW
against 0.62 mW. Its new registers (``last_any``, ``unmarked``,
``descended``, ``passed`` and ``enabled_before``, ten flops for the one
of ``ended``) sit on the free-running clock, and ``last_any`` follows the
source's samples with no pair enabled. The split between the two causes
was not measured.

4.5 Before and after
--------------------

The table below compares R36s with R38s.

====================================  =========================  =========================
figure                                R36s                       R38s
====================================  =========================  =========================
top setup / hold                      +0.085 / +0.032 ns         +0.017 / +0.021 ns
flat timing setup / hold              +0.087 / +0.032 ns         +0.018 / +0.020 ns
top power                             274.13 mW                  273.63 mW
top IR drop VDD / VSS                 0.77% / 0.74%              0.76% / 0.74%
top clock-pin slew                    123.83 ps                  131.1 ps
top synthesized cells                 26,084                     26,144
top cell area                         597,320 um2                597,317 um2
views, worst optimism                 0.003 ns                   0.002 ns
idle / partial-load ratio             3.7% / 63.7%               4.1% / 63.8%
workload power full / partial / idle  275.58 / 175.62 / 6.82 mW  275.09 / 175.46 / 7.42 mW
mutants, top all / control            27 of 30 / 19 of 20        27 of 30 / 19 of 20
partition                             R32's database             R32's database
====================================  =========================  =========================

The workload power row is ``make power-reports`` on R36's and R38's
databases (runs/r36_power_reports.txt, runs/r38_power_reports.txt).

5 Not run or open
=================

* R38 is not a rebuild from an empty build folder. Its build is a copy
  of R36's, and no clean-checkout ``make signoff`` of this design ran.
* The top's setup margin is +0.017 ns. No stage was run to widen it.
* No test runs a source that leaves out the samples of unset pairs, or
  sends them out of order, across a change that leaves no counted pair,
  where the block can count the new pair one instant early or late
  (integration notes, section 4).
* The new tests never enable a pair before the first marking sample
  since RUN was set; other tests of the bench start runs that way.
* ``make bench-faults`` on commit 780a30e gives the outcomes it gave
  before: five seeded faults caught, ``pair_enable_stuck`` not caught
  (listed miss).

