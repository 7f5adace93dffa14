// Scan shift through every chain of the netlist
`timescale 1ns/1ps

// The macro under test, dpd unless the command line names another
`ifndef DUT
`define DUT dpd
`endif

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;

  logic clk = 0;
  logic scan_en = 1;
  logic [15:0] scan_in = 'x;
  wire [15:0] scan_out;

  logic [15:0] pattern [MAX_CYCLES];
  logic [15:0] observed [MAX_CYCLES];
  int expected_length [CHAINS];
  int cycles;
  int failures = 0;

  `DUT dut (
    .clk(clk),
    .rst_n(1'b1),
    .smp_valid(1'b0),
    .smp_i(16'h0),
    .smp_q(16'h0),
    .sts_ready(1'b1),
    .sts_valid(),
    .sts_data(),
    .obs_valid(1'b0),
    .obs_i(16'h0),
    .obs_q(16'h0),
    .main_valid(),
    .main_i(),
    .main_q(),
    .peak_valid(),
    .peak_i(),
    .peak_q(),
    .tx_en(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift period 5 ns
  always #2.5 clk = ~clk;

  initial begin
    automatic int longest = 0;
    automatic int seed = 1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), expected_length[chain])) begin
        $display("FAIL no length given for chain %0d", chain);
        $finish;
      end
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
    end
    void'($value$plusargs("seed=%d", seed));

    // Twice the longest chain, so that a chain that is too long still shows
    // its length rather than ending unknown.
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL chains too long for the bench: %0d cycles", cycles);
      $finish;
    end
    void'($urandom(seed));
    for (int k = 0; k < cycles; k++)
      pattern[k] = 16'($urandom);

    // shift
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      observed[k] = scan_out;
      scan_in = pattern[k];
    end

    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);

    if (failures == 0)
      $display("scan PASS %0d chains", CHAINS);
    else
      $display("scan FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

  // The bit driven before edge j + 1 leaves the chain after edge j + length.
  // The length is the first cycle in which the output is known, since every
  // flop starts unknown. Each SDFH stage inverts, so the polarity is taken
  // from the first bit out and must then hold for every later bit.
  task automatic check_chain(int chain);
    int length = -1;
    logic polarity;
    int mismatches = 0;

    for (int k = 0; k < cycles; k++)
      if (!$isunknown(observed[k][chain])) begin
        length = k;
        break;
      end

    if (length < 0) begin
      $display("chain %2d length unknown: output never known in %0d cycles, report %0d FAIL",
               chain, cycles, expected_length[chain]);
      failures++;
      return;
    end

    polarity = observed[length][chain] ^ pattern[0][chain];
    for (int k = length; k < cycles; k++)
      if (observed[k][chain] !== (pattern[k - length][chain] ^ polarity))
        mismatches++;

    if (length == expected_length[chain] && mismatches == 0)
      $display("chain %2d length %0d, report %0d, %s, %0d bits PASS", chain, length,
               expected_length[chain], polarity ? "inverting" : "non-inverting", cycles - length);
    else begin
      $display("chain %2d length %0d, report %0d, %s, %0d of %0d bits wrong FAIL", chain, length,
               expected_length[chain], polarity ? "inverting" : "non-inverting", mismatches,
               cycles - length);
      failures++;
    end
  endtask

endmodule
