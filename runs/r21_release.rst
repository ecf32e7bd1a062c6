..
   ===========================================================================
   r21_release.rst -- partition clock-pin buffers (R19), the last hold
   stage (R19b) and release run R21 from a clean checkout
   ===========================================================================

#######################################################################
R19 to R21: buffered partition clock pins, a last hold stage, release
#######################################################################

1 Runs
======

=====  ==================================================================
run    what
=====  ==================================================================
R19    the top's clock stage with an ``sg13g2_buf_16`` beside each
       partition's root gate, driving the partition's ``clk`` pin, put
       in before the tree (commit 22d54b9); ``THREADS=8 make
       dbf_top_final`` in a copy of R18's build, which the stamps kept
       through the top's placement
R19b   R19 with a last hold stage between the fix stage and the last
       antenna stage (commit 818a7af), continued in R19's build from the
       fix stage; the top's sign-off run on it (``--record``, without the
       release bars) and the view check
R19c   a trial of the fix stage's new step (section 5) on R19's
       second antenna stage, written under another stage name in R19's
       build
R21    ``THREADS=8 make signoff`` from a clean clone of commit c14e32a,
       whose hold stages also route again the nets of pins that setup
       repair swapped, with ``build`` linked to an empty cache folder;
       stopped in the top's sign-off step (section 5)
R22    R21's build continued at commit 1f570bf: ``THREADS=8 make synth
       final handoff`` (the stamps redid the top from its fix stage), the
       top's sign-off run with ``--record`` and then with the release
       bars, and the own checks of ``scripts/signoff.sh`` run side by side
=====  ==================================================================

A first release run, R20, from a clean clone of commit 22d54b9, was
stopped in the top's first antenna stage once R19 had shown the timing
that it would end with (section 3). The flow gives the same databases at
a fixed thread count, so R20 would have repeated R19.

2 Partition clock pins (R19)
============================

In R18 each partition's ``clk`` pin (0.1315 pF in its view) hung alone on
its x1 root gate (``sg13g2_slgcp_1``). The tree builder skips a net with
one sink (CTS-0041), so the pins of ``u_pair0`` and ``u_pair1`` had 0.860
and 1.116 ns of slew at the slow corner, and the other two got a
``sg13g2_buf_8`` only in the ECO round's electrical repair. The partition
views are written with a sharp clock, so the partitions' flops saw their
clock up to 0.34 ns later from the pin than the views give
(runs/r18_release.rst, section 3). Experiment R18a had put a buffer at
each pin after the tree and the bank taps: the pins' clock then came 0.13
to 0.60 ns earlier than the tree had balanced for, and its antenna stages
left router markers.

R19 puts the buffer in before the tree, beside the root gate, so that the
tree builds around it. The tree stage (placement parasitics, slow corner)
against R18:

====================================  ===================  ===================
figure                                R18                  R19
====================================  ===================  ===================
partition clk pins, arrival           2.786 to 2.947 ns    2.173 to 2.260 ns
mean arrival at the top's flops       5.571 ns             4.907 ns
latency-balancing delay buffers       242                  205
``axil_clk`` delay stages             42                   36
hold buffers of the tree stage        554                  448
setup / hold before repair            -3.997 / -0.353 ns   -3.232 / -0.272 ns
setup / hold after repair             -0.017 / +0.050 ns   +0.051 / +0.050 ns
====================================  ===================  ===================

The route stage's detailed route took 16 iterations to reach no
violation (R18: 9). Its markers from the 10th and 20th iterations lay at
y 721 to 729 um, x 1,643 to 1,896 um, along the upper edge of
``u_ifft1``'s lower bank, where R18a's markers were too. Each later stage
of R19 ended with no router violation. At R19b's last stage the partition
pins had 0.077, 0.112, 0.168 and 0.187 ns of slew at the slow corner
(``u_pair0`` to ``u_pair3``), and the mean clock arrival at each
partition's flops from its pin was 2.134 to 2.179 ns, against 2.043 ns
in the view's conditions (R18: 2.341 and 2.386 ns at ``u_pair0`` and
``u_pair1``).

3 The last hold stage (R19b)
============================

The flow's stages of R19 (flow extraction; setup at the slow corner with
maximum RC, hold at the fast corner with minimum RC, func mode):

=============  ==============  =============  ==========================
stage          setup (ns)      hold (ns)      change
=============  ==============  =============  ==========================
route          +0.127          -0.019
``5_eco1``     -0.282          -0.151         whole level routed again
``5_eco2``     shift mode      shift mode     44 delay cells
``5_hold``     -0.017          +0.030         3 cells sized, 5 pin
                                              swaps, 5 delay cells
``5_ant1``     -0.009          -0.026         55 nets, 60 diodes
``5_ant2``     -0.009          -0.026         2 nets, 2 diodes
``5_fix``      -0.009          -0.026
``5_hold2``    -0.000          +0.031         R19b: 3 pin swaps, 3
                                              delay cells
``5_ant``      -0.000          +0.031         R19b: no antenna
=============  ==============  =============  ==========================

The antenna stages route in place and repair no timing, and the first one
took hold to -0.026 ns (a scan-data input of ``u_regfile/u_core_regs/
wl_req``, behind an ECO buffer of fanout 9) and setup to -0.009 ns
(``u_ifft0``'s complex multiplier: an ``sg13g2_a21oi_2`` on 0.191 pF, 1.24
ns of slew at the flop). The fix stage does not repair timing either, so
R19 ended there. R19b adds a stage of the hold script on the fix stage's
routes, with setup sized first (margin 0.05 ns), before the last antenna
stage.

Its setup repair swapped the pins of three instances and gave +0.092 ns
on the loaded extraction. The stage then routed the 6 nets of its three
delay cells and none of the swapped nets, since it took an instance whose
master and place had not changed for untouched. The extracted result was
-0.000 ns, and the top's sign-off run on R19b failed on setup alone:
-0.000377 ns at the slow corner in func and bist mode, 3 of 9,231
endpoints, on that multiplier path. Every other check passed (29, with
DRC and LVS clean; hold +0.013 ns in shift mode and +0.031 ns in func mode at
the fast corner; power 273.68 mW). The hold
script now also routes again, old and new, the nets of every pin whose
net changed on an instance left in place (commit c14e32a). The ECO
rounds' script (``flow/lib/eco.tcl``) has the same rule for its
incremental rounds. The partition's first round swapped the pins of six
instances (five in ``u_mac``, one in ``u_seq``), and their nets were not
among its 33 rerouted nets. This was found by comparing the pin nets of the
partition's route and first-round databases. It is not changed, since
changing it would rebuild the partition. The partition's sign-off LVS and
timing pass on that database.

4 View check on R19b
====================

``make -f scripts/timing.mk view_check TIMING_SESSIONS=3`` on R19b's
databases (the partition of R18) still fails. The largest optimism of the
views against the partition netlist with the top's clock at the pins,
R18 (check of commit b7ba822) against R19b:

======  ======================  ======================  ======================  =======================
corner  input setup             input hold              output, late            output, early
======  ======================  ======================  ======================  =======================
slow    0.135 / 0.186 ns        0.520 / 0.304 ns        0.708 / 0.486 ns        -0.031 / 0.017 ns
======  ======================  ======================  ======================  =======================

The clock's share is gone: from the pin, the partitions' flops see their
clock 0.09 to 0.14 ns after the view's conditions instead of 0.30 to 0.34
ns. The rest lies in how the views are written, as section 11 of the
integration notes lists: from the nominal extraction at every corner
(``flow/dbf_pair/abstract.tcl``), where the check's netlist side reads
maximum RC at the slow corner, without the SDC's 5% derating, with one
late clock-to-output figure for both arcs, and without the partition's
own port wires. How much each of these gives was not measured. No view
written another way has been run.

5 Release run R21 and its continuation R22
==========================================

R21 was ``THREADS=8 make signoff`` from a clean clone of commit c14e32a,
with ``build`` linked to an empty cache folder. Its build step passed in
6,559 s and its partition sign-off step passed: SIGNOFF PASS with the
release bars, 30 checks, with R18's figures (setup +0.214 ns, hold +0.052
ns, 49.0 mW, the ``record`` check passing against R18's record;
runs/r21_signoff_dbf_pair.txt). The top's first hold stage now routed 25
nets again, against R19's 17, and gave the same extracted figures as R19
(-0.017 / +0.030 ns), and its last hold stage again read -0.000 ns of
setup. The run was stopped in its top sign-off step. So the swaps'
estimate did not hold with their nets routed again either: the path's
worst stage is a gate with no larger size on a long wire, which sizing
and swaps cannot mend.

The fix stage now buffers such gates (commit 1f570bf): each logic gate,
not a buffer, inverter, clock gate or macro and not on a clock net, on a
path within 0.05 ns of its setup check whose output slew passes 0.4 ns
gets an ``sg13g2_buf_8`` beside its output pin. A trial on R19's second
antenna stage (R19c) buffered two gates of ``u_ifft0``'s complex
multiplier (``_10530_``, ``sg13g2_a21oi_2``, 1.241 ns of slew, and
``_10410_``, ``sg13g2_a21o_2``, 0.605 ns) and read +0.195 ns. Its first
form also took the launch clock's gate ``g_engine_gate[0]``, whose output
is on the path too; that run was stopped before its route, and the step
now leaves clock nets and clock gates alone.

R22 continued R21's build at that commit: ``THREADS=8 make synth final
handoff`` redid the top's fix stage, its last hold stage, its last antenna
stage, the GDS, the views and the hand-off. The flow's extraction (setup
at the slow corner with maximum RC, hold at the fast corner with minimum
RC, func mode):

=============  ==========  =========  =====================================
stage          setup (ns)  hold (ns)  change
=============  ==========  =========  =====================================
``5_ant2``     -0.009      -0.026     as R19
``5_fix``      +0.195      -0.026     2 gates buffered, 8 nets routed again
``5_hold2``    +0.195      +0.031     3 delay cells, no setup repair needed
``5_ant``      +0.195      +0.031     no antenna net, nothing routed
=============  ==========  =========  =====================================

Every stage of R21 and R22 ended with no router violation and, after its
antenna stages, no antenna net.

The top's sign-off run with ``--record`` on R22's databases passed (30
checks; ``record`` not compared) and renewed the top's rows of
runs/signoff.csv (commit 8a01140). A release run started beside it read
the old record and failed on ``record`` alone (excepted endpoints 1,432
against 1,440). The release run made again after the renewal gives
SIGNOFF PASS, 31 checks (runs/r22_signoff_dbf_top.txt). The own checks of
``scripts/signoff.sh`` were run by hand side by side on the same build,
each with its make target as in the script, and all pass
(runs/r22_checks.txt):

=================  =====================================================
check              result
=================  =====================================================
equiv, floorplan   pass, and the floorplan's seeded faults fail
gate               scan shift of 5 and 30 chains, four-state reset, BIST
                   clean and with 7 planted faults at their macro and word
gate_cases         every bad case fails
outline, clocks    pass
flat_timing        pass in every mode and corner: setup +0.195 ns, hold
                   +0.013 ns (shift mode, fast corner)
timing_cases       every bad case fails
power              idle 3.8%, partial load 63.8%
power_cases        every bad case fails
=================  =====================================================

The top's sign-off figures against release 1.2 (R18):

=======================  =====================  =====================
figure                   R18                    R22
=======================  =====================  =====================
setup, slow corner       +0.358 ns              +0.195 ns
hold, worst mode         +0.002 ns              +0.013 ns
standard-cell area       593,913 um2            588,860 um2
power at full load       274.7 mW               273.7 mW
IR drop VDD / VSS        0.77% / 0.75%          0.77% / 0.75%
clock-pin slew (typ)     104.1 ps               98.0 ps
mutants, all / control   28 of 30, 18 of 20     28 of 30, 18 of 20
coverage, lines / br.    98.3% / 97.9%          98.3% / 97.9%
=======================  =====================  =====================

``make power-reports`` gives 275.3, 175.6 and 6.9 mW at full load,
partial load and idle (R18: 276.3, 176.5 and 7.9 mW; runs/r22_power_reports.txt).
The top's clock tree takes 21.9 mW at full load against 22.7 mW.

6 What R22 is not
=================

R22 is not one run from a clean checkout: the present flow's top was
built from R21's databases at its fix stage, and the sign-off and own
checks were run by hand, not by ``scripts/signoff.sh``. The flow gives the
same databases at a fixed thread count (R18 repeated R17 byte for byte),
so a clean run of the present commit should repeat R22. That run has not
been made, and no release tag is set for R22.
