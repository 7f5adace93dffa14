// Control unit: packet parser, registers, commands, status and TX-enable
//
// The parser reads the sample port register while no burst runs. A header is the first valid word
// after an idle cycle, and a TX_ON hands the input to the forward path for its burst and drain,
// whether it was accepted or not, so burst words are never parsed. Every request that has a reply
// claims its status words when its header is decoded, and each reply is written when its request
// completes.
module dpd_control
  import dpd_pkg::*;
#(
  parameter int TABLE_LATENCY = 3
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      word_valid,
  input  logic [SW-1:0]             word_i,
  input  logic [SW-1:0]             word_q,
  input  logic                      word_after_idle,
  input  logic                      word_after_gap,
  output logic                      sts_valid,
  output logic [15:0]               sts_data,
  input  logic                      sts_ready,
  output logic                      tx_en,
  output logic                      burst_take,
  output logic                      burst_first,
  output logic                      fwd_en_next,
  output logic                      table_en_next,
  output logic                      capture_en_next,
  output logic                      adapter_en_next,
  output logic [15:0]               cfg_bp_gain [2][8],
  output logic [15:0]               cfg_bp_slope [2][8],
  output logic [5:0]                cfg_bp_index [2][8],
  output logic [8:0]                cfg_cap_len,
  output logic [9:0]                cfg_cap_delay,
  output logic [15:0]               cfg_cap_offset,
  output logic [15:0]               cfg_obs_gain,
  output logic [CW-1:0]             cfg_rls_scale,
  output logic [AW-1:0]             cfg_rls_delta,
  output logic [2:0]                cfg_mu_shift,
  output logic                      tbl_req,
  output logic                      tbl_we,
  output logic [$clog2(TABLES)-1:0] tbl_sel,
  output logic [5:0]                tbl_addr,
  output logic [2*TW-1:0]           tbl_wdata,
  input  logic [2*TW-1:0]           tbl_rdata [TABLES],
  input  logic                      fill_we,
  input  logic [$clog2(TABLES)-1:0] fill_sel,
  input  logic [5:0]                fill_addr,
  input  logic [2*TW-1:0]           fill_data,
  input  logic                      fill_running,
  output logic                      adp_req,
  output logic [1:0]                adp_cmd,
  input  logic                      adp_busy,
  input  logic                      adp_done,
  input  logic [1:0]                adp_done_cmd,
  input  logic                      adp_range,
  input  logic [1:0]                branch_clip,
  output logic                      coef_req,
  output logic                      coef_we,
  output logic [5:0]                coef_addr,
  output logic [AW-1:0]             coef_wdata,
  input  logic                      coef_ack,
  input  logic [AW-1:0]             coef_rdata,
  output logic                      cap_arm,
  input  logic                      cap_armed,
  input  logic                      cap_done,
  input  logic                      cap_rd_active
);

  localparam int SEL_BITS = $clog2(TABLES);
  localparam logic [15:0] COEF_LAST = ADDR_COEF + 16'(2 * NCOEF - 1);
  localparam logic [4:0] DRAIN_FORWARD = 5'(FWD_LATENCY - 2);
  localparam logic [4:0] DRAIN_LAST = 5'(FWD_LATENCY);
  localparam logic [4:0] DRAIN_TABLES = 5'd2;

  typedef enum logic [2:0] {
    PARSE_IDLE,
    PARSE_WRITE,
    PARSE_SKIP,
    PARSE_LENGTH,
    PARSE_BURST,
    PARSE_DRAIN
  } parse_t;

  parse_t state;

  // validity flags and unit state
  logic       tables_valid;
  logic       rz_valid;
  logic       c_valid;
  logic       capture_valid;
  logic       capture_armed;
  logic       adapter_busy;
  logic [1:0] adapter_cmd;
  logic       fill_busy;
  logic       adapt_running;

  assign fill_busy = adapter_busy && adapter_cmd == ADP_FILL;
  assign adapt_running = adapter_busy && adapter_cmd == ADP_ADAPT;

  // status FIFO space
  logic [4:0] status_free;
  logic [3:0] status_next_pos;

  // header fields
  logic       header;
  logic [3:0] opcode;
  logic [11:0] length;
  logic       op_write;
  logic       op_read;
  logic       op_tx_on;
  logic       op_command;
  logic       length_zero;
  logic       read_good;
  logic       tx_good;
  logic       command_good;
  logic       bad;
  logic       skip_packet;
  logic [3:0] reply_need;
  logic       room;
  logic       dropped;

  // Framing after reset. Reset may have cut a burst whose source goes on sending, and one idle cycle
  // is then no proof of a packet boundary, so the first header must follow a longer idle stretch.
  // In the first cycle after reset the gap flag describes the word that the port register lost in
  // reset, so that cycle's flag is ignored.
  logic framed;
  logic reset_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      framed <= 1'b0;
      reset_last <= 1'b1;
    end else begin
      reset_last <= 1'b0;
      if (word_after_gap && !reset_last) begin
        framed <= 1'b1;
      end
    end
  end

  assign header = state == PARSE_IDLE && word_valid && word_after_idle && (framed || word_after_gap);
  assign opcode = word_i[15:12];
  assign length = word_i[11:0];
  assign op_write = opcode == OP_WRITE;
  assign op_read = opcode == OP_READ;
  assign op_tx_on = opcode == OP_TX_ON;
  assign op_command = opcode >= OP_CAPTURE && opcode <= OP_CLEAR;
  assign length_zero = length == 12'd0;
  assign read_good = op_read && !length_zero && length[11:3] == 9'd0;
  assign tx_good = op_tx_on && length == 12'd1;
  assign command_good = op_command && length_zero;
  assign bad = !op_write && !read_good && !tx_good && !command_good;
  assign skip_packet = bad && !op_read && !length_zero;
  assign reply_need = read_good ? {length[2:0], 1'b1} : 4'd1;
  assign room = status_free >= {1'b0, reply_need};
  assign dropped = header && !op_write && !room;

  // commands
  logic capture_length_bad;
  logic command_refused;
  logic command_bad;
  logic command_accept;
  logic capture_accept;
  logic adapter_accept;
  logic [1:0] adapter_code;

  assign capture_length_bad = cfg_cap_len[0] || cfg_cap_len < 9'd2 || cfg_cap_len > 9'd256;

  // A FILL is also refused while TX-enable is high, which never meets a header here, because the
  // input stays closed until the drain has ended. An assertion below holds that.
  always_comb begin
    case (opcode)
      OP_CAPTURE: command_refused = capture_armed || adapt_running;
      OP_ADAPT: command_refused = adapter_busy || !rz_valid || !capture_valid || capture_armed;
      OP_SOLVE: command_refused = adapter_busy || !rz_valid || !c_valid;
      OP_FILL: command_refused = adapter_busy || !c_valid;
      default: command_refused = adapter_busy;
    endcase
  end

  always_comb begin
    case (opcode)
      OP_ADAPT: adapter_code = ADP_ADAPT;
      OP_SOLVE: adapter_code = ADP_SOLVE;
      OP_FILL: adapter_code = ADP_FILL;
      default: adapter_code = ADP_CLEAR;
    endcase
  end

  assign command_bad = opcode == OP_CAPTURE && !command_refused && capture_length_bad;
  assign command_accept = header && command_good && room && !command_refused && !command_bad;
  assign capture_accept = command_accept && opcode == OP_CAPTURE;
  assign adapter_accept = command_accept && opcode != OP_CAPTURE;

  // READ answered BUSY
  // The addresses run from the header address for length words and may wrap at 0xFFFF.
  logic [15:0] table_offset;
  logic [15:0] coef_offset;
  logic [2:0]  read_extent;
  logic        read_tables;
  logic        read_coefs;
  logic        read_busy;

  assign read_extent = length[2:0] - 3'd1;
  assign table_offset = word_q - ADDR_TABLE;
  assign coef_offset = word_q - ADDR_COEF;
  assign read_tables = table_offset < 16'(64 * TABLES) || table_offset > ~16'(read_extent);
  assign read_coefs = coef_offset < 16'(2 * NCOEF) || coef_offset > ~16'(read_extent);
  assign read_busy = (read_tables && fill_busy) || (read_coefs && adapter_busy);

  // header replies
  logic        header_reply;
  logic [15:0] header_word;
  logic        header_bad;

  assign header_reply = header && room && (read_good || (bad && !skip_packet) || (command_good && !command_accept));
  assign header_bad = bad || command_bad;

  always_comb begin
    if (read_good) begin
      header_word = {OP_READ, read_busy ? RES_BUSY : RES_DONE, 4'd0, length[2:0], 1'b0};
    end else begin
      header_word = {opcode, header_bad ? RES_BAD : RES_REFUSED, 8'd0};
    end
  end

  // packet state
  logic [11:0] remaining;
  logic [15:0] address;
  logic [3:0]  packet_op;
  logic        packet_dropped;
  logic        packet_end;

  assign packet_end = word_valid && remaining == 12'd1;

  // write path
  // The class of the write address is registered along with it, so a data word goes to its
  // port without an address decode in front of the port requests and gate enables.
  typedef struct packed {
    logic table_entry;
    logic coef_part;
    logic locked;
    logic capture_setting;
  } address_class_t;

  function automatic address_class_t classify(logic [15:0] addr);
    address_class_t c;
    logic breakpoint;
    logic adapter_setting;
    breakpoint = addr[15:6] == 10'd0 && (addr[5:4] == 2'd1 || addr[5:4] == 2'd2);
    adapter_setting = addr >= ADDR_OBS_GAIN && addr <= ADDR_MU_SHIFT;
    c.table_entry = addr[15:12] == ADDR_TABLE[15:12] && addr[11:6] < 6'(TABLES);
    c.coef_part = addr[15:12] == ADDR_COEF[15:12] && addr[11:0] < 12'(2 * NCOEF);
    c.locked = breakpoint || adapter_setting;
    c.capture_setting = addr == ADDR_CAP_LEN || addr == ADDR_CAP_DELAY || addr == ADDR_CAP_OFFSET;
    return c;
  endfunction

  address_class_t address_class;
  logic write_word;
  logic write_refused;
  logic register_write;
  logic table_write;
  logic coef_write;

  assign write_word = state == PARSE_WRITE && word_valid;
  assign write_refused = (address_class.table_entry && fill_busy) || ((address_class.coef_part || address_class.locked) && adapter_busy) || (address_class.capture_setting && capture_armed);
  assign register_write = write_word && !write_refused;
  assign table_write = write_word && address_class.table_entry && !fill_busy;
  assign coef_write = write_word && address_class.coef_part && !adapter_busy;

  // coefficient packet
  // A WRITE from 0x2000 that reaches the last coefficient part with every part taken marks c valid.
  logic coef_run;
  logic coef_run_ok;
  logic coef_complete;

  assign coef_complete = coef_write && coef_run && coef_run_ok && address == COEF_LAST;

  // TX_ON data word
  // The decision is one gate level on the port register and two registered flags, because the
  // root gate enables and the tx_en port register take fwd_en_next at the end of the same cycle
  // and the gate enable registers are clocked early. tx_ready holds the refusal rules while the
  // parser waits for the data word, and fwd_hold keeps the forward path running after it.
  logic        length_word;
  logic [23:0] burst_length;
  logic        burst_length_zero;
  logic        burst_accept;
  logic        tx_ready;
  logic        tx_allowed_next;
  logic        fwd_hold;
  logic [23:0] burst_count;
  logic        burst_last;
  logic        burst_ok;
  logic        burst_reply;
  logic [4:0]  drain_count;
  logic        drain_end;

  assign length_word = state == PARSE_LENGTH && word_valid;
  assign burst_length = {word_i[7:0], word_q};
  assign burst_length_zero = burst_length == 24'd0;
  assign burst_accept = tx_ready && word_valid && !burst_length_zero;
  assign drain_end = state == PARSE_DRAIN && drain_count == DRAIN_LAST;
  assign fwd_en_next = burst_accept || fwd_hold;
  assign tx_allowed_next = (tables_valid || (adp_done && adapter_cmd == ADP_FILL)) && !(fill_busy && !adp_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_ready <= 1'b0;
      fwd_hold <= 1'b0;
    end else begin
      tx_ready <= (header && tx_good && room && tx_allowed_next) || (state == PARSE_LENGTH && !word_valid && !packet_dropped && tx_allowed_next);
      case (state)
        PARSE_LENGTH: fwd_hold <= burst_accept;
        PARSE_BURST: fwd_hold <= burst_ok;
        PARSE_DRAIN: fwd_hold <= burst_ok && drain_count < DRAIN_FORWARD - 5'd1;
        default: fwd_hold <= 1'b0;
      endcase
    end
  end

  // parser
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PARSE_IDLE;
      remaining <= '0;
      address <= '0;
      address_class <= '0;
      packet_op <= '0;
      packet_dropped <= 1'b0;
      coef_run <= 1'b0;
      coef_run_ok <= 1'b0;
      burst_count <= '0;
      burst_last <= 1'b0;
      burst_ok <= 1'b0;
      burst_reply <= 1'b0;
      drain_count <= '0;
    end else begin
      case (state)
        PARSE_IDLE: begin
          if (header) begin
            remaining <= length;
            address <= word_q;
            packet_op <= opcode;
            packet_dropped <= !room;
            address_class <= classify(word_q);
            coef_run <= word_q == ADDR_COEF;
            coef_run_ok <= 1'b1;
            if (op_write && !length_zero) begin
              state <= PARSE_WRITE;
            end else if (tx_good) begin
              state <= PARSE_LENGTH;
            end else if (skip_packet) begin
              state <= PARSE_SKIP;
            end
          end
        end
        PARSE_WRITE: begin
          if (word_valid) begin
            address <= address + 16'd1;
            address_class <= classify(address + 16'd1);
            remaining <= remaining - 12'd1;
            if (address_class.coef_part && write_refused) begin
              coef_run_ok <= 1'b0;
            end
            if (packet_end) begin
              state <= PARSE_IDLE;
            end
          end
        end
        PARSE_SKIP: begin
          if (word_valid) begin
            remaining <= remaining - 12'd1;
            if (packet_end) begin
              state <= PARSE_IDLE;
            end
          end
        end
        PARSE_LENGTH: begin
          if (word_valid) begin
            burst_count <= burst_length;
            burst_last <= burst_length == 24'd1;
            burst_ok <= burst_accept;
            burst_reply <= !packet_dropped;
            state <= burst_length_zero ? PARSE_IDLE : PARSE_BURST;
          end
        end
        PARSE_BURST: begin
          burst_count <= burst_count - 24'd1;
          burst_last <= burst_count == 24'd2;
          drain_count <= '0;
          if (burst_last) begin
            state <= PARSE_DRAIN;
          end
        end
        PARSE_DRAIN: begin
          drain_count <= drain_count + 5'd1;
          if (drain_end) begin
            state <= PARSE_IDLE;
          end
        end
      endcase
    end
  end

  // forward path strobes and the tx_en port register
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_en <= 1'b0;
      burst_take <= 1'b0;
      burst_first <= 1'b0;
    end else begin
      tx_en <= fwd_en_next;
      burst_take <= burst_accept || (state == PARSE_BURST && !burst_last && burst_ok);
      burst_first <= burst_accept;
    end
  end

  // replies of the parser and the burst
  logic        skip_reply;
  logic        length_reply;
  logic        parser_we;
  logic [15:0] parser_word;
  logic        burst_we;
  logic [15:0] burst_word;

  assign skip_reply = state == PARSE_SKIP && packet_end && !packet_dropped;
  assign length_reply = length_word && burst_length_zero && !packet_dropped;
  assign parser_we = header_reply || skip_reply || length_reply;
  assign burst_we = drain_end && burst_reply;
  assign burst_word = {OP_TX_ON, burst_ok ? RES_DONE : RES_REFUSED, 8'd0};

  always_comb begin
    if (skip_reply) begin
      parser_word = {packet_op, RES_BAD, 8'd0};
    end else if (length_reply) begin
      parser_word = {OP_TX_ON, RES_BAD, 8'd0};
    end else begin
      parser_word = header_word;
    end
  end

  // completions of the adapter and the capture
  // They wait here while the parser or the burst writes, so each is written a cycle or two late.
  logic       adapter_reply;
  logic [3:0] adapter_reply_op;
  logic       capture_reply;
  logic       adapter_grant;
  logic       capture_grant;
  logic [3:0] done_op;

  assign adapter_grant = adapter_reply && !parser_we && !burst_we;
  assign capture_grant = capture_reply && !parser_we && !burst_we && !adapter_reply;

  always_comb begin
    case (adapter_cmd)
      ADP_ADAPT: done_op = OP_ADAPT;
      ADP_SOLVE: done_op = OP_SOLVE;
      ADP_FILL: done_op = OP_FILL;
      default: done_op = OP_CLEAR;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      adapter_reply <= 1'b0;
      adapter_reply_op <= '0;
      capture_reply <= 1'b0;
    end else begin
      if (adp_done) begin
        adapter_reply <= 1'b1;
        adapter_reply_op <= done_op;
      end else if (adapter_grant) begin
        adapter_reply <= 1'b0;
      end
      if (cap_done) begin
        capture_reply <= 1'b1;
      end else if (capture_grant) begin
        capture_reply <= 1'b0;
      end
    end
  end

  // status FIFO writes
  logic        word_we;
  logic [15:0] word_data;
  logic [3:0]  word_extra;
  logic [4:0]  take;

  assign word_we = parser_we || burst_we || adapter_reply || capture_reply;
  assign word_extra = (header_reply && read_good) ? {length[2:0], 1'b0} : 4'd0;
  assign take = (header && !op_write && room) ? {1'b0, reply_need} : 5'd0;

  always_comb begin
    if (parser_we) begin
      word_data = parser_word;
    end else if (burst_we) begin
      word_data = burst_word;
    end else if (adapter_reply) begin
      word_data = {adapter_reply_op, RES_DONE, 8'd0};
    end else begin
      word_data = {OP_CAPTURE, RES_DONE, 8'd0};
    end
  end

  // flags
  always_ff @(posedge clk) begin
    if (rst) begin
      tables_valid <= 1'b0;
      rz_valid <= 1'b0;
      c_valid <= 1'b0;
      capture_valid <= 1'b0;
      capture_armed <= 1'b0;
      adapter_busy <= 1'b0;
      adapter_cmd <= ADP_CLEAR;
    end else begin
      if (adp_done) begin
        adapter_busy <= 1'b0;
        if (adapter_cmd == ADP_CLEAR) begin
          rz_valid <= 1'b1;
          c_valid <= 1'b1;
        end
        if (adapter_cmd == ADP_FILL) begin
          tables_valid <= 1'b1;
        end
      end
      if (adapter_accept) begin
        adapter_busy <= 1'b1;
        adapter_cmd <= adapter_code;
      end
      if (coef_complete) begin
        c_valid <= 1'b1;
      end
      if (cap_done) begin
        capture_armed <= 1'b0;
        capture_valid <= 1'b1;
      end
      if (capture_accept) begin
        capture_armed <= 1'b1;
        capture_valid <= 1'b0;
      end
    end
  end

  // READ engine
  logic [6:0]          state_flags;
  logic [6:0]          sticky;
  logic                reader_table_read;
  logic [SEL_BITS-1:0] reader_table_sel;
  logic [5:0]          reader_table_addr;
  logic                reader_coef_read;
  logic [5:0]          reader_coef_addr;
  logic                reader_idle;
  logic                reader_table_pending;
  logic                reader_coef_pending;
  logic                table_held;
  logic [15:0]         reg_addr;
  logic [31:0]         reg_data;
  logic                reg_we;
  logic [3:0]          reg_pos;
  logic [31:0]         reg_word;
  logic                table_word_we;
  logic [3:0]          table_pos;
  logic [31:0]         table_word;
  logic                coef_word_we;
  logic [3:0]          coef_pos;
  logic [31:0]         coef_word;

  // An accepted burst owns the table port from its data word until its last sample has passed the
  // table address registers, two cycles into the drain. A TX_ON that waits for its data word, or
  // that is refused, dropped or of length 0, holds nothing.
  logic burst_tables;

  assign burst_tables = burst_accept || (burst_ok && (state == PARSE_BURST || (state == PARSE_DRAIN && drain_count < DRAIN_TABLES)));
  assign table_held = fill_we || table_write || burst_tables;

  dpd_reader #(
    .TABLE_LATENCY(TABLE_LATENCY)
  ) u_reader (
    .clk             (clk),
    .rst             (rst),
    .start           (header_reply && read_good),
    .start_addr      (word_q),
    .start_count     (length[2:0]),
    .start_pos       (status_next_pos + 4'd1),
    .start_table_busy(fill_busy),
    .start_coef_busy (adapter_busy),
    .start_state     (state_flags),
    .start_sticky    (sticky),
    .table_held      (table_held),
    .coef_held       (coef_write),
    .reg_addr        (reg_addr),
    .reg_data        (reg_data),
    .table_read      (reader_table_read),
    .table_sel       (reader_table_sel),
    .table_addr      (reader_table_addr),
    .table_rdata     (tbl_rdata),
    .coef_read       (reader_coef_read),
    .coef_addr       (reader_coef_addr),
    .coef_ack        (coef_ack),
    .coef_rdata      (coef_rdata),
    .reg_we          (reg_we),
    .reg_pos         (reg_pos),
    .reg_word        (reg_word),
    .table_we        (table_word_we),
    .table_pos       (table_pos),
    .table_word      (table_word),
    .coef_we         (coef_word_we),
    .coef_pos        (coef_pos),
    .coef_word       (coef_word),
    .idle            (reader_idle),
    .table_pending   (reader_table_pending),
    .coef_pending    (reader_coef_pending)
  );

  // registers
  logic [6:0] sticky_set;

  assign sticky_set[0] = dropped;
  assign sticky_set[1] = state == PARSE_DRAIN && word_valid;
  assign sticky_set[2] = (header_reply && header_bad && !read_good) || skip_reply || length_reply;
  assign sticky_set[3] = adp_range;
  assign sticky_set[4] = write_word && write_refused;
  assign sticky_set[5] = branch_clip[0];
  assign sticky_set[6] = branch_clip[1];
  assign state_flags = {tx_en, adapter_busy, capture_armed, capture_valid, c_valid, rz_valid, tables_valid};

  dpd_registers u_registers (
    .clk        (clk),
    .rst        (rst),
    .write_en   (register_write),
    .write_addr (address),
    .write_data ({word_i, word_q}),
    .sticky_set (sticky_set),
    .sticky     (sticky),
    .read_addr  (reg_addr),
    .read_data  (reg_data),
    .bp_gain    (cfg_bp_gain),
    .bp_slope   (cfg_bp_slope),
    .bp_index   (cfg_bp_index),
    .cap_len    (cfg_cap_len),
    .cap_delay  (cfg_cap_delay),
    .cap_offset (cfg_cap_offset),
    .obs_gain   (cfg_obs_gain),
    .rls_scale  (cfg_rls_scale),
    .rls_delta  (cfg_rls_delta),
    .mu_shift   (cfg_mu_shift)
  );

  // status FIFO and port
  dpd_status u_status (
    .clk       (clk),
    .rst       (rst),
    .take      (take),
    .free      (status_free),
    .next_pos  (status_next_pos),
    .word_we   (word_we),
    .word_data (word_data),
    .word_extra(word_extra),
    .word_parser(parser_we),
    .reg_we    (reg_we),
    .reg_pos   (reg_pos),
    .reg_data  (reg_word),
    .table_we  (table_word_we),
    .table_pos (table_pos),
    .table_data(table_word),
    .coef_we   (coef_word_we),
    .coef_pos  (coef_pos),
    .coef_data (coef_word),
    .sts_ready (sts_ready),
    .sts_valid (sts_valid),
    .sts_data  (sts_data)
  );

  // table port
  // The fill has the port to itself, since packet table writes are refused and table reads
  // answered BUSY while it runs.
  logic tbl_req_next;
  logic table_access_last;

  assign tbl_req_next = fill_we || table_write || reader_table_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_req <= 1'b0;
      tbl_we <= 1'b0;
      tbl_sel <= '0;
      tbl_addr <= '0;
      tbl_wdata <= '0;
      table_access_last <= 1'b0;
    end else begin
      tbl_req <= tbl_req_next;
      tbl_we <= fill_we || table_write;
      table_access_last <= tbl_req;
      if (fill_we) begin
        tbl_sel <= fill_sel;
        tbl_addr <= fill_addr;
        tbl_wdata <= fill_data;
      end else if (table_write) begin
        tbl_sel <= address[6+:SEL_BITS];
        tbl_addr <= address[5:0];
        tbl_wdata <= {word_i[2*TW-SW-1:0], word_q};
      end else begin
        tbl_sel <= reader_table_sel;
        tbl_addr <= reader_table_addr;
      end
    end
  end

  // coefficient port
  // One access in every cycle with coef_req high, back to back, so a WRITE keeps pace with its
  // data words. The adapter is clocked in each of those cycles through adapter_en_next.
  logic coef_req_next;

  assign coef_req_next = coef_write || reader_coef_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_req <= 1'b0;
      coef_we <= 1'b0;
      coef_addr <= '0;
      coef_wdata <= '0;
    end else begin
      coef_req <= coef_req_next;
      coef_we <= coef_write;
      coef_addr <= coef_write ? address[5:0] : reader_coef_addr;
      coef_wdata <= {word_i[AW-SW-1:0], word_q};
    end
  end

  // adapter commands
  // A command goes out once every earlier packet access has drained, and only while the adapter
  // shows neither busy nor done, so a busy flag left from the last command is never taken as
  // the answer to this one.
  logic command_wait;
  logic command_send;
  logic access_idle;

  assign access_idle = reader_idle && !tbl_req && !coef_req;
  assign command_send = command_wait && access_idle && !adp_busy && !adp_done;
  assign adp_cmd = adapter_cmd;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_wait <= 1'b0;
      adp_req <= 1'b0;
    end else begin
      if (adapter_accept) begin
        command_wait <= 1'b1;
      end else if (command_send) begin
        command_wait <= 1'b0;
      end
      if (command_send) begin
        adp_req <= 1'b1;
      end else if (adp_busy) begin
        adp_req <= 1'b0;
      end
    end
  end

  // capture arming
  logic arm_wait;
  logic arm_send;

  assign arm_send = arm_wait && !cap_armed && !cap_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      arm_wait <= 1'b0;
      cap_arm <= 1'b0;
    end else begin
      if (capture_accept) begin
        arm_wait <= 1'b1;
      end else if (arm_send) begin
        arm_wait <= 1'b0;
      end
      if (arm_send) begin
        cap_arm <= 1'b1;
      end else if (cap_armed) begin
        cap_arm <= 1'b0;
      end
    end
  end

  // gate enables
  assign table_en_next = fwd_en_next || fill_running || fill_we || tbl_req_next || tbl_req || table_access_last || reader_table_pending;
  assign capture_en_next = cap_arm || cap_armed || cap_done || cap_rd_active;
  assign adapter_en_next = adp_req || adp_busy || adp_done || coef_req_next || coef_req || reader_coef_pending || coef_ack;

  // A burst word never writes a register, issues a command or writes a status word.
  a_burst_words_inert: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (state == PARSE_BURST || state == PARSE_DRAIN) |->
      !register_write && !command_accept && !parser_we && take == 5'd0
  );

  a_tx_ready_rules: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    state == PARSE_LENGTH |-> tx_ready == (!packet_dropped && tables_valid && !fill_busy)
  );

  a_fwd_hold_window: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    fwd_hold == (burst_ok && (state == PARSE_BURST || (state == PARSE_DRAIN && drain_count < DRAIN_FORWARD)))
  );

  a_no_header_with_tx_en: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    header |-> !tx_en
  );

  a_table_port_alone: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    fill_we |-> !table_write && !reader_table_read
  );

  a_coef_port_idle_adapter: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    coef_req |-> !adp_req && !adp_busy
  );

  a_one_reply_writer: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !(parser_we && burst_we)
  );

  a_adapter_reply_kept: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    adp_done && adapter_reply |-> adapter_grant
  );

  a_capture_reply_kept: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    cap_done && capture_reply |-> capture_grant
  );

  a_done_matches_command: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    adp_done |-> adapter_busy && adp_done_cmd == adapter_cmd
  );

  a_capture_done_when_armed: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    cap_done |-> capture_armed
  );

endmodule
