// ============================================================================
// cells.sv -- behavioural kit cells for the activity simulation
// ============================================================================

module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_mux2_1 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_mux2_2 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule
