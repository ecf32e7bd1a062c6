// ============================================================================
// tb_frame_seq.sv -- frame start condition and per-frame settings
// ============================================================================

`timescale 1ns/1ps

module tb_frame_seq;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        run = 1'b0;
  logic [3:0]  pair_en = 4'b0111;
  logic [3:0]  beam_en = 4'hF;
  logic        swap_req = 1'b0;
  logic        bist_active = 1'b0;
  logic        bist_busy = 1'b0;
  logic        bist_start = 1'b0;
  logic        bist_allowed;
  logic        frame_complete = 1'b1;
  logic [3:0]  frame_whole = 4'hF;
  logic [3:0]  drain_busy = '0;
  logic        drain_active = 1'b0;
  logic [1:0]  engine_busy = '0;
  logic [1:0]  engine_hold_next;
  logic        frame_advance;
  logic        started;
  logic [1:0]  frame_index;
  logic        ctl_frame_start;
  logic [3:0]  ctl_enable;
  logic [3:0]  ctl_contrib;
  logic [1:0]  ctl_quarter;
  logic        ctl_plan;
  logic [3:0]  ctl_beam_en;
  logic        fill_begin;
  logic [1:0]  fill_buffer;
  logic [3:0]  fill_beam_en;
  logic [3:0]  fill_contrib;
  logic [1:0]  ifft_start;
  logic [1:0]  ifft_buffer;
  logic [3:0]  ifft_beam_en;
  logic [1:0]  engine_hold;
  logic        drain_push;
  logic [1:0]  drain_push_buffer;
  logic [3:0]  drain_push_beam_en;
  logic        swap_pending;
  logic        active_plan;
  logic        busy;
  logic [31:0] frames;
  logic [3:0]  sample_request = '0;
  logic [3:0]  reload_request = '0;
  logic [1:0]  fill_request = '0;
  logic [1:0]  drain_request = '0;
  logic [3:0]  pair_request;
  logic [1:0]  engine_request;

  int          errors = 0;
  int          cycle = 0;
  int          starts = 0;
  int          last_start = -1;
  int          pushes = 0;

  always #4 clk = ~clk;

  dbf_frame_seq dut (.*);

  task automatic fail(input string message);
    $display("ERROR %0d: %s", cycle, message);
    errors++;
  endtask

  // --------------------------------------------------------------------------
  // Checks on every cycle
  // --------------------------------------------------------------------------

  wire  [2:0]  phase = dut.phase;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (ctl_frame_start) begin
      if (phase != 3'd0) begin
        fail($sformatf("start in phase %0d", phase));
      end
      if (last_start >= 0 && cycle - last_start < 512) begin
        fail($sformatf("start %0d cycles after the previous one", cycle - last_start));
      end
      if (ctl_quarter != 2'(starts)) begin
        fail($sformatf("start %0d has quarter %0d", starts, ctl_quarter));
      end
      if (frames != 32'(starts + 1)) begin
        fail($sformatf("FRAMES %0d after start %0d", frames, starts));
      end
      last_start = cycle;
      starts++;
    end

    if (rst_n && last_start >= 0) begin
      if (fill_begin != (cycle - last_start == 7)) begin
        fail("fill_begin not at slot cycle 7");
      end
      if ((|ifft_start) && cycle - last_start != 1) begin
        fail("engine start not at slot cycle 1");
      end
    end

    // Beam sum writes land at phases 0 and 4, FFT_LAT after the holds
    if (rst_n && (engine_hold[0] != (phase == 3'd6) || engine_hold[1] != (phase == 3'd2))) begin
      fail("engine hold phase");
    end

    if (pair_request[3] && !bist_active) begin
      fail("disabled pair 3 clocked");
    end

    if (drain_push) begin
      if (drain_push_buffer != 2'(starts - 1 - 4)) begin
        fail($sformatf("drain push of buffer %0d at start %0d", drain_push_buffer, starts - 1));
      end
      pushes++;
    end
  end

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  task automatic wait_start(input int limit, output int waited);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!ctl_frame_start && waited < limit);
  endtask

  task automatic pulse_swap();
    @(negedge clk);
    swap_req = 1'b1;
    @(negedge clk);
    swap_req = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int waited;

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    if (!bist_allowed) begin
      fail("BIST not allowed on an idle core");
    end

    // First start within one phase period, no 512-cycle wait
    run = 1'b1;
    wait_start(20, waited);
    if (!ctl_frame_start || waited > 9) begin
      fail($sformatf("first start after %0d cycles", waited));
    end
    if (ctl_contrib != 4'd0 || ctl_enable != 4'b0111) begin
      fail("control of frame 0");
    end

    // Starts every 512 cycles while samples and buffers are ready
    for (int s = 1; s < 4; s++) begin
      wait_start(600, waited);
      if (waited != 512) begin
        fail($sformatf("start %0d came %0d cycles after the previous one", s, waited));
      end
      if (s == 2 && ctl_contrib != 4'd0) begin
        fail($sformatf("contrib of frame 0 is %b", ctl_contrib));
      end
    end

    // The quarter before frame 0 is never whole, so frame 0 contributes
    // nothing. Frame 1 has whole quarters 0 and 1, so pairs 0 to 2 contribute.
    if (ctl_contrib != 4'b0111 || ctl_beam_en != 4'hF) begin
      fail($sformatf("contrib of frame 1 is %b", ctl_contrib));
    end

    // Late samples delay the start to the next phase-0 cycle
    frame_complete = 1'b0;
    repeat (530) @(posedge clk);
    if (starts != 4) begin
      fail("start without a complete frame");
    end
    @(negedge clk);
    frame_complete = 1'b1;
    wait_start(20, waited);
    if (waited > 9 || !ctl_frame_start) begin
      fail($sformatf("start %0d cycles after the frame completed", waited));
    end
    if (ctl_contrib != 4'b0111) begin
      fail($sformatf("contrib of frame 2 is %b", ctl_contrib));
    end

    // A buffer still draining blocks the start; others do not
    drain_busy = 4'b0001 << (frame_index + 2'd1);
    wait_start(600, waited);
    if (waited != 512) begin
      fail("busy buffer of another frame blocked the start");
    end
    drain_busy = 4'b0001 << (frame_index - 2'd1);
    repeat (600) @(posedge clk);
    if (starts != 6) begin
      fail("start while the buffer to fill is still draining");
    end
    @(negedge clk);
    drain_busy = '0;
    wait_start(20, waited);
    if (waited > 9) begin
      fail("start late after the buffer drained");
    end

    // Swap request toggles the plan at the next start only
    pulse_swap();
    if (!swap_pending) begin
      fail("swap not pending");
    end
    wait_start(600, waited);
    if (swap_pending || active_plan != 1'b1) begin
      fail("swap not applied at the start");
    end
    wait_start(600, waited);
    if (ctl_plan != 1'b0) begin
      fail("plan reached the MAC too early");
    end
    wait_start(600, waited);
    if (ctl_plan != 1'b1) begin
      fail("plan did not reach the MAC two starts later");
    end

    // Pair change applies to the frame that starts next
    pair_en = 4'b0011;
    wait_start(600, waited);
    wait_start(600, waited);
    wait_start(600, waited);
    if (ctl_contrib != 4'b0011) begin
      fail($sformatf("contrib after pair change is %b", ctl_contrib));
    end

    // Stop: BUSY drops after the slot work, and BIST is allowed
    run = 1'b0;
    repeat (600) @(posedge clk);
    if (busy || !bist_allowed) begin
      fail("core still busy after RUN clear");
    end
    if (|pair_request || |engine_request) begin
      fail("root gates requested on a stopped core");
    end
    if (pushes != starts - 4) begin
      fail($sformatf("%0d drain pushes for %0d starts", pushes, starts));
    end

    // After RUN the frame count continues. Frame 0 contributes nothing and
    // frame 1 already has the pairs enabled for it.
    run = 1'b1;
    wait_start(20, waited);
    wait_start(600, waited);
    wait_start(600, waited);
    if (ctl_contrib != 4'd0) begin
      fail("frame 0 after RUN contributes");
    end
    wait_start(600, waited);
    if (ctl_contrib != 4'b0011) begin
      fail($sformatf("contrib of frame 1 after RUN is %b", ctl_contrib));
    end
    wait_start(600, waited);
    if (ctl_contrib != 4'b0011) begin
      fail("frame 2 after RUN does not contribute");
    end

    if (errors == 0) begin
      $display("PASS tb_frame_seq (%0d starts)", starts);
    end else begin
      $display("FAIL tb_frame_seq: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_frame_seq: timeout");
    $finish;
  end

endmodule
