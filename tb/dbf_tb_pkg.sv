// ============================================================================
// dbf_tb_pkg.sv -- bit-exact reference model of the beamformer
// ============================================================================

`timescale 1ns/1ps

package dbf_tb_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int BEAM_COUNT   = 4;
  localparam int PAIR_COUNT   = 4;
  localparam int ELEMENTS     = 8;
  localparam int POINTS       = 64;
  localparam int INSTANTS     = 32;
  localparam int MAX_FRAMES   = 512;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CTRL        = 8'h04;
  localparam logic [7:0] ADDR_STATUS      = 8'h08;
  localparam logic [7:0] ADDR_SWAP        = 8'h0C;
  localparam logic [7:0] ADDR_WL_ADDR     = 8'h10;
  localparam logic [7:0] ADDR_WL_DATA0    = 8'h14;
  localparam logic [7:0] ADDR_WL_DATA1    = 8'h18;
  localparam logic [7:0] ADDR_FRAMES      = 8'h1C;
  localparam logic [7:0] ADDR_BIST_CTRL   = 8'h20;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h24;

  localparam logic [31:0] ID_VALUE        = 32'hDBF1_0000 + BEAM_COUNT;
  localparam logic [31:0] CTRL_RESET      = 32'h0000_0FF0;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ==========================================================================
  // SRAM fault injection
  // ==========================================================================

  // Read by the SRAM models in tb/models. A fault acts only in the macro
  // whose hierarchical name ends with fault_instance.
  localparam int FAULT_NONE       = 0;
  localparam int FAULT_STUCK_0    = 1;
  localparam int FAULT_STUCK_1    = 2;
  localparam int FAULT_COUPLING   = 3;
  localparam int FAULT_SLOW_WRITE = 4;
  localparam int FAULT_B_READ_1   = 5;
  localparam int FAULT_COMPLEMENT = 6;

  int    fault_kind      = FAULT_NONE;
  string fault_instance  = "";
  int    fault_address   = 0;
  int    fault_bit       = 0;
  int    fault_aggressor = 0;

  // Set by a test once its reset has acted. The SRAM models then require
  // MEN low at the clock edges on each side of a BIST_EN change, as the
  // macro datasheet does.
  bit    guard_check     = 1'b0;

  // In a flattened netlist the macro's name holds the hierarchy, with '/'
  // (u_bank0/u_macro) or with '.' and one more prefix (u_u_bank0.u_macro).
  // Both compare as the RTL path.
  function automatic string plain_name(string path);
    string name = "";
    for (int index = 0; index < path.len(); index++) begin
      if ((index == 0 || path[index - 1] == "." || path[index - 1] == "/") &&
          path.substr(index, index + 3) == "u_u_")
        index += 2;
      name = {name, (path[index] == "/") ? "." : string'(path[index])};
    end
    return name;
  endfunction

  function automatic bit fault_here(string path);
    string target;
    string name;
    if (fault_kind == FAULT_NONE || fault_instance.len() == 0)
      return 1'b0;
    target = plain_name(fault_instance);
    name = plain_name(path);
    if (name.len() < target.len())
      return 1'b0;
    return name.substr(name.len() - target.len(), name.len() - 1) == target;
  endfunction

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic longint rnd(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int bitrev6(int index);
    int result = 0;
    for (int bit_index = 0; bit_index < 6; bit_index++)
      result |= ((index >> bit_index) & 1) << (5 - bit_index);
    return result;
  endfunction

  function automatic int low16(logic [31:0] word);
    return int'(signed'(word[15:0]));
  endfunction

  function automatic int high16(logic [31:0] word);
    return int'(signed'(word[31:16]));
  endfunction

  function automatic logic [31:0] pack16(int quadrature, int in_phase);
    logic [15:0] q_bits = quadrature[15:0];
    logic [15:0] i_bits = in_phase[15:0];
    return {q_bits, i_bits};
  endfunction

  function automatic string control_text(logic [31:0] value);
    return $sformatf("RUN %0d PAIR_EN %b BEAM_EN %b", value[0], value[7:4], value[11:8]);
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  class beamformer_model;

    int twiddle_real [32];
    int twiddle_imag [32];

    // weight RAM image of every partition
    logic [63:0] weight [PAIR_COUNT][512];

    // ring quarters and settings per frame of the current run
    logic [23:0] quarter [MAX_FRAMES][ELEMENTS][INSTANTS];
    logic [3:0]  pair_enable [MAX_FRAMES];
    logic [3:0]  beam_enable [MAX_FRAMES];
    logic [3:0]  quarter_whole [MAX_FRAMES];

    int work_real [POINTS];
    int work_imag [POINTS];
    int spectrum_real [ELEMENTS][POINTS];
    int spectrum_imag [ELEMENTS][POINTS];
    int bank_real [POINTS];
    int bank_imag [POINTS];

    logic [31:0] output_word [BEAM_COUNT][INSTANTS];

    function new();
      for (int t = 0; t < 32; t++) begin
        real angle = 2.0 * 3.14159265358979323846 * t / 64.0;
        twiddle_real[t] = int'($floor(32767.0 * $cos(angle) + 0.5));
        twiddle_imag[t] = -int'($floor(32767.0 * $sin(angle) + 0.5));
      end
      foreach (weight[p, a])
        weight[p][a] = '0;
      foreach (quarter_whole[frame])
        quarter_whole[frame] = '0;
    endfunction

    // ------------------------------------------------------------------
    // Transform engine
    // ------------------------------------------------------------------

    function void butterfly(int p, int q, int wr, int wi);
      longint ar = work_real[p];
      longint ai = work_imag[p];
      longint br = work_real[q];
      longint bi = work_imag[q];
      longint dr = ar - br;
      longint di = ai - bi;
      work_real[p] = sat16((ar + br + 1) >>> 1);
      work_imag[p] = sat16((ai + bi + 1) >>> 1);
      work_real[q] = sat16(rnd(dr * wr - di * wi, 16));
      work_imag[q] = sat16(rnd(dr * wi + di * wr, 16));
    endfunction

    function void transform(bit inverse);
      for (int stage = 0; stage < 6; stage++) begin
        int half_span = 32 >> stage;
        for (int group = 0; group < (1 << stage); group++)
          for (int i = 0; i < half_span; i++) begin
            int p = 2 * half_span * group + i;
            int t = i << stage;
            butterfly(p, p + half_span, twiddle_real[t],
                      inverse ? -twiddle_imag[t] : twiddle_imag[t]);
          end
      end
    endfunction

    function int ring_value(logic [11:0] field);
      return int'(signed'(field)) * 8;
    endfunction

    // ------------------------------------------------------------------
    // Frame prediction
    // ------------------------------------------------------------------

    // A pair contributes when it is enabled for the frame and both ring
    // quarters that the frame reads were written in every instant
    function logic [3:0] contributing(int frame);
      if (frame == 0)
        return 4'b0000;
      return pair_enable[frame] & quarter_whole[frame] & quarter_whole[frame - 1];
    endfunction

    // fills output_word[beam][n - 32] for frame with the given plan
    function void predict(int frame, int plan);
      logic [3:0] pairs = contributing(frame);

      for (int element = 0; element < ELEMENTS; element++) begin
        if (pairs[element / 2]) begin
          for (int n = 0; n < INSTANTS; n++) begin
            work_real[n]      = ring_value(quarter[frame - 1][element][n][11:0]);
            work_imag[n]      = ring_value(quarter[frame - 1][element][n][23:12]);
            work_real[n + 32] = ring_value(quarter[frame][element][n][11:0]);
            work_imag[n + 32] = ring_value(quarter[frame][element][n][23:12]);
          end
          transform(1'b0);
          spectrum_real[element] = work_real;
          spectrum_imag[element] = work_imag;
        end
      end

      for (int beam = 0; beam < BEAM_COUNT; beam++) begin
        for (int k = 0; k < POINTS; k++) begin
          longint sum_real = 0;
          longint sum_imag = 0;
          for (int pair = 0; pair < PAIR_COUNT; pair++) begin
            if (pairs[pair]) begin
              logic [63:0] word = weight[pair][plan * 256 + beam * 64 + k];
              longint s0r = spectrum_real[2 * pair][bitrev6(k)];
              longint s0i = spectrum_imag[2 * pair][bitrev6(k)];
              longint s1r = spectrum_real[2 * pair + 1][bitrev6(k)];
              longint s1i = spectrum_imag[2 * pair + 1][bitrev6(k)];
              longint w0r = low16(word[31:0]);
              longint w0i = high16(word[31:0]);
              longint w1r = low16(word[63:32]);
              longint w1i = high16(word[63:32]);
              longint product_real = s0r * w0r - s0i * w0i + s1r * w1r - s1i * w1i;
              longint product_imag = s0r * w0i + s0i * w0r + s1r * w1i + s1i * w1r;
              sum_real += rnd(product_real, 14);
              sum_imag += rnd(product_imag, 14);
            end
          end
          bank_real[k] = sat16(sum_real);
          bank_imag[k] = sat16(sum_imag);
        end

        work_real = bank_real;
        work_imag = bank_imag;
        transform(1'b1);
        for (int n = 32; n < POINTS; n++)
          output_word[beam][n - 32] = pack16(work_imag[bitrev6(n)], work_real[bitrev6(n)]);
      end
    endfunction

    // ------------------------------------------------------------------
    // Model self-check against a floating-point DFT
    // ------------------------------------------------------------------

    // A full-scale tone must land in its own bin within rounding noise.
    function int self_check();
      int errors = 0;
      for (int bin = 0; bin < POINTS; bin += 7) begin
        for (int n = 0; n < POINTS; n++) begin
          real angle = 2.0 * 3.14159265358979323846 * bin * n / 64.0;
          work_real[n] = int'($floor(12000.0 * $cos(angle) + 0.5));
          work_imag[n] = int'($floor(12000.0 * $sin(angle) + 0.5));
        end
        transform(1'b0);
        for (int k = 0; k < POINTS; k++) begin
          real expect_real = (k == bin) ? 12000.0 : 0.0;
          real error_real = work_real[bitrev6(k)] - expect_real;
          real error_imag = work_imag[bitrev6(k)];
          if (error_real > 8.0 || error_real < -8.0 || error_imag > 8.0 || error_imag < -8.0)
            errors++;
        end
        for (int k = 0; k < POINTS; k++) begin
          bank_real[k] = work_real[bitrev6(k)];
          bank_imag[k] = work_imag[bitrev6(k)];
        end
        work_real = bank_real;
        work_imag = bank_imag;
        transform(1'b1);
        for (int n = 0; n < POINTS; n++) begin
          real angle = 2.0 * 3.14159265358979323846 * bin * n / 64.0;
          real error_real = work_real[bitrev6(n)] - 12000.0 / 64.0 * $cos(angle);
          real error_imag = work_imag[bitrev6(n)] - 12000.0 / 64.0 * $sin(angle);
          if (error_real > 3.0 || error_real < -3.0 || error_imag > 3.0 || error_imag < -3.0)
            errors++;
        end
      end
      return errors;
    endfunction

  endclass

endpackage
