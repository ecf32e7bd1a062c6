// ============================================================================
// dbf_complex_mult.sv -- pipelined complex multiply, rounded and saturated
// ============================================================================

module dbf_complex_mult (
  input  logic               clk,
  input  logic signed [16:0] x_real,
  input  logic signed [16:0] x_imag,
  input  logic signed [15:0] w_real,
  input  logic signed [15:0] w_imag,
  output logic signed [15:0] y_real,
  output logic signed [15:0] y_imag
);

  // Three real products replace four:
  //   y_real = w_real (x_real + x_imag) - x_imag (w_real + w_imag)
  //   y_imag = w_real (x_real + x_imag) + x_real (w_imag - w_real)
  // All terms are exact integers, so the result equals the direct form.

  // ==========================================================================
  // Stage 1: pre-adds
  // ==========================================================================

  logic signed [16:0] x_real_1;
  logic signed [16:0] x_imag_1;
  logic signed [17:0] x_sum_1;
  logic signed [15:0] w_real_1;
  logic signed [16:0] w_sum_1;
  logic signed [16:0] w_difference_1;

  always_ff @(posedge clk) begin
    x_real_1       <= x_real;
    x_imag_1       <= x_imag;
    x_sum_1        <= 18'(x_real) + 18'(x_imag);
    w_real_1       <= w_real;
    w_sum_1        <= 17'(w_real) + 17'(w_imag);
    w_difference_1 <= 17'(w_imag) - 17'(w_real);
  end

  // ==========================================================================
  // Stage 2: byte partial products
  // ==========================================================================

  // Every weight operand is split at bit 8. The low byte is unsigned and gets
  // a zero sign bit, which keeps each multiplier at most 18 by 9 bits.
  logic signed [8:0]  w_real_low;
  logic signed [7:0]  w_real_high;
  logic signed [8:0]  w_sum_low;
  logic signed [8:0]  w_sum_high;
  logic signed [8:0]  w_difference_low;
  logic signed [8:0]  w_difference_high;

  assign w_real_low        = {1'b0, w_real_1[7:0]};
  assign w_real_high       = w_real_1[15:8];
  assign w_sum_low         = {1'b0, w_sum_1[7:0]};
  assign w_sum_high        = w_sum_1[16:8];
  assign w_difference_low  = {1'b0, w_difference_1[7:0]};
  assign w_difference_high = w_difference_1[16:8];

  logic signed [26:0] common_low;
  logic signed [25:0] common_high;
  logic signed [25:0] real_term_low;
  logic signed [25:0] real_term_high;
  logic signed [25:0] imag_term_low;
  logic signed [25:0] imag_term_high;

  always_ff @(posedge clk) begin
    common_low     <= x_sum_1 * w_real_low;
    common_high    <= x_sum_1 * w_real_high;
    real_term_low  <= x_imag_1 * w_sum_low;
    real_term_high <= x_imag_1 * w_sum_high;
    imag_term_low  <= x_real_1 * w_difference_low;
    imag_term_high <= x_real_1 * w_difference_high;
  end

  // ==========================================================================
  // Stage 3: sums with half-LSB rounding
  // ==========================================================================

  localparam logic signed [33:0] ROUND_HALF = 34'sd32768;

  logic signed [33:0] common_shifted;
  logic signed [33:0] real_shifted;
  logic signed [33:0] imag_shifted;
  logic signed [33:0] real_sum;
  logic signed [33:0] imag_sum;
  logic signed [17:0] real_rounded;
  logic signed [17:0] imag_rounded;

  assign common_shifted = 34'(common_high) <<< 8;
  assign real_shifted   = 34'(real_term_high) <<< 8;
  assign imag_shifted   = 34'(imag_term_high) <<< 8;

  assign real_sum = common_shifted + 34'(common_low) - real_shifted - 34'(real_term_low) + ROUND_HALF;
  assign imag_sum = common_shifted + 34'(common_low) + imag_shifted + 34'(imag_term_low) + ROUND_HALF;

  always_ff @(posedge clk) begin
    real_rounded <= real_sum[33:16];
    imag_rounded <= imag_sum[33:16];
  end

  // ==========================================================================
  // Stage 4: saturation
  // ==========================================================================

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      saturate = value[15:0];
    end else if (value[17]) begin
      saturate = 16'h8000;
    end else begin
      saturate = 16'h7fff;
    end
  endfunction

  always_ff @(posedge clk) begin
    y_real <= saturate(real_rounded);
    y_imag <= saturate(imag_rounded);
  end

endmodule
