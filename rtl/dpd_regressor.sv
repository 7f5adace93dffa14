// Regression rows of the adapter from the captured pairs
//
// For each captured pair we read x and y from the capture SRAM, find the magnitude index, and run
// the adapter's own split once per branch. One shared multiplier then forms every element of the
// row and the desired value, and writes them into the row registers of the QR update. The drives
// and indices of the two pairs before are kept for the delayed terms, and we work on the next
// pair while the QR update of the current row runs.
module dpd_regressor
  import dpd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 start,
  input  logic [8:0]           cap_pairs,
  input  logic                 cap_from_start,
  output logic                 done,

  input  logic [15:0]          cfg_bp_gain [2][8],
  input  logic [15:0]          cfg_bp_slope [2][8],
  input  logic [5:0]           cfg_bp_index [2][8],
  input  logic [15:0]          cfg_obs_gain,

  output logic                 cap_rd_req,
  output logic [7:0]           cap_rd_addr,
  input  logic [63:0]          cap_rd_data,

  input  logic                 row_free,
  output logic                 row_we,
  output logic [4:0]           row_index,
  output logic                 row_part,
  output logic [AW-1:0]        row_value,
  output logic                 row_start
);

  localparam int N = NCOEF;
  localparam int CAP_READ_LATENCY = 2;

  typedef enum logic [3:0] {
    RG_IDLE,
    RG_FETCH_X,
    RG_FETCH_Y,
    RG_FETCH_WAIT,
    RG_SQUARE_RE,
    RG_SQUARE_IM,
    RG_INDEX_WAIT,
    RG_INDEX_SQUARE,
    RG_SPLIT,
    RG_SPLIT_WAIT,
    RG_ROW_WAIT,
    RG_PRODUCTS,
    RG_NEXT,
    RG_FINISH
  } rg_state_t;

  // multiplier jobs
  localparam logic [2:0] JOB_NONE = 3'd0;
  localparam logic [2:0] JOB_SQUARE_RE = 3'd1;
  localparam logic [2:0] JOB_SQUARE_IM = 3'd2;
  localparam logic [2:0] JOB_INDEX_SQUARE = 3'd3;
  localparam logic [2:0] JOB_ROW = 3'd4;
  localparam logic [2:0] JOB_E = 3'd5;

  // rounding shifts
  localparam logic [1:0] SHIFT_0 = 2'd0;
  localparam logic [1:0] SHIFT_5 = 2'd1;
  localparam logic [1:0] SHIFT_11 = 2'd2;
  localparam logic [1:0] SHIFT_13 = 2'd3;

  // capture read codes
  localparam logic [1:0] CAP_NONE = 2'd0;
  localparam logic [1:0] CAP_X = 2'd1;
  localparam logic [1:0] CAP_Y = 2'd2;

  rg_state_t state;
  logic [8:0] pair;
  logic [8:0] pairs;
  logic from_start;
  logic row_building;
  logic index_ready;

  logic [SW-1:0] x_re;
  logic [SW-1:0] x_im;
  logic [SW-1:0] y_re;
  logic [SW-1:0] y_im;
  logic [1:0] cap_code [CAP_READ_LATENCY+1];

  logic [31:0] power_re;
  logic [5:0] idx_cur;
  logic [11:0] idxsq_cur;
  logic [5:0] idx_hist1;
  logic [5:0] idx_hist2;
  logic [11:0] idxsq_hist1;
  logic [11:0] idxsq_hist2;
  logic [SW-1:0] u_cur [2][2];
  logic [SW-1:0] u_hist [2][2];

  logic split_branch;
  logic split_valid;
  logic split_out_valid;
  logic [SW-1:0] split_u_i;
  logic [SW-1:0] split_u_q;

  logic [4:0] el;
  logic cnt_b;
  logic [1:0] cnt_t;
  logic [1:0] cnt_p;
  logic cnt_part;
  logic e_phase;

  // multiplier pipeline
  logic [2:0] m1_job;
  logic signed [15:0] m1_a;
  logic signed [16:0] m1_b;
  logic [1:0] m1_shift;
  logic [4:0] m1_index;
  logic m1_part;
  logic [16:0] m1_addend;
  logic m1_last;

  logic [2:0] m2_job;
  logic signed [25:0] m2_low;
  logic signed [23:0] m2_high;
  logic [1:0] m2_shift;
  logic [4:0] m2_index;
  logic m2_part;
  logic [16:0] m2_addend;
  logic m2_last;

  logic [2:0] m3_job;
  logic signed [31:0] m3_value;
  logic [4:0] m3_index;
  logic m3_part;
  logic [16:0] m3_addend;
  logic m3_last;

  logic pipe_busy;

  assign pipe_busy = m1_job != JOB_NONE || m2_job != JOB_NONE || m3_job != JOB_NONE;

  // own split, one branch at a time
  logic [15:0] split_gain [8];
  logic [15:0] split_slope [8];
  logic [5:0] split_index [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      split_gain[k] = cfg_bp_gain[split_branch][k];
      split_slope[k] = cfg_bp_slope[split_branch][k];
      split_index[k] = cfg_bp_index[split_branch][k];
    end
  end

  dpd_split u_split (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (split_valid),
    .idx       (idx_cur),
    .x_i       (x_re),
    .x_q       (x_im),
    .bp_gain   (split_gain),
    .bp_slope  (split_slope),
    .bp_index  (split_index),
    .u_i       (split_u_i),
    .u_q       (split_u_q),
    .out_valid (split_out_valid)
  );

  // job choice
  logic job_valid;
  logic [2:0] job;
  logic signed [15:0] job_a;
  logic signed [16:0] job_b;
  logic [1:0] job_shift;
  logic [4:0] job_index;
  logic [16:0] job_addend;
  logic job_last;
  logic term_lags;
  logic index_lags;
  logic [SW-1:0] u_term;
  logic [5:0] idx_term;
  logic [11:0] idxsq_term;

  assign term_lags = cnt_t != 2'd0;
  assign index_lags = cnt_t == 2'd1;
  assign u_term = term_lags ? u_hist[cnt_b][cnt_part] : u_cur[cnt_b][cnt_part];
  assign idx_term = index_lags ? idx_hist2 : idx_cur;
  assign idxsq_term = index_lags ? idxsq_hist2 : idxsq_cur;

  always_comb begin
    job_valid = 1'b0;
    job = JOB_NONE;
    job_a = '0;
    job_b = '0;
    job_shift = SHIFT_0;
    job_index = el;
    job_addend = '0;
    job_last = 1'b0;

    case (state)
      RG_SQUARE_RE: begin
        job_valid = 1'b1;
        job = JOB_SQUARE_RE;
        job_a = x_re;
        job_b = {x_re[SW-1], x_re};
      end
      RG_SQUARE_IM: begin
        job_valid = 1'b1;
        job = JOB_SQUARE_IM;
        job_a = x_im;
        job_b = {x_im[SW-1], x_im};
      end
      RG_INDEX_SQUARE: begin
        job_valid = 1'b1;
        job = JOB_INDEX_SQUARE;
        job_a = {10'd0, idx_cur};
        job_b = {11'd0, idx_cur};
      end
      RG_PRODUCTS: begin
        job_valid = 1'b1;
        if (e_phase) begin
          job = JOB_E;
          job_a = cnt_part ? y_im : y_re;
          job_b = {cfg_obs_gain[15], cfg_obs_gain};
          job_shift = SHIFT_13;
          job_index = 5'(N);
          job_addend = cnt_part ? {x_im, 1'b0} : {x_re, 1'b0};
          job_last = cnt_part;
        end else begin
          job = JOB_ROW;
          job_a = u_term;
          case (cnt_p)
            2'd0: begin
              job_b = 17'sd2;
            end
            2'd1: begin
              job_b = {11'd0, idx_term};
              job_shift = SHIFT_5;
            end
            default: begin
              job_b = {5'd0, idxsq_term};
              job_shift = SHIFT_11;
            end
          endcase
        end
      end
      default: begin
      end
    endcase
  end

  // multiply, round half up, deliver
  // The product is formed as two partial products, for the low nine bits of b and for the rest,
  // which we add in the next stage together with the rounding constant.
  logic signed [32:0] m2_half;
  logic signed [32:0] m2_sum;
  logic signed [31:0] m2_rounded;

  always_comb begin
    case (m2_shift)
      SHIFT_5: begin
        m2_half = 33'sd16;
      end
      SHIFT_11: begin
        m2_half = 33'sd1024;
      end
      SHIFT_13: begin
        m2_half = 33'sd4096;
      end
      default: begin
        m2_half = 33'sd0;
      end
    endcase
    m2_sum = 33'(m2_low) + (33'(m2_high) <<< 9) + m2_half;
    case (m2_shift)
      SHIFT_5: begin
        m2_rounded = 32'(m2_sum >>> 5);
      end
      SHIFT_11: begin
        m2_rounded = 32'(m2_sum >>> 11);
      end
      SHIFT_13: begin
        m2_rounded = 32'(m2_sum >>> 13);
      end
      default: begin
        m2_rounded = 32'(m2_sum);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_job <= JOB_NONE;
      m1_a <= '0;
      m1_b <= '0;
      m1_shift <= SHIFT_0;
      m1_index <= '0;
      m1_part <= 1'b0;
      m1_addend <= '0;
      m1_last <= 1'b0;
      m2_job <= JOB_NONE;
      m2_low <= '0;
      m2_high <= '0;
      m2_shift <= SHIFT_0;
      m2_index <= '0;
      m2_part <= 1'b0;
      m2_addend <= '0;
      m2_last <= 1'b0;
      m3_job <= JOB_NONE;
      m3_value <= '0;
      m3_index <= '0;
      m3_part <= 1'b0;
      m3_addend <= '0;
      m3_last <= 1'b0;
    end else begin
      m1_job <= job_valid ? job : JOB_NONE;
      m1_a <= job_a;
      m1_b <= job_b;
      m1_shift <= job_shift;
      m1_index <= job_index;
      m1_part <= cnt_part;
      m1_addend <= job_addend;
      m1_last <= job_last;

      m2_job <= m1_job;
      m2_low <= m1_a * $signed({1'b0, m1_b[8:0]});
      m2_high <= m1_a * $signed(m1_b[16:9]);
      m2_shift <= m1_shift;
      m2_index <= m1_index;
      m2_part <= m1_part;
      m2_addend <= m1_addend;
      m2_last <= m1_last;

      m3_job <= m2_job;
      m3_value <= m2_rounded;
      m3_index <= m2_index;
      m3_part <= m2_part;
      m3_addend <= m2_addend;
      m3_last <= m2_last;
    end
  end

  // row element or desired value
  logic [AW-1:0] addend_wide;

  assign addend_wide = {{(AW-17){m3_addend[16]}}, m3_addend};
  assign row_we = m3_job == JOB_ROW || m3_job == JOB_E;
  assign row_index = m3_index;
  assign row_part = m3_part;
  assign row_value = m3_job == JOB_E ? addend_wide - m3_value[AW-1:0] : m3_value[AW-1:0];

  // magnitude index
  logic [7:0] power_top;

  assign power_top = 8'((power_re + m3_value) >> 24);

  // pair sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RG_IDLE;
      pair <= '0;
      pairs <= '0;
      from_start <= 1'b0;
      row_building <= 1'b0;
      row_start <= 1'b0;
      index_ready <= 1'b0;
      done <= 1'b0;
      cap_rd_req <= 1'b0;
      cap_rd_addr <= '0;
      for (int s = 0; s <= CAP_READ_LATENCY; s++) begin
        cap_code[s] <= CAP_NONE;
      end
      x_re <= '0;
      x_im <= '0;
      y_re <= '0;
      y_im <= '0;
      power_re <= '0;
      idx_cur <= '0;
      idxsq_cur <= '0;
      idx_hist1 <= '0;
      idx_hist2 <= '0;
      idxsq_hist1 <= '0;
      idxsq_hist2 <= '0;
      for (int b = 0; b < 2; b++) begin
        for (int p = 0; p < 2; p++) begin
          u_cur[b][p] <= '0;
          u_hist[b][p] <= '0;
        end
      end
      split_branch <= 1'b0;
      split_valid <= 1'b0;
      el <= '0;
      cnt_b <= 1'b0;
      cnt_t <= '0;
      cnt_p <= '0;
      cnt_part <= 1'b0;
      e_phase <= 1'b0;
    end else begin
      done <= 1'b0;
      row_start <= 1'b0;
      cap_rd_req <= 1'b0;
      split_valid <= 1'b0;

      // capture read returns
      cap_code[0] <= CAP_NONE;
      for (int s = 1; s <= CAP_READ_LATENCY; s++) begin
        cap_code[s] <= cap_code[s-1];
      end
      if (cap_code[CAP_READ_LATENCY] == CAP_X) begin
        x_re <= pair[0] ? cap_rd_data[47:32] : cap_rd_data[15:0];
        x_im <= pair[0] ? cap_rd_data[63:48] : cap_rd_data[31:16];
      end
      if (cap_code[CAP_READ_LATENCY] == CAP_Y) begin
        y_re <= pair[0] ? cap_rd_data[47:32] : cap_rd_data[15:0];
        y_im <= pair[0] ? cap_rd_data[63:48] : cap_rd_data[31:16];
      end

      // multiplier results that stay here
      if (m3_job == JOB_SQUARE_RE) begin
        power_re <= m3_value;
      end
      if (m3_job == JOB_SQUARE_IM) begin
        idx_cur <= power_top[7:6] != 2'b00 ? 6'd63 : power_top[5:0];
        index_ready <= 1'b1;
      end
      if (m3_job == JOB_INDEX_SQUARE) begin
        idxsq_cur <= m3_value[11:0];
      end
      if (m3_last) begin
        row_building <= 1'b0;
        row_start <= 1'b1;
      end

      if (split_out_valid) begin
        u_cur[split_branch][0] <= split_u_i;
        u_cur[split_branch][1] <= split_u_q;
      end

      case (state)
        RG_IDLE: begin
          if (start) begin
            pair <= '0;
            pairs <= cap_pairs;
            from_start <= cap_from_start;
            idx_hist1 <= '0;
            idx_hist2 <= '0;
            idxsq_hist1 <= '0;
            idxsq_hist2 <= '0;
            for (int b = 0; b < 2; b++) begin
              for (int p = 0; p < 2; p++) begin
                u_hist[b][p] <= '0;
              end
            end
            state <= RG_FETCH_X;
          end
        end
        RG_FETCH_X: begin
          cap_rd_req <= 1'b1;
          cap_rd_addr <= {1'b0, pair[7:1]};
          cap_code[0] <= CAP_X;
          state <= RG_FETCH_Y;
        end
        RG_FETCH_Y: begin
          cap_rd_req <= 1'b1;
          cap_rd_addr <= {1'b1, pair[7:1]};
          cap_code[0] <= CAP_Y;
          state <= RG_FETCH_WAIT;
        end
        RG_FETCH_WAIT: begin
          if (cap_code[CAP_READ_LATENCY] == CAP_Y) begin
            state <= RG_SQUARE_RE;
          end
        end
        RG_SQUARE_RE: begin
          index_ready <= 1'b0;
          state <= RG_SQUARE_IM;
        end
        RG_SQUARE_IM: begin
          state <= RG_INDEX_WAIT;
        end
        RG_INDEX_WAIT: begin
          if (index_ready) begin
            state <= RG_INDEX_SQUARE;
          end
        end
        RG_INDEX_SQUARE: begin
          split_branch <= 1'b0;
          state <= RG_SPLIT;
        end
        RG_SPLIT: begin
          split_valid <= 1'b1;
          state <= RG_SPLIT_WAIT;
        end
        RG_SPLIT_WAIT: begin
          if (split_out_valid) begin
            if (split_branch) begin
              state <= RG_ROW_WAIT;
            end else begin
              split_branch <= 1'b1;
              state <= RG_SPLIT;
            end
          end
        end
        RG_ROW_WAIT: begin
          // pairs 0 and 1 as history only
          if (!from_start && pair[8:1] == 8'd0) begin
            state <= RG_NEXT;
          end else if (row_free && !row_building && !pipe_busy) begin
            row_building <= 1'b1;
            el <= '0;
            cnt_b <= 1'b0;
            cnt_t <= '0;
            cnt_p <= '0;
            cnt_part <= 1'b0;
            e_phase <= 1'b0;
            state <= RG_PRODUCTS;
          end
        end
        RG_PRODUCTS: begin
          cnt_part <= !cnt_part;
          if (cnt_part) begin
            if (e_phase) begin
              state <= RG_NEXT;
            end else begin
              el <= el + 5'd1;
              if (el == 5'(N - 1)) begin
                e_phase <= 1'b1;
              end
              if (cnt_p == 2'd2) begin
                cnt_p <= '0;
                if (cnt_t == 2'(TERMS - 1)) begin
                  cnt_t <= '0;
                  cnt_b <= !cnt_b;
                end else begin
                  cnt_t <= cnt_t + 2'd1;
                end
              end else begin
                cnt_p <= cnt_p + 2'd1;
              end
            end
          end
        end
        RG_NEXT: begin
          u_hist <= u_cur;
          idx_hist1 <= idx_cur;
          idx_hist2 <= idx_hist1;
          idxsq_hist1 <= idxsq_cur;
          idxsq_hist2 <= idxsq_hist1;
          pair <= pair + 9'd1;
          if (pair + 9'd1 == pairs) begin
            state <= RG_FINISH;
          end else begin
            state <= RG_FETCH_X;
          end
        end
        RG_FINISH: begin
          if (!row_building) begin
            done <= 1'b1;
            state <= RG_IDLE;
          end
        end
        default: begin
          state <= RG_IDLE;
        end
      endcase
    end
  end

endmodule
