// Unit testbench of the sticky bits in the register file, with events and clears in one cycle
`timescale 1ps / 1ps

module registers_tb;
  import dpd_pkg::*;

  localparam int BITS = 7;
  localparam int RANDOM_CYCLES = 20000;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             write_en = 1'b0;
  logic [15:0]      write_addr = '0;
  logic [31:0]      write_data = '0;
  logic [BITS-1:0]  sticky_set = '0;
  logic [BITS-1:0]  sticky;
  logic [15:0]      read_addr = '0;
  logic [31:0]      read_data;
  logic [15:0]      bp_gain [2][8];
  logic [15:0]      bp_slope [2][8];
  logic [5:0]       bp_index [2][8];
  logic [8:0]       cap_len;
  logic [9:0]       cap_delay;
  logic [15:0]      cap_offset;
  logic [15:0]      obs_gain;
  logic [CW-1:0]    rls_scale;
  logic [AW-1:0]    rls_delta;
  logic [2:0]       mu_shift;

  logic [BITS-1:0]  expected = '0;
  int               failures = 0;
  int               checks = 0;
  int               both = 0;

  always #407 clk = ~clk;

  dpd_registers u_registers (
    .clk        (clk),
    .rst        (rst),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .sticky_set (sticky_set),
    .sticky     (sticky),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .bp_gain    (bp_gain),
    .bp_slope   (bp_slope),
    .bp_index   (bp_index),
    .cap_len    (cap_len),
    .cap_delay  (cap_delay),
    .cap_offset (cap_offset),
    .obs_gain   (obs_gain),
    .rls_scale  (rls_scale),
    .rls_delta  (rls_delta),
    .mu_shift   (mu_shift)
  );

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 40)
        $display("FAIL %s", what);
    end
  endfunction

  // One cycle: inputs driven after the falling edge, the result checked after the next one.
  task automatic cycle(input bit reset, input bit write, input logic [15:0] addr, input logic [31:0] data,
                       input logic [BITS-1:0] set, input string what);
    logic [BITS-1:0] clear;
    rst = reset;
    write_en = write;
    write_addr = addr;
    write_data = data;
    sticky_set = set;
    clear = (write && addr == ADDR_STICKY) ? data[BITS-1:0] : '0;
    if (reset)
      expected = '0;
    else
      expected = (expected & ~clear) | set;
    if (!reset && |(clear & set))
      both++;
    @(negedge clk);
    check(sticky === expected, $sformatf("%s: STICKY %b, expected %b", what, sticky, expected));
  endtask

  initial begin
    @(negedge clk);
    cycle(1'b1, 1'b0, '0, '0, '0, "reset");

    // each bit: set, cleared with an event in the same cycle, cleared alone
    for (int b = 0; b < BITS; b++) begin
      cycle(1'b0, 1'b0, '0, '0, BITS'(1) << b, $sformatf("bit %0d set", b));
      cycle(1'b0, 1'b1, ADDR_STICKY, 32'h0, '0, $sformatf("bit %0d after writing 0", b));
      cycle(1'b0, 1'b1, ADDR_STICKY, ~(32'h1 << b), '0, $sformatf("bit %0d after clearing the others", b));
      cycle(1'b0, 1'b1, ADDR_STATE, 32'hffff_ffff, '0, $sformatf("bit %0d after a write to STATE", b));
      cycle(1'b0, 1'b1, ADDR_STICKY, 32'h1 << b, BITS'(1) << b, $sformatf("bit %0d cleared and set together", b));
      check(sticky[b] === 1'b1, $sformatf("bit %0d: the event wins over the clear", b));
      cycle(1'b0, 1'b1, ADDR_STICKY, 32'h1 << b, '0, $sformatf("bit %0d cleared", b));
      check(sticky[b] === 1'b0, $sformatf("bit %0d: cleared by a write of 1", b));
      cycle(1'b0, 1'b1, ADDR_STICKY, 32'h1 << b, BITS'(1) << b, $sformatf("bit %0d set while clear", b));
      cycle(1'b0, 1'b0, '0, '0, '0, $sformatf("bit %0d held", b));
    end

    // every bit set, then reset with events and a clear in its cycle
    cycle(1'b0, 1'b0, '0, '0, '1, "all set");
    cycle(1'b1, 1'b1, ADDR_STICKY, 32'h0, '1, "reset with events");
    check(sticky === '0, "reset clears every bit");
    cycle(1'b0, 1'b0, '0, '0, '0, "after reset");

    // random events, clears, other writes and resets
    for (int n = 0; n < RANDOM_CYCLES; n++)
      cycle(($urandom % 64) == 0, ($urandom % 3) == 0, ($urandom % 4) == 0 ? 16'($urandom % 64) : ADDR_STICKY,
            $urandom, BITS'($urandom & $urandom), "random");
    check(both > RANDOM_CYCLES / 20, "clears and events met in the random cycles");

    $display("%0d checks, %0d failed, %0d cycles with an event and its clear", checks, failures, both);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d register checks failed", failures);
    end
    $finish;
  end

endmodule
