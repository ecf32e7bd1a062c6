// ============================================================================
// RM_IHPSG13_1P_512x64_c2_bm_bist.sv -- weight RAM model with fault hooks
// ============================================================================

`timescale 1ns/1ps

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  import dbf_tb_pkg::*;

  logic [63:0] memory [512];
  string       path;

  initial path = $sformatf("%m");

  // ==========================================================================
  // BIST pin select
  // ==========================================================================

  wire        a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

  // ==========================================================================
  // Faults
  // ==========================================================================

  function automatic logic [63:0] sensed(int address, logic [63:0] word);
    if (fault_here(path) && address == fault_address) begin
      if (fault_kind == FAULT_STUCK_0)
        word[fault_bit] = 1'b0;
      if (fault_kind == FAULT_STUCK_1)
        word[fault_bit] = 1'b1;
    end
    return word;
  endfunction

  // A slow write driver cannot reverse the cell right after it wrote the
  // opposite value through the same port.
  function automatic logic [63:0] driven(int address, logic [63:0] old_word, logic [63:0] new_word,
                                         bit wrote, int last_address, logic [63:0] last_word);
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
  logic [63:0] any_last_word;

  function automatic logic [63:0] complemented(int address, logic [63:0] old_word, logic [63:0] new_word);
    if (fault_here(path) && fault_kind == FAULT_COMPLEMENT && address == fault_address &&
        any_last_address == ((~address) & 511) && any_last_word[fault_bit] != new_word[fault_bit])
      new_word[fault_bit] = old_word[fault_bit];
    return new_word;
  endfunction

  // A falling aggressor bit sets the same bit of the victim word
  function automatic bit coupled(int address, logic [63:0] old_word, logic [63:0] new_word);
    return fault_here(path) && fault_kind == FAULT_COUPLING && address == fault_aggressor &&
           old_word[fault_bit] && !new_word[fault_bit];
  endfunction

  // ==========================================================================
  // BIST_EN guard
  // ==========================================================================

  logic guard_bist_en = 1'b0;
  logic guard_men     = 1'b0;

  always @(posedge A_CLK) begin
    if (guard_check && A_BIST_EN != guard_bist_en && (A_MEN || guard_men))
      $error("A_MEN high next to a BIST_EN change");
    guard_bist_en <= A_BIST_EN;
    guard_men     <= A_MEN;
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  bit          a_wrote;
  int          a_last_address;
  logic [63:0] a_last_word;

  always @(posedge a_clk) begin
    logic [63:0] word;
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
        A_DOUT <= sensed(a_addr, word);
    end else if (a_men && a_ren) begin
      A_DOUT <= sensed(a_addr, memory[a_addr]);
    end
    a_wrote        <= a_men && a_wen;
    a_last_address <= a_addr;
    a_last_word    <= word;
  end

endmodule
