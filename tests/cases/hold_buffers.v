// Four hold buffers behind one register, for a limit of three
module hold_buffers (clk, d, q);
 input clk;
 input d;
 output q;
 wire n1, n2, n3, n4, n5;
 BUFx2_ASAP7_75t_L hold1 (.A(d), .Y(n1));
 BUFx2_ASAP7_75t_L hold2 (.A(n1), .Y(n2));
 BUFx4_ASAP7_75t_L hold17 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_L \hold40  (.A(n3), .Y(n4));
 BUFx2_ASAP7_75t_L hold_data (.A(n4), .Y(n5));
 SDFHx1_ASAP7_75t_L \u_fill.hold_re[0]$_SDFFE_PP0P_  (.CLK(clk), .D(n5), .SE(1'b0), .SI(1'b0), .QN(q));
endmodule
