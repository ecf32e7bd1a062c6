..
   ===========================================================================
   r01_first_synthesis.rst -- cell counts of the first full synthesis
   ===========================================================================

################################
R01 First synthesis, both levels
################################

1 Run
=====

Yosys synthesis of both levels with ``flow/synth/synth.tcl`` (``make
synth``), slow-corner Liberty, hierarchy kept, inferred clock gates, at
``BEAMS`` = 4. The partition is synthesized alone. The top sees ``dbf_pair``
as a black box. Counts include the buffers that ABC inserts (1,175 in the
partition), which the placement stage removes before it sizes the core.

2 Results
=========

The measured sizes are listed below against the planned ones.

=============  ==========  ==========  ===============
level          planned     measured    area (um2)
=============  ==========  ==========  ===============
dbf_pair       16,000      20,017      288,000
dbf_top        16,000      25,112      399,000
block          80,000      105,180
=============  ==========  ==========  ===============

The largest units are listed below (cells, with buffers).

===========================  ======  =====================================
unit                         cells   note
===========================  ======  =====================================
partition MAC                8,742   one complex multiplier, time shared
partition FFT engine         9,228   of which 6,776 in the multiplier
top inverse engine (each)    9,062   of which 6,987 in the multiplier
top beam sum                 1,482
top output stream              910
top register file              578
top BIST controller            360
===========================  ======  =====================================

3 Sizing decision
=================

``BEAMS`` stays at 4. The partition does not depend on ``BEAMS`` (the MAC
runs one step every 2 cycles whatever the beam count), so a smaller value
would only remove the second inverse engine from the top, about 9,000 cells.
The full-load workload of the requirements uses four beams, which rules out
``BEAMS`` = 2. The measured sizes are reported as they are. No function was
cut and no logic was added to reach a size.

The MAC was first built with two complex multipliers (16,183 cells in the
MAC, 27,300 in the partition). Because the schedule issues one MAC step every
2 cycles, one multiplier serves both elements in consecutive cycles with the
same latency, which saved 7,700 cells and stands in the RTL.
