// ============================================================================
// dbf_pair_weights.sv -- weight RAM write and port sharing
// ============================================================================

module dbf_pair_weights (
  input  logic        clk,
  input  logic        rst_n,

  // Captured reload word
  input  logic        word_valid,
  input  logic [8:0]  word_addr,
  input  logic [63:0] word_data,

  // Sequencer
  input  logic        write_slot,
  input  logic        mac_read,
  input  logic [8:0]  mac_addr,

  // Weight RAM functional port
  output logic        wram_men,
  output logic        wram_wen,
  output logic        wram_ren,
  output logic [8:0]  wram_addr,
  output logic [63:0] wram_din
);

  logic pending_q;
  logic request;
  logic write;

  // ==========================================================================
  // Write slot
  // ==========================================================================

  // The captured word stays in its port flops until the next one, which the
  // reload sends no earlier than six cycles later
  assign request = word_valid | pending_q;
  assign write   = request & write_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= request & ~write_slot;
    end
  end

  // ==========================================================================
  // Port
  // ==========================================================================

  assign wram_men  = mac_read | write;
  assign wram_wen  = write;
  assign wram_ren  = mac_read;
  assign wram_addr = mac_read ? mac_addr : word_addr;
  assign wram_din  = word_data;

endmodule
