..
   ===========================================================================
   r12_closure.rst -- full-load power, engine bands, hold and closure runs
   ===========================================================================

######################################################################
R12 Closure: full-load power and IR, engine bands, correlation, hold
######################################################################

1 Runs
======

All runs of R12 are ``make`` targets at ``THREADS=4``, the Makefile's
default. The partition's route stage is still that of R10b, made at eight
threads, so a clean rebuild at four threads gives a different partition.

=====  ==================================================================
run    what
=====  ==================================================================
R12a   top of commit b78e328 (engine bands) through its route stage with
       the platform's layer RC, its congestion map, and two ECO probes on
       the global-route estimate (``build/probe/top_eco``)
R12b   top of commit b33d967 (8.8 um TopMetal1 straps, full rail stacks),
       stopped in the repair of its route stage
R12    partition ECO rounds (commit 033f957), hold stage (a3a1594),
       views and sign-off run; top of commit a3a1594 through its route
       stage, ECO rounds, hold stage and GDS, and its sign-off run
=====  ==================================================================

Power and IR studies on the R11 databases (full-load window, SRAMs counted
by access, drop analysis of grid variants on the placed top) are in
sections 2 and 3.

2 Full-load power and the SRAM count
====================================

The locked limits now take power over the bench's sustained frames. The
window then ended on the last frame out, after the source had stopped, and
started on a 544-cycle slot. Counted per slot, the partitions' bank writes
fell from 416 a slot to 384 and then 220 in the drain tail, 0.5 to 1.6% of
accesses in the window. The bench now turns the source fast two frames
before the window and closes the window while the source still sends; with
it the window runs from 473,275 to 515,945 ns and the bench passes at both
levels (``signoff run --only bench``).

The power check takes each SRAM enable as independent and read the
partition's weight RAM at 2.138 mW where an access count from the kit's
Liberty gives 4.193 mW. The project's power script now counts accesses from
the enable waveforms, and the shortfall per instance (bank 0.972 mW,
weight RAM 2.055 mW, top bank 0.020 mW, derived in the specification,
section 12.7) is added with ``[power] macro_mw``. At full load with the
count, the R11 databases read 48.58 mW a partition and 273.73 mW for the
block, against 5.07 mW and 35.15 mW over the whole run before.

With the corrected count, ``make power-ratios`` on the R11 netlists gave
idle standard-cell power at 4.4% of full load (limit 15%) and partial load
at 64.4% (limit 65%), full load 275.79 mW with 91.52 mW of counted SRAM
power (75.42 mW by the independent-enable figure). The script takes the
partial-load power over slot 7 of the bench's partial run. Over the bench's
own partial window the ratio is 75.6%, because the partitions are then
already working on frames 8 and 9, which have every beam and pair on: the
slot is the window in which every stage works on partial frames, and the
bench's window is not. In slot 7 pair 3's macros get one clock edge,
u_ifft1's banks none, and no macro is enabled in a cycle without an
access; the partition's clock tree draws 10.1 mW with beams 2 and 3 off, as
with them on. The ratios have not been run on the R12 netlists.

3 Static IR at full load and the top grid
=========================================

At 273.73 mW the top of R11 dropped 30.3 mV on VDD (2.53%, limit 1.0%) and
29.1 mV on VSS; the partition dropped 1.02 mV (0.085%, limit 0.6%). The
drop map showed 15.7 mV already at the cells nearest the taps and the
worst at the spine's centre line, with each partition at about 29 mV. The
taps feed the north and south rings, and over the partitions the top owns
only TopMetal2, which runs east and west, so every partition's current
rises on the rings' TopMetal1 sides and the spine's TopMetal1 straps.

Drop analysis of the grid alone (the kit's resistances, the per-instance
power of the R11 run on the names that match, 248 mW) on the placed top of
R12 gave the figures below.

======================================================  ===========
grid                                                    VDD drop
======================================================  ===========
R11 grid: 6 um rings, 2.2 um TopMetal1, 4 um TopMetal2   2.22%
9 um rings, 4.4 um TopMetal1, 16 um TopMetal2            1.17%
the same with 200 um taps                                1.02%
the same with 120 um taps and 6.6 um TopMetal1           0.87%
9 um rings, 8.8 um TopMetal1, 16 um TopMetal2            0.84%
the same with 120 um taps                                0.77%
the same with 200 um taps (kept)                         0.70%
the same, rail stacks of five cuts (kept)                0.70%
======================================================  ===========

Full via stacks under the 8.8 um straps closed a fifth of the Metal2 and
Metal4 tracks (282,620 of 349,577 on Metal2), and the clock's global route
detoured: setup read -30.4 ns and hold -3.9 ns at the global route (R12b).
With the stacks limited to five cuts a row, the tracks came back (349,619)
and the global route read -7.68 ns before repair, hold +0.116 ns.

4 Engine bands and the lower spine
==================================

On R11 the placer spread each inverse engine across its inner bank:
7,000 of u_ifft1's 10,900 cells sat above the bank at 450 to 587 um, and
their nets crossed it on TopMetal1, the one layer that runs upright over a
bank. Each inverse unit is now a region in its band between its banks, and
the bands are 420 um tall (280 before), with the centre of the spine 425 um
between the inner banks. The counts of nets with a global-route guide more
than one gcell inside a bank (``make dbf_top_congestion``) are listed
below.

======================  =====  =====  =====
bank                    R11    R12a   R12
======================  =====  =====  =====
u_ifft0/u_bank0 (top)   0      0      0
u_ifft0/u_bank1         32     38     57
u_ifft1/u_bank0         128    70     68
u_ifft1/u_bank1 (foot)  25     60     53
======================  =====  =====  =====

R11 counts the guides of its second ECO round, R12a and R12 those of the
route stage. The inner lower bank carries about half the nets of R11, and
the router's
TopMetal1 columns over it are no longer full (``dbf_top_congestion_r11.png``
against ``dbf_top_congestion.png``). The bank at the foot now carries the
south-edge port nets of the register file, whose slave left the band for
the centre. R12a's global route had no overflow in 24 s and its detailed route ended
with no violation in 22 minutes; R12's, with the wider TopMetal1 straps,
had no overflow and ended with no violation after 11 iterations. The register file's fan-out
to the engine was not given a register stage inside the band.

5 Timing correlation
====================

The platform's layer RC has no capacitance for TopMetal1, and read the
routed R11 top 0.8 ns optimistic on its long wires. Layer RC fitted to
the detailed-route lengths and the extraction of both levels
(``flow/lib/layer_rc.py``) gives the top's worst path within 2 ps of
maximum-RC extraction. The 20 worst endpoints of R11, estimate against
extraction (``flow/lib/correlation.tcl``, slow corner, ns):

=========================================================  ========  ========  =========
endpoint                                                   platform  fitted    extracted
=========================================================  ========  ========  =========
u_ifft1/u_engine/sum_queue[2][31]/D                        -0.414    -1.224    -1.226
u_ifft1/u_engine/sum_queue[0][30]/D                        -0.295    -1.097    -1.192
u_ifft1/u_engine/sum_queue[1][31]/D                        -0.391    -1.195    -1.161
u_ifft1/u_engine/sum_queue[2][30]/D                        -0.286    -1.120    -1.147
u_ifft1/u_engine/sum_queue[0][31]/D                        -0.256    -1.146    -1.130
u_ifft1/u_engine/sum_queue[1][30]/D                        -0.235    -1.092    -1.122
u_stream_in/s_axis_tready/D                                -0.744    -0.971    -0.869
u_ifft0/u_engine/u_complex_mult/low_low_1[2][15]/D         -1.460    -1.774    -0.836
u_ifft0/u_engine/u_complex_mult/high_low_1[2][14]/D        -1.318    -1.673    -0.825
u_ifft1/u_engine/sum_queue[0][26]/D                        -0.142    -0.742    -0.811
u_ifft0/u_engine/u_complex_mult/low_low_1[2][16]/D         -1.426    -1.733    -0.806
u_ifft1/u_engine/sum_queue[2][26]/D                        -0.138    -0.759    -0.775
u_ifft1/u_engine/sum_queue[1][26]/D                        -0.094    -0.735    -0.754
u_ifft0/u_engine/u_complex_mult/high_low_1[2][13]/D        -1.185    -1.541    -0.694
u_stream_in/instants[5]/D                                  -0.583    -0.772    -0.683
u_stream_in/frame_complete/D                               -0.568    -0.756    -0.654
u_ifft0/u_engine/u_complex_mult/low_low_1[2][14]/D         -1.175    -1.476    -0.586
u_stream_in/whole_queue[7]/D                               -0.432    -0.623    -0.530
u_ifft0/u_engine/u_complex_mult/high_low_1[2][11]/D        -0.992    -1.346    -0.508
u_ifft1/u_engine/sum_queue[2][47]/D                        -0.668    -1.349    -0.491
=========================================================  ========  ========  =========

The fitted RC reads the multiplier's short Metal2 nets up to 0.9 ns
pessimistic, because the global route lays 1.10 m of Metal2 where the
detailed route has 0.69 m; the repair then over-sizes there. The fit also
found that the flow's minimum-RC SPEFs were 0.786 of nominal, since each
``adjust_rc`` scales the extraction as made: they are now 0.88.

Repair on the global-route estimate inside the ECO rounds was tried on
R12a's routed top (``build/probe/top_eco``, ``build/probe/estt``). After
hand-inserted buffers the estimator stopped (EST-0104); after an
incremental global route on the routed database it found no routes
(EST-0005), and an estimate after ending and restarting the incremental
route read +1.37 ns where extraction read -1.45 ns. The rounds therefore
repair on the extraction as before, and the fitted estimate is used in the
route stage, whose repair now sees the long wires.

6 Hold in every mode
====================

Each level's second ECO round now repairs under the shift mode's
constraints, and the third round under func again. A hold stage on the
routed database then puts a delay cell before every endpoint still within
30 ps (``flow/lib/hold_eco.tcl``). The partition's third round left
``u_collar_wram/a_bist_addr[6]`` 9 ps short at the fast corner in every
mode, which its first R12 sign-off run reported (-0.0088 ns); the hold
stage added one delay cell and the flow's extraction then read +0.052 ns.

=========  ==================  =================
stage      setup, slow (ns)    hold, fast (ns)
=========  ==================  =================
routed     -1.445              -0.033
5_eco1     -0.464              -0.033
5_eco2     (shift)             -0.013
5_eco      +0.214              -0.009
5_hold     +0.214              +0.052
=========  ==================  =================

7 Scan, tests and RTL
=====================

The top has ten chains of its own (``NSCAN`` 30): 98 flops on the register
clock and nine of 438 on the core clock, where four chains of 986 set the
shift count before. The two registers that only ever loaded a constant
(``drain_addr[0]`` and ``u_stream_out.held_entry[32]``) are gone from the
RTL, and the ``[[retimed]]`` entry with them; synthesis had already folded
them, so the netlist is unchanged in that respect.

The frame sequencer's unit test checks the present contribution rule and
passes, and the unit tests run in CI (19 s). Mutants 90 (``bist_port_q``
inverted) and 107 (``wl_valid`` stuck at 1) of the partition are killed by
a port-B read fault in the bank model and by the partition's own bench.
The partition's survivors 20, 23, 25, 30, 93, 100 and 102 and the top's
survivors 4, 7, 90 and 108 change no output under any stimulus that the
specification allows: every top output of 12 bench runs from two start
states was compared for each, and none differed. This was shown by
simulation and reasoning, not by a proof.

8 Flat timing
=============

Flat timing now reads each corner's own extraction and classes every
failing path. On the R11 databases every failing path was inside the top;
no path across a partition boundary failed in any mode or corner. The
top's input-port hold failures of the flat run came from its port budgets,
which counted from the mean clock arrival of every register including the
partitions', 0.19 to 0.21 ns earlier than the top's own; the budgets now
count from the top's own registers, as in the top's sign-off.

9 Results
=========

The partition's R12 sign-off run (``runs/r12_signoff_dbf_pair.txt``) is
SIGNOFF PASS with 29 checks: setup +0.214 ns, hold +0.052 ns, power
49.0 mW at full load, IR 0.09% (1.03 mV on each rail), mutants 26 of 30
and 17 of 20 (86.7% by the design's own bench alone), coverage 97.8% of
lines and branches by the design's own bench.

The top's ECO round 1 of R12 (667 nets rerouted, 54 hold buffers, 75
electrical buffers, the ``scan_mode`` port buffer) left its incremental
detailed route between 4 and 32 violations after 26 iterations, shorts on
Metal4 and TopMetal1 at the inner banks' edges (for example
``u_ifft1/a_addr[5]`` to VSS at 1533, 705 um), and was stopped for time. The
hold stage then ran on the route stage's database: 18 delay cells, 36 nets
rerouted, no router violation, setup -0.559 ns and hold +0.030 ns by the
flow's extraction. Its GDS is the top's final database of R12; it was made
by running the hold stage and ``finish.tcl`` on the route stage, not by
``make dbf_top_final``, which would run the ECO rounds first.

The top's R12 sign-off run (``runs/r12_signoff_dbf_top.txt``) is SIGNOFF
FAIL with 23 checks passing. Before and after, by check:

============  ==========================================  ==========================================
check         R11 (ECO round 2)                           R12 (route stage and hold stage)
============  ==========================================  ==========================================
routing       1 short, 3 TopMetal1 spacing markers        clean
lvs           the short                                   clean
drc           1 TM1.b                                     clean
ir            0.41% over the whole run (35 mW)            0.77% VDD, 0.75% VSS at full load (273 mW)
power         35.15 mW (whole run)                        273.19 mW (sustained frames, counted SRAMs)
slack         setup -1.226 ns (engine), shift hold        setup -0.568 ns (stream input ports),
              -0.075 ns                                   shift hold -0.093 ns (register port inputs)
electrical    19 slew pins on scan_mode, 1 load pin       73 slew pins (scan_mode), 18 load pins
antenna       2 nets                                      162 nets (no ECO round)
clocks        pass                                        13 leaf pins at 243 ps (no ECO round)
mutants       28 of 30, 18 of 20                          28 of 30, 18 of 20
============  ==========================================  ==========================================

The open checks are what the ECO rounds repair; none of them was repaired
on this database. Flat timing on the R12 databases (each corner's
extraction, port budgets from the top's own registers) fails func slow
setup at -0.568 ns in the top and at -0.378 ns across the boundary on four
``scan_in`` paths into the partitions' first chain flops, and shift hold at
-0.027 ns (slow) and -0.092 ns (fast) at the top's ``s_axil`` inputs; func
fast hold passes at +0.030 ns.

The netlist simulations on the R12 final netlists (partition sha256
ff868ddf..., top 4843654e...) pass scan through all 30 chains (98 and nine
of 438 flops at the top, 467 to 468 in the partitions) with the broken
chain failing, reset with 9 control outputs known, and BIST clean and with
six planted faults each reported at its macro and word: stuck-at faults in
a partition bank (found first by element 2), a weight RAM and a beam bank
(element 1), and slow write drivers in each kind, found only by element 6.
A write that fails after a write to the address complement is not found,
since element 6 finishes each word before it steps to the complement; the
case stays in ``make gate`` as a failing check. The bad cases ran on the
previous top netlist only.

