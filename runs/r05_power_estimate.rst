..
   ===========================================================================
   r05_power_estimate.rst -- workload power estimate at placement
   ===========================================================================

###############################
R05 Power estimate at placement
###############################

1 Run
=====

``tests/power/build.sh`` builds the bench with an activity dump beside it and
dumps each workload over the window that its run reports (``full_load``,
``partial_load`` and ``idle``). ``scripts/power_ratios.sh`` then reads each
dump into the placed databases at the typical corner, once for each
partition copy and once for the top's own logic, and forms the two ratios.
Placed databases: dbf_pair R02b, dbf_top R03a (commit 0ebc301 RTL).

This is an estimate, not a sign-off figure. The dump is of the RTL, so only
the nets whose names survive synthesis are annotated (1,299 pins of a
partition, 2,507 of the top). The other nets take the tool's default
activity. There is no clock tree, and the parasitics are placement
estimates. The SRAM figures rest on the macros' Liberty alone.

2 Results
=========

The estimates are listed below.

=================  ==============  ===================
workload           total (mW)      standard cells (mW)
=================  ==============  ===================
full load          285.9           226.0
partial load       249.0           206.5
idle               58.2            56.9
=================  ==============  ===================

The ratios are listed below against their limits.

===================================  ========  ========
ratio                                estimate  limit
===================================  ========  ========
idle standard cells / full load      25.2%     15%
partial-load total / full load       87.1%     65%
===================================  ========  ========

3 Reading
=========

Both ratios miss, but the estimate itself is weak where it matters. The top's
idle power (42.6 mW) is almost its full-load power (45.6 mW): its sequential
power stays at 19.7 mW in idle because the gated clock nets of the beam sum,
the output stream and the inverse engines were not annotated and take the
default activity. In the partitions, whose gated clocks were annotated, idle
falls to 3.6 mW of 45.1 mW (8%). Partial load barely lowers pairs 0 to 2,
because the FFT, which runs for every enabled pair whatever the beam count,
draws most of a partition's power, and pair 3 shows 28.2 mW because the
``partial_load`` window includes frames with pair 3 enabled again.

The next run must take its activity from a gate-level simulation of the
routed netlists, and the ``partial_load`` window must hold pair 3 out of
service throughout. The check is seen to fail on a bad input: with a missing
dump folder it stops with ``POWER_ERROR missing ... full_load.vcd``.
