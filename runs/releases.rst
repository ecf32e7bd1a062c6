..
   ===========================================================================
   releases.rst -- releases and the items closed in each run
   ===========================================================================

#######################################
Releases and items closed by run
#######################################

1 Scope
=======

This record holds the release notes and the lists of items closed in each
run and release, as the README gave them up to commit bcfc374. Each list
names the run record that gives its runs. The README gives only the
present state.

2 Releases
==========

2.1 Release 1.3
---------------

Release 1.3 is commit e78dbd9 (tag ``release-1.3``). Both levels are signed
off: SIGNOFF PASS with the release bars for the partition (30 checks) and
for the top (31 checks), and every own check of ``make signoff`` passes,
``view_check`` among them.

The release run is R29 (runs/r29_release13.rst): ``THREADS=8 make signoff``
from a clean clone of commit e78dbd9, with ``build`` linked to an empty
folder. The script ran every step itself and passed all 14 (build 9,377 s, 15,437 s in all;
runs/r29_make_signoff.txt). The build step's ``make handoff`` wrote 42
files with a SHA-256 manifest (runs/r29_handoff_manifest.txt). Its
databases repeat those of run R28 (commit 85e7eec, the same flow) byte for byte (both ``final.odb`` files; in the manifest only the GDS files, whose headers carry dates, and the SPEF files differ).
The commits from e78dbd9 to f039328 hold records and documents only.

Release 1.3 differs from release 1.2 in these points of the flow
(runs/r21_release.rst, runs/r23_views.rst, runs/r25_top_routes.rst and
runs/r27_view_data_slew.rst); the RTL is release 1.2's:

* a ``sg13g2_buf_16`` beside each partition's root gate drives the
  partition's ``clk`` pin, put in before the top's tree;
* the top's fix stage buffers slow logic gates on setup paths, and a last
  hold stage follows it;
* the hold stages and the ECO rounds route again the nets of pins that
  setup repair swapped (six instances and twelve nets in the partition's
  first round);
* the partition's timing views are measured from the partition's own
  timing (``flow/lib/timing_view.tcl``): the corner's sign-off extraction,
  the SDC's derates, the port wires, late and early clock-to-output arcs,
  every figure a table over the clock slew at ``clk``, and each input
  margin a table over the data slew at the pin as well.
  ``make view_check`` is a step of ``make signoff``, and times each partition
  copy with the slews that the top gives its inputs;
* the power ratios are taken over sustained windows (partial load over
  ten slots with its setting held from four frames before, idle over as
  many cycles as full load);
* the hold and antenna stages give the nets of a router violation new
  guides before routing them again;
* the top's repair stages put a routing obstruction beside each TopMetal1
  strap for their incremental global routes (``flow/lib/strap_halo.tcl``),
  since the global router took the track next to a strap, which the
  spacing rule bars, as free;
* a shift-mode hold stage (``5_shift``) follows the last func hold stage,
  and reads the SDC after the parasitics, so that the port budgets'
  reference register is picked as sign-off picks it.

Release 1.3 against release 1.2 (R18), from the release runs:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2 (R18)
     - release 1.3 (R29)
   * - views, worst optimism slow / typ / fast
     - 0.708 / 0.355 / 0.199 ns (check with ideal data edges, runs/r18_view_check_b.txt)
     - 0.003 / 0.002 / 0.003 ns at the top's data slews (pessimism at most 0.003 ns); ``view_check`` is a step of ``make signoff``
   * - partition setup / hold
     - +0.214 / +0.052 ns
     - +0.248 / +0.050 ns
   * - partition power, IR drop
     - 49.0 mW, 0.09%
     - 49.0 mW, 0.09%
   * - top setup / hold
     - +0.358 / +0.002 ns
     - +0.117 / +0.027 ns
   * - top power, IR drop VDD / VSS
     - 274.7 mW, 0.77% / 0.75%
     - 273.8 mW, 0.79% / 0.75%
   * - flat timing setup / hold
     - +0.214 / +0.002 ns
     - +0.118 / +0.026 ns
   * - idle / partial-load ratio
     - 4.3% / 63.9% (partial over slot 7 alone)
     - 3.8% / 63.7% (partial over slots 7 to 16 with its setting held from frame 3, idle over as long a window)
   * - workload power full / partial / idle
     - 276.3 / 176.5 / 7.9 mW
     - 275.4 / 175.4 / 6.9 mW (runs/r29_power_reports.txt)

2.2 Release 1.2 and earlier
---------------------------

Release 1.2 is commit af7f187 (tag ``release-1.2``). Both levels are signed
off: SIGNOFF PASS with the release bars for the partition (30 checks) and
for the top (31 checks), and every own check of ``make signoff`` passes.

The release run is R18 (runs/r18_release.rst): ``THREADS=8 make signoff``
from a clean clone of commit af7f187, with ``build`` linked to an empty
folder. The script ran every step itself and passed all 13 (build 8,613 s,
11,312 s in all; runs/r18_make_signoff.txt). The build step's ``make
handoff`` wrote 42 files with a SHA-256 manifest, among them each mode's SDC
resolved at each corner. The ``record`` check passed against the record of
release 1.1, and R18's figures and databases repeat R17's (the partition's
database byte for byte; the hand-off netlists, views and SDCs by SHA-256).
The commits from af7f187 to af94ce5 hold records and documents only.

Release 1.1 is commit 15b2de0 (tag ``release-1.1``, release run R17,
runs/r16_release.rst, sections 5 and 6). R17 was ``make signoff`` continued in
the build of release run R16 at a later commit, with the top's sign-off run
made again after the record renewal, so it was not one run from a clean
checkout; R18 is.

Release 1.0 is commit 00f94c4 (release run R14, runs/r14_release.rst): the
partition signed off, the top SIGNOFF FAIL with setup -0.489 ns, 58 antenna
nets, 22 slew pins, 2 shorts and a BIST that missed the address-complement
write fault.

3 Items closed by run
=====================

Closed after release 1.3, in runs R33 to R36s (runs/r36_instant_marks.rst):

* a pair added by a start or a PAIR_EN write counts from the source's
  next instant, which the stream input finds only from samples of pairs
  set in CTRL.PAIR_EN, wherever a tag of a pair that is not set comes in
  an instant; the sample of the highest set element ends an instant,
  unless its pair stays set and a higher pair is set (interface
  specification 4.1; tests ``pair_join_stray``, ``pair_return_stray``,
  ``pair_handover_inside``). Both levels of this RTL are signed off with
  the release bars, with every own check of ``make signoff`` passing
  (R36s);
* the top's fix stage buffers only the clock pins over its slew limit, at
  their own centre; the top's clock-pin slew is 123.8 ps (R36s);
* the top's setup margin, +0.085 ns in R36s against +0.193 ns in R32s:
  the worst path now runs from ``s_axis_tid[1]`` through the stream input's
  instant-mark logic to ``u_clock_root/pair_enable[1]``, a path that had
  +0.513 ns in R32s (runs/r36_instant_marks.rst, section 4.4);
* the time of the ``clocks`` step (2,459 s in R36s): each top session spent
  it in one regular expression over the partition view, which also failed
  to read the view's clock-tree arc, so the partition rows of the report
  were blank. The report now reads the arc as a table over the clk slew
  and fails on a view without it (bad case ``clock_no_tree_arc``);
  ``make clock_report`` on R36's databases took 17 s
  (runs/r36_instant_marks.rst, section 4.5);
* interface specification 5.6 leaves ABORTED free only when ``rst_n`` ends
  a run while ``axil_rst_n`` holds the register port in reset.

Closed after release 1.3, in runs R30 to R32s (runs/r32_sample_path.rst):

* five RTL faults of the sample path and BIST status, each with a test
  that fails on release 1.3's RTL (runs/r32_sample_path.rst, section 2.1),
  and the bank port-sharing assertions;
* the layout of both levels from the mended RTL, signed off with the
  release bars (R32s), with the stream input's sample-port paths off the
  top's worst list;
* the bist mode's reference register for the port budgets, which R32's
  layout had put behind a clock that the BIST case analysis stops;
* ``make signoff`` runs the clock report in a track of its own (4,069 s of
  R32's 8,247 s);
* top mutants 110, 111 (new tests) and 11 (the instant-gap check and the
  stray tags of partial_load).

Closed in release 1.3, in run R29 (runs/r29_release13.rst):

* main's flow released from a clean checkout: R29 (commit e78dbd9)
  passed all 14 steps of ``make signoff``, both levels SIGNOFF PASS with
  the release bars, with R28's databases byte for byte;
* the rise of the count of endpoints under timing exceptions (1,412 in
  R26, 1,428 in R28): the input pins of antenna diodes on the ``rst_n``
  net, which the antenna stages placed where each run's routes needed
  them, are path ends of the reset exceptions; no exception or timed
  path changed;
* why R28's top differs from R26's: the route stage's inputs are the same
  but for the partition views, and its first global route already
  differs; the later repairs follow from it (why the views reach the
  global route stays open, below);
* R28's long ``clocks`` step (4,094 s against R26's 991 s, with a sign-off
  run beside it): R29's took 4,057 s alone, so it is not the load; the
  step has been this slow since the top times the partitions through the
  views over the data slew (where it spends the time was not looked into).

Closed in release 1.3, in runs R26 to R28 (runs/r26_clean_runs.rst,
runs/r27_view_data_slew.rst):

* the partition views' input margins at an ideal data edge: found
  optimistic by up to 0.513 ns (slow corner, ``scan_in`` setup) at the
  slews that the top's drivers give the partition inputs, which the old
  ``view_check`` could not see. The margins are now tables over the data
  slew too, ``view_check`` applies each copy's input slews, and R28's top,
  built against the new views, reads at most 0.003 ns either way; a new
  bad case (``view_ideal_edge``) fails as it should;
* main's flow from a clean checkout: R26 (commit a07b392) passed all 14
  steps of ``make signoff`` with R25b's databases byte for byte, but its
  views missed their target; R28 (commit 85e7eec) passed every step but
  the top's ``record`` check, whose rows were renewed from its build
  (commit b958fc1);
* the cause of the top's clock-pin slew rise (98.0 to 102.6 ps in R25b,
  103.7 ps in R28, limit 150 ps): not a longer route of the leaf net, as
  R25's record had it, but 0.0117 pF of coupling to ``bist_addr[6]``, which
  the first antenna stage routed again beside it.

Closed in release 1.3, in runs R25 and R25b (runs/r25_top_routes.rst):

* the top's first antenna stage's TopMetal1 short (R23): the global router
  took the TopMetal1 track beside each strap, which the spacing rule bars,
  as free; the repair stages' incremental routes now see a routing
  obstruction there, and the stage routed clean in four iterations;
* the top's hold margin: +0.033 ns in every mode at the fast corner,
  against +0.013 ns in shift mode in R22, after a shift-mode hold stage
  on the last routes (R25 had missed by 0.062 ns at 25 AXI-Lite inputs
  without it);
* the top signs off against the new partition views, with flat timing
  passing in every mode and corner and ``make view_check`` passing.

Closed in release 1.3, in run R23 (runs/r23_views.rst,
runs/r23_mutants.rst):

* the partition views, measured now from the partition's own timing:
  against the partition netlist at each copy's clock slew they are at most
  0.002 ns optimistic and 0.001 ns pessimistic at every corner (0.486 ns
  optimistic before). The missing derates (0.201 ns) and the nominal
  extraction (0.176 ns) gave most of the old optimism, the clock slew
  0.102 ns and the port wires 0.011 ns. ``make view_check`` is a step of
  ``make signoff``, and fails past 0.100 ns of pessimism too;
* the ECO rounds route again the nets of pins that setup repair swapped:
  the partition's first round swapped six instances, and their twelve
  nets, which the old rule left on their old wires, were routed again
  (partition setup +0.248 ns against +0.214 ns);
* the partition's own bench catches partition mutants 20, 100 and 102 (a
  RAM enable at a BIST_EN change), with both benches 27 of 30 and 19 of
  20; the release counts, which take the top's bench alone, stay 26 of 30
  and 16 of 20, and the five other partition survivors cannot be seen at
  any port (runs/r23_mutants.rst).

Closed in release 1.3, in run R22 (runs/r21_release.rst):

* the partition clock pins' slew, by an ``sg13g2_buf_16`` at each pin put in
  before the top's tree (0.077 to 0.187 ns at the slow corner, against up
  to 1.116 ns), which took the top's clock-pin slew from 104.1 to 98.0 ps
  and its tree's power at full load from 22.7 to 21.9 mW;
* the timing that the top's antenna stages lose: the fix stage buffers
  slow logic gates on setup paths and a last hold stage follows it (top
  setup +0.195 ns, hold +0.013 ns, against +0.358 and +0.002 ns in
  release 1.2);
* the fix stage's Metal5 short in its router report: every stage of R22
  ended with no router violation;
* the hold stages route again the nets of pins that setup repair swapped
  (commit c14e32a);
* the power ratios over short windows: the partial-load test holds its
  setting from frame 3 to frame 17, so that the ratio is taken over slots
  7 to 16 (63.7%, against 63.8% over slot 7 alone), and idle over as many
  cycles as the full-load window (runs/r22_power_windows.rst). Over the
  bench's own partial window of the old test it read 75.6% (R11
  netlists), because the partitions were already back on.

Closed in release 1.2 (runs/r18_release.rst):

* one ``make signoff`` from a clean checkout gives SIGNOFF PASS at both
  levels with the release bars, and every own check of the script passes
  in the same run (release run R18);
* a stage that routes nothing (an antenna stage after a clean one) carries
  its input stage's router report instead of an empty one
  (``flow/lib/hold_eco.tcl``); R16's second antenna stage had written an
  empty report over the first one's Metal5 short.

After the release: ``make view_check`` times the partition netlist
without the partition SDC's input drivers (commit b7ba822), since the top
times its own driver into each view pin's capacitance. The check itself
was not part of ``make signoff`` then (it is since commit caefbb1); its bad
cases were (the ``timing_cases`` step), and
they still fail as they should when run on R18's build after the change
(runs/r18_view_check_b.txt). No sign-off figure of release 1.2 depends on
it.

Closed in release 1.1 (runs/r16_release.rst):

* both levels signed off with the release bars, and every own check of
  ``make signoff`` passing on the same build (release run R17);
* the memory BIST's address-complement write fault, found by a new element 7
  (``w0 r0`` in address-complement order over the 1 that element 6 leaves),
  in the bench, the unit bench and ``make gate``; a run is 13,840 cycles;
* the top's antennas, by a diode beside each pin over the ratio routed in a
  session of its own (58 nets in release 1.0, none now);
* the ``scan_mode`` slew, by a tree built behind its port buffer;
* the electrical limits that the ECO round's full reroute moved, repaired
  in the hold stages and the fix stage on the last routes;
* the ``scan_out`` shorts, with the hold stage's port delay cells beside their
  drivers;
* the top's setup: at the sample port (-0.489 ns in release 1.0) with hold
  left to the hold stages, and behind ``m_axis_tready`` with its input buffer
  beside its pin (+0.358 ns now);
* flat timing, which passes in every mode and corner;
* the hand-off SDCs, now also resolved per mode and corner, so that an
  integrator needs no script of the sign-off tool.

4 RTL changes after the freeze
==============================

The RTL was frozen at commit 538a34d and changed eight times since,
each with its reason: the two registers that only ever loaded a constant,
which the sign-off ``rtl`` check could not compare (e98b931); the scan port
count, so that no top chain is longer than a partition's (1d61327); the
stream input's next-state logic (5b78453); the BIST's element 7, for the
write fault at the address-complement step that ``make gate`` failed on
(a6e007f); the sample path and BIST status mends (a8d1a41, a0d27cf,
60e2688); the stream input's instant marks (9f278e4, 1b1bfc8, cc28623);
the wait of an enabled pair for an instant that the source begins
after the change (12831be, runs/r38_join_marks.rst); and that wait after
RUN is set, once any sample has come (0ea78ea,
runs/r44_first_sample.rst). ``make equiv`` proves the stream input equal
to its plain form.
