// ============================================================================
// tb_stream_in.sv -- sample input ordering and ready rules
// ============================================================================

`timescale 1ns/1ps

module tb_stream_in;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] s_axis_tdata = '0;
  logic [2:0]  s_axis_tid = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        run = 1'b0;
  logic        started = 1'b1;
  logic        bist_active = 1'b0;
  logic [3:0]  pair_enable_current = 4'hF;
  logic [3:0]  pair_enable_request = 4'hF;
  logic [1:0]  frame_index = 2'd3;
  logic        frame_advance = 1'b0;
  logic        frame_complete;
  logic [3:0]  frame_whole;
  logic        order_err_clear = 1'b0;
  logic        order_err;
  logic [3:0]  smp_valid;
  logic        smp_elem;
  logic [6:0]  smp_addr;
  logic [23:0] smp_data;
  logic [3:0]  sample_request;

  int          errors = 0;
  int          cycle = 0;
  int          last_first = -100;
  int          accepted = 0;
  logic [23:0] seen_data [$];
  logic [6:0]  seen_addr [$];

  always #4 clk = ~clk;

  dbf_stream_in dut (.*);

  logic        run_seen = 1'b0;

  always @(posedge clk) begin
    cycle    <= cycle + 1;
    run_seen <= run;
  end

  // --------------------------------------------------------------------------
  // Checks on every cycle
  // --------------------------------------------------------------------------

  // First samples of consecutive instants at least 8 cycles apart
  always @(posedge clk) begin
    if (rst_n && dut.accept && dut.position == 4'd0) begin
      if (cycle - last_first < 8) begin
        $display("ERROR %0d: instant started %0d cycles after the previous one", cycle, cycle - last_first);
        errors++;
      end
      last_first = cycle;
    end
    if (!rst_n && s_axis_tready) begin
      $display("ERROR %0d: tready high in reset", cycle);
      errors++;
    end
    // tready is a flop, so it follows RUN one cycle later
    if (rst_n && !run_seen && s_axis_tready) begin
      $display("ERROR %0d: tready high with RUN clear", cycle);
      errors++;
    end
  end

  always @(posedge clk) begin
    if (|smp_valid) begin
      accepted++;
      seen_data.push_back(smp_data);
      seen_addr.push_back(smp_addr);
      if (smp_valid != (4'b0001 << smp_data[23:22]) || smp_elem != smp_data[21]) begin
        $display("ERROR %0d: sample %h sent to pair mask %b element %0d", cycle, smp_data, smp_valid, smp_elem);
        errors++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Source
  // --------------------------------------------------------------------------

  // Data carries the tag in 23:21 and a sequence number below
  task automatic send(input logic [2:0] tag, input int number);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tid    = tag;
    s_axis_tdata  = {tag, 21'(number)};
    do begin
      @(posedge clk);
    end while (!s_axis_tready);
    #1;
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_instant(input int number);
    for (int tag = 0; tag < 8; tag++) begin
      send(3'(tag), number);
    end
  endtask

  task automatic advance();
    @(negedge clk);
    frame_advance = 1'b1;
    @(negedge clk);
    frame_advance = 1'b0;
    frame_index   = frame_index + 2'd1;
  endtask

  task automatic expect_stalled(input int cycles);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tid    = 3'd0;
    repeat (cycles) begin
      @(posedge clk);
      if (s_axis_tready) begin
        $display("ERROR %0d: sample accepted while the ring quarter is busy", cycle);
        errors++;
      end
    end
    #1;
    s_axis_tvalid = 1'b0;
  endtask

  function automatic void check_count(input int expected, input string step);
    if (accepted != expected) begin
      $display("ERROR: %s: %0d samples accepted, %0d expected", step, accepted, expected);
      errors++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // Frame 0 runs ahead of the first start and stalls when complete
    run = 1'b1;
    for (int i = 0; i < 32; i++) begin
      send_instant(i);
    end
    repeat (2) @(posedge clk);
    check_count(256, "frame 0");
    if (!frame_complete) begin
      $display("ERROR: frame 0 not complete after 32 instants");
      errors++;
    end
    expect_stalled(40);

    // Ring addresses of frame 0 are quarter 0, instants in order
    for (int i = 0; i < 256; i++) begin
      logic [6:0]  address;
      logic [23:0] data;
      address = seen_addr.pop_front();
      data    = seen_data.pop_front();
      if (address != i / 8 || data[20:0] != i / 8 || data[23:21] != i % 8) begin
        $display("ERROR: sample %0d written at %h", i, address);
        errors++;
      end
    end

    // Start 0, then frames 1 and 2 (ahead) fill, and frame 2 stalls
    advance();
    if (frame_complete !== 1'b1) begin
      $display("ERROR: frame 1 collection not ahead after start 0");
      errors++;
    end
    for (int i = 0; i < 32; i++) begin
      send_instant(100 + i);
    end
    expect_stalled(40);
    if (seen_addr[$] != {2'd1, 5'd31}) begin
      $display("ERROR: frame 1 ended at %h", seen_addr[$]);
      errors++;
    end
    advance();
    send_instant(200);
    if (seen_addr[$] != {2'd2, 5'd0}) begin
      $display("ERROR: frame 2 started at %h", seen_addr[$]);
      errors++;
    end

    // Wrong tag is discarded and flags ORDER_ERR, the expected tag stays
    repeat (2) @(posedge clk);
    accepted = 0;
    send(3'd0, 300);
    send(3'd1, 300);
    send(3'd3, 300);
    repeat (2) @(posedge clk);
    if (!order_err || accepted != 2) begin
      $display("ERROR: wrong tag accepted or not flagged");
      errors++;
    end
    for (int tag = 2; tag < 8; tag++) begin
      send(3'(tag), 300);
    end
    repeat (2) @(posedge clk);
    check_count(8, "instant after wrong tag");
    if (seen_addr[$] != {2'd2, 5'd1}) begin
      $display("ERROR: instant after wrong tag written at %h", seen_addr[$]);
      errors++;
    end
    @(negedge clk);
    order_err_clear = 1'b1;
    @(negedge clk);
    order_err_clear = 1'b0;

    // Disabled and pending pairs are discarded without an error
    pair_enable_request = 4'b1101;
    repeat (2) @(posedge clk);
    accepted = 0;
    send_instant(400);
    pair_enable_request = 4'b1111;
    pair_enable_current = 4'b0111;
    send_instant(401);
    repeat (2) @(posedge clk);
    check_count(6 + 6, "masked pairs");
    if (order_err) begin
      $display("ERROR: disabled element flagged as order error");
      errors++;
    end

    // One pair enabled: instants are paced at 8 cycles
    pair_enable_current = 4'b0001;
    pair_enable_request = 4'b0001;
    repeat (2) @(posedge clk);
    accepted = 0;
    for (int i = 0; i < 6; i++) begin
      send(3'd0, 500 + i);
      send(3'd1, 500 + i);
    end
    repeat (2) @(posedge clk);
    check_count(12, "single pair");

    // RUN clear drops tready and restarts the collection
    run = 1'b0;
    repeat (4) @(posedge clk);
    run = 1'b1;
    pair_enable_current = 4'hF;
    pair_enable_request = 4'hF;
    send_instant(600);
    if (seen_addr[$] != {frame_index + 2'd1, 5'd0}) begin
      $display("ERROR: collection after RUN did not restart at instant 0: %h", seen_addr[$]);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_stream_in");
    end else begin
      $display("FAIL tb_stream_in: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_stream_in: timeout");
    $finish;
  end

endmodule
