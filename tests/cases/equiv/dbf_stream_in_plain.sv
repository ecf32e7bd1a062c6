// ============================================================================
// dbf_stream_in_plain.sv -- stream input in plain form, equivalence reference
// ============================================================================

module dbf_stream_in_plain (
  input  logic        clk,
  input  logic        rst_n,

  // Sample stream
  input  logic [23:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tid,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // Settings and sequencing
  input  logic        run,
  input  logic        started,
  input  logic        bist_active,
  input  logic [3:0]  pair_enable_current,
  input  logic [3:0]  pair_enable_request,
  input  logic [1:0]  frame_index,
  input  logic        frame_advance,
  output logic        frame_complete,
  output logic [3:0]  frame_whole,

  // Status
  input  logic        order_err_clear,
  output logic        order_err,

  // To the partitions
  output logic [3:0]  smp_valid,
  output logic        smp_elem,
  output logic [6:0]  smp_addr,
  output logic [23:0] smp_data,
  output logic [3:0]  sample_request
);

  localparam int INSTANTS    = 32;
  localparam int INSTANT_GAP = 8;
  localparam int SAMPLE_TAIL = 31;

  // Collection state
  logic       ahead;
  logic [5:0] instants;
  logic [3:0] position;
  logic [3:0] age;
  logic [4:0] tail_timer;
  logic [3:0] tail_pairs;

  logic [3:0] pairs_enabled;
  logic [3:0] enabled_before;
  logic [3:0] pair_active;
  logic [3:0] waiting;
  logic [2:0] last_tag;
  logic [2:0] last_any;
  logic       unsampled;
  logic       unmarked;
  logic       descended;
  logic       passed;
  logic       marked;
  logic       added;
  logic       kept;
  logic       begins;
  logic [3:0] lowest_waiting;
  logic       reached;
  logic       fresh;
  logic       idle_instant;
  logic [7:0] element_mask;
  logic [7:0] remaining;
  logic       instant_open;
  logic [2:0] expected_tag;
  logic       expected_last;
  logic       full;

  logic       transfer;
  logic       tag_enabled;
  logic       accept;
  logic       wrong_tag;
  logic       instant_done;
  logic [3:0] accept_pair;

  logic       ahead_next;
  logic [5:0] instants_next;
  logic [3:0] position_next;
  logic [3:0] age_next;
  logic       ready_next;
  logic       collection_done;
  logic [3:0] even_seen;
  logic [3:0] odd_counted;
  logic [5:0] pair_instants [4];
  logic [3:0] whole_now;
  logic [1:0] whole_valid;
  logic [3:0] whole_queue [2];

  // --------------------------------------------------------------------------
  // Expected element
  // --------------------------------------------------------------------------

  // Only pairs enabled now and still requested are expected, because the
  // start condition counts only those. Samples of other pairs are dropped.
  // A pair that becomes enabled, at a start or by a PAIR_EN write, is
  // expected from the source's next instant, so that it never cuts into the
  // expected order of an instant in progress. A pair disabled inside an
  // instant stays out until then.
  assign transfer      = s_axis_tvalid && s_axis_tready;
  assign marked        = transfer && pair_enable_request[s_axis_tid[2:1]];
  assign pairs_enabled = pair_enable_current & pair_enable_request;
  assign waiting       = pairs_enabled & ~pair_active;
  assign added         = |(pairs_enabled & ~enabled_before);
  assign kept          = |(pairs_enabled & pair_active);

  // A marking sample begins the source's next instant when its tag is not
  // above the marking tag before, or, with no counted pair left, after any
  // descent of the tags since the later of the change and that sample.
  // Before the first marking sample only the second rule applies, and
  // before the first sample a pair counts at once.
  assign begins = marked && ((!unmarked && s_axis_tid <= last_tag)
                          || (!kept && ((descended && !added) || s_axis_tid <= last_any)));

  always_comb begin
    lowest_waiting = 4'd8;
    for (int p = 3; p >= 0; p--) begin
      if (waiting[p]) begin
        lowest_waiting = 4'(2 * p);
      end
    end
  end

  assign reached = {1'b0, s_axis_tid} <= lowest_waiting;
  assign fresh   = unsampled || (begins && ((passed && !added) || reached));

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      element_mask[2*p]   = pairs_enabled[p] & (fresh | pair_active[p]);
      element_mask[2*p+1] = pairs_enabled[p] & (fresh | pair_active[p]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_tag       <= 3'd7;
      last_any       <= 3'd7;
      unsampled      <= 1'b1;
      unmarked       <= 1'b1;
      descended      <= 1'b0;
      passed         <= 1'b0;
      enabled_before <= '0;
      pair_active    <= '0;
    end else if (!run || bist_active) begin
      last_tag       <= 3'd7;
      last_any       <= 3'd7;
      unsampled      <= 1'b1;
      unmarked       <= 1'b1;
      descended      <= 1'b0;
      passed         <= 1'b0;
      enabled_before <= '0;
      pair_active    <= '0;
    end else begin
      if (added) begin
        descended <= 1'b0;
        passed    <= 1'b0;
      end
      if (transfer) begin
        last_any  <= s_axis_tid;
        unsampled <= 1'b0;
        if (begins) begin
          passed <= 1'b1;
        end
        if (marked) begin
          descended <= 1'b0;
        end else if (s_axis_tid <= last_any) begin
          descended <= 1'b1;
        end
      end
      if (marked) begin
        last_tag <= s_axis_tid;
        unmarked <= 1'b0;
      end
      enabled_before <= pairs_enabled;
      pair_active    <= fresh ? pairs_enabled : (pair_active & pairs_enabled);
    end
  end

  assign remaining    = element_mask & (8'hFF << position);
  assign instant_open = |remaining;

  always_comb begin
    expected_tag = 3'd0;
    for (int e = 7; e >= 0; e--) begin
      if (remaining[e]) begin
        expected_tag = 3'(e);
      end
    end
  end

  assign expected_last = (remaining & (8'hFE << expected_tag)) == 8'd0;
  assign full          = ahead && (instants == 6'(INSTANTS));

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------

  assign tag_enabled = element_mask[s_axis_tid];
  assign accept      = transfer && tag_enabled && instant_open && (s_axis_tid == expected_tag);
  assign wrong_tag   = transfer && tag_enabled && !accept;

  // An instant also closes when a mask change leaves no element to wait for.
  // With no pair enabled an instant needs no sample, so the instants of the
  // running frame are counted one per cycle and the frames keep starting.
  assign idle_instant = (pairs_enabled == 4'd0) && !ahead;
  assign instant_done = !full && ((accept && expected_last)
                               || (!instant_open && (position != 4'd0 || idle_instant)));

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      accept_pair[p] = accept && (s_axis_tid[2:1] == 2'(p));
    end
  end

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  always_comb begin
    ahead_next    = ahead;
    instants_next = instants + 6'(instant_done);
    position_next = position;
    age_next      = age;

    if (instant_done) begin
      position_next = 4'd0;
    end else if (accept) begin
      position_next = {1'b0, s_axis_tid} + 4'd1;
    end

    if (accept && position == 4'd0) begin
      age_next = 4'd1;
    end else if (age < 4'(INSTANT_GAP)) begin
      age_next = age + 4'd1;
    end

    // Frame s complete, collection runs ahead into frame s+1
    if (!ahead && instants_next == 6'(INSTANTS)) begin
      ahead_next    = 1'b1;
      instants_next = 6'd0;
    end

    if (frame_advance) begin
      if (ahead_next && instants_next == 6'(INSTANTS)) begin
        instants_next = 6'd0;
      end else begin
        ahead_next = 1'b0;
      end
    end

    if (!run || bist_active) begin
      ahead_next    = 1'b1;
      instants_next = 6'd0;
      position_next = 4'd0;
      age_next      = 4'(INSTANT_GAP);
    end

    // No sample is taken before the first start applies a pair mask
    ready_next = run && started && !bist_active
              && !(ahead_next && instants_next == 6'(INSTANTS))
              && !(position_next == 4'd0 && age_next < 4'(INSTANT_GAP));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead         <= 1'b1;
      instants      <= '0;
      position      <= '0;
      age           <= 4'(INSTANT_GAP);
      s_axis_tready <= 1'b0;
    end else begin
      ahead         <= ahead_next;
      instants      <= instants_next;
      position      <= position_next;
      age           <= age_next;
      s_axis_tready <= ready_next;
    end
  end

  assign frame_complete = ahead;

  // --------------------------------------------------------------------------
  // Complete ring quarters
  // --------------------------------------------------------------------------

  // A pair's quarter is whole when both of its elements were written in all
  // 32 instants. Only then may a frame that reads the quarter use the pair.
  assign collection_done = instant_done && (instants == 6'(INSTANTS - 1));

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      odd_counted[p] = accept && (s_axis_tid == 3'(2 * p + 1)) && even_seen[p];
      whole_now[p]   = (pair_instants[p] + 6'(odd_counted[p])) == 6'(INSTANTS);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_seen <= '0;
      for (int p = 0; p < 4; p++) begin
        pair_instants[p] <= '0;
      end
    end else if (!run || bist_active) begin
      even_seen <= '0;
      for (int p = 0; p < 4; p++) begin
        pair_instants[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (instant_done) begin
          even_seen[p] <= 1'b0;
        end else if (accept && s_axis_tid == 3'(2 * p)) begin
          even_seen[p] <= 1'b1;
        end
        if (collection_done) begin
          pair_instants[p] <= '0;
        end else if (odd_counted[p]) begin
          pair_instants[p] <= pair_instants[p] + 6'd1;
        end
      end
    end
  end

  // One entry for each collected frame that has not started its successor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      whole_valid    <= '0;
      whole_queue[0] <= '0;
      whole_queue[1] <= '0;
    end else if (!run || bist_active) begin
      whole_valid    <= '0;
    end else begin
      case ({collection_done, frame_advance && whole_valid[0]})
        2'b10: begin
          whole_valid[whole_valid[0]] <= 1'b1;
          whole_queue[whole_valid[0]] <= whole_now;
        end
        2'b01: begin
          whole_valid    <= {1'b0, whole_valid[1]};
          whole_queue[0] <= whole_queue[1];
        end
        2'b11: begin
          whole_valid    <= {whole_valid[1], 1'b1};
          whole_queue[0] <= whole_valid[1] ? whole_queue[1] : whole_now;
          whole_queue[1] <= whole_now;
        end
        default: begin
        end
      endcase
    end
  end

  assign frame_whole = whole_valid[0] ? whole_queue[0] : 4'd0;

  // --------------------------------------------------------------------------
  // Order error
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_err <= 1'b0;
    end else if (wrong_tag) begin
      order_err <= 1'b1;
    end else if (order_err_clear) begin
      order_err <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Sample bus
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= '0;
    end else begin
      smp_valid <= accept_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      smp_elem <= s_axis_tid[0];
      smp_addr <= {frame_index + 2'(ahead), instants[4:0]};
      smp_data <= s_axis_tdata;
    end
  end

  // --------------------------------------------------------------------------
  // Partition clock requests
  // --------------------------------------------------------------------------

  // Keep a partition clocked for a while after its last sample, so that the
  // word leaves its input queue before the root gate closes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_timer <= '0;
      tail_pairs <= '0;
    end else if (accept) begin
      tail_timer <= 5'(SAMPLE_TAIL);
      tail_pairs <= tail_pairs | accept_pair;
    end else if (tail_timer != 5'd0) begin
      tail_timer <= tail_timer - 5'd1;
    end else begin
      tail_pairs <= '0;
    end
  end

  assign sample_request = accept_pair | tail_pairs;

endmodule
