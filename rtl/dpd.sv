// Luganville-DPD top level: the units, their clocks and resets, and the wires between them
module dpd
  import dpd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  output logic        sts_valid,
  output logic [15:0] sts_data,
  input  logic        sts_ready,
  input  logic        obs_valid,
  input  logic [15:0] obs_i,
  input  logic [15:0] obs_q,
  output logic        main_valid,
  output logic [15:0] main_i,
  output logic [15:0] main_q,
  output logic        peak_valid,
  output logic [15:0] peak_i,
  output logic [15:0] peak_q,
  output logic        tx_en,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int SEL_BITS = $clog2(TABLES);

  // Chains are stitched after placement, so the scan ports stand unconnected until then.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // resets
  logic rst_ctrl;
  logic rst_fwd;
  logic rst_table;
  logic rst_capture;
  logic rst_adapter;
  logic rst_gate;

  dpd_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_ctrl   (rst_ctrl),
    .rst_fwd    (rst_fwd),
    .rst_table  (rst_table),
    .rst_capture(rst_capture),
    .rst_adapter(rst_adapter),
    .rst_gate   (rst_gate)
  );

  // root clock gates
  logic fwd_en_next;
  logic table_en_next;
  logic capture_en_next;
  logic adapter_en_next;
  logic gclk_fwd;
  logic gclk_table;
  logic gclk_capture;
  logic gclk_adapter;

  dpd_clock_gates u_clock_gates (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_gate       (rst_gate),
    .fwd_en_next    (fwd_en_next),
    .table_en_next  (table_en_next),
    .capture_en_next(capture_en_next),
    .adapter_en_next(adapter_en_next),
    .gclk_fwd       (gclk_fwd),
    .gclk_table     (gclk_table),
    .gclk_capture   (gclk_capture),
    .gclk_adapter   (gclk_adapter)
  );

  // port registers
  logic          word_valid;
  logic [SW-1:0] word_i;
  logic [SW-1:0] word_q;
  logic          word_after_idle;
  logic          word_after_gap;
  logic          obs_valid_r;
  logic [SW-1:0] obs_i_r;
  logic [SW-1:0] obs_q_r;

  dpd_input u_input (
    .clk            (clk),
    .gclk_capture   (gclk_capture),
    .rst            (rst_ctrl),
    .rst_capture    (rst_capture),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .obs_valid      (obs_valid),
    .obs_i          (obs_i),
    .obs_q          (obs_q),
    .word_valid     (word_valid),
    .word_i         (word_i),
    .word_q         (word_q),
    .word_after_idle(word_after_idle),
    .word_after_gap (word_after_gap),
    .obs_valid_r    (obs_valid_r),
    .obs_i_r        (obs_i_r),
    .obs_q_r        (obs_q_r)
  );

  // control and configuration
  logic                burst_take;
  logic                burst_first;
  logic [15:0]         cfg_bp_gain [2][8];
  logic [15:0]         cfg_bp_slope [2][8];
  logic [5:0]          cfg_bp_index [2][8];
  logic [8:0]          cfg_cap_len;
  logic [9:0]          cfg_cap_delay;
  logic [15:0]         cfg_cap_offset;
  logic [15:0]         cfg_obs_gain;
  logic [CW-1:0]       cfg_rls_scale;
  logic [AW-1:0]       cfg_rls_delta;
  logic [2:0]          cfg_mu_shift;
  logic                tbl_req;
  logic                tbl_we;
  logic [SEL_BITS-1:0] tbl_sel;
  logic [5:0]          tbl_addr;
  logic [2*TW-1:0]     tbl_wdata;
  logic [2*TW-1:0]     tbl_rdata [TABLES];
  logic                adp_req;
  logic [1:0]          adp_cmd;
  logic                adp_busy;
  logic                adp_done;
  logic [1:0]          adp_done_cmd;
  logic                adp_range;
  logic                coef_req;
  logic                coef_we;
  logic [5:0]          coef_addr;
  logic [AW-1:0]       coef_wdata;
  logic                coef_ack;
  logic [AW-1:0]       coef_rdata;
  logic                cap_arm;
  logic                cap_armed;
  logic                cap_done;
  logic                fill_we;
  logic [SEL_BITS-1:0] fill_sel;
  logic [5:0]          fill_addr;
  logic [2*TW-1:0]     fill_data;
  logic                fill_running;
  logic                cap_rd_active;
  logic [1:0]          branch_clip;

  dpd_control u_control (
    .clk            (clk),
    .rst            (rst_ctrl),
    .word_valid     (word_valid),
    .word_i         (word_i),
    .word_q         (word_q),
    .word_after_idle(word_after_idle),
    .word_after_gap (word_after_gap),
    .sts_valid      (sts_valid),
    .sts_data       (sts_data),
    .sts_ready      (sts_ready),
    .tx_en          (tx_en),
    .burst_take     (burst_take),
    .burst_first    (burst_first),
    .fwd_en_next    (fwd_en_next),
    .table_en_next  (table_en_next),
    .capture_en_next(capture_en_next),
    .adapter_en_next(adapter_en_next),
    .cfg_bp_gain    (cfg_bp_gain),
    .cfg_bp_slope   (cfg_bp_slope),
    .cfg_bp_index   (cfg_bp_index),
    .cfg_cap_len    (cfg_cap_len),
    .cfg_cap_delay  (cfg_cap_delay),
    .cfg_cap_offset (cfg_cap_offset),
    .cfg_obs_gain   (cfg_obs_gain),
    .cfg_rls_scale  (cfg_rls_scale),
    .cfg_rls_delta  (cfg_rls_delta),
    .cfg_mu_shift   (cfg_mu_shift),
    .tbl_req        (tbl_req),
    .tbl_we         (tbl_we),
    .tbl_sel        (tbl_sel),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_rdata      (tbl_rdata),
    .fill_we        (fill_we),
    .fill_sel       (fill_sel),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .fill_running   (fill_running),
    .adp_req        (adp_req),
    .adp_cmd        (adp_cmd),
    .adp_busy       (adp_busy),
    .adp_done       (adp_done),
    .adp_done_cmd   (adp_done_cmd),
    .adp_range      (adp_range),
    .branch_clip    (branch_clip),
    .coef_req       (coef_req),
    .coef_we        (coef_we),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_ack       (coef_ack),
    .coef_rdata     (coef_rdata),
    .cap_arm        (cap_arm),
    .cap_armed      (cap_armed),
    .cap_done       (cap_done),
    .cap_rd_active  (cap_rd_active)
  );

  // forward path F1 to F3
  logic          split_valid [2];
  logic [5:0]    split_index [2];
  logic [SW-1:0] split_i [2];
  logic [SW-1:0] split_q [2];
  logic [5:0]    table_index [TABLES];

  dpd_envelope u_envelope (
    .clk        (gclk_fwd),
    .rst        (rst_fwd),
    .word_valid (word_valid),
    .word_i     (word_i),
    .word_q     (word_q),
    .burst_take (burst_take),
    .split_valid(split_valid),
    .split_index(split_index),
    .split_i    (split_i),
    .split_q    (split_q),
    .table_index(table_index)
  );

  // forward path F4 to F15, branch 0 main and branch 1 peak
  logic          out_valid [2];
  logic [SW-1:0] out_i [2];
  logic [SW-1:0] out_q [2];

  for (genvar b = 0; b < 2; b++) begin : g_branch
    logic          drive_valid;
    logic [SW-1:0] drive_i;
    logic [SW-1:0] drive_q;
    logic [30:0]   product_re [TERMS];
    logic [30:0]   product_im [TERMS];

    dpd_split u_split (
      .clk      (gclk_fwd),
      .rst      (rst_fwd),
      .in_valid (split_valid[b]),
      .idx      (split_index[b]),
      .x_i      (split_i[b]),
      .x_q      (split_q[b]),
      .bp_gain  (cfg_bp_gain[b]),
      .bp_slope (cfg_bp_slope[b]),
      .bp_index (cfg_bp_index[b]),
      .out_valid(drive_valid),
      .u_i      (drive_i),
      .u_q      (drive_q)
    );

    for (genvar t = 0; t < TERMS; t++) begin : g_term
      dpd_term #(
        .BRANCH(b),
        .TERM  (t)
      ) u_term (
        .gclk_fwd  (gclk_fwd),
        .gclk_table(gclk_table),
        .rst_fwd   (rst_fwd),
        .rst_table (rst_table),
        .index     (table_index[b*TERMS+t]),
        .drive_i   (drive_i),
        .drive_q   (drive_q),
        .tbl_req   (tbl_req),
        .tbl_we    (tbl_we),
        .tbl_sel   (tbl_sel),
        .tbl_addr  (tbl_addr),
        .tbl_wdata (tbl_wdata),
        .tbl_rdata (tbl_rdata[b*TERMS+t]),
        .product_re(product_re[t]),
        .product_im(product_im[t])
      );
    end

    dpd_branch u_branch (
      .clk        (gclk_fwd),
      .rst        (rst_fwd),
      .drive_valid(drive_valid),
      .product_re (product_re),
      .product_im (product_im),
      .out_valid  (out_valid[b]),
      .out_i      (out_i[b]),
      .out_q      (out_q[b]),
      .clip       (branch_clip[b])
    );
  end

  assign main_valid = out_valid[0];
  assign main_i = out_i[0];
  assign main_q = out_q[0];
  assign peak_valid = out_valid[1];
  assign peak_i = out_i[1];
  assign peak_q = out_q[1];

  // capture
  logic [8:0]  cap_pairs;
  logic        cap_from_start;
  logic        cap_rd_req;
  logic [7:0]  cap_rd_addr;
  logic [63:0] cap_rd_data;

  dpd_capture u_capture (
    .clk           (gclk_capture),
    .rst           (rst_capture),
    .cap_arm       (cap_arm),
    .cfg_cap_len   (cfg_cap_len),
    .cfg_cap_delay (cfg_cap_delay),
    .cfg_cap_offset(cfg_cap_offset),
    .burst_take    (burst_take),
    .burst_first   (burst_first),
    .word_valid    (word_valid),
    .word_i        (word_i),
    .word_q        (word_q),
    .obs_valid_r   (obs_valid_r),
    .obs_i_r       (obs_i_r),
    .obs_q_r       (obs_q_r),
    .cap_armed     (cap_armed),
    .cap_done      (cap_done),
    .cap_pairs     (cap_pairs),
    .cap_from_start(cap_from_start),
    .cap_rd_req    (cap_rd_req),
    .cap_rd_addr   (cap_rd_addr),
    .cap_rd_data   (cap_rd_data)
  );

  // adapter, rotation unit and table fill
  dpd_adapter u_adapter (
    .clk           (gclk_adapter),
    .rst           (rst_adapter),
    .adp_req       (adp_req),
    .adp_cmd       (adp_cmd),
    .adp_busy      (adp_busy),
    .adp_done      (adp_done),
    .adp_done_cmd  (adp_done_cmd),
    .adp_range     (adp_range),
    .coef_req      (coef_req),
    .coef_we       (coef_we),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_ack      (coef_ack),
    .coef_rdata    (coef_rdata),
    .cfg_bp_gain   (cfg_bp_gain),
    .cfg_bp_slope  (cfg_bp_slope),
    .cfg_bp_index  (cfg_bp_index),
    .cfg_obs_gain  (cfg_obs_gain),
    .cfg_rls_scale (cfg_rls_scale),
    .cfg_rls_delta (cfg_rls_delta),
    .cfg_mu_shift  (cfg_mu_shift),
    .cap_pairs     (cap_pairs),
    .cap_from_start(cap_from_start),
    .cap_rd_req    (cap_rd_req),
    .cap_rd_addr   (cap_rd_addr),
    .cap_rd_data   (cap_rd_data),
    .cap_rd_active (cap_rd_active),
    .fill_we       (fill_we),
    .fill_sel      (fill_sel),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .fill_running  (fill_running)
  );

  // A sample in the forward path is lost or repeated unless the gate passes the next edge.
  // We check it where the sample enters F1 and where it leaves F3, F9 and F15.
  a_forward_gate_takes: assert property (
    @(posedge clk) disable iff (rst_ctrl !== 1'b0)
    burst_take |-> $past(fwd_en_next)
  );

  for (genvar b = 0; b < 2; b++) begin : g_forward_gate
    a_forward_gate_index: assert property (
      @(posedge clk) disable iff (rst_ctrl !== 1'b0)
      split_valid[b] |-> $past(fwd_en_next)
    );

    a_forward_gate_drive: assert property (
      @(posedge clk) disable iff (rst_ctrl !== 1'b0)
      g_branch[b].drive_valid |-> $past(fwd_en_next)
    );

    a_forward_gate_output: assert property (
      @(posedge clk) disable iff (rst_ctrl !== 1'b0)
      out_valid[b] |-> $past(fwd_en_next)
    );
  end

  // The tables are read at the same edges as the forward registers around them.
  a_table_gate_with_forward: assert property (
    @(posedge clk) disable iff (rst_ctrl !== 1'b0)
    fwd_en_next |-> table_en_next
  );

  // A table access takes the table address registers from the forward index, so it never falls
  // in the cycle in which a burst sample's index leaves F3 for them. The table gate stays open
  // until its write is done or its read word is registered.
  a_table_access_alone: assert property (
    @(posedge clk) disable iff (rst_ctrl !== 1'b0)
    tbl_req |-> !split_valid[0] && !split_valid[1] && $past(table_en_next) && table_en_next
  );

  a_table_access_read: assert property (
    @(posedge clk) disable iff (rst_ctrl !== 1'b0)
    $past(tbl_req) && !$past(rst_ctrl) |-> table_en_next
  );

endmodule
