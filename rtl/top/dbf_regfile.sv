// ============================================================================
// dbf_regfile.sv -- register file across axil_clk and clk
// ============================================================================

module dbf_regfile (
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,
  input  logic        core_in_reset_axil,

  // AXI4-Lite slave
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // Settings
  output logic        run,
  output logic [3:0]  pair_en,
  output logic [3:0]  beam_en,
  output logic        swap_req,
  output logic        order_err_clear,

  // Status
  input  logic        swap_pending,
  input  logic        active_plan,
  input  logic        order_err,
  input  logic [1:0]  resident,
  input  logic        busy,
  input  logic [31:0] frames,

  // Weight reload
  output logic        wl_req,
  output logic [1:0]  wl_pair,
  output logic [8:0]  wl_addr,
  output logic [63:0] wl_data,
  input  logic        wl_ack,

  // BIST
  output logic        bist_start,
  input  logic        bist_allowed,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [3:0]  bist_fail_macro,
  input  logic [8:0]  bist_fail_addr
);

  logic        phase_toggle;
  logic        write_ctrl;
  logic        write_status;
  logic        write_swap;
  logic        write_wl_addr;
  logic        write_wl_data0;
  logic        write_wl_data1;
  logic        write_bist;
  logic [31:0] write_value;
  logic        core_ready;
  logic        wl_done;

  dbf_axil_slave u_axil_slave (
    .axil_clk           (axil_clk),
    .axil_rst_n         (axil_rst_n),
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
    .core_in_reset_axil (core_in_reset_axil),
    .core_ready         (core_ready),
    .run                (run),
    .pair_en            (pair_en),
    .beam_en            (beam_en),
    .swap_pending       (swap_pending),
    .active_plan        (active_plan),
    .order_err          (order_err),
    .resident           (resident),
    .busy               (busy),
    .frames             (frames),
    .wl_pair            (wl_pair),
    .wl_addr            (wl_addr),
    .wl_data0           (wl_data[31:0]),
    .wl_data1           (wl_data[63:32]),
    .wl_busy            (wl_req),
    .wl_done            (wl_done),
    .bist_allowed       (bist_allowed),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_fail_macro    (bist_fail_macro),
    .bist_fail_addr     (bist_fail_addr),
    .phase_toggle       (phase_toggle),
    .write_ctrl         (write_ctrl),
    .write_status       (write_status),
    .write_swap         (write_swap),
    .write_wl_addr      (write_wl_addr),
    .write_wl_data0     (write_wl_data0),
    .write_wl_data1     (write_wl_data1),
    .write_bist         (write_bist),
    .write_value        (write_value)
  );

  dbf_core_regs u_core_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase_toggle    (phase_toggle),
    .write_ctrl      (write_ctrl),
    .write_status    (write_status),
    .write_swap      (write_swap),
    .write_wl_addr   (write_wl_addr),
    .write_wl_data0  (write_wl_data0),
    .write_wl_data1  (write_wl_data1),
    .write_bist      (write_bist),
    .write_value     (write_value),
    .run             (run),
    .pair_en         (pair_en),
    .beam_en         (beam_en),
    .swap_req        (swap_req),
    .order_err_clear (order_err_clear),
    .core_ready      (core_ready),
    .wl_req          (wl_req),
    .wl_pair         (wl_pair),
    .wl_addr         (wl_addr),
    .wl_data         (wl_data),
    .wl_ack          (wl_ack),
    .wl_done         (wl_done),
    .bist_start      (bist_start),
    .bist_allowed    (bist_allowed)
  );

endmodule
