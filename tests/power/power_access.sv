// ============================================================================
// power_access.sv -- SRAM access and pin toggle counts per macro port
// ============================================================================

// The enables of a port are one registered strobe, so their probabilities
// cannot be multiplied. Each clock edge is counted by the enable state at
// the edge instead, and only from_ns < time <= to_ns counts, as in the
// sign-off's own counter.
module power_access_group #(
  parameter string GROUP = "A",
  parameter int    ABITS = 8,
  parameter int    DBITS = 32
) (
  input logic             clk,
  input logic             men,
  input logic             wen,
  input logic             ren,
  input logic             extra,
  input logic [ABITS-1:0] addr,
  input logic [DBITS-1:0] din,
  input logic [DBITS-1:0] bm
);

  localparam int PINS  = 7;
  localparam int WIDTH = ABITS + 2 * DBITS + 4;

  real         from_ns = 0.0;
  real         to_ns   = 1.0e12;
  longint      clock_rises [8];
  longint      clock_falls [8];
  longint      pin_rises   [PINS][2];
  longint      pin_falls   [PINS][2];
  logic [WIDTH-1:0] last_sample;
  bit          sampled = 1'b0;
  string       path;

  initial begin
    path = $sformatf("%m");
    void'($value$plusargs("from_ns=%f", from_ns));
    void'($value$plusargs("to_ns=%f", to_ns));
    foreach (clock_rises[state]) begin
      clock_rises[state] = 0;
      clock_falls[state] = 0;
    end
    foreach (pin_rises[pin, level]) begin
      pin_rises[pin][level] = 0;
      pin_falls[pin][level] = 0;
    end
  end

  function automatic bit inside_window();
    return $realtime > from_ns && $realtime <= to_ns;
  endfunction

  // Clock edges by enable state
  always @(posedge clk)
    if (inside_window())
      clock_rises[{men, wen, ren}]++;

  always @(negedge clk)
    if (inside_window())
      clock_falls[{men, wen, ren}]++;

  // Pin toggles, sampled on both edges of the bench clock, by the MEN that follows
  function automatic int pin_of(int bit_index);
    if (bit_index < ABITS)                 return 0;
    if (bit_index < ABITS + DBITS)         return 1;
    if (bit_index < ABITS + 2 * DBITS)     return 2;
    return 3 + bit_index - ABITS - 2 * DBITS;
  endfunction

  task automatic sample_pins();
    logic [WIDTH-1:0] sample = {extra, ren, wen, men, bm, din, addr};
    if (sampled && inside_window())
      for (int index = 0; index < WIDTH; index++)
        if (sample[index] != last_sample[index]) begin
          if (sample[index])
            pin_rises[pin_of(index)][men]++;
          else
            pin_falls[pin_of(index)][men]++;
        end
    last_sample = sample;
    sampled     = 1'b1;
  endtask

  always @(posedge dbf_tb.clk) sample_pins();
  always @(negedge dbf_tb.clk) sample_pins();

  // Report
  function automatic string counts(longint values [8]);
    string text = "";
    foreach (values[state])
      text = {text, $sformatf(" %0d", values[state])};
    return text;
  endfunction

  task automatic report(string tag);
    string names [PINS] = '{"ADDR", "DIN", "BM", "MEN", "WEN", "REN",
                            GROUP == "A" || GROUP == "B" ? "DLY" : "EN"};
    $display("POWER_ACCESS %s %s %s CLK rise%s fall%s", tag, path, GROUP,
             counts(clock_rises), counts(clock_falls));
    foreach (names[pin])
      $display("POWER_ACCESS %s %s %s %s rise %0d %0d fall %0d %0d", tag, path, GROUP, names[pin],
               pin_rises[pin][1], pin_rises[pin][0], pin_falls[pin][1], pin_falls[pin][0]);
  endtask

  // Per-slot snapshots with +access_slots, the window's totals at the end
  always @(power_dump.frame_started)
    if ($test$plusargs("access_slots"))
      report($sformatf("slot %0d %0.3f", power_dump.frame_starts - 1, $realtime));

  final
    if ($test$plusargs("dump=") || $test$plusargs("access_slots"))
      report($sformatf("window %0.3f %0.3f", from_ns, to_ns));

endmodule

module power_access_2p (
  input logic A_CLK, A_MEN, A_WEN, A_REN, A_DLY, input logic [7:0] A_ADDR, input logic [31:0] A_DIN, A_BM,
  input logic A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input logic [7:0] A_BIST_ADDR, input logic [31:0] A_BIST_DIN, A_BIST_BM,
  input logic B_CLK, B_MEN, B_WEN, B_REN, B_DLY, input logic [7:0] B_ADDR, input logic [31:0] B_DIN, B_BM,
  input logic B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input logic [7:0] B_BIST_ADDR, input logic [31:0] B_BIST_DIN, B_BIST_BM
);
  power_access_group #("A", 8, 32) u_a (A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_ADDR, A_DIN, A_BM);
  power_access_group #("A_BIST", 8, 32) u_a_bist (A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
                                                  A_BIST_EN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
  power_access_group #("B", 8, 32) u_b (B_CLK, B_MEN, B_WEN, B_REN, B_DLY, B_ADDR, B_DIN, B_BM);
  power_access_group #("B_BIST", 8, 32) u_b_bist (B_BIST_CLK, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
                                                  B_BIST_EN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM);
endmodule

module power_access_1p (
  input logic A_CLK, A_MEN, A_WEN, A_REN, A_DLY, input logic [8:0] A_ADDR, input logic [63:0] A_DIN, A_BM,
  input logic A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input logic [8:0] A_BIST_ADDR, input logic [63:0] A_BIST_DIN, A_BIST_BM
);
  power_access_group #("A", 9, 64) u_a (A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_ADDR, A_DIN, A_BM);
  power_access_group #("A_BIST", 9, 64) u_a_bist (A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
                                                  A_BIST_EN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist power_access_2p u_power_access (.*);
bind RM_IHPSG13_1P_512x64_c2_bm_bist power_access_1p u_power_access (.*);
