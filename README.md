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

![dbf_pair placed](runs/dbf_pair_place.png)

The placed partition, macros against the west edge (`u_wram`, `u_bank1`,
`u_bank0`) and the port edge to the east (run R02, commit 0ebc301).

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that made it. Placement figures are
at the slow corner with ideal clocks and are not sign-off figures.

| target | limit | measured | run, commit |
|---|---|---|---|
| frame interval, full load | at most 512 cycles | 512 cycles | sign-off bench, 7759dec |
| bench runs | all pass | 12 of 12 pass | sign-off bench in CI, 0091a36 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 17 of 20 | R04, 0091a36 |
| setup, core clock, slow corner, partition | WNS >= 0 (placement: >= -0.42 ns) | -0.14 ns placed | R02b, 0ebc301 |
| setup, core clock, slow corner, top | WNS >= 0 (placement: >= -0.42 ns) | 0.00 ns placed | R03b, 002c701 |
| setup and hold after the tree, partition | WNS >= 0 | +0.057 ns setup, +0.050 ns hold | R06, 688e542 |
| hold, routed, slow and fast corners | WNS >= 0 | not routed yet | |
| constraints (early sign-off) | pass | pass, both levels | early runs, 0ebc301 |
| partition utilization | 56% | 55.8% placed | R02b, 0ebc301 |
| channels between partitions | at most 25 um | 22.68 um | R03, 0ebc301 |
| partition cells | 32,000 at most | 20,017 | R01, 0ebc301 |
| top cells (own logic) | 32,000 at most | 25,112 | R01, 0ebc301 |
| static IR drop | 2% at 1.25 x full load | not measured | |
| idle standard-cell power | 15% of full load | 25.2%, estimate | R05, 0ebc301 |
| partial-load power | 65% of full load | 87.1%, estimate | R05, 0ebc301 |

## Status

Closed: the specification with its bit-exact arithmetic and cycle schedule,
the reference model and its schedule check, the full RTL of both levels with
all 16 macros, the self-checking testbench (12 runs, about 6 s together, with mutants
caught above the bars), the
constraints of the three modes at both levels, synthesis, and the flow
through placement of both levels on the designed floorplan.

Open, each with its figure in `signoff/pending`: the top's clock tree, routing of both levels (the partition's first routing run had not finished at this commit), GDS, the hand-off views and every sign-off check that needs a routed
database (timing with parasitics, IR drop, power, DRC, LVS). The block is not
signed off.

## Use

The project needs these installed tools: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, and the IHP SG13G2
PDK under `$PDK_ROOT` with OpenROAD-flow-scripts' platform files under
`$FLOW_HOME`.

The test command is:

    make ci

It runs the model checks, the sign-off bench, mutants and design checks on
both levels, synthesis, the partition through placement, the floorplan check
with its seeded faults, and the early sign-off run of both levels. Other
targets:

| target | does |
|---|---|
| `make synth` | synthesis of both levels into `build/<level>/synth.v` |
| `make pd THREADS=8` | floorplan, grid and placement of both levels, abstracts, pictures |
| `make bench` | the testbench through the sign-off command at both levels |
| `make model-check` | model tests and the schedule check |
| `make unit` | unit testbenches |
| `make power-estimate` | workload power from bench activity on the placed levels |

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
