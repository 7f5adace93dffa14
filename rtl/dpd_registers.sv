// Configuration registers, sticky bits and the register read port
// STATE and STICKY are read through the READ engine's copies, so they do not appear here.
module dpd_registers
  import dpd_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          write_en,
  input  logic [15:0]   write_addr,
  input  logic [31:0]   write_data,
  input  logic [6:0]    sticky_set,
  output logic [6:0]    sticky,
  input  logic [15:0]   read_addr,
  output logic [31:0]   read_data,
  output logic [15:0]   bp_gain [2][8],
  output logic [15:0]   bp_slope [2][8],
  output logic [5:0]    bp_index [2][8],
  output logic [8:0]    cap_len,
  output logic [9:0]    cap_delay,
  output logic [15:0]   cap_offset,
  output logic [15:0]   obs_gain,
  output logic [CW-1:0] rls_scale,
  output logic [AW-1:0] rls_delta,
  output logic [2:0]    mu_shift
);

  localparam logic [15:0] PARAMS_VALUE = {8'(FWD_LATENCY), 8'(TERMS)};

  // write decode
  logic write_gs;
  logic write_idx;
  logic write_sticky;

  assign write_gs = write_en && write_addr[15:4] == ADDR_BP_GS[15:4];
  assign write_idx = write_en && write_addr[15:4] == ADDR_BP_IDX[15:4];
  assign write_sticky = write_en && write_addr == ADDR_STICKY;

  // breakpoints
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < 8; k++) begin
          bp_gain[b][k] <= '0;
          bp_slope[b][k] <= '0;
          bp_index[b][k] <= '0;
        end
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < 8; k++) begin
          if (write_gs && write_addr[3:0] == 4'(8 * b + k)) begin
            bp_gain[b][k] <= write_data[31:16];
            bp_slope[b][k] <= write_data[15:0];
          end
          if (write_idx && write_addr[3:0] == 4'(8 * b + k)) begin
            bp_index[b][k] <= write_data[5:0];
          end
        end
      end
    end
  end

  // capture and adapter settings
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_len <= '0;
      cap_delay <= '0;
      cap_offset <= '0;
      obs_gain <= '0;
      rls_scale <= '0;
      rls_delta <= '0;
      mu_shift <= '0;
    end else if (write_en) begin
      case (write_addr)
        ADDR_CAP_LEN: cap_len <= write_data[8:0];
        ADDR_CAP_DELAY: cap_delay <= write_data[9:0];
        ADDR_CAP_OFFSET: cap_offset <= write_data[15:0];
        ADDR_OBS_GAIN: obs_gain <= write_data[15:0];
        ADDR_RLS_SCALE: rls_scale <= write_data[CW-1:0];
        ADDR_RLS_DELTA: rls_delta <= write_data[AW-1:0];
        ADDR_MU_SHIFT: mu_shift <= write_data[2:0];
        default: ;
      endcase
    end
  end

  // sticky bits
  // An event in the same cycle as a clear wins, so no event is lost.
  logic [6:0] sticky_clear;

  assign sticky_clear = write_sticky ? write_data[6:0] : 7'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // read port
  logic [3:0] read_slot;

  assign read_slot = read_addr[3:0];

  always_comb begin
    read_data = '0;
    case (read_addr)
      ADDR_ID: read_data = {16'h0, ID_VALUE};
      ADDR_PARAMS: read_data = {16'h0, PARAMS_VALUE};
      ADDR_CAP_LEN: read_data = {23'h0, cap_len};
      ADDR_CAP_DELAY: read_data = {22'h0, cap_delay};
      ADDR_CAP_OFFSET: read_data = {16'h0, cap_offset};
      ADDR_OBS_GAIN: read_data = {16'h0, obs_gain};
      ADDR_RLS_SCALE: read_data = {{(32 - CW){1'b0}}, rls_scale};
      ADDR_RLS_DELTA: read_data = {{(32 - AW){1'b0}}, rls_delta};
      ADDR_MU_SHIFT: read_data = {29'h0, mu_shift};
      default: begin
        if (read_addr[15:4] == ADDR_BP_GS[15:4]) begin
          read_data = {bp_gain[read_slot[3]][read_slot[2:0]], bp_slope[read_slot[3]][read_slot[2:0]]};
        end
        if (read_addr[15:4] == ADDR_BP_IDX[15:4]) begin
          read_data = {26'h0, bp_index[read_slot[3]][read_slot[2:0]]};
        end
      end
    endcase
  end

endmodule
