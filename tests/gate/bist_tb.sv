// ============================================================================
// bist_tb.sv -- memory BIST of the dbf_top netlist, clean or with one fault
// ============================================================================

`timescale 1ns/1ps

module bist_tb;

  import dbf_tb_pkg::*;
  import bist_watch_pkg::*;

  `include "top_harness.svh"
  `include "watchers.svh"

  localparam int RUN_LIMIT = 20000;
  localparam int POLL      = 200;

  // Kind codes of bist.sh. Kinds up to FAULT_SLOW_WRITE act in the macro
  // models, the complement write in the watcher of its macro.
  localparam int KIND_COMPLEMENT = 5;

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
  // Watcher results
  // ==========================================================================

  // Elements with a failing read, as a string of element numbers
  function automatic string failing_elements(int macro);
    string listed = "";
    for (int element = 0; element < ELEMENTS; element++)
      if (failures[macro][element] > 0)
        listed = {listed, $sformatf("%0d", element)};
    if (listed.len() == 0)
      listed = "none";
    return listed;
  endfunction

  function automatic string failure_counts(int macro);
    string listed = "";
    for (int element = 0; element < ELEMENTS; element++)
      listed = {listed, $sformatf(" %0d", failures[macro][element])};
    return listed;
  endfunction

  // Eight elements hold 18 operations per word
  task automatic check_operations();
    int shortfall = 0;
    if (watchers != MACROS)
      error($sformatf("%0d macro watchers, expected %0d", watchers, MACROS));
    for (int macro = 0; macro < MACROS; macro++)
      if (operations[macro] != 18 * words[macro]) begin
        shortfall++;
        error($sformatf("macro %0d (%s): %0d BIST operations, expected 18 x %0d", macro, macro_path[macro],
                        operations[macro], words[macro]));
      end
    if (shortfall == 0)
      $display("operations: 18 per word in all %0d macros (4608 per bank, 9216 per weight RAM)", MACROS);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    logic [31:0] status;
    logic [31:0] expected;
    longint      cycles;
    string       macro_path_name;
    string       kind_name;
    string       expected_elements;
    int          kind;
    int          address;
    int          bit_index;
    int          macro;
    int          expected_element;

    if (!$value$plusargs("fault_kind=%d", kind))
      $fatal(1, "BIST FAIL fault_kind plusarg missing");
    if (kind != FAULT_NONE &&
        (!$value$plusargs("fault_instance=%s", macro_path_name) || !$value$plusargs("fault_name=%s", kind_name) ||
         !$value$plusargs("fault_address=%d", address) || !$value$plusargs("fault_bit=%d", bit_index) ||
         !$value$plusargs("fault_macro=%d", macro) || !$value$plusargs("fault_element=%d", expected_element) ||
         !$value$plusargs("fault_elements=%s", expected_elements)))
      $fatal(1, "BIST FAIL fault plusargs missing");

    apply_reset(1'b1);
    repeat (8)
      @(negedge clk);
    wait_core_ready();
    read_expect(ADDR_ID, 32'hDBF1_0004, 32'hFFFF_FFFF);
    read_expect(ADDR_BIST_STATUS, 32'h0, 32'h01FF_00FF);

    // Fault planted before the start
    clear();
    if (kind == KIND_COMPLEMENT) begin
      complement_macro   = macro;
      complement_address = address;
      complement_bit     = bit_index;
    end else begin
      fault_kind      = kind;
      fault_instance  = macro_path_name;
      fault_address   = address;
      fault_bit       = bit_index;
      fault_aggressor = 0;
    end

    bist_run(status, cycles);
    fault_kind       = FAULT_NONE;
    complement_macro = -1;
    check_operations();

    // Clean run
    if (kind == FAULT_NONE) begin
      if ((status & 32'hF) !== 32'h2)
        error($sformatf("clean run: BIST_STATUS %h, expected DONE alone", status));
      if (bist_done !== 1'b1 || bist_fail !== 1'b0)
        error($sformatf("clean run: bist_done %b bist_fail %b", bist_done, bist_fail));
      for (int number = 0; number < MACROS; number++)
        if (failing_elements(number) != "none")
          error($sformatf("clean run: macro %0d has failing reads in elements %s", number,
                          failing_elements(number)));
      $display("clean run: BIST_STATUS %h after %0d cycles, bist_done %b bist_fail %b", status, cycles,
               bist_done, bist_fail);
      if (errors == 0)
        $display("BIST PASS clean run %0d cycles, DONE alone, no failing read in any macro", cycles);
      else
        $display("BIST FAIL %0d errors", errors);
      $finish;
    end

    // Run with the fault
    expected = {7'b0, 9'(address), 8'b0, 4'(macro), 4'b0110};
    $display("fault run: %s %s word %h bit %0d, BIST_STATUS %h after %0d cycles, macro %0d word %h",
             macro_path_name, kind_name, 9'(address), bit_index, status, cycles, status[7:4], status[24:16]);
    if (first_element[macro] < 0)
      $display("failing reads of macro %0d per element 0 to 7:%s", macro, failure_counts(macro));
    else
      $display("failing reads of macro %0d per element 0 to 7:%s, first in element %0d at word %h (operation %0d, port %s)",
               macro, failure_counts(macro), first_element[macro], 9'(first_address[macro]),
               first_operation[macro], first_port[macro]);
    if (kind == KIND_COMPLEMENT) begin
      $display("complement write held %0d times, first in element %0d (operation %0d)", complement_hits,
               (complement_first < 0) ? -1 : element_of(complement_first, words[macro]), complement_first);
      if (complement_hits == 0)
        error("fault run: the complement write condition never arose");
    end
    if ((status & 32'h01FF_00FF) !== expected)
      error($sformatf("fault run: BIST_STATUS %h, expected %h (macro %0d, word %h)", status, expected,
                      status[7:4], status[24:16]));
    if (bist_done !== 1'b1 || bist_fail !== 1'b1)
      error($sformatf("fault run: bist_done %b bist_fail %b", bist_done, bist_fail));
    for (int number = 0; number < MACROS; number++)
      if (number != macro && failing_elements(number) != "none")
        error($sformatf("fault run: macro %0d, not the planted one, has failing reads in elements %s", number,
                        failing_elements(number)));
    if (first_element[macro] < 0)
      error($sformatf("fault run: no failing read in macro %0d", macro));
    else if (first_address[macro] != address)
      error($sformatf("fault run: first failing read at word %h, expected %h", 9'(first_address[macro]),
                      9'(address)));
    else if (first_element[macro] != expected_element)
      error($sformatf("fault run: first failing read in element %0d, expected %0d", first_element[macro],
                      expected_element));
    if (failing_elements(macro) != expected_elements)
      error($sformatf("fault run: failing reads in elements %s, expected %s", failing_elements(macro),
                      expected_elements));

    if (errors == 0)
      $display("BIST PASS %s in macro %0d word %h reported as macro %0d word %h, found by element %0d, failing elements %s",
               kind_name, macro, 9'(address), status[7:4], status[24:16], first_element[macro],
               failing_elements(macro));
    else
      $display("BIST FAIL %0d errors", errors);
    $finish;
  end

endmodule
