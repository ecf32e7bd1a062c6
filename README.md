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

The routed top (run R12, commit 145f341, route stage and hold stage): the
four partitions in the corners, the spine between them with the two inverse
units in their bands between their beam banks, the ports on the south edge.

![dbf_pair routed](runs/dbf_pair_route.png)

The routed partition, macros against the west edge (`u_wram`, `u_bank1`,
`u_bank0`) and the port edge to the east (run R12, commit a3a1594).

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that made it. Sign-off figures are
from `signoff run` on the routed database; flow figures are the flow's own
extraction and are marked so. The runs of R12 are at `THREADS=4`, the
Makefile's default; the partition's route stage is still that of R10b, made
at eight threads. Records: runs/r12_closure.rst, runs/r12_signoff_dbf_pair.txt
and runs/r12_signoff_dbf_top.txt; power at full load is over the bench's
sustained frames with the SRAMs counted by access.

| target | limit | measured | run, commit |
|---|---|---|---|
| frame interval, full load | at most 512 cycles | 512 cycles | sign-off runs R12, both levels |
| bench runs | all pass | 17 of 17 (top), 15 of 15 (partition) | sign-off runs R12 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | partition 26 of 30 / 17 of 20 (86.7% by the design's own bench alone); top 28 of 30 / 18 of 20 | sign-off runs R12 |
| coverage, lines / branches | 90% | partition 97.8% / 97.8%; top 98.31% / 97.85% | sign-off runs R12 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | partition sign-off run R12 (commit a3a1594) |
| setup, slow corner, partition | WNS >= 0 | +0.214 ns | partition sign-off run R12 |
| hold, fast corner, partition | WNS >= 0 | +0.052 ns | partition sign-off run R12 |
| DRC, LVS, routing, antennas, partition | clean | clean | partition sign-off run R12 |
| static IR drop, partition, full load | 0.6% | 0.09% (1.03 mV VDD, 1.03 mV VSS) | partition sign-off run R12 |
| power, partition, full load | | 49.0 mW | partition sign-off run R12 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; routing, DRC and LVS clean (they fail only on pending rows of R11 that are now removed); antenna, electrical and slack open; clocks fail on 13 leaf pins | top sign-off run R12 (commit 145f341) |
| setup, slow corner, top | WNS >= 0 | -0.568 ns (func, 43 endpoints from `s_axis_tvalid` into `u_stream_in`) | top sign-off run R12 |
| hold, top, every mode | WNS >= 0 | func and bist met; shift -0.093 ns (fast, `s_axil_*` inputs) | top sign-off run R12 |
| DRC, LVS, routing, top | clean | clean | top sign-off run R12 |
| antennas, top | clean | 162 nets over the ratio (the ECO rounds that repair them did not finish) | top sign-off run R12 |
| electrical limits, top | none over | 73 slew and 18 load pins over at the slow corner (`scan_mode` net unbuffered, `m_axis_tdata` flops on 397 fF) | top sign-off run R12 |
| total power, full load | | 273.2 mW, each partition at 49.0 mW of its own run | top sign-off run R12 |
| static IR drop, top, full load | 1.0% | 0.77% VDD (9.26 mV), 0.75% VSS (8.95 mV) | top sign-off run R12 |
| flat timing, top with its partitions | WNS >= 0 | func slow setup -0.568 ns (top), -0.378 ns across the boundary (`scan_in` into the partitions' first chain flops); func fast hold +0.030 ns; shift hold -0.027 ns (slow), -0.092 ns (fast) | `make flat_timing`, R12 databases, each corner's extraction |
| die area | 1,042,400 um2 (partition), 6,020,700 um2 (top) | 1,042,351 um2; 6,020,600 um2 (goal check passes) | sign-off runs R12 |
| partition outline | 1.3:1 | die 1,163.52 x 895.86 um, core 1,152.00 x 880.74 um (1.308:1) | `make outline_report`, R11 databases (outline unchanged) |
| channels between partitions | at most 25 um | 22.68 um | `make outline_report`, R11 databases (outline unchanged) |
| partition cells | 32,000 at most | 20,023 after synthesis | partition sign-off run R12 |
| idle standard-cell power | 15% of full load | 4.4% | `make power-ratios` with the corrected script, R11 netlists (runs/r12_closure.rst, section 2) |
| partial-load power | 65% of full load | 64.4% with SRAMs counted by access (75.6% over the bench's own partial window) | `make power-ratios` with the corrected script, R11 netlists |
| scan chains | longest chain sets the shift count | partition 5 of 467 to 468; top 1 of 98 and 9 of 438 | flow (R12) |
| scan shift, reset and BIST on the netlists | pass | scan: partition 5 chains, top 30 chains (20 through the partitions, 98 and 9 x 438 of its own), broken chain fails; reset: 9 control outputs known; BIST: clean pass and six planted faults (bank, weight RAM, beam bank, each stuck-at and slow write) reported at the right macro and word; an address-complement write fault is missed and kept as a failing check, so `make gate` fails | `make gate` |

## Status

The partition is signed off: its R12 sign-off run is SIGNOFF PASS with the
locked limits of full-load power and the outline goal. The top is not
signed off.

Closed in R12 (runs/r12_closure.rst): power and IR over the bench's
sustained frames with the SRAMs counted by access (the power check's
shortfall added per macro, derived in the specification, section 12.7);
the top grid redesigned for 273 mW (IR 2.53% before, 0.77% now); the
inverse units held in bands between their banks, so that the lower spine
routes clean (the short and spacing markers of R11 are gone); layer RC
fitted to the extraction for the route stage's repair (repaired global
route -0.783 ns, maximum-RC extraction -0.613 ns, no loss); a shift-mode
ECO round and a hold stage in the flow; ten top scan chains of at most 438
flops; the two constant registers removed from the RTL; the frame
sequencer's unit test and the unit tests in CI; two partition mutants
killed by a port fault and a partition bench; flat timing with each
corner's extraction and path classes; netlist simulations with a planted
fault in each macro kind.

**RTL.** The RTL was frozen at commit 538a34d and changed twice since, each
with its reason: the two registers that only ever loaded a constant, which
the sign-off `rtl` check could not compare (e98b931), and the scan port
count, so that no top chain is longer than a partition's (1d61327).

Open, each with its figure in `signoff/pending`:

* the top's ECO rounds did not finish in R12: round 1's incremental
  detailed route ran 26 iterations between 4 and 32 violations near the
  inner banks' edges and was stopped, so the top's final database is its
  route stage with the hold stage (`make dbf_top_final` would run the
  rounds). What the rounds repair stays open: 162 antenna nets, the
  unbuffered `scan_mode` net and 18 overloaded pins, 13 clock leaf pins at
  243 ps, setup -0.568 ns on the stream input ports and shift-mode hold
  -0.093 ns on the register port inputs;
* flat timing: besides the top's own misses, four `scan_in` paths into the
  partitions' first chain flops fail setup by up to 0.378 ns in func mode,
  where the top's port budget of 4.2 ns and its wire to the partition use
  more than the top's share;
* the partition views are optimistic against the partition's netlist by up
  to 0.75 ns at the slow corner, chiefly because the top's x1 clock gates
  drive each partition clock pin with up to 1.43 ns of slew
  (doc/integration.rst, section 11);
* the memory BIST misses a write that fails after a write to the address
  complement, since element 6 finishes each word before it steps to the
  complement (kept as a failing case in `make gate`); the BIST also passes
  when a partition's macros are never accessed, which the netlist bench
  catches by counting operations;
* the power ratios were measured on the R11 netlists with the corrected
  SRAM count (idle 4.4%, partial 64.4% over slot 7), not on R12's; over the
  bench's own partial window partial load reads 75.6%;
* mutant survivors that change no output under the specification's
  stimulus: partition 20, 23, 25, 30, 93, 100, 102 and top 4, 7, 90, 108
  (shown by comparing every output, not by proof); the partition's extra
  bench does not count at a release, where the design's own bench reaches
  86.7% and 80.0%;
* `make handoff` and `make signoff` have not run end to end on R12, and the
  top's views, power reports of the three workloads and release runs are
  not made.

## Use

The project needs these installed tools: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, and the IHP SG13G2
PDK under `$PDK_ROOT` with OpenROAD-flow-scripts' platform files under
`$FLOW_HOME`.

The test command is:

    make ci

It runs the model checks, the unit tests, the power-ratio check on its bad cases, the
sign-off bench, mutants, coverage and design checks on both levels,
synthesis, the partition through placement, the floorplan check with its
seeded faults, and the early sign-off run of both levels. Other targets:

| target | does |
|---|---|
| `make synth` | synthesis of both levels into `build/<level>/synth.v` |
| `make pd` | both levels through placement, partition views, pictures |
| `make final` | both levels to GDS, through three ECO rounds and the hold stage each |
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
| `make power-reports` | the same, with each workload's power split by level and part |
| `make view_check` | the partition's timing views against its netlist at each corner |
| `make dbf_top_congestion` | global-route demand map of the top and the nets over each bank |
| `make power-ratios-faults` | the ratio check on its bad cases |
| `make model-check` | model tests and the schedule check |
| `make unit` | unit testbenches |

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
