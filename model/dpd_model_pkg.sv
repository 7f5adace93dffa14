// Bit-exact reference model of the predistorter, used as the testbench scoreboard.
// It holds the register file, the term tables and the adapter state (R, z, c), and computes every
// sample output and adapter result as integers exactly as the specification defines them.
// Timing, refusals and the status FIFO are left to the testbench.
package dpd_model_pkg;

  // sizing
  localparam int TERMS = 2;
  localparam int NCOEF = 6 * TERMS;
  localparam int TABLES = 2 * TERMS;
  localparam int FWD_LATENCY = 16;
  localparam int CAPTURE_PAIRS = 256;

  // rotation unit
  localparam int NI = 20;
  localparam logic [17:0] K_INV = 18'd79594;
  localparam logic [17:0] SCALE_ONE = 18'd131072;

  // term delays: drive lag m(t) and index lag k(t)
  localparam int TERM_DRIVE_LAG[3] = '{0, 1, 1};
  localparam int TERM_INDEX_LAG[3] = '{0, 2, 0};

  typedef struct packed {
    bit zero;
    bit quadrant;
    bit [NI-1:0] steps;
  } direction_word_t;

  // rounding and saturation
  function automatic longint round_half_up(input longint value, input int shift);
    if (shift <= 0)
      return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(input longint value, input int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic logic signed [23:0] unit_output(input int value, input logic [17:0] scale);
    longint product;
    product = longint'(value) * longint'(scale);
    return 24'(saturate(round_half_up(product, 19), 24));
  endfunction

  class dpd_model;

    // register map
    localparam logic [15:0] ADDR_ID = 16'h0000;
    localparam logic [15:0] ADDR_PARAMS = 16'h0001;
    localparam logic [15:0] ADDR_STICKY = 16'h0003;
    localparam logic [15:0] ADDR_BP_GS = 16'h0010;
    localparam logic [15:0] ADDR_BP_IDX = 16'h0020;
    localparam logic [15:0] ADDR_CAP_LEN = 16'h0030;
    localparam logic [15:0] ADDR_CAP_DELAY = 16'h0031;
    localparam logic [15:0] ADDR_CAP_OFFSET = 16'h0032;
    localparam logic [15:0] ADDR_OBS_GAIN = 16'h0033;
    localparam logic [15:0] ADDR_RLS_SCALE = 16'h0034;
    localparam logic [15:0] ADDR_RLS_DELTA = 16'h0035;
    localparam logic [15:0] ADDR_MU_SHIFT = 16'h0036;
    localparam logic [15:0] ADDR_TABLE = 16'h1000;
    localparam logic [15:0] ADDR_COEF = 16'h2000;
    localparam logic [15:0] ID_VALUE = 16'h4450;

    // registers
    logic [31:0] bp_gs[2][8];
    logic [5:0] bp_idx[2][8];
    logic [8:0] cap_len;
    logic [9:0] cap_delay;
    logic [15:0] cap_offset;
    logic [15:0] obs_gain;
    logic [17:0] rls_scale;
    logic [23:0] rls_delta;
    logic [2:0] mu_shift;

    // memories
    logic [27:0] table_entry[TABLES][64];
    logic signed [23:0] r_re[NCOEF][NCOEF];
    logic signed [23:0] r_im[NCOEF][NCOEF];
    logic signed [23:0] z_re[NCOEF];
    logic signed [23:0] z_im[NCOEF];
    logic signed [23:0] c_re[NCOEF];
    logic signed [23:0] c_im[NCOEF];
    logic signed [23:0] dc_re[NCOEF];
    logic signed [23:0] dc_im[NCOEF];
    logic signed [23:0] numerator_re[NCOEF];
    logic signed [23:0] numerator_im[NCOEF];
    logic signed [23:0] divisor[NCOEF];
    bit last_range;

    // clip of each branch in the last forward step, valid samples only, and the STICKY bits that
    // collect them (CLIP_PEAK, CLIP_MAIN)
    bit clip[2];
    logic [1:0] clipped;

    // forward history, index 0 is the newest sample
    int drive_i_history[2][2];
    int drive_q_history[2][2];
    int index_history[3];

    // captured pairs after the adapter's split and error step
    int capture_length;
    int sample_index[CAPTURE_PAIRS];
    int sample_drive_i[2][CAPTURE_PAIRS];
    int sample_drive_q[2][CAPTURE_PAIRS];
    int sample_error_re[CAPTURE_PAIRS];
    int sample_error_im[CAPTURE_PAIRS];

    // regression row, entry NCOEF is the desired value e
    logic signed [23:0] row_re[NCOEF + 1];
    logic signed [23:0] row_im[NCOEF + 1];

    function new();
      for (int tb = 0; tb < TABLES; tb++)
        for (int i = 0; i < 64; i++)
          table_entry[tb][i] = '0;
      for (int j = 0; j < NCOEF; j++) begin
        for (int k = 0; k < NCOEF; k++) begin
          r_re[j][k] = '0;
          r_im[j][k] = '0;
        end
        z_re[j] = '0;
        z_im[j] = '0;
        c_re[j] = '0;
        c_im[j] = '0;
        dc_re[j] = '0;
        dc_im[j] = '0;
        numerator_re[j] = '0;
        numerator_im[j] = '0;
        divisor[j] = '0;
      end
      for (int j = 0; j <= NCOEF; j++) begin
        row_re[j] = '0;
        row_im[j] = '0;
      end
      capture_length = 0;
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < 2; b++)
        for (int k = 0; k < 8; k++) begin
          bp_gs[b][k] = '0;
          bp_idx[b][k] = '0;
        end
      cap_len = '0;
      cap_delay = '0;
      cap_offset = '0;
      obs_gain = '0;
      rls_scale = '0;
      rls_delta = '0;
      mu_shift = '0;
      last_range = 1'b0;
      clipped = '0;
      burst_start();
    endfunction

    // register access
    function void reg_write(input logic [15:0] addr, input logic [31:0] data);
      if (addr >= ADDR_BP_GS && addr < ADDR_BP_GS + 16)
        bp_gs[addr[3]][addr[2:0]] = data;
      else if (addr >= ADDR_BP_IDX && addr < ADDR_BP_IDX + 16)
        bp_idx[addr[3]][addr[2:0]] = data[5:0];
      else if (addr == ADDR_CAP_LEN)
        cap_len = data[8:0];
      else if (addr == ADDR_CAP_DELAY)
        cap_delay = data[9:0];
      else if (addr == ADDR_CAP_OFFSET)
        cap_offset = data[15:0];
      else if (addr == ADDR_OBS_GAIN)
        obs_gain = data[15:0];
      else if (addr == ADDR_RLS_SCALE)
        rls_scale = data[17:0];
      else if (addr == ADDR_RLS_DELTA)
        rls_delta = data[23:0];
      else if (addr == ADDR_MU_SHIFT)
        mu_shift = data[2:0];
      else if (addr == ADDR_STICKY)
        clipped &= ~data[6:5];
      else if (addr >= ADDR_TABLE && int'(addr) < int'(ADDR_TABLE) + 64 * TABLES)
        table_entry[(addr - ADDR_TABLE) / 64][addr[5:0]] = data[27:0];
      else if (addr >= ADDR_COEF && int'(addr) < int'(ADDR_COEF) + 2 * NCOEF) begin
        if (addr[0])
          c_im[(addr - ADDR_COEF) / 2] = data[23:0];
        else
          c_re[(addr - ADDR_COEF) / 2] = data[23:0];
      end
    endfunction

    function logic [31:0] reg_read(input logic [15:0] addr);
      logic signed [23:0] part;
      if (addr == ADDR_ID)
        return {16'h0, ID_VALUE};
      if (addr == ADDR_PARAMS)
        return {16'h0, 8'(FWD_LATENCY), 8'(TERMS)};
      if (addr >= ADDR_BP_GS && addr < ADDR_BP_GS + 16)
        return bp_gs[addr[3]][addr[2:0]];
      if (addr >= ADDR_BP_IDX && addr < ADDR_BP_IDX + 16)
        return {26'h0, bp_idx[addr[3]][addr[2:0]]};
      if (addr == ADDR_CAP_LEN)
        return {23'h0, cap_len};
      if (addr == ADDR_CAP_DELAY)
        return {22'h0, cap_delay};
      if (addr == ADDR_CAP_OFFSET)
        return {16'h0, cap_offset};
      if (addr == ADDR_OBS_GAIN)
        return {16'h0, obs_gain};
      if (addr == ADDR_RLS_SCALE)
        return {14'h0, rls_scale};
      if (addr == ADDR_RLS_DELTA)
        return {8'h0, rls_delta};
      if (addr == ADDR_MU_SHIFT)
        return {29'h0, mu_shift};
      if (addr == ADDR_STICKY)
        return {25'h0, clipped, 5'h0};
      if (addr >= ADDR_TABLE && int'(addr) < int'(ADDR_TABLE) + 64 * TABLES)
        return {4'h0, table_entry[(addr - ADDR_TABLE) / 64][addr[5:0]]};
      if (addr >= ADDR_COEF && int'(addr) < int'(ADDR_COEF) + 2 * NCOEF) begin
        part = addr[0] ? c_im[(addr - ADDR_COEF) / 2] : c_re[(addr - ADDR_COEF) / 2];
        return {{8{part[23]}}, part};
      end
      return '0;
    endfunction

    // envelope and split
    function int index_of(input logic signed [15:0] xi, xq);
      longint power;
      power = longint'(xi) * longint'(xi) + longint'(xq) * longint'(xq);
      power = power >>> 24;
      return (power > 63) ? 63 : int'(power);
    endfunction

    function void split(input int branch, input int idx, input logic signed [15:0] xi, xq,
                        output logic signed [15:0] ui, uq);
      int segment;
      int offset;
      longint gain;
      segment = 0;
      for (int k = 1; k < 8; k++)
        if (int'(bp_idx[branch][k]) <= idx)
          segment++;
      offset = idx - int'(bp_idx[branch][segment]);
      gain = longint'(bp_gs[branch][segment][31:16])
             + longint'($signed(bp_gs[branch][segment][15:0])) * longint'(offset);
      if (gain < 0)
        gain = 0;
      if (gain > 65535)
        gain = 65535;
      ui = 16'(saturate(round_half_up(gain * longint'(xi), 15), 16));
      uq = 16'(saturate(round_half_up(gain * longint'(xq), 15), 16));
    endfunction

    // forward path
    function void burst_start();
      for (int b = 0; b < 2; b++)
        for (int m = 0; m < 2; m++) begin
          drive_i_history[b][m] = 0;
          drive_q_history[b][m] = 0;
        end
      for (int k = 0; k < 3; k++)
        index_history[k] = 0;
      clip[0] = 0;
      clip[1] = 0;
    endfunction

    // A rounded sum that sat_16 would change. Exactly 32767 or -32768 passes unchanged.
    static function bit clips(input longint sum);
      longint rounded;
      rounded = round_half_up(sum, 12);
      return rounded != saturate(rounded, 16);
    endfunction

    function void fwd_step(input bit valid, input logic signed [15:0] xi, xq,
                           output bit out_valid,
                           output logic signed [15:0] main_i, main_q, peak_i, peak_q);
      logic signed [15:0] sample_i;
      logic signed [15:0] sample_q;
      logic signed [15:0] drive_i;
      logic signed [15:0] drive_q;
      logic signed [15:0] out_i[2];
      logic signed [15:0] out_q[2];
      logic [27:0] entry;
      longint entry_re;
      longint entry_im;
      longint u_re;
      longint u_im;
      longint sum_re;
      longint sum_im;
      int idx;

      sample_i = valid ? xi : 16'sd0;
      sample_q = valid ? xq : 16'sd0;
      idx = index_of(sample_i, sample_q);

      index_history[2] = index_history[1];
      index_history[1] = index_history[0];
      index_history[0] = idx;
      for (int b = 0; b < 2; b++) begin
        split(b, idx, sample_i, sample_q, drive_i, drive_q);
        drive_i_history[b][1] = drive_i_history[b][0];
        drive_q_history[b][1] = drive_q_history[b][0];
        drive_i_history[b][0] = int'(drive_i);
        drive_q_history[b][0] = int'(drive_q);
      end

      for (int b = 0; b < 2; b++) begin
        sum_re = 0;
        sum_im = 0;
        for (int t = 0; t < TERMS; t++) begin
          entry = table_entry[b * TERMS + t][index_history[TERM_INDEX_LAG[t]]];
          entry_re = longint'($signed(entry[27:14]));
          entry_im = longint'($signed(entry[13:0]));
          u_re = longint'(drive_i_history[b][TERM_DRIVE_LAG[t]]);
          u_im = longint'(drive_q_history[b][TERM_DRIVE_LAG[t]]);
          sum_re += u_re * entry_re - u_im * entry_im;
          sum_im += u_re * entry_im + u_im * entry_re;
        end
        out_i[b] = 16'(saturate(round_half_up(sum_re, 12), 16));
        out_q[b] = 16'(saturate(round_half_up(sum_im, 12), 16));
        clip[b] = valid && (clips(sum_re) || clips(sum_im));
        clipped[b] |= clip[b];
      end

      out_valid = valid;
      main_i = valid ? out_i[0] : 16'sd0;
      main_q = valid ? out_q[0] : 16'sd0;
      peak_i = valid ? out_i[1] : 16'sd0;
      peak_q = valid ? out_q[1] : 16'sd0;
    endfunction

    // rotation unit
    // Internal values stay below 2^28 for any 24-bit inputs, so the unit's 30-bit registers never
    // wrap and plain int arithmetic matches them.
    static function void cordic_vector(input logic signed [23:0] x, y, input logic [17:0] scale,
                                       output logic signed [23:0] magnitude,
                                       output direction_word_t word);
      int xs;
      int ys;
      int x_next;
      int y_next;
      xs = int'(x) * 4;
      ys = int'(y) * 4;
      word.zero = (y == 0) && (x >= 0);
      word.quadrant = (xs < 0);
      if (word.zero) begin
        word.steps = '0;
        magnitude = x;
        return;
      end
      if (word.quadrant) begin
        xs = -xs;
        ys = -ys;
      end
      for (int i = 0; i < NI; i++) begin
        word.steps[i] = (ys >= 0);
        if (word.steps[i]) begin
          x_next = xs + (ys >>> i);
          y_next = ys - (xs >>> i);
        end else begin
          x_next = xs - (ys >>> i);
          y_next = ys + (xs >>> i);
        end
        xs = x_next;
        ys = y_next;
      end
      magnitude = unit_output(xs, word.zero ? SCALE_ONE : scale);
    endfunction

    static function void cordic_rotate(input logic signed [23:0] x, y, input direction_word_t word,
                                       input logic [17:0] scale_x, scale_y,
                                       output logic signed [23:0] x_out, y_out);
      int xs;
      int ys;
      int x_next;
      int y_next;
      if (word.zero) begin
        x_out = x;
        y_out = y;
        return;
      end
      xs = int'(x) * 4;
      ys = int'(y) * 4;
      if (word.quadrant) begin
        xs = -xs;
        ys = -ys;
      end
      for (int i = 0; i < NI; i++) begin
        if (word.steps[i]) begin
          x_next = xs + (ys >>> i);
          y_next = ys - (xs >>> i);
        end else begin
          x_next = xs - (ys >>> i);
          y_next = ys + (xs >>> i);
        end
        xs = x_next;
        ys = y_next;
      end
      x_out = unit_output(xs, scale_x);
      y_out = unit_output(ys, scale_y);
    endfunction

    static function logic signed [23:0] linear_rotate(input logic signed [23:0] x, y, z);
      int xs;
      int ys;
      int zs;
      xs = int'(x) * 4;
      ys = int'(y) * 4;
      zs = int'(z);
      for (int i = 0; i < NI; i++) begin
        if (zs >= 0) begin
          ys = ys + (xs >>> i);
          zs = zs - (1 << (22 - i));
        end else begin
          ys = ys - (xs >>> i);
          zs = zs + (1 << (22 - i));
        end
      end
      return unit_output(ys, SCALE_ONE);
    endfunction

    static function logic signed [23:0] linear_vector(input logic signed [23:0] x, y);
      int xs;
      int ys;
      int quotient;
      xs = int'(x) * 4;
      ys = int'(y) * 4;
      quotient = 0;
      for (int i = 0; i < NI; i++) begin
        if (ys >= 0) begin
          ys = 2 * (ys - xs);
          quotient = quotient + (1 << (22 - i));
        end else begin
          ys = 2 * (ys + xs);
          quotient = quotient - (1 << (22 - i));
        end
      end

      // final rounding to the nearest multiple of 2^(23 - NI), ties to a multiple of 2^(24 - NI),
      // saturated at the top
      if (ys >= 0) begin
        if (ys - xs >= 0)
          quotient = (quotient == (1 << 23) - (1 << (23 - NI))) ? (1 << 23) - 1 : quotient + (1 << (23 - NI));
      end else begin
        if (ys + xs <= 0)
          quotient = quotient - (1 << (23 - NI));
      end
      return 24'(quotient);
    endfunction

    // capture and regression rows
    function void load_capture(input logic signed [15:0] xi[], xq[], yi[], yq[]);
      logic signed [15:0] drive_i;
      logic signed [15:0] drive_q;
      longint observed_re;
      longint observed_im;
      capture_length = xi.size();
      if (capture_length > CAPTURE_PAIRS) begin
        $error("capture of %0d pairs exceeds %0d", capture_length, CAPTURE_PAIRS);
        capture_length = CAPTURE_PAIRS;
      end
      for (int s = 0; s < capture_length; s++) begin
        sample_index[s] = index_of(xi[s], xq[s]);
        for (int b = 0; b < 2; b++) begin
          split(b, sample_index[s], xi[s], xq[s], drive_i, drive_q);
          sample_drive_i[b][s] = int'(drive_i);
          sample_drive_q[b][s] = int'(drive_q);
        end
        observed_re = round_half_up(longint'($signed(obs_gain)) * longint'(yi[s]), 13);
        observed_im = round_half_up(longint'($signed(obs_gain)) * longint'(yq[s]), 13);
        sample_error_re[s] = 2 * int'(xi[s]) - int'(observed_re);
        sample_error_im[s] = 2 * int'(xq[s]) - int'(observed_im);
      end
    endfunction

    function void regression_row(input int i);
      int drive_sample;
      int index_sample;
      longint u_re;
      longint u_im;
      longint idx;
      int j;
      for (int b = 0; b < 2; b++)
        for (int t = 0; t < TERMS; t++) begin
          drive_sample = i - TERM_DRIVE_LAG[t];
          index_sample = i - TERM_INDEX_LAG[t];
          u_re = (drive_sample >= 0) ? longint'(sample_drive_i[b][drive_sample]) : 0;
          u_im = (drive_sample >= 0) ? longint'(sample_drive_q[b][drive_sample]) : 0;
          idx = (index_sample >= 0) ? longint'(sample_index[index_sample]) : 0;
          j = (b * TERMS + t) * 3;
          row_re[j] = 24'(2 * u_re);
          row_im[j] = 24'(2 * u_im);
          row_re[j + 1] = 24'(round_half_up(u_re * idx, 5));
          row_im[j + 1] = 24'(round_half_up(u_im * idx, 5));
          row_re[j + 2] = 24'(round_half_up(u_re * idx * idx, 11));
          row_im[j + 2] = 24'(round_half_up(u_im * idx * idx, 11));
        end
      row_re[NCOEF] = 24'(sample_error_re[i]);
      row_im[NCOEF] = 24'(sample_error_im[i]);
    endfunction

    // QR update of R and z with the row in row_re, row_im
    function void rotate_row();
      logic signed [23:0] magnitude;
      direction_word_t phase;
      direction_word_t angle;

      for (int j = 0; j < NCOEF; j++) begin
        cordic_vector(row_re[j], row_im[j], K_INV, magnitude, phase);
        for (int k = j + 1; k <= NCOEF; k++)
          cordic_rotate(row_re[k], row_im[k], phase, K_INV, K_INV, row_re[k], row_im[k]);

        cordic_vector(r_re[j][j], magnitude, rls_scale, r_re[j][j], angle);
        for (int k = j + 1; k < NCOEF; k++) begin
          cordic_rotate(r_re[j][k], row_re[k], angle, rls_scale, K_INV, r_re[j][k], row_re[k]);
          cordic_rotate(r_im[j][k], row_im[k], angle, rls_scale, K_INV, r_im[j][k], row_im[k]);
        end
        cordic_rotate(z_re[j], row_re[NCOEF], angle, rls_scale, K_INV, z_re[j], row_re[NCOEF]);
        cordic_rotate(z_im[j], row_im[NCOEF], angle, rls_scale, K_INV, z_im[j], row_im[NCOEF]);

        row_re[j] = '0;
        row_im[j] = '0;
      end
    endfunction

    function void adapt(input logic signed [15:0] xi[], xq[], yi[], yq[], input bit from_start);
      load_capture(xi, xq, yi, yq);
      for (int i = from_start ? 0 : 2; i < capture_length; i++) begin
        regression_row(i);
        rotate_row();
      end
    endfunction

    // solve, clear and fill
    function void clear_rz();
      for (int j = 0; j < NCOEF; j++) begin
        for (int k = 0; k < NCOEF; k++) begin
          r_re[j][k] = (j == k) ? rls_delta : 24'sd0;
          r_im[j][k] = '0;
        end
        z_re[j] = '0;
        z_im[j] = '0;
      end
    endfunction

    // SOLVE (the name solve is a keyword of the language)
    function bit solve_update();
      logic signed [23:0] n_re;
      logic signed [23:0] n_im;
      longint pivot;
      bit out_of_range;

      out_of_range = 1'b0;
      for (int j = NCOEF - 1; j >= 0; j--) begin
        n_re = z_re[j];
        n_im = z_im[j];
        for (int k = j + 1; k < NCOEF; k++) begin
          n_re = linear_rotate(r_re[j][k], n_re, 24'(-int'(dc_re[k])));
          n_re = linear_rotate(r_im[j][k], n_re, dc_im[k]);
          n_im = linear_rotate(r_re[j][k], n_im, 24'(-int'(dc_im[k])));
          n_im = linear_rotate(r_im[j][k], n_im, 24'(-int'(dc_re[k])));
        end

        numerator_re[j] = n_re;
        numerator_im[j] = n_im;
        divisor[j] = r_re[j][j];
        pivot = longint'(r_re[j][j]);
        if (pivot <= 0 || abs_of(n_re) >= 2 * pivot) begin
          dc_re[j] = '0;
          out_of_range = 1'b1;
        end else
          dc_re[j] = linear_vector(r_re[j][j], n_re);
        if (pivot <= 0 || abs_of(n_im) >= 2 * pivot) begin
          dc_im[j] = '0;
          out_of_range = 1'b1;
        end else
          dc_im[j] = linear_vector(r_re[j][j], n_im);
      end

      for (int j = 0; j < NCOEF; j++) begin
        c_re[j] = 24'(saturate(longint'(c_re[j]) + round_half_up(longint'(dc_re[j]), int'(mu_shift)), 24));
        c_im[j] = 24'(saturate(longint'(c_im[j]) + round_half_up(longint'(dc_im[j]), int'(mu_shift)), 24));
      end

      clear_rz();
      last_range = out_of_range;
      return out_of_range;
    endfunction

    function void clear();
      clear_rz();
      for (int j = 0; j < NCOEF; j++) begin
        c_re[j] = '0;
        c_im[j] = '0;
      end
      for (int b = 0; b < 2; b++)
        c_re[b * TERMS * 3] = 24'sd4194304;
    endfunction

    function void fill();
      logic signed [23:0] bin_value;
      logic signed [23:0] h_re;
      logic signed [23:0] h_im;
      logic [13:0] entry_re;
      logic [13:0] entry_im;
      for (int tb = 0; tb < TABLES; tb++)
        for (int bin = 0; bin < 64; bin++) begin
          bin_value = 24'(bin << 16);
          h_re = linear_rotate(c_re[3 * tb + 2], c_re[3 * tb + 1], bin_value);
          h_re = linear_rotate(h_re, c_re[3 * tb], bin_value);
          h_im = linear_rotate(c_im[3 * tb + 2], c_im[3 * tb + 1], bin_value);
          h_im = linear_rotate(h_im, c_im[3 * tb], bin_value);
          entry_re = 14'(saturate(round_half_up(longint'(h_re), 10), 14));
          entry_im = 14'(saturate(round_half_up(longint'(h_im), 10), 14));
          table_entry[tb][bin] = {entry_re, entry_im};
        end
    endfunction

    static function longint abs_of(input logic signed [23:0] value);
      return (value < 0) ? -longint'(value) : longint'(value);
    endfunction

  endclass

endpackage
