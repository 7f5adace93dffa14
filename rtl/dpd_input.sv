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
  output logic          word_after_gap,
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

  // Idle history of smp_valid. These flags are never reset, because the idle stretch that the first
  // header after reset needs may begin while the block is held in reset. word_after_gap marks a word
  // that follows GAP_LIMIT + 1 idle cycles, longer than any gap inside a burst or packet.
  logic                 valid_at_pin;
  logic [GAP_LIMIT-1:0] idle_history;

  always_ff @(posedge clk) begin
    valid_at_pin <= smp_valid;
    idle_history <= {idle_history[GAP_LIMIT-2:0], !valid_at_pin};
    word_after_idle <= !valid_at_pin;
    word_after_gap <= !valid_at_pin && &idle_history;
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
