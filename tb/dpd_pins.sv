// Pins of dpd as the testbench drives and samples them
interface dpd_pins (input logic clk);
  logic rst_n;
  logic smp_valid;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic sts_valid;
  logic [15:0] sts_data;
  logic sts_ready;
  logic obs_valid;
  logic [15:0] obs_i;
  logic [15:0] obs_q;
  logic main_valid;
  logic [15:0] main_i;
  logic [15:0] main_q;
  logic peak_valid;
  logic [15:0] peak_i;
  logic [15:0] peak_q;
  logic tx_en;
endinterface
