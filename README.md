# mazurka-dbf

mazurka-dbf is the frequency-domain digital beamformer block of a payload
processor, one block per sub-band, in IHP SG13G2 at 120 MHz. It takes eight
antenna elements at 7.5 MS/s complex, transforms 64-point overlap-save
frames, weights and sums them bin by bin, and returns four beams to the time
domain, one frame every 512 cycles. It is hardened in two levels: four
element-pair partitions (`dbf_pair`) under a top (`dbf_top`) that holds the
stream ports, the beam sum, two inverse transform engines, the AXI4-Lite
register file, the weight reload, the memory BIST controller and the clock
root. The block has 16 SRAM macros.

![dbf_top routed](runs/dbf_top_route.png)

The routed top of run R36: the four partitions in the
corners, the spine between them with the two inverse units in their bands
between their beam banks, the ports on the south edge.

![dbf_pair routed](runs/dbf_pair_route.png)

The routed partition of run R32 (unchanged since), macros against the west edge
(`u_wram`, `u_bank1`, `u_bank0`) and the port edge to the east.

## Present design

Main holds release 1.3's design with the RTL changes listed under Status,
each with a test of the top's or the partition's bench that fails on the
RTL before it. The partition was laid out in run R32 from commit 60e2688,
and none of its inputs has changed since. The top was laid out again in
run R35 from commit cc28623 on a copy of R32's partition, and its last
stages again in run R36 (commit d109add). No release tag was set for
these changes.

Both levels are signed off. R36s, `THREADS=8 make signoff` in R36's
build at commit 0f7a64f, passed all 14 steps (runs/r36_make_signoff.txt):
SIGNOFF PASS with the release bars for the partition (30 checks) and for
the top (31 checks), and every own check. R36s did not start from an
empty build: the build step found every stage up to date, with the
partition from R32s's folder and the top from R35's stages up to the
second antenna stage and R36's after it. R37, `THREADS=8 make signoff`
from a clean clone of commit 0f7a64f with `build` linked to an empty
folder, built both levels from the committed files in 13,820 s, and its
databases and netlists are R36's byte for byte (of the 42 hand-off
files only the GDS and SPEF files, whose headers carry dates, differ;
runs/r37_handoff_manifest.txt). R37's sign-off runs passed with the release bars at both levels with
R36s's figures; R37 was stopped after them, so its other own checks did
not run (their results on the same databases are R36s's). The runs are recorded in
runs/r36_instant_marks.rst. The commits after 0f7a64f hold records and
documents, the top's rows of runs/signoff.csv, renewed from R36 by run
R36t (`signoff run signoff/dbf_top.toml --record` on R36's build,
SIGNOFF PASS, 30 checks), and a mend of the own clock report (commit
2f68209), which R36s ran in its old form; the new form and its bad cases
pass on R36's databases (`make clock_report`,
`make -f scripts/timing.mk clock_report_fault`).

The table below compares release 1.3 (R29) with the design before these
changes (R32 and R32s) and with the present one (R36s).

| class | release 1.3 (R29) | R32, R32s | R36s |
|---|---|---|---|
| partition setup / hold | +0.248 / +0.050 ns | +0.164 / +0.043 ns | +0.164 / +0.043 ns |
| partition power | 49.0 mW | 48.9 mW | 48.9 mW |
| top setup / hold | +0.117 / +0.027 ns | +0.193 / +0.027 ns | +0.085 / +0.032 ns |
| top power | 273.8 mW | 273.6 mW | 274.1 mW |
| top synthesized cells | 25,304 | 25,955 | 26,084 |
| flat timing | passes | passes | passes |
| workload power full / partial / idle | 275.4 / 175.4 / 6.9 mW | 275.2 / 175.1 / 6.9 mW | 275.6 / 175.6 / 6.8 mW (`make power-reports` on R36's databases) |
| mutants, top all / control | 28 of 30 / 18 of 20 | 27 of 30 / 19 of 20 | 27 of 30 / 19 of 20 |

## Release 1.3

Release 1.3 is commit e78dbd9 (tag `release-1.3`). Both levels are signed
off: SIGNOFF PASS with the release bars for the partition (30 checks) and
for the top (31 checks), and every own check of `make signoff` passes,
`view_check` among them.

The release run is R29 (runs/r29_release13.rst): `THREADS=8 make signoff`
from a clean clone of commit e78dbd9, with `build` linked to an empty
folder. The script ran every step itself and passed all 14 (build 9,377 s, 15,437 s in all;
runs/r29_make_signoff.txt). The build step's `make handoff` wrote 42
files with a SHA-256 manifest (runs/r29_handoff_manifest.txt). Its
databases repeat those of run R28 (commit 85e7eec, the same flow) byte for byte (both `final.odb` files; in the manifest only the GDS files, whose headers carry dates, and the SPEF files differ).
The commits from e78dbd9 to f039328 hold records and documents only.

Release 1.3 differs from release 1.2 in these points of the flow
(runs/r21_release.rst, runs/r23_views.rst, runs/r25_top_routes.rst and
runs/r27_view_data_slew.rst); the RTL is release 1.2's:

* a `sg13g2_buf_16` beside each partition's root gate drives the
  partition's `clk` pin, put in before the top's tree;
* the top's fix stage buffers slow logic gates on setup paths, and a last
  hold stage follows it;
* the hold stages and the ECO rounds route again the nets of pins that
  setup repair swapped (six instances and twelve nets in the partition's
  first round);
* the partition's timing views are measured from the partition's own
  timing (`flow/lib/timing_view.tcl`): the corner's sign-off extraction,
  the SDC's derates, the port wires, late and early clock-to-output arcs,
  every figure a table over the clock slew at `clk`, and each input
  margin a table over the data slew at the pin as well.
  `make view_check` is a step of `make signoff`, and times each partition
  copy with the slews that the top gives its inputs;
* the power ratios are taken over sustained windows (partial load over
  ten slots with its setting held from four frames before, idle over as
  many cycles as full load);
* the hold and antenna stages give the nets of a router violation new
  guides before routing them again;
* the top's repair stages put a routing obstruction beside each TopMetal1
  strap for their incremental global routes (`flow/lib/strap_halo.tcl`),
  since the global router took the track next to a strap, which the
  spacing rule bars, as free;
* a shift-mode hold stage (`5_shift`) follows the last func hold stage,
  and reads the SDC after the parasitics, so that the port budgets'
  reference register is picked as sign-off picks it.

Release 1.3 against release 1.2 (R18), from the release runs:

| class | release 1.2 (R18) | release 1.3 (R29) |
|---|---|---|
| views, worst optimism slow / typ / fast | 0.708 / 0.355 / 0.199 ns (check with ideal data edges, runs/r18_view_check_b.txt) | 0.003 / 0.002 / 0.003 ns at the top's data slews (pessimism at most 0.003 ns); `view_check` is a step of `make signoff` |
| partition setup / hold | +0.214 / +0.052 ns | +0.248 / +0.050 ns |
| partition power, IR drop | 49.0 mW, 0.09% | 49.0 mW, 0.09% |
| top setup / hold | +0.358 / +0.002 ns | +0.117 / +0.027 ns |
| top power, IR drop VDD / VSS | 274.7 mW, 0.77% / 0.75% | 273.8 mW, 0.79% / 0.75% |
| flat timing setup / hold | +0.214 / +0.002 ns | +0.118 / +0.026 ns |
| idle / partial-load ratio | 4.3% / 63.9% (partial over slot 7 alone) | 3.8% / 63.7% (partial over slots 7 to 16 with its setting held from frame 3, idle over as long a window) |
| workload power full / partial / idle | 276.3 / 176.5 / 7.9 mW | 275.4 / 175.4 / 6.9 mW (runs/r29_power_reports.txt) |

## Release 1.2

Release 1.2 is commit af7f187 (tag `release-1.2`). Both levels are signed
off: SIGNOFF PASS with the release bars for the partition (30 checks) and
for the top (31 checks), and every own check of `make signoff` passes.

The release run is R18 (runs/r18_release.rst): `THREADS=8 make signoff`
from a clean clone of commit af7f187, with `build` linked to an empty
folder. The script ran every step itself and passed all 13 (build 8,613 s,
11,312 s in all; runs/r18_make_signoff.txt). The build step's `make
handoff` wrote 42 files with a SHA-256 manifest, among them each mode's SDC
resolved at each corner. The `record` check passed against the record of
release 1.1, and R18's figures and databases repeat R17's (the partition's
database byte for byte; the hand-off netlists, views and SDCs by SHA-256).
The commits from af7f187 to af94ce5 hold records and documents only.

Release 1.1 is commit 15b2de0 (tag `release-1.1`, release run R17,
runs/r16_release.rst, sections 5 and 6). R17 was `make signoff` continued in
the build of release run R16 at a later commit, with the top's sign-off run
made again after the record renewal, so it was not one run from a clean
checkout; R18 is.

Release 1.0 is commit 00f94c4 (release run R14, runs/r14_release.rst): the
partition signed off, the top SIGNOFF FAIL with setup -0.489 ns, 58 antenna
nets, 22 slew pins, 2 shorts and a BIST that missed the address-complement
write fault.

The figures below are those of run R36s, the present design, unless a
row says otherwise. Release 1.3's are in runs/r29_release13.rst.

## Targets and results

Sign-off figures are from `signoff run` on the routed databases, with the
release bars, in R36s; the other rows are the own checks of R36s's
`make signoff` on the same databases. Power at full load is over the
bench's sustained frames with the SRAMs counted by access.

| target | limit | measured | run |
|---|---|---|---|
| frame interval, full load | at most 512 cycles | 512 cycles | R36s |
| bench runs | all pass | 12 of 12 runs (17 of 17 items, top); 12 of 12 (15 of 15 items, partition) | R36s |
| mutants caught, all / control | 85% / 70% at a release | partition 26 of 30 / 15 of 20 (86.7% / 75.0%) by the top's bench; top 27 of 30 / 19 of 20 (90.0% / 95.0%). The partition's own bench also catches partition mutants 20, 100, 102 and 107 (run R23, outside a release; the release bars count the top's bench) | R36s |
| coverage, lines / branches | 90% | partition 97.8% / 97.9%; top 98.4% / 98.0% | R36s |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks (`record` 17 of 17) | R36s |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 checks (`record` 18 of 18 against R32r's rows with R36e's exception counts; the rows are R36t's since) | R36s |
| setup, slow corner | WNS >= 0 | partition +0.164 ns (`u_fft/read_pipe[3]` to `u_fft/multiplier_sum[16]`); top +0.085 ns (`s_axis_tid[1]` to `u_clock_root/pair_enable[1]`) | R36s |
| hold, every mode and corner | WNS >= 0 | partition +0.043 ns; top +0.032 ns (every mode, fast corner, `u_ifft0/u_engine/wr_addr[2]` to `u_ifft0/u_engine/busy`) | R36s |
| DRC, LVS, routing, antennas | clean | clean at both levels | R36s |
| electrical limits | none over | none over at both levels | R36s |
| clock-pin slew | 150 ps at typical | partition 107.0 ps; top 123.8 ps | R36s |
| static IR drop, full load | 0.6% (partition), 1.0% (top) | partition 0.10% VDD (1.17 mV), 0.09% VSS (1.03 mV); top 0.77% VDD (9.24 mV), 0.74% VSS (8.93 mV) | R36s |
| power, full load | | partition 48.9 mW; block 274.1 mW, each partition at 48.9 mW of its own run | R36s |
| flat timing, top with its partitions | WNS >= 0 | passes in every mode and corner: setup +0.087 ns, hold +0.032 ns (fast corner); no failing path in any class | R36s (`flat_timing` step) |
| partition views against the partition netlist | optimism at most 0.010 ns, pessimism at most 0.100 ns, each copy at its clock slew and at the slews that the top gives its inputs | at most 0.003 ns optimistic and 0.002 ns pessimistic at every corner (data slews up to 1.608 ns); release 1.2's views were 0.708 ns optimistic at the slow corner at ideal data edges (runs/r18_view_check_b.txt) | R36s (`views` step) |
| die area | 1,042,400 um2 (partition), 6,020,700 um2 (top) | 1,041,061 um2; 6,015,215 um2 (goal check passes) | R36s |
| partition outline | 1.3:1 | die 1,162.08 x 895.86 um (1.306:1 core) | R36s (`outline` step) |
| channels between partitions | at most 25 um | 22.68 um | R36s (`outline` step) |
| partition cells | 32,000 at most | 20,041 after synthesis (top 26,084) | R36s |
| idle standard-cell power | 15% of full load | 3.7% over a window as long as the full load's (42.67 us) | R36s (`power` step; method in runs/r22_power_windows.rst) |
| partial-load power | 65% of full load | 63.7% with SRAMs counted by access, over slots 7 to 16, the partial setting held from frame 3 to frame 17 | R36s (`power` step; method in runs/r22_power_windows.rst) |
| workload power, full / partial / idle | | 275.6 / 175.6 / 6.8 mW (estimates: zero-delay activity, SRAMs by access); the ten slots of each window spread over 1.3%, 0.6% and 0.2% of its mean | `make power-reports` on the databases of R36 (runs/r36_power_reports.txt) |
| scan chains | longest chain sets the shift count | partition 5 of 467 to 468; top 30 of 98 to 468 | R36s (`gate` step) |
| scan shift, reset and BIST on the netlists | pass | every chain shifts, no control output unknown after reset, BIST clean and with 7 planted faults each reported at its macro and word | R36s (`gate` and `gate_cases` steps) |

## Status

Closed after release 1.3, in runs R33 to R36s (runs/r36_instant_marks.rst):

* a pair added by a start or a PAIR_EN write counts from the source's
  next instant, which the stream input finds only from samples of pairs
  set in CTRL.PAIR_EN, wherever a tag of a pair that is not set comes in
  an instant; the sample of the highest set element ends an instant,
  unless its pair stays set and a higher pair is set (interface
  specification 4.1; tests `pair_join_stray`, `pair_return_stray`,
  `pair_handover_inside`). Both levels of this RTL are signed off with
  the release bars, with every own check of `make signoff` passing
  (R36s);
* the top's fix stage buffers only the clock pins over its slew limit, at
  their own centre; the top's clock-pin slew is 123.8 ps (R36s);
* the top's setup margin, +0.085 ns in R36s against +0.193 ns in R32s:
  the worst path now runs from `s_axis_tid[1]` through the stream input's
  instant-mark logic to `u_clock_root/pair_enable[1]`, a path that had
  +0.513 ns in R32s (runs/r36_instant_marks.rst, section 4.4);
* the time of the `clocks` step (2,459 s in R36s): each top session spent
  it in one regular expression over the partition view, which also failed
  to read the view's clock-tree arc, so the partition rows of the report
  were blank. The report now reads the arc as a table over the clk slew
  and fails on a view without it (bad case `clock_no_tree_arc`);
  `make clock_report` on R36's databases took 17 s
  (runs/r36_instant_marks.rst, section 4.5);
* interface specification 5.6 leaves ABORTED free only when `rst_n` ends
  a run while `axil_rst_n` holds the register port in reset.

Closed after release 1.3, in runs R30 to R32s (runs/r32_sample_path.rst):

* five RTL faults of the sample path and BIST status, each with a test
  that fails on release 1.3's RTL (runs/r32_sample_path.rst, section 2.1),
  and the bank port-sharing assertions;
* the layout of both levels from the mended RTL, signed off with the
  release bars (R32s), with the stream input's sample-port paths off the
  top's worst list;
* the bist mode's reference register for the port budgets, which R32's
  layout had put behind a clock that the BIST case analysis stops;
* `make signoff` runs the clock report in a track of its own (4,069 s of
  R32's 8,247 s);
* top mutants 110, 111 (new tests) and 11 (the instant-gap check and the
  stray tags of partial_load).

Closed in release 1.3, in run R29 (runs/r29_release13.rst):

* main's flow released from a clean checkout: R29 (commit e78dbd9)
  passed all 14 steps of `make signoff`, both levels SIGNOFF PASS with
  the release bars, with R28's databases byte for byte;
* the rise of the count of endpoints under timing exceptions (1,412 in
  R26, 1,428 in R28): the input pins of antenna diodes on the `rst_n`
  net, which the antenna stages placed where each run's routes needed
  them, are path ends of the reset exceptions; no exception or timed
  path changed;
* why R28's top differs from R26's: the route stage's inputs are the same
  but for the partition views, and its first global route already
  differs; the later repairs follow from it (why the views reach the
  global route stays open, below);
* R28's long `clocks` step (4,094 s against R26's 991 s, with a sign-off
  run beside it): R29's took 4,057 s alone, so it is not the load; the
  step has been this slow since the top times the partitions through the
  views over the data slew (where it spends the time was not looked into).

Closed in release 1.3, in runs R26 to R28 (runs/r26_clean_runs.rst,
runs/r27_view_data_slew.rst):

* the partition views' input margins at an ideal data edge: found
  optimistic by up to 0.513 ns (slow corner, `scan_in` setup) at the
  slews that the top's drivers give the partition inputs, which the old
  `view_check` could not see. The margins are now tables over the data
  slew too, `view_check` applies each copy's input slews, and R28's top,
  built against the new views, reads at most 0.003 ns either way; a new
  bad case (`view_ideal_edge`) fails as it should;
* main's flow from a clean checkout: R26 (commit a07b392) passed all 14
  steps of `make signoff` with R25b's databases byte for byte, but its
  views missed their target; R28 (commit 85e7eec) passed every step but
  the top's `record` check, whose rows were renewed from its build
  (commit b958fc1);
* the cause of the top's clock-pin slew rise (98.0 to 102.6 ps in R25b,
  103.7 ps in R28, limit 150 ps): not a longer route of the leaf net, as
  R25's record had it, but 0.0117 pF of coupling to `bist_addr[6]`, which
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
  passing in every mode and corner and `make view_check` passing.

Closed in release 1.3, in run R23 (runs/r23_views.rst,
runs/r23_mutants.rst):

* the partition views, measured now from the partition's own timing:
  against the partition netlist at each copy's clock slew they are at most
  0.002 ns optimistic and 0.001 ns pessimistic at every corner (0.486 ns
  optimistic before). The missing derates (0.201 ns) and the nominal
  extraction (0.176 ns) gave most of the old optimism, the clock slew
  0.102 ns and the port wires 0.011 ns. `make view_check` is a step of
  `make signoff`, and fails past 0.100 ns of pessimism too;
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

* the partition clock pins' slew, by an `sg13g2_buf_16` at each pin put in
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

* one `make signoff` from a clean checkout gives SIGNOFF PASS at both
  levels with the release bars, and every own check of the script passes
  in the same run (release run R18);
* a stage that routes nothing (an antenna stage after a clean one) carries
  its input stage's router report instead of an empty one
  (`flow/lib/hold_eco.tcl`); R16's second antenna stage had written an
  empty report over the first one's Metal5 short.

**After the release.** `make view_check` times the partition netlist
without the partition SDC's input drivers (commit b7ba822), since the top
times its own driver into each view pin's capacitance. The check itself
was not part of `make signoff` then (it is since commit caefbb1); its bad
cases were (the `timing_cases` step), and
they still fail as they should when run on R18's build after the change
(runs/r18_view_check_b.txt). No sign-off figure of release 1.2 depends on
it.

Closed in release 1.1 (runs/r16_release.rst):

* both levels signed off with the release bars, and every own check of
  `make signoff` passing on the same build (release run R17);
* the memory BIST's address-complement write fault, found by a new element 7
  (`w0 r0` in address-complement order over the 1 that element 6 leaves),
  in the bench, the unit bench and `make gate`; a run is 13,840 cycles;
* the top's antennas, by a diode beside each pin over the ratio routed in a
  session of its own (58 nets in release 1.0, none now);
* the `scan_mode` slew, by a tree built behind its port buffer;
* the electrical limits that the ECO round's full reroute moved, repaired
  in the hold stages and the fix stage on the last routes;
* the `scan_out` shorts, with the hold stage's port delay cells beside their
  drivers;
* the top's setup: at the sample port (-0.489 ns in release 1.0) with hold
  left to the hold stages, and behind `m_axis_tready` with its input buffer
  beside its pin (+0.358 ns now);
* flat timing, which passes in every mode and corner;
* the hand-off SDCs, now also resolved per mode and corner, so that an
  integrator needs no script of the sign-off tool.

**RTL.** The RTL was frozen at commit 538a34d and changed six times since,
each with its reason: the two registers that only ever loaded a constant,
which the sign-off `rtl` check could not compare (e98b931); the scan port
count, so that no top chain is longer than a partition's (1d61327); the
stream input's next-state logic (5b78453); the BIST's element 7, for the
write fault at the address-complement step that `make gate` failed on
(a6e007f); the sample path and BIST status mends (a8d1a41, a0d27cf,
60e2688); and the stream input's instant marks (9f278e4, 1b1bfc8,
cc28623). `make equiv` proves the stream input equal to its plain form.

Open:

* R37, the `make signoff` from an empty build, was stopped after its
  sign-off runs: `gate_cases`, `outline`, `flat_timing`, `views`,
  `timing_cases`, `power`, `power_cases` and the clock report did not run
  in it. No `make signoff` has run with the mended clock report;
* the partition's stages and every ECO round read the SDC before the
  parasitics, so their port budgets refer to another register than
  sign-off's (the top's shift-mode stage alone reads them first). On the
  input databases of the first ECO rounds of R28 the worst register paths
  do not move, and port-bound paths move by up to 0.057 ns
  (runs/r29_release13.rst, section 5.3). The order is not changed;
* the top's clock leaf nets have no spacing rule, so a signal rerouted
  beside one moves the clock-pin slew (R27); R32's top reads 126.6 ps
  against 103.7 ps in R29 and 123.8 ps in R36s (limit 150 ps), which was
  not traced;
* a GDS written again from the same database has new dates in its header
  and needs its own sign-off run before the top's `lvs` passes (R25);
* a hand-over written after the sample of the old pair's last element and
  before the new pair's elements of the same instant cannot be told from
  one between instants by the samples of set pairs. The block then counts
  the new pair's samples of that instant as the next instant, one instant
  early, without a flag; the integration notes (section 4) ask the source
  to send the new pair only from its next instant in that case. Rounds of
  `pair_handover_inside` run this case and expect that outcome;
* with the take-over of orphaned element-2p entries the partition's queue
  flush on a returning pair changes nothing at the ports, so partition
  mutant 104 (`enable_q` stuck at 1) and the seeded fault
  `pair_enable_stuck` of `make bench-faults` are no longer caught; the
  latter stays in as a listed miss (reasoned, not proven);
* mutant survivors of the release counts: partition 20, 23, 25 and 30
  (all) and 93, 100, 102, 104 and 107 (control), of which 20, 100, 102 and
  107 are caught by the partition's own bench, which the release bars do
  not count; top 0, 3 and 6 (all) and 90 (control). Top 0 and partition
  104 read as equivalent at the ports since the pair-input mend; none of
  the others changes a port of the block that the top's bench can see
  (runs/r32_sample_path.rst, section 4, runs/r16_release.rst, section 4,
  and runs/r23_mutants.rst).

`signoff/pending` holds no row: no `tool:` item stands, and the locked
limits are unchanged.

## Use

The project needs these installed tools: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, and the IHP SG13G2
PDK under `$PDK_ROOT` with OpenROAD-flow-scripts' platform files under
`$FLOW_HOME`.

The test command is:

    make ci

It runs the model checks, the unit tests, the stream input's equivalence proof, the power-ratio check on its bad cases, the
sign-off bench, mutants, coverage and design checks on both levels,
synthesis, the partition through placement, the floorplan check with its
seeded faults, and the early sign-off run of both levels. Other targets:

| target | does |
|---|---|
| `make synth` | synthesis of both levels into `build/<level>/synth.v` |
| `make pd` | both levels through placement, partition views, pictures |
| `make final` | both levels to GDS: the partition through three ECO rounds and a hold stage, the top through one ECO round, hold stages in shift and func (with electrical and setup repair), two antenna stages, a fix stage, a last hold stage, a shift-mode hold stage and a last antenna stage |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and resolved per mode and corner, in `build/handoff` |
| `make signoff` | full rebuild, then both sign-off runs with the release bars (`--release`) beside every check below (hours) |
| `make bench` | the testbench through the sign-off command at both levels |
| `make bench-faults` | the `source_stop` run on the RTL and on five seeded faults, two of them caught only by the port-sharing assertions |
| `make gate` | scan shift of every chain, four-state reset and BIST on the final netlists |
| `make gate-cases` | the netlist simulations on their bad cases |
| `make flat_timing` | flat timing of the top with its four partitions, every mode and corner |
| `make clock_report` | tree, gate enables and SRAM clocking of both levels |
| `make outline_report` | outlines, utilization and channels against the specification |
| `make timing_faults` | the bad inputs of the three timing and outline checks |
| `make power-ratios` | netlist bench of the three workloads, power and the two ratios |
| `make power-reports` | the same, with each workload's power split by level and part and slot by slot |
| `make view_check` | the partition's timing views against its netlist at each corner |
| `make dbf_top_congestion` | global-route demand map of the top and the nets over each bank |
| `make power-ratios-faults` | the ratio check on its bad cases |
| `make model-check` | model tests and the schedule check |
| `make unit` | unit testbenches |
| `make equiv` | the restructured stream input proven equal to its plain form, and its bad case |

`build/` is a scratch folder. Link it to a cache folder before a long run.
The release runs of `make signoff` compare their figures with
`runs/signoff.csv` (the `record` check) and cannot write it: after a change
that moves them, renew the file in a sign-off run of its own
(`signoff run signoff/LEVEL.toml --record`) and commit it before the release.

## Contents

| path | contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file (`common`, `pair`, `top`) |
| `tb/` | top-level testbench and its reference model |
| `model/` | bit-exact Python model, schedule check, case generator |
| `tests/` | unit testbenches, generated cases, floorplan faults |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis and the physical flow, driven by `flow/pd.mk` |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | run table, run records and layout pictures |
