..
   ===========================================================================
   r16_release.rst -- BIST element 7, repairs on the last routes, release run
   ===========================================================================

#########################################################################################################
R15 and R16: the BIST's address-complement element, repairs on the top's last routes, and release run R16
#########################################################################################################

1 Runs
======

=====  ==================================================================
run    what
=====  ==================================================================
R15a   on R14c's ECO round database (``5_eco1c``): diodes at the pins over
       the antenna ratio on the routed wires, then every signal wire
       destroyed and the level routed again from a fresh global route with
       its own diodes, ``THREADS=6``
R15b   on R14e's ECO round database (``5_eco1d``): the shift-mode hold
       stage with the electrical repair, then the func-mode stage with the
       setup repair and diodes put in after its detailed route, in the same
       session (stopped at the eighth iteration)
R15c   on R15b's shift-mode stage: the antenna stage in a session of its
       own, then again on its output
R16    ``THREADS=8 make signoff`` from a clean checkout of commit
       1f83844: both levels rebuilt, both sign-off runs with the release
       bars; the project's own checks run by hand on the same build
R17    ``THREADS=8 make signoff`` again in R16's checkout and build at
       commit e2f8e76, which adds the top's fix stage (section 6)
=====  ==================================================================

R15a to R15c ran on databases of the old RTL (R14a's synthesis) with the
partition of R12, stage by stage in a scratch folder. Their figures are the
flow's own extraction (slow corner at maximum RC for setup, fast corner at
minimum RC for hold, func mode unless named) and its ``check_antennas``.

2 BIST element 7
================

``make gate`` failed in R12, R13 and R14 on its address-complement case: a
write to bit 9 of word 0x0C4 of ``u_pair2.u_bank1`` that leaves the cell
unchanged when the write before it, at most two cycles earlier, went to
0x03B with the opposite value. Element 6 (``w1 w0 r0 w0 w1 r1``, address
complement order, checkerboard) writes 0x0C4 first two cycles after its
``w1`` to 0x03B, but the next operation writes the word again before any
read, so the failed write is never seen.

``rtl/top/dbf_bist_ctrl.sv`` now runs an element 7 after element 6: address
complement order, checkerboard, ``w0 r0`` through port A. Every word holds
1 from element 6; the write of 0 to ~a comes two cycles after the write of
0 to a, which holds the opposite checkerboard phase, and the read right
after it sees whether it took. This is the transition write and read in
address-complement order of the combined test in section VI-B of *A New
Test Paradigm for Semiconductor Memories in the Nano-Era*. A run is now 18
operations per word and 13,840 cycles (specification, section 10).

========================================  ============================  ==========================
test                                      RTL of release 1.0             RTL of commit a6e007f
========================================  ============================  ==========================
unit BIST bench (``tests/unit/bist``)     --                            pass, 13,840 cycles a run
top bench ``+test=bist`` with the         fails: BIST_STATUS 00000002    pass, 17 of 17 runs
complement fault in a bank and a          for both faults (6 errors)
weight RAM
``make gate`` BIST, 8 runs, on the top's  complement case fails          pass; the complement case
synthesised netlist flattened with the    (R14 on the final netlist)    is found by element 7 only
partition of R12
========================================  ============================  ==========================

The bench's SRAM models gained the fault (``FAULT_COMPLEMENT``); the top
bench plants it at 0x0C4 of ``u_pair2.u_bank1`` and 0x1C4 of
``u_pair3.u_wram`` and requires the first fail after 14 requests per word
of the group. The netlist cases now name element 7 for the complement case
and elements 1, 3, 5, 6 and 7 for the stuck-at 1 on an odd bit of an odd
word of the weight RAM (``bist_fault``), whose ``r0`` in element 7 expects
0; the other cases keep their elements, as worked out from the collar's
checkerboard (bit value, word parity and bit parity).

3 Repairs on the top's last routes
==================================

The top's ECO round repairs on the route stage's extraction and then
routes the whole level again from a fresh global route (R13). The routes
move: on the same route stage R14c and R14e read +0.096 and -0.250 ns at
one multiplier endpoint, and R14e had new slew pins (the BIST enables of
``u_ifft0/u_bank1`` at 1.59 ns against the macro's 1.00 ns, a ``u_ifft1``
bank net at 2.83 ns, a bank output flop at 0.39 pF). The stages after the
round route in place, so they see the final loads.

Electrical repair in the hold stages. Each hold stage now repairs every pin
within 5% of its slew or load limit before its delay cells
(``flow/lib/electrical.tcl``, the ECO round's procedure). In R15b the
shift-mode stage buffered 8 drivers (37 pins) and routed its 244 nets to 0
violations; the func-mode stage then found no pin within 5%.

Setup repair in the last hold stage. The func-mode stage sizes and swaps
pins on the setup misses before its delay cells (``PD_HOLD_SETUP=0.05``).
In R15b it took the worst setup from -0.249 to +0.057 ns (4 cells sized up,
2 pin swaps), on the flow's estimate before its route. With buffering
allowed, ``repair_timing`` stopped on RSZ-0074 (no global-route tree on a
routed level).

Antennas. Three ways were tried on R14's databases:

=========================================================  ===========  ============  =========
way                                                        nets over    nets over     router
                                                           before       after         viol.
=========================================================  ===========  ============  =========
diodes at the routed violations, whole level routed again  61           46 (45 new)   0
(R15a, 18 min)
diodes after the func-mode stage's own route, same         65           --            stopped
session (R15b): 612 nets without wires after the second                               at 372
incremental global route, 3,610 violations at the first
iteration
diodes beside each pin over the ratio, in a session of     65           1             0
its own, only their nets routed again (R15c, 14 min)
the same stage again on R15c's output                      1            0             0
=========================================================  ===========  ============  =========

The flow now ends the top with the third way, twice (``5_ant1`` and
``5_ant``), before the GDS.

4 Mutant survivors
==================

The top's draw on the RTL of commit a6e007f (the CI run on commit ca29644
and a run with ``--only lock,design,bench,mutants,coverage``) catches 28 of
30 and 18 of 20, with 2 proved equivalent and one set aside by the tool.
Four survive:

======  ===============================================  ================================
mutant  change                                           effect at the ports
======  ===============================================  ================================
3       beam sum: ``pair_valid`` term of an engine's     none: the write edge is already
        ``fill_request`` inverted                        requested by ``word_valid``; the
                                                         other engine gets spare clock edges
6       pair 3's root gate: test enable stuck at 0       none in the RTL: every control
                                                         register resets asynchronously and
                                                         the RTL has no scan chains
90      ``u_pair2.u_mac.valid_d_q`` never reset          none: the gate is open during
                                                         reset, so the first edge loads 0
111     ``u_pair0.u_mac_gate``: open condition inverted  none: the MAC clock runs freely,
                                                         no macro is on it
======  ===============================================  ================================

Tests that count clock edges at the macro pins, written from the
specification's root-gate table (section 6.2) and its scan and reset
clocking, caught 3 and 6 in copies of the project with each mutant applied:
engine 1 saw 255 edges in slots 7 and 8 of partial load with beams 2 and 3
off (mutant 3), and pair 3's macros saw 0 of 32 edges in scan mode and 0 of
8 during reset (mutant 6). They were not kept. They reach inside the design
(a ``bind`` into the SRAM models), which the sign-off's ``design`` check
refuses (``bench/inside: 2 places where the bench reaches inside the
design``), and the bench already has the 12 runs that the check allows. The
four stay listed survivors. A test at the ports cannot see them, since each
changes only clock activity inside the block.

5 Release run R16
=================

Commands, from a clean clone of commit 1f83844 with ``build`` linked to a
cache folder:

.. code-block:: text

   THREADS=8 make signoff

The build step (synthesis, both levels to GDS, views and hand-off) took
6,661 s, and the two sign-off runs 327 s and about 480 s. The project's own
checks were run by hand on the same build in four parallel groups while the
sign-off runs went on (the same ``make`` targets as ``scripts/signoff.sh``),
and the script was stopped after its sign-off steps. ``make power-reports``
ran in the same session.

=================  ===============================  ===============================
check              partition                        top
=================  ===============================  ===============================
verdict            SIGNOFF PASS, 30 checks          SIGNOFF FAIL, 24 checks pass
setup, slow        +0.214 ns                        -0.074 ns (func and bist, 2
                                                    endpoints, ``m_axis_tready``)
hold               +0.052 ns                        +0.002 ns, every mode
antenna            clean                            clean
electrical         clean                            1 load pin, 307.7 fF of 300
clocks             pass                             3 clock pins at 153.1 ps
                                                    (typical, limit 150)
routing, LVS, DRC  clean                            clean
IR, full load      0.09%                            0.77% (9.29 mV) at 274.7 mW
mutants            26 of 30, 16 of 20               28 of 30, 18 of 20
levels             --                               pass
record             pass                             setup slack and excepted
                                                    endpoints (1,440 against
                                                    1,400) moved
=================  ===============================  ===============================

The partition's figures equal those of R12 and R14. The top's antenna,
routing and LVS checks failed only on their pending rows, which named
failures that this run no longer has ("nothing fails under the pending row
... remove the row"). The router's report of the first antenna stage held
one Metal5 short to VDD on ``u_ifft0/u_engine/u_complex_mult/net5444``
after its two reroute passes; sign-off's routing and LVS checks did not
find it on the final database, and the second antenna stage, which routed
nothing, wrote an empty report in its place (fixed after the run: a stage
that routes nothing carries its input's report).

The top's stages, flow extraction (func mode; hold at the slow and fast
corners):

======================  ========  ========  ========  =======  =======
stage                   setup     hold,     hold,     antenna  router
                                  slow      fast      nets     viol.
======================  ========  ========  ========  =======  =======
route stage             -0.160    +0.094    -0.026    158      0
``5_eco1``              +0.072    -0.193    -0.148    58       0
``5_eco2`` (shift)      -0.154    +0.067    -0.051    64       0
``5_hold``              -0.189    +0.067    +0.026    64       0
``5_ant1``              -0.188    +0.061    +0.002    0        1
``5_ant``               -0.188    +0.061    +0.002    0        --
======================  ========  ========  ========  =======  =======

The shift-mode stage repaired 9 pins (4 drivers) and put in 162 delay
cells, and the func-mode stage found no pin near a limit, sized 10 cells
(setup -0.154 to -0.020 ns on its estimate) and put in 5 delay cells. Its
route of the 28 touched nets read -0.189 ns once extracted. The first
antenna stage put 70 diodes at the 64 nets over the ratio and left none.

The remaining setup path starts at ``m_axis_tready``, whose input buffer
the placer drew 1,580 um from the pin on the east edge towards the stream
output in the spine:

.. code-block:: text

   4.200   10.293 ^ input external delay
   1.102   11.395 ^ m_axis_tready (in)          0.446 pF, slew 1.407 ns
   0.433   11.828 ^ input2/X (sg13g2_buf_16)
   ...
  -0.189   slack (VIOLATED)                     flow extraction, 5_hold

Own checks of the run: ``equiv``, ``floorplan``, ``outline``, ``clocks``,
``gate`` (scan shift of 5 and 30 chains, four-state reset, and BIST clean
and with 7 planted faults, the complement write found by element 7 alone),
``gate_cases``, ``timing_cases``, ``power`` (idle 4.3%, partial 63.9%),
``power_cases`` and ``power_reports`` (276.28, 176.51 and 7.87 mW,
runs/r16_power_reports.txt) pass. ``flat_timing`` fails on the top's own
setup paths, func and bist -0.072 ns at the slow corner (2 endpoints); no
path fails across the boundary, and hold passes in every mode and corner.

6 Fix stage and run R17
=======================

Three of the top's failures in R16 came from the last stages, after the
repairs that would have caught them:

* ``m_axis_tready``'s input buffer lay 1,580 um from its pin, so the port
  drove the long wire itself (setup -0.074 ns);
* the antenna stages' diodes loaded a bank output flop to 307.7 fF after the
  hold stages' electrical repair had run;
* the ECO round's full reroute moved a clock leaf net after its clock-leaf
  repair (153.1 ps at typical, 0.19 ns at the slow corner).

``flow/lib/fix_eco.tcl`` (commits e2f8e76 and 5b00cff) runs on the routed
top after the antenna stages: it moves the buffer of each listed input
(``m_axis_tready``) beside its pin and removes the port net's diode,
repairs pins within 3% of an electrical limit, buffers clock leaves over
0.17 ns at the slow corner, and routes the touched nets in place. A last
antenna stage follows. A first version moved every input buffer farther
than 500 um from its pin; it moved ``s_axis_tid[2]``'s buffer and skipped
``m_axis_tready``, whose net also held a diode, and was stopped. Only listed
ports move now, since a buffer at its pin makes the port's paths faster and
so moves their hold.

R17 is ``THREADS=8 make signoff`` again in R16's checkout, pulled to commit
5b00cff, and build. The stamps kept every stage whose inputs had not
changed (the partition, and the top up to ``5_ant1``); the build step
redid ``5_ant2``, ``5_fix``, ``5_ant``, the final database, the views and
the hand-off (1,767 s), and both sign-off runs followed.

======================  ========  ========  ========  =======  =======
stage                   setup     hold,     hold,     antenna  router
                                  slow      fast      nets     viol.
======================  ========  ========  ========  =======  =======
``5_ant2``              -0.188    +0.061    +0.002    0        --
``5_fix``               +0.350    +0.061    +0.002    0        1
``5_ant``               +0.350    +0.061    +0.002    0        --
======================  ========  ========  ========  =======  =======

The fix stage moved ``input2`` 1,600 um to the pin, buffered the bank output
flop with an x8, buffered one clock leaf net (4 pins at 0.180 to 0.191 ns)
and routed 6 nets. One Metal5 short to VDD on ``u_ifft1/b_addr[1]`` over the
inner bank stayed in the router's report after two reroute passes.

The sign-off runs of R17 (``make signoff``'s steps, release bars):

=================  ===============================  ===============================
check              partition                        top
=================  ===============================  ===============================
verdict            SIGNOFF PASS, 30 checks          SIGNOFF FAIL: pending rows of
                                                    release 1.0 with nothing under
                                                    them (antenna, electrical,
                                                    slack, clocks, routing, LVS),
                                                    and ``record``
setup, slow        +0.214 ns                        +0.358 ns
hold               +0.052 ns                        +0.002 ns, every mode
IR, full load      0.09%                            0.77% (9.29 mV) at 274.7 mW
mutants            26 of 30, 16 of 20               28 of 30, 18 of 20
=================  ===============================  ===============================

The pending rows were removed, and the record renewed from R17's databases
in runs of their own:

.. code-block:: text

   signoff run signoff/dbf_top.toml --only size,placement,exceptions --record --out build/signoff/rec_a -j 8
   signoff run signoff/dbf_top.toml --only slack,power,routing --record --out build/signoff/rec_b -j 8
   signoff run signoff/dbf_top.toml --release --out build/signoff/dbf_top -j 8

The record moved on setup slack (-0.489 to +0.358 ns), hold slack, excepted
endpoints (1,400 to 1,440), power, wire length and the synthesis cell
count. The top's sign-off run made again with the release bars gave
SIGNOFF PASS with 31 checks passing (frozen, rebuilt and faults not applicable) (runs/r17_signoff_dbf_top.txt).

Own checks of R17, run by hand on the same build in parallel groups:
``equiv``, ``floorplan``, ``outline``, ``clocks``, ``gate``,
``gate_cases``, ``flat_timing`` (setup +0.214 ns, hold +0.002 ns, no failing
path in any class), ``timing_cases``, ``power`` (4.3% and 63.9%),
``power_cases`` and ``power_reports`` (276.29, 176.54 and 7.88 mW,
runs/r17_power_reports.txt) pass.

7 Open
======

* R17 continued R16's build at a later commit, and its top sign-off run was
  made again after the record renewal; the release has not been rebuilt in
  one run from a clean checkout at its commit.
* The top's hold margin is +0.002 ns at the fast corner.
* The fix stage's router report kept one Metal5 short to VDD on
  ``u_ifft1/b_addr[1]`` after two reroute passes (R16's first antenna stage
  had one on ``u_ifft0/u_engine/u_complex_mult/net5444``); the sign-off
  routing, LVS and DRC checks found none on the final databases.
* A stage that routes nothing wrote an empty router report (R16's second
  antenna stage); it now carries its input's report (after the release).
* Mutant survivors 3, 6, 90 and 111 of the top (section 4).
* ``make view_check`` was not run on the release databases.
