// ============================================================================
// regs_tb.sv -- unit testbench for register file and weight reload
// ============================================================================

`timescale 1ns/1ps

module regs_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_CTRL        = 8'h04;
  localparam logic [7:0]  ADDR_STATUS      = 8'h08;
  localparam logic [7:0]  ADDR_SWAP        = 8'h0C;
  localparam logic [7:0]  ADDR_WL_ADDR     = 8'h10;
  localparam logic [7:0]  ADDR_WL_DATA0    = 8'h14;
  localparam logic [7:0]  ADDR_WL_DATA1    = 8'h18;
  localparam logic [7:0]  ADDR_FRAMES      = 8'h1C;
  localparam logic [7:0]  ADDR_BIST_CTRL   = 8'h20;
  localparam logic [7:0]  ADDR_BIST_STATUS = 8'h24;

  localparam logic [1:0]  OKAY             = 2'b00;
  localparam logic [1:0]  SLVERR           = 2'b10;
  localparam logic [31:0] ID_VALUE         = 32'hDBF1_0004;
  localparam logic [31:0] CTRL_RESET       = 32'h0000_0FF0;
  localparam int          BIST_CYCLES      = 60;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk      = 1'b0;
  logic axil_clk = 1'b0;

  // Both clocks change in the same time step, so every rising edge of
  // axil_clk is also a rising edge of clk.
  initial begin
    forever begin
      #4;
      clk      = 1'b1;
      axil_clk = 1'b1;
      #4;
      clk      = 1'b0;
      #4;
      clk      = 1'b1;
      axil_clk = 1'b0;
      #4;
      clk      = 1'b0;
    end
  end

  int clk_cycle = 0;
  int axil_edge = 0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  always @(posedge axil_clk) begin
    axil_edge <= axil_edge + 1;
  end

  logic core_pin_n       = 1'b0;
  logic axil_pin_n       = 1'b0;
  logic core_sync        = 1'b0;
  logic rst_n            = 1'b0;
  logic axil_sync        = 1'b0;
  logic axil_rst_n       = 1'b0;
  logic core_flag_sync   = 1'b0;
  logic core_flag        = 1'b0;
  logic core_in_reset_axil;

  always @(posedge clk) begin
    core_sync <= core_pin_n;
    rst_n     <= core_sync;
  end

  always @(posedge axil_clk) begin
    axil_sync      <= axil_pin_n;
    axil_rst_n     <= axil_sync;
    core_flag_sync <= rst_n;
    core_flag      <= core_flag_sync;
  end

  assign core_in_reset_axil = ~core_flag;

  // --------------------------------------------------------------------------
  // AXI4-Lite master signals
  // --------------------------------------------------------------------------

  logic [7:0]  awaddr  = '0;
  logic        awvalid = 1'b0;
  logic [31:0] wdata   = '0;
  logic [3:0]  wstrb   = '0;
  logic        wvalid  = 1'b0;
  logic        bready  = 1'b1;
  logic [7:0]  araddr  = '0;
  logic        arvalid = 1'b0;
  logic        rready  = 1'b1;

  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;

  // --------------------------------------------------------------------------
  // Devices under test
  // --------------------------------------------------------------------------

  logic        run;
  logic [3:0]  pair_en;
  logic [3:0]  beam_en;
  logic        swap_req;
  logic        order_err_clear;
  logic        swap_pending;
  logic        active_plan;
  logic        order_err;
  logic [1:0]  resident;
  logic        slot_active = 1'b0;
  logic [31:0] frames;
  logic        wl_req;
  logic [1:0]  wl_pair;
  logic [8:0]  wl_addr;
  logic [63:0] wl_data;
  logic        wl_ack;
  logic        bist_start;
  logic        bist_allowed;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic [3:0]  bist_fail_macro;
  logic [8:0]  bist_fail_addr;

  logic        manual_ack = 1'b0;
  logic        test_ack   = 1'b0;
  logic        hold_bist  = 1'b0;
  logic        reload_ack;
  logic [3:0]  gate_request;
  logic        wl_valid;
  logic [8:0]  wl_word_addr;
  logic [63:0] wl_word_data;
  logic [3:0]  wl_pair_sel;
  logic        bist_active;

  assign wl_ack      = manual_ack ? test_ack : reload_ack;
  assign bist_active = bist_busy | hold_bist;

  dbf_regfile u_regfile (
    .clk                (clk),
    .axil_clk           (axil_clk),
    .rst_n              (rst_n),
    .axil_rst_n         (axil_rst_n),
    .core_in_reset_axil (core_in_reset_axil),
    .s_axil_awaddr      (awaddr),
    .s_axil_awvalid     (awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (wdata),
    .s_axil_wstrb       (wstrb),
    .s_axil_wvalid      (wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (bready),
    .s_axil_araddr      (araddr),
    .s_axil_arvalid     (arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (rready),
    .run                (run),
    .pair_en            (pair_en),
    .beam_en            (beam_en),
    .swap_req           (swap_req),
    .order_err_clear    (order_err_clear),
    .swap_pending       (swap_pending),
    .active_plan        (active_plan),
    .order_err          (order_err),
    .resident           (resident),
    .busy               (slot_active),
    .frames             (frames),
    .wl_req             (wl_req),
    .wl_pair            (wl_pair),
    .wl_addr            (wl_addr),
    .wl_data            (wl_data),
    .wl_ack             (wl_ack),
    .bist_start         (bist_start),
    .bist_allowed       (bist_allowed),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_fail_macro    (bist_fail_macro),
    .bist_fail_addr     (bist_fail_addr)
  );

  dbf_weight_reload u_reload (
    .clk          (clk),
    .rst_n        (rst_n),
    .wl_req       (wl_req & ~manual_ack),
    .wl_pair      (wl_pair),
    .wl_addr      (wl_addr),
    .wl_data      (wl_data),
    .wl_ack       (reload_ack),
    .gate_request (gate_request),
    .wl_valid     (wl_valid),
    .wl_word_addr (wl_word_addr),
    .wl_word_data (wl_word_data),
    .wl_pair_sel  (wl_pair_sel),
    .bist_active  (bist_active),
    .bist_start   (bist_start),
    .resident     (resident)
  );

  // --------------------------------------------------------------------------
  // Checking
  // --------------------------------------------------------------------------

  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors = errors + 1;
      $display("ERROR %0t ns: %s", $time, message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Frame sequencer model
  // --------------------------------------------------------------------------

  logic frame_start   = 1'b0;
  logic order_err_set = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
      active_plan  <= 1'b0;
      order_err    <= 1'b0;
      frames       <= '0;
    end else begin
      if (frame_start) begin
        frames <= frames + 1;
        if (swap_pending) begin
          active_plan  <= ~active_plan;
          swap_pending <= 1'b0;
        end
      end
      if (swap_req) begin
        swap_pending <= 1'b1;
      end
      if (order_err_clear) begin
        order_err <= 1'b0;
      end else if (order_err_set) begin
        order_err <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // BIST controller model
  // --------------------------------------------------------------------------

  int bist_count;

  assign bist_allowed = ~run & ~slot_active & ~bist_busy;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy       <= 1'b0;
      bist_done       <= 1'b0;
      bist_fail       <= 1'b0;
      bist_fail_macro <= '0;
      bist_fail_addr  <= '0;
      bist_count      <= 0;
    end else if (bist_start) begin
      bist_busy  <= 1'b1;
      bist_done  <= 1'b0;
      bist_fail  <= 1'b0;
      bist_count <= BIST_CYCLES;
    end else if (bist_busy) begin
      bist_count <= bist_count - 1;
      if (bist_count == 1) begin
        bist_busy       <= 1'b0;
        bist_done       <= 1'b1;
        bist_fail       <= 1'b1;
        bist_fail_macro <= 4'd13;
        bist_fail_addr  <= 9'h1A5;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock root and partition model
  // --------------------------------------------------------------------------

  // A word must reach a partition only through passed clock edges: captured
  // at the first edge after wl_valid, written at the third edge after that.
  logic [3:0]  root_enable = '0;
  int          open_cycles [4];
  int          write_delay [4];
  logic [8:0]  held_addr   [4];
  logic [63:0] held_data   [4];
  logic [63:0] weight_ram  [4][512];

  initial begin
    for (int p = 0; p < 4; p++) begin
      open_cycles[p] = 0;
      write_delay[p] = 0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        write_delay[p] = 0;
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (wl_valid && wl_pair_sel[p]) begin
        check(open_cycles[p] >= 2, $sformatf("pair %0d gate open %0d cycles at wl_valid", p, open_cycles[p]));
      end
      if (root_enable[p]) begin
        if (write_delay[p] != 0) begin
          write_delay[p] = write_delay[p] - 1;
          if (write_delay[p] == 0) begin
            weight_ram[p][held_addr[p]] = held_data[p];
          end
        end
        if (wl_valid && wl_pair_sel[p]) begin
          held_addr[p]   = wl_word_addr;
          held_data[p]   = wl_word_data;
          write_delay[p] = 3;
        end
        open_cycles[p] = open_cycles[p] + 1;
      end else begin
        check(!(wl_valid && wl_pair_sel[p]), $sformatf("pair %0d word sent into a stopped gate", p));
        check(write_delay[p] == 0, $sformatf("pair %0d gate closed before the word was written", p));
        open_cycles[p] = 0;
      end
    end
    if (reload_ack && !manual_ack) begin
      for (int p = 0; p < 4; p++) begin
        if (wl_pair_sel[p]) begin
          check(weight_ram[p][wl_addr] === wl_data, $sformatf("pair %0d word %0d not written at wl_ack", p, wl_addr));
        end
      end
    end
    root_enable <= gate_request;
  end

  // --------------------------------------------------------------------------
  // Pulse monitors
  // --------------------------------------------------------------------------

  int   swap_count       = 0;
  int   clear_count      = 0;
  int   bist_start_count = 0;
  int   word_count       = 0;
  int   ack_count        = 0;
  int   last_ack_cycle   = 0;
  int   last_valid_cycle = 0;
  int   last_swap_cycle  = 0;
  logic previous_swap    = 1'b0;
  logic previous_clear   = 1'b0;
  logic previous_start   = 1'b0;
  logic previous_valid   = 1'b0;

  always @(negedge clk) begin
    if (swap_req) begin
      swap_count      = swap_count + 1;
      last_swap_cycle = clk_cycle;
    end
    if (order_err_clear) begin
      clear_count = clear_count + 1;
    end
    if (bist_start) begin
      bist_start_count = bist_start_count + 1;
      check(bist_allowed, "bist_start while not allowed");
    end
    if (wl_valid) begin
      word_count = word_count + 1;
      check($countones(wl_pair_sel) == 1, "wl_pair_sel not one-hot");
    end
    if (wl_valid) begin
      last_valid_cycle = clk_cycle;
    end
    if (wl_ack) begin
      ack_count      = ack_count + 1;
      last_ack_cycle = clk_cycle;
    end
    if (reload_ack) begin
      check(clk_cycle - last_valid_cycle == 6, "wl_ack not 6 cycles after wl_valid");
      check(gate_request == wl_pair_sel, "gate closed before wl_ack");
    end
    check(!(swap_req && previous_swap), "swap_req longer than one cycle");
    check(!(order_err_clear && previous_clear), "order_err_clear longer than one cycle");
    check(!(bist_start && previous_start), "bist_start longer than one cycle");
    check(!(wl_valid && previous_valid), "wl_valid longer than one cycle");
    previous_swap  = swap_req;
    previous_clear = order_err_clear;
    previous_start = bist_start;
    previous_valid = wl_valid;
  end

  // Register port quiet during its reset
  always @(negedge axil_clk) begin
    if (!axil_rst_n) begin
      check(!(s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid),
            "register port not quiet during axil reset");
    end
  end

  // Core settings untouched by the register port reset
  logic [8:0] settings_held;

  always @(negedge clk) begin
    if (axil_rst_n || !rst_n) begin
      settings_held = {run, pair_en, beam_en};
    end else begin
      check({run, pair_en, beam_en} == settings_held, "core settings changed during axil reset");
    end
  end

  // Handshake order
  int ar_handshake = 0;
  int aw_handshake = 0;

  always @(negedge axil_clk) begin
    if (arvalid && s_axil_arready) begin
      ar_handshake = axil_edge;
    end
    if (awvalid && s_axil_awready) begin
      aw_handshake = axil_edge;
      check(s_axil_wready && wvalid, "AW and W handshakes not together");
    end
  end

  // --------------------------------------------------------------------------
  // Master tasks
  // --------------------------------------------------------------------------

  int read_latency  = 0;
  int write_latency = 0;

  task automatic write_reg(input logic [7:0] address, input logic [31:0] value,
                           input logic [3:0] strobe, output logic [1:0] response);
    int start;
    awaddr  = address;
    wdata   = value;
    wstrb   = strobe;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    start   = axil_edge;
    forever begin
      @(negedge axil_clk);
      if (s_axil_awready) begin
        break;
      end
    end
    @(posedge axil_clk);
    #1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    while (!s_axil_bvalid) begin
      @(negedge axil_clk);
    end
    write_latency = axil_edge - start;
    response      = s_axil_bresp;
    @(posedge axil_clk);
    #1;
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [31:0] value,
                          output logic [1:0] response);
    int start;
    araddr  = address;
    arvalid = 1'b1;
    start   = axil_edge;
    forever begin
      @(negedge axil_clk);
      if (s_axil_arready) begin
        break;
      end
    end
    @(posedge axil_clk);
    #1;
    arvalid = 1'b0;
    while (!s_axil_rvalid) begin
      @(negedge axil_clk);
    end
    read_latency = axil_edge - start;
    response     = s_axil_rresp;
    value        = s_axil_rdata;
    @(posedge axil_clk);
    #1;
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [31:0] value,
                              input logic [1:0] expected);
    logic [1:0] response;
    write_reg(address, value, 4'hF, response);
    check(response == expected, $sformatf("write 0x%02h: bresp %0d, expected %0d", address, response, expected));
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected_value,
                             input logic [1:0] expected);
    logic [31:0] value;
    logic [1:0]  response;
    read_reg(address, value, response);
    check(response == expected, $sformatf("read 0x%02h: rresp %0d, expected %0d", address, response, expected));
    check(value == expected_value, $sformatf("read 0x%02h: 0x%08h, expected 0x%08h", address, value, expected_value));
  endtask

  task automatic read_value(input logic [7:0] address, output logic [31:0] value);
    logic [1:0] response;
    read_reg(address, value, response);
    check(response == OKAY, $sformatf("read 0x%02h: rresp %0d", address, response));
  endtask

  // Start on an axil_clk edge or on the clk edge between two of them
  task automatic align(input bit second_phase);
    @(posedge axil_clk);
    #1;
    if (second_phase) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic pulse_frame_start();
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
  endtask

  task automatic send_word(input int pair, input int address, input logic [63:0] value);
    write_expect(ADDR_WL_ADDR, (pair << 12) | address, OKAY);
    write_expect(ADDR_WL_DATA0, value[31:0], OKAY);
    write_expect(ADDR_WL_DATA1, value[63:32], OKAY);
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    core_pin_n = 1'b0;
    repeat (cycles) @(negedge clk);
    core_pin_n = 1'b1;
  endtask

  task automatic wait_core_up();
    #0;
    while (core_in_reset_axil) begin
      @(posedge axil_clk);
      #1;
    end
  endtask

  task automatic wait_axil_up();
    #0;
    while (!axil_rst_n) begin
      @(posedge axil_clk);
      #1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  logic [31:0] value;
  logic [1:0]  response;
  int          count_before;
  int          words_before;
  int          acks_before;
  int          starts_before;

  initial begin : main
    // Reset release and an access in the first cycle after it
    clk_cycles(12);
    core_pin_n = 1'b1;
    wait_core_up();
    @(negedge axil_clk);
    axil_pin_n = 1'b1;
    wait_axil_up();
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    $display("TIMING first read after axil reset: rvalid %0d axil cycles after arvalid", read_latency);
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    $display("TIMING read: rvalid %0d axil cycles after arvalid", read_latency);
    check(read_latency == 1, "read latency");

    // Reset values
    $display("TEST reset values");
    read_expect(ADDR_CTRL, CTRL_RESET, OKAY);
    read_expect(ADDR_STATUS, 32'h0, OKAY);
    read_expect(ADDR_SWAP, 32'h0, OKAY);
    read_expect(ADDR_WL_ADDR, 32'h0, OKAY);
    read_expect(ADDR_WL_DATA0, 32'h0, OKAY);
    read_expect(ADDR_WL_DATA1, 32'h0, OKAY);
    read_expect(ADDR_FRAMES, 32'h0, OKAY);
    read_expect(ADDR_BIST_CTRL, 32'h0, OKAY);
    read_expect(ADDR_BIST_STATUS, 32'h0, OKAY);

    // Every register
    $display("TEST register access");
    write_expect(ADDR_ID, 32'h1234_5678, OKAY);
    $display("TIMING write: bvalid %0d axil cycles after awvalid and wvalid", write_latency);
    check(write_latency == 2, "write latency");
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    write_expect(ADDR_CTRL, 32'hFFFF_FFFF, OKAY);
    read_expect(ADDR_CTRL, 32'h0000_0FF1, OKAY);
    check(run && pair_en == 4'hF && beam_en == 4'hF, "CTRL outputs after all-ones write");
    write_expect(ADDR_CTRL, 32'h0000_0A50, OKAY);
    read_expect(ADDR_CTRL, 32'h0000_0A50, OKAY);
    check(!run && pair_en == 4'h5 && beam_en == 4'hA, "CTRL outputs");
    write_expect(ADDR_WL_ADDR, 32'hFFFF_FFFF, OKAY);
    read_expect(ADDR_WL_ADDR, 32'h0000_31FF, OKAY);
    write_expect(ADDR_WL_ADDR, 32'h0000_2010, OKAY);
    read_expect(ADDR_WL_ADDR, 32'h0000_2010, OKAY);
    write_expect(ADDR_WL_DATA0, 32'hA5A5_0F0F, OKAY);
    read_expect(ADDR_WL_DATA0, 32'hA5A5_0F0F, OKAY);
    words_before = word_count;
    write_expect(ADDR_WL_DATA1, 32'h3C3C_7E7E, OKAY);
    $display("TIMING WL_DATA1 write: bvalid %0d axil cycles after awvalid and wvalid", write_latency);
    read_expect(ADDR_WL_DATA1, 32'h3C3C_7E7E, OKAY);
    read_expect(ADDR_WL_ADDR, 32'h0000_2011, OKAY);
    check(word_count == words_before + 1, "one word per WL_DATA1 write");
    check(weight_ram[2][16] == 64'h3C3C_7E7E_A5A5_0F0F, "word in pair 2 address 16");
    write_expect(ADDR_FRAMES, 32'hFFFF_FFFF, OKAY);
    pulse_frame_start();
    pulse_frame_start();
    read_expect(ADDR_FRAMES, 32'h2, OKAY);
    write_expect(ADDR_BIST_STATUS, 32'hFFFF_FFFF, OKAY);
    read_expect(ADDR_BIST_STATUS, 32'h0, OKAY);
    count_before = swap_count;
    write_expect(ADDR_SWAP, 32'h0, OKAY);
    check(swap_count == count_before, "SWAP write of 0 requested a swap");
    starts_before = bist_start_count;
    write_expect(ADDR_BIST_CTRL, 32'h0, OKAY);
    check(bist_start_count == starts_before, "BIST_CTRL write of 0 started a run");
    @(negedge clk);
    order_err_set = 1'b1;
    @(negedge clk);
    order_err_set = 1'b0;
    read_expect(ADDR_STATUS, 32'h8, OKAY);
    write_expect(ADDR_STATUS, 32'h0000_0077, OKAY);
    read_expect(ADDR_STATUS, 32'h8, OKAY);
    count_before = clear_count;
    write_expect(ADDR_STATUS, 32'h0000_0008, OKAY);
    check(clear_count == count_before + 1, "ORDER_ERR clear pulse");
    read_expect(ADDR_STATUS, 32'h0, OKAY);

    // Error responses
    $display("TEST SLVERR");
    write_reg(ADDR_CTRL, 32'h0000_0001, 4'h7, response);
    check(response == SLVERR, "partial strobe 4'h7");
    write_reg(ADDR_CTRL, 32'h0000_0001, 4'h1, response);
    check(response == SLVERR, "partial strobe 4'h1");
    write_reg(ADDR_CTRL, 32'h0000_0001, 4'h0, response);
    check(response == SLVERR, "partial strobe 4'h0");
    write_reg(ADDR_CTRL, 32'h0000_0001, 4'hE, response);
    check(response == SLVERR, "partial strobe 4'hE");
    read_expect(ADDR_CTRL, 32'h0000_0A50, OKAY);
    words_before = word_count;
    write_reg(ADDR_WL_DATA1, 32'h0, 4'h3, response);
    check(response == SLVERR, "partial strobe on WL_DATA1");
    count_before = swap_count;
    write_reg(ADDR_SWAP, 32'h1, 4'hB, response);
    check(response == SLVERR, "partial strobe on SWAP");
    check(word_count == words_before && swap_count == count_before, "refused write had an effect");
    read_expect(ADDR_WL_DATA1, 32'h3C3C_7E7E, OKAY);
    write_expect(8'h28, 32'h1, SLVERR);
    write_expect(8'hFC, 32'h1, SLVERR);
    write_expect(8'h05, 32'h1, SLVERR);
    read_expect(8'h28, 32'h0, SLVERR);
    read_expect(8'h80, 32'h0, SLVERR);
    read_expect(8'h06, 32'h0, SLVERR);

    // Read first
    $display("TEST read first");
    align(0);
    fork
      read_expect(ADDR_CTRL, 32'h0000_0A50, OKAY);
      write_expect(ADDR_CTRL, 32'h0000_0351, OKAY);
    join
    check(ar_handshake < aw_handshake, "write served before a read presented together");
    read_expect(ADDR_CTRL, 32'h0000_0351, OKAY);
    write_expect(ADDR_CTRL, 32'h0000_0A50, OKAY);

    // Each strobe taken once, started in both phases
    $display("TEST strobes in both phases");
    for (int trial = 0; trial < 8; trial++) begin
      count_before  = swap_count;
      align(trial[0]);
      write_expect(ADDR_SWAP, 32'h1, OKAY);
      check(swap_count == count_before + 1, $sformatf("SWAP pulses, phase %0d", trial[0]));
      count_before = clear_count;
      align(trial[0]);
      write_expect(ADDR_STATUS, 32'h8, OKAY);
      check(clear_count == count_before + 1, $sformatf("ORDER_ERR clear pulses, phase %0d", trial[0]));
      align(trial[0]);
      write_expect(ADDR_CTRL, trial << 4, OKAY);
      check(pair_en == trial[3:0] && !run, "CTRL write");
      words_before = word_count;
      acks_before  = ack_count;
      align(trial[0]);
      write_expect(ADDR_WL_DATA1, 32'h0100_0000 + trial, OKAY);
      check(word_count == words_before + 1 && ack_count == acks_before + 1,
            $sformatf("words sent per WL_DATA1 write, phase %0d", trial[0]));
      pulse_frame_start();
    end
    read_expect(ADDR_WL_ADDR, 32'h0000_2019, OKAY);
    write_expect(ADDR_CTRL, CTRL_RESET, OKAY);

    // Reload answer held until wl_ack, ack in both phases
    $display("TEST stalled ack");
    manual_ack = 1'b1;
    for (int delay = 1; delay <= 14; delay = delay + 3) begin
      int ack_edge;
      write_expect(ADDR_WL_ADDR, 32'h0000_1100 + delay, OKAY);
      fork
        write_expect(ADDR_WL_DATA1, delay, OKAY);
        begin
          @(posedge wl_req);
          repeat (delay) @(negedge clk);
          check(!s_axil_bvalid, "B before wl_ack");
          test_ack = 1'b1;
          @(negedge clk);
          test_ack = 1'b0;
          ack_edge = axil_edge;
          check(!wl_req, "wl_req held after wl_ack");
          while (!s_axil_bvalid) begin
            @(negedge axil_clk);
          end
          check(axil_edge - ack_edge <= 2, $sformatf("B %0d axil cycles after wl_ack", axil_edge - ack_edge));
        end
      join
      read_expect(ADDR_WL_ADDR, 32'h0000_1101 + delay, OKAY);
    end
    manual_ack = 1'b0;

    // Reload held off by BIST
    $display("TEST reload held by BIST");
    words_before = word_count;
    hold_bist    = 1'b1;
    fork
      write_expect(ADDR_WL_DATA1, 32'h5555_AAAA, OKAY);
      begin
        clk_cycles(80);
        check(word_count == words_before && !s_axil_bvalid, "word sent during BIST");
        hold_bist = 1'b0;
      end
    join
    check(word_count == words_before + 1, "held word not sent");

    // Residency and swap
    $display("TEST residency and swap");
    for (int pair = 0; pair < 4; pair++) begin
      check(resident == 2'b00, "plan A resident too early");
      send_word(pair, 255, {32'hCAFE_0000 + pair, 32'h0000_BEEF});
    end
    read_expect(ADDR_STATUS, 32'h10, OKAY);
    for (int pair = 0; pair < 4; pair++) begin
      send_word(pair, 511, 64'h1);
    end
    read_expect(ADDR_STATUS, 32'h30, OKAY);
    align(1);
    write_expect(ADDR_SWAP, 32'h1, OKAY);
    check(last_swap_cycle > last_ack_cycle, "swap before the last word was written");
    read_expect(ADDR_STATUS, 32'h32, OKAY);
    pulse_frame_start();
    read_expect(ADDR_STATUS, 32'h34, OKAY);
    write_expect(ADDR_SWAP, 32'h1, OKAY);
    read_expect(ADDR_STATUS, 32'h36, OKAY);
    pulse_frame_start();
    read_expect(ADDR_STATUS, 32'h30, OKAY);

    // BIST start refusal and results
    $display("TEST BIST");
    starts_before = bist_start_count;
    write_expect(ADDR_CTRL, 32'h0000_0FF1, OKAY);
    write_expect(ADDR_BIST_CTRL, 32'h1, SLVERR);
    write_expect(ADDR_CTRL, CTRL_RESET, OKAY);
    slot_active = 1'b1;
    read_expect(ADDR_STATUS, 32'h70, OKAY);
    write_expect(ADDR_BIST_CTRL, 32'h1, SLVERR);
    slot_active = 1'b0;
    check(bist_start_count == starts_before, "refused BIST start pulsed");
    align(1);
    write_expect(ADDR_BIST_CTRL, 32'h1, OKAY);
    check(bist_start_count == starts_before + 1, "one bist_start per write");
    read_expect(ADDR_STATUS, 32'h00, OKAY);
    read_expect(ADDR_BIST_STATUS, 32'h1, OKAY);
    write_expect(ADDR_BIST_CTRL, 32'h1, SLVERR);
    while (!bist_done) begin
      @(posedge axil_clk);
    end
    read_expect(ADDR_BIST_STATUS, 32'h01A5_00D6, OKAY);
    check(bist_start_count == starts_before + 1, "BIST started again");

    // Core reset during BIST
    $display("TEST BIST aborted");
    write_expect(ADDR_BIST_CTRL, 32'h1, OKAY);
    clk_cycles(10);
    core_pin_n = 1'b0;
    clk_cycles(4);
    read_expect(ADDR_BIST_STATUS, 32'h0000_0008, OKAY);
    read_expect(ADDR_CTRL, 32'h0, SLVERR);
    core_pin_n = 1'b1;
    wait_core_up();
    read_expect(ADDR_BIST_STATUS, 32'h0000_0008, OKAY);
    write_expect(ADDR_BIST_CTRL, 32'h1, OKAY);
    read_expect(ADDR_BIST_STATUS, 32'h0000_0001, OKAY);
    while (!bist_done) begin
      @(posedge axil_clk);
    end
    read_expect(ADDR_BIST_STATUS, 32'h01A5_00D6, OKAY);

    // Core reset alone during a reload
    $display("TEST core reset during reload");
    write_expect(ADDR_CTRL, 32'h0000_0351, OKAY);
    send_word(1, 255, 64'h77);
    words_before = word_count;
    hold_bist    = 1'b1;
    fork
      write_expect(ADDR_WL_DATA1, 32'h9, SLVERR);
      begin
        clk_cycles(30);
        core_pin_n = 1'b0;
      end
    join
    hold_bist = 1'b0;
    check(word_count == words_before, "word sent across a core reset");
    check(run == 1'b0 && pair_en == 4'hF && beam_en == 4'hF, "core settings not reset");
    read_expect(ADDR_STATUS, 32'h1, OKAY);
    read_expect(ADDR_FRAMES, 32'h0, SLVERR);
    write_expect(ADDR_CTRL, 32'h1, SLVERR);
    write_expect(ADDR_SWAP, 32'h1, SLVERR);
    write_expect(ADDR_BIST_CTRL, 32'h1, SLVERR);
    write_expect(ADDR_STATUS, 32'h8, SLVERR);
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    core_pin_n = 1'b1;
    wait_core_up();
    write_expect(ADDR_CTRL, 32'h0000_0A51, OKAY);
    check(run && pair_en == 4'h5, "first write after core reset");
    read_expect(ADDR_WL_ADDR, 32'h0, OKAY);
    read_expect(ADDR_STATUS, 32'h0, OKAY);

    // Core reset at every offset into a write
    $display("TEST core reset sweep");
    for (int offset = 0; offset < 8; offset++) begin
      wait_core_up();
      align(offset[0]);
      fork
        begin
          write_reg(ADDR_CTRL, 32'h0000_0021, 4'hF, response);
          read_reg(ADDR_CTRL, value, response);
          check(response == SLVERR || value == 32'h0000_0021, $sformatf("offset %0d: CTRL 0x%08h with OKAY", offset, value));
        end
        begin
          repeat (offset) @(posedge clk);
          core_reset(8);
        end
      join
    end
    wait_core_up();
    read_expect(ADDR_CTRL, CTRL_RESET, OKAY);

    // Core reset release: first access
    $display("TEST first access after core reset");
    core_reset(8);
    while (!rst_n) begin
      @(posedge clk);
      #1;
    end
    @(posedge axil_clk);
    #1;
    read_expect(ADDR_CTRL, 32'h0, SLVERR);
    wait_core_up();
    write_expect(ADDR_CTRL, 32'h0000_0F01, OKAY);
    read_expect(ADDR_CTRL, 32'h0000_0F01, OKAY);

    // Register port reset alone during a reload
    $display("TEST axil reset during reload");
    words_before  = word_count;
    count_before  = swap_count;
    hold_bist     = 1'b1;
    align(0);
    awaddr  = ADDR_WL_DATA1;
    wdata   = 32'h4444_3333;
    wstrb   = 4'hF;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    while (!s_axil_awready) begin
      @(negedge axil_clk);
    end
    @(posedge axil_clk);
    #1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    clk_cycles(10);
    axil_pin_n = 1'b0;
    repeat (6) @(posedge axil_clk);
    axil_pin_n = 1'b1;
    wait_axil_up();
    check(!s_axil_bvalid, "dropped write answered");
    check(wl_req && run && beam_en == 4'hF, "core side lost state in axil reset");
    fork
      write_expect(ADDR_SWAP, 32'h1, OKAY);
      begin
        clk_cycles(40);
        check(swap_count == count_before, "swap overtook the word in flight");
        hold_bist = 1'b0;
      end
    join
    check(word_count == words_before + 1, "orphan word not sent once");
    check(last_swap_cycle > last_ack_cycle, "swap before the orphan word");
    pulse_frame_start();
    read_expect(ADDR_WL_DATA1, 32'h4444_3333, OKAY);

    // Register port reset with a read answer pending
    $display("TEST axil reset with rvalid");
    rready = 1'b0;
    align(0);
    araddr  = ADDR_ID;
    arvalid = 1'b1;
    while (!s_axil_arready) begin
      @(negedge axil_clk);
    end
    @(posedge axil_clk);
    #1;
    arvalid = 1'b0;
    clk_cycles(6);
    check(s_axil_rvalid, "rvalid held");
    axil_pin_n = 1'b0;
    repeat (5) @(posedge axil_clk);
    axil_pin_n = 1'b1;
    rready = 1'b1;
    wait_axil_up();
    fork
      read_expect(ADDR_CTRL, 32'h0000_0F01, OKAY);
      write_expect(ADDR_CTRL, 32'h0000_0F00, OKAY);
    join
    check(ar_handshake < aw_handshake, "write served first in the first cycle after axil reset");
    read_expect(ADDR_CTRL, 32'h0000_0F00, OKAY);

    // BIST aborted flag cleared by the register port reset
    $display("TEST ABORTED cleared by axil reset");
    write_expect(ADDR_BIST_CTRL, 32'h1, OKAY);
    core_reset(8);
    read_expect(ADDR_BIST_STATUS, 32'h8, OKAY);
    axil_pin_n = 1'b0;
    repeat (4) @(posedge axil_clk);
    axil_pin_n = 1'b1;
    wait_axil_up();
    read_expect(ADDR_BIST_STATUS, 32'h0, OKAY);
    wait_core_up();

    $display("SUMMARY words %0d acks %0d swaps %0d clears %0d bist starts %0d",
             word_count, ack_count, swap_count, clear_count, bist_start_count);
    if (errors == 0) begin
      $display("PASS regs_tb");
    end else begin
      $display("FAIL regs_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin : watchdog
    #2ms;
    $display("FAIL regs_tb: timeout");
    $finish;
  end

endmodule
