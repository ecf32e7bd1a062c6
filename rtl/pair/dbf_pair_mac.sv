// ============================================================================
// dbf_pair_mac.sv -- partial beam multiply-accumulate
// ============================================================================

module dbf_pair_mac (
  input  logic        clk,
  input  logic        rst_n,

  // Sequencer strobes, SRAM_LAT after the reads
  input  logic        step,
  input  logic        spectrum_load,

  // Wrapper read data
  input  logic [31:0] spectrum0,
  input  logic [31:0] spectrum1,
  input  logic [63:0] weight,

  // Partial beam
  output logic        pb_valid,
  output logic [39:0] pb_data
);

  logic [31:0]        spectrum_q [2];
  logic [31:0]        spectrum_next [2];
  logic [31:0]        spectrum_word_q;
  logic [31:0]        weight_word_q;
  logic signed [15:0] factor [4];
  logic signed [15:0] coefficient [4];
  logic signed [23:0] high_q [4];
  logic signed [23:0] low_q [4];
  logic signed [24:0] real_high_q;
  logic signed [24:0] real_low_q;
  logic signed [24:0] imag_high_q;
  logic signed [24:0] imag_low_q;
  logic signed [24:0] first_real_high_q;
  logic signed [24:0] first_real_low_q;
  logic signed [24:0] first_imag_high_q;
  logic signed [24:0] first_imag_low_q;
  logic signed [33:0] real_total;
  logic signed [33:0] imag_total;
  logic [20:0]        real_scaled_q;
  logic [20:0]        imag_scaled_q;
  logic               valid_a_q;
  logic               valid_b_q;
  logic               valid_c_q;
  logic               valid_d_q;
  logic               valid_e_q;

  // ==========================================================================
  // Operand capture
  // ==========================================================================

  // The spectrum word of bin k serves all beam steps of that bin. The weight
  // word stays on the wrapper output for two cycles after its read, because
  // the next read is a step later.
  always_ff @(posedge clk) begin
    if (spectrum_load) begin
      spectrum_q[0] <= spectrum0;
      spectrum_q[1] <= spectrum1;
    end
  end

  // ==========================================================================
  // Element select
  // ==========================================================================

  // A step lasts two cycles, so element 2p is multiplied in the first and
  // element 2p+1 in the second. The element is chosen a cycle early, from the
  // values the spectrum registers take on this edge, so that the multiplier
  // starts from registers.
  assign spectrum_next[0] = spectrum_load ? spectrum0 : spectrum_q[0];
  assign spectrum_next[1] = spectrum_load ? spectrum1 : spectrum_q[1];

  always_ff @(posedge clk) begin
    spectrum_word_q <= valid_a_q ? spectrum_next[1] : spectrum_next[0];
    weight_word_q   <= valid_a_q ? weight[63:32] : weight[31:0];
  end

  // ==========================================================================
  // Shared complex multiplier
  // ==========================================================================

  // Order: real x real, imag x imag, real x imag, imag x real
  assign factor[0]      = spectrum_word_q[15:0];
  assign coefficient[0] = weight_word_q[15:0];
  assign factor[1]      = spectrum_word_q[31:16];
  assign coefficient[1] = weight_word_q[31:16];
  assign factor[2]      = spectrum_word_q[15:0];
  assign coefficient[2] = weight_word_q[31:16];
  assign factor[3]      = spectrum_word_q[31:16];
  assign coefficient[3] = weight_word_q[15:0];

  // Each 16x16 product is split on the weight into a signed upper byte and an
  // unsigned lower byte, which are recombined after the element sum
  for (genvar j = 0; j < 4; j++) begin : g_product
    always_ff @(posedge clk) begin
      high_q[j] <= factor[j] * $signed(coefficient[j][15:8]);
      low_q[j]  <= factor[j] * $signed({1'b0, coefficient[j][7:0]});
    end
  end

  // Complex product, still split in halves
  always_ff @(posedge clk) begin
    real_high_q <= high_q[0] - high_q[1];
    real_low_q  <= low_q[0] - low_q[1];
    imag_high_q <= high_q[2] + high_q[3];
    imag_low_q  <= low_q[2] + low_q[3];
  end

  // ==========================================================================
  // Element sum and recombination
  // ==========================================================================

  // Holds the product of element 2p for one cycle
  always_ff @(posedge clk) begin
    first_real_high_q <= real_high_q;
    first_real_low_q  <= real_low_q;
    first_imag_high_q <= imag_high_q;
    first_imag_low_q  <= imag_low_q;
  end

  assign real_total = $signed({34'(first_real_high_q) + 34'(real_high_q)} << 8)
                    + 34'(first_real_low_q) + 34'(real_low_q);
  assign imag_total = $signed({34'(first_imag_high_q) + 34'(imag_high_q)} << 8)
                    + 34'(first_imag_low_q) + 34'(imag_low_q);

  // Bits below 13 cannot change the rounded result
  always_ff @(posedge clk) begin
    real_scaled_q <= real_total[33:13];
    imag_scaled_q <= imag_total[33:13];
  end

  // ==========================================================================
  // Rounding and output
  // ==========================================================================

  // Round half up by 2**14: add bit 13 to bits 33:14
  always_ff @(posedge clk) begin
    pb_data[19:0]  <= real_scaled_q[20:1] + {19'd0, real_scaled_q[0]};
    pb_data[39:20] <= imag_scaled_q[20:1] + {19'd0, imag_scaled_q[0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a_q <= 1'b0;
      valid_b_q <= 1'b0;
      valid_c_q <= 1'b0;
      valid_d_q <= 1'b0;
      valid_e_q <= 1'b0;
      pb_valid  <= 1'b0;
    end else begin
      valid_a_q <= step;
      valid_b_q <= valid_a_q;
      valid_c_q <= valid_b_q;
      valid_d_q <= valid_c_q;
      valid_e_q <= valid_d_q;
      pb_valid  <= valid_e_q;
    end
  end

endmodule
