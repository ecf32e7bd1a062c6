// ============================================================================
// dbf_ifft_unit.sv -- inverse engine with its two beam banks
// ============================================================================

module dbf_ifft_unit (
  input  logic        clk,
  input  logic        rst_n,

  // Transform
  input  logic        hold,
  input  logic        start,
  input  logic [1:0]  buffer,
  input  logic [1:0]  bank_en,
  output logic        busy,

  // Beam sum writes
  input  logic        fill_write,
  input  logic [7:0]  fill_addr,
  input  logic [31:0] fill_data0,
  input  logic [31:0] fill_data1,
  input  logic [1:0]  fill_bank_en,

  // Drain reads
  input  logic        drain_read,
  input  logic [7:0]  drain_addr,
  input  logic [1:0]  drain_bank_en,
  output logic [31:0] drain_data0,
  output logic [31:0] drain_data1,

  // BIST
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_sel,
  input  logic        bist_port,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  output logic [1:0]  bist_fail
);

  // Engine
  logic        engine_rd_en;
  logic [7:0]  engine_rd_addr;
  logic        engine_wr_en;
  logic [7:0]  engine_wr_addr;
  logic [31:0] engine_wr_data [2];

  // Bank ports
  logic [1:0]  a_men_in;
  logic [1:0]  b_men_in;
  logic [7:0]  a_addr;
  logic [7:0]  b_addr;
  logic [31:0] b_din   [2];
  logic [31:0] a_rdata [2];
  logic [31:0] b_rdata [2];
  logic [1:0]  a_men;
  logic [1:0]  b_men;

  // BIST ports
  logic [1:0]  macro_bist_en;
  logic [1:0]  a_bist_men;
  logic [1:0]  a_bist_wen;
  logic [1:0]  a_bist_ren;
  logic [7:0]  a_bist_addr [2];
  logic [31:0] a_bist_din  [2];
  logic [1:0]  b_bist_men;
  logic [1:0]  b_bist_wen;
  logic [1:0]  b_bist_ren;
  logic [7:0]  b_bist_addr [2];
  logic [31:0] b_bist_din  [2];

  // --------------------------------------------------------------------------
  // Inverse engine
  // --------------------------------------------------------------------------

  dbf_fft_engine #(
    .INVERSE (1'b1)
  ) u_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .hold        (hold),
    .src_lo_base ({buffer, 6'd0}),
    .src_hi_base ({buffer, 6'd32}),
    .dst_base    ({buffer, 6'd0}),
    .rd_en       (engine_rd_en),
    .rd_addr     (engine_rd_addr),
    .rd_data0    (a_rdata[0]),
    .rd_data1    (a_rdata[1]),
    .wr_en       (engine_wr_en),
    .wr_addr     (engine_wr_addr),
    .wr_data0    (engine_wr_data[0]),
    .wr_data1    (engine_wr_data[1]),
    .busy        (busy)
  );

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------

  // Drain reads use port A only in hold cycles, and beam sum writes use port B
  // only FFT_LAT after a hold, so neither meets an engine access.
  assign a_addr = drain_read ? drain_addr : engine_rd_addr;
  assign b_addr = fill_write ? fill_addr : engine_wr_addr;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      a_men_in[i] = (engine_rd_en && bank_en[i]) || (drain_read && drain_bank_en[i]);
      b_men_in[i] = (engine_wr_en && bank_en[i]) || (fill_write && fill_bank_en[i]);
    end
  end

  assign b_din[0] = fill_write ? fill_data0 : engine_wr_data[0];
  assign b_din[1] = fill_write ? fill_data1 : engine_wr_data[1];

  assign drain_data0 = a_rdata[0];
  assign drain_data1 = a_rdata[1];

  // --------------------------------------------------------------------------
  // Beam banks
  // --------------------------------------------------------------------------

  dbf_bist_collar_2p u_collar0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_en       (bist_en),
    .bist_req      (bist_req),
    .bist_sel      (bist_sel),
    .bist_port     (bist_port),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .fail          (bist_fail[0]),
    .a_men_in      (a_men_in[0]),
    .b_men_in      (b_men_in[0]),
    .a_men_out     (a_men[0]),
    .b_men_out     (b_men[0]),
    .macro_bist_en (macro_bist_en[0]),
    .a_bist_men    (a_bist_men[0]),
    .a_bist_wen    (a_bist_wen[0]),
    .a_bist_ren    (a_bist_ren[0]),
    .a_bist_addr   (a_bist_addr[0]),
    .a_bist_din    (a_bist_din[0]),
    .b_bist_men    (b_bist_men[0]),
    .b_bist_wen    (b_bist_wen[0]),
    .b_bist_ren    (b_bist_ren[0]),
    .b_bist_addr   (b_bist_addr[0]),
    .b_bist_din    (b_bist_din[0]),
    .a_rdata       (a_rdata[0]),
    .b_rdata       (b_rdata[0])
  );

  dbf_sram_2p u_bank0 (
    .clk         (clk),
    .a_men       (a_men[0]),
    .a_wen       (1'b0),
    .a_ren       (1'b1),
    .a_addr      (a_addr),
    .a_din       (32'd0),
    .a_rdata     (a_rdata[0]),
    .b_men       (b_men[0]),
    .b_wen       (1'b1),
    .b_ren       (1'b0),
    .b_addr      (b_addr),
    .b_din       (b_din[0]),
    .b_rdata     (b_rdata[0]),
    .bist_en     (macro_bist_en[0]),
    .a_bist_men  (a_bist_men[0]),
    .a_bist_wen  (a_bist_wen[0]),
    .a_bist_ren  (a_bist_ren[0]),
    .a_bist_addr (a_bist_addr[0]),
    .a_bist_din  (a_bist_din[0]),
    .b_bist_men  (b_bist_men[0]),
    .b_bist_wen  (b_bist_wen[0]),
    .b_bist_ren  (b_bist_ren[0]),
    .b_bist_addr (b_bist_addr[0]),
    .b_bist_din  (b_bist_din[0])
  );

  dbf_bist_collar_2p u_collar1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_en       (bist_en),
    .bist_req      (bist_req),
    .bist_sel      (bist_sel),
    .bist_port     (bist_port),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .fail          (bist_fail[1]),
    .a_men_in      (a_men_in[1]),
    .b_men_in      (b_men_in[1]),
    .a_men_out     (a_men[1]),
    .b_men_out     (b_men[1]),
    .macro_bist_en (macro_bist_en[1]),
    .a_bist_men    (a_bist_men[1]),
    .a_bist_wen    (a_bist_wen[1]),
    .a_bist_ren    (a_bist_ren[1]),
    .a_bist_addr   (a_bist_addr[1]),
    .a_bist_din    (a_bist_din[1]),
    .b_bist_men    (b_bist_men[1]),
    .b_bist_wen    (b_bist_wen[1]),
    .b_bist_ren    (b_bist_ren[1]),
    .b_bist_addr   (b_bist_addr[1]),
    .b_bist_din    (b_bist_din[1]),
    .a_rdata       (a_rdata[1]),
    .b_rdata       (b_rdata[1])
  );

  dbf_sram_2p u_bank1 (
    .clk         (clk),
    .a_men       (a_men[1]),
    .a_wen       (1'b0),
    .a_ren       (1'b1),
    .a_addr      (a_addr),
    .a_din       (32'd0),
    .a_rdata     (a_rdata[1]),
    .b_men       (b_men[1]),
    .b_wen       (1'b1),
    .b_ren       (1'b0),
    .b_addr      (b_addr),
    .b_din       (b_din[1]),
    .b_rdata     (b_rdata[1]),
    .bist_en     (macro_bist_en[1]),
    .a_bist_men  (a_bist_men[1]),
    .a_bist_wen  (a_bist_wen[1]),
    .a_bist_ren  (a_bist_ren[1]),
    .a_bist_addr (a_bist_addr[1]),
    .a_bist_din  (a_bist_din[1]),
    .b_bist_men  (b_bist_men[1]),
    .b_bist_wen  (b_bist_wen[1]),
    .b_bist_ren  (b_bist_ren[1]),
    .b_bist_addr (b_bist_addr[1]),
    .b_bist_din  (b_bist_din[1])
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The synchronized reset starts unknown in netlist runs from a random
  // state, so the checks wait until it has been seen asserted.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // Port sharing on both banks
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !(drain_read && engine_rd_en));
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !(fill_write && engine_wr_en));
`endif

endmodule
