// Simulation model of the 64 x 28 single-port SRAM macro
module fakeram7_64x28 (
  output reg [27:0] rd_out,
  input [5:0] addr_in,
  input we_in,
  input [27:0] wd_in,
  input clk,
  input ce_in
);

  reg [27:0] mem [0:63];

  // The read takes the word before this cycle's write, as the macro does.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
