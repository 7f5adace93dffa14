// Scoreboard of the Luganville-DPD testbench
package dpd_tb_pkg;

  import dpd_model_pkg::*;

  localparam int DEPTH = 16;
  localparam int LATENCY = 16;
  localparam int DRAIN = 17;
  localparam int HISTORY = 2048;

  // The interface places decisions, replies and flag changes "a few cycles" after their cause.
  // We allow this many, and treat a flag as unknown while it could be either side of its change.
  localparam int FEW = 12;

  // Shortest possible adapter command. CLEAR writes 114 words through the one SRAM port and FILL
  // writes 256 table entries, so nothing finishes within 60 cycles of its acceptance.
  localparam int MIN_BUSY = 60;

  // An ADAPT puts at least a phase and an angle vectoring per column of every row through the one
  // rotation unit, which takes one operation a cycle.
  localparam int MIN_ROW_CYCLES = 2 * NCOEF;

  // Longest run of idle cycles inside a burst or packet. After reset the first header must follow
  // one more than this.
  localparam int GAP_LIMIT = 15;

  // status sources
  localparam int SRC_PARSER = 0;
  localparam int SRC_BURST = 1;
  localparam int SRC_CAPTURE = 2;
  localparam int SRC_ADAPTER = 3;
  localparam int SOURCES = 4;

  // opcodes and results
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_TX_ON = 3;
  localparam int OP_CAPTURE = 4;
  localparam int OP_ADAPT = 5;
  localparam int OP_SOLVE = 6;
  localparam int OP_FILL = 7;
  localparam int OP_CLEAR = 8;
  localparam int RES_DONE = 0;
  localparam int RES_REFUSED = 1;
  localparam int RES_BAD = 2;
  localparam int RES_BUSY = 3;

  // sticky bits
  localparam int STICKY_DROPPED = 0;
  localparam int STICKY_DISCARD = 1;
  localparam int STICKY_BADPKT = 2;
  localparam int STICKY_RANGE = 3;
  localparam int STICKY_WREFUSED = 4;
  localparam int STICKY_CLIP_MAIN = 5;
  localparam int STICKY_CLIP_PEAK = 6;
  localparam int STICKY_BITS = 7;

  // addresses
  localparam int A_ID = 'h0000;
  localparam int A_PARAMS = 'h0001;
  localparam int A_STATE = 'h0002;
  localparam int A_STICKY = 'h0003;
  localparam int A_BP_GS = 'h0010;
  localparam int A_BP_IDX = 'h0020;
  localparam int A_CAP_LEN = 'h0030;
  localparam int A_CAP_DELAY = 'h0031;
  localparam int A_CAP_OFFSET = 'h0032;
  localparam int A_OBS_GAIN = 'h0033;
  localparam int A_RLS_SCALE = 'h0034;
  localparam int A_RLS_DELTA = 'h0035;
  localparam int A_MU_SHIFT = 'h0036;
  localparam int A_TABLE = 'h1000;
  localparam int A_COEF = 'h2000;
  localparam int TABLE_WORDS = 64 * TABLES;
  localparam int COEF_WORDS = 2 * NCOEF;

  // parser states
  localparam int P_IDLE = 0;
  localparam int P_PACKET = 1;
  localparam int P_BURST = 2;
  localparam int P_CLOSED = 3;

  // capture states
  localparam int CAP_IDLE = 0;
  localparam int CAP_ARMED = 1;
  localparam int CAP_WINDOW = 2;

  typedef struct packed {
    logic valid;
    logic [15:0] main_i;
    logic [15:0] main_q;
    logic [15:0] peak_i;
    logic [15:0] peak_q;
  } branch_word_t;

  function automatic string op_name(int op);
    case (op)
      OP_WRITE: return "WRITE";
      OP_READ: return "READ";
      OP_TX_ON: return "TX_ON";
      OP_CAPTURE: return "CAPTURE";
      OP_ADAPT: return "ADAPT";
      OP_SOLVE: return "SOLVE";
      OP_FILL: return "FILL";
      OP_CLEAR: return "CLEAR";
      default: return $sformatf("opcode %0d", op);
    endcase
  endfunction

  function automatic string result_name(int result);
    case (result)
      RES_DONE: return "DONE";
      RES_REFUSED: return "REFUSED";
      RES_BAD: return "BAD";
      default: return "BUSY";
    endcase
  endfunction

  class status_packet;
    int source;
    int request;
    int earliest;
    int due;
    int due_from;
    int shown;
    int read_addr;
    int read_count;
    bit table_read;
    string what;
    logic [15:0] words[$];
    logic [15:0] masks[$];
    status_packet ahead_of;

    // A READ word may show any value listed for its address, and the low half must come from the
    // same value as the high half. The values stand in one flat list, tagged with their address.
    int choice_address[$];
    logic [31:0] choice_value[$];

    function new(int source, int op, int result, int request, int earliest);
      this.source = source;
      this.request = request;
      this.earliest = earliest;
      due = -1;
      due_from = 0;
      shown = -1;
      read_count = 0;
      table_read = 0;
      ahead_of = null;
      what = $sformatf("%s %s", op_name(op), result_name(result));
      words.push_back({4'(op), 4'(result), 8'd0});
      masks.push_back(16'hffff);
    endfunction

    function void add(logic [31:0] value, logic [31:0] mask);
      choice_address.push_back((words.size() - 1) / 2);
      choice_value.push_back(value & mask);
      words.push_back(value[31:16] & mask[31:16]);
      masks.push_back(mask[31:16]);
      words.push_back(value[15:0] & mask[15:0]);
      masks.push_back(mask[15:0]);
      words[0][7:0] = 8'(words.size() - 1);
    endfunction

    function void may_see(int k, logic [31:0] value);
      choice_address.push_back(k);
      choice_value.push_back(value & {masks[1 + 2 * k], masks[2 + 2 * k]});
    endfunction

    function bit agrees(int k, logic [15:0] word);
      int kept_address[$];
      logic [31:0] kept_value[$];
      logic [15:0] part;
      bit found;
      if (k == 0)
        return word === words[0];
      found = 0;
      foreach (choice_value[m]) begin
        part = (k % 2 == 1) ? choice_value[m][31:16] : choice_value[m][15:0];
        if (choice_address[m] != (k - 1) / 2 || (word & masks[k]) === part) begin
          kept_address.push_back(choice_address[m]);
          kept_value.push_back(choice_value[m]);
          found |= choice_address[m] == (k - 1) / 2;
        end
      end
      choice_address = kept_address;
      choice_value = kept_value;
      return found;
    endfunction
  endclass

  // The scoreboard takes every word that the bench drives, as the block's parser, burst counter,
  // status FIFO and command flags would, and keeps the model's registers, tables and coefficients
  // in step. It predicts the branch outputs and tx_en cycle by cycle and the status packets word by
  // word. A stimulus whose outcome would hang on a time that the interface leaves open is reported
  // as a fault of the test.
  class dpd_scoreboard;
    dpd_model model;

    int cycle;
    int errors;
    int reports_left;
    bit verbose;
    bit probing;
    bit probe_unsure;

    // reset and framing
    bit rst_low[8];
    int quiet_through;
    int judge_from;
    bit prev_valid;
    int idle_run;
    bit framed;
    int ignored_words;

    // forward path
    branch_word_t expect_out[int];
    branch_word_t out_history[64];
    bit [1:0] expect_clip[int];
    int clipped_samples[2];
    int tx_from;
    int tx_to;
    int bursts_accepted;

    // parser
    int pstate;
    int pk_op;
    int pk_len;
    int pk_addr;
    int pk_count;
    int pk_header;
    bit pk_refused;
    bit pk_dropped;
    int badpkt_from;
    int burst_left;
    int burst_n;
    int closed_left;
    bit burst_accepted;

    // status
    status_packet queue[SOURCES][$];
    status_packet last_reply[SOURCES];
    status_packet receiving;
    int receive_left;
    int receive_index;
    int reserved;
    int transferred;
    bit prev_sts_valid;
    bit prev_sts_ready;
    bit prev_transfer;
    int last_ready_low;
    int last_transfer;
    logic [15:0] prev_sts_data;
    int status_words;
    logic [31:0] read_first[int];

    // flags
    bit tables_valid;
    bit rz_valid;
    bit c_valid;
    bit cap_valid;
    logic [STICKY_BITS-1:0] sticky;
    logic [STICKY_BITS-1:0] sticky_unknown;

    // adapter
    bit adp_busy;
    int adp_cmd;
    int adp_accept;
    int adp_least;
    int adp_done;
    bit adp_range;
    bit range_cleared;
    int adapt_rows;

    // capture
    int cap_state;
    int cap_len;
    int cap_delay;
    int cap_offset;
    int cap_x0;
    int cap_y_close;
    int cap_closed_at;
    bit cap_from_start;
    logic [31:0] fwd_history[HISTORY];
    logic [31:0] obs_history[HISTORY];
    logic signed [15:0] cap_xi[];
    logic signed [15:0] cap_xq[];
    logic signed [15:0] cap_yi[];
    logic signed [15:0] cap_yq[];

    // what the SRAMs are known to hold
    bit table_known[TABLE_WORDS];
    bit coef_known[COEF_WORDS];
    int table_written[TABLE_WORDS];
    int coef_written[COEF_WORDS];

    function new();
      model = new();
      cycle = 0;
      errors = 0;
      reports_left = 40;
      verbose = $test$plusargs("verbose");
      probing = 0;
      probe_unsure = 0;
      foreach (rst_low[k])
        rst_low[k] = 1;
      quiet_through = 0;
      judge_from = 6;
      prev_valid = 0;
      idle_run = 0;
      ignored_words = 0;
      tx_from = 1;
      tx_to = 0;
      bursts_accepted = 0;
      receiving = null;
      receive_index = 0;
      receive_left = 0;
      prev_sts_valid = 0;
      prev_sts_ready = 0;
      prev_transfer = 0;
      last_ready_low = 0;
      last_transfer = 0;
      prev_sts_data = '0;
      status_words = 0;
      foreach (out_history[k])
        out_history[k] = '0;
      clipped_samples = '{0, 0};
      foreach (fwd_history[k]) begin
        fwd_history[k] = '0;
        obs_history[k] = '0;
      end
      foreach (table_known[k]) begin
        table_known[k] = 0;
        table_written[k] = -1000;
      end
      foreach (coef_known[k]) begin
        coef_known[k] = 0;
        coef_written[k] = -1000;
      end
      adp_done = -1;
      adapt_rows = 0;
      clear_state();
    endfunction

    // everything that reset clears
    function void clear_state();
      pstate = P_IDLE;
      framed = 0;
      pk_op = 0;
      pk_len = 0;
      pk_addr = 0;
      pk_count = 0;
      pk_header = 0;
      pk_refused = 0;
      pk_dropped = 0;
      badpkt_from = -1000;
      burst_left = 0;
      burst_n = 0;
      closed_left = 0;
      burst_accepted = 0;
      for (int s = 0; s < SOURCES; s++)
        queue[s].delete();
      receiving = null;
      receive_left = 0;
      reserved = 0;
      transferred = 0;
      tables_valid = 0;
      rz_valid = 0;
      c_valid = 0;
      cap_valid = 0;
      sticky = '0;
      sticky_unknown = '0;
      adp_busy = 0;
      adp_cmd = 0;
      adp_accept = 0;
      adp_least = 0;
      adp_range = 0;
      range_cleared = 0;
      cap_state = CAP_IDLE;
      cap_len = 0;
      cap_delay = 0;
      cap_offset = 0;
      cap_x0 = 0;
      cap_y_close = 0;
      cap_closed_at = -1000;
      cap_from_start = 0;
    endfunction

    // reporting
    function void fail(string text);
      errors++;
      if (reports_left > 0) begin
        $display("ERROR cycle %0d: %s", cycle, text);
        reports_left--;
      end
    endfunction

    function void note(string text);
      if (verbose)
        $display("cycle %0d: %s", cycle, text);
    endfunction

    function void unsure(string what, int h);
      if (probing)
        probe_unsure = 1;
      else
        fail($sformatf("bench stimulus: %s at cycle %0d hangs on a time the interface leaves open",
                       what, h));
    endfunction

    // flags as the block may see them in a decision taken in cycles h to h + FEW
    function bit adapter_busy(int h, string what);
      if (!adp_busy)
        return 0;
      if (h + FEW > adp_least)
        unsure(what, h);
      return 1;
    endfunction

    function bit fill_running(int h, string what);
      if (!adp_busy || adp_cmd != OP_FILL)
        return 0;
      return adapter_busy(h, what);
    endfunction

    function bit capture_armed(int h, string what);
      if (cap_state == CAP_IDLE) begin
        if (h <= cap_closed_at + FEW)
          unsure(what, h);
        return 0;
      end
      if (cap_state == CAP_WINDOW && h + FEW >= cap_y_close)
        unsure(what, h);
      return 1;
    endfunction

    function bit capture_valid(int h, string what);
      void'(capture_armed(h, what));
      return cap_valid;
    endfunction

    function bit adapter_running(int op, int h, string what);
      if (!adp_busy || adp_cmd != op)
        return 0;
      return adapter_busy(h, what);
    endfunction

    // bench-side queries, without reports
    function bit adapter_settled(int h);
      probing = 1;
      probe_unsure = 0;
      void'(adapter_busy(h, ""));
      probing = 0;
      return !probe_unsure;
    endfunction

    function bit capture_settled(int h);
      probing = 1;
      probe_unsure = 0;
      void'(capture_armed(h, ""));
      probing = 0;
      return !probe_unsure;
    endfunction

    function int room();
      return DEPTH - (reserved - transferred);
    endfunction

    function bit quiet();
      bit waiting;
      waiting = (receive_left > 0) || (pstate != P_IDLE);
      for (int s = 0; s < SOURCES; s++)
        waiting |= (queue[s].size() != 0);
      return !waiting;
    endfunction

    function string waiting_for();
      string text;
      text = "";
      for (int s = 0; s < SOURCES; s++)
        if (queue[s].size() != 0)
          text = {text, " ", queue[s][0].what, $sformatf(" (request in cycle %0d)", queue[s][0].request)};
      if (receive_left > 0)
        text = {text, " rest of ", receiving.what};
      if (pstate == P_PACKET)
        text = {text, $sformatf(" data word %0d of %0d of the %s packet from cycle %0d", pk_count, pk_len,
                                op_name(pk_op), pk_header)};
      return text;
    endfunction

    // status FIFO reservation
    function bit reserve(int c, int need);
      if (need > room()) begin
        note($sformatf("%s packet dropped", op_name(pk_op)));
        sticky[STICKY_DROPPED] = 1;
        return 0;
      end
      reserved += need;
      return 1;
    endfunction

    // The tests keep the newest reply of a source to check its time once it has left.
    function void push(status_packet packet);
      queue[packet.source].push_back(packet);
      last_reply[packet.source] = packet;
    endfunction

    function void reply(int c, int op, int result);
      status_packet packet;
      packet = new(SRC_PARSER, op, result, c, c + 1);
      push(packet);
    endfunction

    // BADPKT is set when the reply is written, a few cycles after the packet.
    function void answer_bad(int c, int op);
      if (pk_dropped)
        return;
      if (!sticky[STICKY_BADPKT])
        badpkt_from = c;
      sticky[STICKY_BADPKT] = 1;
      sticky_unknown[STICKY_BADPKT] = 0;
      reply(c, op, RES_BAD);
    endfunction

    // register views that the bench owns
    function void state_word(int h, output logic [31:0] value, output logic [31:0] mask);
      bit ending;
      value = '0;
      mask = 32'h7f;
      value[0] = tables_valid;
      value[1] = rz_valid;
      value[2] = c_valid;
      // A running command may drop the flags that it rewrites, and raises them only on completion.
      if (adp_busy) begin
        value[5] = 1;
        ending = h + FEW > adp_least;
        if (ending)
          mask[5] = 0;
        if (adp_cmd == OP_FILL && (tables_valid || ending))
          mask[0] = 0;
        if ((adp_cmd == OP_CLEAR || adp_cmd == OP_SOLVE) && (rz_valid || ending))
          mask[1] = 0;
        if ((adp_cmd == OP_CLEAR || adp_cmd == OP_SOLVE) && (c_valid || ending))
          mask[2] = 0;
      end
      case (cap_state)
        CAP_IDLE: begin
          value[3] = cap_valid;
          if (h <= cap_closed_at + FEW)
            mask[4:3] = '0;
        end
        CAP_ARMED: value[4] = 1;
        default: begin
          value[4] = 1;
          if (h + FEW >= cap_y_close)
            mask[4:3] = '0;
        end
      endcase
    endfunction

    // The READ sees STICKY as it stands in cycle h + 1, with the clip of the output shown then.
    function void sticky_word(int h, output logic [31:0] value, output logic [31:0] mask);
      value = {25'd0, sticky};
      mask = {25'd0, ~sticky_unknown};
      if (expect_clip.exists(h + 1))
        value[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN] |= expect_clip[h + 1];
      if (value[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN] != model.clipped)
        fail($sformatf("clip bits %b at a READ, the model's %b", value[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN], model.clipped));
      if (h <= badpkt_from + FEW)
        mask[STICKY_BADPKT] = 0;
      if (adp_busy && adp_cmd == OP_SOLVE)
        mask[STICKY_RANGE] = 0;
    endfunction

    // packet handling
    function void header(int c, logic [15:0] wi, logic [15:0] wq);
      pk_op = int'(wi[15:12]);
      pk_len = int'(wi[11:0]);
      pk_addr = int'(wq);
      pk_count = 0;
      pk_header = c;
      pk_refused = 0;
      pk_dropped = 0;
      if (pk_op == OP_READ && pk_len >= 1 && pk_len <= 7) begin
        read(c, pk_addr, pk_len);
        return;
      end
      if (pk_op != OP_WRITE)
        pk_dropped = !reserve(c, 1);
      case (pk_op)
        OP_WRITE: begin
          if (pk_len != 0)
            pstate = P_PACKET;
        end
        OP_READ:
          answer_bad(c, pk_op);
        OP_CAPTURE, OP_ADAPT, OP_SOLVE, OP_FILL, OP_CLEAR: begin
          if (pk_len == 0)
            command(c, pk_op);
          else
            pstate = P_PACKET;
        end
        default: begin
          if (pk_len == 0)
            answer_bad(c, pk_op);
          else
            pstate = P_PACKET;
        end
      endcase
    endfunction

    function void data_word(int c, logic [15:0] wi, logic [15:0] wq);
      if (pk_op == OP_WRITE)
        write(c, (pk_addr + pk_count) & 'hffff, {wi, wq});
      pk_count++;
      if (pk_op == OP_TX_ON && pk_len == 1) begin
        tx_on(c, {wi, wq});
        return;
      end
      if (pk_count < pk_len)
        return;
      pstate = P_IDLE;
      if (pk_op != OP_WRITE)
        answer_bad(c, pk_op);
    endfunction

    function void write(int c, int addr, logic [31:0] data);
      int index;
      string what;
      bit refused;
      what = $sformatf("WRITE of %04h", addr);
      refused = 0;
      if (addr == A_STATE)
        return;
      if (addr == A_STICKY) begin
        sticky &= ~data[STICKY_BITS-1:0];
        sticky_unknown &= ~data[STICKY_BITS-1:0];
        model.reg_write(16'(addr), data);
        if (data[STICKY_BADPKT] && c <= badpkt_from + FEW)
          sticky_unknown[STICKY_BADPKT] = 1;
        if (data[STICKY_RANGE] && adp_busy && adp_cmd == OP_SOLVE && c + FEW > adp_least)
          range_cleared = 1;
        return;
      end
      if (addr >= A_TABLE && addr < A_TABLE + TABLE_WORDS)
        refused = fill_running(c, what);
      else if (addr >= A_COEF && addr < A_COEF + COEF_WORDS)
        refused = adapter_busy(c, what);
      else if ((addr >= A_BP_GS && addr < A_BP_IDX + 16) || (addr >= A_OBS_GAIN && addr <= A_MU_SHIFT))
        refused = adapter_busy(c, what);
      else if (addr >= A_CAP_LEN && addr <= A_CAP_OFFSET)
        refused = capture_armed(c, what);
      if (refused) begin
        note($sformatf("%s refused", what));
        sticky[STICKY_WREFUSED] = 1;
        pk_refused = 1;
        return;
      end
      note($sformatf("%s with %h", what, data));
      model.reg_write(16'(addr), data);
      may_be_read(c, addr);
      if (addr >= A_TABLE && addr < A_TABLE + TABLE_WORDS) begin
        index = addr - A_TABLE;
        table_known[index] = 1;
        table_written[index] = c;
      end
      if (addr >= A_COEF && addr < A_COEF + COEF_WORDS) begin
        index = addr - A_COEF;
        coef_known[index] = 1;
        coef_written[index] = c;
        if (pk_addr == A_COEF && pk_len >= COEF_WORDS && pk_count == COEF_WORDS - 1 && !pk_refused)
          c_valid = 1;
      end
    endfunction

    // A READ of n addresses may see a WRITE data word that is on the pins before its reply header
    // is shown, unless n + 2 idle cycles came between them.
    function void may_be_read(int c, int addr);
      logic [31:0] value;
      status_packet packet;
      int k;
      if (addr == A_STATE || addr == A_STICKY)
        return;
      value = model.reg_read(16'(addr));
      for (int p = 0; p < queue[SRC_PARSER].size(); p++) begin
        packet = queue[SRC_PARSER][p];
        k = (addr - packet.read_addr) & 'hffff;
        if (k < packet.read_count && packet.shown < 0 && c <= packet.request + packet.read_count + 3)
          packet.may_see(k, value);
      end
    endfunction

    function void read(int c, int addr, int count);
      status_packet packet;
      logic [31:0] value[7];
      logic [31:0] mask[7];
      bit busy;
      bit table_read;
      int a;
      string what;
      what = $sformatf("READ of %04h", addr);
      if (!reserve(c, 1 + 2 * count))
        return;
      busy = 0;
      table_read = 0;
      for (int k = 0; k < count; k++) begin
        a = (addr + k) & 'hffff;
        mask[k] = '1;
        if (a == A_STATE)
          state_word(c, value[k], mask[k]);
        else if (a == A_STICKY)
          sticky_word(c, value[k], mask[k]);
        else if (a >= A_TABLE && a < A_TABLE + TABLE_WORDS && fill_running(c, what)) begin
          busy = 1;
          value[k] = '0;
        end else if (a >= A_COEF && a < A_COEF + COEF_WORDS && adapter_busy(c, what)) begin
          busy = 1;
          value[k] = '0;
        end else begin
          value[k] = model.reg_read(16'(a));
          if (a >= A_TABLE && a < A_TABLE + TABLE_WORDS)
            table_read = 1;
          if (a >= A_TABLE && a < A_TABLE + TABLE_WORDS && !table_known[a - A_TABLE])
            mask[k] = '0;
          if (a >= A_COEF && a < A_COEF + COEF_WORDS && !coef_known[a - A_COEF])
            mask[k] = '0;
        end
      end
      note($sformatf("%s of %0d%s", what, count, busy ? ", BUSY" : ""));
      packet = new(SRC_PARSER, OP_READ, busy ? RES_BUSY : RES_DONE, c, c + 1);
      packet.what = $sformatf("READ of %0d at %04h", count, addr);
      packet.read_addr = addr;
      packet.read_count = count;
      packet.table_read = table_read;
      for (int k = 0; k < count; k++) begin
        packet.add(value[k], mask[k]);
      end
      push(packet);
    endfunction

    function void command(int c, int op);
      status_packet packet;
      bit refused;
      bit bad;
      string what;
      what = op_name(op);
      if (pk_dropped)
        return;
      bad = 0;
      refused = 0;
      case (op)
        OP_CAPTURE: begin
          refused = capture_armed(c, what) || adapter_running(OP_ADAPT, c, what);
          cap_len = int'(model.reg_read(16'(A_CAP_LEN)));
          bad = !refused && (cap_len[0] || cap_len < 2 || cap_len > 256);
        end
        OP_ADAPT:
          refused = adapter_busy(c, what) || !rz_valid || !capture_valid(c, what) || capture_armed(c, what);
        OP_SOLVE:
          refused = adapter_busy(c, what) || !rz_valid || !c_valid;
        OP_FILL:
          refused = adapter_busy(c, what) || !c_valid;
        default:
          refused = adapter_busy(c, what);
      endcase
      note($sformatf("%s %s", what, bad ? "BAD" : refused ? "refused" : "accepted"));
      if (bad) begin
        answer_bad(c, op);
        return;
      end
      if (refused) begin
        reply(c, op, RES_REFUSED);
        return;
      end
      if (op == OP_CAPTURE) begin
        cap_valid = 0;
        cap_state = CAP_ARMED;
        cap_delay = int'(model.reg_read(16'(A_CAP_DELAY)));
        cap_offset = int'(model.reg_read(16'(A_CAP_OFFSET)));
        return;
      end
      adp_busy = 1;
      adp_cmd = op;
      adp_accept = c;
      adp_least = c + MIN_BUSY;
      range_cleared = 0;
      case (op)
        OP_ADAPT: begin
          model.adapt(cap_xi, cap_xq, cap_yi, cap_yq, cap_from_start);
          adapt_rows = cap_from_start ? cap_xi.size() : cap_xi.size() - 2;
          adp_least += adapt_rows * MIN_ROW_CYCLES;
        end
        OP_SOLVE:
          adp_range = model.solve_update();
        OP_FILL:
          model.fill();
        default:
          model.clear();
      endcase
      packet = new(SRC_ADAPTER, op, RES_DONE, c, c + 1);
      push(packet);
    endfunction

    function void tx_on(int c, logic [31:0] data);
      status_packet packet;
      int length;
      bit refused;
      length = int'(data[23:0]);
      pstate = P_IDLE;
      if (length == 0) begin
        answer_bad(c, OP_TX_ON);
        return;
      end
      pstate = P_BURST;
      burst_left = length;
      burst_n = 0;
      burst_accepted = 0;
      if (pk_dropped)
        return;
      refused = fill_running(c, "TX_ON") || !tables_valid;
      note($sformatf("TX_ON of %0d %s", length, refused ? "refused" : "accepted"));
      packet = new(SRC_BURST, OP_TX_ON, refused ? RES_REFUSED : RES_DONE, c, c + length + 19);
      packet.due = c + length + 19;
      packet.due_from = c + length + 19;
      push(packet);
      if (refused)
        return;
      burst_accepted = 1;
      hold_reads(c, length, packet);
      bursts_accepted++;
      model.burst_start();
      tx_from = c + 2;
      tx_to = c + length + LATENCY;
    endfunction

    // Table entries that a READ had not reached when a TX_ON was accepted are read after the
    // burst, and that reply comes before the TX_ON reply.
    function void hold_reads(int c, int length, status_packet tx_reply);
      int a;
      for (int p = 0; p < queue[SRC_PARSER].size(); p++)
        if (queue[SRC_PARSER][p].table_read) begin
          queue[SRC_PARSER][p].ahead_of = tx_reply;
          for (int k = 0; k < queue[SRC_PARSER][p].read_count; k++) begin
            a = (queue[SRC_PARSER][p].read_addr + k) & 'hffff;
            if (a >= A_TABLE && a < A_TABLE + TABLE_WORDS && queue[SRC_PARSER][p].request + k > c &&
                queue[SRC_PARSER][p].earliest <= c + length)
              queue[SRC_PARSER][p].earliest = c + length + 1;
          end
        end
    endfunction

    function void burst_word(int c, bit valid, logic [15:0] wi, logic [15:0] wq);
      branch_word_t out;
      bit out_valid;
      logic signed [15:0] main_i;
      logic signed [15:0] main_q;
      logic signed [15:0] peak_i;
      logic signed [15:0] peak_q;
      if (burst_accepted) begin
        model.fwd_step(valid, valid ? wi : 16'd0, valid ? wq : 16'd0, out_valid, main_i, main_q, peak_i, peak_q);
        if (valid) begin
          out = {1'b1, main_i, main_q, peak_i, peak_q};
          fwd_history[c % HISTORY] = {wq, wi};
        end else
          out = '0;
        expect_out[c + LATENCY] = out;
        if (model.clip[0] || model.clip[1])
          expect_clip[c + LATENCY] = {model.clip[1], model.clip[0]};
        if (cap_state == CAP_ARMED && burst_n == cap_offset) begin
          cap_state = CAP_WINDOW;
          cap_x0 = c;
          cap_y_close = c + cap_delay + cap_len - 1;
          cap_from_start = (cap_offset == 0);
        end
      end
      burst_n++;
      burst_left--;
      if (burst_left == 0) begin
        pstate = P_CLOSED;
        closed_left = DRAIN;
      end
    endfunction

    function void capture_close(int c);
      status_packet packet;
      logic [31:0] x;
      logic [31:0] y;
      cap_xi = new[cap_len];
      cap_xq = new[cap_len];
      cap_yi = new[cap_len];
      cap_yq = new[cap_len];
      for (int i = 0; i < cap_len; i++) begin
        x = fwd_history[(cap_x0 + i) % HISTORY];
        y = obs_history[(cap_x0 + cap_delay + i) % HISTORY];
        cap_xi[i] = x[15:0];
        cap_xq[i] = x[31:16];
        cap_yi[i] = y[15:0];
        cap_yq[i] = y[31:16];
      end
      cap_state = CAP_IDLE;
      cap_valid = 1;
      cap_closed_at = c;
      packet = new(SRC_CAPTURE, OP_CAPTURE, RES_DONE, c, c + 1);
      packet.due = c + 9;
      packet.due_from = c;
      push(packet);
    endfunction

    function void apply_reset(int c);
      int later[$];
      if (quiet_through < c)
        note("reset acts");
      foreach (expect_out[k])
        if (k > c)
          later.push_back(k);
      foreach (later[k])
        expect_out.delete(later[k]);
      later.delete();
      foreach (expect_clip[k])
        if (k > c)
          later.push_back(k);
      foreach (later[k])
        expect_clip.delete(later[k]);
      if (tx_to > c)
        tx_to = c;
      if (adp_busy && (adp_cmd == OP_CLEAR || adp_cmd == OP_SOLVE))
        foreach (coef_known[k])
          coef_known[k] = 0;
      if (adp_busy && adp_cmd == OP_FILL)
        foreach (table_known[k])
          table_known[k] = 0;
      foreach (table_known[k])
        if (table_written[k] > c - FEW)
          table_known[k] = 0;
      foreach (coef_known[k])
        if (coef_written[k] > c - FEW)
          coef_known[k] = 0;
      clear_state();
      model.reset();
      if (quiet_through < c)
      quiet_through = c + 1;
    endfunction

    // one cycle of inputs, taken after that cycle's outputs have been checked
    function void take_inputs(bit rst_n, bit valid, logic [15:0] wi, logic [15:0] wq,
                              bit obs_valid, logic [15:0] obs_i, logic [15:0] obs_q);
      int c;
      c = cycle;
      rst_low[c % 8] = !rst_n;
      obs_history[c % HISTORY] = obs_valid ? {obs_q, obs_i} : 32'd0;
      fwd_history[c % HISTORY] = '0;

      if (rst_low[(c + 3) % 8]) begin
        apply_reset(c);
        count_idle(valid);
        cycle++;
        return;
      end

      // Reset may have cut a burst whose source goes on, so after it the parser waits for a run
      // longer than any gap, and reset cycles count towards that run.
      if (idle_run > GAP_LIMIT)
        framed = 1;

      case (pstate)
        P_IDLE: begin
          if (valid && !prev_valid && framed)
            header(c, wi, wq);
          else if (valid && !framed) begin
            ignored_words++;
            note("word ignored before the first idle run after reset");
          end
        end
        P_PACKET: begin
          if (valid)
            data_word(c, wi, wq);
        end
        P_BURST:
          burst_word(c, valid, wi, wq);
        default: begin
          if (valid) begin
            sticky[STICKY_DISCARD] = 1;
          end
          closed_left--;
          if (closed_left == 0)
            pstate = P_IDLE;
        end
      endcase
      count_idle(valid);

      if (cap_state == CAP_WINDOW && c == cap_y_close)
        capture_close(c);
      cycle++;
    endfunction

    function void count_idle(bit valid);
      prev_valid = valid;
      idle_run = valid ? 0 : idle_run + 1;
    endfunction

    // checks of one cycle's outputs
    function void check_branch(bit main_valid, logic [15:0] main_i, logic [15:0] main_q,
                               bit peak_valid, logic [15:0] peak_i, logic [15:0] peak_q, bit tx_en);
      branch_word_t want;
      branch_word_t seen;
      bit tx_want;
      want = '0;
      if (expect_out.exists(cycle)) begin
        want = expect_out[cycle];
        expect_out.delete(cycle);
      end
      out_history[cycle % 64] = want;

      // A clipped sample sets its branch's bit in the cycle it is shown.
      if (expect_clip.exists(cycle)) begin
        for (int b = 0; b < 2; b++)
          if (expect_clip[cycle][b]) begin
            sticky[STICKY_CLIP_MAIN + b] = 1;
            clipped_samples[b]++;
          end
        expect_clip.delete(cycle);
      end

      if (cycle < judge_from)
        return;
      if ($isunknown({main_valid, main_i, main_q, peak_valid, peak_i, peak_q, tx_en})) begin
        fail($sformatf("unknown branch output or tx_en: main %b %h %h, peak %b %h %h, tx_en %b",
                       main_valid, main_i, main_q, peak_valid, peak_i, peak_q, tx_en));
        return;
      end
      seen = {main_valid, main_i, main_q, peak_i, peak_q};
      if (peak_valid != main_valid)
        fail($sformatf("main_valid %b but peak_valid %b", main_valid, peak_valid));
      if (seen != want)
        fail($sformatf("branch outputs: expected valid %b main %h %h peak %h %h, seen valid %b main %h %h peak %h %h",
                       want.valid, want.main_i, want.main_q, want.peak_i, want.peak_q,
                       seen.valid, seen.main_i, seen.main_q, seen.peak_i, seen.peak_q));
      tx_want = (cycle >= tx_from) && (cycle <= tx_to);
      if (tx_en != tx_want)
        fail($sformatf("tx_en expected %b, seen %b", tx_want, tx_en));
    endfunction

    function void check_status(bit valid, logic [15:0] data, bit ready);
      bit held;
      bit follow;
      held = prev_sts_valid && !prev_sts_ready && (cycle > quiet_through);
      follow = prev_transfer && receive_left > 0 && (cycle > quiet_through);
      prev_sts_valid = valid;
      prev_sts_ready = ready;
      prev_transfer = valid && ready;
      if (cycle < judge_from) begin
        prev_sts_valid = 0;
        return;
      end
      if ($isunknown(valid)) begin
        fail($sformatf("unknown sts_valid in cycle %0d", cycle));
        prev_sts_valid = 0;
        return;
      end
      if (cycle <= quiet_through && valid)
        fail("sts_valid high while the block is in reset");
      if (held && !valid)
        fail($sformatf("status word %h withdrawn before it was taken", prev_sts_data));
      if (follow && !valid)
        fail($sformatf("%s: no word in the cycle after word %0d was taken", receiving.what, receive_index - 1));
      if (held && valid && data !== prev_sts_data)
        fail($sformatf("status word changed from %h to %h while not taken", prev_sts_data, data));
      prev_sts_data = data;
      if (valid && receive_left == 0)
        mark_shown(data);
      if (!ready)
        last_ready_low = cycle;
      if (valid && ready)
        receive(data);
      overdue();
    endfunction

    function void mark_shown(logic [15:0] word);
      for (int s = 0; s < SOURCES; s++)
        if (queue[s].size() != 0 && queue[s][0].shown < 0 && queue[s][0].words[0] === word)
          queue[s][0].shown = cycle;
    endfunction

    // A reply with a stated time must be out by then when the FIFO held nothing else once it was
    // written and the receiver has been ready since.
    function void overdue();
      int waiting;
      waiting = 0;
      for (int s = 0; s < SOURCES; s++)
        waiting += queue[s].size();
      if (waiting != 1 || receive_left > 0)
        return;
      for (int s = 0; s < SOURCES; s++)
        if (queue[s].size() == 1 && queue[s][0].due == cycle && last_ready_low < queue[s][0].due_from &&
            last_transfer < queue[s][0].due_from)
          fail($sformatf("%s not shown by cycle %0d", queue[s][0].what, cycle));
    endfunction

    function void receive(logic [15:0] word);
      int found;
      transferred++;
      last_transfer = cycle;
      status_words++;
      if (receive_left > 0) begin
        if (!receiving.agrees(receive_index, word))
          fail($sformatf("%s word %0d: expected %h (mask %h), seen %h", receiving.what, receive_index,
                         receiving.words[receive_index], receiving.masks[receive_index], word));
        if (receiving.read_count > 0 && receive_index == 1)
          read_first[receiving.request][31:16] = word;
        if (receiving.read_count > 0 && receive_index == 2)
          read_first[receiving.request][15:0] = word;
        receive_index++;
        receive_left--;
        if (receive_left == 0)
          receiving = null;
        return;
      end

      if ($isunknown(word)) begin
        fail($sformatf("unknown status header %h", word));
        return;
      end
      found = -1;
      for (int s = 0; s < SOURCES; s++)
        if (found < 0 && queue[s].size() != 0 && queue[s][0].words[0] == word)
          found = s;
      if (found < 0) begin
        fail($sformatf("unexpected status header %h (%s %s, %0d words); waiting for:%s", word,
                       op_name(int'(word[15:12])), result_name(int'(word[11:8])), word[7:0], waiting_for()));
        return;
      end
      receiving = queue[found].pop_front();
      receive_index = 1;
      receive_left = receiving.words.size() - 1;
      if (receiving.shown < 0)
        receiving.shown = cycle;
      if (receiving.shown < receiving.earliest)
        fail($sformatf("%s shown in cycle %0d, before cycle %0d", receiving.what, receiving.shown, receiving.earliest));
      for (int p = 0; p < queue[SRC_PARSER].size(); p++)
        if (queue[SRC_PARSER][p].ahead_of == receiving)
          fail($sformatf("%s shown before %s (request in cycle %0d)", receiving.what, queue[SRC_PARSER][p].what,
                         queue[SRC_PARSER][p].request));
      if (found == SRC_ADAPTER)
        adapter_finished();
      if (receive_left == 0)
        receiving = null;
    endfunction

    function void adapter_finished();
      note($sformatf("%s finished", op_name(adp_cmd)));
      adp_busy = 0;
      adp_done = cycle;
      case (adp_cmd)
        OP_CLEAR: begin
          rz_valid = 1;
          c_valid = 1;
          foreach (coef_known[k])
            coef_known[k] = 1;
        end
        OP_FILL: begin
          tables_valid = 1;
          foreach (table_known[k])
            table_known[k] = 1;
        end
        OP_SOLVE: begin
          // A RANGE clear late in the SOLVE may come before or after the event.
          if (adp_range) begin
            sticky[STICKY_RANGE] = 1;
            sticky_unknown[STICKY_RANGE] = range_cleared;
          end
        end
        default: ;
      endcase
    endfunction

    function branch_word_t output_at(int c);
      if (c < 0)
        return '0;
      return out_history[c % 64];
    endfunction

  endclass

endpackage
