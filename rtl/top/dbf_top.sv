// ============================================================================
// dbf_top.sv -- mazurka-dbf beamformer top level
// ============================================================================

module dbf_top
  import dbf_pkg::*;
(
  input  logic             clk,
  input  logic             axil_clk,
  input  logic             rst_n,
  input  logic             axil_rst_n,

  // Sample stream
  input  logic [23:0]      s_axis_tdata,
  input  logic [2:0]       s_axis_tid,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,

  // Beam stream
  output logic [31:0]      m_axis_tdata,
  output logic [1:0]       m_axis_tid,
  output logic             m_axis_tlast,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,

  // Register port
  input  logic [7:0]       s_axil_awaddr,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [7:0]       s_axil_araddr,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,

  // Scan
  input  logic             scan_clk,
  input  logic             scan_en,
  input  logic             scan_mode,
  input  logic [NSCAN-1:0] scan_in,
  output logic [NSCAN-1:0] scan_out,

  // BIST result
  output logic             bist_done,
  output logic             bist_fail
);

  // Clocks and resets
  logic        core_clk;
  logic        axil_clk_root;
  logic [3:0]  pair_clk;
  logic [1:0]  engine_clk;
  logic        bist_clk;
  logic        core_rst_n;
  logic        axil_rst_sync_n;
  logic        core_running_axil;
  logic [3:0]  pair_request;
  logic [1:0]  engine_request;

  // Settings and status
  logic        run;
  logic [3:0]  pair_en;
  logic [3:0]  beam_en;
  logic        swap_req;
  logic        order_err_clear;
  logic        order_err;
  logic        swap_pending;
  logic        active_plan;
  logic        busy;
  logic [31:0] frames;
  logic [1:0]  resident;

  // Frame sequencing
  logic        frame_advance;
  logic [1:0]  frame_index;
  logic        frame_complete;
  logic [3:0]  frame_whole;
  logic        frames_started;
  logic        ctl_frame_start;
  logic [3:0]  ctl_enable;
  logic [3:0]  ctl_contrib;
  logic [1:0]  ctl_quarter;
  logic        ctl_plan;
  logic [3:0]  ctl_beam_en;
  logic [3:0]  sample_request;

  // Samples to the partitions
  logic [3:0]  smp_valid;
  logic        smp_elem;
  logic [6:0]  smp_addr;
  logic [23:0] smp_data;

  // Partial beams and bank fill
  logic [3:0]  pb_valid;
  logic [39:0] pb_data [4];
  logic        fill_begin;
  logic [1:0]  fill_buffer;
  logic [3:0]  fill_beam_en;
  logic [3:0]  fill_contrib;
  logic [1:0]  fill_write;
  logic [7:0]  fill_addr;
  logic [31:0] fill_data0;
  logic [31:0] fill_data1;
  logic [1:0]  fill_bank_en;
  logic [1:0]  fill_request;

  // Inverse transforms
  logic [1:0]  ifft_start;
  logic [1:0]  ifft_buffer;
  logic [3:0]  ifft_beam_en;
  logic [1:0]  engine_hold;
  logic [1:0]  engine_hold_next;
  logic [1:0]  engine_busy;

  // Drain
  logic        drain_push;
  logic [1:0]  drain_push_buffer;
  logic [3:0]  drain_push_beam_en;
  logic [3:0]  drain_busy;
  logic        drain_active;
  logic [1:0]  drain_read;
  logic [7:0]  drain_addr;
  logic [1:0]  drain_bank_en;
  logic [1:0]  drain_request;
  logic [31:0] drain_data [2][2];

  // Weight reload
  logic        wl_req;
  logic [1:0]  wl_pair;
  logic [8:0]  wl_addr;
  logic [63:0] wl_data;
  logic        wl_ack;
  logic [3:0]  reload_request;
  logic        wl_valid;
  logic [8:0]  wl_word_addr;
  logic [63:0] wl_word_data;
  logic [3:0]  wl_pair_sel;

  // Memory BIST
  logic        bist_start;
  logic        bist_allowed;
  logic        bist_active;
  logic        bist_busy;
  logic [3:0]  bist_fail_macro;
  logic [8:0]  bist_fail_addr;
  logic        bist_en;
  logic        bist_req;
  logic        bist_group;
  logic        bist_port;
  logic        bist_we;
  logic [8:0]  bist_addr;
  logic [1:0]  bist_pattern;
  logic [11:0] pair_fail;
  logic [3:0]  top_fail;

  // ==========================================================================
  // Clock root and resets
  // ==========================================================================

  dbf_clock_root u_clock_root (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .rst_n          (core_rst_n),
    .pair_request   (pair_request),
    .engine_request (engine_request),
    .core_clk       (core_clk),
    .axil_clk_out   (axil_clk_root),
    .pair_clk       (pair_clk),
    .engine_clk     (engine_clk)
  );

  dbf_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  dbf_reset_sync u_axil_reset_sync (
    .clk       (axil_clk_root),
    .rst_n_in  (axil_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (axil_rst_sync_n)
  );

  // Core reset as seen by the register port. It is taken from the pin, so
  // that it asserts about as early as the core reset and releases after it.
  dbf_reset_sync u_core_flag_sync (
    .clk       (axil_clk_root),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_running_axil)
  );

  // ==========================================================================
  // Register file and weight reload
  // ==========================================================================

  dbf_regfile u_regfile (
    .clk                (core_clk),
    .axil_clk           (axil_clk_root),
    .rst_n              (core_rst_n),
    .axil_rst_n         (axil_rst_sync_n),
    .core_in_reset_axil (!core_running_axil),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .run                (run),
    .pair_en            (pair_en),
    .beam_en            (beam_en),
    .swap_req           (swap_req),
    .order_err_clear    (order_err_clear),
    .swap_pending       (swap_pending),
    .active_plan        (active_plan),
    .order_err          (order_err),
    .resident           (resident),
    .busy               (busy),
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
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .wl_req       (wl_req),
    .wl_pair      (wl_pair),
    .wl_addr      (wl_addr),
    .wl_data      (wl_data),
    .wl_ack       (wl_ack),
    .gate_request (reload_request),
    .wl_valid     (wl_valid),
    .wl_word_addr (wl_word_addr),
    .wl_word_data (wl_word_data),
    .wl_pair_sel  (wl_pair_sel),
    .bist_active  (bist_active),
    .bist_start   (bist_start),
    .resident     (resident)
  );

  // ==========================================================================
  // Frame sequencer and sample input
  // ==========================================================================

  dbf_frame_seq u_frame_seq (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .run                (run),
    .pair_en            (pair_en),
    .beam_en            (beam_en),
    .swap_req           (swap_req),
    .bist_active        (bist_active),
    .bist_busy          (bist_busy),
    .bist_start         (bist_start),
    .bist_allowed       (bist_allowed),
    .frame_complete     (frame_complete),
    .frame_whole        (frame_whole),
    .started            (frames_started),
    .drain_busy         (drain_busy),
    .drain_active       (drain_active),
    .engine_busy        (engine_busy),
    .frame_advance      (frame_advance),
    .frame_index        (frame_index),
    .ctl_frame_start    (ctl_frame_start),
    .ctl_enable         (ctl_enable),
    .ctl_contrib        (ctl_contrib),
    .ctl_quarter        (ctl_quarter),
    .ctl_plan           (ctl_plan),
    .ctl_beam_en        (ctl_beam_en),
    .fill_begin         (fill_begin),
    .fill_buffer        (fill_buffer),
    .fill_beam_en       (fill_beam_en),
    .fill_contrib       (fill_contrib),
    .ifft_start         (ifft_start),
    .ifft_buffer        (ifft_buffer),
    .ifft_beam_en       (ifft_beam_en),
    .engine_hold        (engine_hold),
    .engine_hold_next   (engine_hold_next),
    .drain_push         (drain_push),
    .drain_push_buffer  (drain_push_buffer),
    .drain_push_beam_en (drain_push_beam_en),
    .swap_pending       (swap_pending),
    .active_plan        (active_plan),
    .busy               (busy),
    .frames             (frames),
    .sample_request     (sample_request),
    .reload_request     (reload_request),
    .fill_request       (fill_request),
    .drain_request      (drain_request),
    .pair_request       (pair_request),
    .engine_request     (engine_request)
  );

  dbf_stream_in u_stream_in (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tid          (s_axis_tid),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .run                 (run),
    .bist_active         (bist_active),
    .pair_enable_current (ctl_enable),
    .pair_enable_request (pair_en),
    .frame_index         (frame_index),
    .frame_advance       (frame_advance),
    .frame_complete      (frame_complete),
    .frame_whole         (frame_whole),
    .started             (frames_started),
    .order_err_clear     (order_err_clear),
    .order_err           (order_err),
    .smp_valid           (smp_valid),
    .smp_elem            (smp_elem),
    .smp_addr            (smp_addr),
    .smp_data            (smp_data),
    .sample_request      (sample_request)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  dbf_pair u_pair0 (
    .clk             (pair_clk[0]),
    .rst_n           (core_rst_n),
    .ctl_frame_start (ctl_frame_start),
    .ctl_enable      (ctl_enable[0]),
    .ctl_contrib     (ctl_contrib[0]),
    .ctl_quarter     (ctl_quarter),
    .ctl_plan        (ctl_plan),
    .ctl_beam_en     (ctl_beam_en),
    .smp_valid       (smp_valid[0]),
    .smp_elem        (smp_elem),
    .smp_addr        (smp_addr),
    .smp_data        (smp_data),
    .pb_valid        (pb_valid[0]),
    .pb_data         (pb_data[0]),
    .wl_valid        (wl_valid && wl_pair_sel[0]),
    .wl_addr         (wl_word_addr),
    .wl_data         (wl_word_data),
    .bist_en         (bist_en),
    .bist_req        (bist_req),
    .bist_group      (bist_group),
    .bist_port       (bist_port),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_fail       (pair_fail[2:0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[4:0]),
    .scan_out        (scan_out[4:0])
  );

  dbf_pair u_pair1 (
    .clk             (pair_clk[1]),
    .rst_n           (core_rst_n),
    .ctl_frame_start (ctl_frame_start),
    .ctl_enable      (ctl_enable[1]),
    .ctl_contrib     (ctl_contrib[1]),
    .ctl_quarter     (ctl_quarter),
    .ctl_plan        (ctl_plan),
    .ctl_beam_en     (ctl_beam_en),
    .smp_valid       (smp_valid[1]),
    .smp_elem        (smp_elem),
    .smp_addr        (smp_addr),
    .smp_data        (smp_data),
    .pb_valid        (pb_valid[1]),
    .pb_data         (pb_data[1]),
    .wl_valid        (wl_valid && wl_pair_sel[1]),
    .wl_addr         (wl_word_addr),
    .wl_data         (wl_word_data),
    .bist_en         (bist_en),
    .bist_req        (bist_req),
    .bist_group      (bist_group),
    .bist_port       (bist_port),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_fail       (pair_fail[5:3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[9:5]),
    .scan_out        (scan_out[9:5])
  );

  dbf_pair u_pair2 (
    .clk             (pair_clk[2]),
    .rst_n           (core_rst_n),
    .ctl_frame_start (ctl_frame_start),
    .ctl_enable      (ctl_enable[2]),
    .ctl_contrib     (ctl_contrib[2]),
    .ctl_quarter     (ctl_quarter),
    .ctl_plan        (ctl_plan),
    .ctl_beam_en     (ctl_beam_en),
    .smp_valid       (smp_valid[2]),
    .smp_elem        (smp_elem),
    .smp_addr        (smp_addr),
    .smp_data        (smp_data),
    .pb_valid        (pb_valid[2]),
    .pb_data         (pb_data[2]),
    .wl_valid        (wl_valid && wl_pair_sel[2]),
    .wl_addr         (wl_word_addr),
    .wl_data         (wl_word_data),
    .bist_en         (bist_en),
    .bist_req        (bist_req),
    .bist_group      (bist_group),
    .bist_port       (bist_port),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_fail       (pair_fail[8:6]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[14:10]),
    .scan_out        (scan_out[14:10])
  );

  dbf_pair u_pair3 (
    .clk             (pair_clk[3]),
    .rst_n           (core_rst_n),
    .ctl_frame_start (ctl_frame_start),
    .ctl_enable      (ctl_enable[3]),
    .ctl_contrib     (ctl_contrib[3]),
    .ctl_quarter     (ctl_quarter),
    .ctl_plan        (ctl_plan),
    .ctl_beam_en     (ctl_beam_en),
    .smp_valid       (smp_valid[3]),
    .smp_elem        (smp_elem),
    .smp_addr        (smp_addr),
    .smp_data        (smp_data),
    .pb_valid        (pb_valid[3]),
    .pb_data         (pb_data[3]),
    .wl_valid        (wl_valid && wl_pair_sel[3]),
    .wl_addr         (wl_word_addr),
    .wl_data         (wl_word_data),
    .bist_en         (bist_en),
    .bist_req        (bist_req),
    .bist_group      (bist_group),
    .bist_port       (bist_port),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_fail       (pair_fail[11:9]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[19:15]),
    .scan_out        (scan_out[19:15])
  );

  // Top chains are stitched in the flow
  assign scan_out[NSCAN-1:4*PSCAN] = '0;

  // ==========================================================================
  // Beam sum
  // ==========================================================================

  dbf_beam_sum u_beam_sum (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_mode    (scan_mode),
    .fill_begin   (fill_begin),
    .fill_buffer  (fill_buffer),
    .fill_beam_en (fill_beam_en),
    .fill_contrib (fill_contrib),
    .pb_valid     (pb_valid),
    .pb_data      (pb_data),
    .fill_write   (fill_write),
    .fill_addr    (fill_addr),
    .fill_data0   (fill_data0),
    .fill_data1   (fill_data1),
    .fill_bank_en (fill_bank_en),
    .fill_request (fill_request)
  );

  // ==========================================================================
  // Inverse transforms
  // ==========================================================================

  dbf_ifft_unit u_ifft0 (
    .clk           (engine_clk[0]),
    .rst_n         (core_rst_n),
    .hold          (engine_hold[0]),
    .start         (ifft_start[0]),
    .buffer        (ifft_buffer),
    .bank_en       (ifft_beam_en[1:0]),
    .busy          (engine_busy[0]),
    .fill_write    (fill_write[0]),
    .fill_addr     (fill_addr),
    .fill_data0    (fill_data0),
    .fill_data1    (fill_data1),
    .fill_bank_en  (fill_bank_en),
    .drain_read    (drain_read[0]),
    .drain_addr    (drain_addr),
    .drain_bank_en (drain_bank_en),
    .drain_data0   (drain_data[0][0]),
    .drain_data1   (drain_data[0][1]),
    .bist_en       (bist_en),
    .bist_req      (bist_req),
    .bist_sel      (!bist_group),
    .bist_port     (bist_port),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr[7:0]),
    .bist_pattern  (bist_pattern),
    .bist_fail     (top_fail[1:0])
  );

  dbf_ifft_unit u_ifft1 (
    .clk           (engine_clk[1]),
    .rst_n         (core_rst_n),
    .hold          (engine_hold[1]),
    .start         (ifft_start[1]),
    .buffer        (ifft_buffer),
    .bank_en       (ifft_beam_en[3:2]),
    .busy          (engine_busy[1]),
    .fill_write    (fill_write[1]),
    .fill_addr     (fill_addr),
    .fill_data0    (fill_data0),
    .fill_data1    (fill_data1),
    .fill_bank_en  (fill_bank_en),
    .drain_read    (drain_read[1]),
    .drain_addr    (drain_addr),
    .drain_bank_en (drain_bank_en),
    .drain_data0   (drain_data[1][0]),
    .drain_data1   (drain_data[1][1]),
    .bist_en       (bist_en),
    .bist_req      (bist_req),
    .bist_sel      (!bist_group),
    .bist_port     (bist_port),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr[7:0]),
    .bist_pattern  (bist_pattern),
    .bist_fail     (top_fail[3:2])
  );

  // ==========================================================================
  // Output stream
  // ==========================================================================

  dbf_stream_out u_stream_out (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_mode          (scan_mode),
    .engine_hold_next   (engine_hold_next),
    .drain_push         (drain_push),
    .drain_push_buffer  (drain_push_buffer),
    .drain_push_beam_en (drain_push_beam_en),
    .drain_busy         (drain_busy),
    .drain_active       (drain_active),
    .drain_read         (drain_read),
    .drain_addr         (drain_addr),
    .drain_bank_en      (drain_bank_en),
    .drain_request      (drain_request),
    .engine0_data0      (drain_data[0][0]),
    .engine0_data1      (drain_data[0][1]),
    .engine1_data0      (drain_data[1][0]),
    .engine1_data1      (drain_data[1][1]),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tid         (m_axis_tid),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  // Clocked only from the start request until the run has left the macros
  dbf_clock_gate u_bist_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (bist_start || bist_busy || bist_active),
    .test_enable (scan_mode),
    .gated_clk   (bist_clk)
  );

  dbf_bist_ctrl u_bist_ctrl (
    .clk          (bist_clk),
    .rst_n        (core_rst_n),
    .start        (bist_start),
    .active       (bist_active),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_fail),
    .fail_macro   (bist_fail_macro),
    .fail_addr    (bist_fail_addr),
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

endmodule
