// One term of a branch: its table SRAM and its complex multiplier.
// The table is read at F4 to F6 at the index of the sample k(t) earlier and waits in F7 to F9
// for the drive of the sample m(t) earlier. The multiplier forms eight partial products at
// F10, compresses them to sum and carry at F11 and adds them at F12. A table access by
// packet in cycle t has its read word on tbl_rdata in cycle t + 3.
module dpd_term
  import dpd_pkg::*;
#(
  parameter int BRANCH = 0,
  parameter int TERM = 0
) (
  input  logic                      gclk_fwd,
  input  logic                      gclk_table,
  input  logic                      rst_fwd,
  input  logic                      rst_table,
  input  logic [5:0]                index,
  input  logic [SW-1:0]             drive_i,
  input  logic [SW-1:0]             drive_q,
  input  logic                      tbl_req,
  input  logic                      tbl_we,
  input  logic [$clog2(TABLES)-1:0] tbl_sel,
  input  logic [5:0]                tbl_addr,
  input  logic [2*TW-1:0]           tbl_wdata,
  output logic [2*TW-1:0]           tbl_rdata,
  output logic [30:0]               product_re,
  output logic [30:0]               product_im
);

  localparam int TABLE = BRANCH * TERMS + TERM;
  localparam int DRIVE_DELAY = (TERM == 0) ? 0 : 1;
  localparam int INDEX_DELAY = (TERM == 1) ? 2 : 0;

  // index of the sample k(t) earlier
  logic [5:0] forward_index;

  if (INDEX_DELAY == 0) begin : g_index
    assign forward_index = index;
  end else begin : g_index_delay
    logic [5:0] index_pipe [INDEX_DELAY];

    always_ff @(posedge gclk_fwd) begin
      if (rst_fwd) begin
        for (int s = 0; s < INDEX_DELAY; s++) begin
          index_pipe[s] <= '0;
        end
      end else begin
        index_pipe[0] <= index;
        for (int s = 1; s < INDEX_DELAY; s++) begin
          index_pipe[s] <= index_pipe[s-1];
        end
      end
    end

    assign forward_index = index_pipe[INDEX_DELAY-1];
  end

  // F4 table address register
  logic            table_hit;
  logic [5:0]      address;
  logic            write;
  logic [2*TW-1:0] write_data;
  logic [2*TW-1:0] read_word;

  assign table_hit = tbl_req && (tbl_sel == ($clog2(TABLES))'(TABLE));

  always_ff @(posedge gclk_table) begin
    if (rst_table) begin
      address <= '0;
      write <= 1'b0;
      write_data <= '0;
    end else begin
      address <= table_hit ? tbl_addr : forward_index;
      write <= table_hit & tbl_we;
      if (table_hit) begin
        write_data <= tbl_wdata;
      end
    end
  end

  // F5 table read
  dpd_ram_table u_ram (
    .clk       (gclk_table),
    .write     (write),
    .address   (address),
    .write_data(write_data),
    .read_data (read_word)
  );

  // F6 read data register
  always_ff @(posedge gclk_table) begin
    if (rst_table) begin
      tbl_rdata <= '0;
    end else begin
      tbl_rdata <= read_word;
    end
  end

  // F7 and F8 entry delay
  logic [2*TW-1:0] entry [2];

  always_ff @(posedge gclk_fwd) begin
    if (rst_fwd) begin
      entry[0] <= '0;
      entry[1] <= '0;
    end else begin
      entry[0] <= tbl_rdata;
      entry[1] <= entry[0];
    end
  end

  // F9 entry, with the imaginary part also negated for the real product
  logic [TW-1:0] entry_re;
  logic [TW-1:0] entry_im;
  logic [TW:0]   entry_im_negated;

  always_ff @(posedge gclk_fwd) begin
    if (rst_fwd) begin
      entry_re <= '0;
      entry_im <= '0;
      entry_im_negated <= '0;
    end else begin
      entry_re <= entry[1][2*TW-1:TW];
      entry_im <= entry[1][TW-1:0];
      entry_im_negated <= -{entry[1][TW-1], entry[1][TW-1:0]};
    end
  end

  // F9 drive of the sample m(t) earlier
  logic [SW-1:0] term_drive_i;
  logic [SW-1:0] term_drive_q;

  if (DRIVE_DELAY == 0) begin : g_drive
    assign term_drive_i = drive_i;
    assign term_drive_q = drive_q;
  end else begin : g_drive_delay
    always_ff @(posedge gclk_fwd) begin
      if (rst_fwd) begin
        term_drive_i <= '0;
        term_drive_q <= '0;
      end else begin
        term_drive_i <= drive_i;
        term_drive_q <= drive_q;
      end
    end
  end

  // F10 partial products
  // Each entry splits into an unsigned low part of 7 bits and a signed high part, so every
  // partial product is a 16 x 8 signed product of at most 23 bits.
  logic signed [7:0] factor [6];

  assign factor[0] = {1'b0, entry_re[6:0]};
  assign factor[1] = {entry_re[TW-1], entry_re[TW-1:7]};
  assign factor[2] = {1'b0, entry_im_negated[6:0]};
  assign factor[3] = entry_im_negated[TW:7];
  assign factor[4] = {1'b0, entry_im[6:0]};
  assign factor[5] = {entry_im[TW-1], entry_im[TW-1:7]};

  logic signed [SW-1:0] signed_drive_i;
  logic signed [SW-1:0] signed_drive_q;

  assign signed_drive_i = term_drive_i;
  assign signed_drive_q = term_drive_q;

  logic signed [22:0] partial [8];

  always_ff @(posedge gclk_fwd) begin
    if (rst_fwd) begin
      for (int p = 0; p < 8; p++) begin
        partial[p] <= '0;
      end
    end else begin
      partial[0] <= 23'(signed_drive_i * factor[0]);
      partial[1] <= 23'(signed_drive_i * factor[1]);
      partial[2] <= 23'(signed_drive_q * factor[2]);
      partial[3] <= 23'(signed_drive_q * factor[3]);
      partial[4] <= 23'(signed_drive_i * factor[4]);
      partial[5] <= 23'(signed_drive_i * factor[5]);
      partial[6] <= 23'(signed_drive_q * factor[0]);
      partial[7] <= 23'(signed_drive_q * factor[1]);
    end
  end

  // F11 carry-save compression
  function automatic logic [61:0] compress(input logic signed [22:0] low_a,
                                           input logic signed [22:0] high_a,
                                           input logic signed [22:0] low_b,
                                           input logic signed [22:0] high_b);
    logic [30:0] a;
    logic [30:0] b;
    logic [30:0] c;
    logic [30:0] d;
    logic [30:0] sum_1;
    logic [30:0] carry_1;
    logic [30:0] sum_2;
    logic [30:0] carry_2;
    a = 31'(low_a);
    b = 31'(high_a) << 7;
    c = 31'(low_b);
    d = 31'(high_b) << 7;
    sum_1 = a ^ b ^ c;
    carry_1 = ((a & b) | (a & c) | (b & c)) << 1;
    sum_2 = sum_1 ^ carry_1 ^ d;
    carry_2 = ((sum_1 & carry_1) | (sum_1 & d) | (carry_1 & d)) << 1;
    return {sum_2, carry_2};
  endfunction

  logic [30:0] sum_re;
  logic [30:0] carry_re;
  logic [30:0] sum_im;
  logic [30:0] carry_im;

  always_ff @(posedge gclk_fwd) begin
    if (rst_fwd) begin
      sum_re <= '0;
      carry_re <= '0;
      sum_im <= '0;
      carry_im <= '0;
    end else begin
      {sum_re, carry_re} <= compress(partial[0], partial[1], partial[2], partial[3]);
      {sum_im, carry_im} <= compress(partial[4], partial[5], partial[6], partial[7]);
    end
  end

  // F12 final add
  always_ff @(posedge gclk_fwd) begin
    if (rst_fwd) begin
      product_re <= '0;
      product_im <= '0;
    end else begin
      product_re <= sum_re + carry_re;
      product_im <= sum_im + carry_im;
    end
  end

endmodule
