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
and flagged in STATUS.ORDER_ERR. A pair that becomes enabled is expected from
the source's next instant, so the source need not know when the frame start
or the write that enables it falls. The block finds the source's instants
from the samples of pairs set in CTRL.PAIR_EN and, while it counts no
enabled pair, from the order of all samples (interface specification,
section 4.1). A source that sends every element in one fixed ascending
order in each instant, whatever CTRL.PAIR_EN holds, keeps these rules. A
source that leaves out the samples of pairs not set, or sends them out of
order, keeps them while the block counts an enabled pair across every
change. Across a change that leaves none, its new pair can count one
instant early or late.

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
databases of run R32, runs/r32_power_reports.txt; release 1.3 gave 275.4,
175.4 and 6.9 mW, runs/r29_power_reports.txt). The
figures rest on zero-delay activity and, for the SRAMs, on accesses
counted from the enable waveforms with the kit's typical-only Liberty, so
they are estimates.

=======================  =========  ============  ======
part                     full load  partial load  idle
=======================  =========  ============  ======
pair 0                   49.2 mW    44.0 mW       0.0 mW
pair 1                   49.1 mW    44.0 mW       0.0 mW
pair 2                   49.1 mW    43.9 mW       0.0 mW
pair 3                   49.3 mW    0.1 mW        0.0 mW
inverse engines          24.7 mW    12.3 mW       0.0 mW
beam banks               25.3 mW    12.7 mW       0.0 mW
top clock tree           21.8 mW    14.1 mW       5.5 mW
register file            0.2 mW     0.2 mW        0.3 mW
rest of the top          6.4 mW     4.0 mW        1.1 mW
leakage                  0.03 mW    0.03 mW       0.03 mW
total                    275.2 mW   175.1 mW      6.9 mW
=======================  =========  ============  ======

Idle standard-cell power is 3.8% of full load (limit 15%) and partial
load is 63.6% of full load with the SRAMs (limit 65%). The partial-load
window is slots 7 to 16 of its run, in which every stage works on partial
frames, and the idle window is as long as the full-load window. The power
of single slots stays close to each window's mean, as listed below.

=============  ==========  ==========  ==========  ==========
workload       min         max         mean        std/mean
=============  ==========  ==========  ==========  ==========
full load      274.60 mW   278.15 mW   275.29 mW   0.36%
partial load   174.80 mW   175.81 mW   175.16 mW   0.19%
idle           6.93 mW     6.95 mW     6.94 mW     0.08%
=============  ==========  ==========  ==========  ==========

The worst static drops at full load are listed below, from the sign-off
runs of run R32s. The top's drop is taken from its
taps at the power of the whole block.

=========  ===========  ===================  ===================  ========
level      power        drop VDD             drop VSS             limit
=========  ===========  ===================  ===================  ========
partition  48.9 mW      1.17 mV (0.10%)      1.03 mV (0.09%)      0.6%
block      273.6 mW     9.59 mV (0.80%)      8.92 mV (0.74%)      1.0%
=========  ===========  ===================  ===================  ========

The power ratios of release runs R17 and R18 (``make power-ratios`` on
their routed netlists, partial load over slot 7 alone) were 4.3% and
63.9%. Over the sustained windows release run R29 gave 3.8% and 63.7%,
and run R32s gives 3.8% and 63.6%.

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

Neither abstract carries antenna values, and the SRAMs' LEF carries none
either. Each level therefore puts an antenna diode (``sg13g2_antennanp``)
on the net of each of its input ports, of each input of a partition or an
SRAM, and of each top cell input that a partition output drives, at the
pin, legalised in the rows beside it (``flow/lib/edge_diodes.tcl``). A
chip wire into an input port thus reaches a diode inside the block, joined
through the block's own metal. Where the rows beside a pin are full the
diode stands further off; how far, and the antenna ratios of the top's
GDS with a diode counted only from the metal that joins it, are in the
README (``make check_diodes`` and ``make kit_rules``).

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
The ``bist`` mode reads ``LEVEL_bist.sdc`` before ``LEVEL_func.sdc``, so
that the reference register is one that the clock reaches with the BIST
case analysis in place.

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

Each view is measured from the partition's routed netlist, in a session of
its own corner (``flow/lib/timing_view.tcl``), with the extraction that
sign-off uses at that corner, the 5% derates of the partition's SDC and the
partition's port wires. Its figures are tables over the clock slew at
``clk`` (0.02 to 0.45 ns), because the four copies see different slews
from the top's tree and their flops' clock follows it. Each input margin
is a table over the data slew at the pin as well (0 to 2.0 ns, eleven
points), because the top's drivers give the partition inputs slews up to
1.67 ns at the slow corner, and a slow edge needs more setup and less
hold. The figures are listed below.

===================  =======================================================
figure               content
===================  =======================================================
input setup, hold    ``setup_rising`` and ``hold_rising`` margins to
                     ``clk``, over the clock slew and the data slew,
                     derated as inside the partition
clock to output      two ``rising_edge`` arcs, late and early (the early one
                     with ``min_delay_flag``), over the clock slew and the
                     load (0 to 0.4 pF), with the output slew
clock tree           ``min_clock_tree_path`` and ``max_clock_tree_path``,
                     the earliest and latest clock at the partition's flops
capacitance          each input's pins and port wire; outputs 0, since the
                     arcs already hold the port wire
===================  =======================================================

The clock-to-output arcs are stored without the 5% cell derate, because
the block's SDC derates the view's arcs as it derates any cell
(``set_timing_derate -cell_delay``, 1.05 late and 0.95 early). Chip timing
must apply the same cell derate to the partition copies, or the arcs are
optimistic by 5%. The input margins already hold the partition's derate,
and no ``-cell_check`` derate is set, so they are used as they stand.

``make view_check`` times the partition netlist at each corner with the
clock slew that the top gives each copy at its pin, the slews that the
top gives its inputs (late for setup, early for hold) and no driving
cell, and reads each view at those slews. It fails on any figure that is more than
0.010 ns optimistic or more than 0.100 ns pessimistic against any copy, and
it is a step of ``make signoff``. The views written by
``write_timing_model`` up to run R22 were optimistic by up to 0.486 ns at
the slow corner. Most of that came from the missing derates and the
nominal extraction (runs/r23_views.rst, section 3.2).

Up to run R26 the input margins were taken at an ideal data edge. Read
at the slews that the top gives, those views were optimistic by up to
0.513 ns at the slow corner (``scan_in`` setup at ``u_pair3``, 1.656 ns of
slew) and pessimistic by up to 0.465 ns for hold (run R27,
runs/r27_view_data_slew.rst). The largest optimism and pessimism of the
views over the data slew against the partition netlist are listed below,
by figure class, from run R32s (``make signoff`` on the databases of run
R32, whose top was placed, repaired and signed off against these views;
clock slews at the four pins 0.08 to 0.19 ns at the slow corner, data
slews up to 1.456 ns at the slow corner and 0.654 ns at the fast
corner). Each view gives its own database back at a clock slew of 0.1 ns
and a data slew of zero to within 0.1 ps.

======  ==================  ==================
corner  worst optimism      worst pessimism
======  ==================  ==================
slow    0.003 ns            0.002 ns
typ     0.002 ns            0.002 ns
fast    0.002 ns            0.002 ns
======  ==================  ==================

Flat timing of run R32s passes in every mode and corner: setup
+0.164 ns at the slow corner, hold +0.026 ns at the fast corner in shift
mode. Run R26, on the views at an ideal data edge, read +0.248 ns and
+0.033 ns.

12 Open items
=============

Both levels are signed off with the release bars on the databases of run
R44, laid out from the present RTL (runs R44 and R44s,
runs/r44_first_sample.rst); the figures of sections 8 and 11 are from
earlier runs, as each names. The items below are open.

=================  =========================================================
item               state
=================  =========================================================
top setup margin   +0.089 ns in R44, on the register path from
                   ``u_bist_ctrl/active`` to ``u_stream_in/s_axis_tready``;
                   the sample port's paths meet it through later clocks
                   at 18 registers (the skew stage of the top's flow)
port budgets in    the partition's stages and the ECO rounds read the SDC
the flow           before the parasitics, so their port budgets may refer
                   to another register than sign-off's; only the top's
                   shift-mode hold stage reads them first. On the first
                   ECO rounds' input databases of R28 port-bound paths
                   move by up to 0.057 ns; the worst register paths do not
clock leaf nets    no spacing rule, so a signal routed beside a leaf net
                   moves the clock-pin slew (126.6 ps in R32 against the
                   150 ps limit)
GDS header         the GDS writer stamps the date, so the hand-off GDS
                   files of two runs of the same database differ
partition          57.7% of the partition's core less its macros holds
utilization        standard cells in run R44, against 56% +-1.5 in the
                   specification: the antenna diodes and the fix stage's
                   buffers add about 7,200 um2 (README)
disabled tag out   a source that sends a disabled pair's tag out of
of order           ascending order inside an instant, just as a start
                   adds a pair, gets ORDER_ERR and one ring word that
                   mixes two of its instants; a source that keeps
                   ascending order is not affected
=================  =========================================================
