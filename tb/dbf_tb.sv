// ============================================================================
// dbf_tb.sv -- self-checking top-level testbench of dbf_top
// ============================================================================

`timescale 1ns/1ps

module dbf_tb;

  import dbf_tb_pkg::*;

  // ==========================================================================
  // Clocks and cycle count
  // ==========================================================================

  real      period_ns      = 8.333;
  logic     clk            = 1'b0;
  logic     axil_clk       = 1'b0;
  bit       clocks_running = 1'b1;
  longint   cycle          = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (clocks_running) begin
        clk      = 1'b1;
        axil_clk = ~axil_clk;
      end
      #(period_ns / 2.0);
      clk      = 1'b0;
    end
  end

  // Scan shift clock, 25 MHz, toggled only in scan mode
  localparam real SCAN_PERIOD_NS = 40.0;

  logic     scan_clk     = 1'b0;
  logic     scan_mode    = 1'b0;
  bit       scan_running = 1'b0;

  initial begin
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      if (scan_running)
        scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n          = 1'b0;
  logic         axil_rst_n     = 1'b0;

  logic [23:0]  s_axis_tdata   = '0;
  logic [2:0]   s_axis_tid     = '0;
  logic         s_axis_tvalid  = 1'b0;
  logic         s_axis_tready;

  logic [31:0]  m_axis_tdata;
  logic [1:0]   m_axis_tid;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready  = 1'b0;

  logic [7:0]   s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [7:0]   s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;

  logic [24:0]  scan_out;
  logic         bist_done;
  logic         bist_fail;

  dbf_top dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tid     (s_axis_tid),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_clk       (scan_clk),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // ==========================================================================
  // Error reporting and watchdog
  // ==========================================================================

  string    test_name        = "";
  int       error_count      = 0;
  longint   watchdog_cycles  = 200000;
  longint   watchdog_base    = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("[%0d] ERROR %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      if (cycle - watchdog_base > watchdog_cycles) begin
        $display("[%0d] ERROR watchdog expired in %s (samples %0d, frames in %0d, started %0d, out %0d, sample %0d)",
                 cycle, test_name, source_accepted, in_frame, frames_value - frames_base, out_frame, out_index);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

  // ==========================================================================
  // Reference model and run state
  // ==========================================================================

  beamformer_model model = new();

  bit           epoch_active     = 1'b0;
  bit           run_expected     = 1'b0;
  longint       stream_closed_at = 0;
  logic [31:0]  current_ctrl     = CTRL_RESET;
  int           epoch_plan       = 0;
  logic [31:0]  frames_base      = 0;

  longint       core_reset_fall  = -1000;
  longint       core_reset_rise  = -1000;
  longint       port_reset_fall  = -1000;
  bit           outputs_armed    = 1'b0;

  // pair whose weight RAM image is known only up to a complement, except
  // for one word written after the image
  int           image_pair       = -1;
  int           image_keep       = -1;
  logic [63:0]  image_keep_word  = '0;

  // plan swaps whose first frame is known only as a range
  int           swap_low  [$];
  int           swap_high [$];
  int           swap_plan [$];

  function automatic logic [7:0] element_mask(logic [3:0] pairs);
    logic [7:0] mask;
    for (int pair = 0; pair < PAIR_COUNT; pair++)
      mask[2 * pair +: 2] = {2{pairs[pair]}};
    return mask;
  endfunction

  function automatic int next_tag(logic [7:0] mask, int from);
    for (int tag = from; tag < ELEMENTS; tag++)
      if (mask[tag])
        return tag;
    return -1;
  endfunction

  // ==========================================================================
  // Sample source
  // ==========================================================================

  // A beat with hold set stops the source once it has been taken, until the
  // test clears source_hold or source_release_at is reached.
  typedef struct {
    logic [2:0]  tag;
    logic [23:0] data;
    int          gap;
    bit          hold;
  } beat_t;

  beat_t        source_queue [$];
  bit           source_presenting = 1'b0;
  bit           source_taken      = 1'b0;
  int           source_gap_count  = 0;
  longint       source_accepted   = 0;
  bit           source_hold       = 1'b0;
  longint       source_release_at = -1;

  // Inputs change at the falling edge of clk only. Derived clocks inside the
  // design would otherwise see a new input value at the edge that drives it.
  always @(negedge clk) begin
    if (source_taken) begin
      if (source_queue[0].hold)
        source_hold = 1'b1;
      void'(source_queue.pop_front());
      source_presenting = 1'b0;
      source_taken      = 1'b0;
      source_accepted++;
    end
    if (source_hold && source_release_at >= 0 && cycle >= source_release_at) begin
      source_hold       = 1'b0;
      source_release_at = -1;
    end
    if (!source_presenting && !source_hold && source_queue.size() > 0) begin
      if (source_gap_count < source_queue[0].gap) begin
        source_gap_count++;
      end else begin
        source_gap_count  = 0;
        source_presenting = 1'b1;
      end
    end
    if (source_presenting) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tid    <= source_queue[0].tag;
      s_axis_tdata  <= source_queue[0].data;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tid    <= 3'($urandom);
      s_axis_tdata  <= 24'($urandom);
    end
    source_taken = source_presenting && s_axis_tready;
  end

  function automatic void source_flush();
    source_queue.delete();
    source_presenting = 1'b0;
    source_taken      = 1'b0;
    source_gap_count  = 0;
    source_hold       = 1'b0;
    source_release_at = -1;
  endfunction

  // ==========================================================================
  // Sample monitor, acceptance rules of the sample port
  // ==========================================================================

  int           in_frame          = 0;
  int           in_instant        = 0;
  int           in_expected       = -1;
  int           in_position       = 0;
  logic [7:0]   in_mask           = '0;
  logic [3:0]   in_request        = 4'hF;
  logic [3:0]   in_even_seen      = '0;
  int           in_pair_instants [PAIR_COUNT];
  bit           order_error_seen  = 1'b0;

  // tag watch for the timed tests
  int           watch_tag         = -1;
  longint       watch_cycle       = -1;

  // instant spacing
  localparam int INSTANT_SPACING  = 8;
  bit           instant_opened    = 1'b0;
  longint       instant_opened_at = -1;
  int           sample_wait       = 0;
  longint       pairs_held        = 0;
  bit           stray_inside      = 1'b0;
  longint       strays_held       = 0;
  int           closing_tag       = -1;
  longint       trailing_held     = 0;

  always @(posedge clk) begin
    // A RUN clear, a core reset or a BIST run lets the next instant open at
    // once, so the spacing is measured only within one run.
    if (!rst_n || !epoch_active || !run_expected)
      instant_opened_at = -1;

    if (s_axis_tvalid && s_axis_tready) begin
      int frame;
      int instant;
      frame   = in_frame;
      instant = in_instant;
      if (int'(s_axis_tid) == watch_tag) begin
        watch_cycle = cycle;
        watch_tag   = -1;
      end
      instant_opened = 1'b0;
      sample_accepted(s_axis_tid, s_axis_tdata);
      if (instant_opened)
        instant_spacing_check(s_axis_tid, frame, instant);
      sample_wait = 0;
    end else if (s_axis_tvalid) begin
      sample_wait++;
    end else begin
      sample_wait = 0;
    end
  end

  // pairs_held counts instants of one pair sent at full rate, whose opening
  // sample waits 6 cycles for s_axis_tready. strays_held counts the instants
  // that open on s_axis_tready after an instant with a disabled element's tag
  // between its samples. trailing_held counts the disabled tags that follow
  // the closing sample of an instant at once, lower than it, and are taken on
  // s_axis_tready exactly 8 cycles after the instant opened. The port cannot
  // tell such a tag from the first of an instant, so it holds the tag, not the
  // next instant. A test reads them to show that its source reached the
  // spacing rule.
  function automatic void instant_spacing_check(logic [2:0] tag, int frame, int instant);
    longint spacing = cycle - instant_opened_at;
    if (instant_opened_at >= 0 && spacing < INSTANT_SPACING)
      fail($sformatf("element %0d opens instant %0d of frame %0d %0d cycles after the instant before, expected %0d or more",
                     tag, instant, frame, spacing, INSTANT_SPACING));
    else if (instant_opened_at >= 0 && spacing == INSTANT_SPACING && sample_wait == INSTANT_SPACING - 2)
      pairs_held++;
    else if (instant_opened_at >= 0 && spacing == INSTANT_SPACING && sample_wait > 0 && stray_inside)
      strays_held++;
    instant_opened_at = cycle;
    stray_inside      = 1'b0;
  endfunction

  function automatic void monitor_reset(logic [3:0] request);
    in_frame    = 0;
    in_instant  = 0;
    in_expected = -1;
    in_position = 0;
    in_request  = request;
    foreach (model.quarter_whole[frame])
      model.quarter_whole[frame] = '0;
  endfunction

  // Elements expected in a frame: enabled at its start and still requested
  function automatic void frame_opened();
    in_mask      = element_mask(model.pair_enable[in_frame] & in_request);
    in_position  = 0;
    in_even_seen = '0;
    foreach (in_pair_instants[pair])
      in_pair_instants[pair] = 0;
    in_expected  = next_tag(in_mask, 0);
  endfunction

  function automatic void instant_closed();
    in_instant++;
    in_position  = 0;
    in_even_seen = '0;
    if (in_instant == INSTANTS) begin
      for (int pair = 0; pair < PAIR_COUNT; pair++)
        model.quarter_whole[in_frame][pair] = (in_pair_instants[pair] == INSTANTS);
      in_instant  = 0;
      in_frame++;
      in_expected = -1;
    end else begin
      in_expected = next_tag(in_mask, 0);
    end
  endfunction

  function automatic void sample_accepted(logic [2:0] tag, logic [23:0] data);
    int pair = int'(tag) / 2;
    int closed_by;
    if (follow_mode) begin
      sample_followed(tag, data);
      return;
    end
    if (!epoch_active || !run_expected)
      return;
    closed_by   = closing_tag;
    closing_tag = -1;
    if (in_expected < 0)
      frame_opened();
    if (!in_mask[tag]) begin
      stray_inside |= (in_position != 0);
      if (int'(tag) < closed_by && instant_opened_at >= 0 && cycle - instant_opened_at == INSTANT_SPACING
          && sample_wait > 0)
        trailing_held++;
      return;
    end
    if (int'(tag) != in_expected) begin
      order_error_seen = 1'b1;
      return;
    end
    instant_opened = (in_position == 0);
    model.quarter[in_frame][tag][in_instant] = data;
    if (!tag[0])
      in_even_seen[pair] = 1'b1;
    else if (in_even_seen[pair])
      in_pair_instants[pair]++;
    in_position = int'(tag) + 1;
    in_expected = next_tag(in_mask, in_position);
    if (in_expected < 0) begin
      closing_tag = int'(tag);
      instant_closed();
    end
  endfunction

  // CTRL.PAIR_EN written while the source is held. An open instant whose
  // remaining elements are all dropped closes at once.
  function automatic void request_changed(logic [3:0] request);
    in_request = request;
    if (!epoch_active || in_expected < 0 && in_position == 0)
      return;
    in_mask     = element_mask(model.pair_enable[in_frame] & in_request);
    in_expected = next_tag(in_mask, in_position);
    if (in_expected < 0 && in_position != 0)
      instant_closed();
  endfunction

  // ==========================================================================
  // Sample monitor, pair masks applied at frame starts
  // ==========================================================================

  // The monitor of the pair mask tests. A start makes CTRL.PAIR_EN the current
  // mask. A pair that a start or a write of CTRL.PAIR_EN enables waits in
  // follow_pending until a marking sample begins one of the source's instants
  // (interface specification, section 4.1). follow_last_tag holds the last
  // marking tag, or -1 before the first marking sample of a run, and
  // follow_last_any the tag of the last sample of any pair, or -1 before the
  // first sample of a run. follow_descended is set when a tag not above the
  // one before it has come since the later of the last enabling change and
  // the last marking sample. follow_passed is set when an instant has begun
  // above the lowest waiting pair since the last enabling change, so the
  // pairs wait for the next one. The tests
  // report a start with the source held, or arm the report for the next
  // sample when the source waits on s_axis_tready across the start.
  bit           follow_mode        = 1'b0;
  logic [3:0]   follow_current     = '0;
  logic [3:0]   follow_pending     = '0;
  int           follow_last_tag    = -1;
  int           follow_last_any    = -1;
  bit           follow_descended   = 1'b0;
  bit           follow_passed      = 1'b0;
  bit           follow_armed       = 1'b0;
  logic [3:0]   follow_armed_mask  = '0;
  int           follow_armed_frame = 0;

  function automatic logic [3:0] follow_enabled();
    return follow_current & in_request;
  endfunction

  function automatic logic [7:0] followed_elements();
    return element_mask(follow_enabled() & ~follow_pending);
  endfunction

  function automatic bit follow_idle();
    return followed_elements() == 0 && follow_pending == 0;
  endfunction

  // Marking sample that begins an instant of the source
  function automatic bit follow_begins(logic [2:0] tag);
    bit kept = (followed_elements() != 0);
    return int'(tag) <= follow_last_tag
        || (!kept && (follow_descended || int'(tag) <= follow_last_any));
  endfunction

  // Even element of the lowest waiting pair
  function automatic int follow_first_waiting();
    for (int pair = 0; pair < PAIR_COUNT; pair++)
      if (follow_pending[pair])
        return 2 * pair;
    return ELEMENTS;
  endfunction

  function automatic void follow_reset(logic [3:0] pairs);
    follow_current   = pairs;
    follow_pending   = '0;
    follow_last_tag  = -1;
    follow_last_any  = -1;
    follow_descended = 1'b0;
    follow_passed    = 1'b0;
    follow_armed     = 1'b0;
    in_frame         = 0;
    in_instant       = 0;
    in_position      = 0;
    in_even_seen     = '0;
    foreach (in_pair_instants[pair])
      in_pair_instants[pair] = 0;
  endfunction

  function automatic void followed_instant_closed();
    in_instant++;
    in_position  = 0;
    in_even_seen = '0;
    if (in_instant == INSTANTS) begin
      for (int pair = 0; pair < PAIR_COUNT; pair++) begin
        model.quarter_whole[in_frame][pair] = (in_pair_instants[pair] == INSTANTS);
        in_pair_instants[pair] = 0;
      end
      in_instant = 0;
      in_frame++;
    end
  endfunction

  // With no element enabled the block counts the instants of the frame of
  // the last start one a cycle, so that frame ends without a whole quarter.
  // The frame collected ahead of its start is not counted. The tests keep
  // the mask idle long enough for the count to finish.
  function automatic void follow_saturate(int limit);
    while (in_frame < limit) begin
      for (int pair = 0; pair < PAIR_COUNT; pair++) begin
        model.quarter_whole[in_frame][pair] = 1'b0;
        in_pair_instants[pair] = 0;
      end
      in_frame++;
      in_instant   = 0;
      in_position  = 0;
      in_even_seen = '0;
    end
  endfunction

  // Pairs enabled since enabled_before wait for the source's next instant,
  // except before the first sample of a run. Cleared pairs stop waiting at
  // once.
  function automatic void follow_enable(logic [3:0] enabled_before);
    logic [3:0] added = follow_enabled() & ~enabled_before;
    if (added != 0) begin
      follow_descended = 1'b0;
      follow_passed    = 1'b0;
    end
    if (follow_last_any < 0)
      follow_pending = '0;
    else
      follow_pending = (follow_pending | added) & follow_enabled();
  endfunction

  // CTRL.PAIR_EN written with the source held, after the given number of
  // starts
  function automatic void follow_request(logic [3:0] request, int started);
    logic [3:0] enabled_before = follow_enabled();
    in_request = request;
    follow_enable(enabled_before);
    if (in_position != 0 && next_tag(followed_elements(), in_position) < 0)
      followed_instant_closed();
    if (follow_idle())
      follow_saturate(started);
  endfunction

  // Start of the given frame with its mask
  function automatic void follow_start(logic [3:0] mask, int frame);
    logic [3:0] enabled_before = follow_enabled();
    if (follow_idle())
      follow_saturate(frame);
    follow_current = mask;
    follow_enable(enabled_before);
    if (follow_idle())
      follow_saturate(frame + 1);
  endfunction

  function automatic void sample_followed(logic [2:0] tag, logic [23:0] data);
    int pair = int'(tag) / 2;
    logic [7:0] elements;
    if (!epoch_active || !run_expected)
      return;
    if (follow_armed) begin
      follow_armed = 1'b0;
      follow_start(follow_armed_mask, follow_armed_frame);
    end

    // Instants of the source. The waiting pairs count from the sample that
    // lets them in, so they are let in before the sample is placed.
    if (in_request[pair]) begin
      if (follow_pending != 0 && follow_begins(tag)) begin
        if (follow_passed || int'(tag) <= follow_first_waiting())
          follow_pending = '0;
        else
          follow_passed = 1'b1;
      end
      follow_last_tag  = int'(tag);
      follow_descended = 1'b0;
    end else if (int'(tag) <= follow_last_any) begin
      follow_descended = 1'b1;
    end
    follow_last_any = int'(tag);
    elements = followed_elements();

    if (!elements[tag])
      return;
    if (int'(tag) != next_tag(elements, in_position)) begin
      order_error_seen = 1'b1;
      return;
    end
    instant_opened = (in_position == 0);
    model.quarter[in_frame][tag][in_instant] = data;
    if (!tag[0])
      in_even_seen[pair] = 1'b1;
    else if (in_even_seen[pair])
      in_pair_instants[pair]++;
    in_position = int'(tag) + 1;
    if (next_tag(elements, in_position) < 0)
      followed_instant_closed();
  endfunction

  // Frames whose samples are complete. While no element is enabled every
  // started frame counts as complete.
  function automatic int collected_frames();
    if (follow_mode && follow_idle() && frames_started() > in_frame)
      return frames_started();
    return in_frame;
  endfunction

  // ==========================================================================
  // Output sink and scoreboard
  // ==========================================================================

  int           sink_ready_percent = 100;
  bit           sink_hold          = 1'b0;

  always @(negedge clk) begin
    if (sink_hold)
      m_axis_tready <= 1'b0;
    else
      m_axis_tready <= ($urandom_range(0, 99) < sink_ready_percent);
  end

  int           out_frame        = 0;
  int           out_index        = 0;
  int           out_total        = 0;
  logic [3:0]   out_beams        = '0;
  logic [31:0]  out_data [128];
  int           frames_checked   = 0;
  longint       frame_done_cycle [MAX_FRAMES];
  longint       beats_out        = 0;
  realtime      last_frame_time  = 0;

  // replayed case
  bit           random_setup     = 1'b0;
  bit           vectors_active   = 1'b0;
  logic [39:0]  vectors_expected [$];
  int           vectors_index    = 0;
  int           vectors_frame_base [MAX_FRAMES];

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready)
      output_accepted(m_axis_tid, m_axis_tlast, m_axis_tdata);
  end

  function automatic int beam_of(logic [3:0] beams, int index);
    int count = 0;
    for (int beam = 0; beam < BEAM_COUNT; beam++)
      if (beams[beam]) begin
        if (count == index)
          return beam;
        count++;
      end
    return -1;
  endfunction

  function automatic void output_accepted(logic [1:0] tid, logic last, logic [31:0] data);
    int beam_count;
    int beam;
    int point;
    beats_out++;
    if (cycle < core_reset_fall + 4)
      return;
    // Frames still in flight leave freely while a random state is set up
    if (random_setup)
      return;
    if (!epoch_active) begin
      fail($sformatf("output sample tid %0d data %h with no frame expected", tid, data));
      return;
    end
    if (out_index == 0) begin
      while (out_frame < in_frame && model.beam_enable[out_frame] == 4'b0000)
        out_frame++;
      if (collected_frames() < out_frame + 4)
        fail($sformatf("frame %0d leaves before slot %0d (samples complete for %0d frames)",
                       out_frame, out_frame + 4, collected_frames()));
      out_beams = model.beam_enable[out_frame];
      out_total = INSTANTS * $countones(out_beams);
      if (vectors_active)
        vectors_frame_base[out_frame] = vectors_index;
    end
    beam_count = $countones(out_beams);
    beam       = beam_of(out_beams, out_index % beam_count);
    point      = 32 + out_index / beam_count;
    if (int'(tid) != beam || last != (point == 63))
      fail($sformatf("frame %0d sample %0d: tid %0d tlast %0d, expected beam %0d point %0d",
                     out_frame, out_index, tid, last, beam, point));
    if (vectors_active) begin
      if (vectors_index < vectors_expected.size()) begin
        if ({5'b0, last, tid, data} != vectors_expected[vectors_index])
          fail($sformatf("expected.hex line %0d: design gives %h, file %h", vectors_index + 1,
                         {5'b0, last, tid, data}, vectors_expected[vectors_index]));
      end
      vectors_index++;
    end
    out_data[out_index] = data;
    out_index++;
    if (out_index == out_total) begin
      check_frame();
      frame_done_cycle[out_frame] = cycle;
      last_frame_time = $realtime;
      frames_checked++;
      out_frame++;
      out_index = 0;
    end
  endfunction

  function automatic int frame_mismatch(int frame, output string detail);
    int beam_count = $countones(out_beams);
    int count = 0;
    for (int index = 0; index < out_total; index++) begin
      int beam = beam_of(out_beams, index % beam_count);
      int point = index / beam_count;
      logic [31:0] predicted = model.output_word[beam][point];
      if (out_data[index] != predicted) begin
        if (count == 0)
          detail = $sformatf("frame %0d beam %0d point %0d: design %h, model %h",
                             frame, beam, point + 32, out_data[index], predicted);
        count++;
      end
    end
    return count;
  endfunction

  function automatic void check_frame();
    int frame = out_frame;
    int plan = epoch_plan;
    int other = -1;
    int pending = -1;
    int mismatches;
    string detail;
    logic [3:0] contributors = model.contributing(frame);

    for (int index = 0; index < swap_low.size(); index++) begin
      if (frame >= swap_high[index]) begin
        plan = swap_plan[index];
      end else if (frame >= swap_low[index]) begin
        other = swap_plan[index];
        pending = index;
      end
    end

    model.predict(frame, plan);
    mismatches = frame_mismatch(frame, detail);
    if (mismatches != 0 && other >= 0) begin
      string other_detail;
      model.predict(frame, other);
      if (frame_mismatch(frame, other_detail) == 0) begin
        mismatches = 0;
        swap_high[pending] = frame;
        note($sformatf("swap to plan %0d took effect at frame %0d", other, frame));
      end
    end else if (mismatches == 0 && other >= 0) begin
      swap_low[pending] = frame + 1;
    end
    if (mismatches != 0 && image_pair >= 0) begin
      string image_detail;
      foreach (model.weight[image_pair][address])
        model.weight[image_pair][address] = ~model.weight[image_pair][address];
      if (image_keep >= 0)
        model.weight[image_pair][image_keep] = image_keep_word;
      model.predict(frame, plan);
      if (frame_mismatch(frame, image_detail) == 0) begin
        mismatches = 0;
        note($sformatf("weight image of pair %0d taken with the opposite checkerboard phase", image_pair));
      end
      image_pair = -1;
    end else if (image_pair >= 0 && contributors[image_pair]) begin
      image_pair = -1;
    end
    if (mismatches != 0)
      fail($sformatf("%0d of %0d samples differ, first %s (plan %0d, pairs %b, beams %b)",
                     mismatches, out_total, detail, plan, model.contributing(frame), out_beams));

    if (vectors_active) begin
      int beam_count = $countones(out_beams);
      for (int index = 0; index < out_total; index++) begin
        int line = vectors_frame_base[frame] + index;
        int beam = beam_of(out_beams, index % beam_count);
        int point = index / beam_count;
        logic [39:0] predicted = {5'b0, point == 31, 2'(beam), model.output_word[beam][point]};
        if (line < vectors_expected.size() && predicted != vectors_expected[line])
          fail($sformatf("expected.hex line %0d: model gives %h, file %h", line + 1, predicted,
                         vectors_expected[line]));
      end
    end
  endfunction

  // ==========================================================================
  // Port checks
  // ==========================================================================

  logic         m_valid_before   = 1'b0;
  logic         m_ready_before   = 1'b0;
  logic [34:0]  m_beat_before    = '0;
  longint       longest_stall    = 0;
  longint       stall_length     = 0;

  always @(posedge clk) begin
    if (outputs_armed) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, bist_done, bist_fail}))
        fail("unknown value on a stream or BIST output");
      if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tid, m_axis_tlast}))
        fail("unknown value on m_axis while tvalid");
    end

    if (m_valid_before && !m_ready_before && cycle > core_reset_fall + 4 && rst_n) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid dropped without a handshake");
      else if ({m_axis_tlast, m_axis_tid, m_axis_tdata} != m_beat_before)
        fail("m_axis payload changed while stalled");
    end
    m_valid_before = m_axis_tvalid;
    m_ready_before = m_axis_tready;
    m_beat_before  = {m_axis_tlast, m_axis_tid, m_axis_tdata};

    if (!rst_n && cycle >= core_reset_fall + 4) begin
      if (s_axis_tready)
        fail("s_axis_tready high during core reset");
      if (m_axis_tvalid)
        fail("m_axis_tvalid high during core reset");
    end
    if (rst_n && !run_expected && cycle >= stream_closed_at + 8 && s_axis_tready)
      fail("s_axis_tready high while RUN is clear");

    if (s_axis_tvalid && !s_axis_tready) begin
      stall_length++;
      if (stall_length > longest_stall)
        longest_stall = stall_length;
    end else begin
      stall_length = 0;
    end
  end

  // AXI4-Lite slave rules
  int           aw_count = 0;
  int           w_count  = 0;
  int           b_count  = 0;
  int           ar_count = 0;
  int           r_count  = 0;
  logic         b_stalled = 1'b0;
  logic         r_stalled = 1'b0;
  logic [1:0]   b_before  = '0;
  logic [33:0]  r_before  = '0;
  int           port_reset_edges = 0;

  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      port_reset_edges++;
      if (port_reset_edges >= 3 &&
          (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
        fail("register port ready or valid high during its reset");
      aw_count  = 0;
      w_count   = 0;
      b_count   = 0;
      ar_count  = 0;
      r_count   = 0;
      b_stalled = 1'b0;
      r_stalled = 1'b0;
    end else begin
      port_reset_edges = 0;
      if (outputs_armed && $isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
        fail("unknown value on a register port output");
      if (b_stalled && (!s_axil_bvalid || s_axil_bresp != b_before))
        fail("write response dropped or changed before bready");
      if (r_stalled && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != r_before))
        fail("read response dropped or changed before rready");
      if (s_axil_awvalid && s_axil_awready)
        aw_count++;
      if (s_axil_wvalid && s_axil_wready)
        w_count++;
      if (s_axil_arvalid && s_axil_arready)
        ar_count++;
      if (s_axil_bvalid && (b_count >= aw_count || b_count >= w_count))
        fail("write response without an accepted address and data");
      if (s_axil_rvalid && r_count >= ar_count)
        fail("read response without an accepted address");
      if (s_axil_bvalid && s_axil_bready)
        b_count++;
      if (s_axil_rvalid && s_axil_rready)
        r_count++;
      b_stalled = s_axil_bvalid && !s_axil_bready;
      r_stalled = s_axil_rvalid && !s_axil_rready;
      b_before  = s_axil_bresp;
      r_before  = {s_axil_rresp, s_axil_rdata};
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  bit           axil_lock       = 1'b0;
  bit           axil_dropped    = 1'b0;
  bit           axil_slow_ready = 1'b0;
  longint       axil_response_cycle = 0;

  // the falling clk edge just ahead of an axil_clk rising edge
  realtime      axil_step_time = -1.0;

  task automatic axil_step();
    do
      @(negedge clk);
    while (axil_clk != 1'b0);
    axil_step_time = $realtime;
  endtask

  task automatic axil_acquire();
    while (axil_lock)
      axil_step();
    axil_lock = 1'b1;
  endtask

  // Callers with immediate set must be at an axil_step point already.
  task automatic register_write(input logic [7:0] address, input logic [31:0] data,
                                output logic [1:0] response, input logic [3:0] strobe = 4'hF,
                                input bit immediate = 1'b0);
    int waited = 0;
    bit address_pending = 1'b1;
    bit data_pending = 1'b1;
    bit ready = !axil_slow_ready;
    axil_acquire();
    if (!immediate && $realtime != axil_step_time)
      axil_step();
    axil_dropped = 1'b0;
    response     = 2'b11;
    s_axil_awaddr <= address;
    s_axil_wdata  <= data;
    s_axil_wstrb  <= strobe;
    forever begin
      bit response_seen;
      s_axil_awvalid <= address_pending;
      s_axil_wvalid  <= data_pending;
      s_axil_bready  <= ready;
      if (address_pending && s_axil_awready)
        address_pending = 1'b0;
      if (data_pending && s_axil_wready)
        data_pending = 1'b0;
      response_seen = ready && s_axil_bvalid;
      if (response_seen)
        response = s_axil_bresp;
      axil_step();
      if (response_seen) begin
        axil_response_cycle = cycle;
        break;
      end
      if (!axil_rst_n) begin
        axil_dropped = 1'b1;
        break;
      end
      ready = !axil_slow_ready || ($urandom_range(0, 2) == 0);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("no write response from address %h", address));
        break;
      end
    end
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    s_axil_bready  <= 1'b0;
    axil_lock = 1'b0;
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data,
                               output logic [1:0] response, input bit immediate = 1'b0);
    int waited = 0;
    bit address_pending = 1'b1;
    bit ready = !axil_slow_ready;
    axil_acquire();
    if (!immediate && $realtime != axil_step_time)
      axil_step();
    axil_dropped = 1'b0;
    response     = 2'b11;
    data         = '0;
    s_axil_araddr <= address;
    forever begin
      bit response_seen;
      s_axil_arvalid <= address_pending;
      s_axil_rready  <= ready;
      if (address_pending && s_axil_arready)
        address_pending = 1'b0;
      response_seen = ready && s_axil_rvalid;
      if (response_seen) begin
        data     = s_axil_rdata;
        response = s_axil_rresp;
      end
      axil_step();
      if (response_seen) begin
        axil_response_cycle = cycle;
        break;
      end
      if (!axil_rst_n) begin
        axil_dropped = 1'b1;
        break;
      end
      ready = !axil_slow_ready || ($urandom_range(0, 2) == 0);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("no read response from address %h", address));
        break;
      end
    end
    s_axil_arvalid <= 1'b0;
    s_axil_rready  <= 1'b0;
    axil_lock = 1'b0;
  endtask

  task automatic write_expect(logic [7:0] address, logic [31:0] data, logic [1:0] expected = RESP_OKAY,
                              logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    register_write(address, data, response, strobe);
    if (response !== expected)
      fail($sformatf("write %h to %h answered %b, expected %b", data, address, response, expected));
  endtask

  task automatic read_value(logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    register_read(address, data, response);
    if (response !== RESP_OKAY)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic read_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                             logic [1:0] expected_response = RESP_OKAY);
    logic [31:0] data;
    logic [1:0] response;
    register_read(address, data, response);
    if (response !== expected_response)
      fail($sformatf("read of %h answered %b, expected %b", address, response, expected_response));
    else if (expected_response == RESP_OKAY && (data & mask) !== (expected & mask))
      fail($sformatf("read of %h gives %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  // ==========================================================================
  // Frame counter polling
  // ==========================================================================

  bit           poll_enable  = 1'b0;
  logic [31:0]  frames_value = 0;

  // cycle in which the poll saw the last start
  longint       frames_seen_at = -1;

  always @(frames_value)
    frames_seen_at = cycle;

  initial begin
    forever begin
      axil_step();
      if (poll_enable && axil_rst_n && rst_n) begin
        logic [31:0] data;
        logic [1:0] response;
        register_read(ADDR_FRAMES, data, response);
        if (response == RESP_OKAY && !axil_dropped)
          frames_value = data;
      end
    end
  end

  // ==========================================================================
  // Weights
  // ==========================================================================

  function automatic logic [63:0] random_weight_word();
    logic [63:0] word = {$urandom, $urandom};
    case ($urandom_range(0, 15))
      0: word[15:0]  = 16'h8000;
      1: word[31:16] = 16'h7FFF;
      2: word[47:32] = 16'h8000;
      3: word[63:48] = 16'h8000;
      default: ;
    endcase
    return word;
  endfunction

  task automatic write_weight_words(int pair, int first, int count, logic [63:0] words [$]);
    write_expect(ADDR_WL_ADDR, (32'(pair) << 12) | 32'(first));
    for (int index = 0; index < count; index++) begin
      int address = (first + index) % 512;
      write_expect(ADDR_WL_DATA0, words[index][31:0]);
      write_expect(ADDR_WL_DATA1, words[index][63:32]);
      model.weight[pair][address] = words[index];
    end
  endtask

  task automatic load_random(int pair, int first, int count);
    logic [63:0] words [$];
    for (int index = 0; index < count; index++)
      words.push_back(random_weight_word());
    write_weight_words(pair, first, count, words);
  endtask

  task automatic load_plan(int plan);
    longint start = cycle;
    for (int pair = 0; pair < PAIR_COUNT; pair++)
      load_random(pair, plan * 256, 256);
    note($sformatf("plan %0d loaded in %0d cycles", plan, cycle - start));
  endtask

  // ==========================================================================
  // Stream generation
  // ==========================================================================

  localparam int TIMING_FAST   = 0;
  localparam int TIMING_PACED  = 1;
  localparam int TIMING_BURSTY = 2;
  localparam int TIMING_MIXED  = 3;

  int           stream_frames     = 0;
  int           stream_queued     = 0;
  bit           stream_gated      = 1'b0;
  int           stream_timing     = TIMING_FAST;
  bit           stream_disabled   = 1'b0;
  logic [31:0]  schedule_ctrl  [MAX_FRAMES];
  bit           schedule_valid [MAX_FRAMES];

  // jitter cases
  int           late_frame        = -1;
  int           late_cycles       = 0;
  int           bursty_element    = -1;
  int           bad_tag_frame     = -1;

  // disabled tags inside the instants of a lone pair
  int           stray_frame       = -1;

  function automatic logic [23:0] sample_value(int frame, int element, int instant, int content);
    real angle;
    case (content)
      1: begin
        angle = 2.0 * 3.14159265358979323846 * ((frame * 5 + element) % 64) * (instant + 32 * frame) / 64.0
                + element * 0.7;
        return {12'(int'($floor(2047.0 * $sin(angle) + 0.5))), 12'(int'($floor(2047.0 * $cos(angle) + 0.5)))};
      end
      2: return ((instant + element) % 2 == 0) ? 24'h7FF_7FF : 24'h800_800;
      default: return 24'($urandom);
    endcase
  endfunction

  function automatic void queue_frame(int frame);
    logic [7:0] mask = element_mask(current_ctrl[7:4]);
    int content = ($urandom_range(0, 9) == 0) ? 1 : (($urandom_range(0, 19) == 0) ? 2 : 0);
    int timing = stream_timing;
    int burst_left = 0;
    if (timing == TIMING_MIXED)
      timing = (frame % 2 == 0) ? TIMING_PACED : TIMING_BURSTY;

    model.pair_enable[frame] = current_ctrl[7:4];
    model.beam_enable[frame] = current_ctrl[11:8];

    for (int instant = 0; instant < INSTANTS; instant++) begin
      int instant_gap = 0;
      if (timing == TIMING_BURSTY) begin
        if (burst_left == 0) begin
          burst_left  = $urandom_range(2, 12);
          instant_gap = $urandom_range(16, 120);
        end
        burst_left--;
      end
      for (int element = 0; element < ELEMENTS; element++) begin
        beat_t beat;
        if (!mask[element] && !(stream_disabled && frame % 2 == 1))
          continue;
        beat.tag  = 3'(element);
        beat.data = sample_value(frame, element, instant, content);
        beat.gap  = (element == 0) ? instant_gap : 0;
        if (timing == TIMING_PACED)
          beat.gap += (element % 4 == 3) ? 1 : ($urandom_range(0, 5) == 0);
        if (frame == late_frame && instant == INSTANTS - 1 && element == ELEMENTS - 1)
          beat.gap += late_cycles;
        if (element == bursty_element && frame >= late_frame)
          beat.gap += ($urandom_range(0, 3) == 0) ? $urandom_range(10, 40) : 0;
        if (frame == bad_tag_frame && instant == 10 && element == 3) begin
          beat_t stray;
          stray.tag  = 3'd5;
          stray.data = 24'($urandom);
          stray.gap  = 0;
          source_queue.push_back(stray);
        end
        if (frame == bad_tag_frame && instant == 20 && element == 2) begin
          beat_t repeat_beat;
          repeat_beat.tag  = 3'd1;
          repeat_beat.data = 24'($urandom);
          repeat_beat.gap  = 0;
          source_queue.push_back(repeat_beat);
        end
        if (stray_frame >= 0 && frame >= stray_frame && mask == 8'h03 && !(stream_disabled && frame % 2 == 1)
            && instant % 4 == 2 && element == 1) begin
          beat_t stray;
          stray.tag  = 3'(2 + (frame + instant / 4) % 6);
          stray.data = 24'($urandom);
          stray.gap  = 0;
          source_queue.push_back(stray);
        end
        source_queue.push_back(beat);
        if (stray_frame >= 0 && frame >= stray_frame && (mask == 8'h0C || mask == 8'h3C) && !(stream_disabled && frame % 2 == 1)
            && instant % 4 == 1 && element == 3) begin
          beat_t stray;
          stray.tag  = 3'd1;
          stray.data = 24'($urandom);
          stray.gap  = 0;
          source_queue.push_back(stray);
        end
      end
    end
  endfunction

  function automatic int frames_started();
    return int'(frames_value - frames_base);
  endfunction

  task automatic wait_started(int frame);
    longint limit = cycle + 20000;
    while (frames_started() <= frame) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("frame %0d never started", frame));
        break;
      end
    end
  endtask

  task automatic apply_schedule(int frame);
    logic [31:0] count_before;
    logic [31:0] count_after;
    read_value(ADDR_FRAMES, count_before);
    write_expect(ADDR_CTRL, schedule_ctrl[frame]);
    read_value(ADDR_FRAMES, count_after);
    if (count_before - frames_base != frame || count_after - frames_base != frame)
      fail($sformatf("settings for frame %0d written across a frame start (FRAMES %0d, %0d)",
                     frame, count_before - frames_base, count_after - frames_base));
    current_ctrl = schedule_ctrl[frame];
    request_changed(current_ctrl[7:4]);
    note($sformatf("frame %0d: %s", frame, control_text(current_ctrl)));
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (epoch_active && run_expected && stream_queued < stream_frames) begin
        if (stream_gated) begin
          while (source_queue.size() != 0)
            @(posedge clk);
          if (schedule_valid[stream_queued])
            apply_schedule(stream_queued);
          wait_started(stream_queued);
        end else begin
          while (source_queue.size() > 96)
            @(posedge clk);
        end
        if (epoch_active && run_expected) begin
          queue_frame(stream_queued);
          stream_queued++;
        end
      end
    end
  end

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic start_run(logic [31:0] ctrl, int frames, bit gated);
    logic [31:0] status;
    read_value(ADDR_STATUS, status);
    read_value(ADDR_FRAMES, frames_base);
    frames_value = frames_base;
    epoch_plan   = int'(status[2]);
    swap_low.delete();
    swap_high.delete();
    swap_plan.delete();
    foreach (schedule_valid[frame])
      schedule_valid[frame] = 1'b0;
    // A frame's settings are unknown until queue_frame or set_frame writes
    // them. Between frames the design drops trailing samples of elements
    // disabled in the frame just closed; the monitor opens the next frame on
    // such a sample, and with no pairs set it takes none and opens again on
    // the next. Left from an earlier run or a random start, stale settings
    // made it leave out an enabled pair.
    foreach (model.pair_enable[frame]) begin
      model.pair_enable[frame] = '0;
      model.beam_enable[frame] = '0;
    end
    monitor_reset(ctrl[7:4]);
    out_frame      = 0;
    out_index      = 0;
    frames_checked = 0;
    stream_queued  = 0;
    stream_frames  = frames;
    stream_gated   = gated;
    poll_enable    = gated;
    current_ctrl   = ctrl | 32'd1;
    epoch_active   = 1'b1;
    run_expected   = 1'b1;
    write_expect(ADDR_CTRL, current_ctrl);
    note($sformatf("run started, %s, %0d frames", control_text(current_ctrl), frames));
  endtask

  task automatic stop_run();
    current_ctrl = current_ctrl & ~32'd1;
    write_expect(ADDR_CTRL, current_ctrl);
    run_expected     = 1'b0;
    stream_closed_at = cycle;
  endtask

  // Waits for every frame that the sent samples can push out, then for quiet.
  task automatic drain_run(int timeout_cycles = 30000);
    longint limit = cycle + timeout_cycles;
    int expected;
    while ((stream_queued < stream_frames || source_queue.size() != 0) && cycle < limit)
      @(posedge clk);
    expected = in_frame - 3;
    while (out_frame < expected && cycle < limit) begin
      @(posedge clk);
      if (out_index == 0 && out_frame < expected && model.beam_enable[out_frame] == 4'b0000)
        out_frame++;
    end
    if (out_frame < expected)
      fail($sformatf("only %0d of %0d frames came out (frame %0d stopped at sample %0d)",
                     out_frame, expected, out_frame, out_index));
    repeat (1200)
      @(posedge clk);
    if (out_index != 0 || out_frame != expected)
      fail($sformatf("output ran on to frame %0d sample %0d, expected %0d frames",
                     out_frame, out_index, expected));
  endtask

  task automatic swap_after(int plan);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] status;
    read_value(ADDR_FRAMES, count_before);
    write_expect(ADDR_SWAP, 32'd1);
    read_value(ADDR_STATUS, status);
    read_value(ADDR_FRAMES, count_after);
    if (!status[1] && status[2] != plan[0])
      fail($sformatf("STATUS %h right after SWAP shows neither SWAP_PENDING nor plan %0d", status, plan));
    swap_low.push_back(int'(count_before - frames_base));
    swap_high.push_back(int'(count_after - frames_base));
    swap_plan.push_back(plan);
    note($sformatf("swap to plan %0d written, first frame between %0d and %0d",
                   plan, count_before - frames_base, count_after - frames_base));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void core_reset_begin();
    epoch_active    = 1'b0;
    run_expected    = 1'b0;
    poll_enable     = 1'b0;
    stream_frames   = 0;
    core_reset_fall = cycle;
    random_setup    = 1'b0;
    source_flush();
    rst_n <= 1'b0;
  endfunction

  task automatic core_reset(int clk_cycles);
    @(negedge clk);
    core_reset_begin();
    repeat (clk_cycles)
      @(negedge clk);
    rst_n <= 1'b1;
    core_reset_rise  = cycle;
    stream_closed_at = cycle;
  endtask

  task automatic port_reset(int clk_cycles);
    @(negedge clk);
    axil_rst_n <= 1'b0;
    port_reset_fall = cycle;
    repeat (clk_cycles)
      @(negedge clk);
    axil_rst_n <= 1'b1;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    logic [1:0] response;
    longint limit = cycle + 2000;
    do begin
      register_read(ADDR_STATUS, status, response);
      if (cycle > limit) begin
        fail("STATUS.CORE_RESET stays set");
        break;
      end
    end while (response != RESP_OKAY || status[0]);
  endtask

  task automatic bring_up();
    logic [1:0] response;
    logic [31:0] data;
    rst_n      <= 1'b0;
    axil_rst_n <= 1'b0;
    core_reset_fall = 0;
    repeat (16)
      @(negedge clk);
    axil_step();
    rst_n      <= 1'b1;
    axil_rst_n <= 1'b1;
    core_reset_rise = cycle;
    repeat (4)
      @(posedge clk);
    outputs_armed = 1'b1;
    wait_core_ready();

    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_CTRL, CTRL_RESET);
    read_expect(ADDR_STATUS, 32'h0, 32'h3F);
    read_expect(ADDR_FRAMES, 32'h0);
    read_expect(ADDR_BIST_STATUS, 32'h0, 32'hF);
    read_expect(ADDR_SWAP, 32'h0);
    read_expect(ADDR_BIST_CTRL, 32'h0);
    read_expect(8'h28, 32'h0, 32'h0, RESP_SLVERR);
    read_expect(8'hFC, 32'h0, 32'h0, RESP_SLVERR);
    write_expect(8'h2C, 32'h1, RESP_SLVERR);
    write_expect(ADDR_CTRL, 32'h0000_0501, RESP_SLVERR, 4'b0111);
    write_expect(ADDR_CTRL, 32'h0000_0501, RESP_SLVERR, 4'b0001);
    read_expect(ADDR_CTRL, CTRL_RESET);
    write_expect(ADDR_WL_ADDR, 32'h0000_2155);
    read_expect(ADDR_WL_ADDR, 32'h0000_2155, 32'h0000_31FF);
    write_expect(ADDR_WL_DATA0, 32'hA5C3_0F96);
    read_expect(ADDR_WL_DATA0, 32'hA5C3_0F96);
    write_expect(ADDR_WL_DATA1, 32'h0000_0000);
    read_expect(ADDR_WL_ADDR, 32'h0000_2156, 32'h0000_31FF);
    read_expect(ADDR_WL_DATA1, 32'h0000_0000);
    model.weight[2][9'h155] = 64'h0000_0000_A5C3_0F96;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Full load, the power workload and the throughput figure
  task automatic test_full_load();
    longint longest = 0;
    int first = 4;
    int frames = 18;
    watchdog_cycles = 100000;
    load_plan(0);
    load_plan(1);
    read_expect(ADDR_STATUS, 32'h30, 32'h30);
    sink_ready_percent = 100;
    stream_timing = TIMING_MIXED;
    start_run(CTRL_RESET, frames, 1'b0);

    // Sustained window: the source keeps ahead of the block, so that the
    // frame interval measures the block and not the source's jitter. The
    // source turns fast two frames before the window opens, because a source
    // still behind at the switch stretches the next slot to 544 cycles.
    while (frames_checked < 1)
      @(posedge clk);
    stream_timing = TIMING_FAST;
    while (frames_checked < 3)
      @(posedge clk);
    $display("FIGURE window_start_ns %0.1f", $realtime);
    while (frames_checked < 6)
      @(posedge clk);
    swap_after(1);

    // The window closes while the source still sends, so that every SRAM
    // runs at its sustained rate to the end. Frame F leaves in slot F + 4,
    // and the source sends frame F + 1 during slot F.
    while (frames_checked < frames - 5)
      @(posedge clk);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    drain_run();
    for (int frame = first + 1; frame < out_frame; frame++)
      if (frame_done_cycle[frame] - frame_done_cycle[frame - 1] > longest)
        longest = frame_done_cycle[frame] - frame_done_cycle[frame - 1];
    $display("FIGURE frame_cycles %0d", longest);
    if (out_frame < first + 8)
      fail($sformatf("sustained window holds %0d frames", out_frame - first));
    if (swap_high.size() != 1 || swap_high[0] >= out_frame)
      fail("plan B never came into use");
  endtask

  // Partial load, beams 2 and 3 off and pair 3 out of service
  task automatic test_partial_load();
    longint held_before     = pairs_held;
    longint strays_before   = strays_held;
    longint trailing_before = trailing_held;
    longint held_by_pair_0;
    watchdog_cycles = 70000;
    load_plan(0);
    sink_ready_percent = 70;
    stream_timing   = TIMING_FAST;
    stream_disabled = 1'b1;
    stray_frame     = 24;
    start_run(CTRL_RESET, 36, 1'b1);

    // Frames 3 to 17 hold the partial setting. Frame F leaves in slot F + 4,
    // so slots 7 to 16 work on partial frames in every stage, a window as
    // long as the full load's. Pairs and beams come back from frame 18 on.
    // Pair 0 is alone from frame 24. The even frames send its two elements
    // alone at full rate, so only s_axis_tready holds instants 8 cycles apart.
    // Every fourth instant of those frames carries the tag of a disabled pair
    // between elements 0 and 1. That sample must be dropped without
    // ORDER_ERR, element 1 must still land in the same instant, and the next
    // instant must still wait its 8 cycles.
    // Pair 1 is alone from frame 28, sent the same way. Every fourth instant
    // of its even frames is followed at once by tag 1, a disabled element
    // below the pair. That sample must also be dropped without ORDER_ERR. It
    // waits for s_axis_tready as the first of an instant would, and the next
    // instant must still open 8 cycles or more after element 2. Pairs 1 and
    // 2 from frame 32 carry the same tag 1 between elements 3 and 4, inside
    // the instant, where it must not shorten the wait for the next one.
    schedule_ctrl[3]  = 32'h0000_0371;  schedule_valid[3]  = 1'b1;
    schedule_ctrl[18] = 32'h0000_0FF1;  schedule_valid[18] = 1'b1;
    schedule_ctrl[20] = 32'h0000_0EF1;  schedule_valid[20] = 1'b1;
    schedule_ctrl[21] = 32'h0000_0FB1;  schedule_valid[21] = 1'b1;
    schedule_ctrl[22] = 32'h0000_0FF1;  schedule_valid[22] = 1'b1;
    schedule_ctrl[24] = 32'h0000_0F11;  schedule_valid[24] = 1'b1;
    schedule_ctrl[28] = 32'h0000_0F21;  schedule_valid[28] = 1'b1;
    schedule_ctrl[32] = 32'h0000_0F61;  schedule_valid[32] = 1'b1;
    while (out_frame < 4)
      @(posedge clk);
    $display("FIGURE window_start_ns %0.1f", $realtime);
    while (out_frame < 14)
      @(posedge clk);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    while (in_frame < 28)
      @(posedge clk);
    held_by_pair_0 = pairs_held - held_before;
    drain_run();
    read_expect(ADDR_STATUS, 32'h0, 32'h8);

    // spacing reached by the lone pairs
    note($sformatf("%0d instants of pair 0 alone held to the %0d-cycle spacing", held_by_pair_0, INSTANT_SPACING));
    if (held_by_pair_0 < INSTANTS)
      fail($sformatf("only %0d instants of pair 0 alone held to the %0d-cycle spacing, expected %0d or more",
                     held_by_pair_0, INSTANT_SPACING, INSTANTS));
    note($sformatf("%0d instants of pair 1 alone held to the %0d-cycle spacing",
                   pairs_held - held_before - held_by_pair_0, INSTANT_SPACING));
    if (pairs_held - held_before - held_by_pair_0 < INSTANTS)
      fail($sformatf("only %0d instants of pair 1 alone held to the %0d-cycle spacing, expected %0d or more",
                     pairs_held - held_before - held_by_pair_0, INSTANT_SPACING, INSTANTS));
    note($sformatf("%0d instants after a disabled tag inside an instant held to the %0d-cycle spacing",
                   strays_held - strays_before, INSTANT_SPACING));
    if (strays_held - strays_before < INSTANTS / 4)
      fail($sformatf("only %0d instants after a disabled tag inside an instant held to the %0d-cycle spacing, expected %0d or more",
                     strays_held - strays_before, INSTANT_SPACING, INSTANTS / 4));
    note($sformatf("%0d disabled tags behind an instant held to the %0d-cycle spacing",
                   trailing_held - trailing_before, INSTANT_SPACING));
    if (trailing_held - trailing_before < INSTANTS / 4)
      fail($sformatf("only %0d disabled tags behind an instant held to the %0d-cycle spacing, expected %0d or more",
                     trailing_held - trailing_before, INSTANT_SPACING, INSTANTS / 4));
  endtask

  // Idle, stream stalled with both plans resident
  task automatic test_idle();
    logic [31:0] frames_before;
    logic [31:0] data;
    longint beats_before;
    longint window_end;
    watchdog_cycles = 90000;
    load_plan(0);
    load_plan(1);
    read_expect(ADDR_STATUS, 32'h30, 32'h30);
    sink_ready_percent = 100;
    start_run(CTRL_RESET, 8, 1'b0);
    drain_run();

    read_value(ADDR_FRAMES, frames_before);
    beats_before = beats_out;
    // Register traffic for eleven slots, so that the power window can take
    // as many cycles as the full-load window
    window_end = cycle + 11 * 512;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    while (cycle < window_end) begin
      logic [31:0] value = {18'b0, 2'($urandom), 3'b0, 9'($urandom)};
      read_expect(ADDR_STATUS, 32'h30, 32'h3B);
      write_expect(ADDR_WL_ADDR, value);
      read_expect(ADDR_WL_ADDR, value, 32'h31FF);
      read_expect(ADDR_FRAMES, frames_before);
      read_expect(ADDR_CTRL, current_ctrl);
      read_value(ADDR_BIST_STATUS, data);
    end
    $display("FIGURE window_end_ns %0.1f", $realtime);
    if (beats_out != beats_before)
      fail("output samples while the stream is stalled");
  endtask

  // Late, bursty and misordered elements
  task automatic test_jitter();
    watchdog_cycles = 70000;
    load_plan(0);
    sink_ready_percent = 80;
    stream_timing  = TIMING_FAST;
    late_frame     = 3;
    late_cycles    = 30;
    bursty_element = 5;
    bad_tag_frame  = 7;
    start_run(CTRL_RESET, 13, 1'b0);
    while (in_frame < 7)
      @(posedge clk);
    read_expect(ADDR_STATUS, 32'h0, 32'h8);
    while (in_frame < 8)
      @(posedge clk);
    if (!order_error_seen)
      fail("bench sent no misordered tag");
    read_expect(ADDR_STATUS, 32'h8, 32'h8);
    write_expect(ADDR_STATUS, 32'h8);
    read_expect(ADDR_STATUS, 32'h0, 32'h8);
    drain_run();
  endtask

  // Weight reload under load and plan swaps
  task automatic test_reload_swap();
    int pair_off_frame;
    int pair_on_frame;
    watchdog_cycles = 150000;
    load_plan(0);
    load_plan(1);
    sink_ready_percent = 85;
    stream_timing = TIMING_FAST;
    start_run(CTRL_RESET, 400, 1'b1);
    while (out_frame < 1)
      @(posedge clk);

    // plan B words 192 to 255 of every pair, then the swap
    for (int pair = 0; pair < PAIR_COUNT; pair++)
      load_random(pair, 256 + 192, 64);
    swap_after(1);
    read_expect(ADDR_STATUS, 32'h30, 32'h30);

    // pair 3 out of service while its plan A words are rewritten
    while (out_frame <= swap_high[0] + 1)
      @(posedge clk);
    pair_off_frame = stream_queued + 1;
    schedule_ctrl[pair_off_frame]  = 32'h0000_0F71;
    schedule_valid[pair_off_frame] = 1'b1;
    while (frames_started() <= pair_off_frame + 2)
      @(posedge clk);
    note("rewriting plan A of pair 3 with its clock gate closed");
    load_random(3, 0, 256);
    swap_after(0);

    // pair 3 back once plan A is active again
    while (frames_started() <= swap_high[1])
      @(posedge clk);
    pair_on_frame = stream_queued + 1;
    schedule_ctrl[pair_on_frame]  = 32'h0000_0FF1;
    schedule_valid[pair_on_frame] = 1'b1;
    stream_frames = pair_on_frame + 8;
    drain_run();
    if (out_frame < pair_on_frame + 4)
      fail("too few frames with pair 3 back in service");
  endtask

  // Memory BIST
  task automatic bist_complete(output logic [31:0] status);
    longint limit = cycle + 20000;
    write_expect(ADDR_BIST_CTRL, 32'h1);
    do begin
      repeat (200)
        @(posedge clk);
      read_value(ADDR_BIST_STATUS, status);
    end while (status[0] && cycle < limit);
  endtask

  longint bist_fail_rise = -1;
  logic   bist_fail_last = 1'b0;

  always @(posedge clk) begin
    if (bist_fail && !bist_fail_last)
      bist_fail_rise <= cycle;
    bist_fail_last <= bist_fail;
  end

  // A fault that only a later element can reach must leave bist_fail low
  // for quiet_cycles after the BIST_CTRL write.
  task automatic bist_fault(int kind, string macro_path, int address, int bit_index, int macro,
                            int aggressor = 0, int quiet_cycles = 0);
    logic [31:0] status;
    logic [31:0] expected = {7'b0, 9'(address), 8'b0, 4'(macro), 4'b0110};
    longint      written;
    fault_kind      = kind;
    fault_instance  = macro_path;
    fault_address   = address;
    fault_bit       = bit_index;
    fault_aggressor = aggressor;
    bist_fail_rise  = -1;
    written         = cycle;
    bist_complete(status);
    fault_kind      = FAULT_NONE;
    if ((status & 32'h01FF_00FF) != expected)
      fail($sformatf("BIST_STATUS %h with fault %0d in %s word %h bit %0d, expected %h",
                     status, kind, macro_path, address, bit_index, expected));
    if (!bist_done || !bist_fail)
      fail($sformatf("bist_done %b bist_fail %b after a failing run", bist_done, bist_fail));
    if (quiet_cycles > 0 && bist_fail_rise < 0)
      fail($sformatf("no rise of bist_fail seen with fault %0d in %s", kind, macro_path));
    else if (bist_fail_rise >= 0 && bist_fail_rise - written < quiet_cycles)
      fail($sformatf("fault %0d in %s word %h seen %0d cycles into the run, before cycle %0d",
                     kind, macro_path, address, bist_fail_rise - written, quiet_cycles));
  endtask

  task automatic test_bist();
    logic [31:0] status;
    longint limit;
    longint run_start;
    watchdog_cycles = 250000;
    load_plan(0);
    for (int pair = 0; pair < PAIR_COUNT; pair++) begin
      write_expect(ADDR_WL_ADDR, (32'(pair) << 12) | 32'h1FF);
      write_expect(ADDR_WL_DATA0, 32'h0);
      write_expect(ADDR_WL_DATA1, 32'h0);
      model.weight[pair][511] = '0;
    end
    read_expect(ADDR_STATUS, 32'h30, 32'h30);
    sink_ready_percent = 90;
    start_run(CTRL_RESET, 10, 1'b0);
    while (frames_checked < 2)
      @(posedge clk);

    // refused during traffic
    write_expect(ADDR_BIST_CTRL, 32'h1, RESP_SLVERR);
    read_expect(ADDR_BIST_STATUS, 32'h0, 32'hF);
    drain_run();
    stop_run();
    limit = cycle + 4000;
    do begin
      read_value(ADDR_STATUS, status);
    end while (status[6] && cycle < limit);
    if (status[6])
      fail("STATUS.BUSY stays set after RUN is cleared");

    // Reset during a run, with a reload word waiting for its end. The word
    // is in a weight RAM that the next run overwrites.
    write_expect(ADDR_BIST_CTRL, 32'h1);
    read_expect(ADDR_BIST_STATUS, 32'h1, 32'hF);
    write_expect(ADDR_WL_ADDR, 32'h0000_2010);
    write_expect(ADDR_WL_DATA0, 32'h5555_AAAA);
    fork
      write_expect(ADDR_WL_DATA1, 32'hAAAA_5555, RESP_SLVERR);
      begin
        repeat ($urandom_range(200, 2000))
          @(posedge clk);
        core_reset(8);
      end
    join
    wait_core_ready();
    read_expect(ADDR_BIST_STATUS, 32'h8, 32'hF);
    read_expect(ADDR_STATUS, 32'h0, 32'h37);
    if (bist_done || bist_fail)
      fail("bist_done or bist_fail high after an aborted run");

    // planted faults, one run each
    bist_fault(FAULT_STUCK_1,    "u_pair1.u_bank0.u_macro", 9'h05A,  7,  3);
    bist_fault(FAULT_STUCK_0,    "u_ifft0.u_bank1.u_macro", 9'h0C3, 20, 13);
    bist_fault(FAULT_STUCK_1,    "u_pair1.u_wram.u_macro",  9'h1A5, 40,  5);

    // Only element 5 reads the victim after the falling write of element 4
    bist_fault(FAULT_COUPLING,   "u_pair2.u_bank1.u_macro", 9'h064,  3,  7, 9'h021);

    // Only the write pairs of element 6 stress the write driver
    bist_fault(FAULT_SLOW_WRITE, "u_ifft1.u_bank0.u_macro", 9'h09C,  5, 14);
    bist_fault(FAULT_SLOW_WRITE, "u_pair3.u_wram.u_macro",  9'h0F0, 33, 11);

    // Group 0 reads port B only in element 6, after 10 requests per word
    bist_fault(FAULT_B_READ_1,   "u_pair2.u_bank0.u_macro", 9'h040,  6,  6, 0, 10 * 256);

    // A write that fails right after a write to the address complement is
    // read back only in element 7, after 14 requests per word of group 0 or
    // 18 per word of group 0 and 14 per word of group 1
    bist_fault(FAULT_COMPLEMENT, "u_pair2.u_bank1.u_macro", 9'h0C4,  9,  7, 0, 14 * 256);
    bist_fault(FAULT_COMPLEMENT, "u_pair3.u_wram.u_macro",  9'h1C4, 33, 11, 0, 18 * 256 + 14 * 512);

    // reload word held in the pair 1 port flops across the run
    write_expect(ADDR_WL_ADDR, 32'h0000_1045);
    write_expect(ADDR_WL_DATA0, 32'h89AB_CDEF);
    write_expect(ADDR_WL_DATA1, 32'h0123_4567);

    // Full pass. A reload word sent during the run waits for its end. Its
    // WL_DATA1 write is dropped by a port reset, and the next core write is
    // held until the word has been written.
    write_expect(ADDR_BIST_CTRL, 32'h1);
    run_start = cycle;
    write_expect(ADDR_WL_ADDR, 32'h0000_10C3);
    write_expect(ADDR_WL_DATA0, 32'h1357_9BDF);
    fork
      begin
        logic [1:0] response;
        register_write(ADDR_WL_DATA1, 32'h2468_ACE0, response);
        if (!axil_dropped)
          fail($sformatf("WL_DATA1 write during BIST answered %b before the port reset", response));
      end
      begin
        repeat (300)
          @(posedge clk);
        port_reset(8);
      end
    join
    repeat (8000)
      @(posedge clk);
    write_expect(ADDR_CTRL, CTRL_RESET);
    read_value(ADDR_BIST_STATUS, status);
    if (status[0])
      fail($sformatf("CTRL write answered %0d cycles into BIST, before the held word was written",
                     cycle - run_start));
    read_expect(ADDR_WL_ADDR, 32'h0000_10C4, 32'h0000_31FF);
    limit = cycle + 300000;
    while (status[0] && cycle < limit) begin
      repeat (200)
        @(posedge clk);
      read_value(ADDR_BIST_STATUS, status);
    end
    if ((status & 32'hF) != 32'h2)
      fail($sformatf("BIST_STATUS %h after the run, expected DONE alone", status));
    if (!bist_done || bist_fail)
      fail($sformatf("bist_done %b bist_fail %b after a passing run", bist_done, bist_fail));
    read_expect(ADDR_STATUS, 32'h0, 32'h30);
    note($sformatf("BIST took about %0d cycles", cycle - run_start));

    // Pair 1 alone on the weights that the run left, the final w0 of element 7
    for (int address = 0; address < 512; address++)
      model.weight[1][address] = address[0] ? {32{2'b01}} : {32{2'b10}};
    image_keep      = 9'h0C3;
    image_keep_word = 64'h2468_ACE0_1357_9BDF;
    model.weight[1][image_keep] = image_keep_word;
    image_pair = 1;
    start_run(32'h0000_0F20, 6, 1'b0);
    drain_run();
    if (image_pair >= 0)
      fail("no frame of pair 1 was checked on the weights left by BIST");
    image_keep = -1;

    // frames left in the pipeline are dropped
    core_reset(8);
    wait_core_ready();

    // traffic again after the run
    load_plan(0);
    start_run(CTRL_RESET, 8, 1'b0);
    drain_run();
  endtask

  // Output held off beyond the output FIFO and spare buffer
  task automatic test_backpressure();
    longint hold_start;
    watchdog_cycles = 70000;
    load_plan(0);
    sink_ready_percent = 75;
    stream_timing = TIMING_FAST;
    start_run(CTRL_RESET, 16, 1'b0);
    while (frames_checked < 3 || out_index < 40)
      @(posedge clk);
    longest_stall = 0;
    sink_hold = 1'b1;
    hold_start = cycle;
    repeat (3000)
      @(posedge clk);
    sink_hold = 1'b0;
    note($sformatf("longest s_axis stall during the hold: %0d cycles", longest_stall));
    if (longest_stall < 1000)
      fail($sformatf("s_axis_tready did not fall for long (longest stall %0d cycles)", longest_stall));
    drain_run(40000);
  endtask

  // Case replayed from files of the Python model
  task automatic test_vectors();
    int file;
    int code;
    int length;
    string line;
    logic [63:0] word;
    logic [31:0] transfer;
    logic [39:0] expected;
    logic [63:0] words [$];
    beat_t beat;
    beat_t vectors_beats [$];
    int model_differences = 0;
    watchdog_cycles = 90000;

    file = $fopen("tests/cases/vectors/length.hex", "r");
    if (file == 0) begin
      fail("tests/cases/vectors/length.hex is missing");
      return;
    end
    code = $fscanf(file, "%h", length);
    $fclose(file);

    file = $fopen("tests/cases/vectors/expected.hex", "r");
    if (file == 0) begin
      fail("tests/cases/vectors/expected.hex is missing");
      return;
    end
    while ($fscanf(file, "%h", expected) == 1)
      vectors_expected.push_back(expected);
    $fclose(file);
    if (vectors_expected.size() != length)
      fail($sformatf("expected.hex holds %0d transfers, length.hex says %0d", vectors_expected.size(), length));

    file = $fopen("tests/cases/vectors/weights.hex", "r");
    if (file == 0) begin
      fail("tests/cases/vectors/weights.hex is missing");
      return;
    end
    for (int pair = 0; pair < PAIR_COUNT; pair++) begin
      words.delete();
      for (int address = 0; address < 512; address++) begin
        if ($fscanf(file, "%h", word) != 1)
          fail($sformatf("weights.hex ends before pair %0d word %0d", pair, address));
        words.push_back(word);
      end
      write_weight_words(pair, 0, 512, words);
    end
    $fclose(file);

    file = $fopen("tests/cases/vectors/samples.hex", "r");
    if (file == 0) begin
      fail("tests/cases/vectors/samples.hex is missing");
      return;
    end
    while ($fscanf(file, "%h", transfer) == 1) begin
      beat.tag  = transfer[26:24];
      beat.data = transfer[23:0];
      beat.gap  = 0;
      vectors_beats.push_back(beat);
    end
    $fclose(file);
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      model.pair_enable[frame] = 4'hF;
      model.beam_enable[frame] = 4'hF;
    end

    // model alone against the file, before the design runs
    epoch_active = 1'b1;
    run_expected = 1'b1;
    monitor_reset(4'hF);
    foreach (vectors_beats[index])
      sample_accepted(vectors_beats[index].tag, vectors_beats[index].data);
    for (int frame = 0; frame + 4 <= in_frame; frame++) begin
      model.predict(frame, 0);
      for (int index = 0; index < 4 * INSTANTS; index++) begin
        int line = frame * 4 * INSTANTS + index;
        int beam = index % 4;
        int point = index / 4;
        logic [39:0] predicted = {5'b0, point == 31, 2'(beam), model.output_word[beam][point]};
        if (line < vectors_expected.size() && predicted != vectors_expected[line]) begin
          model_differences++;
          if (model_differences <= 5)
            fail($sformatf("expected.hex line %0d: model gives %h, file %h", line + 1, predicted,
                           vectors_expected[line]));
        end
      end
    end
    note($sformatf("model alone: %0d frames, %0d of %0d transfers differ from expected.hex",
                   in_frame - 3, model_differences, vectors_expected.size()));
    epoch_active = 1'b0;
    run_expected = 1'b0;

    start_run(CTRL_RESET, 0, 1'b0);
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      model.pair_enable[frame] = 4'hF;
      model.beam_enable[frame] = 4'hF;
    end
    vectors_active = 1'b1;
    foreach (vectors_beats[index])
      source_queue.push_back(vectors_beats[index]);
    while (source_queue.size() != 0)
      @(posedge clk);
    drain_run(60000);
    if (vectors_index != length)
      fail($sformatf("design gave %0d transfers, expected.hex holds %0d", vectors_index, length));
    note($sformatf("%0d transfers compared with expected.hex", vectors_index));
  endtask

  // ==========================================================================
  // Reset tests
  // ==========================================================================

  // random settings, pending swap, order error and a register transfer
  task automatic random_state();
    logic [31:0] ctrl = {20'b0, 4'($urandom) | 4'b0001, 4'($urandom) | 4'b0001, 3'b0, 1'($urandom)};
    write_expect(ADDR_WL_ADDR, {18'b0, 2'($urandom), 3'b0, 9'($urandom)});
    write_expect(ADDR_WL_DATA0, $urandom);
    if ($urandom_range(0, 1))
      write_expect(ADDR_SWAP, 32'h1);
    epoch_active = 1'b0;
    random_setup = 1'b1;
    run_expected = run_expected | ctrl[0];
    write_expect(ADDR_CTRL, ctrl);
    run_expected = ctrl[0];
    current_ctrl = ctrl;
    stream_closed_at = cycle;
    if (ctrl[0]) begin
      beat_t stray;
      stray.tag  = 3'd7;
      stray.data = '0;
      stray.gap  = 0;
      source_queue.push_back(stray);
      repeat ($urandom_range(0, 600))
        @(posedge clk);
    end
  endtask

  task automatic check_core_cleared(logic [31:0] late_ctrl = CTRL_RESET);
    logic [31:0] data;
    wait_core_ready();
    read_value(ADDR_CTRL, data);
    if (data != CTRL_RESET && data != late_ctrl)
      fail($sformatf("CTRL %h after a core reset", data));
    read_expect(ADDR_STATUS, 32'h0, 32'h3F);
    read_expect(ADDR_FRAMES, 32'h0);
  endtask

  // a transfer that is cut by a reset in the given clk cycle after it starts
  task automatic transfer_under_reset(bit core, bit port, int offset, bit read);
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] value = {20'b0, 4'($urandom), 4'($urandom), 4'b0};
    logic [31:0] old_address;
    longint fall;
    read_value(ADDR_WL_ADDR, old_address);
    axil_step();
    fork
      begin
        if (read)
          register_read(core ? ADDR_FRAMES : ADDR_CTRL, data, response, 1'b1);
        else if (core)
          register_write(ADDR_CTRL, value, response, 4'hF, 1'b1);
        else
          register_write(ADDR_WL_ADDR, value & 32'h31FF, response, 4'hF, 1'b1);
      end
      begin
        repeat (offset)
          @(negedge clk);
        fall = cycle;
        if (core && port)
          fork
            core_reset(8);
            port_reset(8);
          join
        else if (core)
          core_reset(8);
        else
          port_reset(8);
      end
    join
    if (core) begin
      // an OKAY answered after the reset ended must have taken effect
      if (!read && !port && response == RESP_OKAY && axil_response_cycle > core_reset_rise + 8) begin
        read_expect(ADDR_CTRL, value);
        write_expect(ADDR_CTRL, CTRL_RESET);
      end
      check_core_cleared(!read && response == RESP_OKAY && axil_response_cycle > core_reset_rise ? value : CTRL_RESET);
    end else if (!read) begin
      read_value(ADDR_WL_ADDR, data);
      if (!axil_dropped && response == RESP_OKAY && (data & 32'h31FF) != (value & 32'h31FF))
        fail($sformatf("WL_ADDR %h after an answered write of %h cut at cycle %0d", data, value, offset));
      if (axil_dropped && (data & 32'h31FF) != (value & 32'h31FF) && (data & 32'h31FF) != (old_address & 32'h31FF))
        fail($sformatf("WL_ADDR %h after a dropped write, neither old %h nor new %h", data, old_address, value));
    end
  endtask

  task automatic test_reset_core();
    logic [1:0] response;
    logic [31:0] data;
    watchdog_cycles = 120000;
    load_plan(0);
    sink_ready_percent = 80;
    start_run(CTRL_RESET, 40, 1'b0);
    while (frames_checked < 3)
      @(posedge clk);
    repeat ($urandom_range(0, 511))
      @(posedge clk);

    // long core reset in mid-traffic, register accesses inside it
    note("core reset in mid-traffic");
    fork
      begin
        @(negedge clk);
        core_reset_begin();
        repeat (200)
          @(negedge clk);
      end
      begin
        repeat (12)
          @(posedge clk);
        read_expect(ADDR_CTRL, 0, 0, RESP_SLVERR);
        read_expect(ADDR_FRAMES, 0, 0, RESP_SLVERR);
        write_expect(ADDR_WL_DATA1, 32'h1234_5678, RESP_SLVERR);
        write_expect(ADDR_SWAP, 32'h1, RESP_SLVERR);
        read_expect(ADDR_STATUS, 32'h1, 32'h1);
        read_expect(ADDR_ID, ID_VALUE);
      end
    join

    // access in the first cycle after the reset, a sample waiting too
    begin
      beat_t waiting;
      waiting.tag  = 3'd0;
      waiting.data = 24'h123456;
      waiting.gap  = 0;
      source_queue.push_back(waiting);
    end
    axil_step();
    rst_n <= 1'b1;
    core_reset_rise  = cycle;
    stream_closed_at = cycle;
    register_write(ADDR_CTRL, 32'h0000_0A50, response, 4'hF, 1'b1);
    wait_core_ready();
    read_value(ADDR_CTRL, data);
    if (response == RESP_OKAY && data != 32'h0A50)
      fail($sformatf("CTRL %h after a write answered OKAY in the first cycle after reset", data));
    if (response != RESP_OKAY && data != CTRL_RESET)
      fail($sformatf("CTRL %h after a refused write in the first cycle after reset", data));
    read_expect(ADDR_STATUS, 32'h0, 32'h3E);

    // Release in the second clk cycle of an axil_clk period. The core is up
    // one clk cycle before the port's copy releases, and a read accepted at
    // the axil_clk edge in between must still be refused.
    @(negedge clk);
    core_reset_begin();
    repeat (8)
      @(negedge clk);
    while (axil_clk != 1'b1)
      @(negedge clk);
    rst_n <= 1'b1;
    core_reset_rise  = cycle;
    stream_closed_at = cycle;
    axil_step();
    axil_step();
    register_read(ADDR_CTRL, data, response, 1'b1);
    if (response != RESP_SLVERR)
      fail($sformatf("CTRL read accepted at the second axil_clk edge after the release answered %b", response));
    read_expect(ADDR_CTRL, CTRL_RESET);
    read_expect(ADDR_STATUS, 32'h0, 32'h1);

    // traffic again, the weights are kept
    start_run(CTRL_RESET, 8, 1'b0);
    drain_run();

    // minimum length from random states, both clk phases
    for (int round = 0; round < 4; round++) begin
      random_state();
      axil_step();
      repeat (round % 2)
        @(negedge clk);
      core_reset(8);
      check_core_cleared();
    end

    // reset in every clk cycle of a transfer
    for (int offset = 0; offset < 16; offset++)
      transfer_under_reset(1'b1, 1'b0, offset, offset % 3 == 2);

    start_run(CTRL_RESET, 8, 1'b0);
    drain_run();
  endtask

  task automatic test_reset_port();
    logic [31:0] data;
    logic [1:0] response;
    watchdog_cycles = 100000;
    load_plan(0);
    sink_ready_percent = 80;
    axil_slow_ready = 1'b1;
    start_run(32'h0000_0BF1, 40, 1'b0);
    while (frames_checked < 2)
      @(posedge clk);

    // port reset in mid-traffic with a transfer in flight
    note("register port reset in mid-traffic");
    fork
      begin
        logic [31:0] value;
        register_read(ADDR_STATUS, value, response);
        register_read(ADDR_FRAMES, value, response);
        register_write(ADDR_WL_DATA0, 32'hDEAD_BEEF, response);
      end
      begin
        repeat ($urandom_range(2, 10))
          @(negedge clk);
        axil_rst_n <= 1'b0;
        port_reset_fall = cycle;
        repeat (40)
          @(negedge clk);
      end
    join

    // access in the first cycle after the reset
    axil_step();
    axil_rst_n <= 1'b1;
    register_read(ADDR_CTRL, data, response, 1'b1);
    if (response != RESP_OKAY || data != current_ctrl)
      fail($sformatf("CTRL %h (%b) in the first access after the port reset, expected %h",
                     data, response, current_ctrl));
    read_expect(ADDR_STATUS, 32'h10, 32'h17);

    // minimum length, random phase, with the stream running
    for (int round = 0; round < 4; round++) begin
      write_expect(ADDR_WL_ADDR, {18'b0, 2'($urandom), 3'b0, 9'($urandom)});
      repeat ($urandom_range(0, 7))
        @(posedge clk);
      port_reset(8);
      read_expect(ADDR_CTRL, current_ctrl);
    end

    // reset in every clk cycle of a transfer, writes and reads
    for (int offset = 0; offset < 20; offset++)
      transfer_under_reset(1'b0, 1'b1, offset, offset % 2);
    axil_slow_ready = 1'b0;

    stream_frames = stream_queued + 6;
    drain_run();
    read_expect(ADDR_CTRL, current_ctrl);
  endtask

  task automatic test_reset_both();
    watchdog_cycles = 100000;
    load_plan(0);
    sink_ready_percent = 80;
    start_run(CTRL_RESET, 40, 1'b0);
    while (frames_checked < 2)
      @(posedge clk);

    for (int round = 0; round < 4; round++) begin
      random_state();
      repeat ($urandom_range(0, 1))
        @(posedge clk);
      fork
        core_reset(8);
        port_reset(8);
      join
      check_core_cleared();
    end

    for (int offset = 0; offset < 12; offset++)
      transfer_under_reset(1'b1, 1'b1, offset, offset % 2);

    start_run(CTRL_RESET, 8, 1'b0);
    drain_run();
  endtask

  // ==========================================================================
  // Pair whose source stops before it is disabled
  // ==========================================================================

  longint       bvalid_rise_cycle = -1;
  logic         bvalid_before     = 1'b0;
  longint       write_latency     = -1;

  always @(posedge clk) begin
    if (s_axil_bvalid && !bvalid_before)
      bvalid_rise_cycle = cycle;
    bvalid_before = s_axil_bvalid;
  end

  function automatic void set_frame(int frame, logic [3:0] pairs, logic [3:0] beams = 4'hF);
    model.pair_enable[frame] = pairs;
    model.beam_enable[frame] = beams;
  endfunction

  // The beat builders loop to bounds held in variables. Loops to constant
  // bounds are unrolled into every caller, and the bench then takes minutes
  // to compile.
  int           builder_instants  = INSTANTS;
  int           builder_elements  = ELEMENTS;

  // One instant of the given elements in tag order. The source stops after
  // the beat of hold_tag and after the last beat when hold_last is set, and
  // waits gap cycles before the first beat.
  function automatic void push_instant(int frame, int instant, logic [7:0] elements,
                                       int hold_tag = -1, bit hold_last = 1'b0, int gap = 0);
    int first = -1;
    int last = -1;
    for (int element = 0; element < builder_elements; element++)
      if (elements[element]) begin
        if (first < 0)
          first = element;
        last = element;
      end
    for (int element = 0; element < builder_elements; element++) begin
      beat_t beat;
      if (!elements[element])
        continue;
      beat.tag  = 3'(element);
      beat.data = sample_value(frame, element, instant, 0);
      beat.gap  = (element == first) ? gap : 0;
      beat.hold = (element == hold_tag) || (hold_last && element == last);
      source_queue.push_back(beat);
    end
  endfunction

  function automatic void push_frame(int frame, logic [7:0] elements, int hold_instant = -1,
                                     int hold_tag = -1, bit hold_end = 1'b0);
    for (int instant = 0; instant < builder_instants; instant++)
      push_instant(frame, instant, elements, (instant == hold_instant) ? hold_tag : -1,
                   (instant == hold_instant && hold_tag == ELEMENTS) || (hold_end && instant == INSTANTS - 1));
  endfunction

  task automatic wait_hold();
    longint limit = cycle + 20000;
    while (!source_hold && cycle < limit)
      @(posedge clk);
    if (!source_hold)
      fail("the source never reached its hold point");
  endtask

  // CTRL written between the starts of frame - 1 and frame, while the source
  // waits at the end of frame - 1, so that the new settings belong to frame
  task automatic frame_boundary(int frame, logic [31:0] ctrl);
    logic [31:0] count_before;
    logic [31:0] count_after;
    wait_hold();
    wait_started(frame - 1);
    read_value(ADDR_FRAMES, count_before);
    write_expect(ADDR_CTRL, ctrl);
    read_value(ADDR_FRAMES, count_after);
    if (count_before - frames_base != frame || count_after - frames_base != frame)
      fail($sformatf("settings for frame %0d written across a frame start (FRAMES %0d, %0d)",
                     frame, count_before - frames_base, count_after - frames_base));
    current_ctrl = ctrl;
    request_changed(ctrl[7:4]);
    note($sformatf("frame %0d: %s", frame, control_text(ctrl)));
    wait_started(frame);
    source_hold = 1'b0;
  endtask

  // Latency of an idle register port, from a write of the unchanged CTRL
  task automatic measure_write_latency();
    logic [1:0] response;
    longint presented;
    poll_enable = 1'b0;
    repeat (8)
      axil_step();
    presented = cycle;
    register_write(ADDR_CTRL, current_ctrl, response, 4'hF, 1'b1);
    write_latency = bvalid_rise_cycle - presented;
    note($sformatf("CTRL write response %0d cycles after the request", write_latency));
    poll_enable = 1'b1;
  endtask

  // Writes CTRL so that the held sample of tag is taken in the cycle in which
  // the write response rises, one cycle before the new value is in effect,
  // and no earlier than cycle earliest. The slot phase is not visible at the
  // ports, so the write is presented at cycle origin + 2 * offset modulo 8,
  // and four offsets put the sample at four distances from the next start.
  task automatic ctrl_behind_sample(logic [31:0] ctrl, int tag, longint earliest, longint origin, int offset);
    logic [1:0] response;
    longint presented;
    poll_enable = 1'b0;
    while (cycle < earliest - write_latency - 24)
      @(posedge clk);
    repeat (8)
      axil_step();
    while (cycle < earliest - write_latency + 2 || (cycle - origin) % 8 != 2 * offset)
      axil_step();
    presented         = cycle;
    watch_cycle       = -1;
    watch_tag         = tag;
    source_release_at = presented + write_latency - 1;
    register_write(ADDR_CTRL, ctrl, response, 4'hF, 1'b1);
    if (response != RESP_OKAY)
      fail($sformatf("CTRL write %h answered %b", ctrl, response));
    wait_hold();
    if (watch_cycle < 0 || watch_cycle > bvalid_rise_cycle - 1)
      fail($sformatf("element %0d taken at cycle %0d, write response at %0d: the sample is not ahead of the write",
                     tag, watch_cycle, bvalid_rise_cycle));
    current_ctrl = ctrl;
    request_changed(ctrl[7:4]);
    poll_enable = 1'b1;
  endtask

  // Pair disabled between its last sample of a frame and the next start.
  // Frame trick ends with that sample, the pair is off for trick + 1 and
  // contributes again from trick + 3, where the next step begins. The beams
  // change with the pairs of trick + 2, because a CTRL write that meets a
  // start may belong to either frame.
  task automatic pair_stop_step(int pair, logic [3:0] pairs, logic [3:0] pairs_after, logic [3:0] beams,
                                longint origin, int offset, inout int frame);
    int trick = frame;
    logic [3:0] without = pairs & ~(4'b0001 << pair);
    logic [3:0] beams_before = current_ctrl[11:8];
    logic [7:0] elements = element_mask(pairs);
    logic [31:0] count_before;
    logic [31:0] count_after;

    // The last sample comes between slot cycles 512 and 536, so that the
    // start waits for it alone and the partition clock has not yet stopped.
    set_frame(trick, pairs, beams_before);
    push_frame(trick, elements, INSTANTS - 1, 2 * pair, 1'b1);
    wait_hold();
    wait_started(trick);
    ctrl_behind_sample({20'h0000_0, beams_before, without, 4'h1}, 2 * pair + 1, cycle + 512, origin, offset);
    if (frames_started() > trick + 1)
      fail($sformatf("frame %0d started before its last sample", trick + 1));

    // Frame trick + 1 without the pair, its samples still sent. The pair is
    // requested again halfway, which the start of trick + 2 applies.
    set_frame(trick + 1, without, beams_before);
    wait_started(trick + 1);
    push_frame(trick + 1, elements, INSTANTS / 2 - 1, ELEMENTS, 1'b1);
    source_hold = 1'b0;
    wait_hold();
    read_value(ADDR_FRAMES, count_before);
    write_expect(ADDR_CTRL, {20'h0000_0, beams, pairs_after, 4'h1});
    read_value(ADDR_FRAMES, count_after);
    if (count_before - frames_base != trick + 2 || count_after - frames_base != trick + 2)
      fail($sformatf("pairs for frame %0d written across a frame start (FRAMES %0d, %0d)",
                     trick + 2, count_before - frames_base, count_after - frames_base));
    current_ctrl = {20'h0000_0, beams, pairs_after, 4'h1};
    request_changed(pairs_after);
    set_frame(trick + 2, pairs_after, beams);
    source_hold = 1'b0;

    // trick + 2 collected after its start, so that its quarters are whole
    wait_hold();
    wait_started(trick + 2);
    push_frame(trick + 2, element_mask(pairs_after));
    source_hold = 1'b0;
    frame = trick + 3;
  endtask

  task automatic test_source_stop();
    logic [3:0] sweep_pairs [4] = '{4'b0011, 4'b0011, 4'b0111, 4'b1111};
    logic [3:0] sweep_beams [4] = '{4'b0101, 4'b0001, 4'b1000, 4'b1111};
    longint stall_start;
    longint disabled_at;
    longint origin;
    int frame;
    watchdog_cycles = 250000;
    load_plan(0);
    sink_ready_percent = 80;
    start_run(CTRL_RESET, 0, 1'b0);
    poll_enable = 1'b1;

    // Pair 3 stops between elements 6 and 7 of instant 13 of frame 5. The
    // other elements go on and are discarded as out of order, because
    // element 7 is still expected.
    for (frame = 0; frame < 6; frame++)
      set_frame(frame, 4'hF);
    for (frame = 0; frame < 5; frame++)
      push_frame(frame, 8'hFF);
    for (int instant = 0; instant < 13; instant++)
      push_instant(5, instant, 8'hFF);
    push_instant(5, 13, 8'h7F);
    for (int lost = 0; lost < 3; lost++)
      push_instant(5, 14, 8'h3F, -1, lost == 2);
    wait_hold();
    wait_started(5);
    stall_start = cycle;
    repeat (1500)
      @(posedge clk);
    if (frames_started() != 6)
      fail($sformatf("%0d frames started while element 7 of frame 5 was missing, expected 6", frames_started()));
    repeat (16) begin
      @(posedge clk);
      if (!s_axis_tready)
        fail("s_axis_tready low in the middle of an instant");
    end
    if (!order_error_seen)
      fail("bench sent no sample out of order");
    read_expect(ADDR_STATUS, 32'h8, 32'h8);
    note($sformatf("no frame start for %0d cycles with element 7 missing", cycle - stall_start));

    // Pair 3 disabled closes the instant. Its late samples and a misplaced
    // one are discarded without an error.
    write_expect(ADDR_CTRL, 32'h0000_0F71);
    current_ctrl = 32'h0000_0F71;
    request_changed(4'b0111);
    disabled_at = cycle;
    write_expect(ADDR_STATUS, 32'h8);
    read_expect(ADDR_STATUS, 32'h0, 32'h8);
    for (frame = 6; frame < 9; frame++)
      set_frame(frame, 4'b0111);
    source_hold = 1'b0;
    for (int instant = 14; instant < INSTANTS; instant++)
      push_instant(5, instant, 8'h3F | ((instant % 4 == 0) ? 8'hC0 : 8'h00));
    for (frame = 6; frame < 9; frame++) begin
      for (int instant = 0; instant < INSTANTS; instant++) begin
        if (instant % 8 == 5) begin
          beat_t stray;
          stray.tag  = 3'd7;
          stray.data = 24'($urandom);
          stray.gap  = 0;
          stray.hold = 1'b0;
          source_queue.push_back(stray);
        end
        push_instant(frame, instant, 8'hFF, -1, frame == 8 && instant == INSTANTS - 1);
      end
    end
    wait_started(6);
    if (cycle - disabled_at > 1000)
      fail($sformatf("frame 6 started %0d cycles after pair 3 was disabled", cycle - disabled_at));

    // Pair 3 back from frame 9. Element 6 of instant 13 of frame 5 is still
    // queued in the partition and must not pair with the new samples.
    frame_boundary(9, 32'h0000_0FF1);
    for (frame = 9; frame < 12; frame++) begin
      set_frame(frame, 4'hF);
      push_frame(frame, 8'hFF, -1, -1, frame == 11);
    end
    wait_hold();
    read_expect(ADDR_STATUS, 32'h0, 32'h8);
    source_hold = 1'b0;

    // Each pair in turn, last in its instant, disabled right after its last
    // sample of a frame, at four phases of the start. The beams change at
    // every step, down to one beam or one per engine.
    sink_ready_percent = 100;
    measure_write_latency();
    axil_step();
    origin = cycle;
    frame  = 12;
    for (int pair = PAIR_COUNT - 1; pair >= 0; pair--)
      for (int offset = 0; offset < 4; offset++)
        pair_stop_step(pair, sweep_pairs[pair],
                       (offset == 3 && pair > 0) ? sweep_pairs[pair - 1] : sweep_pairs[pair],
                       sweep_beams[offset], origin, offset, frame);
    set_frame(frame, 4'b0011, current_ctrl[11:8]);
    push_frame(frame, 8'h0F);
    drain_run();
    read_expect(ADDR_STATUS, 32'h0, 32'h8);
  endtask

  // ==========================================================================
  // Pair mask changes
  // ==========================================================================

  int           settings_limit = MAX_FRAMES;
  int           unity_words    = 256;

  function automatic void settings_from(int frame, logic [3:0] pairs, logic [3:0] beams);
    for (int index = frame; index < settings_limit; index++) begin
      model.pair_enable[index] = pairs;
      model.beam_enable[index] = beams;
    end
  endfunction

  // Every weight of plan A 0x0000_7FFF, so that an output sample is a quarter
  // of the sum of the contributing elements of one instant
  task automatic load_unity_plan();
    logic [63:0] words [$];
    for (int index = 0; index < unity_words; index++)
      words.push_back(64'h0000_7FFF_0000_7FFF);
    for (int pair = 0; pair < PAIR_COUNT; pair++)
      write_weight_words(pair, 0, unity_words, words);
  endtask

  task automatic start_followed(logic [31:0] ctrl);
    follow_mode = 1'b1;
    start_run(ctrl, 0, 1'b0);
    follow_reset(ctrl[7:4]);
    settings_from(0, ctrl[7:4], ctrl[11:8]);
    poll_enable = 1'b1;
  endtask

  // Tag order of the instants that push_instants builds, ascending when
  // empty, and the spread of the gap ahead of each instant
  int           instant_order [$];
  int           gap_spread     = 0;

  function automatic void set_order(int order [8]);
    instant_order.delete();
    for (int index = 0; index < builder_elements; index++)
      instant_order.push_back(order[index]);
  endfunction

  // Tags first to first + count - 1 of instant_order, as one instant
  function automatic void push_ordered(int instant, int first, int count, bit hold_last = 1'b0, int gap = 0);
    for (int index = first; index < first + count; index++) begin
      beat_t beat;
      beat.tag  = 3'(instant_order[index]);
      beat.data = sample_value(0, instant_order[index], instant, 0);
      beat.gap  = (index == first) ? gap : 0;
      beat.hold = hold_last && index == first + count - 1;
      source_queue.push_back(beat);
    end
  endfunction

  function automatic void push_instants(int count, int gap, bit hold_end);
    for (int index = 0; index < count; index++) begin
      int spaced = gap;
      if (gap_spread > 0)
        spaced += $urandom_range(0, gap_spread);
      if (instant_order.size() != 0)
        push_ordered(index, 0, instant_order.size(), hold_end && index == count - 1, spaced);
      else
        push_instant(0, index, 8'hFF, -1, hold_end && index == count - 1, spaced);
    end
  endfunction

  // Whole instants from the monitor's position up to the given instant of
  // frame, then the source is held
  task automatic feed_until(int frame, int instant, int gap);
    int count = (frame - in_frame) * INSTANTS + instant + 1 - in_instant;
    if (source_queue.size() != 0 || in_position != 0 || count <= 0) begin
      fail($sformatf("source cannot be fed to frame %0d instant %0d from frame %0d instant %0d",
                     frame, instant, in_frame, in_instant));
      return;
    end
    push_instants(count, gap, 1'b1);
    source_hold = 1'b0;
    wait_hold();
  endtask

  task automatic wait_source_idle();
    longint limit = cycle + 20000;
    while (source_queue.size() != 0 && cycle < limit)
      @(posedge clk);
    if (source_queue.size() != 0)
      fail("the source never sent its queued samples");
  endtask

  // Source waiting on s_axis_tready at the end of a frame with tag presented,
  // and with queued beats left when queued is not negative. With refill set
  // the queue is kept at least two frames long.
  task automatic wait_blocked(int tag, int queued = -1, bit refill = 1'b0);
    longint limit = cycle + 20000;
    int stalled = 0;
    while (stalled < 24 && cycle < limit) begin
      @(posedge clk);
      if (refill && source_queue.size() < 2 * INSTANTS * ELEMENTS)
        push_instants(INSTANTS, 0, 1'b0);
      if (s_axis_tvalid && !s_axis_tready && int'(s_axis_tid) == tag && in_instant == 0 && in_position == 0 &&
          (queued < 0 || source_queue.size() == queued))
        stalled++;
      else
        stalled = 0;
    end
    if (stalled < 24)
      fail($sformatf("the source never waited at a frame end with element %0d presented", tag));
  endtask

  // CTRL written between two starts while the source is held or waits on
  // s_axis_tready. Gives the number of starts before the write, or -1 when a
  // start came during it.
  task automatic ctrl_between(logic [31:0] ctrl, output int started);
    logic [31:0] count_before;
    logic [31:0] count_after;
    read_value(ADDR_FRAMES, count_before);
    write_expect(ADDR_CTRL, ctrl);
    read_value(ADDR_FRAMES, count_after);
    current_ctrl = ctrl;
    started = int'(count_before - frames_base);
    if (count_after != count_before) begin
      fail($sformatf("CTRL %h written across a frame start (FRAMES %0d, %0d)", ctrl,
                     count_before - frames_base, count_after - frames_base));
      started = -1;
      return;
    end
    follow_request(ctrl[7:4], started);
    settings_from(started, ctrl[7:4], ctrl[11:8]);
    note($sformatf("frame %0d: %s", started, control_text(ctrl)));
  endtask

  task automatic expect_start(int frame, int cycles, string reason);
    longint limit = cycle + cycles;
    while (frames_started() <= frame && cycle < limit)
      @(posedge clk);
    if (frames_started() <= frame)
      fail($sformatf("frame %0d did not start within %0d cycles %s (FRAMES %0d)",
                     frame, cycles, reason, frames_value));
  endtask

  // ORDER_ERR is cleared after a failing read, so that each round stands alone
  task automatic expect_order_kept(string when);
    logic [31:0] status;
    read_value(ADDR_STATUS, status);
    if (order_error_seen) begin
      fail($sformatf("bench sent a sample out of order %s", when));
    end else if (status[3]) begin
      fail($sformatf("STATUS.ORDER_ERR set %s, although every instant was sent in order", when));
      write_expect(ADDR_STATUS, 32'h8);
    end
  endtask

  // One pair handed over to another inside a frame, the source at 7.5 MS/s.
  // No element is enabled until the next start, which must still come 512
  // cycles after the one before.
  task automatic test_pair_handover();
    logic [3:0] chain [6] = '{4'h2, 4'h1, 4'h4, 4'h2, 4'h4, 4'h1};
    int started;
    watchdog_cycles = 120000;
    load_plan(0);
    start_followed(32'h0000_0F21);
    feed_until(5, 31, 8);

    for (int step = 1; step < 6; step++) begin
      int errors = error_count;
      wait_started(in_frame);
      feed_until(in_frame, $urandom_range(4, 16), 8);
      ctrl_between({20'h0000_0, 4'hF, chain[step], 4'h1}, started);
      if (started < 0)
        return;
      expect_start(started, 1100, $sformatf("after PAIR_EN %b replaced %b", chain[step], chain[step - 1]));
      if (error_count != errors)
        return;
      follow_start(chain[step], started);
      feed_until(in_frame + 4, 31, 8);
    end
    drain_run();
    expect_order_kept("after the hand-overs");
  endtask

  // Every pair off while the source, one frame ahead, waits with the next
  // start due, then every pair on again three slots later
  task automatic test_pairs_off();
    logic [31:0] count;
    int started;
    int resumed;
    int errors = error_count;
    watchdog_cycles = 80000;
    load_plan(0);
    start_followed(32'h0000_0FF1);
    push_instants(6 * INSTANTS, 0, 1'b0);
    push_instants(1, 0, 1'b1);
    wait_blocked(0, ELEMENTS);
    ctrl_between(32'h0000_0F01, started);
    if (started < 0 || error_count != errors)
      return;
    if (in_frame != started + 1 || source_queue.size() != ELEMENTS) begin
      fail($sformatf("source not one frame ahead when the pairs were cleared (frame %0d, %0d starts)",
                     in_frame, started));
      return;
    end

    // Starts go on every 512 cycles, and the samples are discarded
    repeat (1536)
      @(posedge clk);
    read_value(ADDR_FRAMES, count);
    if (int'(count - frames_base) < started + 3) begin
      fail($sformatf("%0d frame starts in the 1536 cycles with no element enabled, expected 3 (FRAMES %0d)",
                     int'(count - frames_base) - started, count));
      return;
    end
    if (!source_hold) begin
      fail("s_axis_tready still low after 1536 cycles with no element enabled");
      return;
    end
    for (int frame = started; frame < int'(count - frames_base); frame++)
      follow_start(model.pair_enable[frame], frame);

    ctrl_between(32'h0000_0FF1, resumed);
    if (resumed < 0)
      return;
    expect_start(resumed, 600, "after every pair was enabled again");
    if (error_count != errors)
      return;
    follow_start(4'hF, resumed);
    feed_until(in_frame + 5, 31, 0);
    drain_run();
    expect_order_kept("after the pairs were enabled again");
  endtask

  // Pairs added by a start that falls inside an instant. The source runs
  // about half a frame ahead, stops after tag cut of an instant until the
  // start and then sends the rest of it.
  task automatic test_pair_join();
    logic [3:0] joined [4] = '{4'h7, 4'hD, 4'h7, 4'hF};
    int         cuts   [4] = '{2, 6, 1, 0};
    logic [31:0] count;
    int started;
    watchdog_cycles = 120000;
    load_unity_plan();
    start_followed(32'h0000_0F51);
    feed_until(2, 31, 0);

    for (int round = 0; round < 4; round++) begin
      int frame = in_frame;
      int instant = $urandom_range(8, 24);
      logic [7:0] head = 8'hFF >> (7 - cuts[round]);
      int errors = error_count;

      // source held at the end of frame - 1, collected ahead of its start
      wait_started(frame - 1);
      follow_start(model.pair_enable[frame - 1], frame - 1);
      ctrl_between({20'h0000_0, 4'hF, joined[round], 4'h1}, started);
      if (started < 0)
        return;
      if (started != frame) begin
        fail($sformatf("source not ahead of frame %0d (%0d starts)", frame, started));
        return;
      end
      feed_until(frame, instant - 1, 0);
      push_instant(0, instant, head, -1, 1'b1);
      source_hold = 1'b0;
      wait_hold();
      read_value(ADDR_FRAMES, count);
      if (int'(count - frames_base) != frame) begin
        fail($sformatf("frame %0d started before the source stopped in instant %0d", frame, instant));
        return;
      end
      expect_start(frame, 1000, "with the source stopped inside an instant");
      if (error_count != errors)
        return;
      follow_start(joined[round], frame);
      push_instant(0, instant, ~head);
      source_hold = 1'b0;
      wait_source_idle();
      feed_until(frame + 3, 31, 0);
      expect_order_kept($sformatf("after pairs %b joined after tag %0d", joined[round], cuts[round]));

      // back to pairs 0 and 2 for one frame
      frame = in_frame;
      wait_started(frame - 1);
      follow_start(model.pair_enable[frame - 1], frame - 1);
      ctrl_between(32'h0000_0F51, started);
      if (started != frame) begin
        if (started >= 0)
          fail($sformatf("source not ahead of frame %0d (%0d starts)", frame, started));
        return;
      end
      feed_until(frame, 31, 0);
    end
    feed_until(in_frame + 3, 31, 0);
    drain_run();
  endtask

  // Pairs added by a start while the source waits on s_axis_tready inside an
  // instant. The source, one frame ahead at full rate, has sent the last
  // enabled element of the frame and presents the next tag of that instant.
  task automatic test_pair_join_stall();
    logic [3:0] masks [7] = '{4'h1, 4'h3, 4'h7, 4'h1, 4'h5, 4'h1, 4'h9};
    logic [31:0] count;
    int started;
    longint accepted;
    longint limit;
    watchdog_cycles = 120000;
    load_plan(0);
    start_followed(32'h0000_0F11);

    for (int step = 1; step < 7; step++) begin
      int tag = 0;
      int errors = error_count;
      for (int pair = 0; pair < PAIR_COUNT; pair++)
        if (masks[step - 1][pair])
          tag = 2 * pair + 2;
      wait_blocked(tag, -1, 1'b1);
      if (error_count != errors)
        return;
      accepted = source_accepted;
      ctrl_between({20'h0000_0, 4'hF, masks[step], 4'h1}, started);
      if (started < 0)
        return;
      if (in_frame != started + 1 || source_accepted != accepted) begin
        fail($sformatf("source not waiting at the end of frame %0d for its start", started));
        return;
      end
      follow_armed_mask  = masks[step];
      follow_armed_frame = started;
      follow_armed       = 1'b1;
      limit = cycle + 1000;
      while (source_accepted == accepted && cycle < limit)
        @(posedge clk);
      read_value(ADDR_FRAMES, count);
      if (source_accepted == accepted || int'(count - frames_base) <= started) begin
        fail($sformatf("element %0d taken before the start of frame %0d, or never", tag, started));
        return;
      end
      wait_started(started + 3);
      expect_order_kept($sformatf("after pairs %b were applied with element %0d waiting", masks[step], tag));
    end
    push_instants(4 * INSTANTS, 0, 1'b0);
    wait_source_idle();
    drain_run();
  endtask

  // ==========================================================================
  // Pair mask changes with disabled tags out of order
  // ==========================================================================

  // Orders and stops of the rounds below. Pair 3 is never enabled, so its
  // tags 6 and 7 may come anywhere in an instant.
  int           stray_orders [4][8] = '{'{0, 1, 2, 6, 3, 4, 5, 7}, '{0, 1, 2, 6, 3, 4, 5, 7},
                                        '{0, 6, 1, 2, 3, 7, 4, 5}, '{7, 0, 1, 2, 3, 6, 4, 5}};
  int           stray_heads  [4]    = '{3, 4, 3, 4};

  function automatic string order_text(int first, int count);
    string text = "";
    for (int index = first; index < first + count; index++)
      text = {text, (index == first) ? "" : " ", $sformatf("%0d", instant_order[index])};
    return text;
  endfunction

  // The next start comes 512 cycles after the one before while the source
  // keeps ahead. The poll sees a start a few cycles late, so both of these
  // err towards the start.
  function automatic int instants_before_start(int spare);
    return int'((frames_seen_at + 512 - cycle - spare) / 16);
  endfunction

  task automatic wait_before_start(int lead);
    while (cycle < frames_seen_at + 512 - lead)
      @(posedge clk);
  endtask

  // Pair 1 added by a start that falls inside an instant. The source sends
  // every instant in the order of the round, 12 to 16 cycles apart, and
  // stops after the head of an instant about half a frame ahead, shortly
  // before the start. Only tags of pairs set in CTRL.PAIR_EN mark its
  // instants, so the tags of pair 3 around the stop must not let pair 1 in
  // before the next instant.
  task automatic test_pair_join_stray();
    int started;
    logic [31:0] count;
    longint stopped_at;
    watchdog_cycles = 120000;
    load_unity_plan();
    start_followed(32'h0000_0F51);
    set_order(stray_orders[0]);
    feed_until(1, 31, 0);
    gap_spread = 4;

    for (int round = 0; round < 4; round++) begin
      int frame = in_frame;
      int instant = $urandom_range(12, 20);
      int head = stray_heads[round];
      int errors = error_count;

      // pair 1 out from the start of frame
      set_order(stray_orders[round]);
      wait_started(frame - 1);
      follow_start(model.pair_enable[frame - 1], frame - 1);
      if (round > 0) begin
        ctrl_between(32'h0000_0F51, started);
        if (started != frame) begin
          if (started >= 0)
            fail($sformatf("source not ahead of frame %0d (%0d starts)", frame, started));
          return;
        end
      end
      feed_until(frame, 31, 4);

      // pair 1 requested for frame + 1
      wait_started(frame);
      follow_start(model.pair_enable[frame], frame);
      ctrl_between(32'h0000_0F71, started);
      if (started != frame + 1) begin
        if (started >= 0)
          fail($sformatf("source not ahead of frame %0d (%0d starts)", frame + 1, started));
        return;
      end
      if (instant > instants_before_start(96))
        instant = instants_before_start(96);
      if (instant < 2) begin
        fail($sformatf("source too late to run ahead of frame %0d", frame + 1));
        return;
      end

      // source stopped inside an instant shortly before the start
      wait_before_start(16 * instant + 80);
      feed_until(frame + 1, instant - 1, 4);
      wait_before_start($urandom_range(56, 72));
      push_ordered(instant, 0, head, 1'b1, 4 + $urandom_range(0, 4));
      source_hold = 1'b0;
      wait_hold();
      stopped_at = cycle;
      read_value(ADDR_FRAMES, count);
      if (int'(count - frames_base) != frame + 1) begin
        fail($sformatf("frame %0d started before the source stopped in instant %0d", frame + 1, instant));
        return;
      end
      expect_start(frame + 1, 1000, "with the source stopped inside an instant");
      if (error_count != errors)
        return;
      follow_start(4'h7, frame + 1);
      note($sformatf("frame %0d seen to start %0d cycles after tags %s of instant %0d", frame + 1,
                     frames_seen_at - stopped_at, order_text(0, head), instant));
      push_ordered(instant, head, ELEMENTS - head);
      source_hold = 1'b0;
      wait_source_idle();
      feed_until(frame + 4, 31, 4);
      expect_order_kept($sformatf("after pair 1 joined in instant %0d, tags %s", instant,
                                  order_text(0, ELEMENTS)));
    end
    feed_until(in_frame + 3, 31, 0);
    drain_run();
  endtask

  // Pair 1 cleared in CTRL.PAIR_EN between two instants just after a start,
  // and set again in the same slot with the source stopped after the head
  // of an instant, in the orders of the rounds above. Pair 1 must count from
  // the source's next instant, whatever tags of pair 3 lie around the stop.
  task automatic test_pair_return_stray();
    int hold;
    int started;
    int again;
    watchdog_cycles = 120000;
    load_unity_plan();
    start_followed(32'h0000_0F51);
    set_order(stray_orders[0]);

    // pair 1 from the start of frame 1, the source then a frame ahead
    feed_until(0, 15, 0);
    wait_started(0);
    ctrl_between(32'h0000_0F71, started);
    if (started != 1) begin
      if (started >= 0)
        fail($sformatf("source not ahead of frame 1 (%0d starts)", started));
      return;
    end
    feed_until(0, 31, 0);
    wait_started(1);
    follow_start(4'h7, 1);
    feed_until(1, 31, 0);
    gap_spread = 4;

    for (int round = 0; round < 4; round++) begin
      int frame = in_frame;
      int head = stray_heads[round];
      int instant;
      int errors = error_count;

      // source half a frame ahead of the start of frame
      set_order(stray_orders[round]);
      hold = $urandom_range(12, 20);
      if (hold > instants_before_start(48))
        hold = instants_before_start(48);
      if (hold < 1)
        hold = 1;
      instant = hold + $urandom_range(0, 2);
      wait_before_start(16 * hold + 48);
      feed_until(frame, hold - 1, 4);

      // pair 1 cleared just after the start, then set again after the head
      wait_started(frame);
      follow_start(model.pair_enable[frame], frame);
      ctrl_between(32'h0000_0F51, started);
      if (started != frame + 1) begin
        if (started >= 0)
          fail($sformatf("pair 1 not cleared in the slot of frame %0d (%0d starts)", frame, started));
        return;
      end
      if (instant > hold)
        feed_until(frame, instant - 1, 4);
      push_ordered(instant, 0, head, 1'b1, 4 + $urandom_range(0, 4));
      source_hold = 1'b0;
      wait_hold();
      ctrl_between(32'h0000_0F71, again);
      if (again != started) begin
        if (again >= 0)
          fail($sformatf("frame %0d started between the PAIR_EN writes", started));
        return;
      end
      note($sformatf("pair 1 set again after tags %s of instant %0d", order_text(0, head), instant));
      push_ordered(instant, head, ELEMENTS - head);
      source_hold = 1'b0;
      wait_source_idle();
      feed_until(frame + 3, 31, 4);
      if (error_count != errors)
        return;
      expect_order_kept($sformatf("after pair 1 was set again in instant %0d, tags %s", instant,
                                  order_text(0, ELEMENTS)));
    end
    feed_until(in_frame + 3, 31, 0);
    drain_run();
  endtask

  // ==========================================================================
  // Pairs handed over or added inside an instant
  // ==========================================================================

  // Rounds of the hand-over test: the pairs of each step, the tags of the
  // instant sent before CTRL.PAIR_EN is written, and the tag order
  localparam int HANDOVER_ROUNDS = 11;

  logic [3:0]   handover_pairs  [HANDOVER_ROUNDS + 1] = '{4'h1, 4'h4, 4'h1, 4'h4, 4'h2, 4'h8, 4'h2, 4'h8,
                                                          4'h1, 4'h4, 4'h1, 4'h5};
  int           handover_heads  [HANDOVER_ROUNDS]     = '{1, 5, 3, 5, 3, 5, 5, 7, 4, 4, 2};
  int           handover_orders [HANDOVER_ROUNDS][8]  = '{'{0, 1, 2, 3, 4, 5, 6, 7}, '{0, 1, 2, 3, 4, 5, 6, 7},
                                                          '{0, 1, 2, 3, 4, 5, 6, 7}, '{0, 1, 2, 3, 4, 5, 6, 7},
                                                          '{0, 1, 2, 3, 4, 5, 6, 7}, '{0, 1, 2, 3, 4, 5, 6, 7},
                                                          '{0, 1, 2, 3, 4, 5, 6, 7}, '{0, 1, 2, 3, 4, 5, 6, 7},
                                                          '{4, 5, 0, 1, 7, 3, 6, 2}, '{0, 1, 4, 5, 6, 3, 7, 2},
                                                          '{0, 1, 2, 3, 4, 5, 6, 7}};

  // One lone pair replaced by another, with the write of CTRL.PAIR_EN and
  // the start that applies it both falling while the source is stopped
  // inside an instant of the next frame. The source sends without gaps,
  // because the tags behind a lone pair wait for the instant spacing and an
  // instant then takes 14 cycles. It runs ahead from a start with every pair
  // set, as it gains only 64 cycles a frame on a lone pair. Wherever the
  // stop falls, the new pair counts from the source's next instant. Rounds 2
  // and 6 stop just after the old pair's last element, and the source then
  // still sends the new pair's samples of the stopped instant, which must be
  // discarded without an error. Rounds 8 and 9 stop there as well, with tags
  // of pairs that are not set out of order behind the stop.
  //
  // The last round keeps pair 0 and adds pair 2 above it just after element
  // 1, and the source sends tags 2 to 7 of the same instant in order. Pair 2
  // counts only from the next instant, so its tags 4 and 5 of the stopped
  // instant are discarded and STATUS.ORDER_ERR stays clear (interface
  // specification, section 4.1).
  task automatic test_pair_handover_inside();
    int started;
    longint applied_at;
    watchdog_cycles = 200000;
    load_unity_plan();
    start_followed(32'h0000_0FF1);
    feed_until(1, 31, 0);

    for (int round = 0; round < HANDOVER_ROUNDS; round++) begin
      int frame = in_frame;
      int instant = $urandom_range(12, 20);
      int head = handover_heads[round];
      logic [3:0] after = handover_pairs[round + 1];
      string step;
      int errors = error_count;

      // old pair alone through frame
      set_order(handover_orders[round]);
      wait_started(frame - 1);
      follow_start(model.pair_enable[frame - 1], frame - 1);
      if (round == 0) begin
        ctrl_between({20'h0000_0, 4'hF, handover_pairs[0], 4'h1}, started);
        if (started != frame) begin
          if (started >= 0)
            fail($sformatf("source not ahead of frame %0d (%0d starts)", frame, started));
          return;
        end
      end
      feed_until(frame, 31, 0);

      // source stopped inside an instant of frame + 1
      wait_started(frame);
      follow_start(model.pair_enable[frame], frame);
      if (instant > instants_before_start(192))
        instant = instants_before_start(192);
      if (instant < 2) begin
        fail($sformatf("source too late to run ahead of frame %0d", frame + 1));
        return;
      end
      wait_before_start(16 * instant + 176);
      feed_until(frame + 1, instant - 1, 0);
      wait_before_start($urandom_range(144, 160));
      push_ordered(instant, 0, head, 1'b1, 4 + $urandom_range(0, 4));
      source_hold = 1'b0;
      wait_hold();
      step = $sformatf("pairs %b to %b after tags %s of instant %0d", handover_pairs[round], after,
                       order_text(0, head), instant);

      // hand-over written and applied with the source held
      ctrl_between({20'h0000_0, 4'hF, after, 4'h1}, started);
      if (started != frame + 1) begin
        if (started >= 0)
          fail($sformatf("frame %0d started before the hand-over of %s", frame + 1, step));
        return;
      end
      expect_start(frame + 1, 1000, $sformatf("with the source stopped for %s", step));
      if (error_count != errors)
        return;
      follow_start(after, frame + 1);
      applied_at = frames_seen_at;
      note($sformatf("frame %0d: %s", frame + 1, step));

      // rest of the instant, and the next start on time
      push_ordered(instant, head, ELEMENTS - head);
      source_hold = 1'b0;
      wait_source_idle();
      feed_until(frame + 1, 31, 0);
      expect_start(frame + 2, int'(applied_at + 512 + 64 - cycle), $sformatf("of frame %0d after %s", frame + 1, step));
      if (error_count != errors)
        return;

      feed_until(frame + 4, 31, 0);
      expect_order_kept($sformatf("after %s, tags %s", step, order_text(0, ELEMENTS)));
    end
    feed_until(in_frame + 3, 31, 0);
    drain_run();
  endtask

  // ==========================================================================
  // Pairs enabled after the head of an instant
  // ==========================================================================

  // The source sends every element of every instant in ascending order,
  // whatever CTRL.PAIR_EN holds, and is held after the head of an instant
  // while a pair is enabled. The pair must count from the source's next
  // instant, the pairs that stay keep the stopped one, and STATUS.ORDER_ERR
  // stays clear (interface specification, section 4.1).
  int           head_ordered [8] = '{0, 1, 2, 3, 4, 5, 6, 7};
  string        head_step        = "";

  // Source at full rate until it waits at the end of a frame that has not
  // started or started less than 40 cycles ago. It gains about 32 cycles a
  // frame on two pairs, so this may take a dozen frames.
  task automatic catch_up();
    int spread = gap_spread;
    bit ahead = 1'b0;
    gap_spread = 0;
    for (int frame = 0; frame < catch_up_frames && !ahead; frame++) begin
      feed_until(in_frame, 31, 0);
      ahead = frames_started() < in_frame || cycle < frames_seen_at + 40;
    end
    gap_spread = spread;
    if (!ahead)
      fail($sformatf("source never ran a frame ahead of frame %0d", in_frame));
  endtask

  // CTRL written with the source waiting at the end of a frame and applied
  // by a start that it is still waiting for. A start due within 80 cycles
  // is let pass first, so that the write cannot straddle it.
  task automatic settle_pairs(logic [31:0] ctrl);
    int next = frames_started();
    int started;
    if (next <= in_frame && cycle + 80 > frames_seen_at + 512) begin
      wait_started(next);
      follow_start(model.pair_enable[next], next);
    end
    ctrl_between(ctrl, started);
    if (started < 0)
      return;
    if (started > in_frame)
      feed_until(started - 1, 31, 0);
    wait_started(started);
    follow_start(ctrl[7:4], started);
  endtask

  // CTRL written with the source held shortly before the start of frame,
  // which must apply it. The poll is stopped for the write, so that a lead
  // of 40 cycles is enough.
  task automatic ctrl_before_start(logic [31:0] ctrl, int frame, output bit applied);
    logic [31:0] count;
    poll_enable = 1'b0;
    write_expect(ADDR_CTRL, ctrl);
    read_value(ADDR_FRAMES, count);
    poll_enable  = 1'b1;
    current_ctrl = ctrl;
    applied = (int'(count - frames_base) == frame);
    if (!applied) begin
      fail($sformatf("CTRL %h not written ahead of the start of frame %0d (FRAMES %0d)", ctrl, frame,
                     count - frames_base));
      return;
    end
    follow_request(ctrl[7:4], frame);
    settings_from(frame, ctrl[7:4], ctrl[11:8]);
    note($sformatf("frame %0d: %s", frame, control_text(ctrl)));
  endtask

  // first is written in the slot of frame - 1 with the source held between
  // two instants of frame, and the start of frame applies it. The source is
  // then held after head tags of an instant of frame + 1 about lead cycles
  // ahead of its start, second is written, and that start applies it.
  task automatic head_at_start(logic [31:0] first, logic [31:0] second, int head, int lead);
    int frame = in_frame;
    int instant;
    int started;
    bit applied;
    longint stopped_at;
    int errors = error_count;

    // A lone pair falls behind the starts, so first is written late in the
    // slot, after most of frame has been sent at full rate.
    wait_started(frame - 1);
    follow_start(model.pair_enable[frame - 1], frame - 1);
    while (in_instant < INSTANTS - 1 && cycle + 100 < frames_seen_at + 512)
      feed_until(frame, in_instant, 0);
    ctrl_between(first, started);
    if (started != frame) begin
      if (started >= 0)
        fail($sformatf("source not ahead of frame %0d (%0d starts)", frame, started));
      return;
    end
    feed_until(frame, 31, 4);
    wait_started(frame);
    follow_start(model.pair_enable[frame], frame);

    // A lone pair holds the tags behind it until 8 cycles after the instant
    // opened, so 24 cycles are allowed for each instant of frame + 1.
    instant = $urandom_range(12, 20);
    if (instant > int'(frames_seen_at + 512 - cycle - lead - 40) / 24)
      instant = int'(frames_seen_at + 512 - cycle - lead - 40) / 24;
    if (instant < 4) begin
      fail($sformatf("source too late to run ahead of frame %0d", frame + 1));
      return;
    end
    wait_before_start(24 * instant + lead + 40);
    feed_until(frame + 1, instant - 1, 4);
    wait_before_start(lead + 20);
    push_ordered(instant, 0, head, 1'b1, 4 + $urandom_range(0, 4));
    source_hold = 1'b0;
    wait_hold();
    stopped_at = cycle;
    head_step = $sformatf("PAIR_EN %b to %b at a start after tags %s of instant %0d", first[7:4], second[7:4],
                          order_text(0, head), instant);

    // second written and applied with the source held
    ctrl_before_start(second, frame + 1, applied);
    if (!applied)
      return;
    expect_start(frame + 1, 1000, $sformatf("with the source held for %s", head_step));
    if (error_count != errors)
      return;
    follow_start(second[7:4], frame + 1);
    note($sformatf("frame %0d seen to start %0d cycles after the hold for %s", frame + 1,
                   frames_seen_at - stopped_at, head_step));
    push_ordered(instant, head, ELEMENTS - head);
    source_hold = 1'b0;
    wait_source_idle();
    feed_until(frame + 1, 31, 4);
  endtask

  // first written just after the start of frame with the source held
  // between two instants, about half a frame ahead, and second written with
  // the source held after head tags of the next instant
  task automatic head_by_write(logic [31:0] first, logic [31:0] second, int head);
    int frame = in_frame;
    int instant;
    int started;
    int again;

    // Source half a frame ahead of the start of frame. Tags of cleared pairs
    // wait for the instant spacing, so 22 cycles are allowed for an instant.
    wait_started(frame - 1);
    follow_start(model.pair_enable[frame - 1], frame - 1);
    instant = $urandom_range(12, 20);
    if (instant > int'(frames_seen_at + 512 - cycle - 48) / 22)
      instant = int'(frames_seen_at + 512 - cycle - 48) / 22;
    if (instant < 4) begin
      fail($sformatf("source too late to run ahead of frame %0d", frame));
      return;
    end
    wait_before_start(22 * instant + 48);
    feed_until(frame, instant - 1, 4);

    // both writes in the slot of frame
    wait_started(frame);
    follow_start(model.pair_enable[frame], frame);
    ctrl_between(first, started);
    if (started != frame + 1) begin
      if (started >= 0)
        fail($sformatf("PAIR_EN %b not written in the slot of frame %0d (%0d starts)", first[7:4], frame,
                       started));
      return;
    end
    push_ordered(instant, 0, head, 1'b1, 4 + $urandom_range(0, 4));
    source_hold = 1'b0;
    wait_hold();
    ctrl_between(second, again);
    if (again != started) begin
      if (again >= 0)
        fail($sformatf("frame %0d started between the PAIR_EN writes", started));
      return;
    end
    head_step = $sformatf("PAIR_EN %b, %b and %b by writes after tags %s of instant %0d",
                          model.pair_enable[frame], first[7:4], second[7:4], order_text(0, head), instant);
    note($sformatf("slot of frame %0d: %s", frame, head_step));
    push_ordered(instant, head, ELEMENTS - head);
    source_hold = 1'b0;
    wait_source_idle();
    feed_until(frame, 31, 4);
  endtask

  // One change after the head of an instant, with base running and the
  // source a frame ahead before it
  task automatic head_round(bit at_start, logic [31:0] base, logic [31:0] first, logic [31:0] second, int head);
    int errors = error_count;
    if (current_ctrl != base)
      settle_pairs(base);
    catch_up();
    if (error_count != errors)
      return;
    head_step = "";
    if (at_start)
      head_at_start(first, second, head, $urandom_range(40, 110));
    else
      head_by_write(first, second, head);
    if (error_count == errors)
      expect_order_kept($sformatf("after %s", head_step));
  endtask

  // Rounds of the head tests: the change at a start or by writes, the
  // pairs that run before, the two CTRL values written and the range of the
  // head. Round tables are read in a loop, because every call of a round is
  // expanded in place and the bench then takes minutes to compile.
  localparam int JOIN_ROUNDS = 2;
  localparam int SWAP_ROUNDS = 6;

  bit           join_at_start [JOIN_ROUNDS] = '{1'b1, 1'b0};
  bit           swap_at_start [SWAP_ROUNDS] = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
  logic [31:0]  swap_base     [SWAP_ROUNDS] = '{32'h0000_0F51, 32'h0000_0F51, 32'h0000_0F51, 32'h0000_0F51,
                                                32'h0000_0FF1, 32'h0000_0FF1};
  logic [31:0]  swap_first    [SWAP_ROUNDS] = '{32'h0000_0F11, 32'h0000_0F11, 32'h0000_0F11, 32'h0000_0F41,
                                                32'h0000_0F71, 32'h0000_0F71};
  logic [31:0]  swap_second   [SWAP_ROUNDS] = '{32'h0000_0F41, 32'h0000_0F41, 32'h0000_0F41, 32'h0000_0F11,
                                                32'h0000_0FB1, 32'h0000_0FB1};
  int           swap_head_low  [SWAP_ROUNDS] = '{2, 2, 5, 1, 6, 6};
  int           swap_head_high [SWAP_ROUNDS] = '{4, 4, 5, 1, 6, 6};
  int           join_rounds     = 8;
  int           swap_rounds     = 2 * SWAP_ROUNDS;
  int           catch_up_frames = 24;

  // Pair 0 enabled below pair 2 after tags 0 to 3 at most, by a start with
  // pair 2 alone before it, and by a write in the slot in which pair 0 was
  // cleared
  task automatic test_pair_join_head();
    watchdog_cycles = 250000;
    load_unity_plan();
    start_followed(32'h0000_0F51);
    set_order(head_ordered);
    gap_spread = 4;

    for (int round = 0; round < join_rounds; round++) begin
      int errors = error_count;
      head_round(join_at_start[round % JOIN_ROUNDS], 32'h0000_0F51, 32'h0000_0F41, 32'h0000_0F51,
                 $urandom_range(1, 4));
      if (error_count != errors)
        return;
    end
    feed_until(in_frame + 3, 31, 0);
    drain_run();
  endtask

  // Pairs swapped after the head of an instant. Pair 2 replaces pair 0
  // after two to five tags, pair 0 replaces pair 2 after tag 0, and pair 3
  // replaces pair 2 after tags 0 to 5 while pairs 0 and 1 stay.
  task automatic test_pair_swap_head();
    watchdog_cycles = 250000;
    load_unity_plan();
    start_followed(32'h0000_0F51);
    set_order(head_ordered);
    gap_spread = 4;

    for (int round = 0; round < swap_rounds; round++) begin
      int index = round % SWAP_ROUNDS;
      int errors = error_count;
      head_round(swap_at_start[index], swap_base[index], swap_first[index], swap_second[index],
                 $urandom_range(swap_head_low[index], swap_head_high[index]));
      if (error_count != errors)
        return;
    end
    feed_until(in_frame + 3, 31, 0);
    drain_run();
  endtask

  // ==========================================================================
  // A pair enabled after RUN was set with no pair
  // ==========================================================================

  // Rounds: the pair enabled and the head of the instant after which the
  // source holds. A head of 2p + 1 sends the pair's first element before
  // the change, a shorter one neither of its elements.
  localparam int FIRST_ROUNDS = 16;
  int           first_pairs [FIRST_ROUNDS] = '{0, 1, 2, 3, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3};
  int           first_heads [FIRST_ROUNDS] = '{1, 3, 5, 7, 1, 2, 1, 2, 3, 4, 1, 2, 3, 4, 5, 6};
  int           first_rounds = FIRST_ROUNDS;

  // RUN set with PAIR_EN 0 and ORDER_ERR cleared. The source sends every
  // tag in ascending order, an instant each 16 cycles, and the block
  // discards the samples. The source holds after the head of an instant
  // some 50 to 130 cycles before a start (each round's note gives the
  // count), pair p alone is written, the start
  // applies it, and the source goes on with the rest of that instant and
  // whole instants after it. Samples have come since RUN was set, so the
  // pair counts from the source's next instant (interface specification,
  // section 4.1): its samples of the held instant are discarded without
  // ORDER_ERR, and the output shows the next instant as its first. Each
  // round clears RUN and sets it again with PAIR_EN 0, and a round that
  // fails these checks lets the next one run.
  task automatic test_pair_join_first();
    int frame;
    watchdog_cycles = 40000 * FIRST_ROUNDS;
    load_unity_plan();
    set_order(head_ordered);
    start_followed(32'h0000_0F01);

    for (int round = 0; round < first_rounds; round++) begin
      int pair = first_pairs[round];
      int head = first_heads[round];
      logic [31:0] ctrl = {20'h0000_0, 4'hF, 4'(1 << pair), 4'h1};
      int errors = error_count;
      int lead = $urandom_range(40, 110);
      int instant;
      int next;
      bit applied;
      longint stopped_at;

      if (round > 0) begin
        stop_run();
        repeat ($urandom_range(60, 120))
          @(posedge clk);
        current_ctrl = 32'h0000_0F00;
        in_request   = 4'h0;
        restart_run(frame);
        settings_from(frame, 4'h0, 4'hF);
      end
      write_expect(ADDR_STATUS, 32'h8);

      // Whole instants of discarded samples until the hold. The first
      // start after RUN comes at once; a slot with too little room left
      // is let pass.
      wait_started(frames_started());
      if (frames_seen_at + 512 - cycle < lead + 64) begin
        next = frames_started();
        wait_started(next);
      end
      instant = int'((frames_seen_at + 512 - cycle - lead - 24) / 16);
      if (instant < 1) begin
        fail($sformatf("round %0d: no room for an instant before the start", round));
        return;
      end
      for (int index = 1; index <= instant; index++)
        push_ordered(index, 0, ELEMENTS, 1'b0, 8);
      push_ordered(instant + 1, 0, head, 1'b1, 8);
      source_hold = 1'b0;
      wait_hold();
      stopped_at = cycle;
      next = frames_started();

      // pair p written with the source held, applied by the next start
      ctrl_before_start(ctrl, next, applied);
      if (!applied)
        return;
      expect_start(next, 1000, $sformatf("with the source held after tags 0 to %0d", head - 1));
      if (error_count != errors)
        return;
      follow_start(ctrl[7:4], next);
      note($sformatf("round %0d: pair %0d applied by the start of frame %0d, %0d cycles after the hold %s",
                     round, pair, next, frames_seen_at - stopped_at,
                     $sformatf("after tags 0 to %0d of an instant", head - 1)));
      push_ordered(instant + 1, head, ELEMENTS - head);
      source_hold = 1'b0;
      wait_source_idle();
      feed_until(next + 3, 31, 0);
      expect_order_kept($sformatf("after pair %0d joined after tags 0 to %0d of the held instant",
                                  pair, head - 1));
    end
    feed_until(in_frame + 3, 31, 0);
    drain_run();
  endtask

  // ==========================================================================
  // Instants cut between the elements of a pair
  // ==========================================================================

  // RUN set again after a cut. The first start after RUN is the next frame,
  // and the quarter before it is never whole.
  task automatic restart_run(output int frame);
    logic [31:0] count;
    read_value(ADDR_FRAMES, count);
    frame = int'(count - frames_base);
    if (in_frame > frame)
      fail($sformatf("frame %0d collected while only %0d frames started", in_frame, frame));
    for (int pair = 0; pair < PAIR_COUNT; pair++) begin
      model.quarter_whole[in_frame][pair] = 1'b0;
      model.quarter_whole[frame - 1][pair] = 1'b0;
    end
    follow_reset(current_ctrl[7:4]);
    in_frame     = frame;
    current_ctrl = current_ctrl | 32'd1;
    run_expected = 1'b1;
    write_expect(ADDR_CTRL, current_ctrl);
    note($sformatf("run set again, frame %0d next", frame));
  endtask

  // RUN cleared and set again with the source stopped after tag cut, which
  // then goes on with the rest of the instant
  task automatic test_run_cut();
    int cuts [4] = '{4, 0, 2, 6};
    int frame;
    watchdog_cycles = 120000;
    load_unity_plan();
    start_followed(32'h0000_01F1);
    feed_until(3, 31, 8);

    for (int round = 0; round < 4; round++) begin
      logic [7:0] head = 8'hFF >> (7 - cuts[round]);
      wait_started(in_frame);
      feed_until(in_frame, $urandom_range(2, 28), 8);
      push_instant(0, 0, head, -1, 1'b1, 8);
      source_hold = 1'b0;
      wait_hold();
      stop_run();
      repeat ($urandom_range(60, 120))
        @(posedge clk);
      restart_run(frame);
      push_instant(0, 0, ~head);
      source_hold = 1'b0;
      wait_source_idle();
      feed_until(frame + 3, 31, 8);
    end
    feed_until(in_frame + 3, 31, 8);
    drain_run();
  endtask

  // CTRL.PAIR_EN cleared with the source stopped after element 2p and set
  // again before the next start, and the source then goes on with element
  // 2p + 1. Even pairs are cut at full rate in a frame collected ahead of its
  // start, odd pairs at 7.5 MS/s in the frame of the last start, which the
  // idle mask lets the block count out.
  task automatic test_pair_cut();
    int started;
    int again;
    watchdog_cycles = 120000;
    load_unity_plan();
    start_followed(32'h0000_0FF1);
    feed_until(2, 31, 0);

    for (int pair = 0; pair < PAIR_COUNT; pair++) begin
      bit ahead = (pair % 2 == 0);
      int gap = ahead ? 0 : 8;
      int instant = ahead ? $urandom_range(16, 26) : $urandom_range(2, 12);
      int frame = in_frame;
      logic [7:0] head = 8'hFF >> (7 - 2 * pair);
      wait_started(ahead ? frame - 1 : frame);
      feed_until(frame, instant - 1, gap);
      push_instant(0, 0, head, -1, 1'b1, gap);
      source_hold = 1'b0;
      wait_hold();
      ctrl_between(32'h0000_0F01, started);
      if (started < 0)
        return;
      repeat (72)
        @(posedge clk);
      ctrl_between(32'h0000_0FF1, again);
      if (again != started) begin
        if (again >= 0)
          fail($sformatf("frame %0d started between the PAIR_EN writes", started));
        return;
      end
      push_instant(0, 0, ~head);
      source_hold = 1'b0;
      wait_source_idle();
      feed_until(in_frame + 2, 31, 0);
    end
    feed_until(in_frame + 3, 31, 0);
    drain_run();
  endtask

  // ==========================================================================
  // BIST run ended by a core reset after a register port reset
  // ==========================================================================

  task automatic test_bist_abort();
    logic [31:0] status;
    logic [1:0] response;
    watchdog_cycles = 250000;
    for (int round = 0; round < 4; round++) begin
      int port_delay = $urandom_range(100, 4100);
      int core_delay = $urandom_range(100, 8000);
      read_expect(ADDR_CTRL, 32'h0, 32'h1);
      read_expect(ADDR_STATUS, 32'h0, 32'h41);
      write_expect(ADDR_BIST_CTRL, 32'h1);
      read_expect(ADDR_BIST_STATUS, 32'h1, 32'hF);

      // The port reset leaves the core, so the run goes on
      repeat (port_delay)
        @(posedge clk);
      port_reset($urandom_range(8, 17));
      read_expect(ADDR_BIST_STATUS, 32'h1, 32'hF);

      repeat (core_delay)
        @(posedge clk);
      read_value(ADDR_BIST_STATUS, status);
      if (!status[0]) begin
        fail($sformatf("BIST run over %0d cycles after its start, before the core reset",
                       port_delay + core_delay));
        return;
      end
      core_reset($urandom_range(8, 17));
      repeat (10)
        @(posedge clk);
      register_read(ADDR_BIST_STATUS, status, response);
      if (response != RESP_OKAY || status[3:0] != 4'b1000)
        fail($sformatf("BIST_STATUS %h (%b) after a core reset ended a run that outlived a port reset, expected ABORTED alone",
                       status, response));
      wait_core_ready();
      read_expect(ADDR_BIST_STATUS, 32'h8, 32'hF);
      if (bist_done || bist_fail)
        fail("bist_done or bist_fail high after an aborted run");
    end

    // ABORTED cleared by a port reset
    port_reset(8);
    read_expect(ADDR_BIST_STATUS, 32'h0, 32'hF);

    // traffic again, the run overwrote the weights
    load_plan(0);
    start_run(CTRL_RESET, 6, 1'b0);
    drain_run();
  endtask

  // ==========================================================================
  // Scan mode
  // ==========================================================================

  // Register port clocked by scan_clk alone. Signals change and are sampled
  // at the falling edge, as the axil_clk master does.
  task automatic scan_read(logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_pending = 1'b1;
    bit response_seen   = 1'b0;
    response = 2'b11;
    data     = '0;
    s_axil_araddr <= address;
    for (int waited = 0; waited < 50 && !response_seen; waited++) begin
      s_axil_arvalid <= address_pending;
      s_axil_rready  <= 1'b1;
      if (address_pending && s_axil_arready)
        address_pending = 1'b0;
      response_seen = s_axil_rvalid && s_axil_rready;
      if (response_seen) begin
        data     = s_axil_rdata;
        response = s_axil_rresp;
      end
      @(negedge scan_clk);
    end
    s_axil_arvalid <= 1'b0;
    s_axil_rready  <= 1'b0;
    if (!response_seen)
      fail($sformatf("no read response from address %h in scan mode", address));
  endtask

  task automatic scan_write(logic [7:0] address, logic [31:0] data, output logic [1:0] response);
    bit address_pending = 1'b1;
    bit data_pending    = 1'b1;
    bit response_seen   = 1'b0;
    response = 2'b11;
    s_axil_awaddr <= address;
    s_axil_wdata  <= data;
    s_axil_wstrb  <= 4'hF;
    for (int waited = 0; waited < 50 && !response_seen; waited++) begin
      s_axil_awvalid <= address_pending;
      s_axil_wvalid  <= data_pending;
      s_axil_bready  <= 1'b1;
      if (address_pending && s_axil_awready)
        address_pending = 1'b0;
      if (data_pending && s_axil_wready)
        data_pending = 1'b0;
      response_seen = s_axil_bvalid && s_axil_bready;
      if (response_seen)
        response = s_axil_bresp;
      @(negedge scan_clk);
    end
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    s_axil_bready  <= 1'b0;
    if (!response_seen)
      fail($sformatf("no write response from address %h in scan mode", address));
  endtask

  task automatic scan_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    logic [1:0] response;
    scan_read(address, data, response);
    if (response !== RESP_OKAY || (data & mask) !== (expected & mask))
      fail($sformatf("scan mode read of %h gives %h (%b), expected %h under mask %h",
                     address, data, response, expected, mask));
  endtask

  // Capture with scan_en low, clk and axil_clk stopped. Both trees then run
  // from scan_clk and both resets come straight from the pins.
  task automatic test_scan();
    logic [1:0] response;
    watchdog_cycles = 60000;

    // functional clocks stopped low
    while (axil_clk)
      @(negedge clk);
    clocks_running = 1'b0;
    #(2.0 * period_ns);
    scan_mode    = 1'b1;
    rst_n        <= 1'b0;
    axil_rst_n   <= 1'b0;
    scan_running = 1'b1;
    repeat (4)
      @(negedge scan_clk);
    rst_n      <= 1'b1;
    axil_rst_n <= 1'b1;
    repeat (2)
      @(negedge scan_clk);

    scan_expect(ADDR_ID, ID_VALUE);
    scan_expect(ADDR_STATUS, 32'h0, 32'h3F);
    scan_expect(ADDR_CTRL, CTRL_RESET);
    scan_write(ADDR_CTRL, 32'h0000_0A50, response);
    if (response !== RESP_OKAY)
      fail($sformatf("scan mode write of CTRL answered %b", response));
    scan_expect(ADDR_CTRL, 32'h0000_0A50);
    scan_write(ADDR_WL_ADDR, 32'h0000_2155, response);
    scan_expect(ADDR_WL_ADDR, 32'h0000_2155, 32'h0000_31FF);
    scan_expect(ADDR_FRAMES, 32'h0);
    note("register port served from scan_clk");

    // back to the functional clocks, reset from the pins
    scan_running = 1'b0;
    #(SCAN_PERIOD_NS);
    scan_mode      = 1'b0;
    clocks_running = 1'b1;
    fork
      core_reset(8);
      port_reset(8);
    join
    wait_core_ready();
    read_expect(ADDR_CTRL, CTRL_RESET);
    load_plan(0);
    sink_ready_percent = 90;
    start_run(CTRL_RESET, 6, 1'b0);
    drain_run();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  // Tests after the first of a list start from a core reset with the bench
  // settings at their defaults, the weights kept
  task automatic next_test();
    core_reset(8);
    wait_core_ready();
    watchdog_base      = cycle;
    sink_hold          = 1'b0;
    sink_ready_percent = 100;
    stream_timing      = TIMING_FAST;
    stream_disabled    = 1'b0;
    late_frame         = -1;
    late_cycles        = 0;
    bursty_element     = -1;
    bad_tag_frame      = -1;
    stray_frame        = -1;
    axil_slow_ready    = 1'b0;
    image_pair         = -1;
    image_keep         = -1;
    vectors_active     = 1'b0;
    follow_mode        = 1'b0;
    instant_order.delete();
    gap_spread         = 0;
    order_error_seen   = 1'b0;
    frames_checked     = 0;
  endtask

  initial begin
    int model_errors;
    string names [$];
    string plusarg;
    if (!$value$plusargs("test=%s", plusarg))
      plusarg = "full_load";

    // +test=NAME or a comma-separated list run in order
    begin
      int from = 0;
      for (int index = 0; index <= plusarg.len(); index++)
        if (index == plusarg.len() || plusarg[index] == ",") begin
          names.push_back(plusarg.substr(from, index - 1));
          from = index + 1;
        end
    end

    model_errors = model.self_check();
    if (model_errors != 0)
      fail($sformatf("reference transform misses the floating-point DFT at %0d points", model_errors));

    bring_up();
    foreach (names[position]) begin
      test_name = names[position];
      if (position > 0)
        next_test();
      case (test_name)
        "full_load":            test_full_load();
        "partial_load":         test_partial_load();
        "idle":                 test_idle();
        "jitter":               test_jitter();
        "reload_swap":          test_reload_swap();
        "bist":                 test_bist();
        "backpressure":         test_backpressure();
        "vectors":              test_vectors();
        "reset_core":           test_reset_core();
        "reset_port":           test_reset_port();
        "reset_both":           test_reset_both();
        "scan":                 test_scan();
        "source_stop":          test_source_stop();
        "pair_handover":        test_pair_handover();
        "pairs_off":            test_pairs_off();
        "pair_join":            test_pair_join();
        "pair_join_stall":      test_pair_join_stall();
        "pair_join_stray":      test_pair_join_stray();
        "pair_return_stray":    test_pair_return_stray();
        "pair_handover_inside": test_pair_handover_inside();
        "pair_join_head":       test_pair_join_head();
        "pair_swap_head":       test_pair_swap_head();
        "pair_join_first":      test_pair_join_first();
        "run_cut":              test_run_cut();
        "pair_cut":             test_pair_cut();
        "bist_abort":           test_bist_abort();
        default:                fail($sformatf("unknown test %s", test_name));
      endcase

      note($sformatf("%s: %0d frames checked, %0d output samples, %0d errors",
                     test_name, frames_checked, beats_out, error_count));
      if (frames_checked == 0 && test_name != "vectors")
        fail($sformatf("no frame was checked in %s", test_name));
    end
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
