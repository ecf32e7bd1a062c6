// ============================================================================
// chains_open.v -- scan chain cut after its first flop
// ============================================================================
// expect chain broken after flop0

module chains_open (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire in0, q0, q1, low;

 sg13g2_tielo tie (.L_LO(low));
 sg13g2_buf_2 scan_in_buffer_0 (.A(scan_in[0]), .X(in0));
 sg13g2_sdfrbpq_1 flop0 (.Q(q0), .CLK(clk), .D(low), .RESET_B(1'b1), .SCD(in0), .SCE(scan_en));
 sg13g2_sdfrbpq_1 flop1 (.Q(q1), .CLK(clk), .D(q0), .RESET_B(1'b1), .SCD(low), .SCE(scan_en));
 sg13g2_buf_2 scan_out_buffer_0 (.A(q1), .X(scan_out[0]));
endmodule
