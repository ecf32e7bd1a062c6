..
   ===========================================================================
   r06_partition_clock_tree.rst -- first clock tree of the partition
   ===========================================================================

###################################
R06 Partition clock tree, first run
###################################

1 Run
=====

``make dbf_pair_clock THREADS=8`` on the placed partition of R02b: scan
chains stitched, clock tree built with the fanout limit of 8, the SDC read
again once the tree is built, and timing repaired for setup and hold at the
slow and fast corners with placement parasitics. The stage scripts are in
commit 688e542.

2 Results
=========

The figures after the tree are listed below.

============  ============  ============  ============  ============
corner        setup WNS     setup TNS     hold WNS      hold TNS
============  ============  ============  ============  ============
slow          +0.057 ns     0.00          +0.148 ns     0.00
fast          +3.053 ns     0.00          +0.050 ns     0.00
============  ============  ============  ============  ============

The standard cells take 368,964 um2 after the tree and repair, against
338,396 um2 after placement, which puts the partition near 61% utilization
before routing. The specification measures 56% on the routed partition, so
the core must grow by about 9% in the next floorplan.

3 Not done
==========

Global routing of this database first finished with 1,176 overflows, most
of them on Metal4 and Metal2 at the SRAM pin edges, against 28% average
usage. A second routing run with adjusted layer capacities was still in
detailed routing when this record was written, so no routed figure, DRC
count or GDS exists yet. The early clocking of the SRAM clock pins asked for
by the plan is not done.
