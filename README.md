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

![dbf_pair routed](runs/dbf_pair_route.png)

The routed partition, macros against the west edge (`u_wram`, `u_bank1`,
`u_bank0`) and the port edge to the east (run R07, commit 8cdd2ce).

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that made it. Sign-off figures are
from `signoff run` on the routed database; flow figures are the flow's own
extraction and are marked so.

| target | limit | measured | run, commit |
|---|---|---|---|
| frame interval, full load | at most 512 cycles | 512 cycles | sign-off run R07, 09943a8 |
| bench runs | all pass | 12 of 12 pass (one holds `scan,source_stop`) | sign-off run R07, 09943a8 |
| mutants caught, all / control (top) | 26 of 30 / 14 of 20 | 28 of 30 / 18 of 20 | R04, 09943a8 |
| coverage, lines / branches (top) | 90% | 98.31% / 97.85% | R04, 09943a8 |
| setup, slow corner, partition | WNS >= 0 | +0.400 ns | sign-off run R07, 09943a8 |
| hold, fast corner, partition | WNS >= 0 | +0.050 ns | sign-off run R07, 09943a8 |
| setup and hold, top | WNS >= 0 | -0.304 ns / -0.160 ns at global route, not routed | R08b, 538a34d |
| DRC, LVS, routing, antennas, partition | clean | clean | sign-off run R07, 09943a8 |
| static IR drop, partition | 0.6% (its share of 2%) | passes | sign-off run R07, 09943a8 |
| partition utilization | 56% | 56.1% routed | R07, 8cdd2ce |
| partition outline | 1.3:1 | die 1,157.76 x 895.86 um, core 1,146.24 x 880.74 um | R07, 8cdd2ce |
| top outline | | die 3,199.68 x 1,874.88 um | R08 floorplan, 09943a8 |
| channels between partitions | at most 25 um | 22.68 um | R08 floorplan, 09943a8 |
| partition cells | 32,000 at most | 20,014 | sign-off run R07, 09943a8 |
| top cells (own logic) | 32,000 at most | 25,112 | R01, 0ebc301 |
| idle standard-cell power | 15% of full load | 4.4%, partition of 5928a4f routed, top at its tree stage | `make power-ratios`, 09943a8 |
| partial-load power | 65% of full load | 63.6%, same netlists | `make power-ratios`, 09943a8 |
| scan shift, every chain at 25 MHz | pattern back after the chain length | pass: partition 5 chains of 461 to 464 flops (final netlist), top 25 chains of 100 to 974 (tree-stage netlist) | `make gate`, 4fc4079 |
| four-state reset | no control output unknown | pass, 9 control outputs, top at its tree stage | `make gate`, 4fc4079 |
| memory BIST on the netlists | pass clean, right macro and address with a fault | pass, fault in macro 8 word 0b7 found | `make gate`, 4fc4079 |
| gate-level bench (sign-off gatesim), partition | every run from every start | 20 of 24 items | sign-off gatesim, 97c2857 |

## Status

Closed: the specification with its bit-exact arithmetic and cycle schedule,
the reference model and its schedule check, the full RTL of both levels with
all 16 macros, the self-checking testbench (12 runs, mutants and coverage
above the bars, coverage in CI), the constraints of the three modes,
synthesis, and the partition from synthesis to GDS with its LEF abstract and
one timing view per corner (R07). The partition's sign-off run passes 20
checks, among them setup and hold in every mode at both corners, DRC, LVS,
routing, antennas, IR drop, RTL and equivalence proofs, clocks and
crossings. The netlist simulations (scan shift of every chain, four-state
reset, memory BIST with a planted fault) pass, with the top at its tree
stage.

Open, each with its figure in `signoff/pending`:

* partition `gatesim`: 4 of 24 items fail from random start states;
* partition `electrical`: nine SRAM input pins over their slew limit and two
  nets over their load limit;
* the top: its detailed route did not converge after antenna repair
  (R08), so it has no GDS, ECO round or sign-off run, and the flat timing,
  hand-off views and the power ratios on the routed top are not run.

The RTL is not frozen, because the `gatesim` miss may call for an RTL change.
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
| `make final THREADS=8` | both levels to GDS, through two ECO rounds each |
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
