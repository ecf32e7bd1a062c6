// ============================================================================
// dbf_weight_reload.sv -- weight word transfer and plan residency
// ============================================================================

module dbf_weight_reload (
  input  logic        clk,
  input  logic        rst_n,

  // Request from the register file
  input  logic        wl_req,
  input  logic [1:0]  wl_pair,
  input  logic [8:0]  wl_addr,
  input  logic [63:0] wl_data,
  output logic        wl_ack,

  // Partitions
  output logic [3:0]  gate_request,
  output logic        wl_valid,
  output logic [8:0]  wl_word_addr,
  output logic [63:0] wl_word_data,
  output logic [3:0]  wl_pair_sel,

  // BIST and residency
  input  logic        bist_active,
  input  logic        bist_start,
  output logic [1:0]  resident
);

  // The clock root registers the gate enable, which opens the gate from
  // step 1. The word leaves at step 3 after two open cycles, and the ack
  // comes six cycles later, when the partition has written it.
  localparam logic [3:0] SEND_STEP = 4'd3;
  localparam logic [3:0] ACK_STEP  = 4'd9;

  logic       active;
  logic [3:0] step;
  logic [3:0] resident_a;
  logic [3:0] resident_b;

  // Pair, address and data held by the register file until wl_ack
  assign wl_word_addr = wl_addr;
  assign wl_word_data = wl_data;

  // Pair select
  always_comb begin
    wl_pair_sel = 4'd0;
    wl_pair_sel[wl_pair] = 1'b1;
  end

  assign gate_request = wl_pair_sel & {4{active}};

  // Transfer sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active   <= 1'b0;
      step     <= 4'd0;
      wl_valid <= 1'b0;
      wl_ack   <= 1'b0;
    end else if (!active) begin
      wl_valid <= 1'b0;
      wl_ack   <= 1'b0;
      if (wl_req && !bist_active) begin
        active <= 1'b1;
        step   <= 4'd0;
      end
    end else begin
      step     <= step + 4'd1;
      wl_valid <= (step == SEND_STEP - 4'd1);
      wl_ack   <= (step == ACK_STEP - 4'd1);
      if (step == ACK_STEP) begin
        active <= 1'b0;
      end
    end
  end

  // Plan residency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resident_a <= 4'd0;
      resident_b <= 4'd0;
    end else if (bist_start) begin
      resident_a <= 4'd0;
      resident_b <= 4'd0;
    end else if (wl_ack && wl_addr == 9'd255) begin
      resident_a <= resident_a | wl_pair_sel;
    end else if (wl_ack && wl_addr == 9'd511) begin
      resident_b <= resident_b | wl_pair_sel;
    end
  end

  assign resident = {&resident_b, &resident_a};

endmodule
