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

The routed top of run R38: the four partitions in the
corners, the spine between them with the two inverse units in their bands
between their beam banks, the ports on the south edge.

![dbf_pair routed](runs/dbf_pair_route.png)

The routed partition of run R32 (unchanged since), macros against the west edge
(`u_wram`, `u_bank1`, `u_bank0`) and the port edge to the east.

## Present design

**The committed flow no longer builds the signed layout.** From commit
1fd591c the flow puts an antenna diode on the net of each SRAM input,
each partition input, each top cell that a partition drives and each
input port, and the top's power rings stand 5 um apart (TM2.bR). These
mend two faults of the signed layout below (R38, made with commit
e98e7fa's flow), listed under Open. No layout of the present flow
(commit 9eb069a) has been made or signed off. Run R41b (commit 493bfbb)
laid out the partition, whose netlist sign-off cannot read since its ECO
and hold stages gave diodes names that begin with a digit (fixed in
03b13b0), and stopped in the top's func hold stage (GRT-0232), after
each stage had added diodes again for the same pins (changed in
9eb069a). The layout, the pictures and every figure below are R38's unless
a row names R41b (runs/r41_antenna_diodes.rst).

Main holds release 1.3's design with the RTL changes listed in
runs/releases.rst, section 4, each with a test of the top's or the
partition's bench that fails on the RTL before it. The partition was
laid out in run R32 from commit 60e2688, and none of its inputs has
changed since. The top was laid out in run R38 from commit 12831be, on a
copy of R36's build folder that holds R32's partition. No ECO script or
metal patch is used. No release tag was set for these changes.

Both levels are signed off. R38s, `THREADS=8 make signoff` in R38's
build at commit 8b2a72d, passed all 14 steps
(runs/r38_make_signoff.txt): SIGNOFF PASS with the release bars for the
partition (30 checks) and for the top (31 checks), and every own check.
Its build step found every layout stage up to date. The top's rows of runs/signoff.csv come from R38e, a
`--record` run of the top's figure checks on the same layout (commit
8b2a72d). The runs are recorded in runs/r38_join_marks.rst, and the
commits after 8b2a72d hold records and documents.

The table below compares release 1.3 (R29) with the design before this
change (R36s) and with the present one (R38s).

| class | release 1.3 (R29) | R36s | R38s |
|---|---|---|---|
| partition setup / hold | +0.248 / +0.050 ns | +0.164 / +0.043 ns | +0.164 / +0.043 ns |
| partition power | 49.0 mW | 48.9 mW | 48.9 mW |
| top setup / hold | +0.117 / +0.027 ns | +0.085 / +0.032 ns | +0.017 / +0.021 ns |
| top power | 273.8 mW | 274.1 mW | 273.6 mW |
| top synthesized cells | 25,304 | 26,084 | 26,144 |
| top clock-pin slew | 103.7 ps | 123.8 ps | 131.1 ps |
| flat timing setup / hold | +0.118 / +0.026 ns | +0.087 / +0.032 ns | +0.018 / +0.020 ns |
| idle / partial-load ratio | 3.8% / 63.7% | 3.7% / 63.7% | 4.1% / 63.8% |
| mutants, top all / control | 28 of 30 / 18 of 20 | 27 of 30 / 19 of 20 | 27 of 30 / 19 of 20 |

## Releases

The releases are listed below. Their notes and the items closed in each
run are in runs/releases.rst.

| release | commit (tag) | release run | record |
|---|---|---|---|
| 1.3 | e78dbd9 (`release-1.3`) | R29, `make signoff` from a clean checkout, 14 of 14 steps, both levels SIGNOFF PASS with the release bars | runs/r29_release13.rst |
| 1.2 | af7f187 (`release-1.2`) | R18, `make signoff` from a clean checkout, 13 of 13 steps, both levels SIGNOFF PASS with the release bars | runs/r18_release.rst |
| 1.1 | 15b2de0 (`release-1.1`) | R17, `make signoff` continued in R16's build, both levels SIGNOFF PASS with the release bars | runs/r16_release.rst |
| 1.0 | 00f94c4 (no tag) | R14, partition signed off, top SIGNOFF FAIL (setup -0.489 ns) | runs/r14_release.rst |

## Targets and results

Sign-off figures are from `signoff run` on the routed databases, with the
release bars, in R38s; the other rows are the own checks of R38s's
`make signoff` on the same databases. Power at full load is over the
bench's sustained frames with the SRAMs counted by access.

| target | limit | measured | run |
|---|---|---|---|
| frame interval, full load | at most 512 cycles | 512 cycles | R38s |
| bench runs | all pass | 12 of 12 runs (17 of 17 items, top); 12 of 12 (15 of 15 items, partition) | R38s |
| mutants caught, all / control | 85% / 70% at a release | partition 26 of 30 / 15 of 20 (86.7% / 75.0%) by the top's bench; top 27 of 30 / 19 of 20 (90.0% / 95.0%). The partition's own bench also catches partition mutants 20, 100, 102 and 107 (run R23, outside a release; the release bars count the top's bench) | R38s |
| coverage, lines / branches | 90% | partition 97.8% / 97.9%; top 98.4% / 98.0% | R38s |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks (`record` 17 of 17) | R38s |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 checks (`record` 18 of 18 against R38e's rows) | R38s |
| setup, slow corner | WNS >= 0 | partition +0.164 ns (`u_fft/read_pipe[3]` to `u_fft/multiplier_sum[16]`); top +0.017 ns (`s_axis_tid[0]` to `u_clock_root/pair_enable[1]`) | R38s |
| hold, every mode and corner | WNS >= 0 | partition +0.043 ns; top +0.021 ns (shift mode, fast corner, `s_axil_wstrb[1]` to `u_regfile/u_axil_slave/write_full`) | R38s |
| DRC, LVS, routing, antennas | clean | clean at both levels, as sign-off reads them | R38s |
| antenna ratio on the top's GDS, a diode counted only from the metal that joins it | 200 (up to 220 may stand) | R38's GDS (commit e98e7fa): five nets into the partitions over, up to 267 on Metal4, as reported for a clean checkout of that commit; no run here measured it. R41b's top before its antenna stages (a probe GDS of `5_eco2`, R41b stopped at the next stage): no gate inside a partition or an SRAM over 220, two at 218.3 (stand); 116 top-cell gates over 220 that check_antennas reads and the later stages are there to mend | R41k |
| TopMetal2 wide-line space (TM2.bR) | 5 um | R38's GDS: 2 markers along the north and south rings (2 um apart), as reported for a clean checkout of commit e98e7fa. R41b's top (probe GDS of `5_eco2`, rings 5 um apart): no marker | R41k |
| a diode beside each pin that check_antennas cannot see | every pin | R41b's partition: 1,042 pins, all with a diode, 317 of them more than 25 um away (worst 148.1 um); R41b's top at `5_eco2`: 2,130 pins, 836 with their nearest diode more than 25 um away (worst 246.9 um). Under the rule of commit 9eb069a both fail (35 and 54 BIST data pins on nets with fewer diodes than pins); no layout of that rule exists | R41d |
| electrical limits | none over | none over at both levels | R38s |
| clock-pin slew | 150 ps at typical | partition 107.0 ps; top 131.1 ps | R38s |
| static IR drop, full load | 0.6% (partition), 1.0% (top) | partition 0.10% VDD (1.17 mV), 0.09% VSS (1.03 mV); top 0.76% VDD (9.16 mV), 0.74% VSS (8.92 mV) | R38s |
| power, full load | | partition 48.9 mW; block 273.6 mW, each partition at 48.9 mW of its own run | R38s |
| flat timing, top with its partitions | WNS >= 0 | passes in every mode and corner: setup +0.018 ns, hold +0.020 ns (shift mode, fast corner); no failing path in any class | R38s (`flat_timing` step) |
| partition views against the partition netlist | optimism at most 0.010 ns, pessimism at most 0.100 ns, each copy at its clock slew and at the slews that the top gives its inputs | at most 0.002 ns optimistic and 0.002 ns pessimistic at every corner (data slews up to 1.477 ns); release 1.2's views were 0.708 ns optimistic at the slow corner at ideal data edges (runs/r18_view_check_b.txt) | R38s (`views` step) |
| die area | 1,042,400 um2 (partition), 6,020,700 um2 (top) | 1,041,061 um2; 6,015,215 um2 (goal check passes) | R38s |
| partition outline | 1.3:1 | die 1,162.08 x 895.86 um (1.306:1 core) | R38s (`outline` step) |
| channels between partitions | at most 25 um | 22.68 um | R38s (`outline` step) |
| partition cells | 32,000 at most | 20,041 after synthesis (top 26,144) | R38s |
| idle standard-cell power | 15% of full load | 4.1% over a window as long as the full load's (42.67 us) | R38s (`power` step; method in runs/r22_power_windows.rst) |
| partial-load power | 65% of full load | 63.8% with SRAMs counted by access, over slots 7 to 16, the partial setting held from frame 3 to frame 17 | R38s (`power` step; method in runs/r22_power_windows.rst) |
| workload power, full / partial / idle | | 275.1 / 175.5 / 7.4 mW (estimates: zero-delay activity, SRAMs by access); the ten slots of each window spread over 1.3%, 0.6% and 0.3% of its mean | `make power-reports` on the databases of R38 (runs/r38_power_reports.txt) |
| scan chains | longest chain sets the shift count | partition 5 of 467 to 468; top 30 of 98 to 468 | R38s (`gate` step) |
| scan shift, reset and BIST on the netlists | pass | every chain shifts, no control output unknown after reset, BIST clean and with 7 planted faults each reported at its macro and word | R38s (`gate` and `gate_cases` steps) |

## Status

Closed: every target of the table above that sign-off reads is met on
the signed layout (R38), and the RTL passes every test of both benches
but the listed misses below. The antenna ratio and TM2.bR rows, which
sign-off does not read, are not met on that layout (Open). The items closed in each earlier run and release are listed in
runs/releases.rst, section 3.

Open:

* `dbf_top:drc:rule/TM2.bR`, 2 markers at (1604.16, 12.24) and
  (1604.16, 1862.64) in the signed layout (R38): the TopMetal2 sides of
  the north and south rings stand 2 um apart against 5 um. The flow's
  rings now stand 5 um apart, and a probe GDS of R41b's top gives no
  marker (R41k), but no layout with them is signed off;
* antenna ratios in the signed layout (R38), with a diode counted only
  from the metal that joins it: `u_pair3/ctl_beam_en[3]` 267 on Metal4,
  `u_pair1/wl_data[47]` 258 on Metal3, `u_pair3/wl_data[57]` 252 on
  Metal3, `u_pair1/bist_addr[3]` 242 on Metal4, `u_pair3/wl_data[45]`
  227 on Metal3, against 200. The flow's diodes are meant to mend them;
  on a probe GDS of R41b's top before its antenna stages no gate inside
  a partition or an SRAM is over 220 (two at 218.3), but no layout with
  the diodes is finished or signed off;
* no layout of commit 9eb069a has been made. R41b (commit 493bfbb) has
  a partition whose netlist sign-off cannot read (`5_eco1_edge_diode_0`
  and the like; names fixed in 03b13b0), so `rtl`, `structure`,
  `crossings`, `equiv`, `power`, `ir` and part of `gatesim` did not run
  on it (R41r; its other 22 checks passed, setup +0.215 ns, hold
  +0.028 ns). Its top stopped at the func hold stage with GRT-0232 after
  each stage had added about 100 diodes again for the south ports; 9eb069a
  adds a diode only where a pin has none of its own, and its func hold
  stage, run as a probe on R41b's input database (R41h), routed with no
  violation; the stages after it have not run with it. `runs/signoff.csv` and the pictures
  are R38's;
* where the rows beside a pin are full, a diode stands far from its pin:
  317 of the partition's 1,042 pins in R41b have theirs more than 25 um
  away, and the top's south ports under the lower beam bank more than
  180 um. The flow keeps such a diode, and the strict antenna run is the
  measure of whether it serves;
* the kit's own TM2.bR check shields a wide line's edge with its own wide
  part, so it never flags two wide lines; `make kit_rules` runs the rule
  without shielding (scripts/tm2_wide_space.drc);

* the top's setup margin is +0.017 ns (R38s, `s_axis_tid[0]` to
  `u_clock_root/pair_enable[1]`), against +0.085 ns in R36s. The path
  is listed in runs/r38_join_marks.rst, section 4.1; no stage was run to
  widen it;
* R38 is not a rebuild from an empty build folder: its build is a copy
  of R36's, with R32's partition, and no clean-checkout `make signoff`
  of the present design has run;
* the partition's stages and every ECO round read the SDC before the
  parasitics, so their port budgets refer to another register than
  sign-off's (the top's shift-mode stage alone reads them first). On the
  input databases of the first ECO rounds of R28 the worst register paths
  do not move, and port-bound paths move by up to 0.057 ns
  (runs/r29_release13.rst, section 5.3). The order is not changed;
* the top's clock leaf nets have no spacing rule, so a signal rerouted
  beside one moves the clock-pin slew (R27). The top has read 103.7 ps
  (R29), 126.6 ps (R32), 123.8 ps (R36s) and 131.1 ps (R38s,
  `u_ifft0/u_engine/wr_addr[4]`) against the 150 ps limit, which was not
  traced;
* a GDS written again from the same database has new dates in its header
  and needs its own sign-off run before the top's `lvs` passes (R25);
* across a change that leaves no enabled pair counted, the block finds
  the source's next instant from the order of every sample. A source that
  leaves out the samples of pairs not set, or sends them out of order, can
  then have its new pair counted one instant late (a change between
  instants with no sample of an unset pair after it) or early (an unset
  pair's tag out of order after the change), without a flag. The
  integration notes (section 4) state it. Rounds 8 and 9 of
  `pair_handover_inside` send unset tags out of order across such a
  change, at stops where the order cannot mislead the block; no test
  runs a case where it does;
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
seeded faults, the kit-rule checks on their small cases, and the early
sign-off run of both levels. Other targets:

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
| `make check_diodes` | every pin of flow/lib/edge_diodes.tcl has its diode on both levels' last databases, with the distances; `make check_diodes_fault` runs it on a seeded fault |
| `make kit_rules` | on the top's GDS: antenna ratios with a diode counted only from the metal that joins it (the kit's deck, changed at run time), and TM2.bR without shielding (over half an hour) |
| `make kit_rules_cases` | the two kit-rule checks on their small good and bad layouts |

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
