// ============================================================================
// chains_empty.v -- scan port pair joined by buffers alone
// ============================================================================
// expect chain holds no flop

module chains_empty (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire in0;

 sg13g2_buf_2 scan_in_buffer_0 (.A(scan_in[0]), .X(in0));
 sg13g2_buf_2 scan_out_buffer_0 (.A(in0), .X(scan_out[0]));
endmodule
