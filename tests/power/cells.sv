// ============================================================================
// cells.sv -- clock gate model for the activity simulation
// ============================================================================

// The kit's Liberty gives this cell no function, so it is modelled by hand:
// the enable latch is open while CLK is low, as latch_posedge_precontrol says.
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
