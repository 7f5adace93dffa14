// QR-RLS adapter: commands, coefficient store and the shared rotation unit
//
// The adapter takes one command at a time from control (CLEAR, ADAPT, SOLVE or FILL) and reports
// its completion, and between commands it serves coefficient reads and writes by packet. ADAPT
// builds one row per captured pair and rotates it into R and z, SOLVE back-substitutes and steps
// c, and FILL evaluates the tables. All of them share one rotation unit and the single-port
// adapter SRAM, whose pins we drive from registers here.
module dpd_adapter
  import dpd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      adp_req,
  input  logic [1:0]                adp_cmd,
  output logic                      adp_busy,
  output logic                      adp_done,
  output logic [1:0]                adp_done_cmd,
  output logic                      adp_range,

  input  logic                      coef_req,
  input  logic                      coef_we,
  input  logic [5:0]                coef_addr,
  input  logic [AW-1:0]             coef_wdata,
  output logic                      coef_ack,
  output logic [AW-1:0]             coef_rdata,

  input  logic [15:0]               cfg_bp_gain [2][8],
  input  logic [15:0]               cfg_bp_slope [2][8],
  input  logic [5:0]                cfg_bp_index [2][8],
  input  logic [15:0]               cfg_obs_gain,
  input  logic [CW-1:0]             cfg_rls_scale,
  input  logic [AW-1:0]             cfg_rls_delta,
  input  logic [2:0]                cfg_mu_shift,

  input  logic [8:0]                cap_pairs,
  input  logic                      cap_from_start,
  output logic                      cap_rd_req,
  output logic [7:0]                cap_rd_addr,
  input  logic [63:0]               cap_rd_data,
  output logic                      cap_rd_active,

  output logic                      fill_we,
  output logic [$clog2(TABLES)-1:0] fill_sel,
  output logic [5:0]                fill_addr,
  output logic [2*TW-1:0]           fill_data,
  output logic                      fill_running
);

  localparam int N = NCOEF;
  localparam logic [7:0] CBASE = 8'(N * (N + 3) / 2);
  localparam logic [7:0] STORE_END = 8'(N * (N + 3) / 2 + 2 * N);
  localparam logic [7:0] IDENTITY_PEAK = 8'(N * (N + 3) / 2 + 6 * TERMS);
  localparam logic [AW-1:0] ONE_Q22 = AW'(4194304);

  typedef enum logic [2:0] {
    MODE_IDLE,
    MODE_INIT,
    MODE_ADAPT,
    MODE_ADAPT_DRAIN,
    MODE_SOLVE,
    MODE_FILL
  } mode_t;

  mode_t mode;
  logic [1:0] command;
  logic start_adapt;
  logic start_solve;
  logic start_fill;
  logic range_seen;

  // store initialisation
  logic [7:0] init_addr;
  logic [7:0] init_end;
  logic [7:0] init_diag;
  logic [4:0] init_row;

  // coefficient reads in flight
  logic [1:0] coef_read_pipe;

  // SRAM pins
  logic mem_ce_q;
  logic mem_we_q;
  logic [7:0] mem_addr_q;
  logic [2*AW-1:0] mem_wdata_q;
  logic [2*AW-1:0] mem_rdata;

  // rotation unit
  logic op_valid_q;
  logic [1:0] op_kind_q;
  logic [AW-1:0] op_x_q;
  logic [AW-1:0] op_y_q;
  logic [AW-1:0] op_z_q;
  logic op_word_q;
  logic op_keep_q;
  logic op_scale_x_sel_q;
  logic [7:0] op_tag_q;
  logic res_valid;
  logic [AW-1:0] res_x;
  logic [AW-1:0] res_y;
  logic [7:0] res_tag;

  // regressor
  logic regressor_done;
  logic row_we;
  logic [4:0] row_index;
  logic row_part;
  logic [AW-1:0] row_value;
  logic row_start;

  // QR update and solve
  logic row_free;
  logic solve_done;
  logic solve_range;
  logic rls_res_valid;
  logic fill_res_valid;
  logic rls_mem_ce;
  logic rls_mem_we;
  logic [7:0] rls_mem_addr;
  logic [2*AW-1:0] rls_mem_wdata;
  logic rls_op_valid;
  logic [1:0] rls_op_kind;
  logic [AW-1:0] rls_op_x;
  logic [AW-1:0] rls_op_y;
  logic [AW-1:0] rls_op_z;
  logic rls_op_word;
  logic rls_op_keep;
  logic rls_op_scale_x_sel;
  logic [7:0] rls_op_tag;

  // fill
  logic fill_done;
  logic fill_mem_ce;
  logic [7:0] fill_mem_addr;
  logic fill_op_valid;
  logic [AW-1:0] fill_op_x;
  logic [AW-1:0] fill_op_y;
  logic [AW-1:0] fill_op_z;
  logic [7:0] fill_op_tag;

  // Results go to whichever of the two issued them.
  assign rls_res_valid = res_valid && mode != MODE_FILL;
  assign fill_res_valid = res_valid && mode == MODE_FILL;

  dpd_regressor u_regressor (
    .clk            (clk),
    .rst            (rst),
    .start          (start_adapt),
    .cap_pairs      (cap_pairs),
    .cap_from_start (cap_from_start),
    .done           (regressor_done),
    .cfg_bp_gain    (cfg_bp_gain),
    .cfg_bp_slope   (cfg_bp_slope),
    .cfg_bp_index   (cfg_bp_index),
    .cfg_obs_gain   (cfg_obs_gain),
    .cap_rd_req     (cap_rd_req),
    .cap_rd_addr    (cap_rd_addr),
    .cap_rd_data    (cap_rd_data),
    .row_free       (row_free),
    .row_we         (row_we),
    .row_index      (row_index),
    .row_part       (row_part),
    .row_value      (row_value),
    .row_start      (row_start)
  );

  dpd_rls u_rls (
    .clk            (clk),
    .rst            (rst),
    .cfg_mu_shift   (cfg_mu_shift),
    .row_we         (row_we),
    .row_index      (row_index),
    .row_part       (row_part),
    .row_value      (row_value),
    .row_start      (row_start),
    .row_free       (row_free),
    .solve_start    (start_solve),
    .solve_done     (solve_done),
    .solve_range    (solve_range),
    .mem_ce         (rls_mem_ce),
    .mem_we         (rls_mem_we),
    .mem_addr       (rls_mem_addr),
    .mem_wdata      (rls_mem_wdata),
    .mem_rdata      (mem_rdata),
    .op_valid       (rls_op_valid),
    .op_kind        (rls_op_kind),
    .op_x           (rls_op_x),
    .op_y           (rls_op_y),
    .op_z           (rls_op_z),
    .op_word        (rls_op_word),
    .op_keep        (rls_op_keep),
    .op_scale_x_sel (rls_op_scale_x_sel),
    .op_tag         (rls_op_tag),
    .res_valid      (rls_res_valid),
    .res_x          (res_x),
    .res_y          (res_y),
    .res_tag        (res_tag)
  );

  dpd_fill u_fill (
    .clk       (clk),
    .rst       (rst),
    .start     (start_fill),
    .done      (fill_done),
    .mem_ce    (fill_mem_ce),
    .mem_addr  (fill_mem_addr),
    .mem_rdata (mem_rdata[AW-1:0]),
    .op_valid  (fill_op_valid),
    .op_x      (fill_op_x),
    .op_y      (fill_op_y),
    .op_z      (fill_op_z),
    .op_tag    (fill_op_tag),
    .res_valid (fill_res_valid),
    .res_y     (res_y),
    .res_tag   (res_tag),
    .fill_we   (fill_we),
    .fill_sel  (fill_sel),
    .fill_addr (fill_addr),
    .fill_data (fill_data)
  );

  dpd_givens u_givens (
    .clk            (clk),
    .rst            (rst),
    .op_valid       (op_valid_q),
    .op_kind        (op_kind_q),
    .op_x           (op_x_q),
    .op_y           (op_y_q),
    .op_z           (op_z_q),
    .op_word        (op_word_q),
    .op_keep        (op_keep_q),
    .op_scale_x_sel (op_scale_x_sel_q),
    .op_tag         (op_tag_q),
    .cfg_rls_scale  (cfg_rls_scale),
    .res_valid      (res_valid),
    .res_x          (res_x),
    .res_y          (res_y),
    .res_tag        (res_tag)
  );

  dpd_ram_adapter u_ram (
    .clk   (clk),
    .ce    (mem_ce_q),
    .we    (mem_we_q),
    .addr  (mem_addr_q),
    .wdata (mem_wdata_q),
    .rdata (mem_rdata)
  );

  // initial store contents
  logic [2*AW-1:0] init_word;

  always_comb begin
    init_word = '0;
    if (init_addr == init_diag && init_row != 5'(N)) begin
      init_word = {{AW{1'b0}}, cfg_rls_delta};
    end
    if (init_addr == CBASE || init_addr == IDENTITY_PEAK) begin
      init_word = {{AW{1'b0}}, ONE_Q22};
    end
  end

  // SRAM port by mode
  logic coef_access;

  assign coef_access = mode == MODE_IDLE && coef_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce_q <= 1'b0;
      mem_we_q <= 1'b0;
      mem_addr_q <= '0;
      mem_wdata_q <= '0;
    end else begin
      mem_ce_q <= 1'b0;
      mem_we_q <= 1'b0;
      case (mode)
        MODE_INIT: begin
          mem_ce_q <= 1'b1;
          mem_we_q <= 1'b1;
          mem_addr_q <= init_addr;
          mem_wdata_q <= init_word;
        end
        MODE_ADAPT, MODE_ADAPT_DRAIN, MODE_SOLVE: begin
          mem_ce_q <= rls_mem_ce;
          mem_we_q <= rls_mem_we;
          mem_addr_q <= rls_mem_addr;
          mem_wdata_q <= rls_mem_wdata;
        end
        MODE_FILL: begin
          mem_ce_q <= fill_mem_ce;
          mem_addr_q <= fill_mem_addr;
        end
        default: begin
          if (coef_access) begin
            mem_ce_q <= 1'b1;
            mem_we_q <= coef_we;
            mem_addr_q <= CBASE + {2'b00, coef_addr};
            mem_wdata_q <= {{AW{1'b0}}, coef_wdata};
          end
        end
      endcase
    end
  end

  // operation register of the rotation unit
  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid_q <= 1'b0;
      op_kind_q <= '0;
      op_x_q <= '0;
      op_y_q <= '0;
      op_z_q <= '0;
      op_word_q <= 1'b0;
      op_keep_q <= 1'b0;
      op_scale_x_sel_q <= 1'b0;
      op_tag_q <= '0;
    end else if (mode == MODE_FILL) begin
      op_valid_q <= fill_op_valid;
      op_kind_q <= ROT_LR;
      op_x_q <= fill_op_x;
      op_y_q <= fill_op_y;
      op_z_q <= fill_op_z;
      op_word_q <= 1'b0;
      op_keep_q <= 1'b0;
      op_scale_x_sel_q <= 1'b0;
      op_tag_q <= fill_op_tag;
    end else begin
      op_valid_q <= rls_op_valid;
      op_kind_q <= rls_op_kind;
      op_x_q <= rls_op_x;
      op_y_q <= rls_op_y;
      op_z_q <= rls_op_z;
      op_word_q <= rls_op_word;
      op_keep_q <= rls_op_keep;
      op_scale_x_sel_q <= rls_op_scale_x_sel;
      op_tag_q <= rls_op_tag;
    end
  end

  // coefficient reads and writes between commands, one a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_read_pipe <= '0;
      coef_ack <= 1'b0;
      coef_rdata <= '0;
    end else begin
      coef_read_pipe <= {coef_read_pipe[0], coef_access && !coef_we};
      coef_ack <= coef_read_pipe[1];
      if (coef_read_pipe[1]) begin
        coef_rdata <= mem_rdata[AW-1:0];
      end
    end
  end

  // command sequencer
  logic command_accept;

  assign command_accept = mode == MODE_IDLE && !adp_busy && adp_req && !coef_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_IDLE;
      command <= ADP_CLEAR;
      adp_busy <= 1'b0;
      adp_done <= 1'b0;
      adp_done_cmd <= ADP_CLEAR;
      adp_range <= 1'b0;
      range_seen <= 1'b0;
      start_adapt <= 1'b0;
      start_solve <= 1'b0;
      start_fill <= 1'b0;
      cap_rd_active <= 1'b0;
      fill_running <= 1'b0;
      init_addr <= '0;
      init_end <= '0;
      init_diag <= '0;
      init_row <= '0;
    end else begin
      adp_done <= 1'b0;
      adp_range <= 1'b0;
      start_adapt <= 1'b0;
      start_solve <= 1'b0;
      start_fill <= 1'b0;

      case (mode)
        MODE_IDLE: begin
          if (command_accept) begin
            adp_busy <= 1'b1;
            range_seen <= 1'b0;
            command <= adp_cmd;
            init_addr <= '0;
            init_diag <= '0;
            init_row <= '0;
            init_end <= STORE_END;
            case (adp_cmd)
              ADP_CLEAR: begin
                mode <= MODE_INIT;
              end
              ADP_ADAPT: begin
                start_adapt <= 1'b1;
                cap_rd_active <= 1'b1;
                mode <= MODE_ADAPT;
              end
              ADP_SOLVE: begin
                start_solve <= 1'b1;
                init_end <= CBASE;
                mode <= MODE_SOLVE;
              end
              default: begin
                start_fill <= 1'b1;
                fill_running <= 1'b1;
                mode <= MODE_FILL;
              end
            endcase
          end
        end
        MODE_INIT: begin
          init_addr <= init_addr + 8'd1;
          if (init_addr == init_diag && init_row != 5'(N)) begin
            init_diag <= init_diag + 8'(N) - {3'b000, init_row};
            init_row <= init_row + 5'd1;
          end
          // A SOLVE reports its range flag together with its completion.
          if (init_addr + 8'd1 == init_end) begin
            mode <= MODE_IDLE;
            adp_busy <= 1'b0;
            adp_done <= 1'b1;
            adp_done_cmd <= command;
            adp_range <= range_seen;
          end
        end
        MODE_ADAPT: begin
          if (regressor_done) begin
            cap_rd_active <= 1'b0;
            mode <= MODE_ADAPT_DRAIN;
          end
        end
        MODE_ADAPT_DRAIN: begin
          if (row_free) begin
            mode <= MODE_IDLE;
            adp_busy <= 1'b0;
            adp_done <= 1'b1;
            adp_done_cmd <= command;
          end
        end
        MODE_SOLVE: begin
          if (solve_range) begin
            range_seen <= 1'b1;
          end
          if (solve_done) begin
            mode <= MODE_INIT;
          end
        end
        MODE_FILL: begin
          if (fill_done) begin
            fill_running <= 1'b0;
            mode <= MODE_IDLE;
            adp_busy <= 1'b0;
            adp_done <= 1'b1;
            adp_done_cmd <= command;
          end
        end
        default: begin
          mode <= MODE_IDLE;
        end
      endcase
    end
  end

endmodule
