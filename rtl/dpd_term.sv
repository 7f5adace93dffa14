// One term of a branch: its table SRAM and its complex multiplier.
// The table is read at F4 to F6 at the index of the sample k(t) earlier and waits in F7 to F9
// for the drive of the sample m(t) earlier. The multiplier forms twelve partial products at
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
  // A negation keeps bit 0, so the negated part takes it from entry_im.
  logic [TW-1:0] entry_re;
  logic [TW-1:0] entry_im;
  logic [TW:1]   entry_im_negated;

  always_ff @(posedge gclk_fwd) begin
    if (rst_fwd) begin
      entry_re <= '0;
      entry_im <= '0;
      entry_im_negated <= '0;
    end else begin
      entry_re <= entry[1][2*TW-1:TW];
      entry_im <= entry[1][TW-1:0];
      entry_im_negated <= TW'((-{entry[1][TW-1], entry[1][TW-1:0]}) >> 1);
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
  // Each entry, sign-extended to 15 bits, splits into three 5-bit chunks, the top one signed,
  // so every partial product is a 16 x 5 product of at most 21 bits.
  logic signed [TW:0] wide_re;
  logic signed [TW:0] wide_im;
  logic signed [TW:0] wide_im_negated;
  logic signed [SW-1:0] signed_drive_i;
  logic signed [SW-1:0] signed_drive_q;

  assign wide_re = {entry_re[TW-1], entry_re};
  assign wide_im = {entry_im[TW-1], entry_im};
  assign wide_im_negated = {entry_im_negated, entry_im[0]};
  assign signed_drive_i = term_drive_i;
  assign signed_drive_q = term_drive_q;

  function automatic logic signed [20:0] chunk_product(input logic signed [SW-1:0] drive,
                                                       input logic signed [TW:0] value,
                                                       input int chunk);
    logic signed [5:0] factor;
    if (chunk == 2) begin
      factor = 6'($signed(value[TW:10]));
    end else begin
      factor = {1'b0, value[5*chunk +: 5]};
    end
    return 21'(drive * factor);
  endfunction

  // partial[0..5] form the real part and partial[6..11] the imaginary part
  logic signed [20:0] partial [12];

  always_ff @(posedge gclk_fwd) begin
    if (rst_fwd) begin
      for (int p = 0; p < 12; p++) begin
        partial[p] <= '0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        partial[c] <= chunk_product(signed_drive_i, wide_re, c);
        partial[3+c] <= chunk_product(signed_drive_q, wide_im_negated, c);
        partial[6+c] <= chunk_product(signed_drive_i, wide_im, c);
        partial[9+c] <= chunk_product(signed_drive_q, wide_re, c);
      end
    end
  end

  // F11 carry-save compression of six partial products to sum and carry
  function automatic logic [61:0] full_add(input logic [30:0] a,
                                           input logic [30:0] b,
                                           input logic [30:0] c);
    logic [30:0] sum;
    logic [30:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  // The carry's two lowest bits are always zero, so the result leaves them out.
  function automatic logic [59:0] compress(input logic signed [20:0] part [12], input int first);
    logic [30:0] row [6];
    logic [30:0] level_1 [4];
    logic [30:0] level_2 [2];
    logic [30:0] level_3 [2];
    for (int c = 0; c < 3; c++) begin
      row[c] = 31'(part[first+c]) << (5 * c);
      row[3+c] = 31'(part[first+3+c]) << (5 * c);
    end
    {level_1[0], level_1[1]} = full_add(row[0], row[1], row[2]);
    {level_1[2], level_1[3]} = full_add(row[3], row[4], row[5]);
    {level_2[0], level_2[1]} = full_add(level_1[0], level_1[1], level_1[2]);
    {level_3[0], level_3[1]} = full_add(level_2[0], level_2[1], level_1[3]);
    return {level_3[0], level_3[1][30:2]};
  endfunction

  logic [30:0] sum_re;
  logic [30:2] carry_re;
  logic [30:0] sum_im;
  logic [30:2] carry_im;

  always_ff @(posedge gclk_fwd) begin
    if (rst_fwd) begin
      sum_re <= '0;
      carry_re <= '0;
      sum_im <= '0;
      carry_im <= '0;
    end else begin
      {sum_re, carry_re} <= compress(partial, 0);
      {sum_im, carry_im} <= compress(partial, 6);
    end
  end

  // F12 final add
  always_ff @(posedge gclk_fwd) begin
    if (rst_fwd) begin
      product_re <= '0;
      product_im <= '0;
    end else begin
      product_re <= sum_re + {carry_re, 2'b00};
      product_im <= sum_im + {carry_im, 2'b00};
    end
  end

endmodule
