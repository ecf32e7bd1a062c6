// ============================================================================
// top_harness.svh -- dbf_top netlist, clocks and register port master
// ============================================================================

  localparam real PERIOD_NS = 8.333;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CTRL        = 8'h04;
  localparam logic [7:0] ADDR_STATUS      = 8'h08;
  localparam logic [7:0] ADDR_BIST_CTRL   = 8'h20;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h24;

  localparam logic [1:0] RESP_OKAY = 2'b00;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // axil_clk toggles with every rising edge of clk, so their rising edges
  // are aligned as the integration notes require
  logic   clk      = 1'b0;
  logic   axil_clk = 1'b0;
  longint cycle    = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk      = 1'b1;
      axil_clk = ~axil_clk;
      cycle    = cycle + 1;
      #(PERIOD_NS / 2.0);
      clk      = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n          = 1'b0;
  logic         axil_rst_n     = 1'b0;

  logic [7:0]   s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_bready  = 1'b0;
  logic [7:0]   s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_rready  = 1'b0;

  wire          s_axis_tready;
  wire  [31:0]  m_axis_tdata;
  wire  [1:0]   m_axis_tid;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  wire          s_axil_awready;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  wire  [`TOP_SCAN_WIDTH-1:0] scan_out;
  wire          bist_done;
  wire          bist_fail;

  dbf_top dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tdata   (24'd0),
    .s_axis_tid     (3'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // ==========================================================================
  // Errors
  // ==========================================================================

  int errors = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= 20)
      $display("[%0d] ERROR %s", cycle, message);
  endfunction

  // ==========================================================================
  // Register port master
  // ==========================================================================

  // The falling clk edge just ahead of a rising axil_clk edge. Outputs are
  // read and inputs driven there.
  task automatic axil_step();
    do
      @(negedge clk);
    while (axil_clk != 1'b0);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data,
                                output logic [1:0] response);
    int  waited;
    bit  pending;
    bit  answered;
    waited   = 0;
    pending  = 1'b1;
    answered = 1'b0;
    response = 2'bxx;
    axil_step();
    s_axil_awaddr = address;
    s_axil_wdata  = data;
    s_axil_wstrb  = 4'hF;
    s_axil_bready = 1'b1;
    while (!answered && waited < 400) begin
      s_axil_awvalid = pending;
      s_axil_wvalid  = pending;
      if (pending && s_axil_awready === 1'b1 && s_axil_wready === 1'b1)
        pending = 1'b0;
      if (s_axil_bvalid === 1'b1) begin
        answered = 1'b1;
        response = s_axil_bresp;
      end
      axil_step();
      waited++;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    if (!answered)
      error($sformatf("no write response from %h", address));
    else if ($isunknown(response))
      error($sformatf("write response %b from %h", response, address));
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data,
                               output logic [1:0] response);
    int  waited;
    bit  pending;
    bit  answered;
    waited   = 0;
    pending  = 1'b1;
    answered = 1'b0;
    data     = 'x;
    response = 2'bxx;
    axil_step();
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    while (!answered && waited < 400) begin
      s_axil_arvalid = pending;
      if (pending && s_axil_arready === 1'b1)
        pending = 1'b0;
      if (s_axil_rvalid === 1'b1) begin
        answered = 1'b1;
        data     = s_axil_rdata;
        response = s_axil_rresp;
      end
      axil_step();
      waited++;
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    if (!answered)
      error($sformatf("no read response from %h", address));
    else if ($isunknown(response) || $isunknown(data))
      error($sformatf("read of %h gives %h, response %b", address, data, response));
  endtask

  task automatic read_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    logic [1:0]  response;
    register_read(address, data, response);
    if (response !== RESP_OKAY || (data & mask) !== (expected & mask))
      error($sformatf("read of %h gives %h (%b), expected %h under mask %h",
                      address, data, response, expected, mask));
  endtask

  task automatic write_expect(logic [7:0] address, logic [31:0] data);
    logic [1:0] response;
    register_write(address, data, response);
    if (response !== RESP_OKAY)
      error($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  // Both resets held for 16 clk cycles (8 of axil_clk), twice the minimum,
  // and released together at a register port step
  task automatic apply_reset(bit assert_reset);
    rst_n      = !assert_reset;
    axil_rst_n = !assert_reset;
    repeat (16)
      @(negedge clk);
    axil_step();
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    logic [1:0]  response;
    int          tries;
    tries = 0;
    do begin
      register_read(ADDR_STATUS, status, response);
      tries++;
    end while ((response !== RESP_OKAY || status[0] !== 1'b0) && tries < 50 && errors == 0);
    if (response !== RESP_OKAY || status[0] !== 1'b0)
      error($sformatf("STATUS.CORE_RESET stays set (%h, %b)", status, response));
  endtask
