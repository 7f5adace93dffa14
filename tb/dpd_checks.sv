// Root clock gates and SRAM enables against the idle state and the operations that need them
module dpd_checks (
  input logic clk
);

  import dpd_model_pkg::*;
  import dpd_tb_pkg::*;

  // The SRAM models count their accesses by word width, and each use has a width of its own.
  localparam int TABLE_WIDTH = 28;
  localparam int CAPTURE_WIDTH = 64;
  localparam int ADAPTER_WIDTH = 128;

  // adapter SRAM words of R and z, ahead of the COEF_WORDS coefficient parts
  localparam int RZ_WORDS = NCOEF * (NCOEF + 3) / 2;

  dpd_scoreboard board;

  // what the scoreboard knew at the edge that ends cycle edge_cycle
  bit known = 0;
  int edge_cycle;
  bit reset_near;
  bit idle;
  bit capture_open;
  bit adapt_running;
  int last_busy = -1000;

  // running totals of the models, as last read
  int unsigned table_clocked = 0;
  int unsigned table_writes = 0;
  int unsigned capture_clocked = 0;
  int unsigned capture_reads = 0;
  int unsigned capture_writes = 0;
  int unsigned adapter_clocked = 0;
  int unsigned adapter_reads = 0;
  int unsigned adapter_writes = 0;

  // the adapter command in progress
  bit command_open = 0;
  bit command_sure;
  int command_op;
  int command_accept = -1;
  int command_done = -1;
  int command_rows;
  int command_pairs;
  int command_adapter_reads;
  int command_adapter_writes;
  int command_capture_reads;
  int command_table_writes;

  // the capture in progress
  bit capture_counting = 0;
  bit capture_closed = 0;
  int capture_length;
  int capture_judge_at;
  int capture_words;

  // A table or coefficient packet access that is still in flight when a command is accepted
  // reaches the SRAMs inside the command's window, so that command's counts are not judged.
  function automatic bit access_near(int c);
    int first;
    int last;
    foreach (board.table_written[k])
      if (board.table_written[k] >= c - FEW)
        return 1;
    foreach (board.coef_written[k])
      if (board.coef_written[k] >= c - FEW)
        return 1;
    for (int p = 0; p < board.queue[SRC_PARSER].size(); p++) begin
      first = board.queue[SRC_PARSER][p].read_addr;
      last = first + board.queue[SRC_PARSER][p].read_count - 1;
      if (board.queue[SRC_PARSER][p].read_count > 0 && last >= A_TABLE && first < A_COEF + COEF_WORDS)
        return 1;
    end
    return 0;
  endfunction

  function automatic string command_name(int op);
    case (op)
      OP_CLEAR: return "CLEAR";
      OP_ADAPT: return "ADAPT";
      OP_SOLVE: return "SOLVE";
      default: return "FILL";
    endcase
  endfunction

  function automatic void expect_count(string what, int seen, int wanted);
    if (seen != wanted)
      board.fail($sformatf("%s: %0d, expected %0d", what, seen, wanted));
  endfunction

  function automatic void command_finished();
    string name;
    name = $sformatf("%s accepted in cycle %0d", command_name(command_op), command_accept);
    command_open = 0;
    if (!command_sure)
      return;
    case (command_op)
      OP_CLEAR: begin
        expect_count({name, ", adapter SRAM reads"}, command_adapter_reads, 0);
        expect_count({name, ", adapter SRAM writes"}, command_adapter_writes, RZ_WORDS + COEF_WORDS);
      end
      OP_ADAPT: begin
        expect_count({name, ", adapter SRAM reads"}, command_adapter_reads, command_rows * RZ_WORDS);
        expect_count({name, ", adapter SRAM writes"}, command_adapter_writes, command_rows * RZ_WORDS);
        expect_count({name, ", capture SRAM reads"}, command_capture_reads, 2 * command_pairs);
      end
      OP_SOLVE: begin
        expect_count({name, ", adapter SRAM reads"}, command_adapter_reads, RZ_WORDS + COEF_WORDS);
        expect_count({name, ", adapter SRAM writes"}, command_adapter_writes, RZ_WORDS + COEF_WORDS);
      end
      default: begin
        expect_count({name, ", adapter SRAM reads"}, command_adapter_reads, COEF_WORDS);
        expect_count({name, ", adapter SRAM writes"}, command_adapter_writes, 0);
        expect_count({name, ", term table writes"}, command_table_writes, TABLE_WORDS);
      end
    endcase
    if (command_op != OP_ADAPT)
      expect_count({name, ", capture SRAM reads"}, command_capture_reads, 0);
  endfunction

  // Snapshot at the rising edge. The host drives and takes each cycle at the falling edge, so
  // the scoreboard holds still here and has taken the inputs of the cycle that this edge ends.
  always @(posedge clk) begin
    if (board != null) begin
      edge_cycle = board.cycle - 1;

      // Reset acts five cycles after rst_n, and the gates are forced open while it does.
      reset_near = board.rst_low[(edge_cycle + 2) % 8] || board.rst_low[(edge_cycle + 3) % 8] ||
                   board.rst_low[(edge_cycle + 4) % 8];

      if (!board.quiet() || board.adp_busy || board.cap_state != CAP_IDLE || edge_cycle <= board.tx_to)
        last_busy = edge_cycle;
      idle = edge_cycle > last_busy + FEW;
      capture_open = board.cap_state != CAP_IDLE || edge_cycle <= board.cap_closed_at + FEW;
      adapt_running = board.adp_busy && board.adp_cmd == OP_ADAPT;

      // adapter commands, ended by their reply or by reset
      if (command_open && board.adp_done != command_done)
        command_finished();
      if (command_open && (!board.adp_busy || board.adp_accept != command_accept))
        command_open = 0;
      command_done = board.adp_done;
      if (board.adp_busy && !command_open && board.adp_accept != command_accept) begin
        command_open = 1;
        command_op = board.adp_cmd;
        command_accept = board.adp_accept;
        command_sure = !access_near(board.adp_accept);
        command_rows = board.adapt_rows;
        command_pairs = board.cap_xi.size();
        command_adapter_reads = 0;
        command_adapter_writes = 0;
        command_capture_reads = 0;
        command_table_writes = 0;
      end

      // captures, judged a few cycles after the y window closes
      if (board.cap_state != CAP_IDLE && !capture_counting) begin
        capture_counting = 1;
        capture_closed = 0;
        capture_length = board.cap_len;
        capture_words = 0;
      end
      if (capture_counting && board.cap_state == CAP_IDLE) begin
        if (board.cap_closed_at >= edge_cycle - 1 && !capture_closed) begin
          capture_closed = 1;
          capture_judge_at = board.cap_closed_at + FEW;
        end else if (!capture_closed) begin
          capture_counting = 0;
        end
      end
      if (capture_closed && edge_cycle >= capture_judge_at) begin
        expect_count($sformatf("capture closed in cycle %0d, capture SRAM writes", capture_judge_at - FEW),
                     capture_words, capture_length);
        capture_counting = 0;
        capture_closed = 0;
      end
      if (capture_closed && reset_near) begin
        capture_counting = 0;
        capture_closed = 0;
      end

      known = 1;
    end
  end

  // The models count at rising edges, so the falling edge sees the one that the snapshot describes.
  always @(negedge clk) begin
    int unsigned edges[3];
    int unsigned table_written;
    int unsigned capture_read;
    int unsigned capture_written;
    int unsigned adapter_read;
    int unsigned adapter_written;

    edges[0] = sram_activity_pkg::clocked[TABLE_WIDTH] - table_clocked;
    edges[1] = sram_activity_pkg::clocked[CAPTURE_WIDTH] - capture_clocked;
    edges[2] = sram_activity_pkg::clocked[ADAPTER_WIDTH] - adapter_clocked;
    table_written = sram_activity_pkg::writes[TABLE_WIDTH] - table_writes;
    capture_read = sram_activity_pkg::reads[CAPTURE_WIDTH] - capture_reads;
    capture_written = sram_activity_pkg::writes[CAPTURE_WIDTH] - capture_writes;
    adapter_read = sram_activity_pkg::reads[ADAPTER_WIDTH] - adapter_reads;
    adapter_written = sram_activity_pkg::writes[ADAPTER_WIDTH] - adapter_writes;
    table_clocked += edges[0];
    table_writes += table_written;
    capture_clocked += edges[1];
    capture_reads += capture_read;
    capture_writes += capture_written;
    adapter_clocked += edges[2];
    adapter_reads += adapter_read;
    adapter_writes += adapter_written;

    if (known && !reset_near) begin
      // idle state: transmit off, no capture armed, the adapter idle and no packet in progress
      if (idle && edges[0] != 0)
        board.fail($sformatf("tables clock gate open in the idle state, cycle %0d", edge_cycle));
      if (idle && edges[1] != 0)
        board.fail($sformatf("capture clock gate open in the idle state, cycle %0d", edge_cycle));
      if (idle && edges[2] != 0)
        board.fail($sformatf("adapter clock gate open in the idle state, cycle %0d", edge_cycle));

      // capture SRAM enable
      if (capture_written != 0 && !capture_open)
        board.fail($sformatf("capture SRAM written with no capture armed, cycle %0d", edge_cycle));
      if (capture_read != 0 && !adapt_running)
        board.fail($sformatf("capture SRAM enabled for a read with no ADAPT running, cycle %0d", edge_cycle));

      if (command_open) begin
        command_adapter_reads += adapter_read;
        command_adapter_writes += adapter_written;
        command_capture_reads += capture_read;
        command_table_writes += table_written;
      end
      if (capture_counting)
        capture_words += capture_written;
    end else begin
      command_sure = 0;
    end
  end

endmodule
