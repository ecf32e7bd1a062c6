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

The routed top of run R44: the four partitions in the
corners, the spine between them with the two inverse units in their bands
between their beam banks, the ports on the south edge.

![dbf_pair routed](runs/dbf_pair_route.png)

The routed partition of run R44, macros against the west edge
(`u_wram`, `u_bank1`, `u_bank0`) and the port edge to the east.

## Present design

The layout is run R44's, both levels built from an empty build folder
with the flow of commit b93f00f on the RTL of commit 0ea78ea
(runs/r44_first_sample.rst). It carries:

* the stream input's rule that a pair counts at once only before any
  sample since RUN was set (commit 0ea78ea, interface specification,
  section 4.1), with the top bench's test `pair_join_first`, which fails
  on the RTL before it;
* an antenna diode on the net of each SRAM input, each partition input,
  each top cell that a partition drives and each input port
  (flow/lib/edge_diodes.tcl), and the top's rings 5 um apart (TM2.bR);
* a fix stage and an antenna stage in the partition's flow, after its
  ECO rounds (commit fc64ef2), and a skew stage in the top's flow after
  its last hold stage (commit b93f00f), which gives 18 registers at the
  end of the sample port's paths later clocks (+0.10 to +0.30 ns).

No ECO script or metal patch outside the flow is used. No release tag was
set for these changes.

Main holds release 1.3's design with the RTL changes listed in
runs/releases.rst, section 4, each with a test of the top's or the
partition's bench that fails on the RTL before it.

Both levels are signed off. R44s ran the steps of `make signoff` in
R44's build at commit b93f00f one by one and side by side
(runs/r44_make_signoff.txt): SIGNOFF PASS with the release bars for the
partition (30 checks, `record` 17 of 17 against R44r's rows) and for the
top (31 checks, `record` 18 of 18 against R44e's rows). Of the own
checks, `outline` fails (partition utilization, listed under Open) and
every other step passes. The runs are recorded in
runs/r44_first_sample.rst.

The table below compares release 1.3 (R29) with the layout before this
change (R38s) and with the present one (R44s).

| class | release 1.3 (R29) | R38s | R44s |
|---|---|---|---|
| partition setup / hold | +0.248 / +0.050 ns | +0.164 / +0.043 ns | +0.223 / +0.029 ns |
| partition power | 49.0 mW | 48.9 mW | 48.9 mW |
| top setup / hold | +0.117 / +0.027 ns | +0.017 / +0.021 ns | +0.089 / +0.031 ns |
| top power | 273.8 mW | 273.6 mW | 273.7 mW |
| top synthesized cells | 25,304 | 26,144 | 26,231 |
| top clock-pin slew | 103.7 ps | 131.1 ps | 123.3 ps |
| flat timing setup / hold | +0.118 / +0.026 ns | +0.018 / +0.020 ns | +0.089 / +0.031 ns |
| idle / partial-load ratio | 3.8% / 63.7% | 4.1% / 63.8% | 3.9% / 63.8% |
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
release bars, in R44s; the other rows are the own checks of R44s on
the same databases, unless a row names another run. Power at full load is over the
bench's sustained frames with the SRAMs counted by access.

| target | limit | measured | run |
|---|---|---|---|
| frame interval, full load | at most 512 cycles | 512 cycles | R44s |
| bench runs | all pass | 12 of 12 runs (17 of 17 items, top); 12 of 12 (15 of 15 items, partition) | R44s |
| mutants caught, all / control | 85% / 70% at a release | partition 26 of 30 / 15 of 20 (86.7% / 75.0%) by the top's bench; top 27 of 30 / 19 of 20 (90.0% / 95.0%). The partition's own bench also catches partition mutants 20, 100, 102 and 107 (run R23, outside a release; the release bars count the top's bench) | R44s |
| coverage, lines / branches | 90% | partition 97.8% / 97.9%; top 98.4% / 98.0% | R44s |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks (`record` 17 of 17 against R44r's rows) | R44s |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 checks (`record` 18 of 18 against R44e's rows) | R44s |
| setup, slow corner | WNS >= 0 | partition +0.223 ns (`u_mac/coefficient[9]` to `u_mac/high_q[0][22]`); top +0.089 ns (`u_bist_ctrl/active` to `u_stream_in/s_axis_tready`) | R44s |
| hold, every mode and corner | WNS >= 0 | partition +0.029 ns (removal, `rst_n` to `u_input/tail1_q`, fast corner; hold +0.047 ns); top +0.031 ns (fast corner, `u_beam_sum/fill_addr[7]` to `u_ifft1/u_bank1/u_macro/B_ADDR[7]`) | R44s |
| DRC, LVS, routing, antennas | clean | clean at both levels, as sign-off reads them | R44s |
| antenna ratio on the top's GDS, a diode counted only from the metal that joins it | 200 (up to 220 may stand) | top GDS (partitions and macros inside): no gate over 200. The partition's GDS alone: two gates at 200.5 (stand), none over 220 | R44k |
| TopMetal2 wide-line space (TM2.bR) | 5 um | no marker on the top's GDS (rings 5 um apart) | R44k |
| a diode beside each pin that check_antennas cannot see | a diode within 25 um, or as many diodes on the net as listed pins | met at both levels: partition 1,042 pins (736 with a diode within 25 um, worst 172.9 um); top 2,130 pins (1,302 within 25 um, worst 250.1 um); the check fails on a seeded fault at each level | R44d |
| electrical limits | none over | none over at both levels | R44s |
| clock-pin slew | 150 ps at typical | partition 116.5 ps; top 123.3 ps | R44s |
| static IR drop, full load | 0.6% (partition), 1.0% (top) | partition 0.10% VDD (1.18 mV), 0.09% VSS (1.03 mV); top 0.77% VDD (9.28 mV), 0.75% VSS (8.98 mV) | R44s |
| power, full load | | partition 48.9 mW; block 273.7 mW, each partition at 48.9 mW of its own run | R44s |
| flat timing, top with its partitions | WNS >= 0 | passes in every mode and corner: setup +0.089 ns, hold +0.031 ns (fast corner); no failing path in any class | R44s (`flat_timing` step) |
| partition views against the partition netlist | optimism at most 0.010 ns, pessimism at most 0.100 ns, each copy at its clock slew and at the slews that the top gives its inputs | at most 0.003 ns optimistic and 0.003 ns pessimistic; release 1.2's views were 0.708 ns optimistic at the slow corner at ideal data edges (runs/r18_view_check_b.txt) | R44s (`views` step) |
| die area | 1,042,400 um2 (partition), 6,020,700 um2 (top) | 1,041,061 um2; 6,015,215 um2 (goal check passes) | R44s |
| partition outline | 1.3:1, utilization 56% +-1.5 of the core less macros | die 1,162.08 x 895.86 um (1.306:1 core); utilization 57.7%, over (Open) | R44s (`outline` step, FAIL) |
| channels between partitions | at most 25 um | 22.68 um | R44s (`outline` step) |
| partition cells | 32,000 at most | 20,041 after synthesis (top 26,231) | R44s |
| idle standard-cell power | 15% of full load | 3.9% over a window as long as the full load's (42.67 us) | R44s (`power` step; method in runs/r22_power_windows.rst) |
| partial-load power | 65% of full load | 63.8% with SRAMs counted by access, over slots 7 to 16, the partial setting held from frame 3 to frame 17 | R44s (`power` step; method in runs/r22_power_windows.rst) |
| workload power, full / partial / idle | | 275.1 / 175.5 / 7.4 mW (estimates: zero-delay activity, SRAMs by access); the ten slots of each window spread over 1.3%, 0.6% and 0.3% of its mean | `make power-reports` on the databases of R38 (runs/r38_power_reports.txt) |
| scan chains | longest chain sets the shift count | partition 5 of 467 to 468; top 30 of 98 to 468 | R44s (`gate` step) |
| scan shift, reset and BIST on the netlists | pass | every chain shifts, no control output unknown after reset, BIST clean and with planted faults each reported at its macro and word | R44s (`gate` and `gate_cases` steps) |

## Status

Closed: every target of the table above that sign-off reads is met on
the layout of R44 (R44s, both levels SIGNOFF PASS with the release bars), the antenna ratios on the top's GDS
with a diode counted only from the metal that joins it (no gate over
200) and TM2.bR (no marker) are met on it, and the RTL passes every test
of both benches but the listed misses below. The items closed in each
earlier run and release are listed in runs/releases.rst, section 3.

Open:

* the partition's utilization is 57.7% of its core less the macros
  (386,821 um2 of standard cells), against the specification's 56% with
  a tolerance of 1.5 points: the `outline` step of `make signoff` fails
  on R44. R32's partition, without the diodes, stood at 56.6%
  (379,645 um2); the 1,175 diodes and the fix stage's buffers take the
  rest. The die is fixed at the RTL freeze and was not changed;
* where the rows beside a pin are full, a diode stands far from its pin:
  the nearest diode of 49 of the partition's 1,042 pins stands 100 to
  200 um away (worst 172.9 um), and of 94 of the top's 2,130 pins 100 to
  400 um away (worst 250.1 um). Each such pin is on a net with at least
  as many diodes as listed pins, and the strict antenna run on the top's
  GDS finds no gate over 200, but no rule bounds the distance;
* the kit's own TM2.bR check shields a wide line's edge with its own wide
  part, so it never flags two wide lines; `make kit_rules` runs the rule
  without shielding (scripts/tm2_wide_space.drc);
* the top's setup margin rests on the skew stage: 18 registers at the
  end of the sample port's paths take their clocks 0.10 to 0.30 ns late
  through buffers of their own. Without that stage the same flow ended at
  -0.169 ns (R44, runs/r44_first_sample.rst, section 4.2);
* R44s ran the steps of `make signoff` one by one and side by side, not
  through scripts/signoff.sh, and not from a clean checkout.
  `make power-reports` did not run on R44's databases, so the workload
  power row is R38's;
* the partition's stages and every ECO round read the SDC before the
  parasitics, so their port budgets refer to another register than
  sign-off's (the top's shift-mode stage alone reads them first). On the
  input databases of the first ECO rounds of R28 the worst register paths
  do not move, and port-bound paths move by up to 0.057 ns
  (runs/r29_release13.rst, section 5.3). The order is not changed;
* the top's clock leaf nets have no spacing rule, so a signal rerouted
  beside one moves the clock-pin slew (R27). The top has read 103.7 ps
  (R29), 131.1 ps (R38s) and 123.3 ps (R44s, `u_ifft0/u_bank1/a_rdata[5]`) against the 150 ps
  limit;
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
* mutant survivors of the release counts (R44s): partition 20, 23, 25
  and 30 (all) and 93, 100, 102, 104 and 107 (control), of which 20, 100,
  102 and 107 are caught by the partition's own bench, which the release
  bars do not count; top 0, 3 and 6 (all) and 90 (control). Sign-off set
  aside partition mutant 3 and top mutant 14. Top 0 and partition 104
  read as equivalent at the ports since the pair-input mend; none of the
  others changes a port of the block that the top's bench can see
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
| `make final` | both levels to GDS: the partition through three ECO rounds, a fix stage, an antenna stage and a hold stage, the top through one ECO round, hold stages in shift and func (with electrical and setup repair), two antenna stages, a fix stage, a last hold stage, a shift-mode hold stage and a last antenna stage |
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
