..
   ===========================================================================
   r04_mutants.rst -- mutant check of the top-level testbench
   ===========================================================================

####################################
R04 Mutants of the bench, three runs
####################################

1 Runs
======

``signoff run signoff/dbf_top.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, and runs every bench run on each. The
partition configuration makes its own draw in ``dbf_pair`` through the same
bench. The third run used ``-j 4``.

2 First run
===========

The first run, on the eleven bench runs of commit 7759dec, caught 22 of 30
mutants over all modules, against a bar of 26, and passed the control draw.
The survivors that mattered fell into three groups: the BIST controller's
element decode and the top collars' select, which a BIST run on fault-free
memories cannot see; the scan clock muxes, which no run exercised; and a
reload word and the core-in-reset flag, where no run placed an access in the
window that tells them apart.

3 Fix
=====

The bench gained its own SRAM models with the kit macros' ports, whose faults
(stuck-at, coupling, slow write driver) a bench package sets for one
instance. The ``bist`` run now plants six faults and checks the failing macro
and address each time, including a coupling fault that only element 5 finds
and a slow write that only the added element 6 finds. It also checks the
weights that BIST leaves in a weight RAM through the outputs. A new ``scan``
run clocks both domains from ``scan_clk`` with ``scan_mode`` set, and
``reset_core`` places a register access at the edge of the core reset's
release.

4 Result
========

The figures of both runs are listed below.

=========  ==========  =================  ==================
run        bench runs  all modules        control logic
=========  ==========  =================  ==================
first      11          22 of 30 (fail)    passed
second     12          28 of 30 (pass)    17 of 20 (pass)
=========  ==========  =================  ==================

5 Third run
===========

The input flush survivor is now caught. The slot phase is hidden, but
a start only comes in a cycle of the free-running phase counter, so a bench
run that presents its timed write at four phases two cycles apart puts the
last sample of a pair at every even distance from the start that follows.
The new run ``source_stop`` holds the last sample of a frame, here the odd
element of the pair under test, which is last in its instant, and releases
it in the cycle in which the response of a CTRL write that disables the
pair rises. The word then waits in the partition queue across the start,
and the inverted flush clears it, so the frame reads a stale ring word.
Each pair is tested at all four phases, and two of them fall in the window.

The same run stops the source of pair 3 between its two elements, disables
the pair and enables it again. With the partition's enable flop stuck at 1
the half word left in the queue pairs with the new samples, which catches
survivor 104 of the partition draw.

The reference model now lets a pair contribute only when both ring
quarters of the frame are whole, as the specification states, and the
sample monitor follows a pair disable in the middle of a frame. The ``bist``
run also sends a reload word during a run that a core reset ends (answered
SLVERR), and one during the full pass whose WL_DATA1 write a port reset
drops, so that the next core write is held until the run ends. Both WO
registers are read once in every run.

The bench allows twelve runs, so ``source_stop`` runs after ``scan`` in one
run, ``+test=scan,source_stop``. The figures are listed below, with the
bench list as it stood and with that entry in place of ``+test=scan``.

==========  =====================  ===============  ================
level       bench list             all modules      control logic
==========  =====================  ===============  ================
top         as before              28 of 30 (pass)  17 of 20 (pass)
top         with ``source_stop``   28 of 30 (pass)  18 of 20 (pass)
partition   as before              26 of 30 (pass)  14 of 20 (pass)
partition   with ``source_stop``   26 of 30 (pass)  15 of 20 (pass)
==========  =====================  ===============  ================

The partition's all-module draw changed between runs on an unchanged RTL.
Survivor 3 (the ``~rst_n`` term of the FFT clock gate held at 0) was proved
equivalent in a run on a lightly loaded machine and left undecided, so a
survivor, on a loaded one. The draw then holds mutant 3 in place of mutant
30 (``have1_q`` never reset).

``tests/unit/bench_faults/run.sh`` builds the bench on the RTL and on three
seeded faults (the inverted flush, the enable flop stuck at 1, and an open
instant that a pair disable does not close) and runs ``source_stop`` on
each. The RTL passes and every fault ends in BENCH FAIL.

6 Survivors left
================

The survivors of the third run are listed below with the reason no test of
the specification reaches them.

======================================  ============================================
mutant                                  reason
======================================  ============================================
fill request inverted, top              the request of the pair stage is redundant,
                                        since ``running`` requests the gate during
                                        the fill and the total and word stages after
                                        it, and the other engine's gate only opens
                                        more often
pair 3 gate not open in reset, top      every flop behind it that is read without a
                                        valid qualifier has an asynchronous reset
MAC valid flop never reset, top         the gates pass the clock in reset, and the
                                        specification requires the clocks to run
                                        through at least eight cycles of reset, so
                                        the flop clears from its own input
BIST element 0 case match, top          equivalent: only the write decode changes,
                                        and the default gives the same write in
                                        operation 0
FFT gate reset term, partition          as for the MAC valid flop, because the root
                                        gate already passes the clock in reset
collar guard held off (3), partition    the guard only blocks functional accesses
                                        around a BIST_EN change, and the core makes
                                        none there: BIST starts on a stopped core,
                                        and held reload words wait for the end of
                                        the run
collar clock tail (2), partition        the collar needs three clock edges after
                                        BIST_EN falls, the tail gives at least six,
                                        and it runs down during reset
BIST port select inverted, partition    the bench SRAM models have no fault that
                                        depends on the port (section 7)
twiddle difference reload, partition    a q arrival comes at most every second
                                        cycle, so the reload gives the same value
weight address flop reload, partition   ``wl_addr`` holds until the word is written,
                                        because other core writes are held while a
                                        word is in flight
======================================  ============================================

7 Not done
==========

A port-dependent fault would catch the inverted BIST port select: a slow
write driver on port B alone that fails only on a rising bit. Element 6
writes w0 w1 through port B, which trips it, and with the ports swapped
port B writes w1 w0 and the fault stays hidden. The SRAM models have no
such fault yet.

The mutant counts above come from one draw each. The timing of
``source_stop`` was measured on this RTL. A change of the register port
latency is followed by the bench, which measures it, but a change of the
partition's write slot phase can move the window, and the run then still
passes on a bad flush.
