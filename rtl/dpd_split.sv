// Split of a sample into one branch's drive by a piecewise-linear gain of its index.
// Stage 1 counts the breakpoints at or below the index, stage 2 selects that segment and
// the distance from its breakpoint, stages 3 and 4 interpolate and clamp the gain, and
// stages 5 and 6 multiply the gain by the sample, round and saturate. Both products are
// formed from narrow parts and added in the following stage, so that no stage holds a
// whole multiplier. u_* leaves SPLIT_LATENCY cycles after idx and x_* enter.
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
  logic [SW-1:0] sample_i [4];
  logic [SW-1:0] sample_q [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        sample_i[s] <= '0;
        sample_q[s] <= '0;
      end
    end else begin
      sample_i[0] <= x_i;
      sample_q[0] <= x_q;
      for (int s = 1; s < 4; s++) begin
        sample_i[s] <= sample_i[s-1];
        sample_q[s] <= sample_q[s-1];
      end
    end
  end

  // stage 1: breakpoint count
  logic [2:0] count;
  logic [2:0] segment;
  logic [5:0] index_1;

  always_comb begin
    count = '0;
    for (int k = 1; k < 8; k++) begin
      count = count + 3'(bp_index[k] <= idx);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      segment <= '0;
      index_1 <= '0;
    end else begin
      segment <= count;
      index_1 <= idx;
    end
  end

  // stage 2: segment and distance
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
      distance <= $signed({1'b0, index_1}) - $signed({1'b0, bp_index[segment]});
    end
  end

  // stage 3: slope times the low three bits and the signed high bits of the distance
  logic signed [18:0] step_low;
  logic signed [19:0] step_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      base_gain[1] <= '0;
      step_low <= '0;
      step_high <= '0;
    end else begin
      base_gain[1] <= base_gain[0];
      step_low <= slope * $signed({1'b0, distance[2:0]});
      step_high <= slope * $signed(distance[6:3]);
    end
  end

  // stage 4: gain with clamp
  logic signed [23:0] gain_sum;
  logic [15:0]        gain_clamped;
  logic [15:0]        gain;

  assign gain_sum = $signed({8'd0, base_gain[1]}) + 24'(step_low) + (24'(step_high) <<< 3);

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

  // stage 5: gain times each nibble of the sample, the top nibble signed
  // The lowest product's bits 3:0 never reach the rounded drive, so they are not kept.
  logic [19:4]        first_i;
  logic [19:4]        first_q;
  logic [19:0]        middle_i [2];
  logic [19:0]        middle_q [2];
  logic signed [19:0] top_i;
  logic signed [19:0] top_q;
  always_ff @(posedge clk) begin
    if (rst) begin
      first_i <= '0;
      first_q <= '0;
      for (int n = 0; n < 2; n++) begin
        middle_i[n] <= '0;
        middle_q[n] <= '0;
      end
      top_i <= '0;
      top_q <= '0;
    end else begin
      first_i <= 16'(20'(gain * sample_i[3][3:0]) >> 4);
      first_q <= 16'(20'(gain * sample_q[3][3:0]) >> 4);
      for (int n = 0; n < 2; n++) begin
        middle_i[n] <= gain * sample_i[3][4*n+4 +: 4];
        middle_q[n] <= gain * sample_q[3][4*n+4 +: 4];
      end
      top_i <= 20'($signed({1'b0, gain}) * $signed(sample_i[3][15:12]));
      top_q <= 20'($signed({1'b0, gain}) * $signed(sample_q[3][15:12]));
    end
  end

  // stage 6: sum, round and saturate
  // The product of a 16-bit gain and a Q1.15 sample, rounding constant included, always
  // fits in 32 bits.
  function automatic logic [SW-1:0] round_drive(input logic [19:4] first,
                                                input logic [19:0] middle [2],
                                                input logic signed [19:0] top);
    logic signed [31:0] total;
    logic signed [16:0] rounded;
    total = (32'(top) <<< 12) + 32'sd16384;
    total = total + $signed({12'd0, first, 4'd0});
    total = total + $signed(32'(middle[0]) << 4);
    total = total + $signed(32'(middle[1]) << 8);
    rounded = 17'(total >>> 15);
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
      u_i <= round_drive(first_i, middle_i, top_i);
      u_q <= round_drive(first_q, middle_q, top_q);
    end
  end

endmodule
