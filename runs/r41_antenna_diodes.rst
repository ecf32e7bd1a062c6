..
   ===========================================================================
   r41_antenna_diodes.rst -- run R41: diodes at the pins that check_antennas
   cannot see, and the top's rings 5 um apart
   ===========================================================================

##########################################################################
R41: diodes at the partition, SRAM and port pins; TopMetal2 ring spacing
##########################################################################

1 Runs
======

The build folder of this machine was empty at the start, so both levels
were laid out again. No RTL, constraint or sign-off file changed.

==========  ==============================================================
run         what
==========  ==============================================================
R41         ``THREADS=8 make synth dbf_pair_clock`` from a clone of commit
            e98e7fa (the partition through its clock tree; those stages'
            inputs are the same at every later commit of this record),
            then ``make synth final handoff`` at commit 1fd591c, stopped
            in the partition's views. Its route and ECO stages served as a
            first look at the partition's diodes.
R41b        ``THREADS=8 make synth final handoff`` from a clone of commit
            493bfbb, with R41's partition databases up to the clock tree
            copied in (their stamps equal): the partition from its route
            stage and the top from synthesis to GDS. The partition's views
            were made side by side (``make -j3`` of the three ``.lib``
            files, one corner a session).
R41r        ``signoff run signoff/dbf_pair.toml --record`` on R41b's
            partition (runs/r41_signoff_dbf_pair.txt). SIGNOFF FAIL: its
            netlist cannot be read (section 3.1). The rows it wrote to
            runs/signoff.csv were not kept.
R41k        ``scripts/kit_rules.sh`` on R41b's GDS files: antenna on the
            partition alone (runs/r41_kit_rules_dbf_pair.txt), and
            TopMetal2 and antenna on the top (runs/r41_kit_rules_dbf_top.txt).
R41d        ``scripts/check_diodes.tcl`` on both levels' last databases.
R41h        A probe: ``flow/lib/hold_eco.tcl`` of commit 9eb069a, as
            the top's func hold stage, on R41b's ``5_eco2`` database, in
            a folder of its own (section 3.2).
==========  ==============================================================

2 Change
========

2.1 Defect
----------

On the top's GDS of commit e98e7fa the kit's antenna deck, changed so
that a diode protects a gate only from the metal that joins it, measured
five nets into the partitions over the technology LEF's cumulative ratio
of 200: ``u_pair3/ctl_beam_en[3]`` (267 on Metal4),
``u_pair1/wl_data[47]`` (258 on Metal3), ``u_pair3/wl_data[57]`` (252 on
Metal3), ``u_pair1/bist_addr[3]`` (242 on Metal4) and
``u_pair3/wl_data[45]`` (227 on Metal3). check_antennas did not see them:
the partition's abstract and the SRAMs' LEF carry no antenna values. The
top's route stage had put a diode beside each partition input, but the
repairs after it buffer nets, and three of the five nets (``net7252``,
``net7243``, ``net5751``) were nets that repair buffers had made, whose
partition pin had no diode left on its side of the buffer. The same GDS
broke the kit's recommended rule TM2.bR (5 um beside a TopMetal2 line
wider than 5 um over a run of more than 50 um) along the north and south
rings, whose TopMetal2 sides stood 2 um apart.

2.2 Flow
--------

* ``flow/lib/edge_diodes.tcl`` (commit 1fd591c) lists the pins whose far
  side check_antennas cannot see: each input pin of an SRAM or a
  partition, each top cell input that a partition output drives, and each
  input port of the level. It puts a diode (``sg13g2_antennanp``) on the
  pin's net, at the pin, to be legalised beside it. Both route stages
  call it before the global route, and the ECO rounds and every hold and
  antenna stage call it again before their legalisation, so that each
  level's last stage leaves every such pin with a diode on its own net.
  R41 and R41b ran it with a pin covered by any diode on its net within
  150 um. Commit 9eb069a, not laid out, covers a pin by a diode within
  25 um or, failing that, by as many diodes on its net as it has listed
  pins: with the 150 um reach, each of the top's ECO and hold stages in
  R41b added about 100 diodes (101, 107 and 96 in the first three) for
  the same pins, the south ports under the lower beam bank, which have no
  free row within 150 um, so that 94 of them had three diodes each, 180
  to 275 um away, after ``5_eco2``. Under the new rule a second call on
  the partition's clock-tree database, after 1,042 diodes were put and
  legalised, added none.
* The top's rings stand 5 um apart at an offset of 5 um, so that the
  outer ring and the supply taps on it keep their place
  (``flow/dbf_top/setup.tcl``). On R41b's floorplan the TopMetal2 ring
  sides lie at y = 2.24 to 11.24 um (VDD) and 16.24 to 25.24 um (VSS) in
  the south, 1,849.64 to 1,858.64 um (VSS) and 1,863.64 to 1,872.64 um
  (VDD) in the north; the rings' upright sides are on TopMetal1.
* Commit 03b13b0: the ECO and hold stages named their diodes
  ``${eco_out}_edge_diode_N``, a name that begins with a digit, and the
  netlist writer does not escape it (section 3.1). They now use
  ``edge_diode_${eco_out}_N``, and ``edge_diodes_add`` refuses a prefix
  that is not a plain Verilog name (FLW-181, seen refusing
  ``5_eco1_edge_diode``). No layout of this commit has been made.

2.3 Checks
----------

* ``scripts/check_diodes.tcl`` (``make check_diodes``): each pin of
  ``edge_diodes.tcl`` has its diode by the flow's rule on a level's last
  database, with the distances reported. Its fault target removes the
  diodes of one pin's net and expects a failure; on partition databases
  with diodes put and legalised it failed with ``bist_addr[6]`` (150 um
  rule) and ``wl_data[17]`` (present rule), 0 diodes on the net.
* ``scripts/kit_rules.sh`` (``make kit_rules``): the kit's antenna deck,
  changed at run time in the build folder so that a diode counts only
  from the metal that joins it, and ``scripts/tm2_wide_space.drc``, the
  kit's TM2.bR run without shielding. The kit's own deck derives the wide
  lines in the same way but shields a wide line's edge with its own wide
  part, so it flags a narrow line beside a wide one and never two wide
  lines (two 10 um lines 3 um apart: no marker with shielding, two
  without). ``scripts/kit_rules.py`` fails on a ratio over 220, lists
  ratios from 200 to 220 as standing, and fails on any item of another
  antenna rule, a missing rule category or an unread ratio.
* ``tests/cases/kit_rules`` (``make kit_rules_cases``, also in
  ``make ci``): five small layouts; the antenna case at a ratio of 300 and
  both TopMetal2 cases fail, the two good cases pass.
* ``make signoff`` runs ``kit_rules`` in a track of its own, and the
  diode check and the cases as steps. No ``make signoff`` has run with
  them.

3 Results
=========

3.1 Partition (R41b, R41r, R41k, R41d)
--------------------------------------

* The route stage put 1,042 diodes (142 ports, 900 SRAM inputs). The ECO
  rounds added 8 and 1, the hold stage none.
* Flow figures at the hold stage (its extraction): setup +0.215 ns, hold
  +0.052 ns; no router violation and no antenna net.
* R41d: every one of the 1,042 pins has a diode on its net within
  150 um (the rule R41b ran with). The nearest diode stands within 10 um
  of 40 pins, within 25 um of 685, within 50 um of 164, within 100 um of
  102 and within 200 um of 51 (worst 148.1 um). Legalisation moved
  diodes away from pins where the rows beside them are full: the port
  edge and the rows under the SRAMs' pin edges. The check of commit
  9eb069a fails on this database for 35 pins, all BIST data inputs of the
  SRAMs on nets that feed several of them and hold fewer diodes than
  pins, none within 25 um (runs/r41_check_diodes.txt); the present flow
  would give each of them a diode of its own.
* R41k, the partition's GDS alone: two gates at a ratio of 200.0 on
  Metal4 and above, both inputs of one hold delay cell
  (``hold4562``, ``sg13g2_dlygate4sd3_1``) on the port net
  ``smp_addr[3]``, 104 um south of the port, whose diode stands 71 um
  west of it. They stand (at most 220). No gate is over 220.
* R41r: ``sg13g2_antennanp 5_eco1_edge_diode_0`` in ``final.v`` stopped
  sign-off's netlist reader (yosys: syntax error at line 24669), so
  ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir`` and
  the final-netlist part of ``gatesim`` could not run. The other 22
  checks passed, ``lvs``, ``drc``, ``slack`` (setup +0.215 ns, hold
  +0.028 ns), ``electrical``, ``clocks`` and ``routing`` among them.

3.2 Top (R41b, R41k)
--------------------

* The route stage put 2,130 diodes: 568 partition inputs, 1,232 beam-bank
  (SRAM) inputs, 207 top cell inputs that the partitions drive and 123
  input ports. Its second global-route pass read -0.328 ns of setup, and
  its detailed route ended with no violation, setup -0.081 ns and hold
  -0.031 ns (flow extraction) and 118 nets over the ratio in
  check_antennas, which the later stages are there to mend.
* The ECO round (``5_eco1``) added 101 diodes and ended with 9 nets with
  router violations and 63 antenna nets; the shift-mode hold stage
  (``5_eco2``) added 107, rerouted its nets clean and left 67 antenna
  nets; 2,832 diodes stood in the top then.
* The func hold stage (``5_hold``) added 96 diodes, mostly again for the
  south ports (section 2.2), and its incremental global route stopped
  with GRT-0232 (routing congestion too high). R41b ended there: the top
  has no ``final`` database or GDS of this run.
* R41h, the func hold stage of commit 9eb069a's flow on R41b's
  ``5_eco2.odb``: 11 delay cells, 56 diodes added (the 54 BIST pins of
  section 3.2's check and two others), 75 nets rerouted where R41b's own
  stage rerouted 147; its global route passed, its detailed route ended
  with no violation, and its extraction read setup -0.144 ns and hold
  -0.005 ns (flow figures, before the stages that repair them) and 67
  antenna nets. The stages after it were not run.
* R41k is a probe on a GDS streamed by ``flow/dbf_top/finish.tcl``
  (``PD_FINISH_FROM=5_eco2``) from ``5_eco2.odb`` into a folder of its
  own, with R41b's partition GDS: the top before its antenna, fix and
  last hold stages, so not a layout for hand-off
  (runs/r41_kit_rules_dbf_top.txt).

  - TM2.bR without shielding: no marker.
  - Antenna (1,033 s): 146 gates at a ratio of 200 or more, 116 of them
    over 220 (up to 1,190 on Metal3). 144 of the 146 are top cells, which
    check_antennas reads (67 nets over its ratio at this stage, which the
    top's antenna stages are there to mend). The other 2 are inputs of
    one cell inside ``u_pair1`` near its port edge, at 218.3 on Metal3,
    which stands. No gate inside a partition or an SRAM is over 220: the
    nets into the partitions that were at 227 to 267 in R38's GDS have no
    counterpart above 218.3 here. The probe says nothing of the top's own
    nets after its last stages.
* R41d on ``5_eco2.odb`` under the rule of commit 9eb069a: 54 pins fail,
  all BIST data and address inputs of the beam banks on nets that feed
  several of them with fewer diodes than pins (runs/r41_check_diodes.txt).
  The nearest diode stands within 25 um of 1,294 of the 2,130 pins and
  more than 200 um from 54 (worst 246.9 um).

4 Not done or open
==================

* No layout of commit 9eb069a (diode names that the netlist can read, and
  the rule that adds a diode only where a pin has none of its own) has
  been made. Neither level is signed off with the diodes, and the signed
  layout stays R38's (commit e98e7fa's flow), with the five nets over the
  antenna ratio and the two TM2.bR markers that were reported for it.
* R41b's top stopped at its func hold stage (GRT-0232). The present
  rule's hold stage routed on the same input (R41h), but the top's
  stages after it have not run with it.
* R41b's partition netlist cannot be read, so its sign-off checks that
  need a netlist did not run; its rows of runs/signoff.csv were not
  renewed.
* The antenna figures of R41k are of the top before its antenna stages.
* The diodes of 317 partition pins and 836 top pins stand more than
  25 um from their pin, where the rows beside the pins are full.
* No ``make signoff`` has run with the new steps (diode check, kit-rule
  cases, kit-rule track).
