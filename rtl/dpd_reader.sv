// READ engine
//
// A READ has the FIFO positions of its whole reply when its header is decoded. From the next cycle
// we read one address a cycle in packet order, and each read returns its two halves into their own
// positions, so register, table and coefficient reads may come back in any order. A READ that
// arrives while an earlier one still issues waits in a short queue. A table read waits while a
// WRITE data word or a fill writes the tables or an accepted burst reads them, and a coefficient
// read while a WRITE data word writes a coefficient.
module dpd_reader
  import dpd_pkg::*;
#(
  parameter int TABLE_LATENCY = 3
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      start,
  input  logic [15:0]               start_addr,
  input  logic [2:0]                start_count,
  input  logic [3:0]                start_pos,
  input  logic                      start_table_busy,
  input  logic                      start_coef_busy,
  input  logic [6:0]                start_state,
  input  logic [6:0]                start_sticky,
  input  logic                      table_held,
  input  logic                      coef_held,
  output logic [15:0]               reg_addr,
  input  logic [31:0]               reg_data,
  output logic                      table_read,
  output logic [$clog2(TABLES)-1:0] table_sel,
  output logic [5:0]                table_addr,
  input  logic [2*TW-1:0]           table_rdata [TABLES],
  output logic                      coef_read,
  output logic [5:0]                coef_addr,
  input  logic                      coef_ack,
  input  logic [AW-1:0]             coef_rdata,
  output logic                      reg_we,
  output logic [3:0]                reg_pos,
  output logic [31:0]               reg_word,
  output logic                      table_we,
  output logic [3:0]                table_pos,
  output logic [31:0]               table_word,
  output logic                      coef_we,
  output logic [3:0]                coef_pos,
  output logic [31:0]               coef_word,
  output logic                      idle,
  output logic                      table_pending,
  output logic                      coef_pending
);

  localparam int SEL_BITS = $clog2(TABLES);
  localparam int JOBS = 3;
  localparam int TAGS = 8;

  // address class
  // A table entry during a fill, or a coefficient while the adapter is busy, reads as zero
  // through the register path. We keep the class of every queued address in registers, so the
  // port requests leave the queue without decoding.
  function automatic logic [1:0] read_class(logic [15:0] addr, logic table_busy, logic coef_busy);
    logic in_tables;
    logic in_coefs;
    in_tables = addr[15:12] == ADDR_TABLE[15:12] && addr[11:6] < 6'(TABLES);
    in_coefs = addr[15:12] == ADDR_COEF[15:12] && addr[11:0] < 12'(2 * NCOEF);
    return {in_coefs & ~coef_busy, in_tables & ~table_busy};
  endfunction

  // job queue
  logic [15:0] job_addr [JOBS];
  logic [2:0]  job_left [JOBS];
  logic [3:0]  job_pos [JOBS];
  logic        job_table_busy [JOBS];
  logic        job_coef_busy [JOBS];
  logic [1:0]  job_class [JOBS];
  logic [6:0]  job_state [JOBS];
  logic [6:0]  job_sticky [JOBS];
  logic [1:0]  job_count;

  // head of the queue
  logic have_job;
  logic want_table;
  logic want_coef;
  logic issue;
  logic last;

  assign have_job = job_count != 2'd0;
  assign want_table = job_class[0][0];
  assign want_coef = job_class[0][1];
  assign issue = have_job & ~(want_table & table_held) & ~(want_coef & coef_held);
  assign last = job_left[0] == 3'd1;

  assign reg_addr = job_addr[0];
  assign table_read = issue & want_table;
  assign table_sel = job_addr[0][6+:SEL_BITS];
  assign table_addr = job_addr[0][5:0];
  assign coef_read = issue & want_coef;
  assign coef_addr = job_addr[0][5:0];

  // queue update
  logic [15:0] next_addr [JOBS];
  logic [2:0]  next_left [JOBS];
  logic [3:0]  next_pos [JOBS];
  logic        next_table_busy [JOBS];
  logic        next_coef_busy [JOBS];
  logic [1:0]  next_class [JOBS];
  logic [6:0]  next_state [JOBS];
  logic [6:0]  next_sticky [JOBS];
  logic [1:0]  next_count;
  logic [15:0] step_addr;
  logic        pop;

  assign pop = issue & last;
  assign step_addr = job_addr[0] + 16'd1;

  always_comb begin
    for (int j = 0; j < JOBS; j++) begin
      next_addr[j] = job_addr[j];
      next_left[j] = job_left[j];
      next_pos[j] = job_pos[j];
      next_table_busy[j] = job_table_busy[j];
      next_coef_busy[j] = job_coef_busy[j];
      next_class[j] = job_class[j];
      next_state[j] = job_state[j];
      next_sticky[j] = job_sticky[j];
    end
    next_count = job_count;

    if (issue) begin
      next_addr[0] = step_addr;
      next_left[0] = job_left[0] - 3'd1;
      next_pos[0] = job_pos[0] + 4'd2;
      next_class[0] = read_class(step_addr, job_table_busy[0], job_coef_busy[0]);
    end

    if (pop) begin
      for (int j = 0; j < JOBS - 1; j++) begin
        next_addr[j] = job_addr[j+1];
        next_left[j] = job_left[j+1];
        next_pos[j] = job_pos[j+1];
        next_table_busy[j] = job_table_busy[j+1];
        next_coef_busy[j] = job_coef_busy[j+1];
        next_class[j] = job_class[j+1];
        next_state[j] = job_state[j+1];
        next_sticky[j] = job_sticky[j+1];
      end
      next_count = next_count - 2'd1;
    end

    if (start) begin
      for (int j = 0; j < JOBS; j++) begin
        if (2'(j) == next_count) begin
          next_addr[j] = start_addr;
          next_left[j] = start_count;
          next_pos[j] = start_pos;
          next_table_busy[j] = start_table_busy;
          next_coef_busy[j] = start_coef_busy;
          next_class[j] = read_class(start_addr, start_table_busy, start_coef_busy);
          next_state[j] = start_state;
          next_sticky[j] = start_sticky;
        end
      end
      next_count = next_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < JOBS; j++) begin
        job_addr[j] <= '0;
        job_left[j] <= '0;
        job_pos[j] <= '0;
        job_table_busy[j] <= 1'b0;
        job_coef_busy[j] <= 1'b0;
        job_class[j] <= '0;
        job_state[j] <= '0;
        job_sticky[j] <= '0;
      end
      job_count <= '0;
    end else begin
      for (int j = 0; j < JOBS; j++) begin
        job_addr[j] <= next_addr[j];
        job_left[j] <= next_left[j];
        job_pos[j] <= next_pos[j];
        job_table_busy[j] <= next_table_busy[j];
        job_coef_busy[j] <= next_coef_busy[j];
        job_class[j] <= next_class[j];
        job_state[j] <= next_state[j];
        job_sticky[j] <= next_sticky[j];
      end
      job_count <= next_count;
    end
  end

  // register return, one cycle after the read
  // STATE and STICKY come from the job's own copy taken at its header, so a READ reports them as
  // they stood when it was decoded, even where a TX_ON or a command follows before it gets there.
  logic [31:0] reg_value;

  always_comb begin
    case (job_addr[0])
      ADDR_STATE: reg_value = {25'h0, job_state[0]};
      ADDR_STICKY: reg_value = {25'h0, job_sticky[0]};
      default: reg_value = reg_data;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_we <= 1'b0;
      reg_pos <= '0;
      reg_word <= '0;
    end else begin
      reg_we <= issue & ~want_table & ~want_coef;
      reg_pos <= job_pos[0];
      reg_word <= reg_value;
    end
  end

  // table return
  // The port register adds one cycle ahead of the table's own latency.
  localparam int TABLE_STAGES = TABLE_LATENCY + 1;

  logic                table_stage_valid [TABLE_STAGES];
  logic [3:0]          table_stage_pos [TABLE_STAGES];
  logic [SEL_BITS-1:0] table_stage_sel [TABLE_STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < TABLE_STAGES; s++) begin
        table_stage_valid[s] <= 1'b0;
        table_stage_pos[s] <= '0;
        table_stage_sel[s] <= '0;
      end
    end else begin
      table_stage_valid[0] <= table_read;
      table_stage_pos[0] <= job_pos[0];
      table_stage_sel[0] <= table_sel;
      for (int s = 1; s < TABLE_STAGES; s++) begin
        table_stage_valid[s] <= table_stage_valid[s-1];
        table_stage_pos[s] <= table_stage_pos[s-1];
        table_stage_sel[s] <= table_stage_sel[s-1];
      end
    end
  end

  assign table_we = table_stage_valid[TABLE_STAGES-1];
  assign table_pos = table_stage_pos[TABLE_STAGES-1];
  assign table_word = {{(32 - 2 * TW){1'b0}}, table_rdata[table_stage_sel[TABLE_STAGES-1]]};

  // coefficient return
  // The adapter answers reads in order, so their positions wait in a short shift register
  // whose oldest entry is always at the front.
  logic [3:0] tag_pos [TAGS];
  logic [3:0] tag_count;
  logic [3:0] tag_fill;

  assign tag_fill = tag_count - {3'b0, coef_ack};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < TAGS; t++) begin
        tag_pos[t] <= '0;
      end
      tag_count <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (coef_read && 4'(t) == tag_fill) begin
          tag_pos[t] <= job_pos[0];
        end else if (coef_ack && t < TAGS - 1) begin
          tag_pos[t] <= tag_pos[t+1];
        end
      end
      tag_count <= tag_fill + {3'b0, coef_read};
    end
  end

  assign coef_we = coef_ack;
  assign coef_pos = tag_pos[0];
  assign coef_word = {{(32 - AW){coef_rdata[AW-1]}}, coef_rdata};

  // engine state for the command issue and the gates
  logic table_any;

  always_comb begin
    table_any = 1'b0;
    for (int s = 0; s < TABLE_STAGES; s++) begin
      table_any = table_any | table_stage_valid[s];
    end
  end

  assign table_pending = table_any;
  assign coef_pending = tag_count != 4'd0;
  assign idle = ~have_job & ~table_any & ~coef_pending;

  a_queue_room: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    start |-> job_count < 2'(JOBS) || pop
  );

  a_tags_room: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    coef_read |-> tag_count < 4'(TAGS) || coef_ack
  );

  a_ack_expected: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    coef_ack |-> tag_count != 4'd0
  );

  a_start_counts: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    start |-> start_count != 3'd0
  );

endmodule
