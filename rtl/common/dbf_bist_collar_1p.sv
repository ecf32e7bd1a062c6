// ============================================================================
// dbf_bist_collar_1p.sv -- BIST access and compare for a weight RAM
// ============================================================================

module dbf_bist_collar_1p (
  input  logic        clk,
  input  logic        rst_n,

  // Collar bus, bist_port unused on a single-port macro
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_sel,
  input  logic        bist_port,
  input  logic        bist_we,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  output logic        fail,

  // Functional enable
  input  logic        men_in,
  output logic        men_out,

  // Wrapper BIST port
  output logic        macro_bist_en,
  output logic        a_bist_men,
  output logic        a_bist_wen,
  output logic        a_bist_ren,
  output logic [8:0]  a_bist_addr,
  output logic [63:0] a_bist_din,

  // Wrapper read data
  input  logic [63:0] rdata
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

  assign men_out = men_in & ~functional_block;

  assign enable_steady = bist_en & enable_seen & macro_bist_en;
  assign access        = bist_req & bist_sel & enable_steady;

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  logic       write_pin;
  logic [8:0] address_pin;
  logic       even_pin;
  logic       odd_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_bist_men <= 1'b0;
    end else begin
      a_bist_men <= access;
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
  assign a_bist_din  = {32{odd_pin, even_pin}};

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic       read_issued;
  logic       read_wait;
  logic       read_check;
  logic [1:0] expect_wait;
  logic [1:0] expect_check;
  logic       mismatch;

  assign read_issued = a_bist_men & ~write_pin;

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
    expect_wait  <= {odd_pin, even_pin};
    expect_check <= expect_wait;
  end

  assign mismatch = |(rdata ^ {32{expect_check}});

endmodule
