// ============================================================================
// dbf_reset_sync.sv -- two-flop reset synchronizer with scan bypass
// ============================================================================

module dbf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic synced;

  // Assertion and release both land on a clock edge
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign synced = stage2;

  // Scan bypass
  sg13g2_mux2_1 u_bypass (
    .A0 (synced),
    .A1 (rst_n_in),
    .S  (scan_mode),
    .X  (rst_n_out)
  );

endmodule
