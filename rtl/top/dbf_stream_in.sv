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
  logic       added;
  logic       kept;
  logic       descended_base;
  logic       passed_base;
  logic       fresh;
  logic       idle_instant;
  logic       full;

  // Expected element under the pairs held for the source's instant (index
  // 0) and under the pairs enabled now (index 1)
  logic [7:0] element_mask  [2];
  logic [7:0] remaining     [2];
  logic       instant_open  [2];
  logic [2:0] expected_tag  [2];
  logic       expected_last [2];
  logic       take          [2][8];
  logic [7:0] marks;
  logic [7:0] begins;
  logic [7:0] reached;
  logic       fresh_for     [8];
  logic       accept_for    [8];
  logic       wrong_for     [8];

  logic       transfer;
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

  // Next state for each mask (first index) of a cycle that takes the
  // expected sample (second index 1) and of any other cycle (index 0), each
  // from registers only
  logic       done_case       [2][2];
  logic       ahead_case      [2][2];
  logic [5:0] instants_case   [2][2];
  logic [3:0] position_case   [2][2];
  logic [3:0] age_case        [2][2];
  logic       ready_case      [2][2];
  logic       collection_case [2][2];
  logic       ahead_for       [8];
  logic [5:0] instants_for    [8];
  logic [3:0] position_for    [8];
  logic [3:0] age_for         [8];
  logic       ready_for       [8];
  logic [3:0] odd_take        [2];
  logic [3:0] whole_case      [2][2];
  logic [1:0] whole_valid;
  logic [3:0] whole_queue [2];

  // --------------------------------------------------------------------------
  // Expected element
  // --------------------------------------------------------------------------

  // Only pairs enabled now and still requested are expected, because the
  // start condition counts only those. Samples of other pairs are dropped.
  // A pair that becomes enabled, at a start or by a PAIR_EN write, waits
  // for the source's next instant, so that it never cuts into an instant
  // in progress; only while no sample has come since RUN was set
  // (unsampled) does it count at once. Samples of requested pairs mark the
  // source's instants. A marking tag not above the marking tag before
  // begins an instant, and so does any descent in the order of all samples
  // since the change while no counted pair remains; until the first marking
  // sample (unmarked) only the second rule applies. Such an instant lets
  // the waiting pairs in unless it began above the lowest of them, which
  // shows that the source began it before the change.
  assign pairs_enabled  = pair_enable_current & pair_enable_request;
  assign waiting        = pairs_enabled & ~pair_active;
  assign added          = (pairs_enabled & ~enabled_before) != 4'd0;
  assign kept           = (pairs_enabled & pair_active) != 4'd0;
  assign descended_base = descended && !added;
  assign passed_base    = passed && !added;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      element_mask[0][2*p]   = pairs_enabled[p] & pair_active[p];
      element_mask[0][2*p+1] = pairs_enabled[p] & pair_active[p];
      element_mask[1][2*p]   = pairs_enabled[p];
      element_mask[1][2*p+1] = pairs_enabled[p];
    end
  end

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      remaining[v]    = element_mask[v] & (8'hFF << position);
      instant_open[v] = |remaining[v];
      expected_tag[v] = 3'd0;
      for (int e = 7; e >= 0; e--) begin
        if (remaining[v][e]) begin
          expected_tag[v] = 3'(e);
        end
      end
      expected_last[v] = (remaining[v] & (8'hFE << expected_tag[v])) == 8'd0;
    end
  end

  assign full = ahead && (instants == 6'(INSTANTS));

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------

  // The port's budget leaves a few gates between the sample port and the
  // registers, so the outcome of a transfer is computed from registers for
  // each of the eight tags, and s_axis_tid only selects. Every next state
  // below is computed for both masks and outcomes, with expected_tag
  // standing for the tag. An open instant's expected element is enabled, so
  // a taken tag needs no enable check.
  assign transfer = s_axis_tvalid && s_axis_tready;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      for (int v = 0; v < 2; v++) begin
        take[v][t] = instant_open[v] && (expected_tag[v] == 3'(t));
      end
      marks[t]       = pair_enable_request[t / 2];
      begins[t]      = marks[t] && ((!unmarked && 3'(t) <= last_tag)
                                 || (!kept && (descended_base || 3'(t) <= last_any)));
      reached[t]     = (waiting & 4'((1 << ((t + 1) / 2)) - 1)) == 4'd0;
      fresh_for[t]   = unsampled || (begins[t] && (passed_base || reached[t]));
      accept_for[t]  = fresh_for[t] ? take[1][t] : take[0][t];
      wrong_for[t]   = (fresh_for[t] ? element_mask[1][t] : element_mask[0][t]) && !accept_for[t];
    end
  end

  assign fresh       = transfer ? fresh_for[s_axis_tid] : unsampled;
  assign accept      = transfer && accept_for[s_axis_tid];
  assign wrong_tag   = transfer && wrong_for[s_axis_tid];

  // An instant also closes when a mask change leaves no element to wait for.
  // With no pair enabled an instant needs no sample, so the instants of the
  // running frame are counted one per cycle and the frames keep starting.
  assign idle_instant = (pairs_enabled == 4'd0) && !ahead;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      done_case[v][0] = !full && !instant_open[v] && (position != 4'd0 || idle_instant);
      done_case[v][1] = !full && expected_last[v];
    end
  end

  assign instant_done = done_case[fresh][accept];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      accept_pair[p] = accept && (expected_tag[fresh][2:1] == 2'(p));
    end
  end

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      for (int c = 0; c < 2; c++) begin
        ahead_case[v][c]    = ahead;
        instants_case[v][c] = instants + 6'(done_case[v][c]);
        position_case[v][c] = position;
        age_case[v][c]      = age;

        if (done_case[v][c]) begin
          position_case[v][c] = 4'd0;
        end else if (c == 1) begin
          position_case[v][c] = {1'b0, expected_tag[v]} + 4'd1;
        end

        if (c == 1 && position == 4'd0) begin
          age_case[v][c] = 4'd1;
        end else if (age < 4'(INSTANT_GAP)) begin
          age_case[v][c] = age + 4'd1;
        end

        // Frame s complete, collection runs ahead into frame s+1
        if (!ahead && instants_case[v][c] == 6'(INSTANTS)) begin
          ahead_case[v][c]    = 1'b1;
          instants_case[v][c] = 6'd0;
        end

        if (frame_advance) begin
          if (ahead_case[v][c] && instants_case[v][c] == 6'(INSTANTS)) begin
            instants_case[v][c] = 6'd0;
          end else begin
            ahead_case[v][c] = 1'b0;
          end
        end

        if (!run || bist_active) begin
          ahead_case[v][c]    = 1'b1;
          instants_case[v][c] = 6'd0;
          position_case[v][c] = 4'd0;
          age_case[v][c]      = 4'(INSTANT_GAP);
        end

        // No sample is taken before the first start applies a pair mask
        ready_case[v][c] = run && started && !bist_active
                        && !(ahead_case[v][c] && instants_case[v][c] == 6'(INSTANTS))
                        && !(position_case[v][c] == 4'd0 && age_case[v][c] < 4'(INSTANT_GAP));
      end
    end

    for (int t = 0; t < 8; t++) begin
      ahead_for[t]    = ahead_case[fresh_for[t]][accept_for[t]];
      instants_for[t] = instants_case[fresh_for[t]][accept_for[t]];
      position_for[t] = position_case[fresh_for[t]][accept_for[t]];
      age_for[t]      = age_case[fresh_for[t]][accept_for[t]];
      ready_for[t]    = ready_case[fresh_for[t]][accept_for[t]];
    end

    ahead_next    = transfer ? ahead_for[s_axis_tid]    : ahead_case[unsampled][0];
    instants_next = transfer ? instants_for[s_axis_tid] : instants_case[unsampled][0];
    position_next = transfer ? position_for[s_axis_tid] : position_case[unsampled][0];
    age_next      = transfer ? age_for[s_axis_tid]      : age_case[unsampled][0];
    ready_next    = transfer ? ready_for[s_axis_tid]    : ready_case[unsampled][0];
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

  // Source instant tracking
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
      descended <= descended_base;
      passed    <= passed_base;
      if (transfer) begin
        last_any  <= s_axis_tid;
        unsampled <= 1'b0;
        descended <= !marks[s_axis_tid] && (descended_base || s_axis_tid <= last_any);
        passed    <= passed_base || begins[s_axis_tid];
        if (marks[s_axis_tid]) begin
          last_tag <= s_axis_tid;
          unmarked <= 1'b0;
        end
      end
      enabled_before <= pairs_enabled;
      pair_active    <= fresh ? pairs_enabled : (pair_active & pairs_enabled);
    end
  end

  assign frame_complete = ahead;

  // --------------------------------------------------------------------------
  // Complete ring quarters
  // --------------------------------------------------------------------------

  // A pair's quarter is whole when both of its elements were written in all
  // 32 instants. Only then may a frame that reads the quarter use the pair.
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      for (int c = 0; c < 2; c++) begin
        collection_case[v][c] = done_case[v][c] && (instants == 6'(INSTANTS - 1));
      end
      for (int p = 0; p < 4; p++) begin
        odd_take[v][p]      = (expected_tag[v] == 3'(2 * p + 1)) && even_seen[p];
        whole_case[v][0][p] = pair_instants[p] == 6'(INSTANTS);
        whole_case[v][1][p] = (pair_instants[p] + 6'(odd_take[v][p])) == 6'(INSTANTS);
      end
    end
    collection_done = collection_case[fresh][accept];
    odd_counted     = accept ? odd_take[fresh] : 4'd0;
    whole_now       = whole_case[fresh][accept];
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
        end else if (accept && expected_tag[fresh] == 3'(2 * p)) begin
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
