// ============================================================================
// dbf_axil_slave.sv -- AXI4-Lite slave and register map
// ============================================================================

module dbf_axil_slave
  import dbf_pkg::*;
(
  input  logic        axil_clk,
  input  logic        axil_rst_n,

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

  // Core state, clk domain
  input  logic        core_in_reset_axil,
  input  logic        core_ready,
  input  logic        run,
  input  logic [3:0]  pair_en,
  input  logic [3:0]  beam_en,
  input  logic        swap_pending,
  input  logic        active_plan,
  input  logic        order_err,
  input  logic [1:0]  resident,
  input  logic        busy,
  input  logic [31:0] frames,
  input  logic [1:0]  wl_pair,
  input  logic [8:0]  wl_addr,
  input  logic [31:0] wl_data0,
  input  logic [31:0] wl_data1,
  input  logic        wl_busy,
  input  logic        wl_done,
  input  logic        bist_allowed,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [3:0]  bist_fail_macro,
  input  logic [8:0]  bist_fail_addr,

  // Writes toward the clk domain
  output logic        phase_toggle,
  output logic        write_ctrl,
  output logic        write_status,
  output logic        write_swap,
  output logic        write_wl_addr,
  output logic        write_wl_data0,
  output logic        write_wl_data1,
  output logic        write_bist,
  output logic [31:0] write_value
);

  // --------------------------------------------------------------------------
  // Register map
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

  localparam logic [31:0] ID_VALUE         = 32'hDBF1_0000 + BEAMS;

  localparam logic [1:0]  RESP_OKAY        = 2'b00;
  localparam logic [1:0]  RESP_SLVERR      = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    READ_RESP,
    WRITE_ACCEPT,
    WRITE_HOLD,
    WRITE_RELOAD,
    WRITE_RESP
  } state_t;

  state_t      state;
  logic        core_reset;
  logic [7:0]  write_address;
  logic        write_full;

  logic        read_mapped;
  logic        read_core;
  logic        read_error;
  logic [31:0] read_value;

  logic        write_mapped;
  logic        write_core;
  logic        write_invalid;
  logic        write_wait;
  logic        write_refused;
  logic        write_commit;
  logic        bist_request;
  logic        reload_request;
  logic        write_decide;

  logic        bist_running;
  logic        bist_seen_busy;
  logic        bist_aborted;

  // Refuse core accesses from the first cycle of a core reset. The
  // synchronized flag alone rises a few cycles late.
  assign core_reset = core_in_reset_axil | ~core_ready;

  // --------------------------------------------------------------------------
  // Read decode
  // --------------------------------------------------------------------------

  always_comb begin
    read_mapped = 1'b1;
    read_core   = 1'b0;
    read_value  = '0;
    case (s_axil_araddr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_core  = 1'b1;
        read_value = {20'd0, beam_en, pair_en, 3'd0, run};
      end
      ADDR_STATUS: begin
        read_value = {25'd0, busy, resident, order_err, active_plan, swap_pending, core_reset};
      end
      ADDR_SWAP: begin
        read_core = 1'b1;
      end
      ADDR_WL_ADDR: begin
        read_core  = 1'b1;
        read_value = {18'd0, wl_pair, 3'd0, wl_addr};
      end
      ADDR_WL_DATA0: begin
        read_core  = 1'b1;
        read_value = wl_data0;
      end
      ADDR_WL_DATA1: begin
        read_core  = 1'b1;
        read_value = wl_data1;
      end
      ADDR_FRAMES: begin
        read_core  = 1'b1;
        read_value = frames;
      end
      ADDR_BIST_CTRL: begin
        read_core = 1'b1;
      end
      ADDR_BIST_STATUS: begin
        read_value = {7'd0, bist_fail_addr, 8'd0, bist_fail_macro, bist_aborted, bist_fail, bist_done, bist_busy};
      end
      default: begin
        read_mapped = 1'b0;
      end
    endcase
  end

  assign read_error = ~read_mapped | (read_core & core_reset);

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  always_comb begin
    write_mapped = 1'b1;
    write_core   = 1'b0;
    case (write_address)
      ADDR_ID,
      ADDR_BIST_STATUS: begin
        write_core = 1'b0;
      end
      ADDR_CTRL,
      ADDR_STATUS,
      ADDR_SWAP,
      ADDR_WL_ADDR,
      ADDR_WL_DATA0,
      ADDR_WL_DATA1,
      ADDR_FRAMES,
      ADDR_BIST_CTRL: begin
        write_core = 1'b1;
      end
      default: begin
        write_mapped = 1'b0;
        write_core   = 1'b0;
      end
    endcase
  end

  assign bist_request   = (write_address == ADDR_BIST_CTRL) & write_value[0];
  assign reload_request = (write_address == ADDR_WL_DATA1);

  // Hold core writes while a weight word is in flight. This keeps a swap or
  // a BIST start behind the word even when the write that sent it was
  // dropped by a register port reset.
  assign write_invalid = ~write_full | ~write_mapped | (write_core & core_reset);
  assign write_wait    = ~write_invalid & write_core & wl_busy;
  assign write_refused = write_invalid | (~write_wait & bist_request & ~bist_allowed);
  assign write_commit  = ~write_wait & ~write_refused;
  assign write_decide  = (state == WRITE_ACCEPT) | (state == WRITE_HOLD);

  // --------------------------------------------------------------------------
  // Address and data capture
  // --------------------------------------------------------------------------

  always_ff @(posedge axil_clk) begin
    if (state == IDLE) begin
      write_address <= s_axil_awaddr;
      write_value   <= s_axil_wdata;
      write_full    <= &s_axil_wstrb;
    end
  end

  // --------------------------------------------------------------------------
  // Transaction control
  // --------------------------------------------------------------------------

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      state          <= IDLE;
      s_axil_arready <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_rvalid  <= 1'b0;
      s_axil_rresp   <= RESP_OKAY;
      s_axil_rdata   <= '0;
      s_axil_bvalid  <= 1'b0;
      s_axil_bresp   <= RESP_OKAY;
    end else begin
      case (state)
        IDLE: begin
          if (s_axil_arvalid && s_axil_arready) begin
            s_axil_arready <= 1'b0;
            s_axil_rvalid  <= 1'b1;
            s_axil_rresp   <= read_error ? RESP_SLVERR : RESP_OKAY;
            s_axil_rdata   <= read_error ? '0 : read_value;
            state          <= READ_RESP;
          end else if (s_axil_awvalid && s_axil_wvalid && !s_axil_arvalid) begin
            s_axil_arready <= 1'b0;
            s_axil_awready <= 1'b1;
            s_axil_wready  <= 1'b1;
            state          <= WRITE_ACCEPT;
          end else begin
            s_axil_arready <= 1'b1;
          end
        end

        READ_RESP: begin
          if (s_axil_rready) begin
            s_axil_rvalid  <= 1'b0;
            s_axil_arready <= 1'b1;
            state          <= IDLE;
          end
        end

        WRITE_ACCEPT,
        WRITE_HOLD: begin
          s_axil_awready <= 1'b0;
          s_axil_wready  <= 1'b0;
          if (write_wait) begin
            state <= WRITE_HOLD;
          end else if (write_refused) begin
            s_axil_bvalid <= 1'b1;
            s_axil_bresp  <= RESP_SLVERR;
            state         <= WRITE_RESP;
          end else if (reload_request) begin
            state <= WRITE_RELOAD;
          end else begin
            s_axil_bvalid <= 1'b1;
            s_axil_bresp  <= RESP_OKAY;
            state         <= WRITE_RESP;
          end
        end

        // A core reset clears wl_done, and the write then ends with SLVERR.
        WRITE_RELOAD: begin
          if (wl_done) begin
            s_axil_bvalid <= 1'b1;
            s_axil_bresp  <= RESP_OKAY;
            state         <= WRITE_RESP;
          end else if (core_reset) begin
            s_axil_bvalid <= 1'b1;
            s_axil_bresp  <= RESP_SLVERR;
            state         <= WRITE_RESP;
          end
        end

        WRITE_RESP: begin
          if (s_axil_bready) begin
            s_axil_bvalid  <= 1'b0;
            s_axil_arready <= 1'b1;
            state          <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Strobes toward the clk domain
  // --------------------------------------------------------------------------

  // Each strobe is high for one axil_clk cycle. The clk domain takes it only
  // in the first clk cycle of that period, marked by phase_toggle.
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      phase_toggle   <= 1'b0;
      write_ctrl     <= 1'b0;
      write_status   <= 1'b0;
      write_swap     <= 1'b0;
      write_wl_addr  <= 1'b0;
      write_wl_data0 <= 1'b0;
      write_wl_data1 <= 1'b0;
      write_bist     <= 1'b0;
    end else begin
      phase_toggle   <= ~phase_toggle;
      write_ctrl     <= write_decide & write_commit & (write_address == ADDR_CTRL);
      write_status   <= write_decide & write_commit & (write_address == ADDR_STATUS);
      write_swap     <= write_decide & write_commit & (write_address == ADDR_SWAP);
      write_wl_addr  <= write_decide & write_commit & (write_address == ADDR_WL_ADDR);
      write_wl_data0 <= write_decide & write_commit & (write_address == ADDR_WL_DATA0);
      write_wl_data1 <= write_decide & write_commit & (write_address == ADDR_WL_DATA1);
      write_bist     <= write_decide & write_commit & (write_address == ADDR_BIST_CTRL);
    end
  end

  // --------------------------------------------------------------------------
  // BIST run tracking
  // --------------------------------------------------------------------------

  // Count a run as finished only after BUSY has been seen, because DONE of
  // the previous run can still read 1 just after a start. A run that the
  // core still reports busy is tracked again after axil_rst_n, so that a
  // core reset ending it is reported.
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      bist_running   <= 1'b0;
      bist_seen_busy <= 1'b0;
      bist_aborted   <= 1'b0;
    end else if (write_decide && write_commit && bist_request) begin
      bist_running   <= 1'b1;
      bist_seen_busy <= 1'b0;
      bist_aborted   <= 1'b0;
    end else if (bist_running || bist_busy) begin
      if (core_reset) begin
        bist_running <= 1'b0;
        bist_aborted <= 1'b1;
      end else if (bist_busy) begin
        bist_running   <= 1'b1;
        bist_seen_busy <= 1'b1;
      end else if (bist_seen_busy && bist_done) begin
        bist_running <= 1'b0;
      end
    end
  end

endmodule
