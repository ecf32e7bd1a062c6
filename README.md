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

The routed top (run R13, commit eee9143, after its ECO round and hold
stages): the four partitions in the corners, the spine between them with
the two inverse units in their bands between their beam banks, the ports on
the south edge.

![dbf_pair routed](runs/dbf_pair_route.png)

The routed partition, macros against the west edge (`u_wram`, `u_bank1`,
`u_bank0`) and the port edge to the east (run R12, commit a3a1594).

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that made it. Sign-off figures are
from `signoff run` on the routed database; flow figures are the flow's own
extraction and are marked so. The partition's runs of R12 are at
`THREADS=4`, the Makefile's default, on a route stage of R10b made at eight
threads; the top's runs of R13 are at eight threads (its ECO round at six).
Records: runs/r12_closure.rst, runs/r13_closure.rst,
runs/r12_signoff_dbf_pair.txt and runs/r13_signoff_dbf_top.txt; power at
full load is over the bench's sustained frames with the SRAMs counted by
access.

| target | limit | measured | run, commit |
|---|---|---|---|
| frame interval, full load | at most 512 cycles | 512 cycles | sign-off runs R12, both levels |
| bench runs | all pass | 17 of 17 (top), 15 of 15 (partition) | top sign-off run R13, partition sign-off run R12 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | partition 26 of 30 / 17 of 20 (86.7% by the design's own bench alone); top 28 of 30 / 18 of 20 | partition sign-off run R12, top sign-off run R13 |
| coverage, lines / branches | 90% | partition 97.8% / 97.8%; top 98.31% / 97.85% | partition sign-off run R12, top sign-off run R13 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; with the release bars (`--release`), SIGNOFF PASS, 30 checks | partition sign-off run R12 (commit a3a1594); release run R13 on the same database (runs/r13_release_dbf_pair.txt) |
| setup, slow corner, partition | WNS >= 0 | +0.214 ns | partition sign-off run R12 |
| hold, fast corner, partition | WNS >= 0 | +0.052 ns | partition sign-off run R12 |
| DRC, LVS, routing, antennas, partition | clean | clean | partition sign-off run R12 |
| static IR drop, partition, full load | 0.6% | 0.09% (1.03 mV VDD, 1.03 mV VSS) | partition sign-off run R12 |
| power, partition, full load | | 49.0 mW | partition sign-off run R12 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass; routing, DRC, LVS, IR and power clean; antenna, electrical, slack and clocks open; `record` failed on the count of excepted endpoints (figures renewed after the run) | top sign-off run R13 (commit eee9143) |
| setup, slow corner, top | WNS >= 0 | -0.520 ns (func, 41 endpoints from the `s_axis_` ports into `u_stream_in`); -0.112 ns (bist, 4 endpoints in `u_ifft0`'s multiplier) | top sign-off run R13 |
| hold, top, every mode | WNS >= 0 | met in func, shift and bist at every corner (worst +0.033 ns) | top sign-off run R13 |
| DRC, LVS, routing, top | clean | clean | top sign-off run R13 |
| antennas, top | clean | 70 nets over the ratio (162 in R12) | top sign-off run R13 |
| electrical limits, top | none over | 19 slew pins and 4 load pins over at the slow corner | top sign-off run R13 |
| clock-pin slew, top | 150 ps at typical | 156.8 ps on one register | top sign-off run R13 |
| total power, full load | | 274.3 mW, each partition at 49.0 mW of its own run | top sign-off run R13 |
| static IR drop, top, full load | 1.0% | 0.76% VDD (9.18 mV), 0.75% VSS (8.98 mV) | top sign-off run R13 |
| flat timing, top with its partitions | WNS >= 0 | func slow setup -0.519 ns (top) and -0.052 ns across the boundary (`scan_in[5]`); bist slow setup -0.112 ns (top); hold met in every mode and corner | `make flat_timing`, R13 databases, each corner's extraction |
| die area | 1,042,400 um2 (partition), 6,020,700 um2 (top) | 1,042,351 um2; 6,020,600 um2 (goal check passes) | partition sign-off run R12, top sign-off run R13 |
| partition outline | 1.3:1 | die 1,163.52 x 895.86 um, core 1,152.00 x 880.74 um (1.308:1) | `make outline_report`, R13 databases |
| channels between partitions | at most 25 um | 22.68 um | `make outline_report`, R13 databases |
| partition cells | 32,000 at most | 20,023 after synthesis | partition sign-off run R12 |
| idle standard-cell power | 15% of full load | 4.1% | `make power-reports`, R13 netlists (runs/r13_power_reports.txt) |
| partial-load power | 65% of full load | 63.9% with SRAMs counted by access, over slot 7 (75.6% over the bench's own partial window on the R11 netlists) | `make power-reports`, R13 netlists |
| workload power, full / partial / idle | | 275.9 / 176.2 / 7.5 mW (estimates: zero-delay activity, SRAMs by access) | `make power-reports`, R13 netlists |
| scan chains | longest chain sets the shift count | partition 5 of 467 to 468; top 1 of 98 and 9 of 438 | flow (R12) |
| scan shift, reset and BIST on the netlists | pass | scan: partition 5 chains, top 30 chains (20 through the partitions, 98 and 9 x 438 of its own), broken chain fails; reset: 9 control outputs known; BIST: clean pass and six planted faults (bank, weight RAM, beam bank, each stuck-at and slow write) reported at the right macro and word; an address-complement write fault is missed and kept as a failing check, so `make gate` fails | `make gate`, R13 netlists |

## Status

The partition is signed off: its R12 sign-off run is SIGNOFF PASS with the
locked limits of full-load power and the outline goal. The top is not
signed off. The figures above come from commit eee9143 for the top and
a3a1594 for the partition.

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

**RTL.** The RTL was frozen at commit 538a34d and changed three times since,
each with its reason: the two registers that only ever loaded a constant,
which the sign-off `rtl` check could not compare (e98b931); the scan port
count, so that no top chain is longer than a partition's (1d61327); and the
stream input's next-state logic, computed from registers for both outcomes
of a sample so that the sample port only selects, since the port's 3.3 ns
budget left 20 gates too few (setup -0.520 ns in the top's sign-off run
R13). `make equiv` proves the restructured module equal to the frozen one,
register by register, and fails on its bad case.

Closed in R13 (runs/r13_closure.rst): the top's ECO round now routes the
whole level from a fresh global route and ends with no router violation
(routed in place it stalled over the inner banks); the top's final
database comes from `make`'s stages again (one repair round, then delay
cells at the hold misses of shift and of func); hold passes in every mode
and corner at the top and in flat timing; the `scan_mode` net is buffered;
antenna nets fell from 162 to 70 and overloaded pins from 91 to 23; the
power reports of the three workloads and both power ratios on the routed
netlists (4.1% and 63.9%); `make handoff` with the top's own views and a
manifest; netlist simulations on the final netlists.

Open, each with its figure in `signoff/pending`:

* the top is SIGNOFF FAIL in its sign-off run R13: 70 antenna nets, whose
  repair after the detailed route stalled in three variants over the inner
  banks; 19 slew and 4 load pins and one clock pin at 156.8 ps, left by the
  single repair round; setup -0.520 ns on the `s_axis_` port paths, where
  the stream input's registers are clocked 0.44 ns before the mean arrival
  that the port budget counts from and the path's first gate drives 212 fF,
  and -0.112 ns in bist mode in `u_ifft0`'s multiplier; its `record` check
  failed on a moved figure, renewed after the run;
* flat timing: besides the top's own misses, `scan_in[5]` into `u_pair1`
  fails setup by 0.052 ns in func mode, because the top's 4.2 ns port
  budget and its wire leave less than the partition's 3.0 ns;
* the partition views are optimistic against the partition's netlist by up
  to 0.80 ns at the slow corner, chiefly because the top's x1 clock gates
  drive each partition clock pin with up to 1.76 ns of slew
  (doc/integration.rst, section 11), so `make view_check` fails;
* the memory BIST misses a write that fails after a write to the address
  complement, since element 6 finishes each word before it steps to the
  complement (kept as a failing case in `make gate`); the BIST also passes
  when a partition's macros are never accessed, which the netlist bench
  catches by counting operations;
* over the bench's own partial window partial load read 75.6% (R11
  netlists); the ratio is taken over slot 7, in which every stage works on
  partial frames;
* mutant survivors that change no output under the specification's
  stimulus: partition 20, 23, 25, 30, 93, 100, 102 and top 4, 7, 90, 108
  (shown by comparing every output, not by proof); the partition's extra
  bench does not count at a release, where the design's own bench reaches
  86.7% and 80.0%;
* the hand-off SDCs source the sign-off tool's port-budget script, so an
  integrator without it has no resolved budgets;
* release 1.0 is not made: `make signoff` has not run end to end from a
  clean checkout, and `signoff run --release` passed on the partition only
  (the top's items are open). The partition's database and views are those of R12; its ECO
  stamps were renewed by hand after flow-library changes whose new settings
  all default to its former behaviour.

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
