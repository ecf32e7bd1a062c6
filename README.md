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

The routed top (run R11, commit b6c8f1f, the database of its second ECO
round): the four partitions in the corners, the spine between them with the
two inverse engines and their eight beam banks, the ports on the south edge.

![dbf_pair routed](runs/dbf_pair_route.png)

The routed partition, macros against the west edge (`u_wram`, `u_bank1`,
`u_bank0`) and the port edge to the east (run R10b, commit ddecd5a).

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that made it. Sign-off figures are
from `signoff run` on the routed database; flow figures are the flow's own
extraction and are marked so. All implementation runs are at `THREADS=8`.
The partition is that of commit ddecd5a after its three ECO rounds (R10b);
the top is that of commit b6c8f1f after two of its three ECO rounds (R11).
Records: runs/r10_second_pass.rst, runs/r11_signoff_dbf_pair.txt and
runs/r11_signoff_dbf_top.txt.

| target | limit | measured | run, commit |
|---|---|---|---|
| frame interval, full load | at most 512 cycles | 512 cycles | sign-off runs R11, both levels |
| bench runs | all pass | 17 of 17 (top), 15 of 15 (partition) | sign-off runs R11 |
| mutants caught, all / control (top) | 26 of 30 / 14 of 20 | 28 of 30 / 18 of 20 | top sign-off run R11 |
| coverage, lines / branches | 90% | top 98.31% / 97.85%; partition 97.81% / 97.84% | sign-off runs R11 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | partition sign-off run R11 (partition of ddecd5a) |
| setup, slow corner, partition | WNS >= 0 | +0.236 ns | partition sign-off run R11 |
| hold, fast corner, partition | WNS >= 0 | +0.040 ns | partition sign-off run R11 |
| DRC, LVS, routing, antennas, partition | clean | clean | partition sign-off run R11 |
| static IR drop, partition | 0.6% (its share of 2%) | 0.019% | partition sign-off run R11 |
| power, partition, own run | | 5.07 mW | partition sign-off run R11 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; routing, drc and lvs fail on one short and one TopMetal1 spacing place; antenna, electrical and slack are open; gatesim, rtl and clocks pass all their items and failed only on the pending rows of R09, since removed | top sign-off run R11 (top of b6c8f1f, second ECO round) |
| setup, slow corner, top | WNS >= 0 | -1.226 ns (func and bist) | top sign-off run R11 |
| hold, top | WNS >= 0 | func met at every corner; shift -0.075 ns (fast) | top sign-off run R11 |
| flat timing, top with its partitions | WNS >= 0 | func slow setup -0.708 ns, hold -0.021 ns; func fast hold -0.102 ns; shift hold -0.265 ns (slow), -0.191 ns (fast) | `make flat_timing`, R11 databases, nominal extraction |
| DRC, top | clean | 1 TM1.b marker | top sign-off run R11 |
| LVS and routing, top | clean | 1 short (VDD to `u_ifft1/a_men_in[1]`, Metal5), 3 TopMetal1 spacing markers | top sign-off run R11 |
| antennas, top | clean | 2 nets over the ratio | top sign-off run R11 |
| electrical limits, top | none over | 19 pins over their slew limit, all on the `scan_mode` port net; 1 over its load limit | top sign-off run R11 |
| clock-pin slew, top | 150 ps at the typical corner | met | top sign-off run R11 |
| total power, full load | | top 35.15 mW with each partition at 5.07 mW of its own run | top sign-off run R11 |
| static IR drop, top | 1% (the top's limit) | 0.41% | top sign-off run R11 |
| partition utilization | 56% | 56.6% routed (core less macros) | `make outline_report`, R11 databases |
| partition outline | 1.3:1 | die 1,163.52 x 895.86 um, core 1,152.00 x 880.74 um (1.308:1) | `make outline_report`, R11 databases |
| top outline | | die 3,211.20 x 1,874.88 um, core 3,150.72 x 1,814.40 um | `make outline_report`, R11 databases |
| channels between partitions | at most 25 um | 22.68 um | `make outline_report`, R11 databases |
| partition cells | 32,000 at most | 20,023 after synthesis | partition sign-off run R11 |
| top cells (own logic) | 32,000 at most | 25,172 after synthesis | top sign-off run R11 |
| idle standard-cell power | 15% of full load | 4.4% | `make power-ratios`, R11 netlists and SPEFs |
| partial-load power | 65% of full load | 63.9% | `make power-ratios`, R11 netlists and SPEFs |
| scan shift, every chain at 25 MHz | pattern back after the chain length | pass: partition 5 chains of 467 to 468 flops, top 25 chains of 98 to 986 | `make gate`, R11 netlists |
| four-state reset | no control output unknown | pass, 9 control outputs | `make gate`, R11 netlists |
| memory BIST on the netlists | pass clean, right macro and address with a fault | pass, fault in macro 8 word 0b7 found | `make gate`, R11 netlists |
| gate-level bench (sign-off gatesim) | every run from every start | partition 24 of 24; top 24 of 24 | sign-off runs R11 |
| registers against the RTL (sign-off rtl) | all | partition 2,327 of 2,327; top all items pass, 30 of 13,930 points on random cycles | sign-off runs R11 |

## Status

Closed: the specification with its bit-exact arithmetic and cycle schedule,
the reference model and its schedule check, the full RTL of both levels with
all 16 macros, the self-checking testbench (mutants and coverage above the
bars, coverage in CI), the constraints of the three modes, synthesis with
one flop per RTL register bit, and the partition from synthesis to GDS with
its LEF abstract and one timing view per corner. The partition's sign-off
run is SIGNOFF PASS (R11, on the same database as R10b). Both levels are
routed at full size and have GDS. The netlist simulations (scan shift of
every chain, four-state reset, memory BIST with a planted fault), the power
ratios, the clock report and the outline report pass on the final netlists
and databases of both levels; flat timing has run on them and fails.

**RTL freeze.** The RTL is frozen at commit 538a34d: no file under `rtl/`
has changed since. A later RTL change needs a reason from a report, a
review or a failing test.

Open, each with its figure in `signoff/pending`:

* top timing: setup -1.226 ns at the slow corner in `u_ifft1`'s engine,
  where size-1 drivers drive about 200 fF of wire each, and shift-mode hold
  -0.075 ns from `s_axil_araddr[0]` (the ECO rounds repair hold under the
  func-mode constraints only). A step that grows slow drivers on failing
  paths is in the flow after R11 and has run only in a copy (R11b,
  runs/r10_second_pass.rst); it is not in the signed database;
* top routing, DRC and LVS: one Metal5 short (VDD to `u_ifft1/a_men_in[1]`)
  and three TopMetal1 spacing markers (one of them also a TM1.b marker)
  that the second ECO round's detailed route left; the third round has not
  run on this database;
* top electrical: the `scan_mode` port net reaches the root clock gates,
  clock muxes, reset bypasses and partitions unbuffered (6.04 ns of slew
  against 2.51 ns); one buffer over its load limit;
* top antennas: 2 nets over the ratio;
* flat timing fails on the same databases;
* the SRAM power of the project's netlist power script is 24% below a count
  from the kit's Liberty, and the partition's sign-off power lists its
  macros 13 times below the whole-run count; the script's correction has
  not been made (runs/r10_second_pass.rst, section 9);
* the sign-off `rtl` check rests 30 of its 13,930 compare points on random
  cycles, and the points behind the two registers that synthesis folds into
  constants (listed under `[[retimed]]`) never changed in those cycles;
* `make handoff` has not run to the end, since it would first run the
  third ECO round. The hand-off set of R11 (GDS, LEF, Liberty per corner,
  netlist, SPEF, SDC per mode and a SHA-256 manifest) was put together in
  `build/handoff` with the target's own commands, the top's round-2 SPEF
  in place of the third round's, and the top's LEF and Liberty views
  written from R11's final database by `flow/dbf_top/abstract.tcl`, one
  corner a session (runs/r10_second_pass.rst, section 8);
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
