// QR update and back-substitution of the adapter
//
// We rotate one regression row, held in registers, into R and z in the adapter SRAM, column by
// column. A column is a phase vectoring, an angle vectoring and the rotations of the elements to
// its right, and the next column starts as soon as its own element has been rotated, so only that
// chain sets the pace. SOLVE reuses the row registers for dc and n, finds one quotient at a time,
// and then adds the rounded step to c.
module dpd_rls
  import dpd_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  input  logic [2:0]      cfg_mu_shift,

  input  logic            row_we,
  input  logic [4:0]      row_index,
  input  logic            row_part,
  input  logic [AW-1:0]   row_value,
  input  logic            row_start,
  output logic            row_free,

  input  logic            solve_start,
  output logic            solve_done,
  output logic            solve_range,

  output logic            mem_ce,
  output logic            mem_we,
  output logic [7:0]      mem_addr,
  output logic [2*AW-1:0] mem_wdata,
  input  logic [2*AW-1:0] mem_rdata,

  output logic            op_valid,
  output logic [1:0]      op_kind,
  output logic [AW-1:0]   op_x,
  output logic [AW-1:0]   op_y,
  output logic [AW-1:0]   op_z,
  output logic            op_word,
  output logic            op_keep,
  output logic            op_scale_x_sel,
  output logic [7:0]      op_tag,
  input  logic            res_valid,
  input  logic [AW-1:0]   res_x,
  input  logic [AW-1:0]   res_y,
  input  logic [7:0]      res_tag
);

  localparam int N = NCOEF;
  localparam int IW = $clog2(N + 1);
  localparam logic [IW-1:0] LAST = IW'(N);
  localparam logic [7:0] ZBASE = 8'(N * (N + 1) / 2);
  localparam logic [7:0] CBASE = 8'(N * (N + 3) / 2);

  // Operations in flight reach GIVENS_LATENCY + 1, counting the adapter's operation register.
  localparam int OW = $clog2(GIVENS_LATENCY + 2);

  // result classes in the tag
  localparam logic [2:0] TAG_PV = 3'd0;
  localparam logic [2:0] TAG_AV = 3'd1;
  localparam logic [2:0] TAG_PR = 3'd2;
  localparam logic [2:0] TAG_AR_RE = 3'd3;
  localparam logic [2:0] TAG_AR_IM = 3'd4;
  localparam logic [2:0] TAG_SOLVE_RE = 3'd5;
  localparam logic [2:0] TAG_SOLVE_IM = 3'd6;

  // read destinations
  localparam logic [2:0] RD_NONE = 3'd0;
  localparam logic [2:0] RD_DIAG = 3'd1;
  localparam logic [2:0] RD_FIFO = 3'd2;
  localparam logic [2:0] RD_N = 3'd3;
  localparam logic [2:0] RD_RWORD = 3'd4;
  localparam logic [2:0] RD_CWORD = 3'd5;

  typedef enum logic [2:0] {
    COL_IDLE,
    COL_PV,
    COL_PV_WAIT,
    COL_AV,
    COL_PR,
    COL_NEXT,
    COL_DRAIN
  } col_state_t;

  typedef enum logic [4:0] {
    SV_IDLE,
    SV_ROW,
    SV_DIAG,
    SV_KREAD,
    SV_KWAIT,
    SV_LR1_RE,
    SV_LR1_IM,
    SV_WAIT1,
    SV_LR2_RE,
    SV_LR2_IM,
    SV_WAIT2,
    SV_RANGE,
    SV_LV_RE,
    SV_LV_IM,
    SV_LV_WAIT,
    SV_CREAD,
    SV_CWAIT,
    SV_CWRITE,
    SV_DONE
  } sv_state_t;

  // row registers
  logic [AW-1:0] row_re [N+1];
  logic [AW-1:0] row_im [N+1];

  logic [N:0] pr_busy;
  logic [N:0] ar_wait;
  logic [OW-1:0] outstanding;

  // column sequencer
  col_state_t col_state;
  logic [IW-1:0] col_j;
  logic [IW-1:0] col_k;
  logic [7:0] col_base;
  logic [AW-1:0] mag;
  logic [AW-1:0] rjj;
  logic [7:0] av_base;
  logic [IW-1:0] av_j;
  logic diag_want;
  logic diag_valid;

  // rotation stream of R and z
  logic ar_active;
  logic angle_ready;
  logic [IW-1:0] ar_rk;
  logic [IW-1:0] ar_ik;
  logic ar_half;
  logic [7:0] ar_raddr;
  logic [7:0] ar_zaddr;
  logic [7:0] ar_wbase;
  logic [7:0] ar_wz;
  logic [AW-1:0] hold_re;
  logic [2*AW-1:0] fifo_word [2];
  logic fifo_wp;
  logic fifo_rp;
  logic [1:0] fifo_count;

  // back-substitution
  sv_state_t sv_state;
  logic [IW-1:0] sv_j;
  logic [IW-1:0] sv_k;
  logic [7:0] sv_base;
  logic [7:0] sv_raddr;
  logic [5:0] sv_q;
  logic [2*AW-1:0] rword;
  logic [AW-1:0] cword;
  logic re_out_of_range;
  logic im_out_of_range;
  logic signed [AW:0] dc_step;

  // read tracking
  logic [2:0] rd_dest_1;
  logic [2:0] rd_dest_2;

  // result decode
  logic [2:0] res_class;
  logic [4:0] res_index;
  logic res_pv;
  logic res_av;
  logic res_pr;
  logic res_ar_re;
  logic res_ar_im;
  logic res_solve_re;
  logic res_solve_im;

  assign res_class = res_tag[7:5];
  assign res_index = res_tag[4:0];
  assign res_pv = res_valid && res_class == TAG_PV;
  assign res_av = res_valid && res_class == TAG_AV;
  assign res_pr = res_valid && res_class == TAG_PR;
  assign res_ar_re = res_valid && res_class == TAG_AR_RE;
  assign res_ar_im = res_valid && res_class == TAG_AR_IM;
  assign res_solve_re = res_valid && res_class == TAG_SOLVE_RE;
  assign res_solve_im = res_valid && res_class == TAG_SOLVE_IM;

  assign row_free = col_state == COL_IDLE && sv_state == SV_IDLE;
  assign solve_done = sv_state == SV_DONE;

  // row register read ports
  logic [IW-1:0] port_index;
  logic [AW-1:0] port_re;
  logic [AW-1:0] port_im;
  logic [AW-1:0] ar_re;
  logic [AW-1:0] ar_im;
  logic [AW-1:0] n_re;
  logic [AW-1:0] n_im;

  always_comb begin
    port_index = col_k;
    if (col_state == COL_PV) begin
      port_index = col_j;
    end
    if (sv_state != SV_IDLE) begin
      port_index = sv_k;
    end
    if (sv_state == SV_CREAD || sv_state == SV_CWAIT) begin
      port_index = IW'(sv_q[5:1]);
    end
  end

  // row element reads
  // The index registers are wider than the row, so an index past the row reads zero rather than
  // an undefined element, which keeps the RTL free of X for the equivalence proof.
  logic port_in_row;
  logic ar_in_row;
  logic j_in_row;
  logic k_in_row;

  assign port_in_row = port_index <= LAST;
  assign ar_in_row = ar_ik <= LAST;
  assign j_in_row = col_j <= LAST;
  assign k_in_row = col_k <= LAST;
  assign port_re = port_in_row ? row_re[port_index] : '0;
  assign port_im = port_in_row ? row_im[port_index] : '0;
  assign ar_re = ar_in_row ? row_re[ar_ik] : '0;
  assign ar_im = ar_in_row ? row_im[ar_ik] : '0;
  assign n_re = row_re[LAST];
  assign n_im = row_im[LAST];

  // issue choice
  // A rotation with R waits for the element's phase rotation of the same column to come back,
  // and the angle vectoring waits until every rotation with the previous angle has gone in,
  // because its result replaces the stored angle word.
  logic ar_issue;
  logic pv_issue;
  logic av_issue;
  logic pr_issue;
  logic [2*AW-1:0] fifo_head;

  assign fifo_head = fifo_word[fifo_rp];
  assign ar_issue = ar_active && angle_ready && fifo_count != 2'd0 && ar_in_row && ar_wait[ar_ik] && !pr_busy[ar_ik];
  assign pv_issue = !ar_issue && col_state == COL_PV && j_in_row && !ar_wait[col_j];
  assign av_issue = !ar_issue && col_state == COL_AV && diag_valid && !ar_active;
  assign pr_issue = !ar_issue && col_state == COL_PR && k_in_row && !ar_wait[col_k];

  // range test of the quotient, registered in SV_RANGE
  logic signed [AW+1:0] pivot_twice;
  logic signed [AW+1:0] n_re_abs;
  logic signed [AW+1:0] n_im_abs;
  logic pivot_bad;

  assign pivot_twice = {{1{rjj[AW-1]}}, rjj, 1'b0};
  assign n_re_abs = n_re[AW-1] ? -{{2{n_re[AW-1]}}, n_re} : {2'b00, n_re};
  assign n_im_abs = n_im[AW-1] ? -{{2{n_im[AW-1]}}, n_im} : {2'b00, n_im};
  assign pivot_bad = rjj[AW-1] || rjj == '0;

  assign solve_range = (sv_state == SV_LV_RE && re_out_of_range) || (sv_state == SV_LV_IM && im_out_of_range);

  // coefficient step
  localparam logic signed [AW+1:0] C_MAX = (AW+2)'(2 ** (AW - 1) - 1);
  localparam logic signed [AW+1:0] C_MIN = -(AW+2)'(2 ** (AW - 1));

  logic signed [AW-1:0] dc_part;
  logic signed [AW:0] dc_wide;
  logic signed [AW:0] dc_rounded;
  logic signed [AW+1:0] c_sum;
  logic [AW-1:0] c_next;

  assign dc_part = sv_q[0] ? port_im : port_re;
  assign dc_wide = (AW+1)'(dc_part);

  always_comb begin
    dc_rounded = dc_wide;
    if (cfg_mu_shift != 3'd0) begin
      dc_rounded = (dc_wide + ((AW+1)'(1) <<< (cfg_mu_shift - 3'd1))) >>> cfg_mu_shift;
    end
    c_sum = (AW+2)'($signed(cword)) + (AW+2)'(dc_step);
    c_next = c_sum[AW-1:0];
    if (c_sum > C_MAX) begin
      c_next = {1'b0, {(AW-1){1'b1}}};
    end
    if (c_sum < C_MIN) begin
      c_next = {1'b1, {(AW-1){1'b0}}};
    end
  end

  // operation to the rotation unit
  always_comb begin
    op_valid = 1'b0;
    op_kind = ROT_CR;
    op_x = '0;
    op_y = '0;
    op_z = '0;
    op_word = 1'b0;
    op_keep = 1'b0;
    op_scale_x_sel = 1'b0;
    op_tag = '0;

    if (ar_issue) begin
      op_valid = 1'b1;
      op_word = 1'b1;
      op_scale_x_sel = 1'b1;
      if (ar_half) begin
        op_x = fifo_head[2*AW-1:AW];
        op_y = ar_im;
        op_tag = {TAG_AR_IM, 5'(ar_ik)};
      end else begin
        op_x = fifo_head[AW-1:0];
        op_y = ar_re;
        op_tag = {TAG_AR_RE, 5'(ar_ik)};
      end
    end else if (pv_issue) begin
      op_valid = 1'b1;
      op_kind = ROT_CV;
      op_x = port_re;
      op_y = port_im;
      op_tag = {TAG_PV, 5'(col_j)};
    end else if (av_issue) begin
      op_valid = 1'b1;
      op_kind = ROT_CV;
      op_keep = 1'b1;
      op_x = rjj;
      op_y = mag;
      op_scale_x_sel = 1'b1;
      op_tag = {TAG_AV, 5'(col_j)};
    end else if (pr_issue) begin
      op_valid = 1'b1;
      op_x = port_re;
      op_y = port_im;
      op_tag = {TAG_PR, 5'(col_k)};
    end

    case (sv_state)
      SV_LR1_RE: begin
        op_valid = 1'b1;
        op_kind = ROT_LR;
        op_x = rword[AW-1:0];
        op_y = n_re;
        op_z = -port_re;
        op_tag = {TAG_SOLVE_RE, 5'(LAST)};
      end
      SV_LR1_IM: begin
        op_valid = 1'b1;
        op_kind = ROT_LR;
        op_x = rword[AW-1:0];
        op_y = n_im;
        op_z = -port_im;
        op_tag = {TAG_SOLVE_IM, 5'(LAST)};
      end
      SV_LR2_RE: begin
        op_valid = 1'b1;
        op_kind = ROT_LR;
        op_x = rword[2*AW-1:AW];
        op_y = n_re;
        op_z = port_im;
        op_tag = {TAG_SOLVE_RE, 5'(LAST)};
      end
      SV_LR2_IM: begin
        op_valid = 1'b1;
        op_kind = ROT_LR;
        op_x = rword[2*AW-1:AW];
        op_y = n_im;
        op_z = -port_re;
        op_tag = {TAG_SOLVE_IM, 5'(LAST)};
      end
      SV_LV_RE: begin
        op_valid = !re_out_of_range;
        op_kind = ROT_LV;
        op_x = rjj;
        op_y = n_re;
        op_tag = {TAG_SOLVE_RE, 5'(sv_j)};
      end
      SV_LV_IM: begin
        op_valid = !im_out_of_range;
        op_kind = ROT_LV;
        op_x = rjj;
        op_y = n_im;
        op_tag = {TAG_SOLVE_IM, 5'(sv_j)};
      end
      default: begin
      end
    endcase
  end

  // SRAM port, writes first
  logic ar_read;
  logic diag_read;
  logic [2:0] ar_occupancy;

  assign ar_occupancy = {1'b0, fifo_count} + {2'b00, rd_dest_1 == RD_FIFO} + {2'b00, rd_dest_2 == RD_FIFO};
  assign ar_read = ar_active && ar_rk <= LAST && ar_occupancy < 3'd2 && !res_av && !res_ar_im;
  assign diag_read = diag_want && !res_av && !res_ar_im && !ar_read;

  logic [2:0] rd_dest_0;

  always_comb begin
    mem_ce = 1'b0;
    mem_we = 1'b0;
    mem_addr = '0;
    mem_wdata = '0;
    rd_dest_0 = RD_NONE;

    if (res_av) begin
      mem_ce = 1'b1;
      mem_we = 1'b1;
      mem_addr = av_base;
      mem_wdata = {{AW{1'b0}}, res_x};
    end else if (res_ar_im) begin
      mem_ce = 1'b1;
      mem_we = 1'b1;
      mem_addr = res_index == 5'(LAST) ? ar_wz : ar_wbase + 8'(res_index);
      mem_wdata = {res_x, hold_re};
    end else if (ar_read) begin
      mem_ce = 1'b1;
      mem_addr = ar_rk == LAST ? ar_zaddr : ar_raddr;
      rd_dest_0 = RD_FIFO;
    end else if (diag_read) begin
      mem_ce = 1'b1;
      mem_addr = col_base;
      rd_dest_0 = RD_DIAG;
    end

    case (sv_state)
      SV_ROW: begin
        mem_ce = 1'b1;
        mem_addr = ZBASE + 8'(sv_j);
        rd_dest_0 = RD_N;
      end
      SV_DIAG: begin
        mem_ce = 1'b1;
        mem_addr = sv_base;
        rd_dest_0 = RD_DIAG;
      end
      SV_KREAD: begin
        if (sv_k != LAST) begin
          mem_ce = 1'b1;
          mem_addr = sv_raddr;
          rd_dest_0 = RD_RWORD;
        end
      end
      SV_CREAD: begin
        mem_ce = 1'b1;
        mem_addr = CBASE + {2'b00, sv_q};
        rd_dest_0 = RD_CWORD;
      end
      SV_CWRITE: begin
        mem_ce = 1'b1;
        mem_we = 1'b1;
        mem_addr = CBASE + {2'b00, sv_q};
        mem_wdata = {{AW{1'b0}}, c_next};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_dest_1 <= RD_NONE;
      rd_dest_2 <= RD_NONE;
    end else begin
      rd_dest_1 <= rd_dest_0;
      rd_dest_2 <= rd_dest_1;
    end
  end

  // row register writes
  logic [4:0] wr_index;
  logic wr_re_en;
  logic wr_im_en;
  logic [AW-1:0] wr_re_data;
  logic [AW-1:0] wr_im_data;

  always_comb begin
    wr_index = res_index;
    wr_re_en = 1'b0;
    wr_im_en = 1'b0;
    wr_re_data = res_y;
    wr_im_data = res_y;

    if (row_we) begin
      wr_index = row_index;
      wr_re_en = !row_part;
      wr_im_en = row_part;
      wr_re_data = row_value;
      wr_im_data = row_value;
    end else if (res_pr) begin
      wr_re_en = 1'b1;
      wr_im_en = 1'b1;
      wr_re_data = res_x;
    end else if (res_ar_re) begin
      wr_re_en = 1'b1;
    end else if (res_ar_im) begin
      wr_im_en = 1'b1;
    end else if (res_solve_re) begin
      wr_re_en = 1'b1;
      if (res_index != 5'(LAST)) begin
        wr_re_data = res_x;
      end
    end else if (res_solve_im) begin
      wr_im_en = 1'b1;
      if (res_index != 5'(LAST)) begin
        wr_im_data = res_x;
      end
    end else if (rd_dest_2 == RD_N) begin
      wr_index = 5'(LAST);
      wr_re_en = 1'b1;
      wr_im_en = 1'b1;
      wr_re_data = mem_rdata[AW-1:0];
      wr_im_data = mem_rdata[2*AW-1:AW];
    end else if (sv_state == SV_LV_RE && re_out_of_range) begin
      wr_index = 5'(sv_j);
      wr_re_en = 1'b1;
      wr_re_data = '0;
    end else if (sv_state == SV_LV_IM && im_out_of_range) begin
      wr_index = 5'(sv_j);
      wr_im_en = 1'b1;
      wr_im_data = '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e <= N; e++) begin
      if (rst) begin
        row_re[e] <= '0;
        row_im[e] <= '0;
      end else if (wr_index == 5'(e)) begin
        if (wr_re_en) begin
          row_re[e] <= wr_re_data;
        end
        if (wr_im_en) begin
          row_im[e] <= wr_im_data;
        end
      end
    end
  end

  // element busy bits and operations in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      pr_busy <= '0;
      ar_wait <= '0;
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + OW'(op_valid) - OW'(res_valid);
      for (int e = 0; e <= N; e++) begin
        if (pr_issue && col_k == IW'(e)) begin
          pr_busy[e] <= 1'b1;
          ar_wait[e] <= 1'b1;
        end
        if (res_pr && res_index == 5'(e)) begin
          pr_busy[e] <= 1'b0;
        end
        if (res_ar_im && res_index == 5'(e)) begin
          ar_wait[e] <= 1'b0;
        end
      end
    end
  end

  // column sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      col_state <= COL_IDLE;
      col_j <= '0;
      col_k <= '0;
      col_base <= '0;
      mag <= '0;
      av_base <= '0;
      av_j <= '0;
      diag_want <= 1'b0;
      diag_valid <= 1'b0;
    end else begin
      if (diag_read) begin
        diag_want <= 1'b0;
      end
      if (rd_dest_2 == RD_DIAG && sv_state == SV_IDLE) begin
        diag_valid <= 1'b1;
      end

      case (col_state)
        COL_IDLE: begin
          if (row_start) begin
            col_j <= '0;
            col_base <= '0;
            col_state <= COL_PV;
          end
        end
        COL_PV: begin
          if (pv_issue) begin
            diag_want <= 1'b1;
            col_state <= COL_PV_WAIT;
          end
        end
        COL_PV_WAIT: begin
          if (res_pv) begin
            mag <= res_x;
            col_state <= COL_AV;
          end
        end
        COL_AV: begin
          if (av_issue) begin
            av_base <= col_base;
            av_j <= col_j;
            diag_valid <= 1'b0;
            col_k <= col_j + IW'(1);
            col_state <= COL_PR;
          end
        end
        COL_PR: begin
          if (pr_issue) begin
            col_k <= col_k + IW'(1);
            if (col_k == LAST) begin
              col_state <= COL_NEXT;
            end
          end
        end
        COL_NEXT: begin
          if (col_j == LAST - IW'(1)) begin
            col_state <= COL_DRAIN;
          end else begin
            col_j <= col_j + IW'(1);
            col_base <= col_base + 8'(N) - 8'(col_j);
            col_state <= COL_PV;
          end
        end
        COL_DRAIN: begin
          if (!ar_active && outstanding == '0) begin
            col_state <= COL_IDLE;
          end
        end
        default: begin
          col_state <= COL_IDLE;
        end
      endcase
    end
  end

  // rotation stream of row col_j of R and of z
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_active <= 1'b0;
      angle_ready <= 1'b0;
      ar_rk <= '0;
      ar_ik <= '0;
      ar_half <= 1'b0;
      ar_raddr <= '0;
      ar_zaddr <= '0;
      ar_wbase <= '0;
      ar_wz <= '0;
      hold_re <= '0;
      fifo_word[0] <= '0;
      fifo_word[1] <= '0;
      fifo_wp <= 1'b0;
      fifo_rp <= 1'b0;
      fifo_count <= '0;
    end else begin
      if (av_issue) begin
        ar_active <= 1'b1;
        angle_ready <= 1'b0;
        ar_rk <= col_j + IW'(1);
        ar_ik <= col_j + IW'(1);
        ar_half <= 1'b0;
        ar_raddr <= col_base + 8'd1;
        ar_zaddr <= ZBASE + 8'(col_j);
      end

      // The column sequencer may have moved on by the time the angle returns, so the row
      // of R that the results go to is the one latched at the angle vectoring.
      if (res_av) begin
        angle_ready <= 1'b1;
        ar_wbase <= av_base - 8'(av_j);
        ar_wz <= ZBASE + 8'(av_j);
      end

      if (ar_read) begin
        ar_rk <= ar_rk + IW'(1);
        ar_raddr <= ar_raddr + 8'd1;
      end

      if (res_ar_re) begin
        hold_re <= res_x;
      end

      if (rd_dest_2 == RD_FIFO) begin
        fifo_word[fifo_wp] <= mem_rdata;
        fifo_wp <= !fifo_wp;
      end

      if (ar_issue) begin
        ar_half <= !ar_half;
        if (ar_half) begin
          fifo_rp <= !fifo_rp;
          ar_ik <= ar_ik + IW'(1);
          if (ar_ik == LAST) begin
            ar_active <= 1'b0;
          end
        end
      end

      fifo_count <= fifo_count + {1'b0, rd_dest_2 == RD_FIFO} - {1'b0, ar_issue && ar_half};
    end
  end

  // back-substitution and coefficient step
  always_ff @(posedge clk) begin
    if (rst) begin
      sv_state <= SV_IDLE;
      sv_j <= '0;
      sv_k <= '0;
      sv_base <= '0;
      sv_raddr <= '0;
      sv_q <= '0;
      rword <= '0;
      cword <= '0;
      re_out_of_range <= 1'b0;
      im_out_of_range <= 1'b0;
      dc_step <= '0;
      rjj <= '0;
    end else begin
      if (rd_dest_2 == RD_DIAG) begin
        rjj <= mem_rdata[AW-1:0];
      end
      if (rd_dest_2 == RD_RWORD) begin
        rword <= mem_rdata;
      end
      if (rd_dest_2 == RD_CWORD) begin
        cword <= mem_rdata[AW-1:0];
      end

      case (sv_state)
        SV_IDLE: begin
          if (solve_start) begin
            sv_j <= LAST - IW'(1);
            sv_base <= ZBASE - 8'd1;
            sv_state <= SV_ROW;
          end
        end
        SV_ROW: begin
          sv_k <= sv_j + IW'(1);
          sv_raddr <= sv_base + 8'd1;
          sv_state <= SV_DIAG;
        end
        SV_DIAG: begin
          sv_state <= SV_KREAD;
        end
        SV_KREAD: begin
          if (sv_k != LAST) begin
            sv_raddr <= sv_raddr + 8'd1;
            sv_state <= SV_KWAIT;
          end else if (rd_dest_1 == RD_NONE && rd_dest_2 == RD_NONE) begin
            sv_state <= SV_RANGE;
          end
        end
        SV_KWAIT: begin
          if (rd_dest_2 == RD_RWORD) begin
            sv_state <= SV_LR1_RE;
          end
        end
        SV_LR1_RE: begin
          sv_state <= SV_LR1_IM;
        end
        SV_LR1_IM: begin
          sv_state <= SV_WAIT1;
        end
        SV_WAIT1: begin
          if (outstanding == '0) begin
            sv_state <= SV_LR2_RE;
          end
        end
        SV_LR2_RE: begin
          sv_state <= SV_LR2_IM;
        end
        SV_LR2_IM: begin
          sv_state <= SV_WAIT2;
        end
        SV_WAIT2: begin
          if (outstanding == '0) begin
            sv_k <= sv_k + IW'(1);
            sv_state <= SV_KREAD;
          end
        end
        SV_RANGE: begin
          re_out_of_range <= pivot_bad || n_re_abs >= pivot_twice;
          im_out_of_range <= pivot_bad || n_im_abs >= pivot_twice;
          sv_state <= SV_LV_RE;
        end
        SV_LV_RE: begin
          sv_state <= SV_LV_IM;
        end
        SV_LV_IM: begin
          sv_state <= SV_LV_WAIT;
        end
        SV_LV_WAIT: begin
          if (outstanding == '0) begin
            if (sv_j == '0) begin
              sv_q <= '0;
              sv_state <= SV_CREAD;
            end else begin
              sv_j <= sv_j - IW'(1);
              sv_base <= sv_base - 8'(N) + 8'(sv_j) - 8'd1;
              sv_state <= SV_ROW;
            end
          end
        end
        SV_CREAD: begin
          sv_state <= SV_CWAIT;
        end
        SV_CWAIT: begin
          dc_step <= dc_rounded;
          if (rd_dest_2 == RD_CWORD) begin
            sv_state <= SV_CWRITE;
          end
        end
        SV_CWRITE: begin
          sv_q <= sv_q + 6'd1;
          if (sv_q == 6'(2 * N - 1)) begin
            sv_state <= SV_DONE;
          end else begin
            sv_state <= SV_CREAD;
          end
        end
        SV_DONE: begin
          sv_state <= SV_IDLE;
        end
        default: begin
          sv_state <= SV_IDLE;
        end
      endcase
    end
  end

endmodule
