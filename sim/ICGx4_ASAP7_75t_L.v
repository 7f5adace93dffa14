// Simulation model of the integrated clock gate cell
module ICGx4_ASAP7_75t_L (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched <= ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
