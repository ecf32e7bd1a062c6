// ============================================================================
// power_dump.sv -- activity dump of the bench for power estimates
// ============================================================================

module power_dump;

  string dump_file;
  real   from_ns;
  real   to_ns;

  // A second top beside the bench, so that the bench itself writes no file.
  // Only the workload's window is dumped, and the run ends with it.
  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      void'($value$plusargs("from_ns=%f", from_ns));
      void'($value$plusargs("to_ns=%f", to_ns));
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, dbf_tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $finish;
    end
  end

endmodule
