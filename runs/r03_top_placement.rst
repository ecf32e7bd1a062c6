..
   ===========================================================================
   r03_top_placement.rst -- first placement of the top with partition views
   ===========================================================================

############################
R03 Top placement, first run
############################

1 Run
=====

``make dbf_top_place THREADS=8`` on the synthesized top, with the placed
partition's abstract LEF and its slow-corner Liberty model. The die is
3,257.28 um by 1,958.04 um: four partitions two by two (``u_pair0`` R0 lower
left, ``u_pair1`` MX upper left, ``u_pair2`` MY lower right, ``u_pair3`` R180
upper right), a 760.32 um spine with the four beam banks, 22.68 um channels
and a 30.24 um ring margin. The floorplan check passes (pin sides, six taps
per rail, macro orientations).

2 Result
========

Setup at the slow corner misses by 2.31 ns on one path family, the core reset
into the partitions:

::

  u_core_reset_sync/stage2$_DFF_P_/Q         0.288
  fanout5662 ... fanout5634 (four sg13g2_buf_1)      4.141
  u_pair2/rst_n                              arrival 4.200
  macro clock tree delay -1.706, library setup time -4.488
  slack -2.311 (VIOLATED)

The reset crosses the spine on a chain of minimum-size buffers, and the
partition's model charges the partition's own reset tree as 4.49 ns of setup,
because the model was written from the placed partition before its tree and
timing repair. TNS is -25.76 ns. Every other path in the top meets.

3 Next
======

The partition views must be rewritten from the routed partition, and the top
reset net gets timing repair after the tree. The figure is kept open until
that run.

4 Second run
============

Timing repair was added to the top's placement stage after
``repair_design`` (``flow/dbf_top/place.tcl``). It resized 20 cells and
inserted 6 buffers on the reset net, and the top then meets setup at the
slow corner with ideal clocks. The figures before and after are listed below.

==========================  ==========  ==========  ==============
placement                   WNS (ns)    TNS (ns)    area (um2)
==========================  ==========  ==========  ==============
repair_design only          -2.31       -25.76      486,651
with repair_timing          0.00        0.00        486,785
==========================  ==========  ==========  ==============

Hold at this stage reads -1.46 ns with ideal clocks. It is the SRAM input
hold of the beam banks, which the tree stage handles.
