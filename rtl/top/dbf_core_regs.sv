// ============================================================================
// dbf_core_regs.sv -- core settings and register strobes in clk domain
// ============================================================================

module dbf_core_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Writes from the axil_clk domain
  input  logic        phase_toggle,
  input  logic        write_ctrl,
  input  logic        write_status,
  input  logic        write_swap,
  input  logic        write_wl_addr,
  input  logic        write_wl_data0,
  input  logic        write_wl_data1,
  input  logic        write_bist,
  input  logic [31:0] write_value,

  // Settings
  output logic        run,
  output logic [3:0]  pair_en,
  output logic [3:0]  beam_en,
  output logic        swap_req,
  output logic        order_err_clear,
  output logic        core_ready,

  // Weight word
  output logic        wl_req,
  output logic [1:0]  wl_pair,
  output logic [8:0]  wl_addr,
  output logic [63:0] wl_data,
  input  logic        wl_ack,
  output logic        wl_done,

  // BIST start
  output logic        bist_start,
  input  logic        bist_allowed
);

  logic phase_copy;
  logic first_phase;

  // axil_clk phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_copy <= 1'b0;
    end else begin
      phase_copy <= phase_toggle;
    end
  end

  assign first_phase = phase_toggle ^ phase_copy;

  // Core up flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // CTRL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run     <= 1'b0;
      pair_en <= 4'hF;
      beam_en <= 4'hF;
    end else if (write_ctrl && first_phase) begin
      run     <= write_value[0];
      pair_en <= write_value[7:4];
      beam_en <= write_value[11:8];
    end
  end

  // Command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_req        <= 1'b0;
      order_err_clear <= 1'b0;
      bist_start      <= 1'b0;
    end else begin
      swap_req        <= write_swap & first_phase & write_value[0];
      order_err_clear <= write_status & first_phase & write_value[3];
      bist_start      <= write_bist & first_phase & write_value[0] & bist_allowed;
    end
  end

  // Weight address, advanced when the word is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wl_pair <= 2'd0;
      wl_addr <= 9'd0;
    end else if (write_wl_addr && first_phase) begin
      wl_pair <= write_value[13:12];
      wl_addr <= write_value[8:0];
    end else if (wl_ack) begin
      wl_addr <= wl_addr + 9'd1;
    end
  end

  // Weight data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wl_data <= '0;
    end else begin
      if (write_wl_data0 && first_phase) begin
        wl_data[31:0] <= write_value;
      end
      if (write_wl_data1 && first_phase) begin
        wl_data[63:32] <= write_value;
      end
    end
  end

  // Word request and completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wl_req  <= 1'b0;
      wl_done <= 1'b0;
    end else if (write_wl_data1 && first_phase) begin
      wl_req  <= 1'b1;
      wl_done <= 1'b0;
    end else if (wl_ack) begin
      wl_req  <= 1'b0;
      wl_done <= 1'b1;
    end
  end

endmodule
