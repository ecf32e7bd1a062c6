// ============================================================================
// dbf_fft_engine.sv -- radix-2 in-place 64-point FFT over two banks
// ============================================================================

module dbf_fft_engine
  import dbf_pkg::*;
#(
  parameter bit INVERSE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        hold,
  input  logic [7:0]  src_lo_base,
  input  logic [7:0]  src_hi_base,
  input  logic [7:0]  dst_base,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data0,
  input  logic [31:0] rd_data1,
  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data0,
  output logic [31:0] wr_data1,
  output logic        busy
);

  // A q read must come within Q_DEADLINE cycles of its p read, or the halved
  // sum is late for the p write. Otherwise the butterfly is abandoned, word p
  // is written back unchanged and read again after that write has issued.
  // One hold in eight cycles delays a q read by one cycle at most, so this
  // path stays idle in normal operation.
  localparam logic [3:0] Q_DEADLINE = 4'd6;
  localparam logic [3:0] RETRY_END  = 4'(FFT_LAT);

  // ==========================================================================
  // Read sequencer
  // ==========================================================================

  logic       reading;
  logic [2:0] stage;
  logic [4:0] butterfly;
  logic       half;
  logic       retry;
  logic [3:0] p_age;
  logic [7:0] src_lo;
  logic [7:0] src_hi;
  logic [1:0] dst_block;

  logic       issue_p;
  logic       issue_q;
  logic       abandon;
  logic       last_butterfly;
  logic [2:0] next_stage;
  logic [4:0] next_butterfly;
  logic [2:0] target_stage;
  logic [4:0] target_butterfly;
  logic [5:0] read_index;

  function automatic logic [5:0] word_index(
    input logic [2:0] stage_number,
    input logic [4:0] butterfly_number,
    input logic       upper
  );
    case (stage_number)
      3'd0:    word_index = {upper, butterfly_number};
      3'd1:    word_index = {butterfly_number[4], upper, butterfly_number[3:0]};
      3'd2:    word_index = {butterfly_number[4:3], upper, butterfly_number[2:0]};
      3'd3:    word_index = {butterfly_number[4:2], upper, butterfly_number[1:0]};
      3'd4:    word_index = {butterfly_number[4:1], upper, butterfly_number[0]};
      default: word_index = {butterfly_number, upper};
    endcase
  endfunction

  function automatic logic [7:0] word_address(
    input logic [2:0] stage_number,
    input logic [4:0] butterfly_number,
    input logic       upper
  );
    if (stage_number != 3'd0) begin
      word_address = {dst_block, word_index(stage_number, butterfly_number, upper)};
    end else if (upper) begin
      word_address = src_hi + 8'(butterfly_number);
    end else begin
      word_address = src_lo + 8'(butterfly_number);
    end
  endfunction

  assign rd_en          = reading & ~retry & ~hold;
  assign issue_p        = rd_en & ~half;
  assign issue_q        = rd_en & half;
  assign abandon        = reading & half & hold & (p_age == Q_DEADLINE);
  assign last_butterfly = (stage == 3'd5) & (butterfly == 5'd31);
  assign next_butterfly = butterfly + 5'd1;
  assign next_stage     = stage + 3'(butterfly == 5'd31);

  assign target_stage     = issue_q ? next_stage : stage;
  assign target_butterfly = issue_q ? next_butterfly : butterfly;
  assign read_index       = word_index(stage, butterfly, half);

  // Bases
  always_ff @(posedge clk) begin
    if (start) begin
      src_lo    <= src_lo_base;
      src_hi    <= src_hi_base;
      dst_block <= dst_base[7:6];
    end
  end

  // Butterfly counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      stage     <= 3'd0;
      butterfly <= 5'd0;
      half      <= 1'b0;
      retry     <= 1'b0;
      p_age     <= 4'd0;
    end else if (start) begin
      reading   <= 1'b1;
      stage     <= 3'd0;
      butterfly <= 5'd0;
      half      <= 1'b0;
      retry     <= 1'b0;
      p_age     <= 4'd0;
    end else if (issue_p) begin
      half  <= 1'b1;
      p_age <= 4'd1;
    end else if (issue_q) begin
      half      <= 1'b0;
      butterfly <= next_butterfly;
      stage     <= next_stage;
      reading   <= ~last_butterfly;
    end else if (abandon) begin
      half  <= 1'b0;
      retry <= 1'b1;
      p_age <= p_age + 4'd1;
    end else if (half | retry) begin
      p_age <= p_age + 4'd1;
      retry <= retry & (p_age != RETRY_END);
    end
  end

  // Read address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr <= 8'd0;
    end else if (start) begin
      rd_addr <= src_lo_base;
    end else if (rd_en | abandon) begin
      rd_addr <= word_address(target_stage, target_butterfly, issue_p);
    end
  end

  // ==========================================================================
  // Read-to-write delay line
  // ==========================================================================

  logic [FFT_LAT-1:1] read_pipe;
  logic [FFT_LAT-1:1] upper_pipe;
  logic [SRAM_LAT:1]  abandon_pipe;
  logic [5:0]         index_pipe [1:FFT_LAT-1];

  logic p_arrival;
  logic q_arrival;
  logic abandon_arrival;
  logic bank0_turn;
  logic p_departure;
  logic q_departure;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe    <= '0;
      abandon_pipe <= '0;
    end else begin
      read_pipe    <= {read_pipe[FFT_LAT-2:1], rd_en};
      abandon_pipe <= {abandon_pipe[SRAM_LAT-1:1], abandon};
    end
  end

  always_ff @(posedge clk) begin
    upper_pipe    <= {upper_pipe[FFT_LAT-2:1], half};
    index_pipe[1] <= read_index;
    for (int position = 2; position < FFT_LAT; position++) begin
      index_pipe[position] <= index_pipe[position-1];
    end
  end

  assign p_arrival       = read_pipe[SRAM_LAT] & ~upper_pipe[SRAM_LAT];
  assign q_arrival       = read_pipe[SRAM_LAT] & upper_pipe[SRAM_LAT];
  assign abandon_arrival = abandon_pipe[SRAM_LAT];
  assign bank0_turn      = read_pipe[SRAM_LAT+1] & upper_pipe[SRAM_LAT+1];
  assign p_departure     = read_pipe[FFT_LAT-1] & ~upper_pipe[FFT_LAT-1];
  assign q_departure     = read_pipe[FFT_LAT-1] & upper_pipe[FFT_LAT-1];

  // ==========================================================================
  // Butterfly inputs
  // ==========================================================================

  function automatic logic [33:0] difference(
    input logic [31:0] minuend,
    input logic [31:0] subtrahend
  );
    difference[16:0]  = {minuend[15], minuend[15:0]} - {subtrahend[15], subtrahend[15:0]};
    difference[33:17] = {minuend[31], minuend[31:16]} - {subtrahend[31], subtrahend[31:16]};
  endfunction

  // The halved sum always fits 16 bits, so it needs no saturation
  function automatic logic [31:0] halved_sum(
    input logic [31:0] augend,
    input logic [31:0] addend
  );
    logic [16:0] real_sum;
    logic [16:0] imag_sum;
    real_sum   = {augend[15], augend[15:0]} + {addend[15], addend[15:0]} + 17'd1;
    imag_sum   = {augend[31], augend[31:16]} + {addend[31], addend[31:16]} + 17'd1;
    halved_sum = {imag_sum[16:1], real_sum[16:1]};
  endfunction

  logic [31:0] a_word0;
  logic [31:0] a_word1;
  logic [33:0] difference0;
  logic [33:0] difference1;

  always_ff @(posedge clk) begin
    if (p_arrival) begin
      a_word0 <= rd_data0;
      a_word1 <= rd_data1;
    end
  end

  always_ff @(posedge clk) begin
    if (q_arrival) begin
      difference0 <= difference(a_word0, rd_data0);
      difference1 <= difference(a_word1, rd_data1);
    end
  end

  // ==========================================================================
  // Sum queue
  // ==========================================================================

  // Holds the p results of up to three butterflies between the q arrival and
  // the p write. An abandoned butterfly queues its unchanged a words.
  logic [63:0] sum_queue [0:2];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic        queue_push;

  assign queue_push = q_arrival | abandon_arrival;

  always_ff @(posedge clk) begin
    if (q_arrival) begin
      sum_queue[queue_write] <= {halved_sum(a_word1, rd_data1), halved_sum(a_word0, rd_data0)};
    end else if (abandon_arrival) begin
      sum_queue[queue_write] <= {a_word1, a_word0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
    end else begin
      if (queue_push) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (p_departure) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Twiddle and shared multiplier
  // ==========================================================================

  logic [4:0]  twiddle_index;
  logic [4:0]  twiddle_index_late;
  logic [15:0] table_real;
  logic [15:0] table_imag;
  logic [15:0] twiddle_real;
  logic [16:0] twiddle_sum;
  logic [16:0] twiddle_difference;
  logic [33:0] multiplier_word;
  logic [16:0] multiplier_real;
  logic [16:0] multiplier_imag;
  logic [17:0] multiplier_sum;
  logic [17:0] product_real;
  logic [17:0] product_imag;
  logic [35:0] bank0_product;

  always_ff @(posedge clk) begin
    if (issue_q) begin
      twiddle_index <= butterfly << stage;
    end
  end

  always_ff @(posedge clk) begin
    if (q_arrival) begin
      twiddle_index_late <= twiddle_index;
    end
  end

  dbf_twiddle_rom #(
    .INVERSE (INVERSE)
  ) u_twiddle_rom (
    .index  (twiddle_index_late),
    .w_real (table_real),
    .w_imag (table_imag)
  );

  // The multiplier pre-adds are formed here, as the operands are captured
  always_ff @(posedge clk) begin
    if (bank0_turn) begin
      twiddle_real       <= table_real;
      twiddle_sum        <= 17'($signed(table_real)) + 17'($signed(table_imag));
      twiddle_difference <= 17'($signed(table_imag)) - 17'($signed(table_real));
    end
  end

  // Bank 0 enters the multiplier one cycle ahead of bank 1
  assign multiplier_word = bank0_turn ? difference0 : difference1;

  always_ff @(posedge clk) begin
    multiplier_real <= multiplier_word[16:0];
    multiplier_imag <= multiplier_word[33:17];
    multiplier_sum  <= 18'($signed(multiplier_word[16:0])) + 18'($signed(multiplier_word[33:17]));
  end

  dbf_complex_mult u_complex_mult (
    .clk          (clk),
    .x_real       (multiplier_real),
    .x_imag       (multiplier_imag),
    .x_sum        (multiplier_sum),
    .w_real       (twiddle_real),
    .w_sum        (twiddle_sum),
    .w_difference (twiddle_difference),
    .y_real       (product_real),
    .y_imag       (product_imag)
  );

  always_ff @(posedge clk) begin
    bank0_product <= {product_imag, product_real};
  end

  // ==========================================================================
  // Write port
  // ==========================================================================

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      saturate = value[15:0];
    end else if (value[17]) begin
      saturate = 16'h8000;
    end else begin
      saturate = 16'h7fff;
    end
  endfunction

  // Results are tapped for an FFT_LAT of 10 with a four-stage multiplier.
  // Products are saturated on the way into the write register.
  always_ff @(posedge clk) begin
    if (q_departure) begin
      wr_data0 <= {saturate(bank0_product[35:18]), saturate(bank0_product[17:0])};
      wr_data1 <= {saturate(product_imag), saturate(product_real)};
    end else if (p_departure) begin
      wr_data0 <= sum_queue[queue_read][31:0];
      wr_data1 <= sum_queue[queue_read][63:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en   <= 1'b0;
      wr_addr <= 8'd0;
    end else begin
      wr_en <= read_pipe[FFT_LAT-1];
      if (read_pipe[FFT_LAT-1]) begin
        wr_addr <= {dst_block, index_pipe[FFT_LAT-1]};
      end
    end
  end

  // ==========================================================================
  // Busy
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (!reading && read_pipe == '0) begin
      busy <= 1'b0;
    end
  end

endmodule
