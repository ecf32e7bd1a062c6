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

The routed top (run R09, commit 8e88a8d): the four partitions in the
corners, the spine between them with the two inverse engines and their
eight beam banks, the ports on the south edge.

![dbf_pair routed](runs/dbf_pair_route.png)

The routed partition, macros against the west edge (`u_wram`, `u_bank1`,
`u_bank0`) and the port edge to the east (run R09d, commit 9d44a1a).

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that made it. Sign-off figures are
from `signoff run` on the routed database; flow figures are the flow's own
extraction and are marked so. All implementation runs are at `THREADS=8`.

| target | limit | measured | run, commit |
|---|---|---|---|
| frame interval, full load | at most 512 cycles | 512 cycles | partition sign-off run R09, 9d44a1a |
| bench runs | all pass | 12 of 12 pass (one holds `scan,source_stop`) | sign-off runs R09, both levels |
| mutants caught, all / control (top) | 26 of 30 / 14 of 20 | 28 of 30 / 18 of 20 | top sign-off run R09 |
| coverage, lines / branches (top) | 90% | 98.31% / 97.85% | top sign-off run R09 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | partition sign-off run R09 (partition of 9d44a1a) |
| setup, slow corner, partition | WNS >= 0 | +0.370 ns | partition sign-off run R09 |
| hold, fast corner, partition | WNS >= 0 | +0.055 ns | partition sign-off run R09 |
| DRC, LVS, routing, antennas, partition | clean | clean | partition sign-off run R09 |
| static IR drop, partition | 0.6% (its share of 2%) | 0.020% | partition sign-off run R09 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 16 checks pass; gatesim, rtl, antenna, clocks, electrical fail and slack is open (two more, structure and crossings, pass with the configuration after the run) | top sign-off run R09 (top of 8e88a8d before its ECO rounds) |
| setup and hold, top | WNS >= 0 | slow setup -1.491 ns (func), -6.073 ns (shift); fast hold -0.134 ns (func), -0.166 ns (shift) | top sign-off run R09 |
| flat timing, top with its partitions | WNS >= 0 | func slow setup -0.795 ns, hold -0.508 ns; shift slow setup -4.683 ns | `make flat_timing`, R09 databases |
| DRC, LVS, routing, top | clean | clean (0 DRC, 0 router violations, LVS match) | top sign-off run R09 |
| total power, full load | | top 33.85 mW with each partition at 4.88 mW of its own run | top sign-off run R09 |
| antennas, top | clean | 69 nets over the ratio (repair left to the ECO rounds) | top sign-off run R09 |
| static IR drop, top | 1% (the top's limit) | 0.41% | top sign-off run R09 |
| partition utilization | 56% | 56.1% routed | R07, 8cdd2ce |
| partition outline | 1.3:1 | die 1,157.76 x 895.86 um, core 1,146.24 x 880.74 um | R07, 8cdd2ce |
| top outline | | die 3,199.68 x 1,874.88 um | R08 floorplan, 09943a8 |
| channels between partitions | at most 25 um | 22.68 um | R08 floorplan, 09943a8 |
| partition cells | 32,000 at most | 20,014 | partition sign-off run R09 |
| top cells (own logic) | 32,000 at most | 25,112 | R01, 0ebc301 |
| idle standard-cell power | 15% of full load | 4.5%, final netlists of both levels | `make power-ratios`, R09 netlists |
| partial-load power | 65% of full load | 63.5%, same netlists | `make power-ratios`, R09 netlists |
| scan shift, every chain at 25 MHz | pattern back after the chain length | pass: partition 5 chains of 461 to 464 flops, top 25 chains of 100 to 974, final netlists | `make gate`, R09 netlists |
| four-state reset | no control output unknown | pass, 9 control outputs, final netlists | `make gate`, R09 netlists |
| memory BIST on the netlists | pass clean, right macro and address with a fault | pass, fault in macro 8 word 0b7 found, final netlists | `make gate`, R09 netlists |
| gate-level bench (sign-off gatesim) | every run from every start | partition 24 of 24; top 23 of 24 | sign-off runs R09 |

R09's databases: the partition of commit 9d44a1a after its three ECO rounds;
the top of commit 8e88a8d at the end of its route stage, before its ECO
rounds (section 5 of runs/r09_closure.rst).

## Status

Closed: the specification with its bit-exact arithmetic and cycle schedule,
the reference model and its schedule check, the full RTL of both levels with
all 16 macros, the self-checking testbench (12 runs, mutants and coverage
above the bars, coverage in CI), the constraints of the three modes,
synthesis, and the partition from synthesis to GDS with its LEF abstract and
one timing view per corner. The partition's sign-off run is SIGNOFF PASS
(R09). Both levels are routed at full size and have GDS; the top's detailed
route has no violation. The netlist simulations (scan shift of every chain,
four-state reset, memory BIST with a planted fault) pass on the final
netlists of both levels, and flat timing has run on the routed levels.

**RTL freeze.** The RTL is frozen at commit 538a34d: no file under `rtl/`
has changed since. A later RTL change needs a reason from a report, a
review or a failing test.

Open, each with its figure in `signoff/pending`:

* the top's ECO rounds: the top was signed off at the end of its route
  stage, before its three ECO rounds, so its timing (setup -1.491 ns func,
  -6.073 ns shift at the slow corner, hold -0.166 ns), electrical limits
  (206 slew and 83 load misses, among them the clock gates' test enables
  at 12.9 ns), clock slew (19 pins over 150 ps) and antennas (69 nets) are
  those of the routed database without repair. The first ECO round ran in a
  copy and was stopped before it finished;
* top `gatesim`: `scan,source_stop` fails on the top's final netlist (a
  scan-mode register read returns 0); the synthesized netlist passes. The
  flow joins every inferred clock gate's test enable to `scan_mode`, which
  keeps those gates open in capture too (read in the flow, not rerun);
* top `rtl`: 93 registers of the inverse engine's multiplier and the
  register port unmatched or undecided against the RTL, cause not found;
* flat timing fails on the same pre-ECO top (func slow setup -0.795 ns, hold
  -0.508 ns; shift slow setup -4.683 ns);
* the partition's sign-off power (4.88 mW, the whole run, with the partition
  clock gated off about 77% of it) and the project's netlist power (about
  43 mW in the frame window) are compared in runs/r09_closure.rst but not
  reconciled for the SRAMs;
* `make handoff` has not run to the end, since it rebuilds the top through
  its ECO rounds; the top's own LEF and one Liberty view per corner
  (`flow/dbf_top/abstract.tcl`, one corner a session) were written from the
  R09 route-stage database;
* `tests/unit/top` `tb_frame_seq` fails two checks written for an earlier
  contribution rule (not in CI).

The block is not signed off.

## Use

The project needs these installed tools: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, and the IHP SG13G2
PDK under `$PDK_ROOT` with OpenROAD-flow-scripts' platform files under
`$FLOW_HOME`.

The test command is:

    make ci

It runs the model checks, the power-ratio check on its bad cases, the
sign-off bench, mutants, coverage and design checks on both levels,
synthesis, the partition through placement, the floorplan check with its
seeded faults, and the early sign-off run of both levels. Other targets:

| target | does |
|---|---|
| `make synth` | synthesis of both levels into `build/<level>/synth.v` |
| `make pd THREADS=8` | both levels through placement, partition views, pictures |
| `make final THREADS=8` | both levels to GDS, through three ECO rounds each |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff` |
| `make signoff` | full rebuild, both sign-off runs and every check below (hours) |
| `make bench` | the testbench through the sign-off command at both levels |
| `make bench-faults` | the `source_stop` run on the RTL and on three seeded faults |
| `make gate` | scan shift of every chain, four-state reset and BIST on the final netlists |
| `make gate-cases` | the netlist simulations on their bad cases |
| `make flat_timing` | flat timing of the top with its four partitions, every mode and corner |
| `make clock_report` | tree, gate enables and SRAM clocking of both levels |
| `make outline_report` | outlines, utilization and channels against the specification |
| `make timing_faults` | the bad inputs of the three timing and outline checks |
| `make power-ratios` | netlist bench of the three workloads, power and the two ratios |
| `make power-ratios-faults` | the ratio check on its bad cases |
| `make model-check` | model tests and the schedule check |
| `make unit` | unit testbenches (the `tb_frame_seq` test fails two checks written for an earlier contribution rule) |

`build/` is a scratch folder. Link it to a cache folder before a long run.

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
