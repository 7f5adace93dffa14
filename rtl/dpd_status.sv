// Status FIFO and status port
//
// The FIFO has STATUS_DEPTH words of space, claimed when a request is decoded, so a reply that is
// due later always finds room. A READ reply is assembled in the READ buffer at positions claimed
// with its header, since its words come back one pair at a time and in any order. Single-word
// replies, and a marker for each READ reply once its last pair is in, go to the reply queue in the
// order in which they are written, and the port shows packets in that order, so a READ that waits
// for its port holds back no reply of another source. The parser's own replies keep their order
// behind a READ that is not complete, by taking a place in the READ buffer after it. The port
// register loads from the queue's head, from the READ buffer while a READ reply leaves, or straight
// from the single-word write port when nothing waits.
module dpd_status
  import dpd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [4:0]  take,
  output logic [4:0]  free,
  output logic [3:0]  next_pos,
  input  logic        word_we,
  input  logic [15:0] word_data,
  input  logic [3:0]  word_extra,
  input  logic        word_parser,
  input  logic        reg_we,
  input  logic [3:0]  reg_pos,
  input  logic [31:0] reg_data,
  input  logic        table_we,
  input  logic [3:0]  table_pos,
  input  logic [31:0] table_data,
  input  logic        coef_we,
  input  logic [3:0]  coef_pos,
  input  logic [31:0] coef_data,
  input  logic        sts_ready,
  output logic        sts_valid,
  output logic [15:0] sts_data
);

  localparam int PW = $clog2(STATUS_DEPTH);

  // READ buffer
  logic [15:0]             storage [STATUS_DEPTH];
  logic [STATUS_DEPTH-1:0] filled;
  logic [PW:0]             alloc_ptr;
  logic [PW:0]             mark_ptr;
  logic [PW:0]             head_ptr;
  logic [PW-1:0]           alloc_slot;
  logic [PW-1:0]           mark_slot;
  logic [PW-1:0]           head_slot;
  logic                    read_waiting;
  logic                    buffer_we;

  assign alloc_slot = alloc_ptr[PW-1:0];
  assign mark_slot = mark_ptr[PW-1:0];
  assign head_slot = head_ptr[PW-1:0];
  assign next_pos = alloc_slot;
  assign read_waiting = mark_ptr != alloc_ptr;
  assign buffer_we = word_we && (word_extra != 4'd0 || (word_parser && read_waiting));

  // buffer writes
  // A header is written at the allocation pointer and claims word_extra more positions behind
  // it, whose filled bits we clear here. The pair ports fill claimed positions.
  logic [STATUS_DEPTH-1:0] entry_we;
  logic [STATUS_DEPTH-1:0] entry_clear;
  logic [15:0]             entry_data [STATUS_DEPTH];

  always_comb begin
    for (int i = 0; i < STATUS_DEPTH; i++) begin
      logic [PW-1:0] offset;

      offset = PW'(i) - alloc_slot - PW'(1);
      entry_we[i] = 1'b0;
      entry_clear[i] = buffer_we && offset < word_extra;
      entry_data[i] = word_data;
      if (buffer_we && alloc_slot == PW'(i)) begin
        entry_we[i] = 1'b1;
      end
      if (reg_we && reg_pos == PW'(i)) begin
        entry_we[i] = 1'b1;
        entry_data[i] = reg_data[31:16];
      end
      if (reg_we && reg_pos + PW'(1) == PW'(i)) begin
        entry_we[i] = 1'b1;
        entry_data[i] = reg_data[15:0];
      end
      if (table_we && table_pos == PW'(i)) begin
        entry_we[i] = 1'b1;
        entry_data[i] = table_data[31:16];
      end
      if (table_we && table_pos + PW'(1) == PW'(i)) begin
        entry_we[i] = 1'b1;
        entry_data[i] = table_data[15:0];
      end
      if (coef_we && coef_pos == PW'(i)) begin
        entry_we[i] = 1'b1;
        entry_data[i] = coef_data[31:16];
      end
      if (coef_we && coef_pos + PW'(1) == PW'(i)) begin
        entry_we[i] = 1'b1;
        entry_data[i] = coef_data[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < STATUS_DEPTH; i++) begin
        storage[i] <= '0;
      end
      filled <= '0;
    end else begin
      for (int i = 0; i < STATUS_DEPTH; i++) begin
        if (entry_we[i]) begin
          storage[i] <= entry_data[i];
        end
        if (entry_we[i]) begin
          filled[i] <= 1'b1;
        end else if (entry_clear[i]) begin
          filled[i] <= 1'b0;
        end
      end
    end
  end

  // READ completion
  // The oldest packet in the buffer that has no marker yet is complete once every position from
  // its header to its last pair is filled, counting the pairs written in this cycle. A header's
  // low bits count the words that follow it (2n for a READ of n addresses, 0 for a single word),
  // so the window comes from it.
  logic [3:0]              mark_count;
  logic [STATUS_DEPTH-1:0] window;
  logic                    read_complete;

  assign mark_count = storage[mark_slot][3:0];

  always_comb begin
    for (int i = 0; i < STATUS_DEPTH; i++) begin
      logic [PW-1:0] offset;

      offset = PW'(i) - mark_slot;
      window[i] = offset <= mark_count;
    end
  end

  assign read_complete = read_waiting && &(filled | entry_we | ~window);

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_ptr <= '0;
    end else if (read_complete) begin
      mark_ptr <= mark_ptr + (PW + 1)'(mark_count) + (PW + 1)'(1);
    end
  end

  // reply queue
  // An entry holds a single-word reply's top byte, whose low byte is always zero, or a marker
  // for the next READ reply in the buffer. A word and a marker written in one cycle go in that
  // order, so a word that passes straight to the port is the one at the head.
  logic [7:0]              queue_word [STATUS_DEPTH];
  logic [STATUS_DEPTH-1:0] queue_marker;
  logic [PW:0]             queue_tail;
  logic [PW:0]             queue_head;
  logic [PW-1:0]           queue_head_slot;
  logic                    queue_empty;
  logic                    single_we;
  logic [PW:0]             marker_at;

  assign single_we = word_we && !buffer_we;
  assign marker_at = queue_tail + (PW + 1)'(single_we);
  assign queue_head_slot = queue_head[PW-1:0];
  assign queue_empty = queue_tail == queue_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < STATUS_DEPTH; i++) begin
        queue_word[i] <= '0;
      end
      queue_marker <= '0;
    end else begin
      for (int i = 0; i < STATUS_DEPTH; i++) begin
        if (single_we && queue_tail[PW-1:0] == PW'(i)) begin
          queue_word[i] <= word_data[15:8];
          queue_marker[i] <= 1'b0;
        end
        if (read_complete && marker_at[PW-1:0] == PW'(i)) begin
          queue_marker[i] <= 1'b1;
        end
      end
    end
  end

  // port register
  // sts_ready reaches the load enable and the pops through one gate each. A single-word reply
  // written while nothing waits goes to the port at once, so it is shown from the next cycle.
  // Once a READ header is shown, its data words follow from the buffer before the queue moves on.
  logic [3:0]  packet_left;
  logic        in_packet;
  logic        head_marker;
  logic        from_buffer;
  logic        bypass;
  logic        avail;
  logic [15:0] avail_data;
  logic        load;
  logic        pop;
  logic        pop_buffer;
  logic        pop_queue;

  assign in_packet = packet_left != 4'd0;
  assign head_marker = !queue_empty && queue_marker[queue_head_slot];
  assign from_buffer = in_packet || head_marker;
  assign bypass = single_we && queue_empty && !in_packet;

  always_comb begin
    if (from_buffer) begin
      avail_data = storage[head_slot];
    end else if (!queue_empty) begin
      avail_data = {queue_word[queue_head_slot], 8'd0};
    end else begin
      avail_data = word_data;
    end
  end

  assign avail = in_packet || !queue_empty || bypass;
  assign load = sts_ready | ~sts_valid;
  assign pop = load & avail;
  assign pop_buffer = load & from_buffer;
  assign pop_queue = load & !in_packet & (!queue_empty | bypass);

  always_ff @(posedge clk) begin
    if (rst) begin
      sts_valid <= 1'b0;
      sts_data <= '0;
    end else if (load) begin
      sts_valid <= avail;
      sts_data <= avail ? avail_data : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_left <= '0;
    end else if (pop_buffer) begin
      packet_left <= in_packet ? packet_left - 4'd1 : avail_data[3:0];
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr <= '0;
      head_ptr <= '0;
      queue_tail <= '0;
      queue_head <= '0;
    end else begin
      if (buffer_we) begin
        alloc_ptr <= alloc_ptr + (PW + 1)'(word_extra) + (PW + 1)'(1);
      end
      if (pop_buffer) begin
        head_ptr <= head_ptr + (PW + 1)'(1);
      end
      queue_tail <= marker_at + (PW + 1)'(read_complete);
      if (pop_queue) begin
        queue_head <= queue_head + (PW + 1)'(1);
      end
    end
  end

  // free space
  // The count takes a transfer back one cycle late, and the output adds it in, so the free space
  // is exact in the cycle after the transfer.
  logic       transfer;
  logic [4:0] free_count;

  assign free = free_count + {4'b0, transfer};

  always_ff @(posedge clk) begin
    if (rst) begin
      transfer <= 1'b0;
      free_count <= 5'(STATUS_DEPTH);
    end else begin
      transfer <= sts_valid & sts_ready;
      free_count <= free - take;
    end
  end

  // The claims never pass the free space, and every held word was claimed.
  logic [PW:0] buffer_held;
  logic [PW:0] queue_held;
  int          single_held;

  assign buffer_held = alloc_ptr - head_ptr;
  assign queue_held = queue_tail - queue_head;

  always_comb begin
    single_held = 0;
    for (int i = 0; i < STATUS_DEPTH; i++) begin
      if (PW'(i) - queue_head_slot < queue_held[PW-1:0] || queue_held[PW]) begin
        single_held += int'(!queue_marker[i]);
      end
    end
  end

  a_take_within_free: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    take <= free
  );

  a_held_within_claims: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    32'(buffer_held) + 32'(single_held) + 32'(sts_valid) + 32'(free) <= STATUS_DEPTH
  );

  a_queue_within_depth: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    queue_held <= (PW + 1)'(STATUS_DEPTH)
  );

  a_single_words_whole: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    single_we |-> word_data[7:0] == 8'd0
  );

  a_header_counts: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    pop && !in_packet |-> avail_data[7:4] == 4'd0
  );

  a_marker_at_buffer_header: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    head_marker && !in_packet |-> head_ptr != mark_ptr
  );

  a_register_pair_claimed: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    reg_we |-> !filled[reg_pos] && !filled[reg_pos + PW'(1)]
  );

  a_table_pair_claimed: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    table_we |-> !filled[table_pos] && !filled[table_pos + PW'(1)]
  );

  a_coef_pair_claimed: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    coef_we |-> !filled[coef_pos] && !filled[coef_pos + PW'(1)]
  );

endmodule
