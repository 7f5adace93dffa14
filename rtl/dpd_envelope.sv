// Forward path stages F1 to F3: the burst sample, its squared magnitude and its index.
// Every word that is not a valid burst sample enters as zero, so the delay lines behind
// hold zero history between bursts. The index and the sample leave F3 from one register
// copy per split and per term table, so that no single register drives the broadcast.
module dpd_envelope
  import dpd_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          word_valid,
  input  logic [SW-1:0] word_i,
  input  logic [SW-1:0] word_q,
  input  logic          burst_take,
  output logic          split_valid [2],
  output logic [5:0]    split_index [2],
  output logic [SW-1:0] split_i [2],
  output logic [SW-1:0] split_q [2],
  output logic [5:0]    table_index [TABLES]
);

  // The sample is zeroed ahead of the squares, so that packet words and idle noise on the
  // input do not toggle the multipliers while transmit is off.
  logic          take;
  logic [SW-1:0] taken_i;
  logic [SW-1:0] taken_q;

  assign take = word_valid & burst_take;
  assign taken_i = take ? word_i : '0;
  assign taken_q = take ? word_q : '0;

  // F1 sample and partial squares
  // Each part is a signed high byte and an unsigned low byte, and we square it as three
  // 8 x 8 products so that no multiplier spans the whole cycle. Bit 1 of a square is always
  // zero and bit 0 equals bit 0 of its root, so we keep bits 14:2 of the high square and
  // take bit 0 from the sample. The low square's bits 1:0 never reach the index. The kept
  // bits are numbered from zero, so that the registers' bit names agree between the RTL and
  // the netlist for sign-off's register-by-register comparison.
  logic               valid_1;
  logic [SW-1:0]      sample_i_1;
  logic [SW-1:0]      sample_q_1;
  logic [12:0]        high_square [2];
  logic signed [15:0] cross_product [2];
  logic [13:0]        low_square [2];
  logic [14:0]        high_square_full [2];
  logic [15:0]        low_square_full [2];
  logic signed [7:0]  high_byte [2];
  logic [7:0]         low_byte [2];

  assign high_byte[0] = taken_i[15:8];
  assign high_byte[1] = taken_q[15:8];
  assign low_byte[0] = taken_i[7:0];
  assign low_byte[1] = taken_q[7:0];

  for (genvar part = 0; part < 2; part++) begin : g_square
    assign high_square_full[part] = 15'(high_byte[part] * high_byte[part]);
    assign low_square_full[part] = low_byte[part] * low_byte[part];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      sample_i_1 <= '0;
      sample_q_1 <= '0;
      for (int part = 0; part < 2; part++) begin
        high_square[part] <= '0;
        cross_product[part] <= '0;
        low_square[part] <= '0;
      end
    end else begin
      valid_1 <= take;
      sample_i_1 <= taken_i;
      sample_q_1 <= taken_q;
      for (int part = 0; part < 2; part++) begin
        high_square[part] <= high_square_full[part][14:2];
        cross_product[part] <= 16'(high_byte[part] * $signed({1'b0, low_byte[part]}));
        low_square[part] <= low_square_full[part][15:2];
      end
    end
  end

  // F2 sum of squares
  // Only bits 31:24 of the power reach the index, so the low bits are not registered.
  logic          valid_2;
  logic [SW-1:0] sample_i_2;
  logic [SW-1:0] sample_q_2;
  logic [31:0]   power_term [6];
  logic [7:0]    power_high;

  assign power_term[0] = {1'b0, high_square[0], 1'b0, sample_i_1[8], 16'd0};
  assign power_term[3] = {1'b0, high_square[1], 1'b0, sample_q_1[8], 16'd0};

  for (genvar part = 0; part < 2; part++) begin : g_power_term
    assign power_term[3*part+1] = 32'(cross_product[part]) << 9;
    assign power_term[3*part+2] = {16'd0, low_square[part], 2'd0};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
      sample_i_2 <= '0;
      sample_q_2 <= '0;
      power_high <= '0;
    end else begin
      valid_2 <= valid_1;
      sample_i_2 <= sample_i_1;
      sample_q_2 <= sample_q_1;
      power_high <= 8'((power_term[0] + power_term[1] + power_term[2]
                        + power_term[3] + power_term[4] + power_term[5]) >> 24);
    end
  end

  // F3 index with saturation
  logic [5:0] index;

  assign index = (power_high[7:6] != 2'b00) ? 6'd63 : power_high[5:0];

  // F3 broadcast copies
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 2; b++) begin
        split_valid[b] <= 1'b0;
        split_index[b] <= '0;
        split_i[b] <= '0;
        split_q[b] <= '0;
      end
      for (int tb = 0; tb < TABLES; tb++) begin
        table_index[tb] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        split_valid[b] <= valid_2;
        split_index[b] <= index;
        split_i[b] <= sample_i_2;
        split_q[b] <= sample_q_2;
      end
      for (int tb = 0; tb < TABLES; tb++) begin
        table_index[tb] <= index;
      end
    end
  end

endmodule
