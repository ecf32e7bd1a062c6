// ============================================================================
// scan_tb.sv -- scan shift of a gate netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  localparam int  WIDTH       = `SCAN_WIDTH;
  localparam int  WINDOW      = 64;
  localparam int  MAX_SHIFTS  = 1000 + WINDOW + 1;
  localparam real PERIOD_NS   = 40.0;

  logic              scan_clk  = 1'b0;
  logic              scan_en   = 1'b1;
  logic              scan_mode = 1'b1;
  logic [WIDTH-1:0]  scan_in   = '0;
  wire  [WIDTH-1:0]  scan_out;

  // ==========================================================================
  // Design under test
  // ==========================================================================

`ifdef SCAN_TOP
  wire [31:0] m_axis_tdata;
  wire [1:0]  m_axis_tid;
  wire [1:0]  s_axil_bresp;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        s_axis_tready, m_axis_tlast, m_axis_tvalid;
  wire        s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;
  wire        bist_done, bist_fail;

  // Functional clocks stay low and both resets stay released
  dbf_top dut (
    .clk            (1'b0),
    .axil_clk       (1'b0),
    .rst_n          (1'b1),
    .axil_rst_n     (1'b1),
    .s_axis_tdata   (24'd0),
    .s_axis_tid     (3'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  (8'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );
`else
  wire        pb_valid;
  wire [39:0] pb_data;
  wire [2:0]  bist_fail;

  // The partition clock is the scan clock itself in shift
  dbf_pair dut (
    .clk             (scan_clk),
    .rst_n           (1'b1),
    .ctl_frame_start (1'b0),
    .ctl_enable      (1'b0),
    .ctl_contrib     (1'b0),
    .ctl_quarter     (2'd0),
    .ctl_plan        (1'b0),
    .ctl_beam_en     (4'd0),
    .smp_valid       (1'b0),
    .smp_elem        (1'b0),
    .smp_addr        (7'd0),
    .smp_data        (24'd0),
    .pb_valid        (pb_valid),
    .pb_data         (pb_data),
    .wl_valid        (1'b0),
    .wl_addr         (9'd0),
    .wl_data         (64'd0),
    .bist_en         (1'b0),
    .bist_req        (1'b0),
    .bist_group      (1'b0),
    .bist_port       (1'b0),
    .bist_we         (1'b0),
    .bist_addr       (9'd0),
    .bist_pattern    (2'd0),
    .bist_fail       (bist_fail),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // ==========================================================================
  // Chain lengths from the netlist
  // ==========================================================================

  int length [WIDTH];
  bit invert [WIDTH];

  task automatic read_chains();
    string path;
    int    file;
    int    index;
    int    flops;
    int    inverting;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN FAIL no +chains file given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN FAIL cannot open %s", path);
    for (int chain = 0; chain < WIDTH; chain++)
      length[chain] = 0;
    while ($fscanf(file, "chain %d %d %d\n", index, flops, inverting) == 3) begin
      if (index < 0 || index >= WIDTH)
        $fatal(1, "SCAN FAIL chain %0d outside scan_in[%0d:0]", index, WIDTH - 1);
      length[index] = flops;
      invert[index] = inverting[0];
    end
    $fclose(file);
    for (int chain = 0; chain < WIDTH; chain++)
      if (length[chain] < 1 || length[chain] > 1000)
        $fatal(1, "SCAN FAIL chain %0d has length %0d", chain, length[chain]);
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // 0011 repeated, with a run of three ones at a place that differs between
  // neighbouring chains, so that a swapped or shortened chain cannot match
  function automatic logic pattern(int chain, int position);
    int marker;
    marker = 32 + 3 * (chain % 8);
    if (position >= WINDOW)
      return 1'b0;
    if (position >= marker && position < marker + 3)
      return 1'b1;
    return (position % 4) >= 2;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic [MAX_SHIFTS:0] seen [WIDTH];

  initial begin : run
    int longest;
    int shortest;
    int shifts;
    int failed;
    int hits;
    int found;
    bit same;

    read_chains();
    longest  = 0;
    shortest = 1000;
    for (int chain = 0; chain < WIDTH; chain++) begin
      longest  = (length[chain] > longest)  ? length[chain] : longest;
      shortest = (length[chain] < shortest) ? length[chain] : shortest;
    end
    shifts = longest + WINDOW;

    // scan_out is read and scan_in driven at the falling edge, so seen holds
    // the output after as many rising edges as its index
    #(PERIOD_NS);
    for (int step = 0; step <= shifts; step++) begin
      for (int chain = 0; chain < WIDTH; chain++) begin
        seen[chain][step] = scan_out[chain];
        scan_in[chain]    = pattern(chain, step);
      end
      #(PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end

    // Every delay at which the window comes back
    failed = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      hits = 0;
      found   = -1;
      for (int delay = 1; delay + WINDOW <= shifts + 1; delay++) begin
        same = 1'b1;
        for (int position = 0; position < WINDOW && same; position++)
          if (seen[chain][position + delay] !== (pattern(chain, position) ^ invert[chain]))
            same = 1'b0;
        if (same) begin
          hits++;
          found = delay;
        end
      end
      if (hits == 1 && found == length[chain]) begin
        $display("chain %0d: %0d flops, pattern back after %0d shifts", chain, length[chain], found);
      end else begin
        failed++;
        if (hits == 0)
          $display("chain %0d: %0d flops, ERROR pattern never seen on scan_out[%0d]", chain, length[chain], chain);
        else
          $display("chain %0d: %0d flops, ERROR pattern back after %0d shifts (%0d matching delays)",
                   chain, length[chain], found, hits);
      end
    end

    if (failed == 0)
      $display("SCAN PASS %0d chains, %0d to %0d flops, %0d shifts at %0.0f ns", WIDTH, shortest, longest,
               shifts, PERIOD_NS);
    else
      $display("SCAN FAIL %0d of %0d chains", failed, WIDTH);
    $finish;
  end

endmodule
