// ============================================================================
// pair_tb.sv -- partition unit testbench against the golden partial beams
// ============================================================================

`timescale 1ns/1ps

module pair_tb;
  import dbf_pkg::*;

  localparam int MAX_EVENTS = 1024;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic              clk = 1'b0;
  logic              rst_n;
  logic              ctl_frame_start;
  logic              ctl_enable;
  logic              ctl_contrib;
  logic [1:0]        ctl_quarter;
  logic              ctl_plan;
  logic [3:0]        ctl_beam_en;
  logic              smp_valid;
  logic              smp_elem;
  logic [6:0]        smp_addr;
  logic [23:0]       smp_data;
  logic              pb_valid;
  logic [39:0]       pb_data;
  logic              wl_valid;
  logic [8:0]        wl_addr;
  logic [63:0]       wl_data;
  logic              bist_en;
  logic              bist_req;
  logic              bist_group;
  logic              bist_port;
  logic              bist_we;
  logic [8:0]        bist_addr;
  logic [1:0]        bist_pattern;
  logic [2:0]        bist_fail;
  logic [PSCAN-1:0]  scan_out;

  logic              pair_clk;
  logic              pair_clock_on;

  always #4 clk = ~clk;

  // Root gate of the top, closed while the pair is idle
  dbf_clock_gate u_root_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pair_clock_on),
    .test_enable (1'b0),
    .gated_clk   (pair_clk)
  );

  dbf_pair u_pair (
    .clk             (pair_clk),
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
  // Golden data
  // ==========================================================================

  logic [91:0] reload_table   [MAX_EVENTS];
  logic [47:0] sample_table   [MAX_EVENTS];
  logic [27:0] control_table  [16];
  logic [55:0] expected_table [MAX_EVENTS];
  logic [31:0] counts         [4];
  logic [15:0] clock_table    [2];
  string       data_dir;

  int reload_count;
  int sample_count;
  int control_count;
  int expected_count;

  int cycle;
  int errors;
  int reload_index;
  int sample_index;
  int control_index;
  int expected_index;
  int slot_start;
  int pending_word_age;
  int beams_seen;
  logic [2:0] fail_seen;

  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  initial begin
    if (!$value$plusargs("data=%s", data_dir)) begin
      data_dir = "build/unit_pair";
    end
    $readmemh({data_dir, "/counts.hex"}, counts);
    $readmemh({data_dir, "/reload.hex"}, reload_table);
    $readmemh({data_dir, "/samples.hex"}, sample_table);
    $readmemh({data_dir, "/control.hex"}, control_table);
    $readmemh({data_dir, "/expected.hex"}, expected_table);
    $readmemh({data_dir, "/clock.hex"}, clock_table);
    reload_count   = int'(counts[0]);
    sample_count   = int'(counts[1]);
    control_count  = int'(counts[2]);
    expected_count = int'(counts[3]);
  end

  // ==========================================================================
  // Stimulus and checks, one pass per cycle
  // ==========================================================================

  initial begin
    rst_n           = 1'b0;
    pair_clock_on   = 1'b1;
    ctl_frame_start = 1'b0;
    ctl_enable      = 1'b0;
    ctl_contrib     = 1'b0;
    ctl_quarter     = 2'd0;
    ctl_plan        = 1'b0;
    ctl_beam_en     = 4'd0;
    smp_valid       = 1'b0;
    smp_elem        = 1'b0;
    smp_addr        = 7'd0;
    smp_data        = 24'd0;
    wl_valid        = 1'b0;
    wl_addr         = 9'd0;
    wl_data         = 64'd0;
    bist_en         = 1'b0;
    bist_req        = 1'b0;
    bist_group      = 1'b0;
    bist_port       = 1'b0;
    bist_we         = 1'b0;
    bist_addr       = 9'd0;
    bist_pattern    = 2'd0;
    cycle           = 0;
    errors          = 0;
    slot_start      = -100000;
    pending_word_age = -1;
    beams_seen      = 0;

    repeat (8) @(posedge clk);
    rst_n = 1'b1;

    forever begin
      @(posedge clk);
      cycle++;
      #1;
      drive_ports();
      #2;
      check_cycle();
      if (control_index == control_count && cycle > slot_start + 700) begin
        bist_sequence();
        finish_test();
      end
    end
  end

  task automatic drive_ports();
    pair_clock_on = (cycle < int'(clock_table[0]) || cycle >= int'(clock_table[1]));

    ctl_frame_start = 1'b0;
    if (control_index < control_count && int'(control_table[control_index][27:12]) == cycle) begin
      ctl_frame_start = 1'b1;
      ctl_enable      = control_table[control_index][8];
      ctl_contrib     = control_table[control_index][7];
      ctl_quarter     = control_table[control_index][6:5];
      ctl_plan        = control_table[control_index][4];
      ctl_beam_en     = control_table[control_index][3:0];
      slot_start      = cycle + 1;
      control_index++;
    end

    smp_valid = 1'b0;
    if (sample_index < sample_count && int'(sample_table[sample_index][47:32]) == cycle) begin
      smp_valid = 1'b1;
      smp_elem  = sample_table[sample_index][31];
      smp_addr  = sample_table[sample_index][30:24];
      smp_data  = sample_table[sample_index][23:0];
      sample_index++;
    end

    wl_valid = 1'b0;
    if (reload_index < reload_count && int'(reload_table[reload_index][91:76]) == cycle) begin
      wl_valid = 1'b1;
      wl_addr  = reload_table[reload_index][72:64];
      wl_data  = reload_table[reload_index][63:0];
      reload_index++;
    end
  endtask

  task automatic check_cycle();
    int slot_cycle;
    slot_cycle = cycle - slot_start;

    // Partial beams, exactly at the expected cycles
    if (expected_index < expected_count && int'(expected_table[expected_index][55:40]) == cycle) begin
      if (!pb_valid) begin
        report($sformatf("pb_valid missing, expected %010h", expected_table[expected_index][39:0]));
      end else if (pb_data !== expected_table[expected_index][39:0]) begin
        report($sformatf("pb_data %010h, expected %010h", pb_data, expected_table[expected_index][39:0]));
      end
      expected_index++;
      beams_seen++;
    end else if (pb_valid) begin
      report("pb_valid without an expected partial beam");
    end

    // Port sharing on both banks
    if (u_pair.fft_rd_en && u_pair.spectrum_read) begin
      report("port A: FFT read meets MAC read");
    end
    if (u_pair.fft_wr_en && u_pair.ring_write) begin
      report("port B: FFT write meets ring write");
    end
    if (u_pair.fft_wr_en && slot_cycle > 470) begin
      report($sformatf("FFT write at slot cycle %0d", slot_cycle));
    end

    // No enable without an access
    if (u_pair.u_bank0.a_men && !(u_pair.u_bank0.a_ren || u_pair.u_bank0.a_wen)) begin
      report("bank 0 port A enabled without access");
    end
    if (u_pair.u_bank1.a_men && !(u_pair.u_bank1.a_ren || u_pair.u_bank1.a_wen)) begin
      report("bank 1 port A enabled without access");
    end
    if (u_pair.u_bank0.b_men && !(u_pair.u_bank0.b_ren || u_pair.u_bank0.b_wen)) begin
      report("bank 0 port B enabled without access");
    end
    if (u_pair.u_bank1.b_men && !(u_pair.u_bank1.b_ren || u_pair.u_bank1.b_wen)) begin
      report("bank 1 port B enabled without access");
    end
    if (u_pair.u_bank0.a_men !== (u_pair.fft_rd_en | u_pair.spectrum_read)) begin
      report("bank 0 port A enable differs from the requests");
    end
    if (u_pair.u_bank0.b_men !== (u_pair.fft_wr_en | u_pair.ring_write)) begin
      report("bank 0 port B enable differs from the requests");
    end
    if (u_pair.u_wram.men && !(u_pair.u_wram.ren || u_pair.u_wram.wen)) begin
      report("weight RAM enabled without access");
    end
    if (u_pair.u_wram.ren && u_pair.u_wram.wen) begin
      report("weight RAM read meets write");
    end

    // Reload word written within three cycles of its capture
    if (u_pair.word_valid_q) begin
      pending_word_age = 0;
    end
    if (pending_word_age >= 0) begin
      if (u_pair.u_wram.wen) begin
        pending_word_age = -1;
      end else if (pending_word_age == 3) begin
        report("reload word not written within three cycles");
        pending_word_age = -1;
      end else begin
        pending_word_age++;
      end
    end

    // Sample queue never overwrites an unwritten word
    if (u_pair.u_input.push0 && u_pair.u_input.have0_q[u_pair.u_input.tail0_q]) begin
      report("element 0 queue overflow");
    end
    if (u_pair.u_input.push1 && u_pair.u_input.have1_q[u_pair.u_input.tail1_q]) begin
      report("element 1 queue overflow");
    end
  endtask

  // ==========================================================================
  // BIST access through the partition
  // ==========================================================================

  task automatic bist_cycle(input logic request, input logic group, input logic port,
                            input logic write, input logic [8:0] address,
                            input logic [1:0] pattern);
    @(posedge clk);
    cycle++;
    #1;
    bist_req     = request;
    bist_group   = group;
    bist_port    = port;
    bist_we      = write;
    bist_addr    = address;
    bist_pattern = pattern;
    #2;
    check_cycle();
    fail_seen |= bist_fail;
  endtask

  // One write and two reads per macro group. The second read expects the
  // opposite pattern, so the collars of that group must report it.
  task automatic bist_sequence();
    bist_en = 1'b1;
    repeat (6) bist_cycle(1'b0, 1'b0, 1'b0, 1'b0, 9'd0, 2'b00);

    for (int group = 0; group < 2; group++) begin
      for (int port = 0; port < 2 - group; port++) begin
        bist_cycle(1'b1, group[0], port[0], 1'b1, 9'h135, 2'b10);
        fail_seen = 3'b000;
        bist_cycle(1'b1, group[0], port[0], 1'b0, 9'h135, 2'b10);
        repeat (10) bist_cycle(1'b0, group[0], 1'b0, 1'b0, 9'd0, 2'b00);
        if (fail_seen != 3'b000) begin
          report($sformatf("BIST group %0d port %0d: false fail %b", group, port, fail_seen));
        end
        bist_cycle(1'b1, group[0], port[0], 1'b0, 9'h135, 2'b11);
        repeat (10) bist_cycle(1'b0, group[0], 1'b0, 1'b0, 9'd0, 2'b00);
        if (fail_seen != (group == 0 ? 3'b011 : 3'b100)) begin
          report($sformatf("BIST group %0d port %0d: fail flags %b", group, port, fail_seen));
        end
      end
    end

    bist_en = 1'b0;
    repeat (12) bist_cycle(1'b0, 1'b0, 1'b0, 1'b0, 9'd0, 2'b00);
    if (u_pair.bank0_bist_en || u_pair.wram_bist_en || u_pair.collar_clock_enable) begin
      report("collars still active after BIST");
    end
    if (u_pair.u_collar_bank0.functional_block || u_pair.u_collar_wram.functional_block) begin
      report("functional enables still blocked after BIST");
    end
  endtask

  task automatic finish_test();
    if (sample_index != sample_count || reload_index != reload_count) begin
      report("stimulus not fully sent");
    end
    if (beams_seen != expected_count) begin
      report($sformatf("%0d of %0d partial beams seen", beams_seen, expected_count));
    end
    if (|bist_fail || |scan_out) begin
      report("bist_fail or scan_out set");
    end
    if (errors == 0) begin
      $display("PASS pair_tb: %0d partial beams, %0d cycles", beams_seen, cycle);
      $finish;
    end else begin
      $display("FAIL pair_tb: %0d errors", errors);
      $fatal(1, "pair_tb failed");
    end
  endtask

endmodule
