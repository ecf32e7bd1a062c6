// ============================================================================
// dbf_beam_sum.sv -- partial beam sum into the beam banks
// ============================================================================

module dbf_beam_sum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // Frame whose beams are formed in this slot
  input  logic        fill_begin,
  input  logic [1:0]  fill_buffer,
  input  logic [3:0]  fill_beam_en,
  input  logic [3:0]  fill_contrib,

  // Partial beams
  input  logic [3:0]  pb_valid,
  input  logic [39:0] pb_data [4],

  // Bank writes, one engine at a time
  output logic [1:0]  fill_write,
  output logic [7:0]  fill_addr,
  output logic [31:0] fill_data0,
  output logic [31:0] fill_data1,
  output logic [1:0]  fill_bank_en,
  output logic [1:0]  fill_request
);

  localparam int FILL_STEPS = 512;

  logic        unit_enable;
  logic        unit_clk;

  // Frame registers
  logic        running;
  logic [9:0]  step;
  logic [1:0]  frame_buffer;
  logic [3:0]  frame_beam_en;
  logic [3:0]  frame_contrib;

  // Arrival decode
  logic        arrival;
  logic [1:0]  arrival_beam;
  logic [5:0]  arrival_bin;
  logic        arrival_engine;
  logic [1:0]  arrival_bank_en;

  // Capture stage
  logic        capture_valid;
  logic [1:0]  capture_beam;
  logic [5:0]  capture_bin;
  logic [1:0]  capture_buffer;
  logic [1:0]  capture_bank_en;
  logic [3:0]  capture_use;
  logic [39:0] capture_data [4];

  // Pair sum stage
  logic        pair_valid;
  logic [1:0]  pair_beam;
  logic [5:0]  pair_bin;
  logic [1:0]  pair_buffer;
  logic [1:0]  pair_bank_en;
  logic [20:0] pair_q [2];
  logic [20:0] pair_i [2];
  logic [19:0] used_q [4];
  logic [19:0] used_i [4];

  // Total stage
  logic        total_valid;
  logic [1:0]  total_beam;
  logic [5:0]  total_bin;
  logic [1:0]  total_buffer;
  logic [1:0]  total_bank_en;
  logic [21:0] total_q;
  logic [21:0] total_i;

  // Saturation stage
  logic        word_valid;
  logic [1:0]  word_beam;
  logic [5:0]  word_bin;
  logic [1:0]  word_buffer;
  logic [1:0]  word_bank_en;
  logic [31:0] word;
  logic [31:0] even_word;

  // --------------------------------------------------------------------------
  // Unit clock gate
  // --------------------------------------------------------------------------

  assign unit_enable = fill_begin || running
                    || capture_valid || pair_valid || total_valid || word_valid
                    || (|fill_write);

  dbf_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable),
    .test_enable (scan_mode),
    .gated_clk   (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Step counter
  // --------------------------------------------------------------------------

  // Step n counts from the eighth cycle after ctl_frame_start, so beam b of
  // bin k arrives at n = 8k + 2b + 1. The last bins of a frame arrive after the next start,
  // and the next frame begins only at its own step 0.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      step          <= '0;
      frame_buffer  <= '0;
      frame_beam_en <= '0;
      frame_contrib <= '0;
    end else if (fill_begin) begin
      running       <= |fill_beam_en;
      step          <= '0;
      frame_buffer  <= fill_buffer;
      frame_beam_en <= fill_beam_en;
      frame_contrib <= fill_contrib;
    end else if (running) begin
      running       <= (step != 10'(FILL_STEPS - 1));
      step          <= step + 10'd1;
    end
  end

  assign arrival_beam    = step[2:1];
  assign arrival_bin     = step[8:3];
  assign arrival_engine  = step[2];
  assign arrival_bank_en = arrival_engine ? frame_beam_en[3:2] : frame_beam_en[1:0];
  assign arrival         = running && step[0] && (|arrival_bank_en);

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_use   <= '0;
    end else begin
      capture_valid <= arrival;
      capture_use   <= arrival ? (pb_valid & frame_contrib) : 4'd0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (arrival) begin
      capture_beam    <= arrival_beam;
      capture_bin     <= arrival_bin;
      capture_buffer  <= frame_buffer;
      capture_bank_en <= arrival_bank_en;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_capture
    always_ff @(posedge unit_clk) begin
      if (arrival && pb_valid[p] && frame_contrib[p]) begin
        capture_data[p] <= pb_data[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sum over the contributing pairs
  // --------------------------------------------------------------------------

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      used_q[p] = capture_use[p] ? capture_data[p][39:20] : 20'd0;
      used_i[p] = capture_use[p] ? capture_data[p][19:0] : 20'd0;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= capture_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (capture_valid) begin
      for (int h = 0; h < 2; h++) begin
        pair_q[h] <= 21'(signed'(used_q[2*h])) + 21'(signed'(used_q[2*h+1]));
        pair_i[h] <= 21'(signed'(used_i[2*h])) + 21'(signed'(used_i[2*h+1]));
      end
      pair_beam    <= capture_beam;
      pair_bin     <= capture_bin;
      pair_buffer  <= capture_buffer;
      pair_bank_en <= capture_bank_en;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= pair_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pair_valid) begin
      total_q       <= 22'(signed'(pair_q[0])) + 22'(signed'(pair_q[1]));
      total_i       <= 22'(signed'(pair_i[0])) + 22'(signed'(pair_i[1]));
      total_beam    <= pair_beam;
      total_bin     <= pair_bin;
      total_buffer  <= pair_buffer;
      total_bank_en <= pair_bank_en;
    end
  end

  // --------------------------------------------------------------------------
  // Saturation and beam alignment
  // --------------------------------------------------------------------------

  function automatic logic [15:0] saturate(input logic [21:0] value);
    if (!value[21] && (|value[20:15])) begin
      return 16'h7FFF;
    end else if (value[21] && !(&value[20:15])) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= total_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (total_valid) begin
      word         <= {saturate(total_q), saturate(total_i)};
      word_beam    <= total_beam;
      word_bin     <= total_bin;
      word_buffer  <= total_buffer;
      word_bank_en <= total_bank_en;
    end
  end

  // The even beam waits here two cycles for its odd partner
  always_ff @(posedge unit_clk) begin
    if (word_valid && !word_beam[0]) begin
      even_word <= word;
    end
  end

  // --------------------------------------------------------------------------
  // Bank write
  // --------------------------------------------------------------------------

  // Registered next to the banks, SUM_LAT cycles after the odd beam pb_valid
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_write <= '0;
    end else begin
      fill_write[0] <= word_valid && (word_beam == 2'd1);
      fill_write[1] <= word_valid && (word_beam == 2'd3);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (word_valid && word_beam[0]) begin
      fill_addr    <= {word_buffer, word_bin};
      fill_data0   <= even_word;
      fill_data1   <= word;
      fill_bank_en <= word_bank_en;
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      fill_request[e] = (running && (|frame_beam_en[2*e +: 2]))
                     || (capture_valid && capture_beam[1] == 1'(e))
                     || (pair_valid && pair_beam[1] == 1'(e))
                     || (total_valid && total_beam[1] == 1'(e))
                     || (word_valid && word_beam[1] == 1'(e));
    end
  end

endmodule
