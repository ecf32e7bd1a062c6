..
   ===========================================================================
   r23_views.rst -- partition views from the partition's own timing, swapped
   pins in the ECO rounds, run R23
   ===========================================================================

#####################################################################
R23: partition views that match the partition, swapped pins rerouted
#####################################################################

1 Runs
======

=====  ==================================================================
run    what
=====  ==================================================================
R23    R22's build (a copy of R21's folder) continued in a checkout of
       commit caefbb1: ``THREADS=8 make dbf_pair_final`` redid the
       partition from its first ECO round (commit fe848a6), the views
       were written by the new script, and ``THREADS=8 make synth final
       handoff`` redid the top from its floorplan against them
R23v   the views written again on R22's partition database with one of
       their properties undone at a time (section 3), each checked with
       ``scripts/view_check.py`` against R22's netlists
=====  ==================================================================

2 Swapped pins in the ECO rounds
================================

``flow/lib/eco.tcl`` routed again, in its incremental rounds, only the
nets of new, resized or moved cells. An instance whose pins setup repair
had swapped kept its old wires, and in R21 the partition's first round
swapped six (five in ``u_mac``, one in ``u_seq``). The rounds now compare
each instance's nets pin by pin before and after the edits, as the hold
stages do since commit c14e32a, and destroy the wires of every net that
changed pins at an instance left in place. Each round logs the count:

.. code-block:: text

   5_eco1  eco: 6 instances with swapped pins, 12 of their nets rerouted,
             12 of them at no new, resized or moved cell
   5_eco2  eco: 0 instances with swapped pins, 0 of their nets rerouted, ...
   5_eco   eco: 0 instances with swapped pins, 0 of their nets rerouted, ...

All twelve nets were ones that the old rule left on their old wires. The
partition's flow figures (its own extraction, slow setup and fast hold)
moved as follows.

=======================  ===================  ===================
stage                    R21 (old rule)       R23
=======================  ===================  ===================
first round, setup       -0.464 ns            -0.440 ns
hold stage, setup        +0.214 ns            +0.248 ns
hold stage, hold         +0.052 ns            +0.050 ns
=======================  ===================  ===================

3 Partition views
=================

3.1 How the views are written
-----------------------------

``write_timing_model`` gave views that were optimistic against the
partition by up to 0.486 ns at the slow corner (R22). The views are now
measured from the partition itself (``flow/lib/timing_view.tcl``, one
corner a session) under the conditions that sign-off and the top use:

* the extraction that sign-off uses at the corner (maximum RC at slow,
  nominal at typical, minimum RC at fast), not nominal at every corner;
* the SDC's 5% derates inside the partition;
* late and early clock-to-output arcs, the early one marked with
  ``min_delay_flag``, each stored without the top's 5% cell derate, which
  the top's SDC applies to the view's arcs again;
* the partition's port wires inside every arc;
* every figure a table over the clock slew at the ``clk`` pin (0.02 to
  0.45 ns), since the four copies see 0.08 to 0.20 ns at the slow corner
  and their flops' clock follows it, and clock-to-output also over the
  load (0 to 0.4 pF);
* every port in the view, ``scan_mode`` and ``scan_en`` without arcs.

OpenSTA keeps a net's reduced parasitics with the port load they were
made with, so a ``set_load`` after the first timing update reached no
arrival (``pb_valid`` read 3.186 ns at 0.1 pF against 3.338 ns in a fresh
session). The script annotates the SPEF again after every change of load
or clock slew, which takes a session about 5 minutes a corner.

``make view_check`` reads each table at the clock slew that the top gives
each copy and at the SDC's output load, derates clock-to-output as the
top's SDC does, and fails on more than 0.010 ns of optimism or 0.100 ns of
pessimism. Each view is first read at one of its own clock slews against
its database. The check is now the ``views`` step of ``make signoff``, and
a new bad case pads one hold margin by 0.2 ns and fails on pessimism.

3.2 What each property is worth
-------------------------------

Each property was undone alone, with the rest kept, on R22's partition
database, and the view checked against R22's netlists (run R23v). The
largest optimism of each figure class is listed below, in ns
(runs/r23_view_causes.txt, summed up by ``scripts/view_classes.py``). The
first row is the view of R22, written by ``write_timing_model``
(runs/r22_view_check.txt).

=============================  ======  =======  =======  ========  ======  =======  =======  ========
view                           slow                                fast
-----------------------------  ----------------------------------  ----------------------------------
\                              setup   hold     late     early     setup   hold     late     early
=============================  ======  =======  =======  ========  ======  =======  =======  ========
R22 (``write_timing_model``)   0.186   0.304    0.486    0.017     0.074   0.144    0.121    0.122
every property                 0.000   0.001    0.001    0.000     0.000   0.000    0.000    0.000
nominal extraction             0.101   0.068    0.176    -0.061    0.026   0.044    -0.031   0.065
no derate inside               0.193   0.195    0.201    0.201     0.082   0.092    0.079    0.079
one late arc                   0.000   0.001    0.001    0.000     0.000   0.000    0.000    0.000
no port wires                  0.000   0.001    0.011    -0.001    0.000   0.000    0.009    -0.001
clock slew 0 only              -0.042  0.102    0.102    -0.042    -0.013  0.046    0.046    -0.013
=============================  ======  =======  =======  ========  ======  =======  =======  ========

The derates and the extraction carry most of it. A single arc costs
nothing here once the derates are right, because every output of the
partition leaves a flop through one buffer, so its early and late paths
are the same path and differ by the derates alone, which the top applies.
The two arcs are kept, so that an output with a second path stays right.
The port wires are short (each output buffer stands at its pin), and the
clock slew gives about 0.1 ns at the slow corner. Each variant was made
with the settings of ``flow/dbf_pair/abstract.tcl``:

.. code-block:: text

   PD_VIEW_SPEF=.../5_hold.spef        nominal extraction
   PD_VIEW_DERATE=0                    no derate inside
   PD_VIEW_ARCS=one                    one late arc
   PD_VIEW_PORT_WIRES=0                outputs timed at their drivers
   PD_VIEW_CLOCK_SLEWS=0.0             clock slew 0 only

4 The top against the new views
===============================

The top was placed, repaired and routed against the new views. Its flow
figures (its own extraction, worst slow setup and fast hold) are listed
below beside R21's, whose top was built against the old views.

=======================  ===================  ===================
stage                    R21                  R23
=======================  ===================  ===================
detailed route           +0.127 / -0.019 ns   +0.231 / -0.002 ns
first ECO round          -0.282 / -0.151 ns   +0.260 / -0.040 ns
hold stage               -0.017 / +0.030 ns   +0.260 / +0.012 ns
=======================  ===================  ===================

The first antenna stage put 56 diodes in (R21: 55) and routed their nets
again. Its detailed route started at 821 violations and needed all of its
iterations to come down to one TopMetal1 short between
``u_ifft1/_035_`` and the clock net ``clknet_1_1_0_engine_clk[1]``, over
132 um beside ``u_ifft1``. The stage's own repair then routed those two
nets again from scratch on their old guides: the first pass ended on the
same short after another 64 iterations, and the second was at 31
violations after 30 iterations when R23 was stopped, since it could not
have finished in the time left. In R21 the same stage went from 5
violations to none in a few iterations.

``u_ifft1/_035_`` runs from an x8 buffer that the first ECO round's
electrical repair placed at y = 1,036 um to a NAND gate at y = 465 um,
across the bank ``u_ifft1/u_bank0/u_macro`` (y = 590 to 727 um). The
clock net crosses the bank at the same place, and the router left the two
nets on the same TopMetal1 track there. One diode was legalised 67.6 um from its pin (R21:
16.4 um at most).

The repair passes now give the nets new guides by an incremental global
route before routing them again (commit 55ce143). That change was made
after R23 was stopped. A trial, R23t, runs the first antenna stage with it
on R23's hold-stage database in a folder of its own; its result is in
section 5.

5 Not done or not checked
=========================

* R24, a ``THREADS=8 make signoff`` from a clean clone of commit a04f3f3
  started beside R23, gave the partition's extraction byte for byte equal
  to R23's (every line but the date). It was stopped in the top's second
  ECO round, to leave R23 the cores, so main has still not been run as
  one ``make signoff`` from a clean checkout.
* The top of R23 has no sign-off run, no flat timing and no view check
  against its own netlist. The views were checked against R22's top
  (section 3), whose clock at the partition pins is that of the old views.
* The top's record in ``runs/signoff.csv`` is still that of R22; the
  partition's was renewed from R23's ``--record`` run (setup +0.248 ns,
  hold +0.050 ns, 48.997 mW).
* ``make power-ratios``, ``make gate`` and the other own checks were not
  run on R23, since its top did not finish.
* Trial R23t repeated R23's detailed route after the diodes (64
  iterations, the same one short at the end). Its first repair pass, with
  new guides, began at 44 violations in its first iteration (R23's pass on
  the old guides: 39), and the trial was stopped there, before the
  session's end. The new guides are not shown to clear the short.
