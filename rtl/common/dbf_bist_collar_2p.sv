// ============================================================================
// dbf_bist_collar_2p.sv -- BIST access and compare for a two-port bank
// ============================================================================

module dbf_bist_collar_2p (
  input  logic        clk,
  input  logic        rst_n,

  // Collar bus
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_sel,
  input  logic        bist_port,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  output logic        fail,

  // Functional enables
  input  logic        a_men_in,
  input  logic        b_men_in,
  output logic        a_men_out,
  output logic        b_men_out,

  // Wrapper BIST ports
  output logic        macro_bist_en,
  output logic        a_bist_men,
  output logic        a_bist_wen,
  output logic        a_bist_ren,
  output logic [7:0]  a_bist_addr,
  output logic [31:0] a_bist_din,
  output logic        b_bist_men,
  output logic        b_bist_wen,
  output logic        b_bist_ren,
  output logic [7:0]  b_bist_addr,
  output logic [31:0] b_bist_din,

  // Wrapper read data
  input  logic [31:0] a_rdata,
  input  logic [31:0] b_rdata
);

  // ==========================================================================
  // BIST_EN guard
  // ==========================================================================

  logic enable_seen;
  logic functional_block;
  logic enable_steady;
  logic access;

  // BIST_EN reaches the macro two cycles after the bus, so both guard cycles
  // around a change are known one cycle ahead of the enable pins. A core
  // reset drops BIST_EN without the leading guard cycle. The words under
  // test are lost in that case anyway.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen      <= 1'b0;
      macro_bist_en    <= 1'b0;
      functional_block <= 1'b0;
    end else begin
      enable_seen      <= bist_en;
      macro_bist_en    <= enable_seen;
      functional_block <= bist_en | enable_seen | macro_bist_en;
    end
  end

  assign a_men_out = a_men_in & ~functional_block;
  assign b_men_out = b_men_in & ~functional_block;

  assign enable_steady = bist_en & enable_seen & macro_bist_en;
  assign access        = bist_req & bist_sel & enable_steady;

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  logic       write_pin;
  logic [7:0] address_pin;
  logic       even_pin;
  logic       odd_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_bist_men <= 1'b0;
      b_bist_men <= 1'b0;
    end else begin
      a_bist_men <= access & ~bist_port;
      b_bist_men <= access & bist_port;
    end
  end

  // Checkerboard on bit parity against address parity
  always_ff @(posedge clk) begin
    write_pin   <= bist_we;
    address_pin <= bist_addr;
    even_pin    <= bist_pattern[0] ^ (bist_pattern[1] & bist_addr[0]);
    odd_pin     <= bist_pattern[0] ^ (bist_pattern[1] & ~bist_addr[0]);
  end

  assign a_bist_wen  = write_pin;
  assign a_bist_ren  = ~write_pin;
  assign a_bist_addr = address_pin;
  assign a_bist_din  = {16{odd_pin, even_pin}};
  assign b_bist_wen  = write_pin;
  assign b_bist_ren  = ~write_pin;
  assign b_bist_addr = address_pin;
  assign b_bist_din  = {16{odd_pin, even_pin}};

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic        read_issued;
  logic        read_wait;
  logic        read_check;
  logic        port_wait;
  logic        port_check;
  logic [1:0]  expect_wait;
  logic [1:0]  expect_check;
  logic [31:0] observed;
  logic        mismatch;

  assign read_issued = (a_bist_men | b_bist_men) & ~write_pin;

  // Wait for the wrapper capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait  <= 1'b0;
      read_check <= 1'b0;
      fail       <= 1'b0;
    end else begin
      read_wait  <= read_issued;
      read_check <= read_wait;
      fail       <= read_check & mismatch;
    end
  end

  always_ff @(posedge clk) begin
    port_wait    <= b_bist_men;
    port_check   <= port_wait;
    expect_wait  <= {odd_pin, even_pin};
    expect_check <= expect_wait;
  end

  assign observed = port_check ? b_rdata : a_rdata;
  assign mismatch = |(observed ^ {16{expect_check}});

endmodule
