// Single-port SRAM with a one-cycle read, the body of the macro models

// Clock edges, reads and writes of all instances, by word width, for a testbench to read
package sram_activity_pkg;

  localparam int WIDEST = 255;

  int unsigned clocked[0:WIDEST] = '{default: 0};
  int unsigned reads[0:WIDEST] = '{default: 0};
  int unsigned writes[0:WIDEST] = '{default: 0};

  function automatic void count(int width, logic ce, logic we);
    if (width > WIDEST)
      return;
    clocked[width]++;
    if (ce === 1'b1 && we === 1'b1)
      writes[width]++;
    else if (ce === 1'b1)
      reads[width]++;
  endfunction

endpackage

module sram_single_port #(
  parameter WIDTH = 1,
  parameter ADDRESS_BITS = 1
) (
  output reg [WIDTH-1:0] rd_out,
  input [ADDRESS_BITS-1:0] addr_in,
  input we_in,
  input [WIDTH-1:0] wd_in,
  input clk,
  input ce_in
);

  localparam DEPTH = 1 << ADDRESS_BITS;

  reg [WIDTH-1:0] mem [0:DEPTH-1];

  // The read takes the word before this cycle's write, as the macro does.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

  always @(posedge clk)
    sram_activity_pkg::count(WIDTH, ce_in, we_in);

endmodule
