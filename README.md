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

The routed top of release 1.0 (release run R14, commit 00f94c4, after its
ECO round and hold stages): the four partitions in the corners, the spine
between them with the two inverse units in their bands between their beam
banks, the ports on the south edge.

![dbf_pair routed](runs/dbf_pair_route.png)

The routed partition, macros against the west edge (`u_wram`, `u_bank1`,
`u_bank0`) and the port edge to the east (release run R14, commit 00f94c4;
the same layout as run R12).

## Release 1.0

Release 1.0 is commit 00f94c4. Its release run R14
(runs/r14_release.rst) is `THREADS=8 make signoff` from a clean checkout:
both levels rebuilt from RTL to GDS and hand-off views (5,452 s), then the
two sign-off runs with the release bars, then the project's own checks. The
script passed `--record` with `--release`, which the sign-off command
refuses, so both sign-off steps stopped at once; the two runs
(`signoff run signoff/LEVEL.toml --release`) were then made by hand on the
same checkout and build, the partition first. The script no longer passes
the flag (commit 7927133).

* The partition is signed off: SIGNOFF PASS with the release bars, 30
  checks.
* The top is not signed off: SIGNOFF FAIL with 24 checks passing. Open are
  setup (-0.489 ns), antennas (58 nets), electrical limits (22 slew and 3
  load pins), clock-pin slew (2 pins at 167.8 ps), two shorts among the
  `scan_out` wires (routing and LVS) and the `record` figures, renewed
  after the run. Each stands in `signoff/pending`.
* Own checks of the run: the equivalence proof, floorplan, netlist bad
  cases, outlines, clock report, timing bad cases, power ratios and their
  bad cases pass; `make gate` fails on the address-complement BIST case
  (scan shift and reset pass), and flat timing fails on the top's own setup
  paths (no path fails across the boundary).
* Hand-off: the build step ran `make handoff` (24 files with a SHA-256
  manifest); the partition's GDS and LEF there have the same hashes as the
  ones that the top's sign-off run read.

The figures below come from that run unless a row says otherwise.

## Targets and results

Sign-off figures are from `signoff run` on the routed database; flow
figures are the flow's own extraction and are marked so. Power at full load
is over the bench's sustained frames with the SRAMs counted by access.

| target | limit | measured | run, commit |
|---|---|---|---|
| frame interval, full load | at most 512 cycles | 512 cycles | release run R14, both levels, 00f94c4 |
| bench runs | all pass | 17 of 17 (top), 15 of 15 (partition) | release run R14 |
| mutants caught, all / control | 85% / 70% at a release | partition 26 of 30 / 16 of 20 (86.7% / 80.0%); top 27 of 30 / 18 of 20 (90% / 90%) | release run R14 |
| coverage, lines / branches | 90% | partition 97.8% / 97.8%; top 98.3% / 97.9% | release run R14 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks | release run R14 |
| setup, slow corner, partition | WNS >= 0 | +0.214 ns | release run R14 |
| hold, fast corner, partition | WNS >= 0 | +0.052 ns | release run R14 |
| DRC, LVS, routing, antennas, partition | clean | clean | release run R14 |
| static IR drop, partition, full load | 0.6% | 0.09% (1.03 mV VDD, 1.03 mV VSS) | release run R14 |
| power, partition, full load | | 49.0 mW | release run R14 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; routing, antenna, LVS, slack, clocks, electrical and record open | release run R14 |
| setup, slow corner, top | WNS >= 0 | -0.489 ns in func (15 endpoints) and bist (4), `s_axis_tid[0]` to `u_stream_in/order_err` through a 1.19 ns hold delay cell at the port | release run R14 |
| setup, top, flow after the release | WNS >= 0 | -0.037 ns in func and bist (one endpoint); the run was SIGNOFF FAIL (antenna, electrical, port skew 0.519 ns, and DRC, LVS and levels not judged in that build) | sign-off run of R14c (the ECO round of commit 7927133), on R14a's route stage |
| hold, top, every mode | WNS >= 0 | met in func, shift and bist at every corner (worst +0.031 ns) | release run R14 |
| DRC, top | clean | clean | release run R14 |
| routing and LVS, top | clean | 2 shorts among the `scan_out` wires beside the hold stage's port delay cells | release run R14 |
| antennas, top | clean | 58 nets over the ratio (70 in R13) | release run R14 |
| electrical limits, top | none over | 22 slew pins (worst on the `scan_mode` net, 3.427 ns against 2.507 ns) and 3 load pins at the slow corner | release run R14 |
| clock-pin slew, top | 150 ps at typical | 167.8 ps on 2 pins | release run R14 |
| total power, full load | | 274.7 mW, each partition at 49.0 mW of its own run | release run R14 |
| static IR drop, top, full load | 1.0% | 0.78% VDD (9.31 mV), 0.75% VSS (8.99 mV) | release run R14 |
| flat timing, top with its partitions | WNS >= 0 | func and bist slow setup -0.489 ns (the top's own paths); no failing path across the boundary; hold met in every mode and corner | release run R14 (`make flat_timing`) |
| die area | 1,042,400 um2 (partition), 6,020,700 um2 (top) | 1,042,351 um2; 6,020,600 um2 (goal check passes) | release run R14 |
| partition outline | 1.3:1 | die 1,163.52 x 895.86 um (1.308:1 core) | release run R14 (`make outline_report`) |
| channels between partitions | at most 25 um | 22.68 um | release run R14 (`make outline_report`) |
| partition cells | 32,000 at most | 20,023 after synthesis (top 25,287) | release run R14 |
| idle standard-cell power | 15% of full load | 4.1% | release run R14 (`make power-ratios`) |
| partial-load power | 65% of full load | 63.9% with SRAMs counted by access, over slot 7 | release run R14 (`make power-ratios`) |
| workload power, full / partial / idle | | 276.3 / 176.6 / 7.5 mW (estimates: zero-delay activity, SRAMs by access) | `make power-reports` on the release databases (runs/r14_power_reports.txt) |
| scan chains | longest chain sets the shift count | partition 5 of 467 to 468; top 30 of 98 to 468 | release run R14 (`make gate`) |
| scan shift, reset and BIST on the netlists | pass | scan shift of every chain and the four-state reset pass; BIST misses the address-complement write fault, so `make gate` fails | release run R14 (`make gate`) |

## Status

Closed in R14 (runs/r14_release.rst): the stream input's port paths, whose
next state is now computed from registers for both outcomes of a sample
(-0.547 ns after the tree stage that R12 made and R13 used, +0.023 ns in R14a), proven equal to the
frozen RTL; the scan ports' func budget, so that flat timing has no failing
path across the boundary; fewer antenna nets (58, from 70) with diodes only
on the ECO round's global route; hold at output ports in the hold stages;
the partition signed off with the release bars from a clean rebuild.

**RTL.** The RTL was frozen at commit 538a34d and changed three times since,
each with its reason: the two registers that only ever loaded a constant,
which the sign-off `rtl` check could not compare (e98b931); the scan port
count, so that no top chain is longer than a partition's (1d61327); and the
stream input's next-state logic, computed from registers for both outcomes
of a sample so that the sample port only selects, since the port's 3.3 ns
budget left 20 gates too few (setup -0.520 ns in the top's sign-off run
R13; changed in commit 5b78453). `make equiv` proves the restructured module equal to
the frozen one, register by register, and fails on its bad case.

**After the release** (commit 7927133, flow only, not yet through
`make signoff`): the top's ECO round leaves hold to the hold stages, whose
delay cells sit at the endpoints; a port's hold delay cell sits beside its
driver, and what the hold stage's router leaves is routed again. On R14a's
route stage the ECO round and hold stages then read setup -0.037 ns and
hold met in func (flow extraction, R14c, whose hold stages still put port cells at the ports), and the sign-off run on that
database gave the same setup figure with 58 antenna nets and no short; the hold stages
run again on the release's ECO round with the new port placement routed to
0 violations (R14d). A later commit lifts the `scan_mode` constant while the
ECO round's `repair_design` runs, so that the net gets a buffer tree; its
round (R14e, flow extraction) has no `scan_mode` pin over the slew limit,
and read setup -0.250 ns in `u_ifft0`'s multiplier, where R14c read +0.096
ns on the same endpoint.

Open, each with its figure in `signoff/pending`:

* the top is SIGNOFF FAIL in the release run: setup -0.489 ns on the sample
  port's tag through the ECO round's hold delay cell (the flow after the
  release removes that repair); 58 antenna nets; the `scan_mode` net, which
  repair leaves under case analysis, at 3.4 ns of slew on one x8 buffer,
  and 21 other slew and 3 load pins; two clock pins at 167.8 ps; two shorts
  among the `scan_out` wires;
* flat timing fails on the top's own setup paths (-0.489 ns);
* the partition views are optimistic against the partition's netlist by up
  to 0.80 ns at the slow corner (R13 figure), chiefly because the top's x1
  clock gates drive each partition clock pin with up to 1.76 ns of slew
  (doc/integration.rst, section 11), so `make view_check` fails; it is not
  part of `make signoff` and was not run on the release;
* the memory BIST misses a write that fails after a write to the address
  complement, since element 6 finishes each word before it steps to the
  complement (kept as a failing case in `make gate`); the BIST also passes
  when a partition's macros are never accessed, which the netlist bench
  catches by counting operations;
* over the bench's own partial window partial load read 75.6% (R11
  netlists); the ratio is taken over slot 7, in which every stage works on
  partial frames;
* mutant survivors: in the release run partition 4 of 30 and 4 of 20, top
  3 of 30 (3, 6, 14) and 2 of 20 (90, 109); the top's draw changed with the
  stream input's RTL, and the new survivors have no better test yet;
* the hand-off SDCs source the sign-off tool's port-budget script, so an
  integrator without it has no resolved budgets.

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
| `make final` | both levels to GDS: the partition through three ECO rounds and a hold stage, the top through one ECO round and hold stages in shift and func |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff` |
| `make signoff` | full rebuild, both sign-off runs with the release bars (`--release`) and every check below (hours) |
| `make bench` | the testbench through the sign-off command at both levels |
| `make bench-faults` | the `source_stop` run on the RTL and on three seeded faults |
| `make gate` | scan shift of every chain, four-state reset and BIST on the final netlists |
| `make gate-cases` | the netlist simulations on their bad cases |
| `make flat_timing` | flat timing of the top with its four partitions, every mode and corner |
| `make clock_report` | tree, gate enables and SRAM clocking of both levels |
| `make outline_report` | outlines, utilization and channels against the specification |
| `make timing_faults` | the bad inputs of the three timing and outline checks |
| `make power-ratios` | netlist bench of the three workloads, power and the two ratios |
| `make power-reports` | the same, with each workload's power split by level and part |
| `make view_check` | the partition's timing views against its netlist at each corner |
| `make dbf_top_congestion` | global-route demand map of the top and the nets over each bank |
| `make power-ratios-faults` | the ratio check on its bad cases |
| `make model-check` | model tests and the schedule check |
| `make unit` | unit testbenches |
| `make equiv` | the restructured stream input proven equal to its frozen RTL, and its bad case |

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
