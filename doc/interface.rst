..
   ===========================================================================
   interface.rst  --  mazurka-dbf ports, registers and resets
   ===========================================================================

#########################################################
mazurka-dbf beamformer block: interface specification
#########################################################

1 Design
========

``dbf_top`` takes eight antenna elements on an AXI4-Stream sample port and
returns ``BEAMS`` beams (four in this build) on an AXI4-Stream beam port,
both on the core clock ``clk``. It is controlled through an AXI4-Lite
register port on ``axil_clk``, which runs at half the core clock. Scan
ports and two BIST status outputs complete the top. Each of the four
partitions ``dbf_pair`` has its own ports to the top, which are given here
because the partitions are hardened separately.

The frame pipeline, the number formats and the bank schedules are given in
*mazurka-dbf beamformer block: specification*, which is named wherever
one of its sections is cited. Cycle counts are in cycles of the clock of
the port concerned.

2 Top ports
===========

The ports of the top are listed below with the die edge on which they lie.
``NSCAN`` is 30.

==========================  ===  ======  =====  ===========================
port                        dir  width   edge   function
==========================  ===  ======  =====  ===========================
``s_axis_tdata``            in   24      west   sample
``s_axis_tid``              in   3       west   element 0 to 7
``s_axis_tvalid``           in   1       west
``s_axis_tready``           out  1       west
``m_axis_tdata``            out  32      east   output sample
``m_axis_tid``              out  2       east   beam 0 to 3
``m_axis_tlast``            out  1       east   last sample of a beam
                                                frame
``m_axis_tvalid``           out  1       east
``m_axis_tready``           in   1       east
``s_axil_awaddr``           in   8       south  AXI4-Lite, ``axil_clk``
``s_axil_awvalid``          in   1       south
``s_axil_awready``          out  1       south
``s_axil_wdata``            in   32      south
``s_axil_wstrb``            in   4       south
``s_axil_wvalid``           in   1       south
``s_axil_wready``           out  1       south
``s_axil_bresp``            out  2       south
``s_axil_bvalid``           out  1       south
``s_axil_bready``           in   1       south
``s_axil_araddr``           in   8       south
``s_axil_arvalid``          in   1       south
``s_axil_arready``          out  1       south
``s_axil_rdata``            out  32      south
``s_axil_rresp``            out  2       south
``s_axil_rvalid``           out  1       south
``s_axil_rready``           in   1       south
``scan_clk``                in   1       south  scan shift clock, 25 MHz
``scan_en``                 in   1       south  shift enable
``scan_mode``               in   1       south  selects ``scan_clk``,
                                                bypasses reset
                                                synchronizers
``scan_in``                 in   NSCAN   south  chain inputs
``scan_out``                out  NSCAN   south  chain outputs
``bist_done``               out  1       south  BIST run finished
``bist_fail``               out  1       south  BIST run found a fault
``clk``                     in   1       south  core clock, 120 MHz
``axil_clk``                in   1       south  register clock, ``clk`` / 2,
                                                rising edges aligned with
                                                ``clk``
``rst_n``                   in   1       south  core reset, active low
``axil_rst_n``              in   1       south  register port reset,
                                                active low
==========================  ===  ======  =====  ===========================

3 Partition ports
=================

Every partition input is captured in a flop and every output comes from a
flop. All partition ports lie on the partition's port edge. ``PSCAN`` is 5.
The ports are listed below.

====================  ===  =====  ==========================================
port                  dir  width  function
====================  ===  =====  ==========================================
``clk``               in   1      gated core clock (``scan_clk`` in shift)
``rst_n``             in   1      synchronized core reset
``ctl_frame_start``   in   1      slot start, one cycle
``ctl_enable``        in   1      pair enabled for the starting frame
``ctl_contrib``       in   1      pair contributes to the frame whose MAC
                                  starts now (specification, section 4.3)
``ctl_quarter``       in   2      ring quarter of the starting frame
``ctl_plan``          in   1      active plan of the frame whose MAC starts
``ctl_beam_en``       in   4      beams enabled for the frame whose MAC
                                  starts
``smp_valid``         in   1      sample valid
``smp_elem``          in   1      0 for element 2p, 1 for element 2p+1
``smp_addr``          in   7      ring word, quarter * 32 + instant
``smp_data``          in   24     sample, as ``s_axis_tdata``
``pb_valid``          out  1      partial beam valid
``pb_data``           out  40     partial beam
``wl_valid``          in   1      weight word valid
``wl_addr``           in   9      weight RAM word
``wl_data``           in   64     weight word
``bist_en``           in   1      BIST active, collars select BIST paths
``bist_req``          in   1      BIST access this cycle
``bist_group``        in   1      0 two-port banks, 1 weight RAM
``bist_port``         in   1      0 port A, 1 port B (banks only)
``bist_we``           in   1      1 write, 0 read
``bist_addr``         in   9      word address
``bist_pattern``      in   2      bit 0 data value, bit 1 checkerboard
``bist_fail``         out  3      compare fail of u_bank0, u_bank1, u_wram
``scan_en``           in   1
``scan_mode``         in   1
``scan_in``           in   5
``scan_out``          out  5
====================  ===  =====  ==========================================

``ctl_`` signals other than ``ctl_frame_start`` are valid in the cycle of
``ctl_frame_start`` and held until the next one. The top sends the ring
address with every sample, one index for all partitions, so every enabled
partition writes the same instant into the same word. ``wl_addr`` and
``wl_data`` are read only in a cycle with ``wl_valid`` high, and may take any
value otherwise.

4 Streams
=========

4.1 Sample input
----------------

A sample instant is one sample for each enabled element, in ascending tag
order. The samples of one instant need not be back to back. An element
counts as enabled when its pair is set both in CTRL.PAIR_EN and in the
current pair mask, so a pair whose enable waits for the next start is
treated as disabled. A pair cleared in CTRL.PAIR_EN is disabled at once. A
pair that becomes enabled, at a frame start or by a write of CTRL.PAIR_EN,
counts from the source's next instant. The block finds the source's
instants from the marking samples, the samples of pairs set in
CTRL.PAIR_EN at their transfer. A marking sample whose tag is not above
the tag of the marking sample before it begins an instant. While no
enabled pair that the block counts remains, a marking sample also begins
an instant when a sample since the later of the last change that enabled
a pair and the marking sample before, itself included, has a tag not
above the tag of the sample before it. Every marking sample that begins
an instant lets the pairs waiting to be counted in when its tag is not
above the first element of the lowest of them, and they count from it.
Otherwise the source had begun that instant before the change, and they
count from the next marking sample that begins an instant. A pair that
becomes enabled before any sample since RUN was set counts at once. The
first marking sample since RUN was set has no marking sample before it,
so it begins an instant only by the order of all samples, while no
counted pair remains. Samples of other pairs may come anywhere in an
instant and mark nothing, but while no counted pair remains their order
can begin an instant as above. For a source that sends its elements in one fixed
ascending order (integration notes, section 4), a start or a write
therefore never adds an element inside an instant that the source has
begun.

An instant with no enabled element needs no sample, so frames keep
starting every 512 cycles with zero output. Clearing RUN ends the instant
in progress, and after RUN is set the first enabled element is expected.
Both elements of a pair are written into one ring word. When an instant
ends between them, the sample of element 2p is dropped once the next one
of that element arrives.

The outcome of a sample transfer is listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - sample
     - outcome
   * - tag of the next expected enabled element
     - written into the history ring
   * - tag of an element that is not enabled
     - accepted and discarded, without an error
   * - tag of an enabled element other than the next expected one
     - accepted and discarded, and STATUS.ORDER_ERR is set. The expected
       tag does not change.

``s_axis_tready`` comes from a flop. It is low in the cases listed below
and high otherwise.

* The core is in reset.
* RUN is clear, or no frame has started since RUN was set.
* BIST is running.
* During slot s, the next sample would belong to frame s+2, whose ring
  quarter is still being read.
* The next sample is the first of an instant, and fewer than 8 cycles have
  passed since the first sample of the previous instant.

The samples of frame s+1 may arrive during slot s, so a source can run up
to one frame ahead without a stall. A source that falls behind delays the
next frame start (specification, section 4.2) and lengthens the slot. At
7.5 MS/s the nominal spacing of instants is 16 cycles.

4.2 Beam output
---------------

The samples of frame F leave ``m_axis_`` in point-major order. For n = 32
to 63, one sample of every beam enabled for F is sent in ascending beam
order, with ``m_axis_tid`` set to the beam. ``m_axis_tlast`` is set on the
sample of point 63 of each beam, so the last transfer of every enabled beam
in a frame carries it. A frame with no enabled beam sends nothing. Frames
leave in order. Frame F leaves during slot F+4 or later, so after the input
stops the last four frames that started stay in the block until more
frames start.

The port is fully registered. Once ``m_axis_tvalid`` is high it stays high,
with ``m_axis_tdata``, ``m_axis_tid`` and ``m_axis_tlast`` unchanged, until
the transfer completes. Behind the output register sits a FIFO of four
entries. The drain reads the beam banks only when the FIFO has room for the
words read, so back-pressure stalls the drain and never drops a sample.

5 Register port
===============

5.1 Transactions
----------------

The register port is an AXI4-Lite slave on ``axil_clk``. Addresses are byte
addresses of 32-bit registers. The slave serves one transaction at a time.
A write is taken only when AW and W are presented together, and the slave
accepts neither alone. When a read and a write are both presented to an
idle slave in the same cycle, the read is served first and the write
waits.

The cycle behaviour is listed below. Cycle 0 is the first cycle in which
the request is presented to an idle slave.

=====================  ===================  ===============================
transaction            request accepted     response valid
=====================  ===================  ===============================
read                   cycle 0              cycle 1
write                  cycle 1              cycle 2
WL_DATA1 write         cycle 1              once the word is in the weight
                                            RAM, cycle 9 in the register
                                            file unit test
=====================  ===================  ===============================

``s_axil_arready`` is high whenever the slave is idle. ``s_axil_awready``
and ``s_axil_wready`` are high together for one cycle. The slave is idle
again in the cycle after the R or B handshake. A response holds until it
is taken. A read answered SLVERR returns ``s_axil_rdata`` 0.

A written value is in effect in the core one ``clk`` cycle after
``s_axil_bvalid`` rises, so a read issued after the B handshake returns it.

5.2 Register map
----------------

The registers are listed below. The column "SLVERR in core reset" names the
accesses that are refused while the core is in reset (section 5.4).

=======  ============  ======  ====================
offset   name          access  SLVERR in core reset
=======  ============  ======  ====================
0x00     ID            RO      none
0x04     CTRL          RW      read, write
0x08     STATUS        RO/W1C  write
0x0C     SWAP          WO      read, write
0x10     WL_ADDR       RW      read, write
0x14     WL_DATA0      RW      read, write
0x18     WL_DATA1      RW      read, write
0x1C     FRAMES        RO      read, write
0x20     BIST_CTRL     WO      read, write
0x24     BIST_STATUS   RO      none
=======  ============  ======  ====================

A write to an RO register is answered OKAY and ignored. A read of a WO
register returns 0. Bits not listed below read 0 and ignore writes.

5.3 Fields
----------

The fields are listed below with the value they take at reset. Every field
except BIST_STATUS.ABORTED is held in the ``clk`` domain, is cleared by
``rst_n`` and is not cleared by ``axil_rst_n``.

===========  =======  =============  ======  ===========  ==================
register     bits     field          access  reset        meaning
===========  =======  =============  ======  ===========  ==================
ID           31:0     ID             RO      0xDBF1_0004  32'hDBF1_0000 +
                                                          BEAMS
CTRL         0        RUN            RW      0            frames start
                                                          while set
CTRL         7:4      PAIR_EN        RW      0xF          bit p enables
                                                          pair p
CTRL         11:8     BEAM_EN        RW      0xF          bit b enables
                                                          beam b
STATUS       0        CORE_RESET     RO      1            core in reset, as
                                                          seen by the
                                                          register port
STATUS       1        SWAP_PENDING   RO      0            swap waits for a
                                                          frame start
STATUS       2        ACTIVE_PLAN    RO      0            plan of the last
                                                          frame started,
                                                          0 is plan A
STATUS       3        ORDER_ERR      W1C     0            sample order
                                                          violation seen
STATUS       5:4      RESIDENT       RO      0            bit 5 plan B,
                                                          bit 4 plan A
STATUS       6        BUSY           RO      0            slot active
SWAP         0        SWAP           WO      0            1 requests a plan
                                                          swap
WL_ADDR      8:0      ADDR           RW      0            weight word
                                                          address
WL_ADDR      13:12    PAIR           RW      0            partition
WL_DATA0     31:0     DATA0          RW      0            weight of element
                                                          2p
WL_DATA1     31:0     DATA1          RW      0            weight of element
                                                          2p+1, a write
                                                          sends the word
FRAMES       31:0     FRAMES         RO      0            frame starts since
                                                          core reset, wraps
BIST_CTRL    0        START          WO      0            1 starts a BIST
                                                          run
BIST_STATUS  0        BUSY           RO      0            run in progress
BIST_STATUS  1        DONE           RO      0            run finished
BIST_STATUS  2        FAIL           RO      0            run found a fault
BIST_STATUS  3        ABORTED        RO      0            run ended by a
                                                          core reset
BIST_STATUS  7:4      FAIL_MACRO     RO      0            first failing
                                                          macro
BIST_STATUS  24:16    FAIL_ADDR      RO      0            first failing
                                                          word address
===========  =======  =============  ======  ===========  ==================

STATUS.CORE_RESET reads 1 during a core reset and 0 once the core is out of
reset. The other STATUS fields read their reset values during a core
reset. STATUS.BUSY is set from a frame start until 544 cycles after it, and
also while an inverse transform or the drain of the output stream is in
progress, until the last sample has left ``m_axis_``. A clear of ORDER_ERR
acts at the second ``clk`` edge after ``s_axil_bvalid`` rises. WL_ADDR.ADDR advances by one, wrapping from 511 to 0, after each
word is written. WL_DATA0 and WL_DATA1 keep their values after a word is
sent. BIST_STATUS.ABORTED is held in the ``axil_clk`` domain and is cleared
by ``axil_rst_n`` and by the next BIST start.

5.4 Error responses
-------------------

An access is answered SLVERR in the cases listed below. The first three are
checked before the fourth.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - case
     - effect
   * - address not in the map, including an unaligned offset
     - none
   * - write with ``s_axil_wstrb`` other than 4'b1111
     - none
   * - access refused in core reset by the map of 5.2, while
       STATUS.CORE_RESET is 1
     - none
   * - BIST_CTRL.START written as 1 while RUN is set, STATUS.BUSY is set or
       a BIST run is in progress
     - none
   * - WL_DATA1 write whose word is cut by a core reset
     - the word may or may not have been written

5.5 Weight reload and plan swap
-------------------------------

Weights are loaded word by word. WL_ADDR selects the partition and the
first word address. Each word is written as WL_DATA0 (element 2p) and then
WL_DATA1 (element 2p+1). The WL_DATA1 write sends the 64-bit word, with
WL_DATA0 in bits 31:0, to the weight RAM of partition WL_ADDR.PAIR at
address WL_ADDR.ADDR. It is answered only after the word has been written.
The reload opens that partition's root clock gate for the write whatever
the pair enable. The address of the weight of beam b and bin k in a plan is
``plan * 256 + b * 64 + k`` (specification, section 3.4). While a word is
in flight, every other write that needs the core is held, with its
response delayed, until the word has been written.

A plan is resident once its last word (``plan * 256 + 255``) has been
written in every partition since the last core reset or BIST start. Only
the last word is tracked, so it should be written last.

A swap request (SWAP written with bit 0 set) is pending (SWAP_PENDING)
until the next frame start, where the active plan toggles and the frame
that starts uses the new plan. Further requests before that start have no
added effect. A frame keeps its plan through all its slots, and its MAC
runs two slots after its start. The plan that a swap makes inactive is
therefore still read by the two frames that started before the swap.
Writing the active plan is allowed. A frame formed meanwhile may use the
old or the new word of each address (order free).

5.6 BIST start and results
--------------------------

A BIST run is started by writing BIST_CTRL.START as 1 with RUN clear,
STATUS.BUSY clear and no run in progress. The usual sequence is to clear
RUN, wait until STATUS.BUSY reads 0 and then write BIST_CTRL. The length
of a run is derived in the specification, section 10.2. During the run ``s_axis_tready`` is low, no frame
starts and weight words wait. A run overwrites every macro, so both plans
are not resident afterwards and the frames left in the pipeline are lost.

The results are listed below. ``bist_done`` and ``bist_fail`` show DONE and
FAIL on the top ports.

===============  ==========================================================
result           meaning
===============  ==========================================================
BUSY             1 from the start until the run ends
DONE             1 when the last run finished, cleared by a start and by
                 ``rst_n``
FAIL             1 once the run has found a fault, cleared by a start and
                 by ``rst_n``
ABORTED          1 when ``rst_n`` ended a run started through the register
                 port
FAIL_MACRO       lowest-numbered macro failing in the first failing cycle
FAIL_ADDR        word address of the failing access
===============  ==========================================================

A passing run reads BUSY 0, DONE 1, FAIL 0 and ABORTED 0. A run ended by a
core reset reads DONE 0 and ABORTED 1. When ``rst_n`` ends a run while the
register port is held in reset by ``axil_rst_n``, ABORTED may read 0 or 1
afterwards.

The macro numbers used by FAIL_MACRO are listed below.

=========  ==================================================
number     macro
=========  ==================================================
3p         ``u_pairP/u_bank0`` of pair p (0 to 3)
3p+1       ``u_pairP/u_bank1`` of pair p
3p+2       ``u_pairP/u_wram`` of pair p
12+b       beam bank b (0 to 3) in the top
=========  ==================================================

6 Resets
========

Both resets are active low and may be asserted at any time. Each passes a
two-flop synchronizer in its own domain for assertion and release, and
each must last at least four ``axil_clk`` cycles (eight ``clk`` cycles)
with the clocks running. In scan mode the synchronizers are bypassed.

The effect of each reset alone and the ports that refuse transfers while it
lasts are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - reset alone
     - effect
     - refused meanwhile
   * - ``rst_n``
     - Clears the frame pipeline, the output FIFO, the core settings, RUN,
       residency, the BIST results and a running BIST (reported ABORTED).
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low. Every register
       access refused in core reset by the map of 5.2 is answered SLVERR.
   * - ``axil_rst_n``
     - Clears the AXI4-Lite slave and BIST_STATUS.ABORTED. A transaction in
       progress is dropped without a response. A write presented when
       ``axil_rst_n`` falls may or may not take effect. Core settings, the frame
       pipeline and the streams are not affected.
     - ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are
       low, and no response is given.

Core register accesses are refused from the cycle in which the synchronized
core reset asserts, two ``clk`` edges after ``rst_n`` falls at the pin. They
are served again once the register port's own copy of the core reset has
released, two ``axil_clk`` edges after ``rst_n`` rises at the pin, and an
access in that cycle is served normally. A write is refused or served by
the state in its cycle 1. STATUS.CORE_RESET shows this copy.
After the core reset ``s_axis_tready`` stays low until RUN is set.

After ``axil_rst_n`` rises at the pin, ``s_axil_arready`` rises at the
third ``axil_clk`` edge. A read presented in the first cycle after the
synchronized release is accepted one cycle later than usual. A weight word
that was handed to the core before an ``axil_rst_n`` is still written, and
the first write that needs the core waits for it.

7 Requests that meet
====================

The cases in which requests meet on one address or resource are listed
below with their outcome. "Order free" means that either order is correct
and the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - AXI4-Lite read and write to one register, presented in the same cycle
     - The read is served first and returns the old value. The write is
       served after the R handshake.
   * - Weight write to the plan that a swap makes active
     - Allowed. The frame being formed may use the old or the new word of
       each address (order free).
   * - Swap requested during a reload
     - A swap write is taken only after the WL_DATA1 answer, so it cannot
       overtake the last word. It is pending until the next frame start.
   * - Two swap requests before one frame start
     - The plan toggles once.
   * - BIST start during traffic (RUN set or STATUS.BUSY set)
     - SLVERR, and nothing changes.
   * - Sample for an element whose history quarter is full
     - ``s_axis_tready`` is held low, and nothing is lost.
   * - ``m_axis_tready`` low for longer than the output FIFO covers
     - The drain stops, then frame starts stop, then ``s_axis_tready``
       falls. Nothing is lost, and the stream resumes when
       ``m_axis_tready`` rises.
   * - Core reset during a reload
     - The WL_DATA1 write is answered SLVERR. The word may or may not have
       been written.
   * - Reload during BIST
     - The word is written, and the WL_DATA1 write answered, when BIST
       ends.
   * - BIST start while a reload is held (its WL_DATA1 write dropped by
       ``axil_rst_n`` with the word still in flight)
     - The BIST_CTRL write is held until the word has been written, and is
       then accepted or refused by the rule of section 5.4.
   * - CTRL write and a frame start in the same ``clk`` cycle
     - The new values belong to that start or to the next one (order
       free).
   * - STATUS.ORDER_ERR cleared in the cycle of a new order violation
     - ORDER_ERR stays set.
   * - Weight RAM write of a reload and MAC read
     - They never meet. The weight write unit writes only in odd slot
       cycles and the MAC reads in even ones.
   * - Core reset during BIST
     - The run ends with ABORTED set, and both plans are not resident.
