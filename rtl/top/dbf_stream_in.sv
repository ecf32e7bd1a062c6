// ============================================================================
// dbf_stream_in.sv -- sample stream input and element ordering
// ============================================================================

module dbf_stream_in (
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

  // Next state of a cycle that takes the expected sample (index 1) and of
  // any other cycle (index 0), each from registers only
  logic       done_case     [2];
  logic       ahead_case    [2];
  logic [5:0] instants_case [2];
  logic [3:0] position_case [2];
  logic [3:0] age_case      [2];
  logic       ready_case    [2];
  logic       collection_case [2];
  logic [3:0] odd_take;
  logic [3:0] whole_case    [2];
  logic [1:0] whole_valid;
  logic [3:0] whole_queue [2];

  // --------------------------------------------------------------------------
  // Expected element
  // --------------------------------------------------------------------------

  // Only pairs enabled now and still requested are expected, because the
  // start condition counts only those. Samples of other pairs are dropped.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      element_mask[2*p]   = pair_enable_current[p] & pair_enable_request[p];
      element_mask[2*p+1] = pair_enable_current[p] & pair_enable_request[p];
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

  // The port's budget leaves a few gates between the sample port and the
  // registers: a sample is taken only with the expected tag, so every next
  // state below is computed from registers for both outcomes, with
  // expected_tag standing for s_axis_tid, and accept only selects. An open
  // instant's expected element is enabled, so accept needs no tag_enabled.
  assign transfer    = s_axis_tvalid && s_axis_tready;
  assign tag_enabled = element_mask[s_axis_tid];
  assign accept      = transfer && instant_open && (s_axis_tid == expected_tag);
  assign wrong_tag   = transfer && tag_enabled && !accept;

  // An instant also closes when a mask change leaves no element to wait for.
  // With no pair enabled at all no instant is open, and none is counted.
  assign done_case[0] = !full && !instant_open && position != 4'd0;
  assign done_case[1] = !full && expected_last;
  assign instant_done = accept ? done_case[1] : done_case[0];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      accept_pair[p] = accept && (expected_tag[2:1] == 2'(p));
    end
  end

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      ahead_case[c]    = ahead;
      instants_case[c] = instants + 6'(done_case[c]);
      position_case[c] = position;
      age_case[c]      = age;

      if (done_case[c]) begin
        position_case[c] = 4'd0;
      end else if (c == 1) begin
        position_case[c] = {1'b0, expected_tag} + 4'd1;
      end

      if (c == 1 && position == 4'd0) begin
        age_case[c] = 4'd1;
      end else if (age < 4'(INSTANT_GAP)) begin
        age_case[c] = age + 4'd1;
      end

      // Frame s complete, collection runs ahead into frame s+1
      if (!ahead && instants_case[c] == 6'(INSTANTS)) begin
        ahead_case[c]    = 1'b1;
        instants_case[c] = 6'd0;
      end

      if (frame_advance) begin
        if (ahead_case[c] && instants_case[c] == 6'(INSTANTS)) begin
          instants_case[c] = 6'd0;
        end else begin
          ahead_case[c] = 1'b0;
        end
      end

      if (!run || bist_active) begin
        ahead_case[c]    = 1'b1;
        instants_case[c] = 6'd0;
        position_case[c] = 4'd0;
        age_case[c]      = 4'(INSTANT_GAP);
      end

      // No sample is taken before the first start applies a pair mask
      ready_case[c] = run && started && !bist_active
                   && !(ahead_case[c] && instants_case[c] == 6'(INSTANTS))
                   && !(position_case[c] == 4'd0 && age_case[c] < 4'(INSTANT_GAP));
    end

    ahead_next    = accept ? ahead_case[1]    : ahead_case[0];
    instants_next = accept ? instants_case[1] : instants_case[0];
    position_next = accept ? position_case[1] : position_case[0];
    age_next      = accept ? age_case[1]      : age_case[0];
    ready_next    = accept ? ready_case[1]    : ready_case[0];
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
  assign collection_case[0] = done_case[0] && (instants == 6'(INSTANTS - 1));
  assign collection_case[1] = done_case[1] && (instants == 6'(INSTANTS - 1));
  assign collection_done    = accept ? collection_case[1] : collection_case[0];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      odd_take[p]      = (expected_tag == 3'(2 * p + 1)) && even_seen[p];
      odd_counted[p]   = accept && odd_take[p];
      whole_case[0][p] = pair_instants[p] == 6'(INSTANTS);
      whole_case[1][p] = (pair_instants[p] + 6'(odd_take[p])) == 6'(INSTANTS);
    end
    whole_now = accept ? whole_case[1] : whole_case[0];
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
        end else if (accept && expected_tag == 3'(2 * p)) begin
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
