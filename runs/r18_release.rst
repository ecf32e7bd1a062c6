..
   ===========================================================================
   r18_release.rst -- release run R18 from a clean checkout, view check,
   partition clock-pin experiment R18a
   ===========================================================================

#####################################################################
R18: make signoff from a clean checkout, and the partition clock pins
#####################################################################

1 Runs
======

=====  ==================================================================
run    what
=====  ==================================================================
R18    ``THREADS=8 make signoff`` from a clean clone of commit af7f187,
       with ``build`` linked to an empty cache folder: synthesis, both
       levels to GDS, views, hand-off, both sign-off runs with the release
       bars and every own check of ``scripts/signoff.sh``, in one run
R18a   commit af7f187 with a ``sg13g2_buf_16`` put in the top's clock
       stage beside each partition's root gate, driving the partition's
       ``clk`` pin; ``THREADS=8 make synth final handoff`` in a copy of
       R17's build (the stamps kept synthesis and the partition), stopped
       in its second antenna stage (section 4); not merged
=====  ==================================================================

R18a ran beside R18 for 2 h 23 min of its build step, so the two had 16 threads
on the machine's 15 cores for that time. R18's build step took 8,613 s
against R16's 6,661 s from a clean checkout; the flow's results do not
depend on the load at a fixed thread count (section 2).

2 Release run R18
=================

Commands, from a clean clone of commit af7f187 with ``build`` linked to an
empty cache folder:

.. code-block:: text

   THREADS=8 make signoff

The script ran every step itself, nothing by hand, and passed 13 of 13
steps in 11,312 s (runs/r18_make_signoff.txt):

=================  ========  =============================================
step               time (s)  result
=================  ========  =============================================
build              8,613     ``make synth final handoff``
signoff_pair       329       SIGNOFF PASS with the release bars, 30 checks
signoff_top        554       SIGNOFF PASS with the release bars, 31 checks
equiv              1         pass
floorplan          8         pass, and its seeded faults fail
gate               251       scan shift of 5 and 30 chains, four-state
                             reset, BIST clean and with 7 planted faults
gate_cases         274       every bad case fails
outline            2         pass
clocks             91        pass
flat_timing        242       pass in every mode and corner
timing_cases       550       every bad case fails
power              394       idle 4.3%, partial load 63.9%
power_cases        3         every bad case fails
=================  ========  =============================================

The sign-off figures (runs/r18_signoff_dbf_pair.txt and
runs/r18_signoff_dbf_top.txt):

=================  ===============================  ===============================
check              partition                        top
=================  ===============================  ===============================
verdict            SIGNOFF PASS, 30 checks          SIGNOFF PASS, 31 checks
setup, slow        +0.214 ns                        +0.358 ns
hold               +0.052 ns                        +0.002 ns (fast corner)
IR, full load      0.09% (1.03 mV)                  0.77% (9.29 mV) at 274.7 mW
clock-pin slew     125.2 ps                         104.1 ps
mutants            26 of 30, 16 of 20               28 of 30, 18 of 20
coverage           97.8% lines, 97.8% branches      98.3% lines, 97.9% branches
record             pass                             pass (against R17's record)
=================  ===============================  ===============================

The ``record`` check compared each level's figures with runs/signoff.csv,
renewed from R17, and passed, so the file is unchanged. ``make
power-reports`` ran afterwards on the same build and gave 276.29, 176.54
and 7.88 mW for full load, partial load and idle
(runs/r18_power_reports.txt), R17's figures.

R18 repeats R17. The partition's ``final.odb`` is byte-identical to R17's,
and every top stage's flow figures (route stage to last antenna stage) are
R17's. In the hand-off manifests the netlists, LEFs, Liberty views and SDCs
have the same SHA-256 as R17's. The SPEF files differ only in their
``*DATE`` line. The GDS files have the same size and differ in 2,238
bytes, which were not decoded.

3 View check on the release databases
=====================================

``make view_check`` is not part of ``make signoff``. It was run on R18's
databases afterwards (``make -f scripts/timing.mk view_check
TIMING_SESSIONS=3``) and fails, as on R11 and R13. The same command on
R17's build gave the same report. The worst optimism of the partition's
views against the partition netlist, with the top's clock at the partition
pins (runs/r18_view_check.txt):

======  ===========  ==========  ==============  ===============
corner  input setup  input hold  output, late    output, early
======  ===========  ==========  ==============  ===============
slow    0.769 ns     0.492 ns    0.708 ns        -0.031 ns
typ     0.391 ns     0.266 ns    0.355 ns        0.047 ns
fast    0.191 ns     0.180 ns    0.172 ns        0.094 ns
======  ===========  ==========  ==============  ===============

The worst input-setup figure, ``bist_en`` at ``u_pair2``, came from the
check itself. It timed the partition netlist with the partition SDC's
``sg13g2_buf_2`` driving each input, and ``bist_en`` has 0.178 pF behind
its pin, whereas the view gives that pin capacitance and the top times its
own driver into it. Timed without the driver, ``bist_en`` setup reads
-0.208 ns against the view's -0.335 ns, so 0.642 ns of the 0.769 ns was
the driver. Commit b7ba822 drops every driving cell from the netlist side
of the check, and its bad cases still fail (``make -f scripts/timing.mk
view_check_fault``). Run again on R18's databases it gives the figures
below (runs/r18_view_check_b.txt), and still fails:

======  ===========  ==========  ==============  ===============
corner  input setup  input hold  output, late    output, early
======  ===========  ==========  ==============  ===============
slow    0.135 ns     0.520 ns    0.708 ns        -0.031 ns
typ     0.055 ns     0.301 ns    0.355 ns        0.047 ns
fast    0.049 ns     0.199 ns    0.172 ns        0.094 ns
======  ===========  ==========  ==============  ===============

Input hold got larger, since without the driver the data reaches the
flops earlier. The largest figures of hold and clock-to-output are at
``u_pair1`` and ``u_pair0``, whose ``clk`` pins (0.1315 pF in the view)
hang straight on their x1 root gates (``sg13g2_slgcp_1``) 10 um away.
Their slews at the slow corner are 0.860 and 1.116 ns, against 0.203 and
0.270 ns at ``u_pair2`` and ``u_pair3``, whose long wires got a
``sg13g2_buf_8`` from the ECO's electrical repair. The views are written
with a sharp clock, so the mean clock arrival at the flops reads 2.043 ns
from the pin in the view's conditions and 2.341 and 2.386 ns in the
netlists of ``u_pair0`` and ``u_pair1``. The clock arrives late inside the
partition, so its outputs come late and its inputs must be held longer
than the views say.

Flat timing times the four partition netlists with their real clock and
passes in every mode and corner (hold +0.002 ns at the fast corner). The
views are therefore not the figures to judge the block by. An integrator
who times the top with the views should leave these margins.

4 Experiment R18a: a buffer at each partition clock pin
=======================================================

R18a puts a ``sg13g2_buf_16`` beside each partition's root gate in the
top's clock stage, after the tree and the bank clock taps, driving the
partition's ``clk`` pin and its wire. The flow's extraction of its
``5_ant1`` database at the slow corner:

==========  ====================  ====================
pin         R18 arrival, slew     R18a arrival, slew
==========  ====================  ====================
u_pair0     3.037, 0.860 ns       2.631, 0.075 ns
u_pair1     3.194, 1.116 ns       2.593, 0.106 ns
u_pair2     2.456, 0.203 ns       2.319, 0.158 ns
u_pair3     2.442, 0.270 ns       2.316, 0.182 ns
==========  ====================  ====================

The stages, flow extraction (func mode, setup at the slow corner, hold at
the fast corner), against R18:

==================  ==================  ==================
stage               R18                 R18a
==================  ==================  ==================
tree, repaired      -0.017 / +0.050     -0.020 / +0.050
route stage         -0.160 / -0.026     +0.178 / -0.018
``5_eco1``          +0.072 / -0.148     -1.167 / -0.136
``5_hold``          -0.189 / +0.026     -0.193 / +0.031
``5_ant1``          -0.188 / +0.002     -0.177 / +0.031
==================  ==================  ==================

The buffers took the partition pins' slew under 0.2 ns, and the pins'
clock came 0.13 to 0.60 ns earlier, which the top's hold repair took up.
The first antenna stage (60 nets over the ratio, 64 diodes) left one
short on TopMetal1 in its router report, ``drain_data[20]`` to a net of
``u_regfile/u_core_regs`` (x 1,721 um, y 686 to 710 um). The second
antenna stage (7 nets over the ratio, 8 diodes) ended its first
detailed route with 5 markers over ``u_ifft1``'s bank on TopMetal1
(x 1,620 to 1,626 um, y 640 to 728 um): 4 spacing markers between
``u_ifft1/a_addr[1]`` and ``u_ifft1/u_collar0/port_check``, and a short
between ``u_ifft1/a_addr[7]`` and a hold delay net of ``clk``. It had run
more than 50 iterations between 1 and 10 violations. The run was stopped
there, since the release run was using the machine and no signed top
could come from R18a in the time left. The change is not in the
repository. Its views were not written, so the view check was not run on
it. The fix stage, last antenna stage and sign-off were not run.

5 Open
======

* The top's hold margin is +0.002 ns at the fast corner.
* The partition's views are optimistic against its netlist by up to
  0.708 ns at the slow corner (clock-to-output of ``u_pair1``, section 3,
  with the check of commit b7ba822), and ``make view_check`` fails. A
  buffer at each partition clock pin (R18a) sharpened the edge, but that
  top was not routed clean.
* The fix stage's router report keeps one Metal5 short to VDD on
  ``u_ifft1/b_addr[1]`` (R17 and R18); the sign-off routing, LVS and DRC
  checks found none on the final database.
* Mutant survivors: partition 20, 23, 25 and 30 of the all-module draw and
  93, 100, 102 and 107 of the control draw; top 3, 6, 90 and 111
  (runs/r16_release.rst, section 4). Mutant 107 (``wl_valid`` stuck at 1
  as the load condition of ``word_addr_q``) is caught by the partition's
  own bench (``+test=weights``), which the release bars do not count: a
  run without them (``--only lock,design,bench,mutants``) gave 26 of 30
  and 17 of 20, with 107 caught there (runs/r18_mutants_dbf_pair.txt).
  The sign-off's partition bench is the top's bench, whose weight reload
  holds the address from the register file until the word's acknowledge,
  six cycles after ``wl_valid``, so the mutant's extra loads take the same
  address.
