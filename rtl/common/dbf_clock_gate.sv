// ============================================================================
// dbf_clock_gate.sv -- latch-based clock gate with test enable
// ============================================================================

module dbf_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic pass;

  // The gate also opens during reset, so that every register behind it sees
  // clock edges while its asynchronous reset is held.
  assign pass = test_enable | ~rst_n;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (pass),
    .GCLK (gated_clk)
  );

endmodule
