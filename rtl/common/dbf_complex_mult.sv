// ============================================================================
// dbf_complex_mult.sv -- pipelined complex multiply with rounding
// ============================================================================

module dbf_complex_mult (
  input  logic               clk,
  input  logic signed [16:0] x_real,
  input  logic signed [16:0] x_imag,
  input  logic signed [17:0] x_sum,
  input  logic signed [15:0] w_real,
  input  logic signed [16:0] w_sum,
  input  logic signed [16:0] w_difference,
  output logic signed [17:0] y_real,
  output logic signed [17:0] y_imag
);

  // Three real products replace four, from pre-added operands:
  //   y_real = w_real x_sum - x_imag w_sum
  //   y_imag = w_real x_sum + x_real w_difference
  // with x_sum = x_real + x_imag, w_sum = w_real + w_imag and
  // w_difference = w_imag - w_real. All terms are exact integers, so the
  // result equals the direct form. The caller saturates y to 16 bits.

  // ==========================================================================
  // Stage 1: nine-bit partial products
  // ==========================================================================

  // Both operands of every product are split at bit 9 (x) and bit 8 (w). The
  // low parts are unsigned and get a zero sign bit. The product of the two low
  // parts is unsigned and at most 17 bits wide, so it is kept at that width
  // with no constant register bits.
  logic signed [17:0] factor [3];
  logic signed [16:0] coefficient [3];
  logic        [16:0] low_low_1 [3];
  logic signed [18:0] high_low_1 [3];
  logic signed [18:0] low_high_1 [3];
  logic signed [18:0] high_high_1 [3];

  assign factor[0]      = x_sum;
  assign coefficient[0] = 17'(w_real);
  assign factor[1]      = 18'(x_imag);
  assign coefficient[1] = w_sum;
  assign factor[2]      = 18'(x_real);
  assign coefficient[2] = w_difference;

  for (genvar j = 0; j < 3; j++) begin : g_partial
    logic signed [9:0] factor_low;
    logic signed [8:0] factor_high;
    logic signed [8:0] coefficient_low;
    logic signed [8:0] coefficient_high;

    assign factor_low       = {1'b0, factor[j][8:0]};
    assign factor_high      = factor[j][17:9];
    assign coefficient_low  = {1'b0, coefficient[j][7:0]};
    assign coefficient_high = coefficient[j][16:8];

    always_ff @(posedge clk) begin
      low_low_1[j]   <= factor[j][8:0] * coefficient[j][7:0];
      high_low_1[j]  <= factor_high * coefficient_low;
      low_high_1[j]  <= factor_low * coefficient_high;
      high_high_1[j] <= factor_high * coefficient_high;
    end
  end

  // ==========================================================================
  // Stage 2: factor recombination
  // ==========================================================================

  logic signed [26:0] low_2 [3];
  logic signed [26:0] high_2 [3];

  for (genvar j = 0; j < 3; j++) begin : g_factor
    always_ff @(posedge clk) begin
      low_2[j]  <= (27'(high_low_1[j]) <<< 9) + 27'(low_low_1[j]);
      high_2[j] <= (27'(high_high_1[j]) <<< 9) + 27'(low_high_1[j]);
    end
  end

  // ==========================================================================
  // Stage 3: coefficient recombination
  // ==========================================================================

  localparam logic signed [33:0] ROUND_HALF = 34'sd32768;

  logic signed [33:0] common_3;
  logic signed [33:0] real_term_3;
  logic signed [33:0] imag_term_3;

  always_ff @(posedge clk) begin
    common_3    <= (34'(high_2[0]) <<< 8) + 34'(low_2[0]) + ROUND_HALF;
    real_term_3 <= (34'(high_2[1]) <<< 8) + 34'(low_2[1]);
    imag_term_3 <= (34'(high_2[2]) <<< 8) + 34'(low_2[2]);
  end

  // ==========================================================================
  // Stage 4: sums with half-LSB rounding
  // ==========================================================================

  logic signed [33:0] real_sum;
  logic signed [33:0] imag_sum;

  assign real_sum = common_3 - real_term_3;
  assign imag_sum = common_3 + imag_term_3;

  always_ff @(posedge clk) begin
    y_real <= real_sum[33:16];
    y_imag <= imag_sum[33:16];
  end

endmodule
