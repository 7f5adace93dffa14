// Adapter SRAM, one complex entry of 48 bits a word
module dpd_ram_adapter
  import dpd_pkg::*;
(
  input  logic            clk,
  input  logic            ce,
  input  logic            we,
  input  logic [7:0]      addr,
  input  logic [2*AW-1:0] wdata,
  output logic [2*AW-1:0] rdata
);

  // The macro is 128 bits wide and we use the low 48.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   ({{(128 - 2 * AW){1'b0}}, wdata}),
    .clk     (clk),
    .ce_in   (ce)
  );

  assign rdata = macro_rdata[2*AW-1:0];

endmodule
