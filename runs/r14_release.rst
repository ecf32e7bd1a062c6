..
   ===========================================================================
   r14_release.rst -- stream input restructure, top ECO changes, release run
   ===========================================================================

########################################################################################
R14 Release 1.0: the stream input's port paths, the top's ECO round, and the release run
########################################################################################

1 Runs
======

=====  ==================================================================
run    what
=====  ==================================================================
R14a   the top from synthesis at commit 5b78453 (restructured stream
       input, scan port budgets, ECO round with diodes only and a 30%
       electrical margin), run stage by stage in a scratch folder at
       ``THREADS=6`` on the partition of R12; stopped in its shift-mode
       hold stage on a hold miss at an output port
R14b   R14a's ECO round again from its route stage with delay cells barred
       from the electrical and setup repairs (commit 00f94c4)
R14c   R14a's ECO round again with no hold repair in it, then the two hold
       stages (flow after the release, not in it)
R14d   R14a's shift-mode hold stage again with the port case of commit
       00f94c4, and both hold stages on the release run's ECO round with
       the port cells beside their drivers (commit 7927133)
R14e   R14c's ECO round with the ``scan_mode`` net's constant lifted for
       its repair (commit c4442eb); hold stages not run
R14    ``SIGNOFF_RECORD=1 THREADS=8 make signoff`` from a clean checkout of
       commit 00f94c4: both levels rebuilt, both sign-off runs with the
       release bars, and the project's own checks
=====  ==================================================================

R14a to R14d share R14a's synthesis, floorplan, placement, tree and route
stage. Their figures are the flow's own extraction (slow corner at maximum
RC for setup, fast corner at minimum RC for hold, func mode unless named).

2 The stream input's port paths
===============================

In the top's sign-off run R13 every failing func-mode setup endpoint was in
``u_stream_in``, on paths from the ``s_axis_`` ports through about 20 gates
(-0.520 ns). The port's budget of 3.3 ns outside the block leaves 4.78 ns
inside, and the route stage's repair had stopped at -0.58 ns on these
paths in R12 and R13. The RTL computed the next state from ``accept``,
which reads the port, through the instant counter, its compare and the
queue of whole frames.

``rtl/top/dbf_stream_in.sv`` now computes every next state twice from
registers only, once for a cycle that takes the expected sample and once
for any other cycle, with ``expected_tag`` standing for ``s_axis_tid``
(a sample is taken only with the expected tag), and ``accept`` only
selects between them. ``make equiv`` proves the module equal to the frozen
one with Yosys (``equiv_make``, ``equiv_simple``, ``equiv_induct``): 165 of
165 pairs proven, registers matched by name. Its bad case, the even-element
condition dropped from the odd count, leaves 8 unproven and fails. The
top's bench passes 17 of 17 runs, mutants 2 of 2 items, coverage 3 of 3
(``signoff run --only lock,design,bench,mutants,coverage``).

==========================================  ==========  ==========
stage, slow-corner setup                    R12, R13    R14a
==========================================  ==========  ==========
clock tree, repaired                        -0.547 ns   +0.023 ns
global route, repaired                      -0.783 ns   -0.203 ns
route stage, extracted                      -0.613 ns   -0.675 ns
==========================================  ==========  ==========

R13 used R12's route stage. The extracted figures are read with
``scan_en`` free, as the ECO round reads them. Under the func SDC alone
R14a's route stage reads -0.269 ns, and its worst path is no longer on the
stream input: ``m_axis_tready`` drives 454 fF of port wire to its buffer
(1.12 ns) into ``u_stream_out``'s FIFO count.

3 Scan port budgets
===================

Twenty chains run straight from the ``scan_in`` ports into the partitions,
whose own budget leaves the top at most 3.0 ns on each side. With 4.2 ns
outside the block, flat timing failed by 0.052 ns on ``scan_in[5]`` into
``u_pair1`` (R13). In func and bist mode the scan ports now have 2.5 ns
outside (``constraints/dbf_top/func.sdc`` and the sign-off configuration;
the ``sdc`` check failed on the old 4.2 ns entry until both changed).

4 The top's ECO round
=====================

Antennas. Of the 70 nets over the ratio after R13's round, 17 were among
the 193 nets whose global route had a jumper, which the detailed route need
not keep, and the routed ratio of the others was a median 2.8 times the
100 that a margin of 50 allowed. The round now puts diodes only, for a
margin of 70, on its fresh global route (521, 32 and 9 diodes in three
iterations in R14a).

Electrical. The level routed again moved 19 slew and 4 load pins past
their limits, which the repair had not seen within 12% of them (R13). The
round now counts every pin within 30% (651 pins, 286 drivers, 57 grown and
229 buffered in R14a).

Delay cells as buffers. With the x1 and x2 buffers barred, R14a's round
took a one-stage delay cell (``sg13g2_dlygate4sd1_1``) for a fanout buffer
on an operand of ``u_ifft0``'s complex multiplier: 1.28 ns on 248 fF at the
slow corner. The round now bars the delay cells from its electrical and
setup repairs and gives them back to its hold repair (R14b).

Hold repair at the port. The round's hold repair put a three-stage delay
cell (1.19 ns) between ``s_axis_tid[0]`` and its port buffer, for the one
flop that takes the tag straight from the port, and so onto the acceptance
paths into ``order_err`` and the clock root's pair enables:

.. code-block:: text

   3.300    9.274 ^ input external delay
   0.372    9.646 ^ s_axis_tid[0] (in)
   1.188   10.834 ^ hold7744/X (sg13g2_dlygate4sd3_1)
   0.478   11.313 ^ input85/X (sg13g2_buf_1)
   ...
  -0.511   slack (VIOLATED)

R14c leaves hold in that round to the two hold stages, which put each delay
cell in front of its endpoint.

============  ========  ========  ========  =========  =======  ==========
round         setup     hold,     hold,     antenna    router   electrical
                        slow      fast      nets       viol.    drivers
============  ========  ========  ========  =========  =======  ==========
R13           -0.335    --        -0.098    70         0        79
R14a          -0.839    -0.153    -0.147    60         0        286
R14b          -0.524    -0.115    -0.129    58         0        286
R14c          -0.037    -0.232    -0.167    61         2        286
============  ========  ========  ========  =========  =======  ==========

R14c ended with two TopMetal1 shorts over ``u_ifft1``'s inner bank at
x 1,644 um, y 723 to 729 um (``u_regfile/write_value[17]`` against
``write_value[19]`` and ``u_ifft1/u_engine/_0155_``), where in-place routes
stalled in R12 and R13 as well.

5 Hold stage at a port
======================

R14a's shift-mode hold stage stopped on ``scan_out[14]`` (hold -0.083 ns in
func at the fast corner), because the stage knew only instance pins. An
output port's miss now gets its delay cell in front of the port, on a net
that drives nothing else (``flow/lib/hold_eco.tcl``). R14d added 85 delay
cells, four of them before ``scan_out`` ports, and routed to 0 violations.

6 Release run R14
=================

Commands, from a clean clone of commit 00f94c4 with ``build`` linked to a
cache folder:

.. code-block:: text

   SIGNOFF_RECORD=1 THREADS=8 make signoff
   signoff run signoff/dbf_pair.toml --release --out build/signoff/dbf_pair -j 8
   signoff run signoff/dbf_top.toml  --release --out build/signoff/dbf_top  -j 8

``make signoff`` rebuilt both levels in 5,452 s. Its two sign-off steps
stopped at once, since the script passed ``--record`` with ``--release``:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The two runs were then made by hand on the same checkout and build. A first
top run, started before the partition's had ended, failed ``levels`` ("no
run of its own has judged this GDS"), counted no partition power and
checked the partition's pins in DRC; it was run again after the
partition's. The figures below are from the second.

=================  ===============================  ===============================
check              partition                        top
=================  ===============================  ===============================
verdict            SIGNOFF PASS, 30 checks          SIGNOFF FAIL, 24 checks pass
setup, slow        +0.214 ns                        -0.489 ns (func 15, bist 4)
hold               +0.052 ns                        +0.031 ns, every mode
antenna            clean                            58 nets
electrical         clean                            22 slew, 3 load pins
clocks             pass                             2 pins at 167.8 ps (typical)
routing, LVS       clean                            2 shorts (``scan_out``)
DRC                clean                            clean
IR, VDD / VSS      0.09% / 0.09%                    0.78% / 0.75% at 274.7 mW
mutants            26 of 30, 16 of 20               27 of 30, 18 of 20
record             pass                             cell area and excepted
                                                    endpoints moved
=================  ===============================  ===============================

The partition's figures equal those of R12: the rebuild at eight threads
gave the same database figures as R12's runs at four and eight.

The top's stages of the run, flow extraction:

===================================  ========  =========  =========  =======
stage                                setup     hold,      hold,      antenna
                                               slow       fast       nets
===================================  ========  =========  =========  =======
route stage, extracted               -0.675    +0.091     -0.033     175
``5_eco1`` (equal to R14b)           -0.524    -0.115     -0.129     58
``5_eco2``, shift (90 cells)         (shift)   +0.131     +0.001     59
``5_hold``, func (3 cells)           -0.525    +0.131     +0.031     58
===================================  ========  =========  =========  =======

The func-mode hold stage's detailed route ended on two shorts, between
``scan_out[19]`` and ``scan_out[14]`` on TopMetal1 and between
``scan_out[18]`` and VDD on Metal5, at the delay cells that the stage had
put at the ports of the south edge. Routing those three nets again from
scratch on the final database reproduced both shorts. With the cells
beside the nets' drivers, both hold stages run again on the release's
``5_eco1`` (R14d) routed to 0 violations at the first detailed route.

The worst slew pin, ``edge_diode_657/A`` (3.427 ns), is on the
``scan_mode`` net: its x8 port buffer drives the four partitions, the
clock muxes, the reset bypasses and the root gates, and repair leaves a
net under case analysis alone.

Own checks of the run: ``equiv``, ``floorplan``, ``gate_cases``,
``outline``, ``clocks``, ``timing_cases``, ``power`` (idle 4.1%, partial
63.9%) and ``power_cases`` pass. ``gate`` fails on the address-complement
case, as in R12 and R13 (scan shift of 5 and 30 chains and the four-state
reset pass). ``flat_timing`` fails on the top's own setup paths, func and
bist -0.489 ns; no path fails across the boundary, and hold passes in
every mode and corner.

``make power-reports`` on the release databases
(``runs/r14_power_reports.txt``) gave 276.33 mW at full load, 176.62 mW at
partial load and 7.50 mW idle, and the same two ratios.

The ``record`` figures were renewed after the run with
``signoff run signoff/dbf_top.toml --only size,placement,exceptions --record``
and ``--only slack,power,routing --record`` on its database.

7 After the release
===================

Commit 7927133 changes the flow (not yet through ``make signoff``):

* the top's ECO round leaves hold to the hold stages (R14c);
* a port's hold delay cell goes beside its driver, and violations that the
  hold stage's router leaves are routed again twice (R14d);
* ``make signoff`` no longer passes ``--record``.

R14c's chain, flow extraction: ECO round -0.037 ns setup, hold -0.232 ns
slow and -0.167 ns fast, 61 antenna nets and 2 TopMetal1 shorts over
``u_ifft1``'s inner bank; the shift-mode stage (130 cells) routed them to 0,
and the func-mode stage (1 cell) left setup -0.037 ns and hold +0.098 ns
slow and +0.030 ns fast. The top's sign-off run on R14c's final database
(``signoff run signoff/dbf_top.toml -j 6``, no release bars, with the
partition of R12) ended SIGNOFF FAIL with 23 checks passing: setup
-0.037 ns in func and bist at the slow corner (one endpoint,
``u_ifft1/u_engine/multiplier_sum[15]``), hold met in every mode and corner
(worst +0.030 ns), routing clean, 58 antenna nets, slew over its limit on
the ``scan_mode`` net (4.04 ns) and three load pins (worst
``u_ifft1/u_bank1/a_rdata[16]``, 348.9 fF), and a port register clocked
0.519 ns after the mean against 0.5 ns (``u_stream_in/smp_valid[3]``). Its
DRC ended with KLayout killed (exit -9) in the kit's extra rules, which a
release run leaves out; its LVS and ``levels`` found no sign-off run of the
partition's GDS in that build, and ``record`` compared with the old figures.

R14e repeats R14c's ECO round with the ``scan_mode`` constant lifted for
``repair_design`` (commit c4442eb), which then builds a tree behind
the port's x8 buffer (13 buffers in 39 nets, against 9 in 37). On its
extraction no pin of the ``scan_mode`` net is over its slew limit, where
R14c's had ten between 2.58 and 4.05 ns. What is left at the slow corner:
the BIST enables of ``u_ifft0/u_bank1`` at 1.59 ns against the macro's
1.00 ns, nine pins of one ``u_ifft1`` bank net at 2.82 to 2.83 ns, three
``u_stream_out`` pins at 2.56 ns and three load pins (worst
``u_ifft1/u_bank1/a_rdata[16]``, 0.39 pF). Its setup read -0.250 ns in
``u_ifft0``'s multiplier (+0.096 ns on the same endpoint in R14c), with 65
antenna nets and no router violation; its hold stages were not run.

8 Open
======

* The top's setup at the port paths, fixed in the flow after the release
  to -0.037 ns (R14c) but not released.
* 58 antenna nets; the ``scan_mode`` net's slew and the other electrical
  pins; two clock pins at 167.8 ps.
* The two ``scan_out`` shorts of the release database.
* Mutant survivors 3, 6 and 14 (all) and 90 and 109 (control) of the top's
  new draw have no better test yet.
* ``make gate``'s address-complement BIST case, ``make view_check`` (not
  run on the release databases), and the hand-off SDCs' dependence on the
  sign-off tool's port-budget script.
