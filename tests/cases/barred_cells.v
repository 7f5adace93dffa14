// Three cells of fractional drive and one hold buffer, which is allowed
module barred_cells (clk, enable, a, b, y);
 input clk;
 input enable;
 input a;
 input b;
 output y;
 wire n1, n2, n3, gated;
 INVxp33_ASAP7_75t_L u_invert (.A(a), .Y(n1));
 NAND2x1p5_ASAP7_75t_L u_nand (.A(n1), .B(b), .Y(n2));
 ICGx5p33DC_ASAP7_75t_L \u_gate.icg  (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated));
 HB1xp67_ASAP7_75t_L hold1 (.A(n2), .Y(n3));
 SDFHx1_ASAP7_75t_L \y_q$_DFF_P_  (.CLK(gated), .D(n3), .SE(1'b0), .SI(1'b0), .QN(y));
endmodule
