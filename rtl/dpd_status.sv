// Status FIFO and status port
//
// Reply words wait in a FIFO of STATUS_DEPTH words whose space is claimed when a request is decoded,
// so a reply that is due later always finds room. A READ claims the positions of its whole reply at
// once and its data words arrive later, possibly out of order, so each entry has a filled bit and the
// port waits at a header until its whole packet is there. The port register loads from the head, or
// straight from the single-word write port when the FIFO is empty.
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

  logic [15:0]             storage [STATUS_DEPTH];
  logic [STATUS_DEPTH-1:0] filled;
  logic [PW:0]             alloc_ptr;
  logic [PW:0]             head_ptr;
  logic [PW:0]             stored;
  logic [PW-1:0]           alloc_slot;
  logic [PW-1:0]           head_slot;

  assign alloc_slot = alloc_ptr[PW-1:0];
  assign head_slot = head_ptr[PW-1:0];
  assign stored = alloc_ptr - head_ptr;
  assign next_pos = alloc_slot;

  // entry writes
  // The single-word port writes at the allocation pointer and claims word_extra more positions
  // behind it, whose filled bits we clear here. The pair ports fill claimed positions.
  logic [STATUS_DEPTH-1:0] entry_we;
  logic [STATUS_DEPTH-1:0] entry_clear;
  logic [15:0]             entry_data [STATUS_DEPTH];

  always_comb begin
    for (int i = 0; i < STATUS_DEPTH; i++) begin
      logic [PW-1:0] offset;

      offset = PW'(i) - alloc_slot - PW'(1);
      entry_we[i] = 1'b0;
      entry_clear[i] = word_we && offset < word_extra;
      entry_data[i] = word_data;
      if (word_we && alloc_slot == PW'(i)) begin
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

  // packet completeness
  // A packet is shown only when all its words are in the FIFO, so its words leave back to back.
  // A header's low bits count the words that follow it (2n for a READ of n addresses, 0 for every
  // other reply), so the window of positions to check comes from the head word itself.
  logic [3:0]              packet_left;
  logic                    at_header;
  logic [3:0]              head_count;
  logic [STATUS_DEPTH-1:0] window;
  logic                    packet_complete;

  assign at_header = packet_left == 4'd0;
  assign head_count = storage[head_slot][3:0];

  always_comb begin
    for (int i = 0; i < STATUS_DEPTH; i++) begin
      logic [PW-1:0] offset;

      offset = PW'(i) - head_slot;
      window[i] = offset <= head_count;
    end
  end

  assign packet_complete = &(filled | ~window);

  // port register
  // sts_ready reaches the load enable and the pop through one gate each. A single-word reply
  // written into an empty FIFO goes to the port at once, so it is shown from the next cycle.
  logic        head_ready;
  logic        bypass;
  logic        avail;
  logic [15:0] avail_data;
  logic        load;
  logic        pop;

  assign head_ready = stored != '0 && (at_header ? packet_complete : filled[head_slot]);
  assign bypass = word_we && word_extra == 4'd0 && stored == '0;
  assign avail = head_ready | bypass;
  assign avail_data = head_ready ? storage[head_slot] : word_data;
  assign load = sts_ready | ~sts_valid;
  assign pop = load & avail;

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
    end else if (pop) begin
      packet_left <= at_header ? avail_data[3:0] : packet_left - 4'd1;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr <= '0;
      head_ptr <= '0;
    end else begin
      if (word_we) begin
        alloc_ptr <= alloc_ptr + (PW + 1)'(word_extra) + (PW + 1)'(1);
      end
      if (pop) begin
        head_ptr <= head_ptr + (PW + 1)'(1);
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
  a_take_within_free: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    take <= free
  );

  a_held_within_claims: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    32'(stored) + 32'(sts_valid) + 32'(free) <= STATUS_DEPTH
  );

  a_header_counts: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    pop && at_header |-> avail_data[7:4] == 4'd0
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
