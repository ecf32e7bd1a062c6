// ============================================================================
// watch_tb.sv -- complement write fault of the BIST watcher on one bank
// ============================================================================

`timescale 1ns/1ps

module watch_pair (
  input  logic        clk,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  RM_IHPSG13_2P_256x32_c2_bm_bist \u_bank1/u_macro (
    .A_CLK       (1'b0),
    .A_MEN       (1'b0),
    .A_WEN       (1'b0),
    .A_REN       (1'b0),
    .A_ADDR      (8'd0),
    .A_DIN       (32'd0),
    .A_DLY       (1'b0),
    .A_DOUT      (dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (1'b1),
    .A_BIST_MEN  (1'b1),
    .A_BIST_WEN  (wen),
    .A_BIST_REN  (ren),
    .A_BIST_ADDR (addr),
    .A_BIST_DIN  (din),
    .A_BIST_BM   ('1),
    .B_CLK       (1'b0),
    .B_MEN       (1'b0),
    .B_WEN       (1'b0),
    .B_REN       (1'b0),
    .B_ADDR      (8'd0),
    .B_DIN       (32'd0),
    .B_DLY       (1'b0),
    .B_DOUT      (),
    .B_BM        (32'd0),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (1'b1),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule

module watch_top (
  input  logic        clk,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  watch_pair u_pair2 (
    .clk  (clk),
    .wen  (wen),
    .ren  (ren),
    .addr (addr),
    .din  (din),
    .dout (dout)
  );

endmodule

module watch_tb;

  import bist_watch_pkg::*;

  localparam int VICTIM     = 8'hC4;
  localparam int COMPLEMENT = 8'h3B;
  localparam int NEIGHBOUR  = 8'h3C;
  localparam int BIT_INDEX  = 9;

  logic        clk  = 1'b0;
  logic        wen  = 1'b0;
  logic        ren  = 1'b0;
  logic [7:0]  addr = '0;
  logic [31:0] din  = '0;
  wire  [31:0] dout;

  always #5 clk = ~clk;

  // ==========================================================================
  // Bank on its BIST port, at its place in the top netlist
  // ==========================================================================

  watch_top dut (
    .clk  (clk),
    .wen  (wen),
    .ren  (ren),
    .addr (addr),
    .din  (din),
    .dout (dout)
  );

  `include "watchers.svh"

  // ==========================================================================
  // Accesses
  // ==========================================================================

  task automatic access(bit write, bit read, int address, bit value);
    @(negedge clk);
    wen  = write;
    ren  = read;
    addr = 8'(address);
    din  = '0;
    din[BIT_INDEX] = value;
  endtask

  task automatic sequence_through(int other);
    access(1'b1, 1'b0, VICTIM, 1'b1);
    access(1'b1, 1'b0, other, 1'b1);
    access(1'b1, 1'b0, VICTIM, 1'b0);
    access(1'b0, 1'b1, VICTIM, 1'b0);
    access(1'b0, 1'b0, 0, 1'b0);
    access(1'b0, 1'b0, 0, 1'b0);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int errors = 0;

  initial begin : run
    logic stored;

    clear();
    complement_macro   = 7;
    complement_address = VICTIM;
    complement_bit     = BIT_INDEX;

    // Write to the victim right after its complement, then read back
    sequence_through(COMPLEMENT);
    stored = dut.u_pair2.\u_bank1/u_macro .memory[VICTIM][BIT_INDEX];
    $display("after the complement step: %0d writes held, cell %b, failing reads %0d", complement_hits, stored,
             failures[7][0]);
    if (complement_hits != 1 || stored !== 1'b1 || failures[7][0] != 1 || first_address[7] != VICTIM) begin
      errors++;
      $display("ERROR the held write did not keep the cell at 1 or its read was not counted");
    end

    // Same writes with an ordinary neighbour in between
    clear();
    sequence_through(NEIGHBOUR);
    stored = dut.u_pair2.\u_bank1/u_macro .memory[VICTIM][BIT_INDEX];
    $display("after a plain step: %0d writes held, cell %b, failing reads %0d", complement_hits, stored,
             failures[7][0]);
    if (complement_hits != 0 || stored !== 1'b0 || failures[7][0] != 0) begin
      errors++;
      $display("ERROR a write without the complement step was held");
    end

    if (errors == 0)
      $display("WATCH PASS complement write held once and read back, plain write taken");
    else
      $display("WATCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
