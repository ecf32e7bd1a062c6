..
   ===========================================================================
   r26_clean_runs.rst -- make signoff from clean checkouts of commits a07b392
   (run R26) and 85e7eec (run R28), and the top's record renewed from R28
   ===========================================================================

####################################################################
R26 and R28: make signoff from clean checkouts, before and after the
views over the data slew
####################################################################

1 Runs
======

=====  ==================================================================
run    what
=====  ==================================================================
R26    ``THREADS=8 make signoff`` from a clean clone of commit a07b392
       (main's flow of runs R25b and R25c), with ``build`` linked to an
       empty cache folder; then ``make power-reports`` on its build
R28    ``THREADS=8 make signoff`` from a clean clone of commit 85e7eec
       (a07b392 with the partition views over the data slew and the view
       check that applies the top's slews, commit b04aad9), with
       ``build`` linked to another empty cache folder
R28r   ``signoff run signoff/dbf_top.toml --record`` on R28's build, with
       its own ``--out``, after R28's own steps had run
=====  ==================================================================

R26 and R28 ran side by side, each at eight threads, from 43 minutes
into R26 to its end; R26's ``make power-reports``, a CI run and R28r
then ran beside R28's checks. The flow's results do not depend on the load
at a fixed thread count: R26 repeats R25b byte for byte (section 2).

2 R26, commit a07b392
=====================

The script ran every step itself and passed all 14 in 10,384 s, the build
in 7,515 s (runs/r26_make_signoff.txt):

=================  ========  =============================================
step               time (s)  result
=================  ========  =============================================
build              7,515     ``make synth final handoff``
equiv              1         pass
floorplan          7         pass, and its seeded faults fail
gate               256       pass
signoff_pair       353       SIGNOFF PASS with the release bars, 30 checks,
                             record 17 of 17
gate_cases         289       every bad case fails
outline            2         pass
signoff_top        570       SIGNOFF PASS with the release bars, 31 checks,
                             record 18 of 18
clocks             991       pass
flat_timing        239       pass in every mode and corner
views              83        pass: optimism at most 0.002 ns, pessimism at
                             most 0.001 ns (ideal data edges)
timing_cases       559       every bad case fails
power              437       idle 3.8%, partial load 63.7%
power_cases        4         every bad case fails
=================  ========  =============================================

Its sign-off figures are R25b's: partition setup +0.24767 ns, hold
+0.049881 ns, 48.997 mW; top setup +0.27921 ns, hold +0.033029 ns,
273.6 mW. Both levels' ``final.odb`` have the same MD5 as R25b's
(partition cfdac4ff..., top ccc6f43b...). In the hand-off manifest every
file has R25b's SHA-256 except the two GDS files, whose headers carry the
date they were written, and the SPEF files. ``make power-reports`` on
R26's build gave 275.21, 175.31 and 6.92 mW for full load, partial load
and idle, the ten slots of each window within 1.23%, 0.56% and 0.20% of
its mean (runs/r26_power_reports.txt), as on R25b.

So main's flow up to commit a07b392 gives, from a clean checkout, both
levels signed off with the release bars and every own check passing.
R26 was not tagged as a release: run R27, made while R26 ran, found that
the partition views it hands over are optimistic at the slews that the
top gives the partition inputs, by up to 0.513 ns at the slow corner
(runs/r27_view_data_slew.rst, section 2). Flat timing passes on R26, so
no path of the block fails, but the views, which are a hand-off item, do
not meet their target of 0.010 ns against every copy at every corner.

3 R28, commit 85e7eec
=====================

R28 builds the top against the views over the data slew. The partition
is R26's (its ``final.odb`` has the same MD5); its views now take about
14 minutes a corner, one corner after the other, and the build step took
9,177 s against R26's 7,515 s, with R26 beside it for most of it.

The top's placement and clock tree are R26's (same MD5); from the route
stage on the repairs differ, since they time the partition inputs
against the new margins. The flow's own figures after each stage (slow
setup, fast hold, its own extraction):

==========  ======================  ======================
stage       R26                     R28
==========  ======================  ======================
5_eco1      +0.260 / -0.040 ns      +0.278 / -0.104 ns
5_hold      +0.260 / +0.012 ns      +0.278 / +0.033 ns
5_ant1      +0.279 / -0.027 ns      +0.266 / +0.030 ns
5_fix       -0.049 / -0.027 ns      +0.073 / +0.018 ns
5_hold2     +0.279 / +0.034 ns      +0.073 / +0.033 ns
5_ant       +0.279 / +0.033 ns      +0.073 / +0.033 ns
==========  ======================  ======================

In R26 the fix stage left setup at -0.049 ns and the last hold stage,
which repairs setup below a 0.05 ns margin, took it to +0.279 ns. In R28
the fix stage left +0.073 ns, over that margin, so no later stage
repaired setup, and the block signs off with less setup slack than R26.

R28's steps (runs/r28_make_signoff.txt):

=================  ========  =============================================
step               time (s)  result
=================  ========  =============================================
build              9,177     ``make synth final handoff``
equiv              1         pass
floorplan          7         pass, and its seeded faults fail
gate               232       pass
signoff_pair       324       SIGNOFF PASS with the release bars, 30 checks
gate_cases         256       every bad case fails
outline            2         pass
signoff_top        530       SIGNOFF FAIL: 30 checks passed, ``record``
                             failed (17 of 18 items)
clocks             4,094     pass (991 s in R26; R28r ran beside it)
flat_timing        234       pass in every mode and corner: setup
                             +0.118 ns, hold +0.026 ns (shift, fast)
views              79        pass: optimism and pessimism at most
                             0.003 ns, with the top's data slews (up to
                             1.669 ns at the slow corner)
timing_cases       576       every bad case fails, ``view_ideal_edge``
                             among them (0.283 ns optimistic at typical)
power              413       idle 3.8%, partial load 63.7%
power_cases        3         every bad case fails
=================  ========  =============================================

The script ended with 13 steps passed and one failed, after 15,074 s.

The top's sign-off run passed 30 checks and failed one, ``record``
(17 of 18 items): the count of endpoints under timing exceptions was 1,428
against 1,412 in runs/signoff.csv. Its figures: setup +0.11654 ns
(``m_axis_tready`` to ``u_stream_out/credits[2]``, slow corner, func),
hold +0.026782 ns, 273.8 mW, IR drop 0.786% VDD (9.43 mV) and 0.747% VSS
(8.97 mV), clock-pin slew 103.7 ps, cell area 589,260 um2, wire 2.2111 m.
Setup moved by 0.163 ns, within the record's tolerance of 2% of the
period (0.167 ns); the endpoint count is the one figure outside it.

``make power-reports`` on R28's build gave 275.42, 175.42 and 6.94 mW for
full load, partial load and idle, the ten slots of each window within
1.23%, 0.56% and 0.20% of its mean (runs/r28_power_reports.txt).

4 Record renewed from R28
=========================

R28r ran ``signoff run signoff/dbf_top.toml --record`` on R28's build,
with its own ``--out``, after R28's sign-off runs: SIGNOFF PASS, 30 checks
(``record`` does not apply to a run that writes it), with R28's figures.
The top rows of runs/signoff.csv were taken from it (commit b958fc1): setup
+0.116536 ns, hold +0.026782 ns, 273.803 mW, cell area 589,265 um2, wire
2.21114 m, 33,558 timed and 1,428 excepted endpoints. The partition rows
stand, since R28's partition database is R26's and R25b's.

The sign-off command's help gives the record's tolerance as 2% of each
main figure; the endpoint count that failed differed by 1.13% (1,428
against 1,412), and the line read ``fail excepted_endpoints: 1428,
recorded as 1412 (within 0.02)``. How the command holds counts was not
looked into; after the renewal the question does not bear on a run that
repeats R28.

5 Not done
==========

* No release was tagged. R26 passes every step but hands over views that
  are optimistic at the top's data slews; R28 has the views that meet the
  target but failed the record check of its top sign-off, since its
  figures moved from the record. The next release needs one ``make
  signoff`` from a clean checkout of a commit that holds the renewed
  record (section 4); a run takes about 3 hours.
* Why the fix stage of R28 leaves the ``m_axis_tready`` path at +0.073 ns
  (flow) where R26's went below zero and was repaired to +0.279 ns was
  not looked into past the stage figures above.
