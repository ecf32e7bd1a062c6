// ============================================================================
// dbf_stream_out.sv -- beam bank drain and output stream
// ============================================================================

module dbf_stream_out
  import dbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic [1:0]  engine_hold_next,

  // Frames ready to leave
  input  logic        drain_push,
  input  logic [1:0]  drain_push_buffer,
  input  logic [3:0]  drain_push_beam_en,
  output logic [3:0]  drain_busy,
  output logic        drain_active,

  // Bank reads in the engine hold cycles
  output logic [1:0]  drain_read,
  output logic [7:0]  drain_addr,
  output logic [1:0]  drain_bank_en,
  output logic [1:0]  drain_request,
  input  logic [31:0] engine0_data0,
  input  logic [31:0] engine0_data1,
  input  logic [31:0] engine1_data0,
  input  logic [31:0] engine1_data1,

  // Output stream
  output logic [31:0] m_axis_tdata,
  output logic [1:0]  m_axis_tid,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  localparam int DEPTH = 4;

  logic        unit_enable;
  logic        unit_clk;

  // Frame queue, entry 0 drains first
  logic [1:0]  queue_valid;
  logic [1:0]  queue_buffer  [2];
  logic [3:0]  queue_beam_en [2];
  logic        queue_pop;

  // Read sequencing
  logic [4:0]  point;
  logic        engine;
  logic [1:0]  engine_beams;
  logic [1:0]  beam_count;
  logic        read_slot;
  logic        read_now;
  logic        step_now;
  logic        last_step;
  logic [5:0]  point_number;
  logic [5:0]  point_address;
  logic [6:0]  drain_upper;

  // Reads in flight
  logic [1:0]  read_beams;
  logic        read_engine;
  logic        read_last;
  logic [1:0]  flight_beams  [SRAM_LAT];
  logic        flight_engine [SRAM_LAT];
  logic        flight_last   [SRAM_LAT];
  logic [1:0]  return_beams;
  logic        return_engine;
  logic        return_last;
  logic [31:0] return_data0;
  logic [31:0] return_data1;
  logic        held_valid;
  logic [33:0] held_fields;
  logic [34:0] held_entry;

  // Output FIFO
  logic [34:0] fifo_entry [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fifo_count;
  logic [2:0]  credits;
  logic        push;
  logic [34:0] push_entry;
  logic        pop;

  // --------------------------------------------------------------------------
  // Unit clock gate
  // --------------------------------------------------------------------------

  always_comb begin
    drain_active = (|queue_valid) || (|drain_read) || held_valid || (fifo_count != 3'd0) || m_axis_tvalid;
    for (int s = 0; s < SRAM_LAT; s++) begin
      drain_active = drain_active || (|flight_beams[s]);
    end
  end

  assign unit_enable = drain_push || drain_active;

  dbf_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable),
    .test_enable (scan_mode),
    .gated_clk   (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Frame queue
  // --------------------------------------------------------------------------

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      case ({drain_push, queue_pop})
        2'b10: begin
          queue_valid[queue_valid[0]] <= 1'b1;
        end
        2'b01: begin
          queue_valid <= {1'b0, queue_valid[1]};
        end
        2'b11: begin
          queue_valid <= {queue_valid[1], 1'b1};
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge unit_clk) begin
    if (queue_pop) begin
      queue_buffer[0]  <= queue_buffer[1];
      queue_beam_en[0] <= queue_beam_en[1];
    end
    if (drain_push) begin
      if (queue_pop ? queue_valid[1] : queue_valid[0]) begin
        queue_buffer[1]  <= drain_push_buffer;
        queue_beam_en[1] <= drain_push_beam_en;
      end else begin
        queue_buffer[0]  <= drain_push_buffer;
        queue_beam_en[0] <= drain_push_beam_en;
      end
    end
  end

  always_comb begin
    drain_busy = '0;
    for (int q = 0; q < 2; q++) begin
      if (queue_valid[q]) begin
        drain_busy[queue_buffer[q]] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read sequencing
  // --------------------------------------------------------------------------

  // Point 32 + j of every enabled beam, engine 0 then engine 1. A read is
  // registered in the cycle before the hold of its engine.
  assign engine_beams = engine ? queue_beam_en[0][3:2] : queue_beam_en[0][1:0];
  assign beam_count   = {1'b0, engine_beams[0]} + {1'b0, engine_beams[1]};
  assign read_slot    = engine_hold_next[engine];
  assign read_now     = queue_valid[0] && (|engine_beams) && read_slot && (credits >= {1'b0, beam_count});
  assign step_now     = read_now || (queue_valid[0] && !(|engine_beams));
  assign last_step    = (point == 5'd31) && (engine || !(|queue_beam_en[0][3:2]));
  assign queue_pop    = step_now && last_step;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      point  <= '0;
      engine <= 1'b0;
    end else if (step_now) begin
      if (last_step) begin
        point  <= '0;
        engine <= 1'b0;
      end else if (engine || !(|queue_beam_en[0][3:2])) begin
        point  <= point + 5'd1;
        engine <= 1'b0;
      end else begin
        engine <= 1'b1;
      end
    end
  end

  // Point n lies at word bitrev6(n)
  assign point_number = {1'b1, point};

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      point_address[b] = point_number[5 - b];
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_read <= '0;
      read_beams <= '0;
    end else begin
      drain_read[0] <= read_now && !engine;
      drain_read[1] <= read_now && engine;
      read_beams    <= read_now ? engine_beams : 2'b00;
    end
  end

  // Every drained point lies in the upper half of its buffer, so the low
  // address bit is constant and has no register.
  assign drain_addr = {drain_upper, point_address[0]};

  always_ff @(posedge unit_clk) begin
    if (read_now) begin
      drain_upper   <= {queue_buffer[0], point_address[5:1]};
      drain_bank_en <= engine_beams;
      read_engine   <= engine;
      read_last     <= (point == 5'd31);
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      drain_request[e] = (read_now && (engine == 1'(e))) || drain_read[e];
    end
  end

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  // Tags follow the read, so they meet the wrapper data SRAM_LAT cycles later
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SRAM_LAT; s++) begin
        flight_beams[s] <= '0;
      end
    end else begin
      flight_beams[0] <= read_beams;
      for (int s = 1; s < SRAM_LAT; s++) begin
        flight_beams[s] <= flight_beams[s-1];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    flight_engine[0] <= read_engine;
    flight_last[0]   <= read_last;
    for (int s = 1; s < SRAM_LAT; s++) begin
      flight_engine[s] <= flight_engine[s-1];
      flight_last[s]   <= flight_last[s-1];
    end
  end

  assign return_beams  = flight_beams[SRAM_LAT-1];
  assign return_engine = flight_engine[SRAM_LAT-1];
  assign return_last   = flight_last[SRAM_LAT-1];
  assign return_data0  = return_engine ? engine1_data0 : engine0_data0;
  assign return_data1  = return_engine ? engine1_data1 : engine0_data1;

  // Both beams of an engine return together, the odd one is pushed a cycle later
  always_comb begin
    push       = 1'b1;
    push_entry = held_entry;
    case (return_beams)
      2'b01: begin
        push_entry = {return_last, return_engine, 1'b0, return_data0};
      end
      2'b10: begin
        push_entry = {return_last, return_engine, 1'b1, return_data1};
      end
      2'b11: begin
        push_entry = {return_last, return_engine, 1'b0, return_data0};
      end
      default: begin
        push = held_valid;
      end
    endcase
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= (return_beams == 2'b11);
    end
  end

  // The held entry is always the odd beam, so its beam bit is constant
  assign held_entry = {held_fields[33:32], 1'b1, held_fields[31:0]};

  always_ff @(posedge unit_clk) begin
    if (return_beams == 2'b11) begin
      held_fields <= {return_last, return_engine, return_data1};
    end
  end

  // --------------------------------------------------------------------------
  // Output FIFO
  // --------------------------------------------------------------------------

  // Credits count free entries less the words already read from the banks
  assign pop = (!m_axis_tvalid || m_axis_tready) && (fifo_count != 3'd0);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
      credits       <= 3'(DEPTH);
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer  <= read_pointer + 2'(pop);
      fifo_count    <= fifo_count + 3'(push) - 3'(pop);
      credits       <= credits - (read_now ? {1'b0, beam_count} : 3'd0) + 3'(pop);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (push) begin
      fifo_entry[write_pointer] <= push_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      m_axis_tvalid <= (fifo_count != 3'd0);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pop) begin
      {m_axis_tlast, m_axis_tid, m_axis_tdata} <= fifo_entry[read_pointer];
    end
  end

endmodule
