// ============================================================================
// reset_tb.sv -- four-state reset of the dbf_top netlist
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

  `include "top_harness.svh"

  localparam int WATCH_CYCLES = 256;
  localparam int CONTROLS     = 9;

  // ==========================================================================
  // Control outputs and their idle values after reset
  // ==========================================================================

  wire [CONTROLS-1:0] control = {
    s_axis_tready, m_axis_tvalid,
    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
    bist_done, bist_fail
  };

  localparam logic [CONTROLS-1:0] IDLE = 9'b00_00010_00;

  string control_name [CONTROLS] = '{
    "bist_fail", "bist_done",
    "s_axil_rvalid", "s_axil_arready", "s_axil_bvalid", "s_axil_wready", "s_axil_awready",
    "m_axis_tvalid", "s_axis_tready"
  };

  // ==========================================================================
  // Watch from the release of both resets
  // ==========================================================================

  bit     watching = 1'b0;
  longint released = 0;
  longint first_unknown [CONTROLS];
  int     unknown_cycles [CONTROLS];

  initial
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index]  = -1;
      unknown_cycles[index] = 0;
    end

  always @(negedge clk)
    if (watching)
      for (int index = 0; index < CONTROLS; index++)
        if ($isunknown(control[index])) begin
          if (first_unknown[index] < 0)
            first_unknown[index] = cycle - released;
          unknown_cycles[index]++;
        end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    bit          assert_reset;
    int          unknown;
    int          data_unknown;
    string       listed;

    assert_reset = !$test$plusargs("no_reset");
    apply_reset(assert_reset);
    released = cycle;
    watching = 1'b1;

    // Short register traffic inside the window
    repeat (8)
      @(negedge clk);
    wait_core_ready();
    if (errors == 0) begin
      read_expect(ADDR_ID, 32'hDBF1_0004, 32'hFFFF_FFFF);
      read_expect(ADDR_STATUS, 32'h0, 32'h7F);
      read_expect(ADDR_BIST_STATUS, 32'h0, 32'h01FF_00FF);
      write_expect(ADDR_CTRL, 32'h0000_0A50);
      read_expect(ADDR_CTRL, 32'h0000_0A50, 32'h0000_0FF1);
    end

    while (cycle < released + WATCH_CYCLES)
      @(negedge clk);
    watching = 1'b0;

    // Results
    unknown = 0;
    listed = "";
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] > 0) begin
        unknown++;
        error($sformatf("%s unknown in %0d cycles, first %0d cycles after release", control_name[index],
                        unknown_cycles[index], first_unknown[index]));
      end else if (control[index] !== IDLE[index]) begin
        error($sformatf("%s is %b at the end, expected %b", control_name[index], control[index], IDLE[index]));
      end
    end
    data_unknown = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      data_unknown += $isunknown(m_axis_tdata[bit_index]);
    $display("data outputs with unknown bits at the end: m_axis_tdata %0d of 32, m_axis_tid %0d of 2, m_axis_tlast %0d, scan_out %0d of %0d",
             data_unknown, $isunknown(m_axis_tid[1]) + $isunknown(m_axis_tid[0]), $isunknown(m_axis_tlast),
             count_unknown(scan_out), $bits(scan_out));

    if (errors == 0)
      $display("RESET PASS %0d control outputs known for %0d cycles after release, idle values at the end, %0s",
               CONTROLS, WATCH_CYCLES, assert_reset ? "reset asserted for 16 cycles" : "reset never asserted");
    else
      $display("RESET FAIL %0d errors, %0d of %0d control outputs unknown after release%0s", errors, unknown,
               CONTROLS, assert_reset ? "" : " (reset never asserted)");
    $finish;
  end

  function automatic int count_unknown(logic [`TOP_SCAN_WIDTH-1:0] value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < `TOP_SCAN_WIDTH; bit_index++)
      count += $isunknown(value[bit_index]);
    return count;
  endfunction

endmodule
