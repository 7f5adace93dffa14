// Split of a sample into one branch's drive by a piecewise-linear gain of its index.
// Stage 1 counts the breakpoints at or below the index and selects that segment, stage 2
// multiplies its slope by the distance from its breakpoint, and stage 3 adds the base gain
// and clamps. Stages 4 to 6 multiply the gain by the sample in two halves, add the halves,
// round and saturate, so u_* leaves SPLIT_LATENCY cycles after idx and x_* enter.
module dpd_split
  import dpd_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          in_valid,
  input  logic [5:0]    idx,
  input  logic [SW-1:0] x_i,
  input  logic [SW-1:0] x_q,
  input  logic [15:0]   bp_gain [8],
  input  logic [15:0]   bp_slope [8],
  input  logic [5:0]    bp_index [8],
  output logic          out_valid,
  output logic [SW-1:0] u_i,
  output logic [SW-1:0] u_q
);

  localparam int SPLIT_LATENCY = 6;

  // valid
  logic [SPLIT_LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[SPLIT_LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[SPLIT_LATENCY-1];

  // sample delay to the drive product
  logic [SW-1:0] sample_i [3];
  logic [SW-1:0] sample_q [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 3; s++) begin
        sample_i[s] <= '0;
        sample_q[s] <= '0;
      end
    end else begin
      sample_i[0] <= x_i;
      sample_q[0] <= x_q;
      for (int s = 1; s < 3; s++) begin
        sample_i[s] <= sample_i[s-1];
        sample_q[s] <= sample_q[s-1];
      end
    end
  end

  // stage 1: segment select
  logic [2:0] segment;

  always_comb begin
    segment = '0;
    for (int k = 1; k < 8; k++) begin
      segment = segment + 3'(bp_index[k] <= idx);
    end
  end

  logic [15:0]        base_gain [2];
  logic signed [15:0] slope;
  logic signed [6:0]  distance;

  always_ff @(posedge clk) begin
    if (rst) begin
      base_gain[0] <= '0;
      slope <= '0;
      distance <= '0;
    end else begin
      base_gain[0] <= bp_gain[segment];
      slope <= bp_slope[segment];
      distance <= $signed({1'b0, idx}) - $signed({1'b0, bp_index[segment]});
    end
  end

  // stage 2: slope times distance
  logic signed [22:0] gain_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      base_gain[1] <= '0;
      gain_step <= '0;
    end else begin
      base_gain[1] <= base_gain[0];
      gain_step <= slope * distance;
    end
  end

  // stage 3: gain with clamp
  logic signed [23:0] gain_sum;
  logic [15:0]        gain_clamped;
  logic [15:0]        gain;

  assign gain_sum = $signed({8'd0, base_gain[1]}) + gain_step;

  always_comb begin
    if (gain_sum < 0) begin
      gain_clamped = '0;
    end else if (gain_sum > 24'sd65535) begin
      gain_clamped = '1;
    end else begin
      gain_clamped = gain_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gain <= '0;
    end else begin
      gain <= gain_clamped;
    end
  end

  // stage 4: gain times the low and high bytes of the sample
  logic [23:0]        low_i;
  logic [23:0]        low_q;
  logic signed [24:0] high_i;
  logic signed [24:0] high_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_i <= '0;
      low_q <= '0;
      high_i <= '0;
      high_q <= '0;
    end else begin
      low_i <= gain * sample_i[2][7:0];
      low_q <= gain * sample_q[2][7:0];
      high_i <= $signed({1'b0, gain}) * $signed(sample_i[2][15:8]);
      high_q <= $signed({1'b0, gain}) * $signed(sample_q[2][15:8]);
    end
  end

  // stage 5: full drive product
  // The product of a 16-bit gain and a Q1.15 sample always fits in 32 bits.
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= (32'(high_i) <<< 8) + $signed({8'd0, low_i});
      product_q <= (32'(high_q) <<< 8) + $signed({8'd0, low_q});
    end
  end

  // stage 6: round and saturate
  function automatic logic [SW-1:0] round_drive(input logic signed [31:0] product);
    logic signed [16:0] rounded;
    rounded = 17'((product + 32'sd16384) >>> 15);
    if (rounded > 17'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      u_i <= '0;
      u_q <= '0;
    end else begin
      u_i <= round_drive(product_i);
      u_q <= round_drive(product_q);
    end
  end

endmodule
