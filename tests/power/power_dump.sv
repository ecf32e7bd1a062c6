// ============================================================================
// power_dump.sv -- activity dump beside the bench for power runs
// ============================================================================

module power_dump;

  string dump_file;
  real   from_ns;
  real   to_ns;
  int    frame_starts = 0;
  event  frame_started;

  // Frame starts as the partitions capture them, to place the dump windows
  always @(posedge dbf_tb.clk)
    if (dbf_tb.dut.u_pair0.ctl_frame_start) begin
      $display("POWER_FRAME_START %0d %0.3f", frame_starts, $realtime);
      frame_starts++;
      -> frame_started;
    end

  // A second top beside the bench, so that the bench itself writes no file.
  // Only the window is dumped, and the run ends with it.
  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns)) begin
        $display("POWER_ERROR dump window not given");
        $finish;
      end
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, dbf_tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER_DUMP_END %0.3f", $realtime);
      $finish;
    end
  end

endmodule
