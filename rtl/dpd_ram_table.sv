// Term table SRAM wrapper
module dpd_ram_table (
  input  logic        clk,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  // The macro reads in every clocked cycle. Its clock is the table gate's, which stops
  // whenever neither a burst nor a table access needs it.
  fakeram7_64x28 u_macro (
    .clk    (clk),
    .ce_in  (1'b1),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
