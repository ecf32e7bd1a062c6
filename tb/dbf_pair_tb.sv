// ============================================================================
// dbf_pair_tb.sv -- self-checking testbench of the partition ports
// ============================================================================

`timescale 1ns/1ps

module dbf_pair_tb;

  import dbf_pkg::*;
  import dbf_tb_pkg::*;

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================

  real    period_ns = 8.333;
  logic   clk       = 1'b0;
  longint cycle     = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic              rst_n           = 1'b0;

  logic              ctl_frame_start = 1'b0;
  logic              ctl_enable      = 1'b0;
  logic              ctl_contrib     = 1'b0;
  logic [1:0]        ctl_quarter     = '0;
  logic              ctl_plan        = 1'b0;
  logic [3:0]        ctl_beam_en     = '0;

  logic              smp_valid       = 1'b0;
  logic              smp_elem        = 1'b0;
  logic [6:0]        smp_addr        = '0;
  logic [23:0]       smp_data        = '0;

  logic              pb_valid;
  logic [39:0]       pb_data;

  logic              wl_valid        = 1'b0;
  logic [8:0]        wl_addr         = '0;
  logic [63:0]       wl_data         = '0;

  logic              bist_en         = 1'b0;
  logic              bist_req        = 1'b0;
  logic              bist_group      = 1'b0;
  logic              bist_port       = 1'b0;
  logic              bist_we         = 1'b0;
  logic [8:0]        bist_addr       = '0;
  logic [1:0]        bist_pattern    = '0;
  logic [2:0]        bist_fail;

  logic [PSCAN-1:0]  scan_out;

  dbf_pair dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ctl_frame_start (ctl_frame_start),
    .ctl_enable      (ctl_enable),
    .ctl_contrib     (ctl_contrib),
    .ctl_quarter     (ctl_quarter),
    .ctl_plan        (ctl_plan),
    .ctl_beam_en     (ctl_beam_en),
    .smp_valid       (smp_valid),
    .smp_elem        (smp_elem),
    .smp_addr        (smp_addr),
    .smp_data        (smp_data),
    .pb_valid        (pb_valid),
    .pb_data         (pb_data),
    .wl_valid        (wl_valid),
    .wl_addr         (wl_addr),
    .wl_data         (wl_data),
    .bist_en         (bist_en),
    .bist_req        (bist_req),
    .bist_group      (bist_group),
    .bist_port       (bist_port),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_fail       (bist_fail),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Error reporting and watchdog
  // ==========================================================================

  localparam longint WATCHDOG_CYCLES = 20000;

  string test_name   = "";
  int    error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("[%0d] ERROR %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  initial begin
    wait (cycle > WATCHDOG_CYCLES);
    $display("[%0d] ERROR watchdog expired in %s", cycle, test_name);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Only a frame start lets a MAC step finish
  bit frame_started = 1'b0;

  always @(posedge clk) begin
    if (rst_n && pb_valid && !frame_started)
      fail("pb_valid high with no frame started");
  end

  // ==========================================================================
  // Fail counts
  // ==========================================================================

  localparam int BANK0 = 0;
  localparam int BANK1 = 1;
  localparam int WRAM  = 2;

  int fail_cycles [3];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int macro = 0; macro < 3; macro++)
        fail_cycles[macro] += int'(bist_fail[macro]);
    end
  end

  function automatic void clear_fails();
    for (int macro = 0; macro < 3; macro++)
      fail_cycles[macro] = 0;
  endfunction

  function automatic string macro_name(int macro);
    case (macro)
      BANK0:   return "u_bank0";
      BANK1:   return "u_bank1";
      default: return "u_wram";
    endcase
  endfunction

  // Expected failing cycles of each macro: 0 for none, -1 for at least one
  function automatic void expect_fails(string step, int bank0, int bank1, int wram);
    int wanted [3] = '{bank0, bank1, wram};
    for (int macro = 0; macro < 3; macro++) begin
      if (wanted[macro] == 0 && fail_cycles[macro] != 0)
        fail($sformatf("%s: %s failed in %0d cycles, expected none",
                       step, macro_name(macro), fail_cycles[macro]));
      if (wanted[macro] < 0 && fail_cycles[macro] == 0)
        fail($sformatf("%s: %s never failed, expected a compare fail", step, macro_name(macro)));
    end
  endfunction

  // ==========================================================================
  // Port drivers
  // ==========================================================================

  // Inputs change on the falling edge, half a cycle ahead of their capture
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (4)
      @(negedge clk);
    guard_check = 1'b1;
  endtask

  // Requests start well after the guard cycles that follow a BIST_EN rise
  task automatic bist_enter();
    bist_en = 1'b1;
    repeat (4)
      @(negedge clk);
  endtask

  // The last compare returns before BIST_EN falls, and the collars see it
  // fall before the next functional access
  task automatic bist_leave();
    repeat (16)
      @(negedge clk);
    bist_en = 1'b0;
    repeat (8)
      @(negedge clk);
  endtask

  // Wait for the compares still in flight
  task automatic bist_drain();
    repeat (16)
      @(negedge clk);
  endtask

  task automatic bist_access(bit group, bit port, bit write, int address, bit value);
    bist_req     = 1'b1;
    bist_group   = group;
    bist_port    = port;
    bist_we      = write;
    bist_addr    = 9'(address);
    bist_pattern = {1'b0, value};
    @(negedge clk);
    bist_req     = 1'b0;
  endtask

  // ==========================================================================
  // Weight words
  // ==========================================================================

  localparam int WORDS = 48;

  // Words are sent 8 to 15 cycles apart, so they reach both phases of the
  // write slot. Between words the address and data buses carry random
  // values with wl_valid low.
  task automatic test_weights();
    int          order [$];
    bit          loaded [512];
    logic [63:0] all_ones = '1;

    test_name = "weights";
    core_reset(10);

    // background of zeros
    bist_enter();
    for (int address = 0; address < 512; address++)
      bist_access(1'b1, 1'b0, 1'b1, address, 1'b0);
    bist_leave();

    // words of ones at shuffled addresses
    for (int address = 0; address < 512; address++)
      order.push_back(address);
    order.shuffle();
    for (int word = 0; word < WORDS; word++) begin
      wl_valid = 1'b1;
      wl_addr  = 9'(order[word]);
      wl_data  = all_ones;
      loaded[order[word]] = 1'b1;
      @(negedge clk);
      wl_valid = 1'b0;
      repeat ($urandom_range(7, 14)) begin
        wl_addr = 9'($urandom);
        wl_data = {$urandom, $urandom};
        @(negedge clk);
      end
    end
    repeat (8)
      @(negedge clk);

    // every word read back through the weight RAM compare
    bist_enter();
    clear_fails();
    for (int word = 0; word < WORDS; word++)
      bist_access(1'b1, 1'b0, 1'b0, order[word], 1'b1);
    bist_drain();
    expect_fails("loaded words read as ones", 0, 0, 0);

    clear_fails();
    for (int address = 0; address < 512; address++) begin
      if (!loaded[address])
        bist_access(1'b1, 1'b0, 1'b0, address, 1'b0);
    end
    bist_drain();
    expect_fails("other words read as zeros", 0, 0, 0);

    // the compare itself, on one loaded word
    clear_fails();
    bist_access(1'b1, 1'b0, 1'b0, order[0], 1'b0);
    bist_drain();
    expect_fails("loaded word read as zeros", 0, 0, -1);
    bist_leave();
  endtask

  // ==========================================================================
  // BIST ports of the banks
  // ==========================================================================

  localparam int FAULT_WORD = 9'h05A;
  localparam int FAULT_BIT  = 3;

  // Bank 0 word 05A reads 1 in bit 3 through port B alone
  task automatic test_bist_ports();
    test_name = "bist_ports";
    core_reset(10);
    fault_kind     = FAULT_B_READ_1;
    fault_instance = "u_bank0.u_macro";
    fault_address  = FAULT_WORD;
    fault_bit      = FAULT_BIT;

    bist_enter();
    for (int address = 0; address < 256; address++)
      bist_access(1'b0, 1'b0, 1'b1, address, 1'b0);

    clear_fails();
    for (int address = 0; address < 256; address++)
      bist_access(1'b0, 1'b0, 1'b0, address, 1'b0);
    bist_drain();
    expect_fails("zeros read through port A", 0, 0, 0);

    clear_fails();
    for (int address = 0; address < 256; address++)
      bist_access(1'b0, 1'b1, 1'b0, address, 1'b0);
    bist_drain();
    expect_fails("zeros read through port B", -1, 0, 0);

    // ones written through port B hide the fault on both ports
    for (int address = 0; address < 256; address++)
      bist_access(1'b0, 1'b1, 1'b1, address, 1'b1);
    clear_fails();
    for (int address = 0; address < 256; address++)
      bist_access(1'b0, address[0], 1'b0, address, 1'b1);
    bist_drain();
    expect_fails("ones read through both ports", 0, 0, 0);
    bist_leave();
    fault_kind = FAULT_NONE;

    bist_under_traffic();
  endtask

  // ==========================================================================
  // BIST_EN changes under traffic
  // ==========================================================================

  // A frame with every beam keeps the MAC reading the weight RAM in even
  // cycles and port A of both banks in every eighth. BIST_EN rises and falls
  // every 33 cycles, so its changes meet all eight phases within the 512
  // cycles of the frame, and the SRAM models see whether a functional
  // enable reaches a macro next to a change.
  localparam int GUARD_ROUNDS = 8;
  localparam int GUARD_HIGH   = 12;
  localparam int GUARD_LOW    = 21;

  task automatic bist_under_traffic();
    frame_started   = 1'b1;
    ctl_enable      = 1'b1;
    ctl_contrib     = 1'b1;
    ctl_beam_en     = 4'hF;
    ctl_frame_start = 1'b1;
    @(negedge clk);
    ctl_frame_start = 1'b0;
    repeat (8)
      @(negedge clk);

    clear_fails();
    for (int round = 0; round < GUARD_ROUNDS; round++) begin
      bist_en = 1'b1;
      repeat (GUARD_HIGH)
        @(negedge clk);
      bist_en = 1'b0;
      repeat (GUARD_LOW)
        @(negedge clk);
    end
    expect_fails("BIST_EN changes under traffic", 0, 0, 0);
  endtask

  // ==========================================================================
  // Partial beam scoreboard
  // ==========================================================================

  typedef struct {
    int          frame;
    int          beam;
    int          bin;
    logic [39:0] data;
  } partial_beam_t;

  // Only tests that set pb_compare predict their partial beams
  beamformer_model model      = new();
  partial_beam_t   pb_expected [$];
  bit              pb_compare = 1'b0;
  int              pb_checked = 0;

  always @(posedge clk) begin
    partial_beam_t wanted;
    if (rst_n && pb_compare && pb_valid) begin
      if (pb_expected.size() == 0) begin
        fail($sformatf("partial beam %h with none expected", pb_data));
      end else begin
        wanted = pb_expected.pop_front();
        if (pb_data !== wanted.data)
          fail($sformatf("frame %0d beam %0d bin %0d: partial beam %h, expected %h",
                         wanted.frame, wanted.beam, wanted.bin, pb_data, wanted.data));
        pb_checked++;
      end
    end
  end

  // Partial beams of one frame from the ring quarters that its transform
  // reads, in bin order and ascending beam order within a bin
  function automatic void expect_partial_beams(int frame, logic [3:0] beams, bit plan);
    longint spectrum_real [2][POINTS];
    longint spectrum_imag [2][POINTS];

    for (int element = 0; element < 2; element++) begin
      for (int n = 0; n < INSTANTS; n++) begin
        model.work_real[n]      = model.ring_value(model.quarter[frame - 1][element][n][11:0]);
        model.work_imag[n]      = model.ring_value(model.quarter[frame - 1][element][n][23:12]);
        model.work_real[n + 32] = model.ring_value(model.quarter[frame][element][n][11:0]);
        model.work_imag[n + 32] = model.ring_value(model.quarter[frame][element][n][23:12]);
      end
      model.transform(1'b0);
      for (int point = 0; point < POINTS; point++) begin
        spectrum_real[element][point] = model.work_real[point];
        spectrum_imag[element][point] = model.work_imag[point];
      end
    end

    for (int k = 0; k < POINTS; k++) begin
      for (int beam = 0; beam < BEAM_COUNT; beam++) begin
        logic [63:0]   word;
        longint        product_real;
        longint        product_imag;
        logic [19:0]   beam_real;
        logic [19:0]   beam_imag;
        partial_beam_t entry;
        int            point = bitrev6(k);

        if (!beams[beam])
          continue;
        word = model.weight[0][int'(plan) * 256 + beam * 64 + k];
        product_real = spectrum_real[0][point] * low16(word[31:0])
                     - spectrum_imag[0][point] * high16(word[31:0])
                     + spectrum_real[1][point] * low16(word[63:32])
                     - spectrum_imag[1][point] * high16(word[63:32]);
        product_imag = spectrum_real[0][point] * high16(word[31:0])
                     + spectrum_imag[0][point] * low16(word[31:0])
                     + spectrum_real[1][point] * high16(word[63:32])
                     + spectrum_imag[1][point] * low16(word[63:32]);
        beam_real = 20'(rnd(product_real, 14));
        beam_imag = 20'(rnd(product_imag, 14));

        entry.frame = frame;
        entry.beam  = beam;
        entry.bin   = k;
        entry.data  = {beam_imag, beam_real};
        pb_expected.push_back(entry);
      end
    end
  endfunction

  // ==========================================================================
  // Instants cut between the elements of the pair
  // ==========================================================================

  // Both elements of a ring word must come from one instant (interface
  // specification, section 4.1). An instant is cut by sending element 2p
  // alone, as the top does when RUN is cleared between the two. The orphan
  // must never reach the ring, so its word keeps what it held before, and
  // every later word pairs the elements of its own instant. The pair stays
  // enabled in every slot, so no flush clears the queue between a cut and
  // the next element-2p sample.
  //
  // Cuts fall on the first instant of frame 1, on two instants in a row in
  // frames 2 and 4, and on the last instant of frame 3, whose orphan waits
  // across a frame start. Frames 5 and 6 carry no cut. The partial beams of
  // frames 1 to 6 are compared with the model, which keeps an image of the
  // ring written from the pairs that were completed.
  localparam int         CUT_FRAMES = 7;
  localparam logic [3:0] CUT_BEAMS  = 4'hF;

  logic [23:0] ring_image [128][2];

  function automatic bit instant_cut(int frame, int instant);
    case (frame)
      1:       return instant == 0;
      2:       return instant == 13 || instant == 14;
      3:       return instant == 31;
      4:       return instant == 5 || instant == 22 || instant == 23;
      default: return 1'b0;
    endcase
  endfunction

  task automatic send_sample(bit element, int address, logic [23:0] data);
    smp_valid = 1'b1;
    smp_elem  = element;
    smp_addr  = 7'(address);
    smp_data  = data;
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  // Instants start 8 to 12 cycles apart, element 2p+1 up to 3 cycles after
  // element 2p. A cut instant is followed by a longer pause.
  task automatic send_instant(int frame, int instant);
    int          address = (frame % 4) * 32 + instant;
    int          spacing = $urandom_range(8, 12);
    int          gap     = $urandom_range(0, 3);
    logic [23:0] even    = 24'($urandom);
    logic [23:0] odd     = 24'($urandom);

    send_sample(1'b0, address, even);
    if (instant_cut(frame, instant)) begin
      repeat (spacing + $urandom_range(0, 24))
        @(negedge clk);
      return;
    end
    repeat (gap)
      @(negedge clk);
    send_sample(1'b1, address, odd);
    ring_image[address][0] = even;
    ring_image[address][1] = odd;
    repeat (spacing - gap - 2)
      @(negedge clk);
  endtask

  task automatic start_frame(int slot, bit contrib);
    ctl_frame_start = 1'b1;
    ctl_enable      = 1'b1;
    ctl_quarter     = 2'(slot % 4);
    ctl_contrib     = contrib;
    ctl_plan        = 1'b0;
    ctl_beam_en     = CUT_BEAMS;
    @(negedge clk);
    ctl_frame_start = 1'b0;
  endtask

  task automatic test_cut_instant();
    test_name = "cut_instant";
    core_reset(10);

    // ring of zeros
    bist_enter();
    for (int address = 0; address < 128; address++)
      bist_access(1'b0, 1'b0, 1'b1, address, 1'b0);
    bist_leave();
    foreach (ring_image[address, element])
      ring_image[address][element] = '0;

    // plan A weights
    for (int address = 0; address < 256; address++) begin
      logic [63:0] word = {$urandom, $urandom};
      model.weight[0][address] = word;
      wl_valid = 1'b1;
      wl_addr  = 9'(address);
      wl_data  = word;
      @(negedge clk);
      wl_valid = 1'b0;
      repeat (5)
        @(negedge clk);
    end

    // Frame 0 has no transform, because the pair was disabled in the slot
    // before it, so the MAC starts with frame 1 in slot 3.
    frame_started = 1'b1;
    pb_compare    = 1'b1;
    for (int slot = 0; slot < CUT_FRAMES + 2; slot++) begin
      longint slot_start = cycle;
      bit     contrib    = slot >= 3 && slot - 2 < CUT_FRAMES;

      if (contrib)
        expect_partial_beams(slot - 2, CUT_BEAMS, 1'b0);
      start_frame(slot, contrib);

      if (slot < CUT_FRAMES) begin
        for (int instant = 0; instant < INSTANTS; instant++)
          send_instant(slot, instant);
        for (int instant = 0; instant < INSTANTS; instant++)
          for (int element = 0; element < 2; element++)
            model.quarter[slot][element][instant] = ring_image[(slot % 4) * 32 + instant][element];
      end

      while (cycle - slot_start < SLOT_CYCLES)
        @(negedge clk);
    end

    // last partial beams
    repeat (32)
      @(negedge clk);
    if (pb_expected.size() != 0)
      fail($sformatf("%0d partial beams never came", pb_expected.size()));
    note($sformatf("%0d partial beams compared", pb_checked));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "";
    case (test)
      "weights":     test_weights();
      "bist_ports":  test_bist_ports();
      "cut_instant": test_cut_instant();
      default:       fail($sformatf("unknown test '%s'", test));
    endcase
    note($sformatf("%s: %0d errors", test, error_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
