..
   ===========================================================================
   r22_power_windows.rst -- workload power over sustained windows on R22
   ===========================================================================

##############################################
R22 power windows: sustained partial and idle
##############################################

1 Runs
======

The partial-load ratio was taken over slot 7 of the partial-load run
alone (512 cycles), because the bench turned pair 3 and the beams on
again from frame 8. Idle was taken over the 120 register-port iterations
of its test (26.0 us). Both windows were far shorter than the full-load
window of ten slots (42.67 us), which the sign-off's own power run uses.

The partial-load test now holds its setting (``CTRL`` 0x371, beams 2 and 3
off, pair 3 out of service) from frame 3 to frame 17 and re-enables from
frame 18 on (frames 18, 20, 21 and 22, 26 frames in all), so that slots 7
to 16 work on partial frames in every stage. The idle test keeps the
register port busy for eleven slots, and idle is taken over exactly the
full-load window's length from its start. The full-load test is unchanged,
and its bench log on R22's netlists is identical to that of the earlier
run. Each window is also dumped slot by slot, and each slot gets its own
power run (commits fc7e572 and 1cdfea3).

All figures are taken on the routed netlists of run R22 with their
extraction, at the typical corner, with SRAMs counted by access
(``POWER_OUT=build/power/power-windows``, four threads; the full output is
runs/r22_power_windows.txt).

2 Results
=========

The window powers and the ratios before and after are listed below.

================  ====================  ======================  ========
figure            slot 7, idle 26.0 us  sustained, 42.67 us     limit
================  ====================  ======================  ========
full load         275.29 mW             275.29 mW
partial load      175.61 mW             175.38 mW
idle              6.88 mW               6.89 mW
idle to full      3.8%                  3.8%                    15%
partial to full   63.8%                 63.7%                   65%
================  ====================  ======================  ========

The spread of the ten slots of each window is listed below (total power,
SRAMs included).

================  =========  =========  =========  ========  ==========
workload          min        max        mean       std/mean  range/mean
================  =========  =========  =========  ========  ==========
full load         274.74 mW  278.13 mW  275.41 mW  0.34%     1.23%
partial load      175.12 mW  176.11 mW  175.47 mW  0.19%     0.56%
idle              6.88 mW    6.89 mW    6.89 mW    0.06%     0.18%
================  =========  =========  =========  ========  ==========

The highest partial slot is 64.0% of the full-load window, and 64.1% of
the lowest full-load slot. The first partial slot (slot 7) gives 175.61 mW,
the figure of the earlier window. The first full-load slot is 1.0% above
the others because it holds 158 more bank writes (5,278 against 5,120),
most likely samples of the source, which turned fast two frames earlier,
arriving ahead of the steady pattern. Without that slot the full-load mean
is 275.11 mW and the partial ratio 63.7%.

With two beams and one pair off the partial load keeps 64% of full-load
power, because the three enabled partitions still transform every sample
of their elements. The FFT engine of ``u_pair0`` draws 9.72 mW against
9.73 mW at full load and its clock tree 10.09 mW against 10.10 mW, while
its MAC (7.26 against 10.20 mW) and SRAMs (14.63 against 16.74 mW) follow
the beams. The ratio passes, so no
cause was searched further.

3 Open points
=============

The ten slot runs of each workload add about 9 minutes of STA at four
threads to ``make power-reports``. ``make power-ratios`` dumps the slots
too (about one minute), but does not time them. The slot mean agrees with
its window within 0.2 mW for every workload. The sign-off's own power run
was not repeated, since its window is unchanged.
