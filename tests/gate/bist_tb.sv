// ============================================================================
// bist_tb.sv -- memory BIST of the dbf_top netlist, clean and faulty
// ============================================================================

`timescale 1ns/1ps

module bist_tb;

  import dbf_tb_pkg::*;

  `include "top_harness.svh"

  localparam int RUN_LIMIT = 20000;
  localparam int POLL      = 200;

  // ==========================================================================
  // One run through BIST_CTRL, polled on BIST_STATUS
  // ==========================================================================

  task automatic bist_run(output logic [31:0] status, output longint cycles);
    logic [1:0] response;
    longint     started;
    write_expect(ADDR_BIST_CTRL, 32'h1);
    started = cycle;
    do begin
      repeat (POLL)
        @(negedge clk);
      register_read(ADDR_BIST_STATUS, status, response);
    end while (status[0] !== 1'b0 && cycle < started + RUN_LIMIT && errors == 0);
    cycles = cycle - started;
    if (status[0] !== 1'b0)
      error($sformatf("BIST_STATUS %h, run not finished after %0d cycles", status, cycles));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    logic [31:0] status;
    logic [31:0] clean_status;
    logic [31:0] fault_status;
    logic [31:0] expected;
    longint      clean_cycles;
    longint      fault_cycles;
    string       macro_path;
    int          kind;
    int          address;
    int          bit_index;
    int          macro;

    if (!$value$plusargs("fault_instance=%s", macro_path) || !$value$plusargs("fault_kind=%d", kind) ||
        !$value$plusargs("fault_address=%d", address) || !$value$plusargs("fault_bit=%d", bit_index) ||
        !$value$plusargs("fault_macro=%d", macro))
      $fatal(1, "BIST FAIL fault plusargs missing");

    apply_reset(1'b1);
    repeat (8)
      @(negedge clk);
    wait_core_ready();
    read_expect(ADDR_ID, 32'hDBF1_0004, 32'hFFFF_FFFF);
    read_expect(ADDR_BIST_STATUS, 32'h0, 32'h01FF_00FF);

    // Clean run
    bist_run(clean_status, clean_cycles);
    if ((clean_status & 32'hF) !== 32'h2)
      error($sformatf("clean run: BIST_STATUS %h, expected DONE alone", clean_status));
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      error($sformatf("clean run: bist_done %b bist_fail %b", bist_done, bist_fail));
    $display("clean run: BIST_STATUS %h after %0d cycles, bist_done %b bist_fail %b", clean_status,
             clean_cycles, bist_done, bist_fail);

    // Run with one planted fault
    fault_kind      = kind;
    fault_instance  = macro_path;
    fault_address   = address;
    fault_bit       = bit_index;
    fault_aggressor = 0;
    expected = {7'b0, 9'(address), 8'b0, 4'(macro), 4'b0110};
    bist_run(fault_status, fault_cycles);
    fault_kind = FAULT_NONE;
    if ((fault_status & 32'h01FF_00FF) !== expected)
      error($sformatf("fault run: BIST_STATUS %h, expected %h (macro %0d, word %h)", fault_status, expected,
                      fault_status[7:4], fault_status[24:16]));
    if (bist_done !== 1'b1 || bist_fail !== 1'b1)
      error($sformatf("fault run: bist_done %b bist_fail %b", bist_done, bist_fail));
    $display("fault run: %s word %h bit %0d, BIST_STATUS %h after %0d cycles, macro %0d word %h",
             macro_path, 9'(address), bit_index, fault_status, fault_cycles, fault_status[7:4], fault_status[24:16]);

    if (errors == 0)
      $display("BIST PASS clean run %0d cycles DONE alone, fault run %0d cycles reports macro %0d word %h",
               clean_cycles, fault_cycles, macro, 9'(address));
    else
      $display("BIST FAIL %0d errors", errors);
    $finish;
  end

endmodule
