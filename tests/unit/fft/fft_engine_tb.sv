// ============================================================================
// fft_engine_tb.sv -- self-checking testbench for dbf_fft_engine
// ============================================================================

`timescale 1ns / 1ps

module fft_engine_tb;

  import dbf_pkg::*;

  localparam int WORDS       = 256;
  localparam int READS       = 384;
  localparam int HOLD_CYCLES = 4096;
  localparam int CYCLE_LIMIT = 470;
  localparam int TIMEOUT     = 4000;
  localparam int CASE_WORDS  = 5;
  localparam int MAX_CASES   = 64;

  // ==========================================================================
  // Clock, reset and stimulus
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n;

  always #4.1665 clk = ~clk;

  logic        select;
  logic [1:0]  start;
  logic        hold;
  logic [7:0]  src_lo_base;
  logic [7:0]  src_hi_base;
  logic [7:0]  dst_base;

  logic [31:0] case_table [0:CASE_WORDS*MAX_CASES];
  logic [0:0]  hold_pattern [0:HOLD_CYCLES-1];
  logic [31:0] expected0 [0:WORDS-1];
  logic [31:0] expected1 [0:WORDS-1];

  // ==========================================================================
  // Engines
  // ==========================================================================

  logic [1:0]  engine_rd_en;
  logic [7:0]  engine_rd_addr [0:1];
  logic [1:0]  engine_wr_en;
  logic [7:0]  engine_wr_addr [0:1];
  logic [31:0] engine_wr_data0 [0:1];
  logic [31:0] engine_wr_data1 [0:1];
  logic [1:0]  engine_busy;
  logic [31:0] read_data0;
  logic [31:0] read_data1;

  dbf_fft_engine #(
    .INVERSE (1'b0)
  ) u_forward (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start[0]),
    .hold        (hold),
    .src_lo_base (src_lo_base),
    .src_hi_base (src_hi_base),
    .dst_base    (dst_base),
    .rd_en       (engine_rd_en[0]),
    .rd_addr     (engine_rd_addr[0]),
    .rd_data0    (read_data0),
    .rd_data1    (read_data1),
    .wr_en       (engine_wr_en[0]),
    .wr_addr     (engine_wr_addr[0]),
    .wr_data0    (engine_wr_data0[0]),
    .wr_data1    (engine_wr_data1[0]),
    .busy        (engine_busy[0])
  );

  dbf_fft_engine #(
    .INVERSE (1'b1)
  ) u_inverse (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start[1]),
    .hold        (hold),
    .src_lo_base (src_lo_base),
    .src_hi_base (src_hi_base),
    .dst_base    (dst_base),
    .rd_en       (engine_rd_en[1]),
    .rd_addr     (engine_rd_addr[1]),
    .rd_data0    (read_data0),
    .rd_data1    (read_data1),
    .wr_en       (engine_wr_en[1]),
    .wr_addr     (engine_wr_addr[1]),
    .wr_data0    (engine_wr_data0[1]),
    .wr_data1    (engine_wr_data1[1]),
    .busy        (engine_busy[1])
  );

  logic        rd_en;
  logic [7:0]  rd_addr;
  logic        wr_en;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data0;
  logic [31:0] wr_data1;
  logic        busy;

  assign rd_en    = engine_rd_en[select];
  assign rd_addr  = engine_rd_addr[select];
  assign wr_en    = engine_wr_en[select];
  assign wr_addr  = engine_wr_addr[select];
  assign wr_data0 = engine_wr_data0[select];
  assign wr_data1 = engine_wr_data1[select];
  assign busy     = engine_busy[select];

  // ==========================================================================
  // Banks with the wrapper read latency
  // ==========================================================================

  logic [31:0] memory0 [0:WORDS-1];
  logic [31:0] memory1 [0:WORDS-1];
  logic [31:0] macro_out0;
  logic [31:0] macro_out1;

  always @(posedge clk) begin
    if (rd_en) begin
      macro_out0 <= memory0[rd_addr];
      macro_out1 <= memory1[rd_addr];
    end
    read_data0 <= macro_out0;
    read_data1 <= macro_out1;
    if (wr_en) begin
      memory0[wr_addr] <= wr_data0;
      memory1[wr_addr] <= wr_data1;
    end
  end

  // ==========================================================================
  // Access sequence model
  // ==========================================================================

  function automatic int local_word(int stage, int butterfly, int upper);
    int half_span;
    int group;
    int offset;
    half_span = 32 >> stage;
    group     = butterfly / half_span;
    offset    = butterfly % half_span;
    return 2 * half_span * group + offset + upper * half_span;
  endfunction

  function automatic int read_address(int sequence_number);
    int stage;
    int butterfly;
    int upper;
    stage     = sequence_number / 64;
    butterfly = (sequence_number % 64) / 2;
    upper     = sequence_number % 2;
    if (stage == 0) begin
      return ((upper != 0 ? int'(src_hi_base) : int'(src_lo_base)) + butterfly) % WORDS;
    end
    return int'(dst_base) + local_word(stage, butterfly, upper);
  endfunction

  function automatic int write_address(int sequence_number);
    int stage;
    int butterfly;
    int upper;
    stage     = sequence_number / 64;
    butterfly = (sequence_number % 64) / 2;
    upper     = sequence_number % 2;
    return int'(dst_base) + local_word(stage, butterfly, upper);
  endfunction

  // ==========================================================================
  // Cycle monitor
  // ==========================================================================

  int   cycle;
  int   start_cycle;
  int   last_write_cycle;
  int   read_count;
  int   write_count;
  int   retries;
  int   outstanding;
  int   errors;
  bit   running;
  bit   finished;
  int   pending [0:WORDS-1];
  bit   scheduled [0:15];
  int   scheduled_address [0:15];

  assign hold = running && (cycle - start_cycle) < HOLD_CYCLES && hold_pattern[cycle - start_cycle] == 1'b1;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d (+%0d): %s", cycle, cycle - start_cycle, message);
    end
  endtask

  always @(posedge clk) begin
    int slot;
    int address;
    int sequence_number;

    cycle <= cycle + 1;

    if (start != 2'b00) begin
      start_cycle = cycle;
      running     = 1'b1;
    end

    if (rst_n) begin

      // Idle engine stays quiet
      if (engine_rd_en[!select] || engine_wr_en[!select] || engine_busy[!select]) begin
        fail("idle engine active");
      end

      // Busy window
      if (running && cycle > start_cycle && busy != !finished) begin
        fail($sformatf("busy is %0d", busy));
      end

      // Reads
      if (rd_en) begin
        if (!running || finished) begin
          fail("read outside a transform");
        end
        if (hold) begin
          fail("read in a hold cycle");
        end
        sequence_number = read_count;
        if (read_count % 2 == 1 && int'(rd_addr) == read_address(read_count - 1)) begin
          sequence_number = read_count - 1;
          retries++;
        end else if (read_count >= READS || int'(rd_addr) != read_address(read_count)) begin
          fail($sformatf("read %0d at %02x, expected %02x", read_count, rd_addr,
                         read_address(read_count)));
        end else begin
          read_count++;
        end
        if (pending[rd_addr] != 0) begin
          fail($sformatf("read of word %02x before its write", rd_addr));
        end
        address = write_address(sequence_number);
        slot = (cycle + FFT_LAT) % 16;
        scheduled[slot] = 1'b1;
        scheduled_address[slot] = address;
        pending[address]++;
        outstanding++;
      end

      // Writes
      slot = cycle % 16;
      if (wr_en) begin
        if (!scheduled[slot] || scheduled_address[slot] != int'(wr_addr)) begin
          fail($sformatf("write at %02x not FFT_LAT after its read", wr_addr));
        end else begin
          pending[wr_addr]--;
          outstanding--;
        end
        scheduled[slot] = 1'b0;
        write_count++;
        last_write_cycle = cycle;
        if (read_count == READS && outstanding == 0) begin
          finished = 1'b1;
        end
      end else if (scheduled[slot]) begin
        fail("missing write");
        scheduled[slot] = 1'b0;
      end

    end
  end

  // ==========================================================================
  // Case runner
  // ==========================================================================

  string directory;
  int    case_count;
  int    longest;

  task automatic run_case(int number);
    int base;
    int timeout;
    int mismatches;

    base = 1 + CASE_WORDS * number;
    $readmemh($sformatf("%s/case%0d_in0.hex", directory, number), memory0);
    $readmemh($sformatf("%s/case%0d_in1.hex", directory, number), memory1);
    $readmemh($sformatf("%s/case%0d_exp0.hex", directory, number), expected0);
    $readmemh($sformatf("%s/case%0d_exp1.hex", directory, number), expected1);
    $readmemh($sformatf("%s/case%0d_hold.hex", directory, number), hold_pattern);

    @(negedge clk);
    select      = case_table[base][0];
    src_lo_base = case_table[base+1][7:0];
    src_hi_base = case_table[base+2][7:0];
    dst_base    = case_table[base+3][7:0];

    @(negedge clk);
    read_count  = 0;
    write_count = 0;
    retries     = 0;
    outstanding = 0;
    finished    = 1'b0;
    for (int word = 0; word < WORDS; word++) begin
      pending[word] = 0;
    end
    start[select] = 1'b1;

    @(negedge clk);
    start = 2'b00;

    timeout = 0;
    while (!finished && timeout < TIMEOUT) begin
      @(negedge clk);
      timeout++;
    end
    repeat (4) @(negedge clk);
    running = 1'b0;

    if (!finished) begin
      fail("transform did not finish");
    end
    if (write_count != READS + retries) begin
      fail($sformatf("%0d writes for %0d reads", write_count, READS + retries));
    end

    mismatches = 0;
    for (int word = 0; word < WORDS; word++) begin
      if (memory0[word] !== expected0[word] || memory1[word] !== expected1[word]) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("word %02x is %08x %08x, expected %08x %08x", word,
                         memory0[word], memory1[word], expected0[word], expected1[word]));
        end
      end
    end

    if (case_table[base+4][0] == 1'b1) begin
      if (last_write_cycle - start_cycle > CYCLE_LIMIT) begin
        fail($sformatf("%0d cycles to the last write", last_write_cycle - start_cycle));
      end
      if (last_write_cycle - start_cycle > longest) begin
        longest = last_write_cycle - start_cycle;
      end
    end

    $display("case %2d: %s, %0d cycles to the last write, %0d retries, %0d mismatches",
             number, select ? "inverse" : "forward", last_write_cycle - start_cycle,
             retries, mismatches);
  endtask

  initial begin
    if (!$value$plusargs("fft_dir=%s", directory)) begin
      directory = "build/unit_fft";
    end
    $readmemh({directory, "/cases.hex"}, case_table);
    case_count = int'(case_table[0]);

    cycle       = 0;
    errors      = 0;
    longest     = 0;
    running     = 1'b0;
    finished    = 1'b0;
    select      = 1'b0;
    start       = 2'b00;
    src_lo_base = 8'd0;
    src_hi_base = 8'd0;
    dst_base    = 8'd0;
    for (int slot = 0; slot < 16; slot++) begin
      scheduled[slot] = 1'b0;
    end

    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int number = 0; number < case_count; number++) begin
      run_case(number);
    end

    if (errors == 0) begin
      $display("fft_engine_tb: PASS, %0d cases, longest periodic-hold transform %0d cycles",
               case_count, longest);
    end else begin
      $display("fft_engine_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
