// ============================================================================
// dbf_pair_input.sv -- sample queues and history ring writes
// ============================================================================

module dbf_pair_input (
  input  logic        clk,
  input  logic        storage_clk,
  input  logic        rst_n,

  // Captured sample port
  input  logic        sample_valid,
  input  logic        sample_element,
  input  logic [6:0]  sample_addr,
  input  logic [23:0] sample_data,

  // Sequencer
  input  logic        write_slot,
  input  logic        flush,

  // Port B write of both banks
  output logic        ring_write,
  output logic [7:0]  ring_addr,
  output logic [31:0] ring_data0,
  output logic [31:0] ring_data1
);

  logic [6:0]  entry_addr [2];
  logic [23:0] entry_data0 [2];
  logic [23:0] entry_data1 [2];
  logic [1:0]  have0_q;
  logic [1:0]  have1_q;
  logic        tail0_q;
  logic        tail1_q;
  logic        head_q;
  logic        push0;
  logic        push1;
  logic        replace0;
  logic        slot0;
  logic [23:0] head_data0;
  logic [23:0] head_data1;

  assign push0 = sample_valid & ~sample_element;
  assign push1 = sample_valid & sample_element;

  // An instant cut between its two elements leaves an element-2p entry that
  // never gets its partner. The next element-2p sample takes that entry
  // over, so that both elements of a ring word belong to one instant.
  assign replace0 = have0_q[tail1_q] & ~have1_q[tail1_q];
  assign slot0    = replace0 ? tail1_q : tail0_q;

  // ==========================================================================
  // Queue storage
  // ==========================================================================

  // Clocked only in cycles with a captured sample. Element 2p of an instant
  // always arrives first, so its entry also keeps the ring address.
  always_ff @(posedge storage_clk) begin
    if (push0) begin
      entry_addr[slot0]  <= sample_addr;
      entry_data0[slot0] <= sample_data;
    end
    if (push1) begin
      entry_data1[tail1_q] <= sample_data;
    end
  end

  // ==========================================================================
  // Queue control
  // ==========================================================================

  assign ring_write = write_slot & have0_q[head_q] & have1_q[head_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have0_q <= 2'b00;
      have1_q <= 2'b00;
      tail0_q <= 1'b0;
      tail1_q <= 1'b0;
      head_q  <= 1'b0;
    end else if (flush) begin
      have0_q <= 2'b00;
      have1_q <= 2'b00;
      tail0_q <= 1'b0;
      tail1_q <= 1'b0;
      head_q  <= 1'b0;
    end else begin
      if (ring_write) begin
        have0_q[head_q] <= 1'b0;
        have1_q[head_q] <= 1'b0;
        head_q          <= ~head_q;
      end
      if (push0) begin
        have0_q[slot0] <= 1'b1;
        tail0_q        <= slot0 ^ 1'b1;
      end
      if (push1) begin
        have1_q[tail1_q] <= 1'b1;
        tail1_q          <= ~tail1_q;
      end
    end
  end

  // ==========================================================================
  // Ring words
  // ==========================================================================

  // Each 12-bit component is sign-extended and multiplied by 8
  assign head_data0 = entry_data0[head_q];
  assign head_data1 = entry_data1[head_q];

  assign ring_addr  = {1'b0, entry_addr[head_q]};
  assign ring_data0 = {head_data0[23], head_data0[23:12], 3'b000, head_data0[11], head_data0[11:0], 3'b000};
  assign ring_data1 = {head_data1[23], head_data1[23:12], 3'b000, head_data1[11], head_data1[11:0], 3'b000};

endmodule
