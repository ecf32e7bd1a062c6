// ============================================================================
// bist_tb.sv -- BIST controller driving top and partition collars
// ============================================================================

`timescale 1ns / 1ps

module bist_tb;

  import dbf_pkg::*;

  // ==========================================================================
  // Clock, reset and controller
  // ==========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  logic        start = 1'b0;
  logic        active;
  logic        busy;
  logic        done;
  logic        fail;
  logic [3:0]  fail_macro;
  logic [8:0]  fail_addr;
  logic        bist_en;
  logic        bist_req;
  logic        bist_group;
  logic        bist_port;
  logic        bist_we;
  logic [8:0]  bist_addr;
  logic [1:0]  bist_pattern;
  logic [11:0] pair_fail;
  logic [3:0]  top_fail;

  dbf_bist_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .active       (active),
    .busy         (busy),
    .done         (done),
    .fail         (fail),
    .fail_macro   (fail_macro),
    .fail_addr    (fail_addr),
    .bist_en      (bist_en),
    .bist_req     (bist_req),
    .bist_group   (bist_group),
    .bist_port    (bist_port),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .pair_fail    (pair_fail),
    .top_fail     (top_fail)
  );

  // ==========================================================================
  // Fault controls and pin taps, indexed by macro number
  // ==========================================================================

  logic       stuck_on    [16];
  logic [8:0] stuck_word  [16];
  logic [5:0] stuck_bit   [16];
  logic       stuck_value [16];
  logic       slow_on     [16];
  logic       slow_port   [16];
  logic [8:0] slow_word   [16];

  logic [15:0] pin_bist_en;
  logic [15:0] pin_access;
  logic [15:0] pin_read_a;
  logic [15:0] pin_write_a;
  logic [15:0] pin_read_b;
  logic [15:0] pin_write_b;

  // Functional ports keep reading, so the guard must hold their MEN low
  logic functional_men = 1'b1;

  // ==========================================================================
  // Top beam banks, macros 12 to 15
  // ==========================================================================

  for (genvar bank = 0; bank < 4; bank++) begin : gen_top
    localparam int M = 12 + bank;

    logic        collar_fail;
    logic        a_men;
    logic        b_men;
    logic        macro_bist_en;
    logic        a_bist_men;
    logic        a_bist_wen;
    logic        a_bist_ren;
    logic [7:0]  a_bist_addr;
    logic [31:0] a_bist_din;
    logic        b_bist_men;
    logic        b_bist_wen;
    logic        b_bist_ren;
    logic [7:0]  b_bist_addr;
    logic [31:0] b_bist_din;
    logic [31:0] a_rdata;
    logic [31:0] b_rdata;

    dbf_bist_collar_2p u_collar (
      .clk           (clk),
      .rst_n         (rst_n),
      .bist_en       (bist_en),
      .bist_req      (bist_req),
      .bist_sel      (bist_group == 1'b0),
      .bist_port     (bist_port),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr[7:0]),
      .bist_pattern  (bist_pattern),
      .fail          (collar_fail),
      .a_men_in      (functional_men),
      .b_men_in      (functional_men),
      .a_men_out     (a_men),
      .b_men_out     (b_men),
      .macro_bist_en (macro_bist_en),
      .a_bist_men    (a_bist_men),
      .a_bist_wen    (a_bist_wen),
      .a_bist_ren    (a_bist_ren),
      .a_bist_addr   (a_bist_addr),
      .a_bist_din    (a_bist_din),
      .b_bist_men    (b_bist_men),
      .b_bist_wen    (b_bist_wen),
      .b_bist_ren    (b_bist_ren),
      .b_bist_addr   (b_bist_addr),
      .b_bist_din    (b_bist_din),
      .a_rdata       (a_rdata),
      .b_rdata       (b_rdata)
    );

    dbf_sram_2p u_sram (
      .clk         (clk),
      .a_men       (a_men),
      .a_wen       (1'b0),
      .a_ren       (1'b1),
      .a_addr      (8'd0),
      .a_din       (32'd0),
      .a_rdata     (a_rdata),
      .b_men       (b_men),
      .b_wen       (1'b0),
      .b_ren       (1'b1),
      .b_addr      (8'd0),
      .b_din       (32'd0),
      .b_rdata     (b_rdata),
      .bist_en     (macro_bist_en),
      .a_bist_men  (a_bist_men),
      .a_bist_wen  (a_bist_wen),
      .a_bist_ren  (a_bist_ren),
      .a_bist_addr (a_bist_addr),
      .a_bist_din  (a_bist_din),
      .b_bist_men  (b_bist_men),
      .b_bist_wen  (b_bist_wen),
      .b_bist_ren  (b_bist_ren),
      .b_bist_addr (b_bist_addr),
      .b_bist_din  (b_bist_din)
    );

    assign top_fail[bank]   = collar_fail;
    assign pin_bist_en[M]   = macro_bist_en;
    assign pin_access[M]    = a_men | b_men | a_bist_men | b_bist_men;
    assign pin_read_a[M]    = a_bist_men & a_bist_ren;
    assign pin_write_a[M]   = a_bist_men & a_bist_wen;
    assign pin_read_b[M]    = b_bist_men & b_bist_ren;
    assign pin_write_b[M]   = b_bist_men & b_bist_wen;

    // Stuck bit, rewritten after every edge
    always @(negedge clk) begin
      if (stuck_on[M]) begin
        u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_word[M][7:0]][stuck_bit[M][4:0]] = stuck_value[M];
      end
    end

    // Slow write driver: a write right after an opposite write on the same
    // port leaves the word unchanged
    logic        slow_write;
    logic [7:0]  slow_address;
    logic [31:0] slow_data;
    logic        previous_write;
    logic [31:0] previous_data;
    logic        slow_undo = 1'b0;
    logic [31:0] saved_word;

    assign slow_write   = slow_port[M] ? (b_bist_men & b_bist_wen) : (a_bist_men & a_bist_wen);
    assign slow_address = slow_port[M] ? b_bist_addr : a_bist_addr;
    assign slow_data    = slow_port[M] ? b_bist_din : a_bist_din;

    always @(posedge clk) begin
      previous_write <= slow_write;
      previous_data  <= slow_data;
      slow_undo      <= slow_on[M] & slow_write & previous_write & (slow_data != previous_data) & (slow_address == slow_word[M][7:0]);
      saved_word     <= u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[slow_address];
    end

    always @(negedge clk) begin
      if (slow_undo) begin
        u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[slow_word[M][7:0]] = saved_word;
      end
    end
  end

  // ==========================================================================
  // Partition stand-in, macros 0 to 2 behind one flop each way
  // ==========================================================================

  logic       pair_en;
  logic       pair_req;
  logic       pair_group;
  logic       pair_port;
  logic       pair_we;
  logic [8:0] pair_addr;
  logic [1:0] pair_pattern;
  logic [2:0] pair_collar_fail;
  logic [2:0] pair_fail_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_en       <= 1'b0;
      pair_req      <= 1'b0;
      pair_fail_out <= 3'd0;
    end else begin
      pair_en       <= bist_en;
      pair_req      <= bist_req;
      pair_fail_out <= pair_collar_fail;
    end
  end

  always_ff @(posedge clk) begin
    pair_group   <= bist_group;
    pair_port    <= bist_port;
    pair_we      <= bist_we;
    pair_addr    <= bist_addr;
    pair_pattern <= bist_pattern;
  end

  assign pair_fail = {9'd0, pair_fail_out};

  for (genvar bank = 0; bank < 2; bank++) begin : gen_pair_bank
    localparam int M = bank;

    logic        a_men;
    logic        b_men;
    logic        macro_bist_en;
    logic        a_bist_men;
    logic        a_bist_wen;
    logic        a_bist_ren;
    logic [7:0]  a_bist_addr;
    logic [31:0] a_bist_din;
    logic        b_bist_men;
    logic        b_bist_wen;
    logic        b_bist_ren;
    logic [7:0]  b_bist_addr;
    logic [31:0] b_bist_din;
    logic [31:0] a_rdata;
    logic [31:0] b_rdata;

    dbf_bist_collar_2p u_collar (
      .clk           (clk),
      .rst_n         (rst_n),
      .bist_en       (pair_en),
      .bist_req      (pair_req),
      .bist_sel      (pair_group == 1'b0),
      .bist_port     (pair_port),
      .bist_we       (pair_we),
      .bist_addr     (pair_addr[7:0]),
      .bist_pattern  (pair_pattern),
      .fail          (pair_collar_fail[bank]),
      .a_men_in      (functional_men),
      .b_men_in      (functional_men),
      .a_men_out     (a_men),
      .b_men_out     (b_men),
      .macro_bist_en (macro_bist_en),
      .a_bist_men    (a_bist_men),
      .a_bist_wen    (a_bist_wen),
      .a_bist_ren    (a_bist_ren),
      .a_bist_addr   (a_bist_addr),
      .a_bist_din    (a_bist_din),
      .b_bist_men    (b_bist_men),
      .b_bist_wen    (b_bist_wen),
      .b_bist_ren    (b_bist_ren),
      .b_bist_addr   (b_bist_addr),
      .b_bist_din    (b_bist_din),
      .a_rdata       (a_rdata),
      .b_rdata       (b_rdata)
    );

    dbf_sram_2p u_sram (
      .clk         (clk),
      .a_men       (a_men),
      .a_wen       (1'b0),
      .a_ren       (1'b1),
      .a_addr      (8'd0),
      .a_din       (32'd0),
      .a_rdata     (a_rdata),
      .b_men       (b_men),
      .b_wen       (1'b0),
      .b_ren       (1'b1),
      .b_addr      (8'd0),
      .b_din       (32'd0),
      .b_rdata     (b_rdata),
      .bist_en     (macro_bist_en),
      .a_bist_men  (a_bist_men),
      .a_bist_wen  (a_bist_wen),
      .a_bist_ren  (a_bist_ren),
      .a_bist_addr (a_bist_addr),
      .a_bist_din  (a_bist_din),
      .b_bist_men  (b_bist_men),
      .b_bist_wen  (b_bist_wen),
      .b_bist_ren  (b_bist_ren),
      .b_bist_addr (b_bist_addr),
      .b_bist_din  (b_bist_din)
    );

    assign pin_bist_en[M] = macro_bist_en;
    assign pin_access[M]  = a_men | b_men | a_bist_men | b_bist_men;
    assign pin_read_a[M]  = a_bist_men & a_bist_ren;
    assign pin_write_a[M] = a_bist_men & a_bist_wen;
    assign pin_read_b[M]  = b_bist_men & b_bist_ren;
    assign pin_write_b[M] = b_bist_men & b_bist_wen;

    always @(negedge clk) begin
      if (stuck_on[M]) begin
        u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_word[M][7:0]][stuck_bit[M][4:0]] = stuck_value[M];
      end
    end

    logic        slow_write;
    logic [7:0]  slow_address;
    logic [31:0] slow_data;
    logic        previous_write;
    logic [31:0] previous_data;
    logic        slow_undo = 1'b0;
    logic [31:0] saved_word;

    assign slow_write   = slow_port[M] ? (b_bist_men & b_bist_wen) : (a_bist_men & a_bist_wen);
    assign slow_address = slow_port[M] ? b_bist_addr : a_bist_addr;
    assign slow_data    = slow_port[M] ? b_bist_din : a_bist_din;

    always @(posedge clk) begin
      previous_write <= slow_write;
      previous_data  <= slow_data;
      slow_undo      <= slow_on[M] & slow_write & previous_write & (slow_data != previous_data) & (slow_address == slow_word[M][7:0]);
      saved_word     <= u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[slow_address];
    end

    always @(negedge clk) begin
      if (slow_undo) begin
        u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[slow_word[M][7:0]] = saved_word;
      end
    end
  end

  // Weight RAM, macro 2
  logic        wram_men;
  logic        wram_bist_en;
  logic        wram_bist_men;
  logic        wram_bist_wen;
  logic        wram_bist_ren;
  logic [8:0]  wram_bist_addr;
  logic [63:0] wram_bist_din;
  logic [63:0] wram_rdata;

  dbf_bist_collar_1p u_wram_collar (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_en       (pair_en),
    .bist_req      (pair_req),
    .bist_sel      (pair_group == 1'b1),
    .bist_port     (pair_port),
    .bist_we       (pair_we),
    .bist_addr     (pair_addr),
    .bist_pattern  (pair_pattern),
    .fail          (pair_collar_fail[2]),
    .men_in        (functional_men),
    .men_out       (wram_men),
    .macro_bist_en (wram_bist_en),
    .a_bist_men    (wram_bist_men),
    .a_bist_wen    (wram_bist_wen),
    .a_bist_ren    (wram_bist_ren),
    .a_bist_addr   (wram_bist_addr),
    .a_bist_din    (wram_bist_din),
    .rdata         (wram_rdata)
  );

  dbf_sram_1p u_wram (
    .clk       (clk),
    .men       (wram_men),
    .wen       (1'b0),
    .ren       (1'b1),
    .addr      (9'd0),
    .din       (64'd0),
    .rdata     (wram_rdata),
    .bist_en   (wram_bist_en),
    .bist_men  (wram_bist_men),
    .bist_wen  (wram_bist_wen),
    .bist_ren  (wram_bist_ren),
    .bist_addr (wram_bist_addr),
    .bist_din  (wram_bist_din)
  );

  assign pin_bist_en[2] = wram_bist_en;
  assign pin_access[2]  = wram_men | wram_bist_men;
  assign pin_read_a[2]  = wram_bist_men & wram_bist_ren;
  assign pin_write_a[2] = wram_bist_men & wram_bist_wen;
  assign pin_read_b[2]  = 1'b0;
  assign pin_write_b[2] = 1'b0;

  always @(negedge clk) begin
    if (stuck_on[2]) begin
      u_wram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_word[2]][stuck_bit[2]] = stuck_value[2];
    end
  end

  // Macros of the other partitions are absent
  assign pin_bist_en[11:3] = 9'd0;
  assign pin_access[11:3]  = 9'd0;
  assign pin_read_a[11:3]  = 9'd0;
  assign pin_write_a[11:3] = 9'd0;
  assign pin_read_b[11:3]  = 9'd0;
  assign pin_write_b[11:3] = 9'd0;

  // ==========================================================================
  // Checkers
  // ==========================================================================

  int errors = 0;
  int cycle  = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // No access on either side of a BIST_EN change at the macro pins
  logic [15:0] previous_bist_en = 16'd0;
  logic [15:0] previous_access  = 16'd0;

  always @(posedge clk) begin
    previous_bist_en <= pin_bist_en;
    previous_access  <= pin_access;
    if (rst_n) begin
      for (int m = 0; m < 16; m++) begin
        if ((pin_bist_en[m] != previous_bist_en[m]) && (pin_access[m] || previous_access[m])) begin
          $display("ERROR cycle %0d: macro %0d accessed next to a BIST_EN change", cycle, m);
          errors++;
        end
      end
    end
  end

  // Operation counts at the pins
  int read_a_count  [16];
  int write_a_count [16];
  int read_b_count  [16];
  int write_b_count [16];

  always @(posedge clk) begin
    for (int m = 0; m < 16; m++) begin
      read_a_count[m]  <= read_a_count[m] + int'(pin_read_a[m]);
      write_a_count[m] <= write_a_count[m] + int'(pin_write_a[m]);
      read_b_count[m]  <= read_b_count[m] + int'(pin_read_b[m]);
      write_b_count[m] <= write_b_count[m] + int'(pin_write_b[m]);
    end
  end

  // Address complement order of the last element on the bus
  int         complement_step  = 0;
  logic       complement_group = 1'b0;
  logic [8:0] previous_word    = 9'd0;

  always @(posedge clk) begin
    if (start || !rst_n) begin
      complement_step  <= 0;
      complement_group <= 1'b0;
    end else if (bist_req && bist_pattern[1]) begin
      int step;
      int words;
      int index;
      int pair_index;
      int expected;
      bit boundary;
      step = (bist_group == complement_group) ? complement_step : 0;
      words = bist_group ? 512 : 256;
      // element 6 takes six requests a word, element 7 two
      if (step < 6 * words) begin
        index = step / 6;
        boundary = (step % 6 == 0);
      end else begin
        index = (step - 6 * words) / 2;
        boundary = ((step - 6 * words) % 2 == 0);
      end
      pair_index = index / 2;
      expected = (index % 2 == 1) ? (words - 1 - pair_index) : pair_index;
      if (int'(bist_addr) != expected) begin
        $display("ERROR cycle %0d: complement step %0d at address %0d, expected %0d", cycle, step, bist_addr, expected);
        errors++;
      end
      if (boundary && (step != 0) && (bist_addr[8:2] == previous_word[8:2])) begin
        $display("ERROR cycle %0d: row unchanged at address %0d", cycle, bist_addr);
        errors++;
      end
      previous_word    <= bist_addr;
      complement_step  <= step + 1;
      complement_group <= bist_group;
    end
  end

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  int start_cycle;
  int done_cycle;
  int fail_cycle;
  int first_request_cycle;
  logic previous_fail = 1'b0;

  always @(posedge clk) begin
    previous_fail <= fail;
    if (fail && !previous_fail && (fail_cycle < 0)) begin
      fail_cycle <= cycle;
    end
    if (bist_req && (first_request_cycle < 0)) begin
      first_request_cycle <= cycle;
    end
  end

  task automatic clear_faults();
    for (int m = 0; m < 16; m++) begin
      stuck_on[m]    = 1'b0;
      stuck_word[m]  = 9'd0;
      stuck_bit[m]   = 6'd0;
      stuck_value[m] = 1'b0;
      slow_on[m]     = 1'b0;
      slow_port[m]   = 1'b0;
      slow_word[m]   = 9'd0;
    end
  endtask

  task automatic clear_counts();
    for (int m = 0; m < 16; m++) begin
      read_a_count[m]  = 0;
      write_a_count[m] = 0;
      read_b_count[m]  = 0;
      write_b_count[m] = 0;
    end
  endtask

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic run_bist(input string name, input logic expect_fail, input int expect_macro, input int expect_addr);
    fail_cycle          = -1;
    first_request_cycle = -1;
    @(negedge clk);
    start_cycle = cycle;
    pulse_start();
    wait (done);
    @(negedge clk);
    done_cycle = cycle - 1;
    if ((fail != expect_fail) || (expect_fail && ((int'(fail_macro) != expect_macro) || (int'(fail_addr) != expect_addr)))) begin
      $display("ERROR %s: fail %0b macro %0d address 0x%03h, expected fail %0b macro %0d address 0x%03h", name, fail, fail_macro, fail_addr, expect_fail, expect_macro, expect_addr);
      errors++;
    end else if (expect_fail) begin
      $display("PASS  %s: macro %0d address 0x%03h, flagged %0d cycles after the first request", name, fail_macro, fail_addr, fail_cycle - first_request_cycle);
    end else begin
      $display("PASS  %s: no fail, %0d cycles from start to done", name, done_cycle - start_cycle);
    end
  endtask

  task automatic check_counts(input int m, input int reads_a, input int writes_a, input int reads_b, input int writes_b);
    if ((read_a_count[m] != reads_a) || (write_a_count[m] != writes_a) || (read_b_count[m] != reads_b) || (write_b_count[m] != writes_b)) begin
      $display("ERROR macro %0d counts A r%0d w%0d B r%0d w%0d, expected A r%0d w%0d B r%0d w%0d", m, read_a_count[m], write_a_count[m], read_b_count[m], write_b_count[m], reads_a, writes_a, reads_b, writes_b);
      errors++;
    end
  endtask

  initial begin
    clear_faults();
    clear_counts();
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    // Clean run
    run_bist("clean run", 1'b0, 0, 0);
    for (int m = 0; m < 2; m++) begin
      check_counts(m, 1792, 2048, 256, 512);
    end
    for (int m = 12; m < 16; m++) begin
      check_counts(m, 1792, 2048, 256, 512);
    end
    check_counts(2, 4096, 5120, 0, 0);
    $display("TOTAL_CYCLES %0d", done_cycle - start_cycle);

    // Stuck bits
    clear_faults();
    stuck_on[14]    = 1'b1;
    stuck_word[14]  = 9'h09a;
    stuck_bit[14]   = 6'd7;
    stuck_value[14] = 1'b1;
    run_bist("stuck-at-1, top bank 2", 1'b1, 14, 9'h09a);

    clear_faults();
    stuck_on[2]    = 1'b1;
    stuck_word[2]  = 9'h1c5;
    stuck_bit[2]   = 6'd40;
    stuck_value[2] = 1'b0;
    run_bist("stuck-at-0, partition weight RAM", 1'b1, 2, 9'h1c5);

    // Slow write drivers, seen only by the last element
    clear_faults();
    slow_on[1]   = 1'b1;
    slow_port[1] = 1'b0;
    slow_word[1] = 9'h05b;
    run_bist("slow write driver port A, partition bank 1", 1'b1, 1, 9'h05b);
    if (fail_cycle - first_request_cycle < 10 * 256) begin
      $display("ERROR slow write driver flagged before the last element");
      errors++;
    end

    clear_faults();
    slow_on[13]   = 1'b1;
    slow_port[13] = 1'b1;
    slow_word[13] = 9'h0c4;
    run_bist("slow write driver port B, top bank 1", 1'b1, 13, 9'h0c4);
    if (fail_cycle - first_request_cycle < 10 * 256) begin
      $display("ERROR slow write driver flagged before the last element");
      errors++;
    end

    // Same request fails in a partition and in the top
    clear_faults();
    stuck_on[0]     = 1'b1;
    stuck_word[0]   = 9'h021;
    stuck_bit[0]    = 6'd0;
    stuck_value[0]  = 1'b1;
    stuck_on[15]    = 1'b1;
    stuck_word[15]  = 9'h021;
    stuck_bit[15]   = 6'd31;
    stuck_value[15] = 1'b1;
    run_bist("same word in partition bank 0 and top bank 3", 1'b1, 0, 9'h021);

    // A top fail one request earlier than a partition fail wins
    clear_faults();
    stuck_on[0]     = 1'b1;
    stuck_word[0]   = 9'h022;
    stuck_bit[0]    = 6'd3;
    stuck_value[0]  = 1'b1;
    stuck_on[15]    = 1'b1;
    stuck_word[15]  = 9'h021;
    stuck_bit[15]   = 6'd3;
    stuck_value[15] = 1'b1;
    run_bist("top bank 3 one word before partition bank 0", 1'b1, 15, 9'h021);

    // Core reset in mid-run
    clear_faults();
    @(negedge clk);
    pulse_start();
    repeat (3000) @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (busy || done || fail || active || bist_en || (|pin_bist_en)) begin
      $display("ERROR reset in mid-run left busy %0b done %0b fail %0b active %0b", busy, done, fail, active);
      errors++;
    end else begin
      $display("PASS  core reset in mid-run: controller idle, BIST_EN low on every macro");
    end

    // Clean run after the reset, with a start pulse ignored in mid-run
    clear_counts();
    fork
      run_bist("clean run after reset", 1'b0, 0, 0);
      begin
        repeat (5000) @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
      end
    join
    check_counts(12, 1792, 2048, 256, 512);
    check_counts(2, 4096, 5120, 0, 0);

    if (errors == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("ERROR timeout");
    $display("RESULT FAIL");
    $finish;
  end

endmodule
