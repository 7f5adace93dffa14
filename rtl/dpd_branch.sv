// Sum of one branch's terms, rounding, saturation and the output port registers
module dpd_branch
  import dpd_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          drive_valid,
  input  logic [30:0]   product_re [TERMS],
  input  logic [30:0]   product_im [TERMS],
  output logic          out_valid,
  output logic [SW-1:0] out_i,
  output logic [SW-1:0] out_q,
  output logic          clip
);

  // Three terms of at most 2^29 each stay inside this width, and so does the rounding.
  localparam int SUM_WIDTH = 31 + $clog2(TERMS);

  // valid from F10 to F14
  logic [4:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], drive_valid};
    end
  end

  // F13 sum of terms
  // Bits below 11 cannot reach the rounded output, so they are not registered.
  logic signed [SUM_WIDTH-1:0]  total_re;
  logic signed [SUM_WIDTH-1:0]  total_im;
  logic signed [SUM_WIDTH-1:11] sum_re;
  logic signed [SUM_WIDTH-1:11] sum_im;

  always_comb begin
    total_re = '0;
    total_im = '0;
    for (int t = 0; t < TERMS; t++) begin
      total_re = total_re + SUM_WIDTH'($signed(product_re[t]));
      total_im = total_im + SUM_WIDTH'($signed(product_im[t]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_re <= '0;
      sum_im <= '0;
    end else begin
      sum_re <= total_re[SUM_WIDTH-1:11];
      sum_im <= total_im[SUM_WIDTH-1:11];
    end
  end

  // F14 round and saturate
  function automatic logic [SW-1:0] round_output(input logic signed [SUM_WIDTH-1:11] sum);
    logic signed [SUM_WIDTH-13:0] rounded;
    rounded = (SUM_WIDTH-12)'((sum + (SUM_WIDTH-11)'(1)) >>> 1);
    if (rounded > (SUM_WIDTH-12)'(32767)) begin
      return 16'h7fff;
    end else if (rounded < -(SUM_WIDTH-12)'(32768)) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  // A result that rounds to exactly full scale is not a clip.
  function automatic logic clips(input logic signed [SUM_WIDTH-1:11] sum);
    logic signed [SUM_WIDTH-13:0] rounded;
    rounded = (SUM_WIDTH-12)'((sum + (SUM_WIDTH-11)'(1)) >>> 1);
    return rounded > (SUM_WIDTH-12)'(32767) || rounded < -(SUM_WIDTH-12)'(32768);
  endfunction

  logic [SW-1:0] result_i;
  logic [SW-1:0] result_q;
  logic          result_clip;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_i <= '0;
      result_q <= '0;
      result_clip <= 1'b0;
    end else begin
      result_i <= round_output(sum_re);
      result_q <= round_output(sum_im);
      result_clip <= valid_pipe[3] && (clips(sum_re) || clips(sum_im));
    end
  end

  // Clip of a valid sample, in the cycle before the sample reaches the output
  // registers. It comes straight from a register, because it crosses the die.
  assign clip = result_clip;

  // F15 output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_valid <= valid_pipe[4];
      out_i <= valid_pipe[4] ? result_i : '0;
      out_q <= valid_pipe[4] ? result_q : '0;
    end
  end

endmodule
