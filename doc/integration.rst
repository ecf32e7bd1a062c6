..
   ===========================================================================
   integration.rst  --  mazurka-dbf notes for chip integration
   ===========================================================================

###############################################
mazurka-dbf beamformer block: integration notes
###############################################

1 Block
=======

mazurka-dbf is the beamformer of one sub-band. It takes eight antenna
elements at 7.5 MS/s complex and forms four beams at the same rate. It is
delivered as one hard macro, ``dbf_top``, with the four ``dbf_pair``
partitions placed inside it. The ports and registers are specified in
*mazurka-dbf beamformer block: interface specification*, and the design in
*mazurka-dbf beamformer block: specification*.

2 Clocks
========

The block takes three clocks, which are listed below. None is asynchronous
to another.

============  ==========  =================================================
clock         frequency   requirement
============  ==========  =================================================
``clk``       120 MHz     core clock, in func and bist mode
``axil_clk``  60 MHz      ``clk`` / 2 from the chip's clock controller, on
                          its own pin, rising edges aligned with ``clk``
``scan_clk``  25 MHz      scan mode only, on its own pin
============  ==========  =================================================

Paths between ``clk`` and ``axil_clk`` are timed as synchronous and have no
synchronizer. The chip clock tree must therefore deliver both clocks to the
block pins with aligned rising edges, and any skew between them at the pins
must be included in chip-level timing.

3 Resets
========

``rst_n`` resets the core and ``axil_rst_n`` the register port. Both are
active low, may be asserted at any time and are synchronized inside the
block. Each must last at least four ``axil_clk`` cycles, with both clocks
running. Either reset may be used alone. The effect of each is given in
the interface specification, section 6.

4 Stream ports
==============

Samples enter on the west edge and beams leave on the east edge, both on
``clk``. The source must send one sample per enabled element in ascending
element order for each sample instant. A sample out of order is discarded
and flagged in STATUS.ORDER_ERR.

The port budgets are listed below. Each counts from the mean clock arrival
at the block's registers, and every input is held with a minimum delay of
0 ns.

============  =========  ==========  ======================================
interface     outside    inside      reason
============  =========  ==========  ======================================
``s_axis_``   3.3 ns     4.78 ns     the channelizer sits next to the
                                     block, ``tready`` gets the same budget
``m_axis_``   4.2 ns     3.88 ns     the combiner is across the die,
                                     ``tready`` gets the same budget
============  =========  ==========  ======================================

The inside figure is the 8.333 ns period less 0.25 ns setup uncertainty
and the outside budget. On ``m_axis_`` the two budgets together (8.4 ns)
exceed a period, so the port is fully registered and ``m_axis_tready`` has
no combinational path to any output. ``s_axis_tready`` also comes from a
flop.

5 Register port
===============

The AXI4-Lite slave on ``axil_clk`` has 8-bit byte addresses and 32-bit
data, and lies on the south edge. Its inputs and outputs have 7.5 ns
outside the block, which leaves 16.666 - 0.25 - 7.5 = 8.92 ns inside. The
master must present AW and W together and write whole registers
(``s_axil_wstrb`` 4'b1111). A WL_DATA1 write is answered only after the
weight word is in the RAM, so a reload is paced by the block.

6 Memory BIST
=============

BIST is started by writing BIST_CTRL.START as 1, only with CTRL.RUN clear
and STATUS.BUSY reading 0. A start at any other time is answered SLVERR and
has no effect. A run takes 13,840 core clock cycles, about 0.12 ms. The
result is read from BIST_STATUS (BUSY, DONE, FAIL, ABORTED, FAIL_MACRO,
FAIL_ADDR) and is also shown on the ``bist_done`` and ``bist_fail`` ports.
Both ports come from flops in the ``clk`` domain and are given 4.2 ns
outside the block. A run overwrites the weight RAMs, so both weight plans
must be loaded again before RUN is set.

7 Scan
======

The block is full scan with 30 chains on ``scan_in`` and ``scan_out``.
Chains 0 to 19 pass the four partitions (five each) and chains 20 to 29 the
top's own logic, none longer than 470 flops. ``scan_mode`` at 1 selects ``scan_clk`` on both
clock trees, opens every clock gate and bypasses the reset synchronizers,
so that reset is controlled from the pins. ``scan_en`` selects shift, and
capture happens with ``scan_en`` low and ``scan_mode`` still at 1. In
functional use ``scan_mode`` and ``scan_en`` must be tied to 0. In scan mode
``rst_n`` and ``axil_rst_n`` must change only while ``scan_clk`` is stopped,
because their removal against ``scan_clk`` is not timed. In functional mode
the chains are idle but their ports stay timed against ``clk``, with 2.5 ns
outside the block on ``scan_in`` and ``scan_out``, so that with the top's
wires each partition keeps its own 3.0 ns port budget.

8 Power
=======

The block has one supply pair, VDD and VSS. Its supply pins are six taps of
each rail on TopMetal2, each 200 um long on the block's ring, three at the
north edge and three at the south edge (over the left partitions, the spine
and the right partitions), which the chip grid must reach. The block routes signals up to
TopMetal1 and keeps TopMetal2 for power, so chip signals must not be routed
over the block on TopMetal2. The static IR drop inside the block is
specified from the taps, and the drop up to the taps belongs to the chip.

The power of the three workloads is listed below (typical corner, the
routed netlists of both levels with their nominal extraction, each over a
sustained window of ten frame slots, ``make power-reports`` on the
databases of run R22, runs/r22_power_windows.txt; release runs R17 and R18
gave 276.3, 176.5 and 7.9 mW in all over a partial window of one slot and
a shorter idle window, runs/r18_power_reports.txt). The figures rest on zero-delay activity
and, for the SRAMs, on accesses counted from the enable waveforms with the
kit's typical-only Liberty, so they are estimates.

=======================  =========  ============  ======
part                     full load  partial load  idle
=======================  =========  ============  ======
pair 0                   49.3 mW    44.0 mW       0.0 mW
pair 1                   49.3 mW    44.1 mW       0.0 mW
pair 2                   49.3 mW    43.9 mW       0.0 mW
pair 3                   49.4 mW    0.1 mW        0.0 mW
inverse engines          24.9 mW    12.5 mW       0.0 mW
beam banks               25.3 mW    12.7 mW       0.0 mW
top clock tree           21.9 mW    14.3 mW       5.6 mW
register file            0.2 mW     0.2 mW        0.3 mW
rest of the top          5.7 mW     3.6 mW        0.9 mW
leakage                  0.03 mW    0.03 mW       0.03 mW
total                    275.3 mW   175.4 mW      6.9 mW
=======================  =========  ============  ======

Idle standard-cell power is 3.8% of full load (limit 15%) and partial
load is 63.7% of full load with the SRAMs (limit 65%). The partial-load
window is slots 7 to 16 of its run, in which every stage works on partial
frames, and the idle window is as long as the full-load window. The power
of single slots stays close to each window's mean, as listed below.

=============  ==========  ==========  ==========  ==========
workload       min         max         mean        std/mean
=============  ==========  ==========  ==========  ==========
full load      274.74 mW   278.13 mW   275.41 mW   0.34%
partial load   175.12 mW   176.11 mW   175.47 mW   0.19%
idle           6.88 mW     6.89 mW     6.89 mW     0.06%
=============  ==========  ==========  ==========  ==========

The worst static drops at full load are listed below, from the sign-off
runs of release run R17 (release 1.1), which those of release run R18
(release 1.2) repeat. The top's drop is taken from its taps at the power
of the whole block.

=========  ===========  ===================  ===================  ========
level      power        drop VDD             drop VSS             limit
=========  ===========  ===================  ===================  ========
partition  49.0 mW      1.03 mV (0.09%)      1.03 mV (0.09%)      0.6%
block      274.7 mW     9.29 mV (0.77%)      8.99 mV (0.75%)      1.0%
=========  ===========  ===================  ===================  ========

The power ratios of release runs R17 and R18 (``make power-ratios`` on
their routed netlists, partial load over slot 7 alone) were 4.3% and
63.9%; those of run R22 are 3.8% and 63.8% over the same windows, the
top's clock tree being smaller, and 3.8% and 63.7% over the sustained
windows.

9 Views
=======

The views handed over are listed below. All are produced by the Makefile's
hand-off target (``make handoff``).

==========  ================================================================
view        content
==========  ================================================================
GDS         layout of ``dbf_top`` and of ``dbf_pair``
LEF         abstract with pins, obstructions and the supply taps
Liberty     timing model at the slow, typical and fast corners
netlist     gate-level Verilog of the top and the partitions
SPEF        extracted parasitics of the top and the partitions
SDC         constraints per mode (``func``, ``shift``, ``bist``), as
            written, and resolved at each corner
            (``LEVEL_MODE_CORNER.resolved.sdc``)
==========  ================================================================

The partition's abstract (``dbf_pair.lef``, 1,163.52 by 895.86 um) holds
191 signal pins on Metal3 along its port edge and its supply pins on
TopMetal1, 23 straps of VDD and 24 of VSS that run the partition's height
at a pitch of 50.4 um. Its obstructions cover the whole outline on Metal1 to
TopMetal1, so nothing of the top is routed across a partition below
TopMetal2. The top joins the partition's supply straps from its own
TopMetal2 straps through a macro grid with vias only. The views' corners
are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).
How the views were checked against the partition's netlist, and what they
leave out, is given in section 11.

``make handoff`` also writes a SHA-256 manifest of every file. The
partition's views are the ones that the top was signed with, each written
in a session of its own corner. The top's SDCs count their port budgets from
the mean clock arrival at the block's registers, with a script of the
sign-off tool (``/opt/signoff/sdc.tcl``) that the SDC sources. For an
integrator without that tool, the hand-off also holds each mode's SDC
resolved at each corner: OpenSTA's ``write_sdc`` of the mode's SDC files,
read on the final database after the corner's extraction
(``flow/lib/resolve_sdc.tcl``). Each port budget there is a number, given
against the clock pin of the register at the mean arrival
(``-reference_pin``), so these files belong to the handed-over netlist.

10 Outline
==========

The block's die is 3,211.20 um by 1,874.88 um (6,020,600 um2), and each
partition's die is 1,163.52 um by 895.86 um, as measured on the databases of
the sign-off runs R12. The sample pins lie on the west edge,
the beam pins on the east edge and every other pin on the south edge. The
derivation of both outlines is given in *mazurka-dbf beamformer block:
specification*, section 11.

11 Timing across the partition boundary
=======================================

The top is timed and repaired against the partition's Liberty views, and
each partition is closed against port budgets of 3.0 ns on each side,
counted from the mean clock arrival at its registers. The block is also
timed flat (``make flat_timing``): the top's netlist with the four partition
netlists, each with the extraction of its corner, maximum RC at the slow
corner and minimum RC at the fast corner. Each failing path is put in one
class: inside the top, inside a partition, or across the boundary. Only the
last class is seen by neither level's own sign-off.

``make view_check`` times the partition netlist at each corner in a session
of its own, under the partition's functional SDC with the top's clock slew
on ``clk`` and no driving cell on any port (the view gives each input its
pin capacitance, and the top times its own driver into it), and compares every input margin and clock-to-output figure with
the view of that corner. Each view is first timed again under the
conditions it was written in, and all 556 input margins come back within
1 ps. The largest optimism of the views is listed below (positive figures
are on the unsafe side), on the databases of run R11 and of run R13, whose
partition is that of R12 and whose top clock drives the partition pins
with 0.87 to 1.76 ns of slew at the slow corner.

======  ===========  ==========  ==============  ===============  =====
corner  input setup  input hold  output, late    output, early    run
======  ===========  ==========  ==============  ===============  =====
slow    0.592 ns     0.537 ns    0.752 ns        -0.179 ns        R11
typ     0.302 ns     0.290 ns    0.378 ns        -0.032 ns        R11
fast    0.123 ns     0.218 ns    0.156 ns        0.102 ns         R11
slow    0.615 ns     0.580 ns    0.798 ns        -0.180 ns        R13
typ     0.307 ns     0.314 ns    0.403 ns        -0.033 ns        R13
fast    0.150 ns     0.207 ns    0.198 ns        0.053 ns         R13
======  ===========  ==========  ==============  ===============  =====

The views are written with no slew on ``clk``, whereas the top's clock
gates drive each partition's clock pin with up to 1.76 ns of slew. They
are also written without the 5% derating of the SDC, from the nominal
extraction at every corner, with one late clock-to-output figure for both
arcs, and without the delay of the partition's own port wires. On the R11
databases no failing path crossed the boundary in any mode or corner, and
the thinnest boundary path was a hold path at the fast corner from
``u_pair1/u_mac/pb_data[9]`` to ``u_beam_sum`` with 0.005 ns. The top's hold
repair against the views keeps 0.05 ns, which the fast view's 0.044 ns of
early optimism on ``pb_data`` nearly takes up, so the view check is part of
the hand-off checks.

On the databases of run R13 flat timing passes hold in every mode and
corner. Setup fails at the slow corner in func mode by 0.519 ns on the
top's own sample-port paths, which the top's sign-off also reports, and by
0.052 ns across the boundary on ``scan_in[5]`` into ``u_pair1``'s first
chain flop. In func mode the top gives ``scan_in`` 4.2 ns outside the
block, and its wire to the partition then leaves less than the partition's
own 3.0 ns, so the two budgets do not add up. In bist mode the top's
complex multiplier in ``u_ifft0`` fails setup by 0.112 ns.

On the databases of release run R14 no failing path crosses the boundary
in any mode or corner: in func and bist mode the scan ports now have 2.5 ns
outside the block (section 7). Hold passes in every mode and corner. Setup
fails at the slow corner in func (15 endpoints) and bist (4) by 0.489 ns on
the top's own sample-port paths, which the top's sign-off also reports.

On the databases of release run R16 no failing path crosses the boundary
either, and hold passes in every mode and corner. Setup fails at the slow
corner in func and bist by 0.072 ns on two of the top's own endpoints
behind ``m_axis_tready``, which the top's sign-off also reports.

On the databases of release run R17 (release 1.1) flat timing passes in
every mode and corner: setup +0.214 ns at the slow corner and hold
+0.002 ns at the fast corner, with no failing path in any class. Release
run R18 (release 1.2) gives the same figures.

The view check was run on the databases of release run R18 after that run
(it is not part of ``make signoff``), and fails. The top's clock reaches
the partition pins at the slow corner with 0.860 ns of slew at
``u_pair0``, 1.116 ns at ``u_pair1``, 0.203 ns at ``u_pair2`` and 0.270 ns
at ``u_pair3``: the pins of ``u_pair0`` and ``u_pair1`` hang straight on
their x1 root gates, and the long wires to the other two got a buffer in
the top's electrical repair. The largest optimism of the views, first
with the check as it stood at the release (each input driven by the
partition SDC's ``sg13g2_buf_2``, as in the R11 and R13 rows above), then
with the check of commit b7ba822, which leaves the drivers out
(runs/r18_view_check.txt and runs/r18_view_check_b.txt):

======  ===========  ==========  ==============  ===============  =========
corner  input setup  input hold  output, late    output, early    run
======  ===========  ==========  ==============  ===============  =========
slow    0.769 ns     0.492 ns    0.708 ns        -0.031 ns        R18
typ     0.391 ns     0.266 ns    0.355 ns        0.047 ns         R18
fast    0.191 ns     0.180 ns    0.172 ns        0.094 ns         R18
slow    0.135 ns     0.520 ns    0.708 ns        -0.031 ns        R18, b7ba822
typ     0.055 ns     0.301 ns    0.355 ns        0.047 ns         R18, b7ba822
fast    0.049 ns     0.199 ns    0.172 ns        0.094 ns         R18, b7ba822
======  ===========  ==========  ==============  ===============  =========

With the driver, 0.642 ns of the worst input setup figure (``bist_en``,
0.178 pF behind its pin) was the driver's delay, which the top counts on
its own side. Without it, hold and clock-to-output are worst at
``u_pair1``, whose flops see the clock 0.34 ns later from the pin than the
view's conditions give (2.386 against 2.043 ns at the slow corner). An
integrator who times the top with these views should keep these margins,
or time flat as ``make flat_timing`` does.

Since run R19 (commit 22d54b9) an ``sg13g2_buf_16`` beside each root gate
drives the partition's ``clk`` pin, and the top's tree is built around
it. On the databases of run R22 the pins see 0.077, 0.112, 0.168 and
0.187 ns of slew at the slow corner (``u_pair0`` to ``u_pair3``), and the
partitions' flops see their clock 2.134 to 2.179 ns after the pin against
2.043 ns in the view's conditions. The view check still fails, with these
largest optimisms (runs/r22_view_check.txt):

======  ===========  ==========  ==============  ===============  =====
corner  input setup  input hold  output, late    output, early    run
======  ===========  ==========  ==============  ===============  =====
slow    0.186 ns     0.304 ns    0.486 ns        0.017 ns         R22
typ     0.093 ns     0.191 ns    0.245 ns        0.079 ns         R22
fast    0.074 ns     0.144 ns    0.121 ns        0.122 ns         R22
======  ===========  ==========  ==============  ===============  =====

What is left comes from how the views are written (nominal extraction at
every corner, no derating, one late clock-to-output figure, no port
wires), not from the clock at the pins. How much each of these gives was
not measured. Flat timing of run R22 passes in every mode and corner:
setup +0.195 ns at the slow corner, hold +0.013 ns in shift mode and
+0.031 ns in func mode at the fast corner.


12 Open items
=============

Both levels are signed off with the release bars (release run R17, and
release run R18 from a clean checkout), and the present flow in run R22
(R21's clean build continued from the top's fix stage). The items below
are still open.

=================  =========================================================
item               state in run R22
=================  =========================================================
hold margin        +0.013 ns in shift mode at the fast corner on the top
                   (+0.002 ns in release run R18)
timing views       optimistic by up to 0.486 ns at the slow corner
                   (section 11), from how the views are written;
                   ``make view_check`` fails
=================  =========================================================
