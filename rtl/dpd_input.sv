// Port registers of the sample and observation inputs
module dpd_input
  import dpd_pkg::*;
(
  input  logic          clk,
  input  logic          gclk_capture,
  input  logic          rst,
  input  logic          rst_capture,
  input  logic          smp_valid,
  input  logic [SW-1:0] smp_i,
  input  logic [SW-1:0] smp_q,
  input  logic          obs_valid,
  input  logic [SW-1:0] obs_i,
  input  logic [SW-1:0] obs_q,
  output logic          word_valid,
  output logic [SW-1:0] word_i,
  output logic [SW-1:0] word_q,
  output logic          word_after_idle,
  output logic          obs_valid_r,
  output logic [SW-1:0] obs_i_r,
  output logic [SW-1:0] obs_q_r
);

  // sample port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_i <= '0;
      word_q <= '0;
    end else begin
      word_valid <= smp_valid;
      word_i <= smp_i;
      word_q <= smp_q;
    end
  end

  // These two flags are never reset. A header may follow an idle cycle that fell inside
  // reset, so they keep sampling smp_valid while the rest of the block is held.
  logic valid_at_pin;

  always_ff @(posedge clk) begin
    valid_at_pin <= smp_valid;
    word_after_idle <= !valid_at_pin;
  end

  // observation port registers
  always_ff @(posedge gclk_capture) begin
    if (rst_capture) begin
      obs_valid_r <= 1'b0;
      obs_i_r <= '0;
      obs_q_r <= '0;
    end else begin
      obs_valid_r <= obs_valid;
      obs_i_r <= obs_i;
      obs_q_r <= obs_q;
    end
  end

endmodule
