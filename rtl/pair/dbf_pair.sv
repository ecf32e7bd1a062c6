// ============================================================================
// dbf_pair.sv -- element-pair partition
// ============================================================================

module dbf_pair
  import dbf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Frame control
  input  logic              ctl_frame_start,
  input  logic              ctl_enable,
  input  logic              ctl_contrib,
  input  logic [1:0]        ctl_quarter,
  input  logic              ctl_plan,
  input  logic [3:0]        ctl_beam_en,

  // Samples
  input  logic              smp_valid,
  input  logic              smp_elem,
  input  logic [6:0]        smp_addr,
  input  logic [23:0]       smp_data,

  // Partial beams
  output logic              pb_valid,
  output logic [39:0]       pb_data,

  // Weight reload
  input  logic              wl_valid,
  input  logic [8:0]        wl_addr,
  input  logic [63:0]       wl_data,

  // Memory BIST
  input  logic              bist_en,
  input  logic              bist_req,
  input  logic              bist_group,
  input  logic              bist_port,
  input  logic              bist_we,
  input  logic [8:0]        bist_addr,
  input  logic [1:0]        bist_pattern,
  output logic [2:0]        bist_fail,

  // Scan
  input  logic              scan_en,
  input  logic              scan_mode,
  input  logic [PSCAN-1:0]  scan_in,
  output logic [PSCAN-1:0]  scan_out
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic        frame_start_q;
  logic        enable_q;
  logic        contrib_q;
  logic [1:0]  quarter_q;
  logic        plan_q;
  logic [3:0]  beam_enable_q;
  logic        sample_valid_q;
  logic        sample_element_q;
  logic [6:0]  sample_addr_q;
  logic [23:0] sample_data_q;
  logic        word_valid_q;
  logic [8:0]  word_addr_q;
  logic [63:0] word_data_q;
  logic        bist_en_q;
  logic        bist_req_q;
  logic        bist_group_q;
  logic        bist_port_q;
  logic        bist_we_q;
  logic [8:0]  bist_addr_q;
  logic [1:0]  bist_pattern_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_q  <= 1'b0;
      enable_q       <= 1'b0;
      contrib_q      <= 1'b0;
      quarter_q      <= 2'd0;
      plan_q         <= 1'b0;
      beam_enable_q  <= 4'd0;
      sample_valid_q <= 1'b0;
      word_valid_q   <= 1'b0;
      bist_en_q      <= 1'b0;
      bist_req_q     <= 1'b0;
    end else begin
      frame_start_q  <= ctl_frame_start;
      enable_q       <= ctl_enable;
      contrib_q      <= ctl_contrib;
      quarter_q      <= ctl_quarter;
      plan_q         <= ctl_plan;
      beam_enable_q  <= ctl_beam_en;
      sample_valid_q <= smp_valid;
      word_valid_q   <= wl_valid;
      bist_en_q      <= bist_en;
      bist_req_q     <= bist_req;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      sample_element_q <= smp_elem;
      sample_addr_q    <= smp_addr;
      sample_data_q    <= smp_data;
    end
  end

  // Loaded only with wl_valid, so the word waits here for its write slot
  always_ff @(posedge clk) begin
    if (wl_valid) begin
      word_addr_q <= wl_addr;
      word_data_q <= wl_data;
    end
  end

  always_ff @(posedge clk) begin
    bist_group_q   <= bist_group;
    bist_port_q    <= bist_port;
    bist_we_q      <= bist_we;
    bist_addr_q    <= bist_addr;
    bist_pattern_q <= bist_pattern;
  end

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic       fft_start;
  logic       fft_hold;
  logic [7:0] fft_src_lo_base;
  logic [7:0] fft_src_hi_base;
  logic [7:0] fft_dst_base;
  logic       fft_busy;
  logic       fft_clock_enable;
  logic       spectrum_read;
  logic [7:0] spectrum_addr;
  logic       weight_read;
  logic [8:0] weight_read_addr;
  logic       mac_step;
  logic       mac_spectrum_load;
  logic       mac_clock_enable;
  logic       input_write_slot;
  logic       input_flush;
  logic       weight_write_slot;

  dbf_pair_seq u_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .frame_start       (frame_start_q),
    .pair_enable       (enable_q),
    .contrib           (contrib_q),
    .quarter           (quarter_q),
    .plan              (plan_q),
    .beam_enable       (beam_enable_q),
    .fft_start         (fft_start),
    .fft_hold          (fft_hold),
    .fft_src_lo_base   (fft_src_lo_base),
    .fft_src_hi_base   (fft_src_hi_base),
    .fft_dst_base      (fft_dst_base),
    .fft_busy          (fft_busy),
    .fft_clock_enable  (fft_clock_enable),
    .spectrum_read     (spectrum_read),
    .spectrum_addr     (spectrum_addr),
    .weight_read       (weight_read),
    .weight_read_addr  (weight_read_addr),
    .mac_step          (mac_step),
    .mac_spectrum_load (mac_spectrum_load),
    .mac_clock_enable  (mac_clock_enable),
    .input_write_slot  (input_write_slot),
    .input_flush       (input_flush),
    .weight_write_slot (weight_write_slot)
  );

  // ==========================================================================
  // Unit clock gates
  // ==========================================================================

  logic       fft_clk;
  logic       mac_clk;
  logic       input_clk;
  logic       collar_clk;
  logic [2:0] collar_tail_q;
  logic       collar_clock_enable;

  // Collars keep their clock for eight cycles after BIST_EN falls, which
  // covers their guard cycles and the last compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collar_tail_q       <= 3'd0;
      collar_clock_enable <= 1'b0;
    end else begin
      if (bist_en_q) begin
        collar_tail_q <= 3'd7;
      end else if (collar_tail_q != 3'd0) begin
        collar_tail_q <= collar_tail_q - 3'd1;
      end
      collar_clock_enable <= bist_en | (collar_tail_q != 3'd0);
    end
  end

  dbf_clock_gate u_fft_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (fft_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (fft_clk)
  );

  dbf_clock_gate u_mac_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (mac_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (mac_clk)
  );

  dbf_clock_gate u_input_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sample_valid_q),
    .test_enable (scan_mode),
    .gated_clk   (input_clk)
  );

  dbf_clock_gate u_collar_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (collar_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (collar_clk)
  );

  // ==========================================================================
  // FFT engine
  // ==========================================================================

  logic        fft_rd_en;
  logic [7:0]  fft_rd_addr;
  logic        fft_wr_en;
  logic [7:0]  fft_wr_addr;
  logic [31:0] fft_wr_data0;
  logic [31:0] fft_wr_data1;
  logic [31:0] bank0_a_rdata;
  logic [31:0] bank1_a_rdata;

  dbf_fft_engine #(
    .INVERSE (1'b0)
  ) u_fft (
    .clk         (fft_clk),
    .rst_n       (rst_n),
    .start       (fft_start),
    .hold        (fft_hold),
    .src_lo_base (fft_src_lo_base),
    .src_hi_base (fft_src_hi_base),
    .dst_base    (fft_dst_base),
    .rd_en       (fft_rd_en),
    .rd_addr     (fft_rd_addr),
    .rd_data0    (bank0_a_rdata),
    .rd_data1    (bank1_a_rdata),
    .wr_en       (fft_wr_en),
    .wr_addr     (fft_wr_addr),
    .wr_data0    (fft_wr_data0),
    .wr_data1    (fft_wr_data1),
    .busy        (fft_busy)
  );

  // ==========================================================================
  // Input stage
  // ==========================================================================

  logic        ring_write;
  logic [7:0]  ring_addr;
  logic [31:0] ring_data0;
  logic [31:0] ring_data1;

  dbf_pair_input u_input (
    .clk            (clk),
    .storage_clk    (input_clk),
    .rst_n          (rst_n),
    .sample_valid   (sample_valid_q),
    .sample_element (sample_element_q),
    .sample_addr    (sample_addr_q),
    .sample_data    (sample_data_q),
    .write_slot     (input_write_slot),
    .flush          (input_flush),
    .ring_write     (ring_write),
    .ring_addr      (ring_addr),
    .ring_data0     (ring_data0),
    .ring_data1     (ring_data1)
  );

  // ==========================================================================
  // MAC
  // ==========================================================================

  logic [63:0] wram_rdata;

  dbf_pair_mac u_mac (
    .clk           (mac_clk),
    .rst_n         (rst_n),
    .step          (mac_step),
    .spectrum_load (mac_spectrum_load),
    .spectrum0     (bank0_a_rdata),
    .spectrum1     (bank1_a_rdata),
    .weight        (wram_rdata),
    .pb_valid      (pb_valid),
    .pb_data       (pb_data)
  );

  // ==========================================================================
  // Weight write
  // ==========================================================================

  logic        wram_men;
  logic        wram_wen;
  logic        wram_ren;
  logic [8:0]  wram_addr;
  logic [63:0] wram_din;

  dbf_pair_weights u_weights (
    .clk        (clk),
    .rst_n      (rst_n),
    .word_valid (word_valid_q),
    .word_addr  (word_addr_q),
    .word_data  (word_data_q),
    .write_slot (weight_write_slot),
    .mac_read   (weight_read),
    .mac_addr   (weight_read_addr),
    .wram_men   (wram_men),
    .wram_wen   (wram_wen),
    .wram_ren   (wram_ren),
    .wram_addr  (wram_addr),
    .wram_din   (wram_din)
  );

  // ==========================================================================
  // Bank port sharing
  // ==========================================================================

  logic        bank_a_men;
  logic [7:0]  bank_a_addr;
  logic        bank_b_men;
  logic [7:0]  bank_b_addr;
  logic [31:0] bank0_b_din;
  logic [31:0] bank1_b_din;

  // The engine issues no read in hold cycles, which carry the MAC reads
  assign bank_a_men  = fft_rd_en | spectrum_read;
  assign bank_a_addr = spectrum_read ? spectrum_addr : fft_rd_addr;

  // Ring writes use the phase that no engine write can reach
  assign bank_b_men  = fft_wr_en | ring_write;
  assign bank_b_addr = ring_write ? ring_addr : fft_wr_addr;
  assign bank0_b_din = ring_write ? ring_data0 : fft_wr_data0;
  assign bank1_b_din = ring_write ? ring_data1 : fft_wr_data1;

  // ==========================================================================
  // Banks and collars
  // ==========================================================================

  logic        bank_sel;
  logic        wram_sel;

  assign bank_sel = ~bist_group_q;
  assign wram_sel = bist_group_q;

  logic        bank0_a_men;
  logic        bank0_b_men;
  logic [31:0] bank0_b_rdata;
  logic        bank0_bist_en;
  logic        bank0_a_bist_men;
  logic        bank0_a_bist_wen;
  logic        bank0_a_bist_ren;
  logic [7:0]  bank0_a_bist_addr;
  logic [31:0] bank0_a_bist_din;
  logic        bank0_b_bist_men;
  logic        bank0_b_bist_wen;
  logic        bank0_b_bist_ren;
  logic [7:0]  bank0_b_bist_addr;
  logic [31:0] bank0_b_bist_din;
  logic        bank0_fail;

  dbf_bist_collar_2p u_collar_bank0 (
    .clk           (collar_clk),
    .rst_n         (rst_n),
    .bist_en       (bist_en_q),
    .bist_req      (bist_req_q),
    .bist_sel      (bank_sel),
    .bist_port     (bist_port_q),
    .bist_we       (bist_we_q),
    .bist_addr     (bist_addr_q[7:0]),
    .bist_pattern  (bist_pattern_q),
    .fail          (bank0_fail),
    .a_men_in      (bank_a_men),
    .b_men_in      (bank_b_men),
    .a_men_out     (bank0_a_men),
    .b_men_out     (bank0_b_men),
    .macro_bist_en (bank0_bist_en),
    .a_bist_men    (bank0_a_bist_men),
    .a_bist_wen    (bank0_a_bist_wen),
    .a_bist_ren    (bank0_a_bist_ren),
    .a_bist_addr   (bank0_a_bist_addr),
    .a_bist_din    (bank0_a_bist_din),
    .b_bist_men    (bank0_b_bist_men),
    .b_bist_wen    (bank0_b_bist_wen),
    .b_bist_ren    (bank0_b_bist_ren),
    .b_bist_addr   (bank0_b_bist_addr),
    .b_bist_din    (bank0_b_bist_din),
    .a_rdata       (bank0_a_rdata),
    .b_rdata       (bank0_b_rdata)
  );

  dbf_sram_2p u_bank0 (
    .clk         (clk),
    .a_men       (bank0_a_men),
    .a_wen       (1'b0),
    .a_ren       (bank_a_men),
    .a_addr      (bank_a_addr),
    .a_din       (32'd0),
    .a_rdata     (bank0_a_rdata),
    .b_men       (bank0_b_men),
    .b_wen       (bank_b_men),
    .b_ren       (1'b0),
    .b_addr      (bank_b_addr),
    .b_din       (bank0_b_din),
    .b_rdata     (bank0_b_rdata),
    .bist_en     (bank0_bist_en),
    .a_bist_men  (bank0_a_bist_men),
    .a_bist_wen  (bank0_a_bist_wen),
    .a_bist_ren  (bank0_a_bist_ren),
    .a_bist_addr (bank0_a_bist_addr),
    .a_bist_din  (bank0_a_bist_din),
    .b_bist_men  (bank0_b_bist_men),
    .b_bist_wen  (bank0_b_bist_wen),
    .b_bist_ren  (bank0_b_bist_ren),
    .b_bist_addr (bank0_b_bist_addr),
    .b_bist_din  (bank0_b_bist_din)
  );

  logic        bank1_a_men;
  logic        bank1_b_men;
  logic [31:0] bank1_b_rdata;
  logic        bank1_bist_en;
  logic        bank1_a_bist_men;
  logic        bank1_a_bist_wen;
  logic        bank1_a_bist_ren;
  logic [7:0]  bank1_a_bist_addr;
  logic [31:0] bank1_a_bist_din;
  logic        bank1_b_bist_men;
  logic        bank1_b_bist_wen;
  logic        bank1_b_bist_ren;
  logic [7:0]  bank1_b_bist_addr;
  logic [31:0] bank1_b_bist_din;
  logic        bank1_fail;

  dbf_bist_collar_2p u_collar_bank1 (
    .clk           (collar_clk),
    .rst_n         (rst_n),
    .bist_en       (bist_en_q),
    .bist_req      (bist_req_q),
    .bist_sel      (bank_sel),
    .bist_port     (bist_port_q),
    .bist_we       (bist_we_q),
    .bist_addr     (bist_addr_q[7:0]),
    .bist_pattern  (bist_pattern_q),
    .fail          (bank1_fail),
    .a_men_in      (bank_a_men),
    .b_men_in      (bank_b_men),
    .a_men_out     (bank1_a_men),
    .b_men_out     (bank1_b_men),
    .macro_bist_en (bank1_bist_en),
    .a_bist_men    (bank1_a_bist_men),
    .a_bist_wen    (bank1_a_bist_wen),
    .a_bist_ren    (bank1_a_bist_ren),
    .a_bist_addr   (bank1_a_bist_addr),
    .a_bist_din    (bank1_a_bist_din),
    .b_bist_men    (bank1_b_bist_men),
    .b_bist_wen    (bank1_b_bist_wen),
    .b_bist_ren    (bank1_b_bist_ren),
    .b_bist_addr   (bank1_b_bist_addr),
    .b_bist_din    (bank1_b_bist_din),
    .a_rdata       (bank1_a_rdata),
    .b_rdata       (bank1_b_rdata)
  );

  dbf_sram_2p u_bank1 (
    .clk         (clk),
    .a_men       (bank1_a_men),
    .a_wen       (1'b0),
    .a_ren       (bank_a_men),
    .a_addr      (bank_a_addr),
    .a_din       (32'd0),
    .a_rdata     (bank1_a_rdata),
    .b_men       (bank1_b_men),
    .b_wen       (bank_b_men),
    .b_ren       (1'b0),
    .b_addr      (bank_b_addr),
    .b_din       (bank1_b_din),
    .b_rdata     (bank1_b_rdata),
    .bist_en     (bank1_bist_en),
    .a_bist_men  (bank1_a_bist_men),
    .a_bist_wen  (bank1_a_bist_wen),
    .a_bist_ren  (bank1_a_bist_ren),
    .a_bist_addr (bank1_a_bist_addr),
    .a_bist_din  (bank1_a_bist_din),
    .b_bist_men  (bank1_b_bist_men),
    .b_bist_wen  (bank1_b_bist_wen),
    .b_bist_ren  (bank1_b_bist_ren),
    .b_bist_addr (bank1_b_bist_addr),
    .b_bist_din  (bank1_b_bist_din)
  );

  logic        wram_men_out;
  logic        wram_bist_en;
  logic        wram_bist_men;
  logic        wram_bist_wen;
  logic        wram_bist_ren;
  logic [8:0]  wram_bist_addr;
  logic [63:0] wram_bist_din;
  logic        wram_fail;

  dbf_bist_collar_1p u_collar_wram (
    .clk           (collar_clk),
    .rst_n         (rst_n),
    .bist_en       (bist_en_q),
    .bist_req      (bist_req_q),
    .bist_sel      (wram_sel),
    .bist_port     (bist_port_q),
    .bist_we       (bist_we_q),
    .bist_addr     (bist_addr_q),
    .bist_pattern  (bist_pattern_q),
    .fail          (wram_fail),
    .men_in        (wram_men),
    .men_out       (wram_men_out),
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
    .men       (wram_men_out),
    .wen       (wram_wen),
    .ren       (wram_ren),
    .addr      (wram_addr),
    .din       (wram_din),
    .rdata     (wram_rdata),
    .bist_en   (wram_bist_en),
    .bist_men  (wram_bist_men),
    .bist_wen  (wram_bist_wen),
    .bist_ren  (wram_bist_ren),
    .bist_addr (wram_bist_addr),
    .bist_din  (wram_bist_din)
  );

  // ==========================================================================
  // Fail flags
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 3'b000;
    end else begin
      bist_fail <= {wram_fail, bank1_fail, bank0_fail};
    end
  end

endmodule
