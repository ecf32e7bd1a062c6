..
   ===========================================================================
   r02_partition_placement.rst -- partition placement and the MAC select fix
   ===========================================================================

##########################################
R02 Partition placement, slow-corner setup
##########################################

1 Run
=====

``make dbf_pair_place THREADS=8`` on the synthesized partition: floorplan at
56% utilization, scan flop replacement, power grid, global placement
(routability driven, not timing driven), ``repair_design`` and detailed
placement. Timing is read at the slow corner (1.08 V, 125 C) with ideal
clocks, placement parasitics, 5% derates and 0.25 ns setup uncertainty.

2 Cause
=======

The first placement missed setup by 4.34 ns. The report named one unit:

::

  u_mac/second_element$_DFF_PN0_/Q   fanout 64 through six sg13g2_buf_1   2.92 ns
  u_mac/_09015_/Y ... 16x8 partial product carry chain                   12.05 ns
  u_mac/low_q[2][23]$_DFF_P_/D       required 7.71 ns   slack -4.34 ns

The element select of the shared complex multiplier fanned out to 64 operand
mux bits in the same stage as the partial products. Without wires the stage
had 2 ns of slack, and the buffer tree that placement added took all of it.

3 Fix
=====

The MAC now selects its element operands one cycle earlier, into two 32-bit
registers, so the select's buffer tree ends at a register. The FFT engine's
multiplier was rebalanced at the same time: its pre-adds and the saturation
moved into the engine's own registers, which freed a stage for a 9x9 split of
the partial products. All latencies seen outside the units are unchanged, and
the unit tests and bench runs pass bit-exact.

4 Results
=========

The figures before and after are listed below.

==================  ==========  ==========  =========  ========  =======
netlist             WNS (ns)    TNS (ns)    failing    cells     flops
==================  ==========  ==========  =========  ========  =======
first synthesis     -4.34       -386.13     188        19,576    2,100
operand select fix  -0.14       -0.74       9          20,017    2,317
==================  ==========  ==========  =========  ========  =======

The remaining nine endpoints are ``u_mac/low_q`` and ``high_q`` bits 22 and
23, from the weight operand register through about 32 loads. The slack is
inside 5% of the period (-0.42 ns), and the tree stage's timing repair is
expected to close it. The hold figure at this stage (-0.53 ns, ideal clocks)
is the SRAM input hold that the plan expects to be covered by clocking the
macros early and by hold repair after the tree.

The core is 1,111.68 um by 854.28 um (aspect 1.30), sized from 330,328 um2
of standard cells after scan replacement and 342,636 um2 of macros. After
placement and repair the cells take 338,396 um2, 55.8% utilization by the
floorplan check. The placer's routing estimate showed 25.6% of its tiles
overflowed, which is to be read at global route. Not checked at this stage:
the fast corner, clock tree and parasitics.
