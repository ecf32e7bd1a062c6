..
   ===========================================================================
   specification.rst  --  mazurka-dbf functional and cycle specification
   ===========================================================================

############################################
mazurka-dbf beamformer block: specification
############################################

1 Design
========

mazurka-dbf is one sub-band beamformer of a payload processor. It takes
eight antenna elements at 7.5 MS/s complex, transforms 64-point
overlap-save frames, weights and sums them bin by bin, and returns ``BEAMS``
beams (four in this build) to the time domain. A frame carries 32 new
samples per element. One frame slot is at least 512 cycles of the 120 MHz
core clock ``clk``.

The block is hardened in two levels. The partition ``dbf_pair`` serves the
element pair 2p and 2p+1 and is instantiated four times (``u_pair0`` to
``u_pair3``). The top ``dbf_top`` holds the stream ports, the frame
sequencer, the beam sum, two inverse transform engines with four beam banks,
the register file, the weight reload, the memory BIST controller and the
clock root. The block contains 16 SRAM macros.

The block was planned at about 80,000 cells, 16,000 in each partition and
16,000 in the top's own logic. The synthesized counts are listed below as
the size checks of the sign-off runs of release run R17 counted them,
with the cell area of the synthesis report (macros excluded). The block
row counts four partitions and the top. The top grew by 126 cells with
the stream input's restructure (25,161 in R12) and by 17 with the BIST's
element 7 (25,287 in R14).

=========  ========  ========  ================  ===========
level      planned   cells     buffers and ties  area (um2)
                               aside
=========  ========  ========  ================  ===========
dbf_pair   16,000    20,023    18,837            290,209
dbf_top    16,000    25,304    23,928            402,852
block      80,000    105,396   99,276            1,563,690
=========  ========  ========  ================  ===========

The top is 9,304 cells over its plan. Most of the difference is the second
inverse unit (``u_ifft1``, 10,335 cells with its collars and bank
wrappers), which transforms beams 2 and 3. The full-load workload (section
13) forms four beams, so ``BEAMS`` stays at 4 and the unit stays in. A
partition does not depend on ``BEAMS``, because its MAC takes one step
every two cycles whatever the beam count. Its FFT engine (9,466 cells,
6,837 of them in the complex multiplier) and its MAC (8,713 cells) hold
18,179 of its 20,023 cells.

The partitions run in lockstep. The frame sequencer starts every slot in all
four partitions in the same cycle, and every partition produces the same bin
of the same beam in the same cycle.

Ports, registers, resets and the outcome of requests that meet are specified
in *mazurka-dbf beamformer block: interface specification*.

2 Data flow
===========

The pipeline of one frame F is listed below. Slot s is the interval between
frame start s and frame start s+1.

======  ============  =======================================================
slot    level         work on frame F
======  ============  =======================================================
F       partition     32 sample instants are written into the history ring
F+1     partition     forward FFT of both elements into a spectrum buffer
F+2     both          partial beams formed bin by bin and summed into the
                      beam banks
F+3     top           inverse FFT of every enabled beam in its bank
F+4     top           output points 32 to 63 of each beam are streamed out
======  ============  =======================================================

The samples enter at ``s_axis_`` and are sent by ``dbf_stream_in`` to the
partition of their element. Each partition keeps the history of its two
elements, transforms them and multiplies the spectra by the weights of every
enabled beam. The four partial beams leave on ``pb_`` in the same cycle and
are added in the beam sum. Each inverse engine transforms the banks of two
beams, and ``dbf_stream_out`` reads the valid half of each result into the
output FIFO that drives ``m_axis_``.

The macros of the block are listed below. Every one is reached through a
wrapper (``dbf_sram_2p`` or ``dbf_sram_1p``) and tested through its BIST
port.

==================================  ================================  =====
instances                           macro                             count
==================================  ================================  =====
``u_pairP/u_bank0``, ``u_bank1``    RM_IHPSG13_2P_256x32_c2_bm_bist   8
``u_pairP/u_wram``                  RM_IHPSG13_1P_512x64_c2_bm_bist   4
``u_ifftE/u_bank0``, ``u_bank1``    RM_IHPSG13_2P_256x32_c2_bm_bist   4
==================================  ================================  =====

In a partition, ``u_bank0`` serves element 2p and ``u_bank1`` element 2p+1.
Words 0 to 127 of each bank are the history ring (four quarters of 32
words) and words 128 to 255 are the two spectrum buffers of 64 words. The
weight RAM holds plan A in words 0 to 255 and plan B in words 256 to 511.
In the top, beam bank b is ``u_bank(b mod 2)`` of inverse engine
``u_ifft(b / 2)`` and holds four buffers of 64 words.

3 Number formats and arithmetic
===============================

All values are two's complement. A complex word packs Q in the upper half
and I in the lower half, as the sample port does. The formats are listed
below.

=====================  ======  =============================================
value                  bits    layout
=====================  ======  =============================================
input sample           24      Q in 23:12, I in 11:0
ring word              32      Q in 31:16, I in 15:0, each the 12-bit value
                               sign-extended and multiplied by 8
spectrum word          32      Q in 31:16, I in 15:0
weight (one element)   32      Q in 31:16, I in 15:0, Q15 scale
weight word            64      element 2p in 31:0, element 2p+1 in 63:32
partial beam           40      Q in 39:20, I in 19:0
beam bank word         32      Q in 31:16, I in 15:0
output sample          32      Q in 31:16, I in 15:0
=====================  ======  =============================================

The notation below is used throughout. ``rnd(x, n)`` is
``(x + 2**(n-1)) >> n`` with an arithmetic shift (round half up).
``sat16(x)`` clips ``x`` to -32768..32767. ``bitrev6(p)`` reverses the six
bits of p.

3.1 Twiddle table
-----------------

For t = 0 to 31 the forward twiddle is ``Wr = floor(32767 cos(2 pi t / 64)
+ 0.5)`` and ``Wi = -floor(32767 sin(2 pi t / 64) + 0.5)``. The inverse
twiddle has the opposite sign of ``Wi``. Both engines use the same table.

3.2 Butterfly
-------------

Both transform engines are 64-point radix-2 decimation-in-frequency engines,
in place. Stage s (0 to 5) has half-span ``m = 32 >> s`` and processes its
32 butterflies in the order ``g = 0 .. 2**s - 1`` outer and ``i = 0 .. m-1``
inner, with ``p = 2 m g + i``, ``q = p + m`` and twiddle index
``t = i << s``. With inputs a (word p) and b (word q), and
``d = a - b`` computed on 17 bits for each component, the results are:

* ``p' = sat16((a + b + 1) >> 1)`` for each component
* ``q'r = sat16(rnd(dr Wr - di Wi, 16))`` and
  ``q'i = sat16(rnd(dr Wi + di Wr, 16))``

After stage 5, word p holds bin ``bitrev6(p)``. Every stage halves the
signal, so the forward transform gives ``DFT(x) / 64`` and the inverse gives
``(1/64) sum X[k] exp(+j 2 pi k n / 64)``. The saturation of p' never acts
and is kept for symmetry.

3.3 Forward transform input
---------------------------

Frame F of element e is the 64 points ``x[n]``. Points 0 to 31 are the ring
quarter of frame F-1 and points 32 to 63 the ring quarter of frame F, each
in sample order. Stage 0 reads ``a`` from the older quarter word i and ``b``
from the newer quarter word i, and writes both results into the spectrum
buffer at words p and q. Stages 1 to 5 work in the spectrum buffer.

3.4 Multiply-accumulate and beam sum
------------------------------------

For beam b and bin k of frame F, partition p forms

``P = S0[k] W0[b,k] + S1[k] W1[b,k]`` (complex, exact), and
``pb = rnd(P, 14)`` for each component, which fits 20 bits.

S0 and S1 are the spectrum words of elements 2p and 2p+1, read at word
``bitrev6(k)`` of the spectrum buffer. W0 and W1 are the two halves of the
weight word at address ``plan * 256 + b * 64 + k``, plan being the frame's
active plan (0 is plan A, 1 is plan B).

The top forms the beam bank word ``sat16(sum of pb over the contributing
pairs)``. Which pairs contribute to a frame is set in section 4.3. A frame
with no contributing pair has all bank words 0. The bank word of bin k is
written at word k of the frame's beam buffer.

3.5 Inverse transform and output
--------------------------------

The inverse engine runs the butterfly of 3.2 with the inverse twiddles over
the 64 bank words in place. Time point n of the result lies at word
``bitrev6(n)``. Points 32 to 63 are the output samples of the frame, in
order. Points 0 to 31 are the overlap and are discarded. The order in which
the output samples leave the block is given in the interface specification,
section 4.2.

4 Frame sequencing
==================

4.1 Slot counter and phase
--------------------------

The top has a free-running three-bit phase counter. A frame start happens
only in a cycle with phase 0, so every slot is a multiple of 8 cycles and
the bank schedules below repeat across slots. Slot cycle c counts from 0 in
the cycle in which ``ctl_frame_start`` is seen inside the partitions (the
cycle after the partition input flop captures it).

4.2 Start condition
-------------------

Frame start s+1 happens in the first phase-0 cycle in which all of the
following hold:

* RUN is set and the core is not in BIST.
* At least 512 cycles have passed since start s, also when RUN was cleared
  and set again in between.
* All 32 sample instants of frame s have been accepted, counting only the
  enabled elements of the interface specification, section 4.1 (no
  condition for the first start after reset, RUN or BIST). While no
  element is enabled, the instants of frame s are counted one per cycle (a
  frame collected ahead of its start is not counted this way).
* The beam buffer filled in slot s+1 (buffer ``(s-1) mod 4``, last used
  by frame s-5) has been drained.

The first start after reset or after RUN is set is frame 0. The samples
that fill a frame are accepted under the rules of the interface
specification, section 4.1.

4.3 Pair, beam and plan changes
-------------------------------

CTRL values and a swap request take effect at a frame start and belong to
the frame that starts. A frame keeps its settings through all its slots,
so the settings travel down the pipeline with the data.

A pair's samples are written only while its elements are enabled as the
interface specification, section 4.1, defines. The ring quarter of frame F is whole for
a pair when both of its elements were written in all 32 instants of F. A
pair contributes to frame F when it is enabled for F and its quarters of F-1
and F are both whole, because the FFT of F reads exactly these two. The
quarter of the frame before frame 0 (after reset, RUN or BIST) is never
whole, so the output of frame 0 is zero. A pair enabled again therefore
contributes from the second frame after the start that enables it, or from
the third when its source ran ahead of that start. A beam disabled for
frame F produces no output samples for F.

5 Bank and weight RAM schedule
==============================

5.1 Partition
-------------

Slot cycle c with ``c mod 8 = 0`` is a hold cycle of the FFT engine. In hold
cycles port A of both banks serves the MAC. At ``c = 8k`` (k = 0 to 63) it
reads spectrum word ``bitrev6(k)`` of the previous frame. The FFT engine
reads port A in every cycle that is not a hold and writes port B exactly
``FFT_LAT`` cycles after each read, so port B is free in every cycle with
``c mod 8 = FFT_LAT mod 8``. The input stage writes one word into each bank
(both elements of one instant, the same address) only in those cycles.

The FFT needs 384 read cycles. With one hold in every 8 cycles its reads
end by cycle 438 and its writes by ``438 + FFT_LAT``, which must be at most
470 (8% margin of the 512-cycle slot).

The MAC step for bin k and beam b is at ``c = 8k + 2b`` for every enabled
beam. It reads the weight RAM in that cycle. The weight write unit writes
the RAM only in odd cycles, so a reload never meets a MAC read. The partial
beam of the step leaves ``pb_data`` with ``pb_valid`` at cycle
``8k + 2b + PB_LAT``. Because the steps are 2 cycles apart, one complex
multiplier serves both elements of the pair in consecutive cycles, with the
element operands selected into registers a cycle ahead.

Ring quarters: during slot s the FFT reads quarters s-2 and s-1 (frame s-1),
the input writes quarter s and may run ahead into quarter s+1. Spectrum
buffer ``s mod 2`` is written by the FFT of slot s, and the MAC of slot s+1
reads it.

5.2 Top
-------

Beam bank b belongs to inverse engine ``b / 2``. Each bank holds four
buffers of 64 words. Frame F uses buffer ``F mod 4`` in all its top slots
(fill in slot F+2, transform in F+3, drain in F+4).

Each engine has one hold cycle in every 8 cycles, at a phase chosen so that
the beam sum writes of its two beams (bin k, in the same cycle) land in a
free port B cycle, ``FFT_LAT`` after the hold. The MAC steps of the two beams
of an engine are 2 cycles apart, so the even beam is delayed by 2 cycles in
the beam sum. The bank write follows ``pb_valid`` of the odd beam by exactly
``SUM_LAT`` cycles, which gives engine e the hold phase
``(2 + 4e + PB_LAT + SUM_LAT - FFT_LAT) mod 8``. Drain reads of both beams of
an engine use port A in hold cycles, at most one a hold. The inverse
transform ends by cycle 470 as in 5.1. Fill writes of the last bins of a
frame may spill into the first cycles of the next slot, and are written to
the buffer of their own frame.

6 Clocks and clocking
=====================

6.1 Clocks
----------

The clocks are listed below. Every clock is defined at its input port, and
none is asynchronous to another.

============  ==========  ===========  =====================================
clock         period      modes        source
============  ==========  ===========  =====================================
``clk``       8.333 ns    func, bist   core clock, 120 MHz
``axil_clk``  16.666 ns   func, bist   ``clk`` / 2 from the chip's clock
                                       controller, rising edges aligned
                                       with ``clk`` at the pins
``scan_clk``  40 ns       shift        scan shift clock, 25 MHz
============  ==========  ===========  =====================================

Paths between ``clk`` and ``axil_clk`` are synchronous and timed, and need
no synchronizer. The ``clk`` domain learns the phase of ``axil_clk`` from a
flop in the ``axil_clk`` domain that toggles on every ``axil_clk`` edge.
The ``clk`` domain keeps a copy of it, and the two differ only in the first
``clk`` cycle of each ``axil_clk`` period. A strobe from the ``axil_clk``
domain is high for one ``axil_clk`` cycle and is taken only in that first
``clk`` cycle, so it acts once. An event toward the ``axil_clk`` domain is
held until the register port has seen it (``wl_done``) or kept as a sticky
bit (ORDER_ERR).

6.2 Clock root
--------------

The clock root sits in the top. Each of the pins ``clk`` and ``axil_clk``
feeds a clock mux (``dbf_clock_mux``) that selects ``scan_clk`` when
``scan_mode`` is 1. The ``clk`` trunk then feeds six root gates
(``dbf_clock_gate``, test enable tied to ``scan_mode``), which are listed
below.

===============  ==========================================================
root gate        clocks
===============  ==========================================================
pair p (0 to 3)  the ``clk`` port of ``u_pairP``
engine e (0, 1)  inverse engine ``u_ifftE`` with its two beam banks
===============  ==========================================================

Each root gate enable is computed one cycle ahead and comes straight from a
flop placed beside the gate. The gate sits early on the tree, so its enable
setup check loses most of the insertion delay, and a flop next to it leaves
the whole period less that short wire.

The conditions that open each gate are listed below.

=========  ================================================================
gate       open in the next cycle when
=========  ================================================================
pair p     a frame starts with pair p working (enabled now or in one of the
           two previous frames, receiving samples or taking a weight word),
           during the first 536 slot cycles of a slot in which it works,
           during the first 32 cycles of the slot after one in which it
           worked, while its samples or a weight word for it are in
           flight, and throughout BIST
engine e   a frame starts whose inverse transform uses an enabled beam of
           the engine, while the engine transforms, while the beam sum
           fills its banks or the output stream drains them, and
           throughout BIST
=========  ================================================================

The tree of each level is built after placement from an ``sg13g2_buf_16``
root through ``sg13g2_buf_4`` and ``sg13g2_buf_8`` buffers, in clusters of
at most eight sinks within 50 um, because the kit's fanout limit of 8 binds
the tree too. In the top, each partition's ``clk`` pin is a sink whose
insertion delay is taken from the minimum and maximum clock-tree paths of
the partition's timing view, so the top's tree reaches that pin early by
the partition's tree delay. The slow view of the partition of run R23
gives 1.926 to 2.079 ns (minimum) and 2.603 to 2.756 ns (maximum) on the
rising edge, over clock slews of 0.02 to 0.45 ns at the pin.
Each partition's ``clk`` pin (0.143 pF in the view) is driven by an
``sg13g2_buf_16`` beside the partition's root gate. The buffer is put in
before the tree is built, so that the tree balances the partitions with
it. Without it, the x1 root gates drove the pins of ``u_pair0`` and
``u_pair1`` with 0.860 and 1.116 ns of slew at the slow corner (release
run R18), and the flops of those partitions saw their clock up to 0.34 ns
later from the pin than the views give. The
``axil_clk`` tree is far smaller than the core tree, so a chain of
``sg13g2_buf_16`` stages at its root brings the mean arrival at its flops
to that of the core flops, as the synchronous paths between the two clocks
require.

The partition's routed tree is summarized below (partition sign-off run
R12, func mode, slow corner unless stated). The top's tree is not
characterized here, because its ECO rounds have not finished.

==========================================  =================  ========
figure                                      value              limit
==========================================  =================  ========
clock pins on the tree                      2,344
mean clock arrival at the 2,339 flops       2.565 ns
range of arrival at the flops               2.386 to 3.072 ns
largest port-register offset from the mean  0.453 ns           0.5 ns
worst clock slew (typical corner)           125 ps             150 ps
==========================================  =================  ========

6.3 Unit gates and SRAM enables
-------------------------------

Inside a partition, unit gates stop the FFT engine, the MAC, the input stage
and the BIST collars when they have no work. In the top, the beam sum and
the output stream are gated by their own enables, and the BIST controller
is gated outside BIST. Synthesis adds gates for register groups with a
common enable. Every SRAM has MEN low in each cycle without an access.

The SRAM clock pins are clocked about 0.5 ns ahead of the surrounding flops.
The SRAM inputs need 0.7 to 1.05 ns of hold at the slow corner, more than a
flop's clock-to-output delay, and the earlier macro clock removes most hold
buffers and widens the read margin (section 12.3).

The clock pins of each macro are left off the tree while it is built and
are then driven by a tap buffer of their own (``sg13g2_buf_8``), placed
just outside the macro's halo on its pin edge. The tap is fed from a tree
buffer chosen for a short wire and an arrival near 0.8 ns before the mean
flop arrival, which is the 0.5 ns lead plus about 0.3 ns of tap delay. In
the top, the tap of a bank hangs below its engine's root gate, so the banks
stay gated with their engine. The macro clock arrivals at the partition's
tree stage (R10b, placement parasitics, slow corner) are listed below,
against a mean flop arrival of 2.591 ns. No routed figure of the lead is
reported.

=========  =============  ========
macro      clock arrival  lead
=========  =============  ========
u_bank0    2.077 ns       0.514 ns
u_bank1    2.040 ns       0.551 ns
u_wram     1.874 ns       0.717 ns
=========  =============  ========

7 Resets
========

The block has two resets, both active low. ``rst_n`` resets the ``clk``
domain, which includes the partitions, and ``axil_rst_n`` resets the
``axil_clk`` domain. Both the assertion and the release of each pass a
two-flop synchronizer (``dbf_reset_sync``) in its own domain, so every reset
change lands on a clock edge of its domain. The clocks run during reset.
Core settings live in ``clk``-domain registers that ``axil_rst_n`` does not
clear. In scan mode both synchronizers are bypassed so that reset is
controlled from the pins.

The minimum length of each reset, the effect of each reset alone and the
ports that refuse transfers meanwhile are given in the interface
specification, section 6.

8 Modes
=======

The block is timed in three modes, each with its own SDC file per level
(``constraints/dbf_pair`` and ``constraints/dbf_top``). The modes are
listed below.

=========  =============  ==========  =======================================
mode       clocks         scan_mode   setting
=========  =============  ==========  =======================================
``func``   ``clk``,       0           ``scan_en`` 0
           ``axil_clk``
``shift``  ``scan_clk``   1           ``scan_en`` left free
``bist``   ``clk``,       0           ``scan_en`` 0, BIST controller active
           ``axil_clk``               flop held at 1
=========  =============  ==========  =======================================

In shift mode ``scan_clk`` drives both clock trees. ``scan_en`` is left
free by case analysis, so the shift paths and the capture paths are both timed under
``scan_clk``, including capture paths between the two trees.

The macros' Liberty has no arc on BIST_EN, so the bist mode is defined by
the BIST controller's active flop rather than by that pin. With the flop
held at 1 the collars select the BIST paths, which are then timed at the
core clock.

9 Scan
======

The block is full scan. Every flop outside the macros is a scan flop, the
root clock gates pass the clock when ``scan_mode`` is 1, the clock gates
that synthesis infers pass it while ``scan_en`` is 1, and the reset
synchronizers are bypassed. In capture the inferred gates keep their
enables. Scan flops and chains are inserted by the
physical flow after synthesis.

Each chain stays in one clock domain or has a lockup latch where it changes
domain, and no chain is longer than 1,000 flops. The top ports carry
``NSCAN`` = 30 chains, five through each partition (``PSCAN``) and ten
through the top's own logic. The top's ten chains are held to the length of
a partition's chains (468 flops), because the longest chain sets the
tester's shift count. Synthesis gives 2,339 flops in a partition and 4,040
in the top's own logic (size checks of the sign-off runs R12), so a
partition's five chains hold 467 or 468 flops. The top's ten chains hold
98 flops on the register clock and nine of 438 on the core clock.

10 Memory BIST
==============

10.1 Algorithm
--------------

One controller in the top tests all 16 macros through their BIST ports at
the core clock. Group 0 is the twelve two-port banks, 256 words each, tested
together. Group 1 is the four weight RAMs, 512 words each, tested together
after group 0. Each group runs the eight elements listed below. Value 0 is
the background of the element and value 1 its complement.

=======  ==================  ======================  ============
element  address order       operations              background
=======  ==================  ======================  ============
0        up                  w0                      solid
1        up                  r0 w1                   solid
2        up                  r1 w0                   solid
3        down                r0 w1                   solid
4        down                r1 w0                   solid
5        up                  r0                      solid
6        address complement  w1 w0 r0 w0 w1 r1       checkerboard
7        address complement  w0 r0                   checkerboard
=======  ==================  ======================  ============

Elements 0 to 5 are March C-. Element 6 visits the words in the order a,
~a, a+1, ~(a+1) and so on, so every step to the next word changes the row
address. Its two back-to-back writes of opposite data expose a slow write
driver, and the address-complement order with fast row exposes a late word
line. These detection conditions are those of Table I of *A New Test
Paradigm for Semiconductor Memories in the Nano-Era*, section VI-A, combined
as in section VI-B. Weak faults of this kind pass a plain march test, as
section II of *DFT Scheme for Hard-to-Detect Faults in FinFET SRAMs*
explains. Each write pair is checked by the read after it.

Element 6 finishes each word before it steps to the complement, so its
first write to ~a, the one right after the row change, is overwritten
before any read, and a write that a late word line made fail there goes
unseen. Element 7 makes that write the one that is read: every word holds 1
from element 6, the write of 0 to ~a comes two cycles after the write of 0
to a, with opposite data on the bit lines since a and ~a hold opposite
checkerboard phases, and the read right after it sees whether the write
took. It is the transition write and read in address-complement order of
the combined test of section VI-B of *A New Test Paradigm for Semiconductor
Memories in the Nano-Era*. In this order a word of the lower half follows
~(a-1), not its complement, so the complement-write condition arises only
at the words of the upper half, each right after its complement.

The checkerboard background inverts alternate bits of a word and inverts
the whole pattern on odd addresses. Words a and ~a then hold opposite data,
so the step from a to ~a also reverses the data on the bit lines at the row
change. In group 0, elements 0 to 5 use port A. In element 6 the first
write pair goes through port A and is read through port B, and the second
goes through port B and is read through port A, so the write driver of
port B, the datapath's write port, gets the same stress. Element 7 writes
and reads through port A.

10.2 Run length
---------------

Every element touches every word, and the eight elements hold 18 operations
per word. Group 0 takes 256 x 18 = 4,608 cycles and group 1 takes
512 x 18 = 9,216 cycles. The run adds 16 cycles to enter and leave: the
start cycle, four cycles to open the root gates, one cycle of BIST_EN ahead
of the first request, six cycles for the last compare to return and four
cycles for every collar to see BIST_EN fall. A full run is 13,840 cycles,
about 115.3 us at 120 MHz.

10.3 Collars and fail capture
-----------------------------

Every macro has a collar that drives its BIST port from the ``bist_`` bus
and compares its read data locally. The collars hold MEN and BIST_MEN low
for one cycle on each side of a BIST_EN change, as the macro datasheet
requires, and each macro's CLK and BIST_CLK come from one clock net. Fail
flags of the top's banks are delayed by the two cycles that a partition
adds (input and output port flops), so that one address history serves all
16 macros. The controller keeps the first failing cycle only. It reports
the lowest-numbered failing macro of that cycle and the address of the
failing access. The report registers and the macro numbering are given in
the interface specification, section 5.6.

BIST starts only on a stopped core. A BIST start clears the residency of
both plans and the settings of frames still in the pipeline, whose data the
test patterns overwrite.

11 Floorplan
============

11.1 Partition
--------------

The partition is a 1.3:1 rectangle, wider than tall, and is drawn here in
R0 with its port edge east. Utilization is the standard-cell area (fill
excluded) over the core area less the macro area, and the floorplan sizes
the core for 56% on the routed partition.

The macro area of a partition is 2 x 96,267 um2 (two-port banks, 702.83 by
136.97 um) plus 150,102 um2 (weight RAM, 784.48 by 191.34 um), 342,636 um2
in all. The core area is the macro area plus the cell area at the
floorplan, grown by 3% for placement repair and by 10% for the tree, scan
and later repair, over 0.56. The floorplan of the partition of sign-off run
R12 (made in R10b) started from 332,311 um2 of cells, after the synthesis
buffers were removed and the scan flops, port buffers and tie cells were
added, which gives

``332,311 x 1.03 x 1.10 / 0.56 + 342,636 = 1,014,972 um2``.

At 1.3:1 this is 883.60 um tall. Rounded down to whole rows of 3.78 um and
to the 1.44 um grid (the width of ``sg13g2_inv_1``), the core is 1,152.00 by
880.74 um (233 rows), or 1,014,612 um2. The core is inset from the die by
5 um rounded up to the grid (5.76 um east and west, two rows or 7.56 um
north and south), so the die is 1,163.52 by 895.86 um. As routed in
sign-off run R12 the partition holds 380,463 um2 of cells, which fill 56.6%
of the 671,977 um2 of core outside the macros (section 12.2).

The macros stand against the west core edge with their pin edges toward the
logic. The weight RAM takes the highest row that fits, ``u_bank1`` stands at
least 60 um below it on the row grid, ``u_bank0`` takes the south core
edge, and the FFT band between the banks takes the rest, which must be at
least 280 um. The column is listed below from north to south (partition of
sign-off run R12). Its items add up to the 880.74 um core height.

===============  =========  ===========  ===================================
item             height     orientation  content
===============  =========  ===========  ===================================
gap              1.44 um
``u_wram``       191.34 um  R0           pins facing south
weight band      63.37 um                weight capture flops
``u_bank1``      136.97 um  R0           pins facing south
FFT band         350.65 um               butterfly, between the pins of
                                         both banks
``u_bank0``      136.97 um  MX           pins facing north
===============  =========  ===========  ===================================

Each macro has a halo of 10 um east and west and 5 um north and south, which
keeps cells out and cuts the rows. The logic column between the macros and
the port edge is 1,152.00 - 784.48 = 367.52 um wide beside the weight RAM
and 1,152.00 - 702.83 = 449.17 um beside the banks, less the 10 um halo.
The floorplan requires at least 200 um. The column holds the MAC next to the
port edge and the ``pb_`` ports, the port registers, the input stage, the
sequencer, the weight write and the collars. Macros keep R0, MX, MY or
R180, never a 90 degree turn.

Every SRAM read port is captured in flops placed at the macro's pin edge,
with no logic before the flop. Unused mask inputs are tied.

11.2 Top
--------

The four partitions stand two by two, the left column in R0 and MX and the
right column in MY and R180, so that every port edge faces the vertical
spine. Every partition's ports lie at the end of its port edge nearest the
die's horizontal center line. The slots are listed below (top sign-off run
R12).

===========  ===========  ===========  ========================
partition    slot         orientation  lower left corner (um)
===========  ===========  ===========  ========================
``u_pair0``  lower left   R0           30.24, 30.24
``u_pair1``  upper left   MX           30.24, 948.78
``u_pair2``  lower right  MY           2,017.44, 30.24
``u_pair3``  upper right  R180         2,017.44, 948.78
===========  ===========  ===========  ========================

The spine is the 702.83 um width of a beam bank with 60 um of routing on
each side, rounded up to the 1.44 um grid, 823.68 um in all. The banks are
centered on the spine and rounded down to the grid, so they stand 59.04 um
from the west partitions and 61.81 um from the east ones. Each engine's
nets to the center of the spine pass its inner bank on both sides. With
about 29 um on each side, the planned 760 um spine, global routing left
1,274 overflows beside the lower banks.

The spine holds the top's logic and its four banks, two above and two below
the center, with the pin edges of each pair facing the engine between them.
Its height is that of the partition columns, 1,814.40 um, and the center
takes what the banks and bands leave. The spine is listed below from north
to south (top sign-off run R12).

===================  =========  ===========  ============================
item                 height     orientation  content
===================  =========  ===========  ============================
gap                  2.89 um
``u_ifft0/u_bank0``  136.97 um  R0           pins facing south
band 0               422.47 um               inverse unit ``u_ifft0``
``u_ifft0/u_bank1``  136.97 um  MX           pins facing north
center               418.69 um               beam sum, both streams,
                                             register file, sequencer,
                                             BIST controller
``u_ifft1/u_bank0``  136.97 um  R0           pins facing south
band 1               422.47 um               inverse unit ``u_ifft1``
``u_ifft1/u_bank1``  136.97 um  MX           pins facing north
===================  =========  ===========  ============================

Each band is 420 um rounded up to whole rows. The placer holds each inverse
unit in a region of its band less the bank halos, 803.68 by 412.47 um, so
that its own nets never cross a bank. Placed without a band, an engine
spread across its inner bank, and thousands of its nets crossed that bank
on TopMetal1, the only layer that runs upright over a bank. The banks have
the partition's halos of 10 um east and west and 5 um north and south.

The upper and lower partitions of a column are separated by a plain channel
of 22.68 um (20 um rounded up to six rows, at most 25 um), which carries
the sample stream from the west edge pins and the beam stream to the east
edge pins. A ring margin of 30.24 um (30 um rounded up to the grid)
surrounds the partitions. The die follows from the partition size:

* width 2 x 1,163.52 + 823.68 + 2 x 30.24 = 3,211.20 um
* height 2 x 895.86 + 22.68 + 2 x 30.24 = 1,874.88 um

The core is 3,150.72 by 1,814.40 um (top sign-off run R12).

11.3 Pins
---------

The top's pin edges are listed below. Partition pins all lie on the
partition's port edge.

=======  ==================================================================
edge     pins
=======  ==================================================================
west     ``s_axis_``
east     ``m_axis_``
south    ``s_axil_``, ``scan_``, ``bist_``, ``clk``, ``axil_clk``,
         ``rst_n``, ``axil_rst_n``
=======  ==================================================================

11.4 Power grid
---------------

The block has one supply pair, VDD and VSS. A partition routes signals on
Metal1 to Metal5. Its grid is Metal1 rails, Metal5 straps that also cross
the SRAM supply pins on Metal4, and TopMetal1 straps, which are its supply
pins.

The top routes signals up to TopMetal1 and keeps TopMetal2 for power. Its
grid is a ring in the margin, TopMetal1 straps in the spine and the
channels, and TopMetal2 straps across the whole die that land on the
partitions' TopMetal1 pins. The top's supply pins are six taps per rail on
TopMetal2, three at the north edge and three at the south edge, and the
drop is measured from the taps.

12 Budgets
==========

12.1 Frame slot
---------------

A frame of 32 new samples per element every 512 cycles of 120 MHz is
120 MHz x 32 / 512 = 7.5 MS/s per element. The input then averages
8 x 32 / 512 = one sample every two cycles, and with four beams the output
averages 4 x 32 / 512 = one sample every four cycles. The drain reads both
beams of each engine once in every 8 cycles, so it can deliver twice the
average output rate.

The partition FFT engine needs 384 read cycles and holds in one cycle of
every eight, starting at slot cycle 1. Each group of eight cycles gives
seven reads, so 54 groups end at cycle 431 with 378 reads, and the last six
reads end at cycle 438. The writes end FFT_LAT = 10 cycles later, at cycle
448. Every engine phase must end by cycle 470, which keeps 42 cycles (8% of
the 512-cycle slot) in reserve. The FFT writes end 22 cycles inside that
limit. The inverse engines hold in the same way at their own phase, so
their reads end at cycle 439 and their writes at 449, 21 cycles inside the
limit. The schedule check (``model/schedule.py``) confirms these figures and
that no access is lost.

12.2 Partition area
-------------------

The partition area is derived in section 11.1 from the macro area and the
cell area. The cell count and area at each stage are listed below (fill
excluded).

===================================  ======  ==========  ==================
stage                                cells   area (um2)  run
===================================  ======  ==========  ==================
synthesis                            20,023  290,209     partition sign-off
                                                         run R12
floorplan, scan flops and tie cells  21,722  332,311     R10b
routed, after the hold stage         24,711  380,463     partition sign-off
                                                         run R12
===================================  ======  ==========  ==================

The routed cells fill 380,463 / 671,977 = 56.6% of the core outside the
macros, against the 56% planned. From the floorplan they grew by 14.5%,
where the core sizing allowed 13.3% (1.03 x 1.10). The sign-off report's
utilization of 71.3% counts the macros with the cells over the whole core.

12.3 SRAM read paths
--------------------

A read is launched by the macro clock and captured in the flop at the pin
edge. At the slow corner the period of 8.333 ns less 0.25 ns setup
uncertainty leaves 8.083 ns. The two-port banks read in 5.25 ns, or 5.51 ns
with the 5% late derate, which leaves about 2.5 ns. The weight RAM reads in
6.4 to 6.7 ns, or up to 7.04 ns derated, which leaves about 1 ns. The early
macro clock (section 6.3) adds its lead to both margins. The routed worst
slacks of the read paths at the slow corner in func mode are listed below
(partition sign-off run R12).

=====================  ===========  ===========================
read path              worst slack  endpoint
=====================  ===========  ===========================
two-port bank, port A  2.498 ns     ``u_bank0/a_rdata[13]``
two-port bank, port B  2.343 ns     ``u_bank1/b_rdata[31]``
weight RAM             1.374 ns     ``u_wram/rdata[16]``
=====================  ===========  ===========================

The partition of that run holds 341 hold delay cells, 340 from the flow's
hold repair (``sg13g2_dlygate4sd3_1``) and one from the hold stage
(``sg13g2_dlygate4sd1_1``). Of these, 35 drive a macro input.

12.4 Partition ports
--------------------

Every partition port meets a flop on both sides. The partition SDC gives
each port 3.0 ns outside the partition, in both directions. The top then
has at most 3.0 ns from its launching flop to the partition edge and from
the edge to its capturing flop, and the partition keeps 8.333 - 0.25 - 3.0
= 5.08 ns, more than 5 ns on either side of the boundary. The flat paths
across both levels are checked by the project's flat timing script, whose
figures are kept in *mazurka-dbf beamformer block: integration notes*,
section 11. The budgets of the top ports are given in the same notes,
section 4.

12.5 IR drop
------------

The static IR-drop limit is 2% per rail at 1.25 times full-load power,
which is 2% / 1.25 = 1.6% at full-load power. The drops of the two levels
add, so the limit is shared as 1.0% for the top (taps to partition pins)
and 0.6% inside a partition. The static drops at full load on the routed
databases are listed below, from the sign-off runs of run R32s.
The partition's drop is taken from its TopMetal1 supply pins at its own
power, and the top's from its TopMetal2 taps at the power of the whole
block.

=========  ========  ===============  ===============  =====  ==========
level      power     VDD drop         VSS drop         limit  limit used
=========  ========  ===============  ===============  =====  ==========
partition  48.9 mW   1.17 mV (0.10%)  1.03 mV (0.09%)  0.6%   16%, 14%
top        273.6 mW  9.59 mV (0.80%)  8.92 mV (0.74%)  1.0%   80%, 74%
=========  ========  ===============  ===============  =====  ==========

The two levels add to 0.90% on VDD at full-load power, 56% of the 1.6%
limit. A static drop scales with the current, so at 1.25 times full-load
power the block drops about 1.12% against the 2% limit.

12.6 Power
----------

Power is taken at the typical corner on the routed, extracted netlists with
the activity of each workload, each over a window as long as the
full-load window of the testbench (ten frame slots). The partial-load
window is slots 7 to 16 of its run, which holds the partial setting from
frame 3 to frame 17, so every stage works on partial frames. The idle
window starts after the last frame has left. The limits are listed below
with the ratios measured on the routed netlists of run R32s
(``make power-ratios``, a step of ``make signoff``), SRAMs counted by
access (section 12.7).

======================  ========================================  =====
ratio                   limit                                     R32s
======================  ========================================  =====
idle to full load       standard-cell power at most 15%           3.8%
partial to full load    total power, SRAMs included, at most 65%  63.6%
======================  ========================================  =====

The block drew 275.17 mW at full load, 175.07 mW at partial load and
6.94 mW idle over those windows (``make power-reports`` on the databases
of R32), and the ten slots of each window lie within 1.29%, 0.58% and
0.23% of its mean. Release runs R17 and R18 (release 1.1 and 1.2), with
partial load taken over slot 7 alone and idle over 26 us, gave 4.3% and
63.9%. Over the bench's earlier partial-load window, in which the
partitions already worked on the next frames with every beam and pair
on, the partial ratio read 75.6% on the netlists of R11.

Outside BIST the BIST controller is clock gated, and the beam sum and output
stream are gated by their enables, so that idle power is held by the clock
trunk, the register file and leakage.

12.7 SRAM power
---------------

The full-load window holds only sustained frames, in which every SRAM port
cycles at its steady rate. An SRAM's internal power is counted by access:
each rising edge of a macro clock with the macro enabled is one read or one
write, charged with the typical Liberty's energy for that access, and
every other clock edge with the Liberty's idle-state energy. The energies
and the rates in the full-load window are listed below (measured on the
netlists of run R11 at the sign-off command's seed).

==============================  =========  ==========  ===================
macro, level                    read (pJ)  write (pJ)  accesses per us
==============================  =========  ==========  ===================
two-port bank, partition        26.006     33.450      104.43 R, 96.34 W
weight RAM, partition           68.897     --          59.67 R
two-port bank, top              26.006     33.450      96.96 R, 104.43 W
==============================  =========  ==========  ===================

The power check of the sign-off command takes each enable as independent of
the clock and of the other pins, and gives 5.220 mW for a partition bank,
2.138 mW for the weight RAM and about 6.276 mW for a top bank. The count
gives 6.192 mW, 4.193 mW and 6.297 mW, pins and idle-state edges included.
The differences, 0.972 mW, 2.055 mW and 0.020 mW for each instance, are
added to each level's power with ``[power] macro_mw``, so that the power and
IR checks are at no less than the counted power.

13 Workloads
============

The testbench drives three workloads, which are listed below. Bench runs are
named by their plusargs.

==============  ==============================================================
run             workload
==============  ==============================================================
full load       all elements, four beams, full-scale random samples, every
                SRAM cycling
partial load    beams 2 and 3 off and pair 3 out of service, switched off and
                on again mid-stream
idle            sample stream stalled, both plans resident, register port
                active
==============  ==============================================================

The full-load run has exactly the plusargs ``+test=full_load``, is the power
workload, and prints ``FIGURE frame_cycles N``. N is the longest interval in
cycles between consecutive completed output frames in its sustained window
and must be at most 512.

14 Package constants
====================

The package ``dbf_pkg`` holds the constants below.

==============  =======  ==================================================
name            value    meaning
==============  =======  ==================================================
BEAMS           4        beams formed
SLOT_CYCLES     512      minimum slot length
FFT_LAT         10       engine read to write, cycles
PB_LAT          8        MAC step to ``pb_valid``, cycles
SUM_LAT         5        odd-beam ``pb_valid`` to beam bank write, cycles
SRAM_LAT        2        request cycle to wrapper read data, cycles
PSCAN           5        scan chains of a partition
NSCAN           30       scan chains at the top ports
==============  =======  ==================================================
