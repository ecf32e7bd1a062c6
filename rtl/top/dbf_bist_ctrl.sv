// ============================================================================
// dbf_bist_ctrl.sv -- memory BIST sequencer with first-fail capture
// ============================================================================

module dbf_bist_ctrl
  import dbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,

  // Status
  output logic        active,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [3:0]  fail_macro,
  output logic [8:0]  fail_addr,

  // Collar bus
  output logic        bist_en,
  output logic        bist_req,
  output logic        bist_group,
  output logic        bist_port,
  output logic        bist_we,
  output logic [8:0]  bist_addr,
  output logic [1:0]  bist_pattern,

  // Compare results
  input  logic [11:0] pair_fail,
  input  logic [3:0]  top_fail
);

  // ==========================================================================
  // Latencies and waits
  // ==========================================================================

  localparam int BIST_COLLAR_LAT = 4;

  // The partition adds one input flop on the bus and one output flop on
  // bist_fail. Top fails are delayed by the same two cycles so that one
  // address history serves all 16 macros.
  localparam int PAIR_EXTRA_LAT = 2;
  localparam int FAIL_LAT       = BIST_COLLAR_LAT + PAIR_EXTRA_LAT;

  // Root clock gates must be open before bist_en reaches a partition, and
  // must stay open until every collar has seen it fall.
  localparam int GATE_WAIT  = 4;
  localparam int LEAVE_WAIT = 4;

  // Requests reach a partition collar once bist_en has been high there for
  // two cycles. An earlier request would fall in the guard and be dropped.
  localparam int ENTER_WAIT = 1;

  localparam logic [2:0] LAST_ELEMENT = 3'd7;

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  //
  // Every group runs eight elements. Value 0 is the background of the
  // element and value 1 its complement.
  //
  //   element  order               operations          pattern
  //   0        up                  w0                  solid
  //   1        up                  r0 w1               solid
  //   2        up                  r1 w0               solid
  //   3        down                r0 w1               solid
  //   4        down                r1 w0               solid
  //   5        up                  r0                  solid
  //   6        address complement  w1 w0 r0 w0 w1 r1   checkerboard
  //   7        address complement  w0 r0               checkerboard
  //
  // Elements 0 to 5 are March C-. Element 6 combines two detection
  // conditions of Table I in "A New Test Paradigm for Semiconductor Memories
  // in the Nano-Era", section VI-A. Two writes of opposite data issued back to
  // back expose a slow write driver, and address complement order with fast
  // row (a, ~a, a+1, ~(a+1) and so on) exposes a late word line, as in the
  // combined test of section VI-B. Every step to the next word changes the
  // row address. Each write pair is checked by the read after it, so both
  // transitions are seen under write-after-write stress. Weak faults of this
  // kind pass a plain march test, as section II of "DFT Scheme for
  // Hard-to-Detect Faults in FinFET SRAMs" explains.
  //
  // The checkerboard gives every word a second background. Words a and ~a
  // hold opposite data, so the step from a to ~a also reverses the data on
  // the bit lines right at the row change.
  //
  // In group 0 the first write pair goes through port A and is read through
  // port B, and the second goes through port B and is read through port A.
  // Port B is the write port of the datapath, so its write driver gets the
  // same stress.
  //
  // Element 6 finishes each word before it steps to the complement, so the
  // first write to ~a, the one right after the row change, is overwritten
  // before any read. Element 7 makes that write the one that is read: every
  // word holds 1 from element 6, the write of 0 to ~a follows the write of
  // 0 to a two cycles earlier (opposite data on the bit lines, since a and
  // ~a hold opposite checkerboard phases), and the read right after it sees
  // a write that the row change made fail. It is the transition write and
  // read in address complement order of the combined test of section VI-B.

  typedef enum logic [2:0] {
    IDLE,
    OPEN,
    ENTER,
    TEST,
    DRAIN,
    LEAVE
  } state_t;

  state_t      state;
  logic [3:0]  wait_count;
  logic        running;

  logic        group;
  logic [2:0]  element;
  logic [2:0]  operation;
  logic [8:0]  word;

  logic        operation_write;
  logic        operation_value;
  logic        operation_port;
  logic        operation_last;
  logic        word_last;
  logic        element_last;
  logic        sequence_end;
  logic        descending;
  logic        complement_order;
  logic [8:0]  address;

  // Operation table
  always_comb begin
    operation_write = 1'b0;
    operation_value = 1'b0;
    operation_port  = 1'b0;
    operation_last  = 1'b0;
    case (element)
      3'd0: begin
        operation_write = 1'b1;
        operation_last  = 1'b1;
      end
      3'd1,
      3'd3: begin
        operation_write = operation[0];
        operation_value = operation[0];
        operation_last  = operation[0];
      end
      3'd2,
      3'd4: begin
        operation_write = operation[0];
        operation_value = ~operation[0];
        operation_last  = operation[0];
      end
      3'd5: begin
        operation_last  = 1'b1;
      end
      3'd7: begin
        operation_write = ~operation[0];
        operation_last  = operation[0];
      end
      default: begin
        case (operation)
          3'd0: begin
            operation_write = 1'b1;
            operation_value = 1'b1;
          end
          3'd1: begin
            operation_write = 1'b1;
          end
          3'd2: begin
            operation_port  = ~group;
          end
          3'd3: begin
            operation_write = 1'b1;
            operation_port  = ~group;
          end
          3'd4: begin
            operation_write = 1'b1;
            operation_value = 1'b1;
            operation_port  = ~group;
          end
          default: begin
            operation_value = 1'b1;
            operation_last  = 1'b1;
          end
        endcase
      end
    endcase
  end

  // Address order
  assign descending       = (element == 3'd3) | (element == 3'd4);
  assign complement_order = (element == 3'd6) | (element == 3'd7);

  always_comb begin
    if (complement_order & group) begin
      address = {word[0], word[8:1] ^ {8{word[0]}}};
    end else if (complement_order) begin
      address = {1'b0, word[0], word[7:1] ^ {7{word[0]}}};
    end else if (descending & group) begin
      address = ~word;
    end else if (descending) begin
      address = {1'b0, ~word[7:0]};
    end else begin
      address = word;
    end
  end

  // End of word, element and run
  assign word_last    = group ? (&word) : (&word[7:0]);
  assign element_last = (element == LAST_ELEMENT);
  assign sequence_end = operation_last & word_last & element_last & group;

  // Sequence counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group     <= 1'b0;
      element   <= 3'd0;
      operation <= 3'd0;
      word      <= 9'd0;
    end else if (state == TEST) begin
      if (!operation_last) begin
        operation <= operation + 3'd1;
      end else begin
        operation <= 3'd0;
        if (!word_last) begin
          word <= word + 9'd1;
        end else begin
          word <= 9'd0;
          if (!element_last) begin
            element <= element + 3'd1;
          end else begin
            element <= 3'd0;
            group   <= ~group;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Run control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= 4'd0;
      running    <= 1'b0;
      done       <= 1'b0;
      bist_en    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= OPEN;
            wait_count <= 4'(GATE_WAIT - 1);
            running    <= 1'b1;
            done       <= 1'b0;
          end
        end
        OPEN: begin
          if (wait_count == 4'd0) begin
            state      <= ENTER;
            wait_count <= 4'(ENTER_WAIT - 1);
            bist_en    <= 1'b1;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end
        ENTER: begin
          if (wait_count == 4'd0) begin
            state <= TEST;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end
        TEST: begin
          if (sequence_end) begin
            state      <= DRAIN;
            wait_count <= 4'(FAIL_LAT - 1);
          end
        end
        DRAIN: begin
          if (wait_count == 4'd0) begin
            state      <= LEAVE;
            wait_count <= 4'(LEAVE_WAIT - 1);
            bist_en    <= 1'b0;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end
        LEAVE: begin
          if (wait_count == 4'd0) begin
            state   <= IDLE;
            running <= 1'b0;
            done    <= 1'b1;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign active = running;
  assign busy   = running;

  // Bus registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_req <= 1'b0;
    end else begin
      bist_req <= (state == TEST);
    end
  end

  always_ff @(posedge clk) begin
    bist_group   <= group;
    bist_port    <= operation_port;
    bist_we      <= operation_write;
    bist_addr    <= address;
    bist_pattern <= {complement_order, operation_value};
  end

  // ==========================================================================
  // First fail
  // ==========================================================================

  logic [3:0]  top_fail_delayed [PAIR_EXTRA_LAT];
  logic [8:0]  address_history  [FAIL_LAT];
  logic [15:0] fail_vector;
  logic        fail_seen;
  logic [3:0]  first_macro;

  // Top alignment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < PAIR_EXTRA_LAT; stage++) begin
        top_fail_delayed[stage] <= 4'd0;
      end
    end else begin
      top_fail_delayed[0] <= top_fail;
      for (int stage = 1; stage < PAIR_EXTRA_LAT; stage++) begin
        top_fail_delayed[stage] <= top_fail_delayed[stage - 1];
      end
    end
  end

  // Issued addresses, aligned with the fail bits
  always_ff @(posedge clk) begin
    address_history[0] <= bist_addr;
    for (int stage = 1; stage < FAIL_LAT; stage++) begin
      address_history[stage] <= address_history[stage - 1];
    end
  end

  assign fail_vector = {top_fail_delayed[PAIR_EXTRA_LAT - 1], pair_fail};
  assign fail_seen   = running & ~fail & (|fail_vector);

  // Lowest failing macro of the cycle
  logic       lower_byte;
  logic       lower_nibble;
  logic       lower_two;
  logic [7:0] byte_bits;
  logic [3:0] nibble_bits;
  logic       lowest_bit;

  assign lower_byte   = |fail_vector[7:0];
  assign byte_bits    = lower_byte ? fail_vector[7:0] : fail_vector[15:8];
  assign lower_nibble = |byte_bits[3:0];
  assign nibble_bits  = lower_nibble ? byte_bits[3:0] : byte_bits[7:4];
  assign lower_two    = |nibble_bits[1:0];
  assign lowest_bit   = lower_two ? nibble_bits[0] : nibble_bits[2];
  assign first_macro  = {~lower_byte, ~lower_nibble, ~lower_two, ~lowest_bit};

  // Result registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail       <= 1'b0;
      fail_macro <= 4'd0;
      fail_addr  <= 9'd0;
    end else if (start & ~running) begin
      fail       <= 1'b0;
      fail_macro <= 4'd0;
      fail_addr  <= 9'd0;
    end else if (fail_seen) begin
      fail       <= 1'b1;
      fail_macro <= first_macro;
      fail_addr  <= address_history[FAIL_LAT - 1];
    end
  end

endmodule
