// Outputs known after reset, in four states from an unknown start
`timescale 1ns/1ps

// The macro under test, dpd unless the command line names another
`ifndef DUT
`define DUT dpd
`endif

module xprop_tb;

  localparam realtime PERIOD = 0.8138;
  localparam int RELEASE = 24;
  localparam int QUIET_FROM = 6;
  localparam int LAST = RELEASE + 60;

  logic        clk = 0;
  logic [15:0] scan_out;

  dpd_pins pins (.clk(clk));

  `DUT dut (
    .clk(clk),
    .rst_n(pins.rst_n),
    .smp_valid(pins.smp_valid),
    .smp_i(pins.smp_i),
    .smp_q(pins.smp_q),
    .sts_valid(pins.sts_valid),
    .sts_data(pins.sts_data),
    .sts_ready(pins.sts_ready),
    .obs_valid(pins.obs_valid),
    .obs_i(pins.obs_i),
    .obs_q(pins.obs_q),
    .main_valid(pins.main_valid),
    .main_i(pins.main_i),
    .main_q(pins.main_q),
    .peak_valid(pins.peak_valid),
    .peak_i(pins.peak_i),
    .peak_q(pins.peak_q),
    .tx_en(pins.tx_en),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int unknown_cycles = 0;
  int loud_cycles = 0;
  int first_unknown = -1;
  int known_from = 0;
  logic [15:0] replies [$];
  // ID's bits 31:16, the metal revision: 0 up to release 2.0
  logic [15:0] id_high;

  // One loop iteration is one cycle. Outputs are sampled and inputs driven
  // at the falling edge, so each value stands for the whole cycle.
  initial begin
    pins.sts_ready = 1;
    for (int cycle = 0; cycle <= LAST; cycle++) begin
      if (cycle > 0)
        @(negedge clk);
      check_outputs(cycle);
      drive_inputs(cycle);
    end

    $display("xprop outputs known from cycle %0d, promised %0d; cycles %0d to %0d: %0d with an unknown output (first %0d), %0d not quiet",
             known_from, QUIET_FROM, QUIET_FROM, LAST, unknown_cycles, first_unknown, loud_cycles);
    if (!$value$plusargs("id_high=%h", id_high))
      id_high = 16'h0000;
    if (replies.size() != 3 || replies[0] !== 16'h2002 || replies[1] !== id_high || replies[2] !== 16'h4450) begin
      $display("xprop FAIL READ of ID after release answered with %p", replies);
    end else if (unknown_cycles != 0 || loud_cycles != 0) begin
      $display("xprop FAIL");
    end else begin
      $display("xprop PASS");
    end
    $finish;
  end

  task automatic check_outputs(int cycle);
    logic [15:0] controls;
    logic [111:0] data;

    controls = {pins.sts_valid, pins.main_valid, pins.peak_valid, pins.tx_en};
    data = {pins.sts_data, pins.main_i, pins.main_q, pins.peak_i, pins.peak_q};
    if ($isunknown({controls, data}))
      known_from = cycle + 1;
    if (cycle < QUIET_FROM)
      return;

    if ($isunknown({controls, data})) begin
      if (unknown_cycles < 5)
        $display("cycle %0d: sts_valid %b main_valid %b peak_valid %b tx_en %b sts_data %h main %h %h peak %h %h",
                 cycle, pins.sts_valid, pins.main_valid, pins.peak_valid, pins.tx_en, pins.sts_data,
                 pins.main_i, pins.main_q, pins.peak_i, pins.peak_q);
      if (first_unknown < 0)
        first_unknown = cycle;
      unknown_cycles++;
    end

    // quiet from six cycles after rst_n falls until status can be shown
    if (cycle < RELEASE + 6 && ({controls, data} !== '0))
      loud_cycles++;

    // no burst runs, so the branch outputs and tx_en stay quiet after release
    if (cycle >= RELEASE + 6
        && ({pins.main_valid, pins.peak_valid, pins.tx_en, pins.main_i, pins.main_q, pins.peak_i, pins.peak_q} !== '0))
      loud_cycles++;

    if (pins.sts_valid === 1'b1 && pins.sts_ready)
      replies.push_back(pins.sts_data);
  endtask

  // rst_n low from cycle 0 until RELEASE, and a READ of ID in the first cycle in
  // which a word can be taken after release
  task automatic drive_inputs(int cycle);
    pins.rst_n = cycle >= RELEASE;
    pins.obs_i = 16'($urandom);
    pins.obs_q = 16'($urandom);
    pins.obs_valid = 1'($urandom);
    pins.smp_valid = 0;
    pins.smp_i = 16'($urandom);
    pins.smp_q = 16'($urandom);
    if (cycle == RELEASE + 5) begin
      pins.smp_valid = 1;
      pins.smp_i = 16'h2001;
      pins.smp_q = 16'h0000;
    end
  endtask

endmodule
