// ============================================================================
// dbf_frame_seq.sv -- frame start, per-frame settings and clock requests
// ============================================================================

module dbf_frame_seq
  import dbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Settings
  input  logic        run,
  input  logic [3:0]  pair_en,
  input  logic [3:0]  beam_en,
  input  logic        swap_req,

  // BIST
  input  logic        bist_active,
  input  logic        bist_busy,
  input  logic        bist_start,
  output logic        bist_allowed,

  // Unit state
  input  logic        frame_complete,
  input  logic [3:0]  frame_whole,
  input  logic [3:0]  drain_busy,
  input  logic        drain_active,
  input  logic [1:0]  engine_busy,

  // Frame sequencing
  output logic        frame_advance,
  output logic        started,
  output logic [1:0]  frame_index,

  // Partition control
  output logic        ctl_frame_start,
  output logic [3:0]  ctl_enable,
  output logic [3:0]  ctl_contrib,
  output logic [1:0]  ctl_quarter,
  output logic        ctl_plan,
  output logic [3:0]  ctl_beam_en,

  // Beam sum
  output logic        fill_begin,
  output logic [1:0]  fill_buffer,
  output logic [3:0]  fill_beam_en,
  output logic [3:0]  fill_contrib,

  // Inverse engines
  output logic [1:0]  ifft_start,
  output logic [1:0]  ifft_buffer,
  output logic [3:0]  ifft_beam_en,
  output logic [1:0]  engine_hold,
  output logic [1:0]  engine_hold_next,

  // Output stream
  output logic        drain_push,
  output logic [1:0]  drain_push_buffer,
  output logic [3:0]  drain_push_beam_en,

  // Status
  output logic        swap_pending,
  output logic        active_plan,
  output logic        busy,
  output logic [31:0] frames,

  // Root gate requests for the next cycle
  input  logic [3:0]  sample_request,
  input  logic [3:0]  reload_request,
  input  logic [1:0]  fill_request,
  input  logic [1:0]  drain_request,
  output logic [3:0]  pair_request,
  output logic [1:0]  engine_request
);

  localparam int SLOT_LAST    = SLOT_CYCLES - 1;
  localparam int PAIR_WINDOW  = 536;
  localparam int SPILL_WINDOW = 32;
  localparam int SLOT_TAIL    = 544;
  localparam int FILL_LEAD    = 6;

  // Hold phases that put the beam sum writes FFT_LAT after a hold. Phase 0 is
  // the ctl_frame_start cycle, one cycle before slot cycle 0.
  localparam int ENGINE0_HOLD = (3 + PB_LAT + SUM_LAT - FFT_LAT) % 8;
  localparam int ENGINE1_HOLD = (7 + PB_LAT + SUM_LAT - FFT_LAT) % 8;

  logic [2:0] phase;
  logic [9:0] slot_cycle;
  logic       first_frame;
  logic [3:0] whole_previous;
  logic       swap_now;
  logic       plan_next;
  logic [3:0] work_next;
  logic [3:0] work_current;
  logic [3:0] work_previous;

  // Settings of frames s (index 0) back to s-3
  logic [3:0] beam_pipe    [4];
  logic [3:0] contrib_pipe [1:2];
  logic       plan_pipe    [3];
  logic [3:0] enable_pipe  [3];

  // --------------------------------------------------------------------------
  // Phase and slot counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // Starts at the tail value, so the first start after reset needs no wait
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 10'(SLOT_TAIL);
    end else if (frame_advance) begin
      slot_cycle <= '0;
    end else if (slot_cycle != 10'(SLOT_TAIL)) begin
      slot_cycle <= slot_cycle + 10'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Start condition
  // --------------------------------------------------------------------------

  // The beams of slot s+1 are summed into the buffer of frame s-1, which last
  // held frame s-5.
  assign frame_advance = (phase == 3'd7)
                      && run
                      && !bist_active
                      && (slot_cycle >= 10'(SLOT_LAST))
                      && frame_complete
                      && !drain_busy[frame_index - 2'd1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_frame <= 1'b1;
    end else if (!run || bist_start) begin
      first_frame <= 1'b1;
    end else if (frame_advance) begin
      first_frame <= 1'b0;
    end
  end

  // Whole ring quarter of the frame before the one that just ended
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      whole_previous <= '0;
    end else if (frame_advance) begin
      whole_previous <= first_frame ? 4'd0 : frame_whole;
    end
  end

  assign started = !first_frame;

  // --------------------------------------------------------------------------
  // Per-frame settings
  // --------------------------------------------------------------------------

  assign swap_now  = swap_pending || swap_req;
  assign plan_next = active_plan ^ swap_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
      active_plan  <= 1'b0;
    end else if (frame_advance) begin
      swap_pending <= 1'b0;
      active_plan  <= plan_next;
    end else if (swap_req) begin
      swap_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_index <= 2'd3;
      frames      <= '0;
      for (int f = 0; f < 4; f++) begin
        beam_pipe[f] <= '0;
      end
      contrib_pipe[1] <= '0;
      contrib_pipe[2] <= '0;
      for (int f = 0; f < 3; f++) begin
        plan_pipe[f]    <= 1'b0;
        enable_pipe[f]  <= '0;
      end
    end else if (frame_advance) begin
      frame_index     <= frame_index + 2'd1;
      frames          <= frames + 32'd1;
      beam_pipe[0]    <= beam_en;
      beam_pipe[1]    <= beam_pipe[0];
      beam_pipe[2]    <= beam_pipe[1];
      beam_pipe[3]    <= beam_pipe[2];
      contrib_pipe[1] <= first_frame ? 4'd0 : (enable_pipe[0] & frame_whole & whole_previous);
      contrib_pipe[2] <= contrib_pipe[1];
      plan_pipe[0]    <= plan_next;
      plan_pipe[1]    <= plan_pipe[0];
      plan_pipe[2]    <= plan_pipe[1];
      enable_pipe[0]  <= pair_en;
      enable_pipe[1]  <= enable_pipe[0];
      enable_pipe[2]  <= enable_pipe[1];
    end else if (bist_start) begin
      // Frames left in the pipeline lose their data to the test patterns
      for (int f = 0; f < 4; f++) begin
        beam_pipe[f] <= '0;
      end
      contrib_pipe[1] <= '0;
      contrib_pipe[2] <= '0;
    end
  end

  // Partition control
  assign ctl_enable   = enable_pipe[0];
  assign ctl_contrib  = contrib_pipe[2];
  assign ctl_quarter  = frame_index;
  assign ctl_plan     = plan_pipe[2];
  assign ctl_beam_en  = beam_pipe[2];

  // Top work on frames s-2 and s-3
  assign fill_buffer  = frame_index - 2'd2;
  assign fill_beam_en = beam_pipe[2];
  assign fill_contrib = contrib_pipe[2];
  assign ifft_buffer  = frame_index + 2'd1;
  assign ifft_beam_en = beam_pipe[3];

  // --------------------------------------------------------------------------
  // Slot events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_frame_start    <= 1'b0;
      fill_begin         <= 1'b0;
      ifft_start         <= '0;
      engine_hold        <= '0;
      drain_push         <= 1'b0;
      drain_push_beam_en <= '0;
    end else begin
      ctl_frame_start    <= frame_advance;
      fill_begin         <= (slot_cycle == 10'(FILL_LEAD));
      ifft_start[0]      <= ctl_frame_start && (|beam_pipe[3][1:0]);
      ifft_start[1]      <= ctl_frame_start && (|beam_pipe[3][3:2]);
      engine_hold        <= engine_hold_next;
      drain_push         <= frame_advance && (|beam_pipe[3]);
      drain_push_beam_en <= beam_pipe[3];
    end
  end

  assign engine_hold_next[0] = (phase == 3'(ENGINE0_HOLD - 1));
  assign engine_hold_next[1] = (phase == 3'(ENGINE1_HOLD - 1));

  // Frame s-4 uses the buffer of the frame that starts
  assign drain_push_buffer = frame_index;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign busy         = (slot_cycle != 10'(SLOT_TAIL)) || (|engine_busy) || drain_active;
  assign bist_allowed = !run && !busy && !bist_busy && !bist_active;

  // --------------------------------------------------------------------------
  // Root gate requests
  // --------------------------------------------------------------------------

  // A partition that sees a start is kept clocked through that slot, so a
  // gate opened by a reload at the start cycle also counts as work.
  assign work_next = pair_en | enable_pipe[0] | enable_pipe[1] | sample_request | reload_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_current  <= '0;
      work_previous <= '0;
    end else if (frame_advance) begin
      work_current  <= work_next;
      work_previous <= work_current;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_request[p] = (frame_advance && work_next[p])
                     || (slot_cycle < 10'(PAIR_WINDOW) && work_current[p])
                     || (slot_cycle < 10'(SPILL_WINDOW) && work_previous[p])
                     || sample_request[p]
                     || reload_request[p]
                     || bist_active;
    end
    for (int e = 0; e < 2; e++) begin
      engine_request[e] = (ctl_frame_start && (|beam_pipe[3][2*e +: 2]))
                       || ifft_start[e]
                       || engine_busy[e]
                       || fill_request[e]
                       || drain_request[e]
                       || bist_active;
    end
  end

endmodule
