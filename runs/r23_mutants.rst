..
   ===========================================================================
   r23_mutants.rst -- survivors of the partition and top mutant draws
   ===========================================================================

###################################
R23 Mutant survivors of release R21
###################################

1 Survivors
===========

The partition's draw of R21 left eight survivors and the top's four. Each
partition survivor was read against the RTL and against the specification
and interface specification, and applied by hand to a scratch copy of the
RTL to check a new test. The partition's mutants are drawn in ``u_pair0``
and judged by the top's bench, so only an effect that reaches a top port
counts at a release. The partition's own bench (``tb/dbf_pair_tb.sv``) can
drive the partition ports in ways the top never does, but it counts only
outside a release.

2 Fix
=====

The specification, section 10.3, requires MEN low for one cycle on each side
of a BIST_EN change. The collar guard that does this was never checked, so
mutants 20, 100 and 102 survived. The SRAM models now fail a run when a
functional MEN is high at either clock edge next to a BIST_EN change. The
check is armed by a test once its reset has acted, because gate-level runs
start from random state. The ``bist_ports`` run of the partition bench then
starts a frame with all four beams and raises and drops BIST_EN every 33
cycles, so the changes meet all eight slot phases while the MAC reads the
weight RAM and port A of both banks.

The top cannot reach the same cycles. BIST starts only on a stopped core,
and the first functional access after a run is a held weight word, which
leaves the top at least five cycles after the last collar has cleared its guard. The
top's bench therefore leaves the check off.

3 Survivors and results
=======================

The partition survivors are listed below with the test that catches each one
or the reason that no top port can see it.

======  ===========================================  ==========================================
mutant  change                                       result
======  ===========================================  ==========================================
20      ``u_collar_wram.functional_block`` stuck at  caught by the partition bench
        0 in ``men_out``                             (``bist_ports``), not at the top ports
23      ``collar_tail_q`` never reset                not visible, see below
25      ``collar_tail_q`` reloads 5 instead of 7     not visible, see below
30      ``u_input.have1_q`` never reset              not visible, see below
93      ``u_fft.bank0_turn`` stuck at 1 as the load  not visible, see below
        of ``twiddle_difference``
100     ``u_collar_bank0.functional_block`` stuck    caught by the partition bench
        at 0 in ``a_men_out``                        (``bist_ports``), not at the top ports
102     ``u_collar_bank0.functional_block`` stuck    caught by the partition bench
        at 0                                         (``bist_ports``), not at the top ports
107     ``wl_valid`` stuck at 1 as the load of       caught by the partition bench
        ``word_addr_q``                              (``weights``), not at the top ports
======  ===========================================  ==========================================

The reasons for the mutants that no port can see are given below.

* 23. The tail only keeps the collar clock running for up to eight more
  cycles after a reset. Every collar flop that reaches an output is reset,
  and the others are loaded again before the first access of a BIST run.
* 25. With a reload of 5 the collar clock still passes six edges after
  BIST_EN falls in the partition. The guard clears at the third and the last
  compare is cleared at the fourth, so only clock activity changes.
* 30. Samples reach a pair only after a frame start that enables it
  (``s_axis_tready`` needs a started frame), and the first such start after
  a reset flushes both queues, so a stale ``have1_q`` never meets a write.
* 93. ``twiddle_index_late`` changes only on a q arrival and
  ``bank0_turn`` is the cycle after it, so the table output is constant
  between two ``bank0_turn`` cycles and the extra loads keep the same value.
* 107. The register file holds ``wl_addr`` until the word is acknowledged,
  which comes after the partition has written it, so the port flop reloads
  the same address. Only the partition bench, which moves the address while
  ``wl_valid`` is low, sees it.
* 20, 100 and 102 at the top. See section 2.

The top's four survivors (3, 6, 90 and 111) were left as argued in R16,
section 4. No port-level test was found for them.

4 Sign-off figures
==================

The mutant and coverage checks of both configurations on this branch are
listed below against R21.

Both runs used ``-j 4``: ``signoff run signoff/dbf_pair.toml --only
lock,design,bench,mutants,coverage --out build/signoff/pair_mutants`` took
233 s and the same run of ``signoff/dbf_top.toml`` (``--out
build/signoff/top_mutants``) took 316 s. The bench passed in both. The
caught counts and coverage are listed below against R21. The partition
counts with its own bench are those of a run outside a release. At a
release only the top's bench counts, and the partition figures stay at
26 of 30 and 16 of 20 (86.7% and 80.0% in the report notes).

=========================  ==============  ==============  =============  =============
configuration              all, R21        all, R23        control, R21   control, R23
=========================  ==============  ==============  =============  =============
partition, both benches    26 of 30        27 of 30        16 of 20       19 of 20
partition, release bench   26 of 30        26 of 30        16 of 20       16 of 20
top                        28 of 30        28 of 30        18 of 20       18 of 20
=========================  ==============  ==============  =============  =============

Line and branch coverage did not change. The partition reads 97.8% and
97.8%, and the top 98.3% and 97.9%.

5 Not checked
=============

The gate-level runs were not made. The guard check is armed only after a
partition bench reset, so it should not act on the random start of a
gate-level run, but this was not run on a netlist.
