// Top-level testbench of the Luganville-DPD block
module dpd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dpd_tests_pkg::*;

  // a little over the longest run
  localparam int WATCHDOG_CYCLES = 1500000;

  logic clk;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  real period_ns;
  string test_name;
  int seed;
  dpd_host host;

  dpd_pins pins (.clk(clk));

  dpd_checks checks (.clk(clk));

  dpd dut (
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    period_ns = 0.8138;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(period_ns * WATCHDOG_CYCLES * 1ns);
    $display("ERROR watchdog: test %s still running", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    scan_en = 0;
    scan_in = '0;
    pins.rst_n = 0;
    pins.smp_valid = 0;
    pins.smp_i = '0;
    pins.smp_q = '0;
    pins.sts_ready = 0;
    pins.obs_valid = 0;
    pins.obs_i = '0;
    pins.obs_q = '0;
    test_name = "sustained";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    host = new(pins, test_name, seed);
    checks.board = host.sb;
    host.run();
  end

endmodule
