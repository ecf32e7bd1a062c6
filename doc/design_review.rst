..
   ===========================================================================
   design_review.rst  --  mazurka-dbf plan review findings and fixes
   ===========================================================================

##############################################
mazurka-dbf beamformer block: design review
##############################################

1 Review
========

The plan of the block was reviewed against the requirements before design
work. Each finding gives a failing case worked through the plan as it
stood, its severity, the fix now in the specification, and the test or run
that covers it. No target was relaxed. Rows R1 to R11 are the findings of
that review. Rows C1 to C9 are further failing cases, each found in the
plan as it stood and fixed in the specification. Rows C10 to C12 were found
later by the bench and by the first global routes, and were fixed in the
same way.

Bench runs are named by their ``+test=`` plusarg. The schedule check is
``model/schedule.py`` (``make model-check``), and the register file unit
test is ``tests/unit/regs``. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Neither transform engine finishes a frame in 512 cycles. Any other
       access to either bank of an engine holds it. In a partition 384 FFT
       cycles, 64 MAC reads, 64 sample writes (the two elements arrive in
       different cycles) and about 7 cycles of drain come to 519. In the
       top 384 IFFT cycles, 128 beam sum writes and 64 drain reads come to
       576.
     - high
     - The budget is counted per engine. Sample writes, MAC reads, beam sum
       writes and drain reads serve both banks of an engine in one cycle,
       and each engine phase ends by slot cycle 470 (specification,
       sections 5 and 12.1).
     - Schedule check. ``frame_cycles`` at most 512 in ``full_load``, and
       ``jitter`` with round-robin and bursty element order.
   * - R2
     - Reset assertion taken straight from the pins breaks the timed paths
       between ``clk`` and ``axil_clk``, and the register port keeps
       accepting writes for a core in reset. With ``rst_n`` alone during a
       weight reload the next write is answered OKAY and the word is lost.
       With ``axil_rst_n`` alone in mid-frame the pair, beam and plan
       settings drop although the core was not reset.
     - high
     - Assertion and release are both synchronized in their own domain.
       Accesses that need the core are answered SLVERR during a core reset.
       Core settings sit in ``clk`` registers that ``axil_rst_n`` does not
       clear. Each reset lasts at least four ``axil_clk`` cycles.
     - ``reset_core``, ``reset_port`` and ``reset_both``, each in mid
       traffic, with an access in the first cycle after the reset and at
       the minimum length. Register file unit test (core reset sweep).
   * - R3
     - The ``clk`` domain cannot tell which of its edges is an
       ``axil_clk`` edge. A swap strobe is high for two ``clk`` cycles and
       is taken twice, and a one-cycle ``clk`` event between two
       ``axil_clk`` edges is missed.
     - medium
     - A toggle flop in the ``axil_clk`` domain marks the first ``clk``
       cycle of each ``axil_clk`` period, and every strobe is taken only
       then. Events toward ``axil_clk`` are held until seen or kept sticky.
     - Register file unit test, strobes started in both ``clk`` phases.
   * - R4
     - Frame starts follow the sample count with no minimum interval. With
       element 7 late by 30 cycles for frame n and on time for n+1, two
       starts fall 482 cycles apart while the transforms of frame n still
       hold the banks.
     - medium
     - A start also waits for 512 cycles after the previous one. Early
       samples go into the next ring quarter, and ``s_axis_tready`` falls
       before a quarter still being read would be overwritten.
     - ``jitter`` with a late and a bursty element, checked against the
       model. Schedule check with late and bursty input.
   * - R5
     - The weight reload has no flow control, and a swap can overtake the
       last word. Words sent every 4 cycles meet MAC reads on the
       single-port RAM and are lost. A word reaching the partition at
       cycle 505, just before a swap, is written after it into the wrong
       plan.
     - medium
     - The WL_DATA1 write is answered only after the word is in the RAM,
       the weight write unit writes only in odd cycles, where the MAC never
       reads, and ``wl_`` carries the full 9-bit address. A swap is
       pending until the next frame start.
     - ``reload_swap`` under full load with a swap right after the last
       word, outputs checked against the model. Register file unit test.
   * - R6
     - Pairs and beams switched mid-stream leave stale data. A pair gated
       at cycle 300 freezes ``pb_`` and its last value keeps being added.
       A pair enabled again puts stale spectra into three output frames.
       With elements 6 and 7 stopped, a count over all eight elements
       never starts a frame.
     - medium
     - Enables change only at a frame start, a disabled pair contributes
       nothing, and a pair enabled again contributes only once its
       pipeline holds new frames. Sample counts cover enabled elements
       only, and beams change on the output only at frame boundaries.
     - ``partial_load``, which switches pair 3 and beams 2 and 3 off and on
       mid-stream and checks every output frame against the model.
   * - R7
     - Nothing guards BIST_EN on the macros, which must see no access one
       cycle before and after BIST_EN changes. A BIST start under full load
       raises BIST_EN during an FFT write, and the first read reports a
       false fail. A core reset during BIST leaves a pass readable.
     - medium
     - BIST starts only on a stopped core. The collars hold MEN and
       BIST_MEN low around each BIST_EN change, and CLK and BIST_CLK share
       one net. A core reset during BIST reports the run as aborted and
       both plans as not resident.
     - ``bist`` (start refused in traffic, reset during BIST, full pass).
       BIST netlist simulation with a fault planted in one macro model.
   * - R8
     - The SRAM budget used the wrong access time and left out input hold.
       ``u_wram`` reads in 6.4 to 6.7 ns at the slow corner, not 5.25 ns,
       which leaves about 1 ns. The SRAM inputs need 0.7 to 1.05 ns of hold
       against a flop clock-to-output of 0.27 to 0.46 ns, about 2,300 hold
       buffers at the pin edges.
     - medium
     - Read data is captured at the pin edge with no logic before the flop,
       the macro clock pins run about 0.5 ns early, and unused mask inputs
       are tied.
     - Placed and routed timing at the slow and fast corners, with the
       SRAM paths and the hold buffer count in the run records.
   * - R9
     - The MAC and FFT bands cannot hold their units at 56%. A 190 um band
       under ``u_wram`` holds about 3,800 cells against the 8,000 of the
       MAC's eight multipliers, and the FFT band holds about 3,400 cells
       against about 5,000.
     - medium
     - FFT band of about 280 um, a band of about 60 um for the weight
       capture flops, and the MAC in the column next to the ``pb_`` ports.
       Band sizes follow the first synthesis.
     - Density map and picture of the first placement, and the floorplan
       check script.
   * - R10
     - The power ratios have thin margins (about 11% idle and 62% partial
       load by estimate) because the beam sum, the output stream and the
       BIST controller run ungated.
     - low
     - These units are gated by their enables, and the BIST controller is
       gated outside BIST.
     - Power script for the three workloads, as an estimate at first
       placement and on the routed databases.
   * - R11
     - On ``m_axis_`` the input and output budgets add to 8.4 ns, more
       than the 8.08 ns left in a period, so any combinational path from
       ``tready`` to an output fails.
     - low
     - The beam stream port is fully registered, with no combinational
       path from ``tready``.
     - Port timing in func mode at both corners.
   * - C1
     - A pair whose samples have stopped can never be disabled, because the
       start that would apply the new mask waits for that pair's samples.
     - high
     - The start counts only elements enabled in both the current and the
       requested mask, and samples of a pair outside either mask are
       discarded without an error.
     - ``partial_load`` switches pair 3 off with its source held.
       ``source_stop`` stops the source of pair 3 between its two elements
       while the pair is enabled, disables it and enables it again.
   * - C2
     - Output back-pressure does not stop new frames. After about 1,024
       cycles of stall the beam sum overwrites beam data not yet drained.
     - high
     - A start also needs the beam buffer filled in the next slot to be
       drained.
     - ``backpressure``. Schedule check with a 1,600-cycle stall.
   * - C3
     - A pair enabled again can stay one sample out of step with the
       others, so its contribution to every beam comes from shifted
       samples.
     - high
     - The top sends the ring address with every sample, one index for all
       pairs. A pair contributes to frame F only when both ring quarters
       that F reads were written whole, which the top tracks per pair.
     - ``partial_load``, ``vectors``
   * - C4
     - Weights written to a partition whose root clock gate is closed are
       lost.
     - medium
     - The reload opens the addressed partition's root gate for each word.
     - ``reload_swap``. Register file unit test.
   * - C5
     - The input takes tagged samples but works only for an order that is
       stated nowhere, so a source with another order corrupts frames
       without notice.
     - medium
     - One sample per enabled element in ascending tag order per instant.
       A sample that breaks the order is discarded and flagged in
       STATUS.ORDER_ERR.
     - ``jitter``
   * - C6
     - Scan capture is not timed in any mode, so a capture path between
       the two clock trees that fails at ``scan_clk`` is not found by
       sign-off.
     - medium
     - The shift mode holds ``scan_mode`` at 1 and leaves ``scan_en`` free,
       so capture paths between the two clock trees are timed under
       ``scan_clk``.
     - Sign-off timing in shift mode.
   * - C7
     - With all MAC reads in the first 64 x ``BEAMS`` cycles of the slot,
       the input stage's two-word queue has no write slot during the second
       half of the FFT, and samples arriving then are lost.
     - high
     - The MAC reads one bin every 8 cycles over the whole slot. Each FFT
       hold at ``c mod 8 = 0`` serves one MAC read and, ``FFT_LAT``
       later, one input write.
     - Schedule check.
   * - C8
     - The even beam of an engine is delayed by one cycle in the beam sum,
       but the MAC steps of a beam pair are two cycles apart, so the two
       bank writes of an engine miss their shared cycle.
     - high
     - The beam sum delays the even beam by 2 cycles.
     - Schedule check.
   * - C9
     - Read literally, a start condition on the buffer that frame s+1 fills
       deadlocks after three frames.
     - high
     - The condition is on the buffer filled in slot s+1.
     - Schedule check.
   * - C10
     - Before the first frame start after RUN the current pair mask is
       empty, so the first samples offered were discarded and every later
       ring address was off by their count. This was found by the bench
       (``full_load``), not in the plan.
     - high
     - ``s_axis_tready`` stays low until the first frame start after RUN
       has applied a pair mask, and an instant is counted only when a
       sample of an enabled element was taken.
     - ``full_load``, ``vectors``, ``jitter``
   * - C11
     - With the planned spine of about 760 um, each beam bank leaves about
       29 um of routing on each side, less its keep-out, and every net from
       an inverse engine to the beam sum and the stream output passes its
       outer bank there. Global routing of the top left 1,274 overflows,
       most of them upright beside the lower banks. This was found by the
       top's first global route, not in the plan.
     - high
     - The spine leaves 60 um beside each bank, 823.68 um in all, and the
       die grows by 64 um to 3,199.68 um.
     - Top global route without overflow (R08).
   * - C12
     - The partition core sized for 56% at placement reached about 61%
       after the tree and its repair, and its first global route gave 1,176
       overflows at the SRAM pin edges. This was found by the partition's
       first global route, not in the plan.
     - medium
     - The core is sized for 56% on the routed partition: 3% for placement
       repair and 10% for the tree, scan and later repair on top of the
       synthesized cell area.
     - Partition global route without overflow (R07), floorplan check.
