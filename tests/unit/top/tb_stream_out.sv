// ============================================================================
// tb_stream_out.sv -- drain order, hold-cycle reads and backpressure
// ============================================================================

`timescale 1ns/1ps

module tb_stream_out;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic [2:0]  phase = '0;
  logic [1:0]  engine_hold_next;
  logic        drain_push = 1'b0;
  logic [1:0]  drain_push_buffer = '0;
  logic [3:0]  drain_push_beam_en = '0;
  logic [3:0]  drain_busy;
  logic        drain_active;
  logic [1:0]  drain_read;
  logic [7:0]  drain_addr;
  logic [1:0]  drain_bank_en;
  logic [1:0]  drain_request;
  logic [31:0] engine0_data0;
  logic [31:0] engine0_data1;
  logic [31:0] engine1_data0;
  logic [31:0] engine1_data1;
  logic [31:0] m_axis_tdata;
  logic [1:0]  m_axis_tid;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;

  int          errors = 0;
  int          cycle = 0;
  int          ready_percent = 100;
  int          received = 0;
  logic [34:0] expected [$];
  logic [34:0] stalled_entry;
  logic        stalled = 1'b0;

  // Bank model: word at address a of bank i of engine e reads as {e, i, a}
  logic [1:0]  read_pipe [2][2];
  logic [7:0]  address_pipe [2][2];

  always #4 clk = ~clk;

  // Engine holds at phases 6 and 2
  assign engine_hold_next = {phase == 3'd1, phase == 3'd5};

  dbf_stream_out dut (.*);

  task automatic fail(input string message);
    $display("ERROR %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic logic [31:0] bank_word(input int engine, input int bank, input logic [7:0] address);
    return {8'hB0, 4'(engine), 4'(bank), 8'h00, address};
  endfunction

  function automatic logic [5:0] bitrev6(input logic [5:0] value);
    logic [5:0] result;
    for (int b = 0; b < 6; b++) begin
      result[b] = value[5 - b];
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Banks and phase
  // --------------------------------------------------------------------------

  // Read data is valid SRAM_LAT cycles after the request and garbage otherwise
  always @(posedge clk) begin
    cycle <= cycle + 1;
    phase <= phase + 3'd1;
    for (int e = 0; e < 2; e++) begin
      read_pipe[e][1]    <= read_pipe[e][0];
      address_pipe[e][1] <= address_pipe[e][0];
      read_pipe[e][0]    <= drain_read[e] ? drain_bank_en : 2'b00;
      address_pipe[e][0] <= drain_addr;
    end
  end

  always @(negedge clk) begin
    engine0_data0 = read_pipe[0][1][0] ? bank_word(0, 0, address_pipe[0][1]) : $urandom;
    engine0_data1 = read_pipe[0][1][1] ? bank_word(0, 1, address_pipe[0][1]) : $urandom;
    engine1_data0 = read_pipe[1][1][0] ? bank_word(1, 0, address_pipe[1][1]) : $urandom;
    engine1_data1 = read_pipe[1][1][1] ? bank_word(1, 1, address_pipe[1][1]) : $urandom;
    m_axis_tready = ($urandom % 100) < ready_percent;
  end

  // --------------------------------------------------------------------------
  // Checks on every cycle
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    // Reads only in the engine hold cycles
    if (drain_read[0] && phase != 3'd6) begin
      fail("engine 0 read outside its hold cycle");
    end
    if (drain_read[1] && phase != 3'd2) begin
      fail("engine 1 read outside its hold cycle");
    end

    // A stalled beat keeps its value
    if (stalled && (!m_axis_tvalid || {m_axis_tlast, m_axis_tid, m_axis_tdata} != stalled_entry)) begin
      fail("stalled beat changed");
    end
    stalled       = m_axis_tvalid && !m_axis_tready;
    stalled_entry = {m_axis_tlast, m_axis_tid, m_axis_tdata};

    if (m_axis_tvalid && m_axis_tready) begin
      received++;
      if (expected.size() == 0) begin
        fail("unexpected beat");
      end else if ({m_axis_tlast, m_axis_tid, m_axis_tdata} != expected[0]) begin
        fail($sformatf("beat %h, expected %h", {m_axis_tlast, m_axis_tid, m_axis_tdata}, expected[0]));
        void'(expected.pop_front());
      end else begin
        void'(expected.pop_front());
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------

  task automatic push_frame(input logic [1:0] buffer, input logic [3:0] beams);
    while (drain_busy[buffer] || $countones(drain_busy) > 1) begin
      @(posedge clk);
    end
    for (int n = 32; n < 64; n++) begin
      for (int b = 0; b < 4; b++) begin
        if (beams[b]) begin
          expected.push_back({n == 63, 2'(b), bank_word(b / 2, b % 2, {buffer, bitrev6(6'(n))})});
        end
      end
    end
    @(negedge clk);
    drain_push         = 1'b1;
    drain_push_buffer  = buffer;
    drain_push_beam_en = beams;
    @(negedge clk);
    drain_push = 1'b0;
  endtask

  task automatic wait_empty(input int limit);
    int waited = 0;
    while ((expected.size() != 0 || drain_active) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d beats missing", expected.size()));
    end
  endtask

  logic [3:0]  patterns [9] = '{4'hF, 4'h1, 4'h2, 4'h8, 4'h5, 4'hA, 4'hC, 4'h3, 4'h6};
  int          full_rate_cycles;

  initial begin

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // Full rate: one frame of four beams in about 256 cycles
    full_rate_cycles = cycle;
    push_frame(2'd0, 4'hF);
    wait_empty(2000);
    full_rate_cycles = cycle - full_rate_cycles;
    if (full_rate_cycles > 280) begin
      fail($sformatf("four-beam frame took %0d cycles", full_rate_cycles));
    end

    // Every beam mask, two frames queued, random backpressure
    ready_percent = 40;
    for (int f = 0; f < 9; f++) begin
      push_frame(2'(f + 1), patterns[f]);
      repeat (100) @(posedge clk);
    end
    wait_empty(20000);

    // Long stall, then release
    ready_percent = 0;
    push_frame(2'd2, 4'hF);
    repeat (400) @(posedge clk);
    if (drain_busy != 4'b0100) begin
      fail("stalled frame released its buffer too early or too late");
    end
    ready_percent = 100;
    wait_empty(2000);
    if (drain_busy != 4'd0 || drain_active) begin
      fail("stream not idle after the last frame");
    end

    if (errors == 0) begin
      $display("PASS tb_stream_out (%0d beats, four-beam frame in %0d cycles)", received, full_rate_cycles);
    end else begin
      $display("FAIL tb_stream_out: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_stream_out: timeout");
    $finish;
  end

endmodule
