// ============================================================================
// RM_IHPSG13_2P_256x32_c2_bm_bist.sv -- two-port bank model with fault hooks
// ============================================================================

`timescale 1ns/1ps

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  import dbf_tb_pkg::*;

  logic [31:0] memory [256];
  string       path;

  initial path = $sformatf("%m");

  // ==========================================================================
  // BIST pin select
  // ==========================================================================

  wire        a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire        b_clk  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [7:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

  // ==========================================================================
  // Faults
  // ==========================================================================

  // FAULT_B_READ_1 is a bit that reads 1 through port B alone, as a weak
  // sense amplifier of that port would. The cell itself holds its value.
  function automatic logic [31:0] sensed(int address, logic [31:0] word, bit port_b);
    if (fault_here(path) && address == fault_address) begin
      if (fault_kind == FAULT_STUCK_0)
        word[fault_bit] = 1'b0;
      if (fault_kind == FAULT_STUCK_1)
        word[fault_bit] = 1'b1;
      if (fault_kind == FAULT_B_READ_1 && port_b)
        word[fault_bit] = 1'b1;
    end
    return word;
  endfunction

  // A slow write driver cannot reverse the cell right after it wrote the
  // opposite value through the same port.
  function automatic logic [31:0] driven(int address, logic [31:0] old_word, logic [31:0] new_word,
                                         bit wrote, int last_address, logic [31:0] last_word);
    if (fault_here(path) && fault_kind == FAULT_SLOW_WRITE && address == fault_address &&
        wrote && last_address == address && last_word[fault_bit] != new_word[fault_bit])
      new_word[fault_bit] = old_word[fault_bit];
    return new_word;
  endfunction

  // FAULT_COMPLEMENT is a word line that rises late after a row change to
  // the address complement: a write to the victim word right after a write
  // to its complement with the opposite value on the bit leaves the cell
  // unchanged, as the activation delay fault of Table I in "A New Test
  // Paradigm for Semiconductor Memories in the Nano-Era", section VI-A.
  int          any_last_address = -1;
  logic [31:0] any_last_word;

  function automatic logic [31:0] complemented(int address, logic [31:0] old_word, logic [31:0] new_word);
    if (fault_here(path) && fault_kind == FAULT_COMPLEMENT && address == fault_address &&
        any_last_address == ((~address) & 255) && any_last_word[fault_bit] != new_word[fault_bit])
      new_word[fault_bit] = old_word[fault_bit];
    return new_word;
  endfunction

  // A falling aggressor bit sets the same bit of the victim word
  function automatic bit coupled(int address, logic [31:0] old_word, logic [31:0] new_word);
    return fault_here(path) && fault_kind == FAULT_COUPLING && address == fault_aggressor &&
           old_word[fault_bit] && !new_word[fault_bit];
  endfunction

  // ==========================================================================
  // BIST_EN guard
  // ==========================================================================

  logic guard_bist_en = 1'b0;
  logic guard_a_men   = 1'b0;
  logic guard_b_men   = 1'b0;

  always @(posedge A_CLK) begin
    if (guard_check && A_BIST_EN != guard_bist_en && (A_MEN || guard_a_men))
      $error("A_MEN high next to a BIST_EN change");
    if (guard_check && A_BIST_EN != guard_bist_en && (B_MEN || guard_b_men))
      $error("B_MEN high next to a BIST_EN change");
    guard_bist_en <= A_BIST_EN;
    guard_a_men   <= A_MEN;
    guard_b_men   <= B_MEN;
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  bit          a_wrote;
  int          a_last_address;
  logic [31:0] a_last_word;

  always @(posedge a_clk) begin
    logic [31:0] word;
    word = (memory[a_addr] & ~a_bm) | (a_din & a_bm);
    if (a_men && a_wen) begin
      memory[a_addr] <= complemented(a_addr, memory[a_addr],
                                  driven(a_addr, memory[a_addr], word, a_wrote, a_last_address,
                                         a_last_word));
      any_last_address = a_addr;
      any_last_word    = word;
      if (coupled(a_addr, memory[a_addr], word))
        memory[fault_address][fault_bit] <= 1'b1;
      if (a_ren)
        A_DOUT <= sensed(a_addr, word, 1'b0);
    end else if (a_men && a_ren) begin
      A_DOUT <= sensed(a_addr, memory[a_addr], 1'b0);
    end
    a_wrote        <= a_men && a_wen;
    a_last_address <= a_addr;
    a_last_word    <= word;
  end

  bit          b_wrote;
  int          b_last_address;
  logic [31:0] b_last_word;

  always @(posedge b_clk) begin
    logic [31:0] word;
    word = (memory[b_addr] & ~b_bm) | (b_din & b_bm);
    if (b_men && b_wen) begin
      memory[b_addr] <= complemented(b_addr, memory[b_addr],
                                  driven(b_addr, memory[b_addr], word, b_wrote, b_last_address,
                                         b_last_word));
      any_last_address = b_addr;
      any_last_word    = word;
      if (coupled(b_addr, memory[b_addr], word))
        memory[fault_address][fault_bit] <= 1'b1;
      if (b_ren)
        B_DOUT <= sensed(b_addr, word, 1'b1);
    end else if (b_men && b_ren) begin
      B_DOUT <= sensed(b_addr, memory[b_addr], 1'b1);
    end
    b_wrote        <= b_men && b_wen;
    b_last_address <= b_addr;
    b_last_word    <= word;
  end

endmodule
