// ============================================================================
// bist_watch.sv -- BIST traffic and read checks at one macro
// ============================================================================

`timescale 1ns/1ps

package bist_watch_pkg;

  localparam int MACROS   = 16;
  localparam int ELEMENTS = 8;

  // Operations per word ahead of each element of the March sequence
  function automatic int element_start(int element);
    case (element)
      0:       return 0;
      1:       return 1;
      2:       return 3;
      3:       return 5;
      4:       return 7;
      5:       return 9;
      6:       return 10;
      default: return 16;
    endcase
  endfunction

  int     watchers = 0;
  int     words           [MACROS];
  string  macro_path      [MACROS];
  longint operations      [MACROS];
  int     failures        [MACROS][ELEMENTS];
  longint first_operation [MACROS];
  int     first_address   [MACROS];
  int     first_element   [MACROS];
  string  first_port      [MACROS];

  // Complement write fault, planted by the watcher of its macro
  int     complement_macro   = -1;
  int     complement_address = 0;
  int     complement_bit     = 0;
  int     complement_hits    = 0;
  longint complement_first   = -1;

  function automatic int element_of(longint operation, int word_count);
    for (int element = ELEMENTS - 1; element >= 0; element--)
      if (operation >= longint'(element_start(element)) * word_count)
        return element;
    return 0;
  endfunction

  function automatic void clear();
    complement_hits  = 0;
    complement_first = -1;
    for (int macro = 0; macro < MACROS; macro++) begin
      operations[macro]      = 0;
      first_operation[macro] = -1;
      first_address[macro]   = -1;
      first_element[macro]   = -1;
      first_port[macro]      = "";
      for (int element = 0; element < ELEMENTS; element++)
        failures[macro][element] = 0;
    end
  endfunction

endpackage

module bist_watch #(
  parameter int NUMBER    = 0,
  parameter int WORDS     = 256,
  parameter int WIDTH     = 32,
  parameter bit TWO_PORTS = 1'b1
) (
  input logic                     bist_en,
  input logic                     clk,
  input logic                     a_men,
  input logic                     a_wen,
  input logic                     a_ren,
  input logic [$clog2(WORDS)-1:0] a_addr,
  input logic [WIDTH-1:0]         a_din,
  input logic [WIDTH-1:0]         a_bm,
  input logic [WIDTH-1:0]         a_dout,
  input logic                     b_men,
  input logic                     b_wen,
  input logic                     b_ren,
  input logic [$clog2(WORDS)-1:0] b_addr,
  input logic [WIDTH-1:0]         b_din,
  input logic [WIDTH-1:0]         b_bm,
  input logic [WIDTH-1:0]         b_dout
);

  import bist_watch_pkg::*;

  // Contents as a fault-free macro would hold them
  logic [WIDTH-1:0] shadow [WORDS];

  logic             a_pending = 1'b0;
  logic             b_pending = 1'b0;
  logic [WIDTH-1:0] a_expected;
  logic [WIDTH-1:0] b_expected;
  int               a_address;
  int               b_address;
  longint           a_operation;
  longint           b_operation;

  // ==========================================================================
  // Complement write fault
  // ==========================================================================

  // A write to the victim word leaves the victim bit unchanged when the
  // write before it, at most two cycles earlier, went to the complement
  // address with the opposite value on that bit. The macro model knows no
  // such fault, so the watcher puts the old bit back into the model's array
  // just after the edge, through hold_count.
  logic             victim;
  int               last_write_address = -1;
  logic             last_write_bit;
  longint           last_write_cycle;
  longint           cycle_count = 0;
  int               hold_count = 0;
  int               hold_address;
  logic [WIDTH-1:0] hold_mask;
  logic [WIDTH-1:0] hold_word;

  task automatic planted_write(int address, logic [WIDTH-1:0] word, longint operation);
    logic bit_value;
    bit   held;
    if (complement_macro != NUMBER)
      return;
    bit_value = word[complement_bit];
    held = address == complement_address && last_write_address == (~address & (WORDS - 1)) &&
           cycle_count - last_write_cycle <= 2 && last_write_bit !== bit_value;
    if (held) begin
      complement_hits++;
      if (complement_first < 0)
        complement_first = operation;
      hold_address = address;
      hold_mask    = '0;
      hold_word    = '0;
      hold_mask[complement_bit] = 1'b1;
      hold_word[complement_bit] = victim;
      fork
        begin
          #0.05;
          hold_count++;
        end
      join_none
    end else if (address == complement_address) begin
      victim = bit_value;
    end
    last_write_address = address;
    last_write_bit     = bit_value;
    last_write_cycle   = cycle_count;
  endtask

  initial begin
    watchers++;
    words[NUMBER]      = WORDS;
    macro_path[NUMBER] = $sformatf("%m");
  end

  // ==========================================================================
  // Accesses, one per cycle over both ports
  // ==========================================================================

  always @(posedge clk) begin
    cycle_count++;
    if (bist_en === 1'b1) begin
      if (a_men === 1'b1 && a_wen === 1'b1) begin
        shadow[a_addr] = (shadow[a_addr] & ~a_bm) | (a_din & a_bm);
        planted_write(a_addr, shadow[a_addr], operations[NUMBER]);
        operations[NUMBER]++;
      end else if (a_men === 1'b1 && a_ren === 1'b1) begin
        a_pending   = 1'b1;
        a_expected  = shadow[a_addr];
        a_address   = a_addr;
        a_operation = operations[NUMBER];
        operations[NUMBER]++;
      end
      if (TWO_PORTS && b_men === 1'b1 && b_wen === 1'b1) begin
        shadow[b_addr] = (shadow[b_addr] & ~b_bm) | (b_din & b_bm);
        planted_write(b_addr, shadow[b_addr], operations[NUMBER]);
        operations[NUMBER]++;
      end else if (TWO_PORTS && b_men === 1'b1 && b_ren === 1'b1) begin
        b_pending   = 1'b1;
        b_expected  = shadow[b_addr];
        b_address   = b_addr;
        b_operation = operations[NUMBER];
        operations[NUMBER]++;
      end
    end
  end

  // ==========================================================================
  // Read data, one half cycle after the edge that read it
  // ==========================================================================

  task automatic compare(string port, logic [WIDTH-1:0] data, logic [WIDTH-1:0] expected, int address,
                         longint operation);
    int element;
    if (data === expected)
      return;
    element = element_of(operation, WORDS);
    failures[NUMBER][element]++;
    if (first_operation[NUMBER] < 0) begin
      first_operation[NUMBER] = operation;
      first_address[NUMBER]   = address;
      first_element[NUMBER]   = element;
      first_port[NUMBER]      = port;
    end
  endtask

  always @(negedge clk) begin
    if (a_pending)
      compare("A", a_dout, a_expected, a_address, a_operation);
    if (b_pending)
      compare("B", b_dout, b_expected, b_address, b_operation);
    a_pending = 1'b0;
    b_pending = 1'b0;
  end

endmodule
