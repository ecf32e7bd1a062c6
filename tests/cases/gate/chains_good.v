// ============================================================================
// chains_good.v -- two scan chains of three and one flops
// ============================================================================
// Traced with --limit 2, chain 0 must be refused
// expect chain longer than 2 flops

module chains_good (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire in0, q0, q1, q2, q1_buffered, in1, q3, low;

 sg13g2_tielo tie (.L_LO(low));
 sg13g2_buf_2 scan_in_buffer_0 (.A(scan_in[0]), .X(in0));
 sg13g2_sdfrbpq_1 flop0 (.Q(q0), .CLK(clk), .D(low), .RESET_B(1'b1), .SCD(in0), .SCE(scan_en));
 sg13g2_sdfrbpq_1 flop1 (.Q(q1), .CLK(clk), .D(q0), .RESET_B(1'b1), .SCD(q0), .SCE(scan_en));
 sg13g2_dlygate4sd3_1 hold1 (.A(q1), .X(q1_buffered));
 sg13g2_sdfrbpq_1 flop2 (.Q(q2), .CLK(clk), .D(q1), .RESET_B(1'b1), .SCD(q1_buffered), .SCE(scan_en));
 sg13g2_buf_2 scan_out_buffer_0 (.A(q2), .X(scan_out[0]));

 sg13g2_buf_2 scan_in_buffer_1 (.A(scan_in[1]), .X(in1));
 sg13g2_sdfrbpq_1 flop3 (.Q(q3), .CLK(clk), .D(low), .RESET_B(1'b1), .SCD(in1), .SCE(scan_en));
 sg13g2_buf_2 scan_out_buffer_1 (.A(q3), .X(scan_out[1]));
endmodule
