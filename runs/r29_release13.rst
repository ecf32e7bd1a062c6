..
   ===========================================================================
   r29_release13.rst -- release run R29 (release 1.3) from a clean checkout
   of commit e78dbd9, its records, and release 1.3 against release 1.2
   ===========================================================================

####################################################################
R29: release 1.3 from a clean checkout
####################################################################

1 Runs
======

=====  ==================================================================
run    what
=====  ==================================================================
R29    ``THREADS=8 make signoff`` from a clean clone of commit e78dbd9
       (main's flow of run R28, with the top's rows of runs/signoff.csv
       renewed from R28r in commit b958fc1), with ``build`` linked to an
       empty cache folder; then ``make power-reports`` on its build
=====  ==================================================================

R29 ran alone on the machine's 15 cores, apart from short single-thread
reads of the R26 and R28 databases for section 5.

2 Release run R29
=================

Commands, from a clean clone of commit e78dbd9 with ``build`` linked to
an empty cache folder:

.. code-block:: text

   THREADS=8 make signoff
   make power-reports

The script ran every step itself, nothing by hand, and passed all 14
steps in 15,437 s, the build in 9,377 s (runs/r29_make_signoff.txt):

=================  ========  =============================================
step               time (s)  result
=================  ========  =============================================
build              9,377     ``make synth final handoff``
equiv              1         pass
floorplan          7         pass, and its seeded faults fail
gate               258       scan shift of 5 and 30 chains (467 to 468 and
                             98 to 468 flops), four-state reset, BIST clean
                             and with 7 planted faults
signoff_pair       325       SIGNOFF PASS with the release bars, 30 checks,
                             record 17 of 17
gate_cases         280       every bad case fails
outline            2         pass
signoff_top        562       SIGNOFF PASS with the release bars, 31 checks,
                             record 18 of 18
clocks             4,057     pass
flat_timing        246       pass in every mode and corner: setup
                             +0.118 ns, hold +0.026 ns (shift, fast)
views              93        pass: optimism and pessimism at most
                             0.003 ns, with the top's data slews (up to
                             1.669 ns at the slow corner)
timing_cases       635       every bad case fails, ``view_ideal_edge``
                             among them
power              477       idle 3.8%, partial load 63.7%
power_cases        4         every bad case fails
=================  ========  =============================================

The sign-off figures (runs/r29_signoff_dbf_pair.txt and
runs/r29_signoff_dbf_top.txt):

=================  ===============================  ===============================
check              partition                        top
=================  ===============================  ===============================
verdict            SIGNOFF PASS, 30 checks          SIGNOFF PASS, 31 checks
setup, slow        +0.24767 ns                      +0.11654 ns (``m_axis_tready``
                                                    to ``u_stream_out/credits[2]``)
hold               +0.049881 ns (fast corner)       +0.026782 ns (shift, fast
                                                    corner)
power, full load   48.997 mW                        273.8 mW
IR, full load      0.085% VDD and VSS (1.02 mV)     0.786% VDD (9.43 mV), 0.747%
                                                    VSS (8.97 mV)
clock-pin slew     120.5 ps                         103.7 ps
cell area          380,550 um2                      589,265 um2
wire               1.0115 m                         2.2111 m
mutants            26 of 30, 16 of 20               28 of 30, 18 of 20
coverage           97.8% lines, 97.8% branches      98.3% lines, 97.9% branches
record             17 of 17                         18 of 18 (against the rows
                                                    renewed from R28r)
=================  ===============================  ===============================

R29 repeats R28 (commit 85e7eec, the same flow; the commits between hold
records and documents only). Both levels' ``final.odb`` files have R28's
MD5 (partition cfdac4ff..., also that of R26 and R25b; top 09160748...),
and every sign-off figure is R28's but the RTL simulation time. In the
hand-off manifest every file has R28's SHA-256 except the two GDS files,
whose headers carry the date they were written, and the six SPEF files.
The routed pictures of both levels are R29's (runs/dbf_top_route.png,
the same file as R28's, and runs/dbf_pair_route.png).

3 Release 1.3 against release 1.2
=================================

Release 1.2 is release run R18 (commit af7f187, runs/r18_release.rst);
release 1.3 is R29. Sign-off figures are from the sign-off runs with the
release bars; own checks from the steps of the same ``make signoff``.

=======  ===============================  ====================  ====================
class    figure                           release 1.2 (R18)     release 1.3 (R29)
=======  ===============================  ====================  ====================
views    worst optimism, slow / typ /     0.708 / 0.355 /       0.003 / 0.002 /
         fast                             0.199 ns (1)          0.003 ns
views    worst pessimism, slow / typ /    not reported          0.003 / 0.002 /
         fast                                                   0.003 ns
views    part of ``make signoff``         no                    yes (``views``)
part.    verdict                          PASS, 30 checks       PASS, 30 checks
part.    setup / hold                     +0.214 / +0.052 ns    +0.248 / +0.050 ns
part.    power, IR drop                   49.0 mW, 0.09%        49.0 mW, 0.09%
part.    clock-pin slew                   125.2 ps              120.5 ps
part.    cell area, wire                  380,460 um2, 1.011 m  380,550 um2, 1.012 m
top      verdict                          PASS, 31 checks       PASS, 31 checks
top      setup / hold                     +0.358 / +0.002 ns    +0.117 / +0.027 ns
top      power, IR drop VDD / VSS         274.7 mW, 0.77% /     273.8 mW, 0.79% /
                                          0.75%                 0.75%
top      clock-pin slew                   104.1 ps              103.7 ps
top      cell area, wire                  593,910 um2, 2.215 m  589,265 um2, 2.211 m
top      flat timing setup / hold         +0.214 / +0.002 ns    +0.118 / +0.026 ns
power    idle / partial-load ratio        4.3% / 63.9% (2)      3.8% / 63.7%
power    full / partial / idle            276.29 / 176.54 /     275.42 / 175.42 /
                                          7.88 mW (2)           6.94 mW
power    slot spread (range / mean),      not taken             1.23% / 0.56% /
         full / partial / idle                                  0.20%
=======  ===============================  ====================  ====================

(1) The view check of commit b7ba822 on R18's databases, at ideal data
edges (runs/r18_view_check_b.txt); release 1.2's views were not checked
at the top's data slews. (2) Partial load over slot 7 alone and
idle over 26 us; release 1.3 takes both over ten slots with the partial
setting held from frame 3 to frame 17 (runs/r22_power_windows.rst).

The top's setup margin is smaller than release 1.2's; section 5.2 gives
where R28's and R29's builds part from R26's, which read +0.279 ns. Its
hold margin is larger, from the last hold stage and the shift-mode hold
stage.

4 The items of release 1.3
==========================

==========================  =================================================
item                        state in R29
==========================  =================================================
partition timing views      measured from the partition's own timing at
                            each corner's sign-off extraction, with the
                            SDC's derates, the port wires, late and early
                            output arcs, tables over the clock slew and,
                            for input margins, the data slew
                            (runs/r23_views.rst, runs/r27_view_data_slew.rst).
                            ``make view_check`` is a step of ``make
                            signoff``: in R29 the views are at most
                            0.003 ns optimistic and 0.003 ns pessimistic
                            at every corner, with data slews up to
                            1.669 ns at the slow corner
                            (runs/r29_view_check.txt). Its bad cases fail
                            in the ``timing_cases`` step
ECO rounds, swapped pins    the ECO rounds route again the nets of pins
                            that setup repair swapped. In the partition's
                            first round six instances were swapped and their
                            twelve nets routed again (run R23,
                            runs/r23_views.rst); the partition of R29 is
                            that database's flow
sustained partial load      the partial setting is held from frame 3 to
                            frame 17 and the ratio taken over slots 7 to 16,
                            as long as the full-load window; idle over as
                            many cycles: 3.8% idle and 63.7% partial load
                            (``power`` step); workload power over each
                            window and its spread in section 3 and
                            runs/r29_power_reports.txt
release from a clean        R29, section 2
checkout
==========================  =================================================

5 Traced after R28
==================

5.1 Count of endpoints under exceptions
---------------------------------------

R28's top read 1,428 endpoints under timing exceptions against R26's
1,412. The sign-off command's audit of each mode at the slow corner
lists the endpoints that each exception covers. Against R26, only the
two reset exceptions of the top SDC moved (``set_max_delay 8.0
-ignore_clock_latency -from [get_ports rst_n]`` and ``set_false_path
-hold -from [get_ports rst_n]``): 5 to 7 endpoints each in the ``func``
and ``bist`` modes, 690 to 694 in ``shift``, which adds up to the 16.
``report_checks -from [get_ports rst_n] -format end`` on both
databases with the mode's resolved SDC (OpenROAD, no parasitics; the
count does not depend on them) lists, besides the two synchronizers'
first stages and their bypass multiplexers, the input pin of each
antenna diode on the ``rst_n`` net: one (``ANTENNA_406``) in R26 and
three (``ANTENNA_436`` to ``ANTENNA_438``) in R28. In ``shift`` mode,
where ``rst_n`` reaches the reset pins through the test bypass, the same
report lists 44 diode inputs in R26 and 48 in R28, and four more
endpoints in all (the audit counts 690 and 694). The antenna stages
put diodes where the routes of each run needed them, and a diode's input
is a path end. The count moved with the diodes; no timing exception and
no timed path changed.

5.2 Why R28's top differs from R26's
------------------------------------

R28's top placement and clock tree are R26's byte for byte. Its route
stage reads the same clock-tree database, the same SDC (the files differ
only in the date line) and the same partition LEF; the one input that
differs is the partition's Liberty views, rewritten over the data slew.
The route stage's first global route already differs (228,913 vias and
2,792,102 um in R26, 226,574 vias and 2,774,966 um in R28, the same
routing resources and no overflow in either). From there the repairs
and routes of every later stage differ, and R28's fix stage left the
``m_axis_tready`` path at +0.073 ns (flow), above the last hold stage's
0.05 ns setup-repair margin, where R26's left -0.049 ns, which that
stage repaired to +0.279 ns. Why the global route depends on the views
at all was not looked into. The setup margin of +0.117 ns meets the
target (WNS at least 0); it is 0.162 ns less than R26's.

5.3 Port budgets in the first ECO rounds
----------------------------------------

The ECO rounds read the SDC before the parasitics, whereas sign-off reads
the parasitics first, so the register to which the port budgets refer
(``at_mean_arrival``) can differ. A scratch OpenROAD session (one
thread, not part of the flow) read the input database of each level's
first round in R28's build (``5_route`` with its maximum and minimum RC
SPEFs, the ``func`` SDC) in both orders and listed the worst three
paths from the inputs and to the outputs, late and early:

=========  ===========================================  =========  ==========
level      path                                         SDC first  SPEF first
=========  ===========================================  =========  ==========
partition  worst setup slow / hold fast                 -1.445 /   -1.445 /
                                                        -0.030     -0.030
partition  ``rst_n`` recovery (``u_fft/queue_write``)   +0.146     +0.095
partition  ``bist_addr[0]`` input hold                  +0.037     +0.053
partition  ``pb_data[4]`` output hold                   +0.123     +0.107
top        worst setup slow / hold fast                 -0.435 /   -0.435 /
                                                        +0.015     +0.015
top        ``m_axis_tready`` to ``credits[2]`` setup    +0.081     +0.024
top        ``m_axis_tdata[6]`` output setup             +0.933     +0.991
top        ``s_axis_tdata[11]`` input hold              +0.035     +0.056
top        ``scan_out[26]`` output hold                 +0.249     +0.227
=========  ===========================================  =========  ==========

The worst register paths are the same in both orders; paths bound by a
port budget move by 0.016 to 0.057 ns either way. The largest is the
path that sets the top's sign-off setup figure (``m_axis_tready`` to
``u_stream_out/credits[2]``), which the round sees 0.057 ns better than
sign-off's order gives. The stages after the rounds read the SDC first
as well, except the top's shift-mode hold stage. At R28's last stage the
flow read +0.073 ns on that path (its own extraction) and sign-off
+0.117 ns, so at the end the order did not leave the flow optimistic
there. Nothing failed, and the rounds are not changed in this release.

5.4 Clocks step time
--------------------

R28's ``clocks`` step took 4,094 s, with R28r's sign-off run beside it,
against R26's 991 s. R29's took 4,057 s, alone on the machine, so the
time is not the load. The step's four sessions (partition and top, slow
and fast) ran one after the other, and the two top sessions took most
of it; the top has timed the partitions through the views over the data
slew since R28. Where the sessions spend the time was not looked into.

6 Open
======

* The top's setup margin is +0.117 ns against +0.279 ns in R26; why the
  route stage's global route depends on the partition views was not
  looked into (section 5.2).
* The partition's stages and the ECO rounds read the SDC before the
  parasitics; port-bound paths move by up to 0.057 ns with the order
  (section 5.3). The order is not changed.
* Where the ``clocks`` step spends its 4,057 s (section 5.4).
* The top's clock leaf nets have no spacing rule (run R27).
* The GDS writer stamps the date into the header, so the hand-off GDS
  files of two runs of one database differ, and a GDS written again needs
  its own sign-off run before the level above passes ``lvs`` (run R25).
* Mutant survivors: partition 20, 23, 25 and 30 (all) and 93, 100, 102
  and 107 (control), of which 20, 100, 102 and 107 are caught by the
  partition's own bench, which the release bars do not count; top 3 and
  6 (all) and 90 and 111 (control) (runs/r16_release.rst, section 4, and
  runs/r23_mutants.rst).
* runs/signoff.csv is unchanged by R29 (its ``record`` checks passed);
  signoff/pending holds no row, and the locked limits are unchanged.
