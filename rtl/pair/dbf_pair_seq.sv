// ============================================================================
// dbf_pair_seq.sv -- partition slot sequencer and unit clock enables
// ============================================================================

module dbf_pair_seq
  import dbf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Captured control
  input  logic       frame_start,
  input  logic       pair_enable,
  input  logic       contrib,
  input  logic [1:0] quarter,
  input  logic       plan,
  input  logic [3:0] beam_enable,

  // FFT engine
  output logic       fft_start,
  output logic       fft_hold,
  output logic [7:0] fft_src_lo_base,
  output logic [7:0] fft_src_hi_base,
  output logic [7:0] fft_dst_base,
  input  logic       fft_busy,
  output logic       fft_clock_enable,

  // MAC reads and pipeline strobes
  output logic       spectrum_read,
  output logic [7:0] spectrum_addr,
  output logic       weight_read,
  output logic [8:0] weight_read_addr,
  output logic       mac_step,
  output logic       mac_spectrum_load,
  output logic       mac_clock_enable,

  // Input stage and weight write
  output logic       input_write_slot,
  output logic       input_flush,
  output logic       weight_write_slot
);

  localparam logic [2:0] INPUT_PHASE = 3'(FFT_LAT % 8);
  localparam logic [2:0] MAC_TAIL    = 3'(PB_LAT - SRAM_LAT);

  logic [2:0] phase_q;
  logic [2:0] phase;
  logic [6:0] bin_q;
  logic [6:0] bin;
  logic       window;
  logic       late;
  logic [1:0] beam;
  logic [1:0] enable_history_q;
  logic       fft_armed;
  logic       mac_active;
  logic       beam_step;
  logic       step_d1_q;
  logic       step_d2_q;
  logic       spectrum_d1_q;
  logic       spectrum_d2_q;
  logic [2:0] mac_tail_q;

  // ==========================================================================
  // Slot position
  // ==========================================================================

  // Slot cycle c is {bin, phase}. The bin count stops at 64 (window closed)
  // while the phase keeps running for the input and weight write slots.
  assign phase  = frame_start ? 3'd0 : phase_q;
  assign bin    = frame_start ? 7'd0 : bin_q;
  assign window = ~bin[6];
  assign late   = bin[6] | (bin[5:0] == 6'd63 && phase == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 3'd0;
      bin_q   <= 7'd64;
    end else begin
      phase_q <= phase + 3'd1;
      if (phase == 3'd7 && window) begin
        bin_q <= bin + 7'd1;
      end else begin
        bin_q <= bin;
      end
    end
  end

  // ==========================================================================
  // Enable history
  // ==========================================================================

  // Bit 0 holds the enable of the running slot once its start has passed,
  // bit 1 that of the slot before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_history_q <= 2'b00;
    end else if (frame_start) begin
      enable_history_q <= {enable_history_q[0], pair_enable};
    end
  end

  // Queued samples are stale when the pair comes back after a disabled slot
  assign input_flush = frame_start & pair_enable & ~enable_history_q[0];

  // ==========================================================================
  // FFT control
  // ==========================================================================

  // The transform of frame s-1 is needed only if that frame can contribute
  assign fft_start = frame_start & enable_history_q[0] & enable_history_q[1];
  assign fft_armed = enable_history_q[0] & enable_history_q[1];
  assign fft_hold  = (phase == 3'd0);

  assign fft_src_lo_base = {1'b0, quarter - 2'd2, 5'd0};
  assign fft_src_hi_base = {1'b0, quarter - 2'd1, 5'd0};
  assign fft_dst_base    = {1'b1, quarter[0], 6'd0};

  // The engine must see its start on the clock edge that ends slot cycle 0,
  // one cycle before the start is known here. Its gate therefore opens from
  // cycle 511 of a slot whose successor will start a transform.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_clock_enable <= 1'b0;
    end else begin
      fft_clock_enable <= fft_start | fft_busy | (fft_armed & late);
    end
  end

  // ==========================================================================
  // MAC schedule
  // ==========================================================================

  assign beam       = phase[2:1];
  assign mac_active = contrib & (|beam_enable[BEAMS-1:0]);
  assign beam_step  = beam_enable[beam] && (32'(beam) < BEAMS);

  assign spectrum_read    = window & mac_active & (phase == 3'd0);
  assign spectrum_addr    = {1'b1, ~quarter[0], bin[0], bin[1], bin[2], bin[3], bin[4], bin[5]};
  assign weight_read      = window & contrib & ~phase[0] & beam_step;
  assign weight_read_addr = {plan, beam, bin[5:0]};

  // Align the strobes with the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_d1_q     <= 1'b0;
      step_d2_q     <= 1'b0;
      spectrum_d1_q <= 1'b0;
      spectrum_d2_q <= 1'b0;
    end else begin
      step_d1_q     <= weight_read;
      step_d2_q     <= step_d1_q;
      spectrum_d1_q <= spectrum_read;
      spectrum_d2_q <= spectrum_d1_q;
    end
  end

  assign mac_step          = step_d2_q;
  assign mac_spectrum_load = spectrum_d2_q;

  // Gate open from the spectrum capture until pb_valid of the last step has
  // been cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_tail_q       <= 3'd0;
      mac_clock_enable <= 1'b0;
    end else begin
      if (step_d1_q) begin
        mac_tail_q <= MAC_TAIL;
      end else if (mac_tail_q != 3'd0) begin
        mac_tail_q <= mac_tail_q - 3'd1;
      end
      mac_clock_enable <= step_d1_q | spectrum_d1_q | (mac_tail_q != 3'd0);
    end
  end

  // ==========================================================================
  // Write slots
  // ==========================================================================

  // Port B is free of FFT writes at this phase, and MAC reads of the weight
  // RAM fall only on even cycles
  assign input_write_slot  = (phase == INPUT_PHASE);
  assign weight_write_slot = phase[0];

endmodule
