// Table fill from the solved coefficients
//
// We evaluate each table's polynomial at the 64 bins by Horner's rule, two linear rotations per
// part, and stream the first rotation of every bin and part into the rotation unit. A second
// rotation goes in the moment its first result comes back, which takes the slot from the stream,
// so the unit stays busy and results return in issue order. Each table's coefficients are read
// from the adapter SRAM while the second rotations of the table before are still going in.
module dpd_fill
  import dpd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       start,
  output logic                       done,

  output logic                       mem_ce,
  output logic [7:0]                 mem_addr,
  input  logic [AW-1:0]              mem_rdata,

  output logic                       op_valid,
  output logic [AW-1:0]              op_x,
  output logic [AW-1:0]              op_y,
  output logic [AW-1:0]              op_z,
  output logic [7:0]                 op_tag,
  input  logic                       res_valid,
  input  logic [AW-1:0]              res_y,
  input  logic [7:0]                 res_tag,

  output logic                       fill_we,
  output logic [$clog2(TABLES)-1:0]  fill_sel,
  output logic [5:0]                 fill_addr,
  output logic [2*TW-1:0]            fill_data
);

  localparam int N = NCOEF;
  localparam int SELW = $clog2(TABLES);
  localparam logic [7:0] CBASE = 8'(N * (N + 3) / 2);
  localparam logic [SELW-1:0] LAST_TABLE = SELW'(TABLES - 1);

  // coefficient loads
  logic load_active;
  logic [2:0] load_word;
  logic [2:0] load_code [2];
  logic load_valid [2];
  logic [7:0] load_addr;

  // issue
  logic [SELW-1:0] issue_table;
  logic [6:0] issue_item;
  logic issue_ready;
  logic [AW-1:0] c0_re [2];
  logic [AW-1:0] c0_im [2];
  logic [AW-1:0] c1_re;
  logic [AW-1:0] c1_im;
  logic [AW-1:0] c2_re;
  logic [AW-1:0] c2_im;

  // returns
  logic [SELW-1:0] first_table;
  logic [SELW-1:0] second_table;
  logic [TW-1:0] hold_re;

  logic res_first;
  logic res_second;
  logic res_part;
  logic [5:0] res_bin;
  logic res_end_of_table;

  assign res_first = res_valid && !res_tag[7];
  assign res_second = res_valid && res_tag[7];
  assign res_part = res_tag[6];
  assign res_bin = res_tag[5:0];
  assign res_end_of_table = res_part && res_bin == 6'd63;

  // SRAM reads of one table's six words
  assign mem_ce = load_active;
  assign mem_addr = load_addr;

  // second rotation first, else the next first rotation
  logic first_issue;

  assign first_issue = issue_ready && !res_first;

  always_comb begin
    op_valid = 1'b0;
    op_x = '0;
    op_y = '0;
    op_z = '0;
    op_tag = '0;
    if (res_first) begin
      op_valid = 1'b1;
      op_x = res_y;
      op_y = res_part ? c0_im[first_table[0]] : c0_re[first_table[0]];
      op_z = {2'b00, res_bin, 16'd0};
      op_tag = {1'b1, res_part, res_bin};
    end else if (first_issue) begin
      op_valid = 1'b1;
      op_x = issue_item[0] ? c2_im : c2_re;
      op_y = issue_item[0] ? c1_im : c1_re;
      op_z = {2'b00, issue_item[6:1], 16'd0};
      op_tag = {1'b0, issue_item[0], issue_item[6:1]};
    end
  end

  // table entry rounding
  localparam logic signed [AW:0] ENTRY_MAX = (AW+1)'(2 ** (TW - 1) - 1);
  localparam logic signed [AW:0] ENTRY_MIN = -(AW+1)'(2 ** (TW - 1));

  logic signed [AW:0] rounded;
  logic [TW-1:0] entry;

  assign rounded = ((AW+1)'($signed(res_y)) + (AW+1)'(512)) >>> 10;

  always_comb begin
    entry = rounded[TW-1:0];
    if (rounded > ENTRY_MAX) begin
      entry = {1'b0, {(TW-1){1'b1}}};
    end
    if (rounded < ENTRY_MIN) begin
      entry = {1'b1, {(TW-1){1'b0}}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_active <= 1'b0;
      load_word <= '0;
      load_addr <= '0;
      for (int s = 0; s < 2; s++) begin
        load_code[s] <= '0;
        load_valid[s] <= 1'b0;
      end
      issue_table <= '0;
      issue_item <= '0;
      issue_ready <= 1'b0;
      c0_re[0] <= '0;
      c0_re[1] <= '0;
      c0_im[0] <= '0;
      c0_im[1] <= '0;
      c1_re <= '0;
      c1_im <= '0;
      c2_re <= '0;
      c2_im <= '0;
      first_table <= '0;
      second_table <= '0;
      hold_re <= '0;
      fill_we <= 1'b0;
      fill_sel <= '0;
      fill_addr <= '0;
      fill_data <= '0;
      done <= 1'b0;
    end else begin
      fill_we <= 1'b0;
      done <= 1'b0;

      // load six words
      if (start) begin
        load_active <= 1'b1;
        load_word <= '0;
        load_addr <= CBASE;
        issue_table <= '0;
        first_table <= '0;
        second_table <= '0;
      end else if (load_active) begin
        load_word <= load_word + 3'd1;
        load_addr <= load_addr + 8'd1;
        if (load_word == 3'd5) begin
          load_active <= 1'b0;
        end
      end
      load_valid[0] <= load_active;
      load_code[0] <= load_word;
      load_valid[1] <= load_valid[0];
      load_code[1] <= load_code[0];

      // The constant term goes to the bank of the table's parity, since the second rotations of
      // the table before still read the other one. That holds while GIVENS_LATENCY is below the
      // 128 first rotations of a table.
      if (load_valid[1]) begin
        case (load_code[1])
          3'd0: begin
            c0_re[issue_table[0]] <= mem_rdata;
          end
          3'd1: begin
            c0_im[issue_table[0]] <= mem_rdata;
          end
          3'd2: begin
            c1_re <= mem_rdata;
          end
          3'd3: begin
            c1_im <= mem_rdata;
          end
          3'd4: begin
            c2_re <= mem_rdata;
          end
          default: begin
            c2_im <= mem_rdata;
            issue_ready <= 1'b1;
            issue_item <= '0;
          end
        endcase
      end

      // first rotations of one table
      if (first_issue) begin
        issue_item <= issue_item + 7'd1;
        if (issue_item == 7'd127) begin
          issue_ready <= 1'b0;
          if (issue_table != LAST_TABLE) begin
            issue_table <= issue_table + SELW'(1);
            load_active <= 1'b1;
            load_word <= '0;
          end
        end
      end

      if (res_first && res_end_of_table) begin
        first_table <= first_table + SELW'(1);
      end

      // table writes
      if (res_second) begin
        if (res_part) begin
          fill_we <= 1'b1;
          fill_sel <= second_table;
          fill_addr <= res_bin;
          fill_data <= {hold_re, entry};
          if (res_bin == 6'd63) begin
            second_table <= second_table + SELW'(1);
            if (second_table == LAST_TABLE) begin
              done <= 1'b1;
            end
          end
        end else begin
          hold_re <= entry;
        end
      end
    end
  end

endmodule
