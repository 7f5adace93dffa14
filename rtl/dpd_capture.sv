// Capture of aligned input and observation pairs into the capture SRAM.
// Once armed, we count the samples of each burst that starts after arming until sample CAP_OFFSET
// opens the x window of L cycles, and the y window of L observation words opens CAP_DELAY cycles
// later. Two samples make a word, and a y word that completes in the same cycle as an x word waits
// one cycle in a holding register, so the single port is enough. While disarmed, the port serves
// the adapter's reads, whose data is the macro output two cycles after the request.
module dpd_capture
  import dpd_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  logic          cap_arm,
  input  logic [8:0]    cfg_cap_len,
  input  logic [9:0]    cfg_cap_delay,
  input  logic [15:0]   cfg_cap_offset,
  output logic          cap_armed,
  output logic          cap_done,

  input  logic          burst_take,
  input  logic          burst_first,
  input  logic          word_valid,
  input  logic [SW-1:0] word_i,
  input  logic [SW-1:0] word_q,
  input  logic          obs_valid_r,
  input  logic [SW-1:0] obs_i_r,
  input  logic [SW-1:0] obs_q_r,

  output logic [8:0]    cap_pairs,
  output logic          cap_from_start,
  input  logic          cap_rd_req,
  input  logic [7:0]    cap_rd_addr,
  output logic [63:0]   cap_rd_data
);

  // Input registers. The burst flag taken at the arming edge is dropped, so that no burst counts
  // whose sample 0 came before that edge, when the observation register ahead of us could still
  // hold a stale word.
  logic            arming;
  logic            sample_take;
  logic            sample_first;
  logic [2*SW-1:0] sample_x;
  logic [2*SW-1:0] sample_y;

  assign arming = cap_arm && !cap_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_take <= 1'b0;
      sample_first <= 1'b0;
    end else if (cap_arm || cap_armed) begin
      sample_take <= burst_take && cap_armed;
      sample_first <= burst_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_x <= '0;
      sample_y <= '0;
    end else if (cap_armed) begin
      sample_x <= (word_valid && burst_take) ? {word_q, word_i} : '0;
      sample_y <= obs_valid_r ? {obs_q_r, obs_i_r} : '0;
    end
  end

  // Settings latched at arming
  logic [7:0]    last_position;
  logic [9:0]    delay;
  logic [15:0]   offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_position <= '0;
      delay <= '0;
      offset <= '0;
    end else if (arming) begin
      last_position <= 8'(cfg_cap_len - 9'd1);
      delay <= cfg_cap_delay;
      offset <= cfg_cap_offset;
    end
  end

  // Burst sample count. Only a burst whose sample 0 arrives after arming is counted.
  logic          waiting;
  logic          counting;
  logic          counting_now;
  logic [15:0]   burst_count;
  logic          open;

  assign counting_now = sample_first || counting;
  assign open = waiting && sample_take && counting_now && (sample_first ? offset == '0 : burst_count == offset);

  always_ff @(posedge clk) begin
    if (rst) begin
      counting <= 1'b0;
      burst_count <= '0;
    end else if (waiting) begin
      counting <= sample_take && counting_now;
      burst_count <= sample_first ? 16'd1 : burst_count + 16'd1;
    end
  end

  // Window positions
  logic          x_run;
  logic [7:0]    x_index;
  logic          x_take;
  logic [7:0]    x_position;
  logic          x_word;
  logic          y_wait;
  logic [9:0]    y_countdown;
  logic          y_start;
  logic          y_run;
  logic [7:0]    y_index;
  logic          y_take;
  logic [7:0]    y_position;
  logic          y_word;
  logic          y_last;

  assign x_take = open || x_run;
  assign x_position = x_run ? x_index : '0;
  assign x_word = x_take && x_position[0];

  assign y_start = open ? (delay == '0) : (y_wait && y_countdown == '0);
  assign y_take = y_start || y_run;
  assign y_position = y_run ? y_index : '0;
  assign y_word = y_take && y_position[0];
  assign y_last = y_take && (y_position == last_position);

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
      x_run <= 1'b0;
      x_index <= '0;
      y_wait <= 1'b0;
      y_countdown <= '0;
      y_run <= 1'b0;
      y_index <= '0;
    end else begin
      if (arming) begin
        waiting <= 1'b1;
      end else if (open) begin
        waiting <= 1'b0;
      end

      if (x_take) begin
        x_run <= (x_position != last_position);
        x_index <= x_position + 8'd1;
      end

      if (open || y_wait) begin
        y_wait <= !y_start;
        y_countdown <= open ? delay - 10'd1 : y_countdown - 10'd1;
      end

      if (y_take) begin
        y_run <= !y_last;
        y_index <= y_position + 8'd1;
      end
    end
  end

  // Word assembly
  logic [2*SW-1:0] x_first;
  logic [2*SW-1:0] y_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_first <= '0;
    end else if (x_take && !x_position[0]) begin
      x_first <= sample_x;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      y_first <= '0;
    end else if (y_take && !y_position[0]) begin
      y_first <= sample_y;
    end
  end

  // Holding register for a y word that meets an x word
  logic          hold_valid;
  logic          hold_last;
  logic [6:0]    hold_address;
  logic [63:0]   hold_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_last <= 1'b0;
    end else begin
      hold_valid <= x_word && y_word;
      hold_last <= x_word && y_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_address <= '0;
      hold_data <= '0;
    end else if (x_word && y_word) begin
      hold_address <= y_position[7:1];
      hold_data <= {sample_y, y_first};
    end
  end

  // SRAM port registers. An x word goes first, then a held y word, then a new y word. The
  // adapter reads only while no capture is armed, so its requests never meet a write. A request
  // in cycle t needs our clock at the ends of t and t + 1, so cap_rd_active has to be high from
  // cycle t - 1 on.
  logic          mem_ce;
  logic          mem_we;
  logic          mem_last;
  logic [7:0]    mem_address;
  logic [63:0]   mem_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      mem_last <= 1'b0;
    end else begin
      mem_ce <= x_word || hold_valid || y_word || cap_rd_req;
      mem_we <= x_word || hold_valid || y_word;
      mem_last <= x_word ? 1'b0 : (hold_valid ? hold_last : y_last);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_address <= '0;
    end else if (x_word) begin
      mem_address <= {1'b0, x_position[7:1]};
    end else if (hold_valid) begin
      mem_address <= {1'b1, hold_address};
    end else if (y_word) begin
      mem_address <= {1'b1, y_position[7:1]};
    end else if (cap_rd_req) begin
      mem_address <= cap_rd_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_data <= '0;
    end else if (x_word) begin
      mem_data <= {sample_x, x_first};
    end else if (hold_valid) begin
      mem_data <= hold_data;
    end else if (y_word) begin
      mem_data <= {sample_y, y_first};
    end
  end

  dpd_ram_capture u_ram (
    .clk  (clk),
    .ce   (mem_ce),
    .we   (mem_we),
    .addr (mem_address),
    .wdata(mem_data),
    .rdata(cap_rd_data)
  );

  // Arming and completion. The capture completes at the edge that writes its last y word.
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_armed <= 1'b0;
      cap_done <= 1'b0;
      cap_pairs <= '0;
      cap_from_start <= 1'b0;
    end else begin
      cap_done <= mem_last;
      if (arming) begin
        cap_armed <= 1'b1;
      end else if (mem_last) begin
        cap_armed <= 1'b0;
      end
      if (mem_last) begin
        cap_pairs <= {1'b0, last_position} + 9'd1;
        cap_from_start <= (offset == '0);
      end
    end
  end

endmodule
