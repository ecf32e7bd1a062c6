// ============================================================================
// dbf_clock_root.sv -- scan clock select and root clock gates
// ============================================================================

module dbf_clock_root (
  input  logic       clk,
  input  logic       axil_clk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       rst_n,

  // Requests for the next cycle
  input  logic [3:0] pair_request,
  input  logic [1:0] engine_request,

  output logic       core_clk,
  output logic       axil_clk_out,
  output logic [3:0] pair_clk,
  output logic [1:0] engine_clk
);

  logic [3:0] pair_enable;
  logic [1:0] engine_enable;

  // --------------------------------------------------------------------------
  // Scan clock select
  // --------------------------------------------------------------------------

  dbf_clock_mux u_core_mux (
    .func_clk    (clk),
    .test_clk    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (core_clk)
  );

  dbf_clock_mux u_axil_mux (
    .func_clk    (axil_clk),
    .test_clk    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (axil_clk_out)
  );

  // --------------------------------------------------------------------------
  // Root gates
  // --------------------------------------------------------------------------

  // Each enable leaves a flop beside its gate, because the gate sits early on
  // the tree and its enable setup loses most of the insertion delay.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_enable   <= '0;
      engine_enable <= '0;
    end else begin
      pair_enable   <= pair_request;
      engine_enable <= engine_request;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pair_gate
    dbf_clock_gate u_gate (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .enable      (pair_enable[p]),
      .test_enable (scan_mode),
      .gated_clk   (pair_clk[p])
    );
  end

  for (genvar e = 0; e < 2; e++) begin : g_engine_gate
    dbf_clock_gate u_gate (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .enable      (engine_enable[e]),
      .test_enable (scan_mode),
      .gated_clk   (engine_clk[e])
    );
  end

endmodule
