..
   ===========================================================================
   r32_sample_path.rst -- runs R30 to R32: sample path and BIST status
   mends, laid out and signed off at both levels
   ===========================================================================

####################################################################
R30 to R32: sample path and BIST status mends
####################################################################

1 Runs
======

==========  ==============================================================
run         what
==========  ==============================================================
R30         ``THREADS=8 make signoff`` from a clean clone of commit
            a8d1a41 (the first form of the mends), ``build`` linked to an
            empty folder. Stopped after the partition's views, when a
            random probe of PAIR_EN writes set ORDER_ERR (section 2.2).
R31         The same from a clean clone of commit 26869b8, on a copy of
            R30's partition (its inputs unchanged). Stopped in the top's
            route stage, with the stream input on the worst setup paths
            of the global route (section 2.3).
R32         The same from a clean clone of commit 60e2688, on a copy of
            R30's partition: the layout of both levels and every step of
            ``make signoff``.
R32s        ``make signoff`` again in R32's build from a clean clone of
            commit 2b2428f, whose bench holds the instant-gap check (section 4);
            every stage of the build was up to date.
==========  ==============================================================

R32r, the top's ``signoff run --record`` on R32's build from a clone of
commit d42f226, renewed the top's rows of runs/signoff.csv (commit
2b2428f) and gave SIGNOFF PASS with 30 checks. R30 to R32 ran beside
short bench, mutant and probe runs of at most four threads; R32s beside
none of the layout runs.

2 Changes
=========

2.1 Defects and mends
---------------------

Five faults of the RTL, each shown by a test that fails on the RTL of
release 1.3 and passes now (section 3).

*No enabled element stopped the frames.* The stream input expected only
the elements of pairs set in both the current mask and PAIR_EN. With that
set empty no instant was opened or counted, ``frame_complete`` never rose,
no start came and the current mask, which changes only at a start, stayed
empty. A PAIR_EN change from one pair to another inside a frame, or to 0
with the source held, stopped the block until RUN was cleared. The
instants of the running frame are now counted one per cycle while no
element is enabled, through the normal instant path, so that the
whole-quarter queue records the frame as not whole and the contribution
rule holds across it. A frame collected ahead of its start is not counted
this way, so a start that enables a pair can still fill its own frame.

*A start inside the source's instant lost samples.* The enabled set
switched at the frame start and the expected tag was then taken from the
old position under the new set, so samples of pairs enabled on both sides
were discarded with ORDER_ERR and the ring lost an instant for good. A
pair that becomes enabled now counts from the source's next instant, the
first sample whose tag is not above the tag of the sample before (at once
after tag 7 or before any sample). Removals still act at once.

*An instant cut between the elements of a pair misaligned the ring.* The
partition's input queue kept the orphaned element-2p entry and queued the
next element-2p sample behind it, so every later ring word paired element
2p+1 with element 2p of the instant before. The next element-2p sample now
takes the orphaned entry over.

*ABORTED was lost after an axil_rst_n.* The register slave's run tracking
was cleared by ``axil_rst_n``, so the core reset that ended the run was
not seen as ending one. A run that the core still reports busy is now
tracked again.

*The bank port-sharing assertions of dbf_ifft_unit* are back. They had
been removed because they fired from a random start before the
synchronized reset had acted; they now wait until that reset has been
seen asserted.

2.2 A pair cleared and set again (R30)
--------------------------------------

A probe of 300 random PAIR_EN writes against a source that sends every
tag set ORDER_ERR on a8d1a41 under each of four seeds. A pair cleared and
set again before a frame start, with the current mask still holding it,
came back at once inside the source's instant, whose next tag of that pair
then met an expected tag 0. Commit a0d27cf makes the held set follow
CURRENT & PAIR_EN at the source's boundary and drop a pair disabled in
between, so an element that becomes enabled by a start or by a write waits
for the source's next instant. The same probe then passed under four seeds
(448 to 469 frames). The probe is not part of the bench.

2.3 The sample port's paths (R31)
---------------------------------

The first global route of R31's top had every one of its worst endpoints
in the stream input, after repair and after the second pass:

.. code-block:: text

   350* | ... |   -0.552 | ... | u_stream_in/s_axis_tready$_DFF_PN0_/D
   444* | ... |   -0.429 | ... | u_stream_in/frame_complete$_DFF_PN1_/D
   global route, second pass slow  setup WNS  -0.462 TNS    -13.37

The mends had put a compare of the tag with the last tag and a mask
select between ``s_axis_tid`` and the accept select. Commit 60e2688
computes the outcome of a transfer, and the next state of every register
it moves, for each of the eight tag values from registers, so that
``s_axis_tid`` drives only the last 8:1 selection. R32's global route
then read -0.243 ns (TNS -3.22 ns) after its second pass, with the
output port's FIFO at the worst endpoint, as in release 1.3.

2.4 The bist mode's reference register (R32)
--------------------------------------------

func.sdc counts the port budgets from the register at the mean clock
arrival, which ``at_mean_arrival`` picks on the database. In R32's top
that register is ``u_stream_out/fifo_entry[3][32]``, whose clock the BIST
case analysis of bist.sdc stops, so in the bist mode 59 inputs and 69
outputs were untimed. bist.sdc is now read before func.sdc in the bist
mode of both levels (sign-off configurations, hand-off SDCs and through
them flat timing), so that the register is picked among those the clock
reaches in that mode. Sign-off's ``sdc`` check on R32's top then passed
31 of 31 items.

2.5 Equivalence reference
-------------------------

The frozen copy of the stream input that ``make equiv`` compared with is
replaced by a plain, hand-written form of the mended logic
(tests/cases/equiv/dbf_stream_in_plain.sv). The present module is proven
equal to it at 156 points, and the bad case, regenerated by its sed from
the present RTL, fails on 8.

3 Tests
=======

Each new test fails on the RTL of release 1.3 (commit e78dbd9) and passes
on the present RTL. The first failing message on the old RTL is given.

================  ==========================================================
test              first failure on the RTL of release 1.3
================  ==========================================================
pair_handover     frame 7 did not start within 1100 cycles after PAIR_EN
                  0001 replaced 0010 (FRAMES 7)
pairs_off         2 frame starts in the 1536 cycles with no element
                  enabled, expected 3
pair_join         STATUS.ORDER_ERR set after pairs 0111 joined after tag 2,
                  then 96 of 128 samples differ
pair_join_stall   STATUS.ORDER_ERR set after pairs 0011 were applied with
                  element 2 waiting (0x7, 0x5 and 0x9 alike)
run_cut           32 of 32 samples differ from frame 6, in every later frame
pair_cut          128 of 128 samples differ from frame 5, in every later
                  frame
bist_abort        BIST_STATUS 00000000 after a core reset ended a run that
                  outlived a port reset (all four rounds)
cut_instant       partition bench: BENCH FAIL, 1536 errors (frame 1 beam 0
                  bin 0, partial beam 00502ff89b, expected 0050cff71f)
================  ==========================================================

The seven top tests run inside four of the bench's twelve runs, and pass
under ten seeds each. cut_instant runs in the partition's extra bench,
which counts for the mutants and coverage checks but not at a release.
The two port-sharing assertions fire on their seeded faults of ``make
bench-faults`` (``assert_drain_off_hold``, line 253, and
``assert_fill_off_slot``, line 254, both in ``u_ifft0``), and the bench
passes with them compiled in.

4 Mutants
=========

The mutant draws follow the text of each expression, so the changed
modules drew new mutants at both levels. The survivors of the draws on the final commit are
listed below. Top figures are from the sign-off mutants check on commit
d09023a (run on the RTL alone), partition figures from R32's partition
sign-off run, both counted by the top's bench as at a release.

========  =====================  ==========================================
level     survivors              reading
========  =====================  ==========================================
top       0 (all)                ``push0`` of pair 1 with ``sample_valid``
                                 stuck at 1. Since the element-2p entry is
                                 taken over by the next element-2p sample,
                                 a push in a cycle without a sample only
                                 writes the unmatched entry again with the
                                 captured sample it already holds, because
                                 the queue's storage clock runs only with a
                                 sample. Read as equivalent at the ports,
                                 not proven.
top       3, 6 (all), 90         as in release 1.3 (runs/r23_mutants.rst)
          (control)
part.     20, 23, 25, 30 (all),  as in release 1.3; 20, 100, 102 and 107
          93, 100, 102, 107      are caught by the partition's own bench
          (control)
part.     104 (control)          ``enable_q`` stuck at 1: every pair is
                                 seen enabled, so no flush comes when a
                                 pair returns and every slot starts a
                                 transform. With the take-over of the
                                 orphaned entry a returning pair's queue
                                 holds nothing that the flush would change
                                 at a port, so this now reads as
                                 equivalent at the ports (not proven). The
                                 seeded fault ``pair_enable_stuck`` of
                                 ``make bench-faults``, the same change,
                                 is no longer caught and stays in as a
                                 listed miss.
========  =====================  ==========================================

Release 1.3's top survivor 111 (``u_pair0.u_mac_gate.pass`` inverted) is
no longer in the top's draw, whose numbers past the changed modules moved.
Top mutant 110 of the first draw on the mended RTL (the fresh selection
inverted, the old switch at a start) survived the bench of release 1.3
and is caught by the pair_join tests. Top mutant 11 (bit 2 of the age
after a transfer of tag 1 that starts a source instant and is not
written) survived two bench changes and is caught since commit d09023a by
partial_load's frames with pairs 1 and 2 and a disabled tag 1 inside the
instant. Partition mutant 104 is new to the partition's draw.

5 Results
=========

R32 ran every step of ``make signoff`` (runs/r32_make_signoff.txt): the
build in 4,178 s on R30's partition, 8,247 s in all, the clock report
(4,069 s) in its own track. It passed 13 of 14 steps. The top's sign-off
run failed ``sdc`` in the bist mode (section 2.4) and ``record``, whose
rows still held release 1.3's figures:

.. code-block:: text

   fail input_delay/bist: m_axis_tready, s_axis_tdata[0], s_axis_tdata[10] and 56 more:
        the clock does not reach the -reference_pin, so the port is not timed
   fail excepted_endpoints: 1430, recorded as 1428 (within 0.02)
   fail synth_cells: 25955, recorded as 25304 (within 506)
   fail wire_length_um: 2.297e+06, recorded as 2.2111e+06 (within 4.42e+04)

R32r renewed the top's rows on R32's build (commit 2b2428f). R32s then ran
``make signoff`` from a clean clone of commit 2b2428f on a copy of R32's build:
every layout stage was up to date, the build step wrote the hand-off
again (173 s, its resolved bist SDCs now with the case analysis first),
and all 14 steps passed in 4,282 s:

=================  ========  =============================================
step               time (s)  result
=================  ========  =============================================
build              173       ``make synth final handoff``, hand-off only
equiv              4         pass
floorplan          9         pass, and its seeded faults fail
signoff_pair       456       SIGNOFF PASS with the release bars, 30 checks,
                             record 17 of 17
gate               601       scan shift, four-state reset, BIST clean and
                             with 7 planted faults
signoff_top        715       SIGNOFF PASS with the release bars, 31 checks,
                             record 18 of 18
gate_cases         606       every bad case fails
outline            3         pass
flat_timing        291       pass in every mode and corner
views              135       pass, at most 0.003 ns optimistic and 0.002 ns
                             pessimistic
timing_cases       770       every bad case fails
power              730       idle 3.8%, partial load 63.6%
power_cases        7         every bad case fails
clocks             4,109     pass, in its own track
=================  ========  =============================================

Release 1.3 (R29) against the present design is listed below. Sign-off
figures are from the runs with the release bars, own checks from the
steps of the same ``make signoff``.

=======  ===============================  ====================  ====================
class    figure                           release 1.3 (R29)     R32s
=======  ===============================  ====================  ====================
part.    synthesized cells                20,023                20,041
part.    setup / hold                     +0.248 / +0.050 ns    +0.164 / +0.043 ns
part.    power, IR drop VDD               49.0 mW, 0.09%        48.9 mW, 0.10%
part.    clock-pin slew                   120.5 ps              107.0 ps
part.    cell area, wire                  380,550 um2, 1.012 m  379,645 um2, 1.011 m
top      synthesized cells                25,304                25,955
top      setup / hold                     +0.117 / +0.027 ns    +0.193 / +0.027 ns
top      power, IR drop VDD / VSS         273.8 mW, 0.79% /     273.6 mW, 0.80% /
                                          0.75%                 0.74%
top      clock-pin slew                   103.7 ps              126.6 ps
top      cell area, wire                  589,265 um2, 2.211 m  595,414 um2, 2.297 m
top      excepted endpoints               1,428                 1,430
flat     setup / hold                     +0.118 / +0.026 ns    +0.164 / +0.026 ns
views    worst optimism / pessimism       0.003 / 0.003 ns      0.003 / 0.002 ns
power    idle / partial-load ratio        3.8% / 63.7%          3.8% / 63.6%
power    full / partial / idle (R32)      275.42 / 175.42 /     275.17 / 175.07 /
                                          6.94 mW               6.94 mW
=======  ===============================  ====================  ====================

The partition's setup margin fell from +0.248 to +0.164 ns. Its worst
path is inside the FFT engine (``u_fft/read_pipe[3]`` to
``u_fft/multiplier_sum[16]``), not in the changed input queue; why the
new placement made it slower was not traced. The top's rose to +0.193 ns,
and its worst path is now ``u_bist_ctrl/active`` to
``u_stream_in/s_axis_tready``, a register path through the stream input's
next state, no longer a sample-port path. The top's worst hold path is
``s_axis_tdata[16]`` to ``u_stream_in/smp_data[16]`` in shift mode at the
fast corner (+0.027 ns). The top's clock-pin slew rose by 22.9 ps, within
the 150 ps limit; it was not traced. The routed pictures of both
levels are R32's (runs/dbf_top_route.png and runs/dbf_pair_route.png).

6 Not done or open
==================

* The stream input takes a tag not above the one before as the start of
  the source's next instant, also when that tag belongs to a disabled
  pair sent out of order inside an instant (0, 2, 1 with pair 1
  disabled). A pair added by a start at that moment is then expected in
  the source's instant in progress: ORDER_ERR is set and one ring word
  mixes two of the source's instants. A source that keeps ascending order
  is not affected. Seen with a probe of the stream input, not in the
  bench.
* The partition's queue flush on a returning pair now changes nothing at
  the ports (reasoned, not proven), so partition mutant 104 and the
  seeded fault ``pair_enable_stuck`` are not caught. ``make bench-faults``
  reports it as a miss.
* The random PAIR_EN probe of section 2.2 is not part of the bench.
* Why the partition's FFT path lost 0.084 ns of setup margin and why the
  top's clock-pin slew rose (103.7 to 126.6 ps) was not traced.
* The layout was not run again from a clean checkout at the final commit:
  R32 built both levels at commit 60e2688 (the partition in R30 at
  a8d1a41, whose partition inputs are the same), and R32s repeated the
  checks at commit 2b2428f on a copy of that build. The commits between change
  the bench, the sign-off configurations, the hand-off SDC order, the
  record and documents, none of them an input of a layout stage.
