// Run from the project root: make unit
module model_check_tb;
  import dpd_model_pkg::*;

  localparam int ROWS = 96;

  dpd_model model;
  int failures;
  int checks;
  int seed;
  real cordic_gain;

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 40)
        $display("FAIL %s", what);
    end
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic real abs_real(input real value);
    return (value < 0.0) ? -value : value;
  endfunction

  // breakpoints in ascending index order, or in any order when shuffled
  function automatic void random_breakpoints(input bit shuffled);
    int index_value;
    for (int b = 0; b < 2; b++) begin
      index_value = 0;
      for (int k = 0; k < 8; k++) begin
        if (shuffled)
          index_value = random_range(0, 63);
        else if (k > 0)
          index_value = random_range(index_value, 63);
        model.reg_write(16'h0020 + 16'(8 * b + k), 32'(index_value));
        model.reg_write(16'h0010 + 16'(8 * b + k),
                        {16'($urandom_range(0, 65535)), 16'(random_range(-1500, 1500))});
      end
    end
  endfunction

  function automatic void random_sample(input int limit, output logic signed [15:0] xi, xq);
    xi = 16'(random_range(-limit, limit));
    xq = 16'(random_range(-limit, limit));
  endfunction

  // split by the definition, in real numbers
  function automatic real split_real(input int branch, input int idx, input int x);
    int segment;
    int gain;
    int index_k;
    int gain_k;
    int slope_k;
    logic [31:0] word;
    segment = 0;
    for (int k = 1; k < 8; k++)
      if (int'(model.reg_read(16'h0020 + 16'(8 * branch + k))) <= idx)
        segment++;
    index_k = int'(model.reg_read(16'h0020 + 16'(8 * branch + segment)));
    word = model.reg_read(16'h0010 + 16'(8 * branch + segment));
    gain_k = int'(word[31:16]);
    slope_k = int'($signed(word[15:0]));
    gain = gain_k + slope_k * (idx - index_k);
    if (gain < 0)
      gain = 0;
    if (gain > 65535)
      gain = 65535;
    return real'(gain) * real'(x) / 32768.0;
  endfunction

  function automatic real saturate_real(input real value, input int width);
    real limit;
    limit = 2.0 ** (width - 1);
    if (value > limit - 1.0)
      return limit - 1.0;
    if (value < -limit)
      return -limit;
    return value;
  endfunction

  // register file
  task automatic test_registers();
    logic [31:0] value;
    model.reset();
    check(model.reg_read(16'h0000) == 32'h4450, "ID");
    check(model.reg_read(16'h0001) == {16'h0, 8'(FWD_LATENCY), 8'(TERMS)}, "PARAMS");
    model.reg_write(16'h0000, 32'hffff_ffff);
    check(model.reg_read(16'h0000) == 32'h4450, "ID is read only");
    check(model.reg_read(16'h0002) == 0 && model.reg_read(16'h0003) == 0, "STATE and STICKY read zero");

    model.reg_write(16'h0017, 32'hdead_beef);
    check(model.reg_read(16'h0017) == 32'hdead_beef, "BP_GS");
    model.reg_write(16'h002f, 32'hffff_ffff);
    check(model.reg_read(16'h002f) == 32'h3f, "BP_IDX width");
    model.reg_write(16'h0030, 32'hffff_ffff);
    check(model.reg_read(16'h0030) == 32'h1ff, "CAP_LEN width");
    model.reg_write(16'h0031, 32'hffff_ffff);
    check(model.reg_read(16'h0031) == 32'h3ff, "CAP_DELAY width");
    model.reg_write(16'h0032, 32'hffff_ffff);
    check(model.reg_read(16'h0032) == 32'hffff, "CAP_OFFSET width");
    model.reg_write(16'h0033, 32'hffff_ffff);
    check(model.reg_read(16'h0033) == 32'hffff, "OBS_GAIN width");
    model.reg_write(16'h0034, 32'hffff_ffff);
    check(model.reg_read(16'h0034) == 32'h3ffff, "RLS_SCALE width");
    model.reg_write(16'h0035, 32'hffff_ffff);
    check(model.reg_read(16'h0035) == 32'hff_ffff, "RLS_DELTA width");
    model.reg_write(16'h0036, 32'hffff_ffff);
    check(model.reg_read(16'h0036) == 32'h7, "MU_SHIFT width");

    model.reg_write(16'h1000 + 16'(64 * TABLES - 1), 32'hffff_ffff);
    check(model.reg_read(16'h1000 + 16'(64 * TABLES - 1)) == 32'h0fff_ffff, "TABLE width");
    model.reg_write(16'h1000 + 16'(64 * TABLES), 32'h1234);
    check(model.reg_read(16'h1000 + 16'(64 * TABLES)) == 0, "TABLE beyond the last table");
    model.reg_write(16'h2000 + 16'(2 * NCOEF - 1), 32'h0080_0001);
    check(model.reg_read(16'h2000 + 16'(2 * NCOEF - 1)) == 32'hff80_0001, "COEF_IM sign extension");
    model.reg_write(16'h2000, 32'hff7f_ffff);
    check(model.reg_read(16'h2000) == 32'h007f_ffff, "COEF_RE keeps 24 bits");
    check(model.reg_read(16'h2000 + 16'(2 * NCOEF)) == 0, "COEF beyond the last coefficient");
    check(model.reg_read(16'h0037) == 0 && model.reg_read(16'h0004) == 0, "unlisted addresses");

    model.reset();
    value = model.reg_read(16'h1000 + 16'(64 * TABLES - 1));
    check(model.reg_read(16'h0017) == 0 && model.reg_read(16'h0035) == 0, "reset clears registers");
    check(value == 32'h0fff_ffff && model.reg_read(16'h2000) == 32'h007f_ffff, "reset keeps memories");
  endtask

  // forward path: rounding, identity tables and the lagging term
  task automatic test_forward();
    logic signed [15:0] xi;
    logic signed [15:0] xq;
    logic signed [15:0] ui;
    logic signed [15:0] uq;
    logic signed [15:0] out[4];
    logic [27:0] entry;
    bit valid;
    bit out_valid;
    bit identity;
    int idx;
    int history_index[3];
    real expect_re;
    real expect_im;
    real previous_re[2];
    real previous_im[2];
    real power;

    // rounding half up in the split and the output, with every index on breakpoint 7
    model.reset();
    model.reg_write(16'h0017, 32'h4000_0000);
    model.split(0, 0, 16'sd1, -16'sd1, ui, uq);
    check(ui == 1 && uq == 0, "split rounds half up");
    model.reg_write(16'h0017, 32'h8000_0000);
    model.reg_write(16'h1000, {14'd2048, 14'd0});
    model.burst_start();
    model.fwd_step(1'b1, 16'sd1, -16'sd1, out_valid, out[0], out[1], out[2], out[3]);
    check(out[0] == 1 && out[1] == 0, "output rounds half up");

    // identity tables from CLEAR and FILL
    model.reset();
    random_breakpoints(1'b0);
    model.reg_write(16'h0035, 32'd6554);
    model.clear();
    model.fill();

    identity = 1'b1;
    for (int tb = 0; tb < TABLES; tb++)
      for (int i = 0; i < 64; i++) begin
        entry = (tb % TERMS == 0) ? {14'd4096, 14'd0} : 28'd0;
        if (model.table_entry[tb][i] != entry)
          identity = 1'b0;
      end
    check(identity, "fill after clear gives identity tables");

    // split against its definition
    for (int n = 0; n < 2000; n++) begin
      random_sample(32767, xi, xq);
      idx = model.index_of(xi, xq);
      power = real'(xi) * real'(xi) + real'(xq) * real'(xq);
      check(idx == (power >= 1073741824.0 ? 63 : int'($floor(power / 16777216.0))), "index");
      for (int b = 0; b < 2; b++) begin
        model.split(b, idx, xi, xq, ui, uq);
        check(abs_real(real'(ui) - saturate_real(split_real(b, idx, xi), 16)) <= 0.5 &&
              abs_real(real'(uq) - saturate_real(split_real(b, idx, xq), 16)) <= 0.5, "split");
      end
    end

    // identity: each output is its drive
    model.burst_start();
    for (int n = 0; n < 2000; n++) begin
      valid = ($urandom % 8) != 0;
      random_sample(32767, xi, xq);
      model.fwd_step(valid, xi, xq, out_valid, out[0], out[1], out[2], out[3]);
      check(out_valid == valid, "output valid follows the sample");
      idx = model.index_of(xi, xq);
      for (int b = 0; b < 2; b++) begin
        model.split(b, idx, xi, xq, ui, uq);
        if (valid)
          check(out[2 * b] == ui && out[2 * b + 1] == uq, "identity table output equals drive");
        else
          check(out[2 * b] == 0 && out[2 * b + 1] == 0, "output zero without a sample");
      end
    end

    // lagging term alone: y(n) = u(n - 1) T1[idx(n - 2)]
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < 64; i++) begin
        model.reg_write(16'h1000 + 16'(64 * (b * TERMS) + i), 32'h0);
        model.reg_write(16'h1000 + 16'(64 * (b * TERMS + 1) + i), 32'($urandom) & 32'h0fff_ffff);
      end
    for (int burst = 0; burst < 3; burst++) begin
      model.burst_start();
      history_index = '{0, 0, 0};
      previous_re = '{0.0, 0.0};
      previous_im = '{0.0, 0.0};
      for (int n = 0; n < 300; n++) begin
        valid = ($urandom % 6) != 0;
        random_sample(20000, xi, xq);
        model.fwd_step(valid, xi, xq, out_valid, out[0], out[1], out[2], out[3]);
        if (!valid) begin
          xi = 0;
          xq = 0;
        end
        idx = model.index_of(xi, xq);
        history_index[2] = history_index[1];
        history_index[1] = history_index[0];
        history_index[0] = idx;

        entry = model.table_entry[1][history_index[2]];
        expect_re = (previous_re[0] * real'($signed(entry[27:14])) -
                     previous_im[0] * real'($signed(entry[13:0]))) / 4096.0;
        expect_im = (previous_re[0] * real'($signed(entry[13:0])) +
                     previous_im[0] * real'($signed(entry[27:14]))) / 4096.0;
        if (valid)
          check(abs_real(real'(out[0]) - saturate_real(expect_re, 16)) <= 1.0 &&
                abs_real(real'(out[1]) - saturate_real(expect_im, 16)) <= 1.0, "lagging term, main");
        entry = model.table_entry[TERMS + 1][history_index[2]];
        expect_re = (previous_re[1] * real'($signed(entry[27:14])) -
                     previous_im[1] * real'($signed(entry[13:0]))) / 4096.0;
        expect_im = (previous_re[1] * real'($signed(entry[13:0])) +
                     previous_im[1] * real'($signed(entry[27:14]))) / 4096.0;
        if (valid)
          check(abs_real(real'(out[2]) - saturate_real(expect_re, 16)) <= 1.0 &&
                abs_real(real'(out[3]) - saturate_real(expect_im, 16)) <= 1.0, "lagging term, peak");

        for (int b = 0; b < 2; b++) begin
          model.split(b, idx, xi, xq, ui, uq);
          previous_re[b] = real'(ui);
          previous_im[b] = real'(uq);
        end
      end
    end
  endtask

  // clip flags at full scale and one LSB beyond it, with T0[63] = 4097 / 4096 in the clipping branch
  task automatic test_clip();
    bit out_valid;
    logic signed [15:0] out[4];
    int sample_i[8] = '{32759, 32760, -32760, -32761, 0, 0, 0, 0};
    int sample_q[8] = '{0, 0, 0, 0, 32759, 32760, -32760, -32761};
    int result[8] = '{32767, 32768, -32768, -32769, 32767, 32768, -32768, -32769};

    for (int b = 0; b < 2; b++) begin
      model.reset();
      model.reg_write(16'h0017 + 16'(8 * b), 32'h8000_0000);
      for (int tb = 0; tb < TABLES; tb++)
        for (int i = 0; i < 64; i++)
          model.reg_write(16'h1000 + 16'(64 * tb + i), (tb % TERMS == 0) ? {4'h0, 14'd4096, 14'd0} : 32'h0);
      model.reg_write(16'h1000 + 16'(64 * b * TERMS + 63), {4'h0, 14'd4097, 14'd0});
      model.burst_start();
      for (int n = 0; n < 8; n++) begin
        model.fwd_step(1'b1, 16'(sample_i[n]), 16'(sample_q[n]), out_valid, out[0], out[1], out[2], out[3]);
        check(model.clip[b] == (result[n] > 32767 || result[n] < -32768) && !model.clip[1 - b],
              $sformatf("clip of branch %0d for rounded result %0d", b, result[n]));
        check(out[2 * b + (n / 4)] == 16'(result[n] > 32767 ? 32767 : result[n] < -32768 ? -32768 : result[n]),
              $sformatf("saturated output of branch %0d for rounded result %0d", b, result[n]));
        model.fwd_step(1'b0, 16'sd0, 16'sd0, out_valid, out[0], out[1], out[2], out[3]);
      end
      check(model.reg_read(16'h0003) == 32'h20 << b, "STICKY holds the clip of its own branch");
      model.reg_write(16'h0003, 32'hffff_ff9f);
      check(model.reg_read(16'h0003) == 32'h20 << b, "STICKY clip bit kept by a write of 0");
      model.reg_write(16'h0003, 32'h20 << b);
      check(model.reg_read(16'h0003) == 0, "STICKY clip bit cleared by a write of 1");

      // A lagging term can clip in a cycle without a sample, which never counts.
      model.reg_write(16'h1000 + 16'(64 * (b * TERMS + 1)), {4'h0, 14'd8191, 14'd0});
      model.burst_start();
      model.fwd_step(1'b1, 16'sd30000, 16'sd0, out_valid, out[0], out[1], out[2], out[3]);
      check(!model.clip[b], "no clip below full scale");
      model.fwd_step(1'b0, 16'sd0, 16'sd0, out_valid, out[0], out[1], out[2], out[3]);
      check(!model.clip[b], "no clip without a sample");
      model.fwd_step(1'b1, 16'sd0, 16'sd0, out_valid, out[0], out[1], out[2], out[3]);
      model.burst_start();
      model.fwd_step(1'b1, 16'sd30000, 16'sd0, out_valid, out[0], out[1], out[2], out[3]);
      model.fwd_step(1'b1, 16'sd0, 16'sd0, out_valid, out[0], out[1], out[2], out[3]);
      check(model.clip[b] && out[2 * b] == 16'sd32767, "clip of the lagging term with a sample");
    end
  endtask

  // rotation unit against real arithmetic
  task automatic test_rotation();
    logic signed [23:0] x;
    logic signed [23:0] y;
    logic signed [23:0] u;
    logic signed [23:0] w;
    logic signed [23:0] magnitude;
    logic signed [23:0] x_out;
    logic signed [23:0] y_out;
    logic signed [23:0] z;
    logic signed [23:0] result;
    direction_word_t word;
    real angle;
    real expect_x;
    real expect_y;
    real length;
    real tolerance;

    for (int n = 0; n < 3000; n++) begin
      x = 24'(random_range(-(1 << 22), 1 << 22) >>> random_range(0, 20));
      y = 24'(random_range(-(1 << 22), 1 << 22) >>> random_range(0, 20));
      if (x == 0 && y == 0)
        continue;
      length = $sqrt(real'(x) * real'(x) + real'(y) * real'(y));
      tolerance = 3.0 + 4.0e-6 * length;
      dpd_model::cordic_vector(x, y, K_INV, magnitude, word);
      check(word.zero == (y == 0 && x > 0) && abs_real(real'(magnitude) - length) <= tolerance,
            "vectoring magnitude");

      dpd_model::cordic_rotate(x, y, word, K_INV, K_INV, x_out, y_out);
      check(abs_real(real'(x_out) - length) <= tolerance && abs_real(real'(y_out)) <= tolerance,
            "rotation onto the real axis");

      u = 24'(random_range(-(1 << 22), 1 << 22));
      w = 24'(random_range(-(1 << 22), 1 << 22));
      // The stored angle is only as fine as the vectored input allows, hence the term in 1 / length.
      angle = $atan2(real'(y), real'(x));
      expect_x = real'(u) * $cos(angle) + real'(w) * $sin(angle);
      expect_y = real'(w) * $cos(angle) - real'(u) * $sin(angle);
      tolerance = 3.0 + (4.0e-6 + 4.0 / length) * $sqrt(real'(u) * real'(u) + real'(w) * real'(w));
      dpd_model::cordic_rotate(u, w, word, K_INV, K_INV, x_out, y_out);
      check(abs_real(real'(x_out) - expect_x) <= tolerance &&
            abs_real(real'(y_out) - expect_y) <= tolerance, "rotation by a stored word");

      // scale constant applied to the output, unless the word bypasses
      dpd_model::cordic_rotate(u, w, word, 18'd65536, 18'd98304, x_out, y_out);
      if (word.zero)
        check(x_out == u && y_out == w, "bypassed rotation");
      else
        check(abs_real(real'(x_out) - 0.5 * cordic_gain * expect_x) <= tolerance &&
              abs_real(real'(y_out) - 0.75 * cordic_gain * expect_y) <= tolerance, "rotation scale");
    end

    // After the quadrant step, y ends at -1 after four steps. The truncating shift of -1 stays -1,
    // so x gains one unit in each of the last 16 iterations and leaves as 24, which K_INV takes to 4.
    dpd_model::cordic_vector(-24'sd1, 24'sd0, K_INV, magnitude, word);
    check(!word.zero && magnitude == 4 && word.steps == 20'h00001 && word.quadrant, "vectoring of (-1, 0)");

    // vectors on the positive x axis, zero included, bypass
    dpd_model::cordic_vector(24'sd0, 24'sd0, K_INV, magnitude, word);
    check(word.zero && magnitude == 0, "zero vector sets the zero flag");
    dpd_model::cordic_vector(24'sd1, 24'sd0, 18'd79438, magnitude, word);
    check(word.zero && magnitude == 1, "vectoring of (1, 0) is bypassed");
    dpd_model::cordic_vector(24'sd8388607, 24'sd0, K_INV, magnitude, word);
    check(word.zero && magnitude == 24'sd8388607, "vectoring of full scale on the x axis is bypassed");
    for (int n = 0; n < 100; n++) begin
      u = 24'($urandom);
      w = 24'($urandom);
      dpd_model::cordic_rotate(u, w, word, K_INV, 18'd79438, x_out, y_out);
      check(x_out == u && y_out == w, "rotation with the zero flag passes its input");
    end
    dpd_model::cordic_vector(24'sd0, 24'sd5, K_INV, magnitude, word);
    check(!word.zero && magnitude == 5, "a nonzero vector on an axis is not bypassed");

    // A zero multiplier still takes the first step up and then 19 steps down, leaving x 2^-19.
    check(dpd_model::linear_rotate(24'sd2097152, 24'sd0, 24'sd0) == 4 &&
          dpd_model::linear_rotate(-24'sd2097152, 24'sd0, 24'sd0) == -4, "linear rotation by zero");

    // linear rotation and vectoring
    for (int n = 0; n < 3000; n++) begin
      x = 24'(random_range(-(1 << 21), 1 << 21));
      y = 24'(random_range(-(1 << 21), 1 << 21));
      z = 24'(random_range(-(1 << 23), (1 << 23) - 1));
      result = dpd_model::linear_rotate(x, y, z);
      expect_y = real'(y) + real'(x) * real'(z) / 4194304.0;
      check(abs_real(real'(result) - expect_y) <= 3.0 + abs_real(real'(x)) * 2.0e-6,
            "linear rotation");

      // the quotient step assumes a positive divisor, as SOLVE's pivot check ensures
      x = 24'(random_range(1 << 10, 1 << 22));
      y = 24'(int'(real'(x) * real'(random_range(-1999, 1999)) / 1000.0));
      result = dpd_model::linear_vector(x, y);
      check(abs_real(real'(result) - 4194304.0 * real'(y) / real'(x)) <= 4.0, "linear vectoring");

      // a small numerator of either sign, and zero, at any pivot
      y = 24'(random_range(-16, 16));
      result = dpd_model::linear_vector(x, y);
      check(abs_real(real'(result) - 4194304.0 * real'(y) / real'(x)) <= 4.0, "linear vectoring of a small numerator");
      check(y != 0 || result == 0, "linear vectoring of zero");
    end
  endtask

  // regression rows against their definition
  task automatic test_rows();
    logic signed [15:0] xi[];
    logic signed [15:0] xq[];
    logic signed [15:0] yi[];
    logic signed [15:0] yq[];
    int idx[];
    int j;
    int drive_sample;
    int index_sample;
    real u_re;
    real u_im;
    real power;

    model.reset();
    random_breakpoints(1'b1);
    model.reg_write(16'h0033, 32'(random_range(-32768, 32767)) & 32'hffff);
    xi = new[64];
    xq = new[64];
    yi = new[64];
    yq = new[64];
    idx = new[64];
    for (int s = 0; s < 64; s++) begin
      random_sample(32767, xi[s], xq[s]);
      random_sample(32767, yi[s], yq[s]);
      idx[s] = model.index_of(xi[s], xq[s]);
    end
    model.load_capture(xi, xq, yi, yq);

    for (int i = 0; i < 64; i++) begin
      model.regression_row(i);
      for (int b = 0; b < 2; b++)
        for (int t = 0; t < TERMS; t++) begin
          drive_sample = i - TERM_DRIVE_LAG[t];
          index_sample = i - TERM_INDEX_LAG[t];
          u_re = 0.0;
          u_im = 0.0;
          if (drive_sample >= 0) begin
            u_re = saturate_real(split_real(b, idx[drive_sample], xi[drive_sample]), 16);
            u_im = saturate_real(split_real(b, idx[drive_sample], xq[drive_sample]), 16);
          end
          power = (index_sample >= 0) ? real'(idx[index_sample]) / 64.0 : 0.0;
          for (int p = 0; p < 3; p++) begin
            j = (b * TERMS + t) * 3 + p;
            check(abs_real(real'(model.row_re[j]) - 2.0 * u_re * power ** p) <= 2.0 &&
                  abs_real(real'(model.row_im[j]) - 2.0 * u_im * power ** p) <= 2.0,
                  "regression entry");
          end
        end
      check(abs_real(real'(model.row_re[NCOEF]) -
                     2.0 * (real'(xi[i]) - real'($signed(model.obs_gain)) * real'(yi[i]) / 16384.0)) <= 0.5 &&
            abs_real(real'(model.row_im[NCOEF]) -
                     2.0 * (real'(xq[i]) - real'($signed(model.obs_gain)) * real'(yq[i]) / 16384.0)) <= 0.5,
            "desired value");
    end

    // known rows: u = +-1 at index 32 puts phi_p1, phi_p2 and e exactly on a half
    model.reset();
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < 8; k++)
        model.reg_write(16'h0010 + 16'(8 * b + k), 32'h0001_0000);
    model.reg_write(16'h0033, 32'd1);
    xi = '{16'sd23171, -16'sd23171, 16'sd0};
    xq = '{16'sd0, 16'sd0, 16'sd0};
    yi = '{16'sd4096, -16'sd4096, 16'sd0};
    yq = '{16'sd0, 16'sd0, 16'sd0};
    model.load_capture(xi, xq, yi, yq);
    model.regression_row(0);
    check(model.row_re[0] == 2 && model.row_re[1] == 1 && model.row_re[2] == 1 && model.row_re[3] == 0 &&
          model.row_re[NCOEF] == 46341, "row 0 rounds half up");
    model.regression_row(1);
    check(model.row_re[0] == -2 && model.row_re[1] == -1 && model.row_re[2] == 0 && model.row_re[3] == 2 &&
          model.row_re[4] == 0 && model.row_re[5] == 0 && model.row_re[NCOEF] == -46342,
          "row 1 rounds half up");
    model.regression_row(2);
    check(model.row_re[0] == 0 && model.row_re[3] == -2 && model.row_re[4] == -1 && model.row_re[5] == 0,
          "row 2 reads the index two samples back");
  endtask

  // QR update: R^H R and R^H z against the weighted sums, then the back-substitution
  task automatic test_qr();
    real gram_re[NCOEF][NCOEF];
    real gram_im[NCOEF][NCOEF];
    real cross_re[NCOEF];
    real cross_im[NCOEF];
    real a_re[NCOEF + 1];
    real a_im[NCOEF + 1];
    real top_re[NCOEF + 1];
    real top_im[NCOEF + 1];
    real lambda;
    real delta;
    real sum_re;
    real sum_im;
    real largest;
    real worst;
    real residual;
    logic signed [23:0] saved_r_re[NCOEF][NCOEF];
    logic signed [23:0] saved_r_im[NCOEF][NCOEF];
    logic signed [23:0] saved_z_re[NCOEF];
    logic signed [23:0] saved_z_im[NCOEF];
    bit triangular;
    bit bypassed;
    bit out_of_range;

    model.reset();
    model.reg_write(16'h0034, 32'd79438);
    model.reg_write(16'h0035, 32'd16384);
    model.clear();
    lambda = (79438.0 / 131072.0 * cordic_gain) ** 2;
    delta = (16384.0 / 65536.0) ** 2;
    for (int j = 0; j < NCOEF; j++) begin
      for (int k = 0; k < NCOEF; k++) begin
        gram_re[j][k] = (j == k) ? delta : 0.0;
        gram_im[j][k] = 0.0;
      end
      cross_re[j] = 0.0;
      cross_im[j] = 0.0;
    end

    for (int i = 0; i < ROWS; i++) begin
      for (int j = 0; j <= NCOEF; j++) begin
        if (j == NCOEF) begin
          model.row_re[j] = 24'(random_range(-6000, 6000));
          model.row_im[j] = 24'(random_range(-6000, 6000));
        end else if (j == 0 && i % 7 == 3) begin
          model.row_re[j] = '0;
          model.row_im[j] = '0;
        end else begin
          model.row_re[j] = 24'(random_range(-60000, 60000));
          model.row_im[j] = 24'(random_range(-60000, 60000));
        end
        a_re[j] = real'(model.row_re[j]) / 65536.0;
        a_im[j] = real'(model.row_im[j]) / 65536.0;
      end
      for (int k = 0; k < NCOEF; k++) begin
        top_re[k] = real'(model.r_re[0][k]) / 65536.0;
        top_im[k] = real'(model.r_im[0][k]) / 65536.0;
      end
      top_re[NCOEF] = real'(model.z_re[0]) / 65536.0;
      top_im[NCOEF] = real'(model.z_im[0]) / 65536.0;
      bypassed = (model.row_re[0] == 0 && model.row_im[0] == 0);
      model.rotate_row();

      // A zero first element bypasses column 0, so row 0 of R and z keeps its weight that row.
      for (int j = 0; j < NCOEF; j++) begin
        for (int k = 0; k < NCOEF; k++) begin
          gram_re[j][k] = lambda * (gram_re[j][k] + a_re[j] * a_re[k] + a_im[j] * a_im[k]);
          gram_im[j][k] = lambda * (gram_im[j][k] + a_re[j] * a_im[k] - a_im[j] * a_re[k]);
          if (bypassed) begin
            gram_re[j][k] += (1.0 - lambda) * (top_re[j] * top_re[k] + top_im[j] * top_im[k]);
            gram_im[j][k] += (1.0 - lambda) * (top_re[j] * top_im[k] - top_im[j] * top_re[k]);
          end
        end
        cross_re[j] = lambda * (cross_re[j] + a_re[j] * a_re[NCOEF] + a_im[j] * a_im[NCOEF]);
        cross_im[j] = lambda * (cross_im[j] + a_re[j] * a_im[NCOEF] - a_im[j] * a_re[NCOEF]);
        if (bypassed) begin
          cross_re[j] += (1.0 - lambda) * (top_re[j] * top_re[NCOEF] + top_im[j] * top_im[NCOEF]);
          cross_im[j] += (1.0 - lambda) * (top_re[j] * top_im[NCOEF] - top_im[j] * top_re[NCOEF]);
        end
      end
    end

    triangular = 1'b1;
    for (int j = 0; j < NCOEF; j++) begin
      if (model.r_re[j][j] <= 0 || model.r_im[j][j] != 0)
        triangular = 1'b0;
      for (int k = 0; k < j; k++)
        if (model.r_re[j][k] != 0 || model.r_im[j][k] != 0)
          triangular = 1'b0;
    end
    check(triangular, "R upper triangular with a positive real diagonal");

    largest = 0.0;
    worst = 0.0;
    for (int j = 0; j < NCOEF; j++)
      for (int k = 0; k < NCOEF; k++) begin
        sum_re = 0.0;
        sum_im = 0.0;
        for (int m = 0; m <= j && m <= k; m++) begin
          sum_re += (real'(model.r_re[m][j]) * real'(model.r_re[m][k]) +
                     real'(model.r_im[m][j]) * real'(model.r_im[m][k])) / 4294967296.0;
          sum_im += (real'(model.r_re[m][j]) * real'(model.r_im[m][k]) -
                     real'(model.r_im[m][j]) * real'(model.r_re[m][k])) / 4294967296.0;
        end
        if (abs_real(gram_re[j][k]) > largest)
          largest = abs_real(gram_re[j][k]);
        if (abs_real(sum_re - gram_re[j][k]) > worst)
          worst = abs_real(sum_re - gram_re[j][k]);
        if (abs_real(sum_im - gram_im[j][k]) > worst)
          worst = abs_real(sum_im - gram_im[j][k]);
      end
    // Rounding in every rotation leaves R a few LSB from the exact factor, which comes to about 3e-4
    // of the largest entry here.
    $display("QR: R^H R against the weighted sum, worst %g of largest %g", worst, largest);
    check(worst <= 1.0e-3 * largest, "R^H R");

    largest = 0.0;
    worst = 0.0;
    for (int j = 0; j < NCOEF; j++) begin
      sum_re = 0.0;
      sum_im = 0.0;
      for (int m = 0; m <= j; m++) begin
        sum_re += (real'(model.r_re[m][j]) * real'(model.z_re[m]) +
                   real'(model.r_im[m][j]) * real'(model.z_im[m])) / 4294967296.0;
        sum_im += (real'(model.r_re[m][j]) * real'(model.z_im[m]) -
                   real'(model.r_im[m][j]) * real'(model.z_re[m])) / 4294967296.0;
      end
      if (abs_real(cross_re[j]) > largest)
        largest = abs_real(cross_re[j]);
      if (abs_real(sum_re - cross_re[j]) > worst)
        worst = abs_real(sum_re - cross_re[j]);
      if (abs_real(sum_im - cross_im[j]) > worst)
        worst = abs_real(sum_im - cross_im[j]);
    end
    $display("QR: R^H z against the weighted sum, worst %g of largest %g", worst, largest);
    check(worst <= 5.0e-3 * largest, "R^H z");

    // back-substitution residual R dc - z
    saved_r_re = model.r_re;
    saved_r_im = model.r_im;
    saved_z_re = model.z_re;
    saved_z_im = model.z_im;
    model.reg_write(16'h0036, 32'd0);
    out_of_range = model.solve_update();
    worst = 0.0;
    for (int j = 0; j < NCOEF; j++) begin
      sum_re = -real'(saved_z_re[j]) / 65536.0;
      sum_im = -real'(saved_z_im[j]) / 65536.0;
      for (int k = j; k < NCOEF; k++) begin
        sum_re += (real'(saved_r_re[j][k]) * real'(model.dc_re[k]) -
                   real'(saved_r_im[j][k]) * real'(model.dc_im[k])) / 274877906944.0;
        sum_im += (real'(saved_r_re[j][k]) * real'(model.dc_im[k]) +
                   real'(saved_r_im[j][k]) * real'(model.dc_re[k])) / 274877906944.0;
      end
      residual = abs_real(sum_re) > abs_real(sum_im) ? abs_real(sum_re) : abs_real(sum_im);
      if (residual > worst)
        worst = residual;
    end
    $display("SOLVE: worst residual of R dc - z %g, range flag %0d", worst, out_of_range);
    check(!out_of_range && worst <= 1.0e-3, "R dc = z");
  endtask

  // weighted least squares in real arithmetic, on the augmented normal equations
  real normal_re[NCOEF][NCOEF + 1];
  real normal_im[NCOEF][NCOEF + 1];

  function automatic void least_squares(output real solution_re[NCOEF], output real solution_im[NCOEF]);
    real factor_re;
    real factor_im;
    real pivot;
    real sum_re;
    real sum_im;
    for (int c = 0; c < NCOEF; c++)
      for (int r = c + 1; r < NCOEF; r++) begin
        pivot = normal_re[c][c] * normal_re[c][c] + normal_im[c][c] * normal_im[c][c];
        factor_re = (normal_re[r][c] * normal_re[c][c] + normal_im[r][c] * normal_im[c][c]) / pivot;
        factor_im = (normal_im[r][c] * normal_re[c][c] - normal_re[r][c] * normal_im[c][c]) / pivot;
        for (int k = c; k <= NCOEF; k++) begin
          sum_re = factor_re * normal_re[c][k] - factor_im * normal_im[c][k];
          sum_im = factor_re * normal_im[c][k] + factor_im * normal_re[c][k];
          normal_re[r][k] -= sum_re;
          normal_im[r][k] -= sum_im;
        end
      end
    for (int r = NCOEF - 1; r >= 0; r--) begin
      sum_re = normal_re[r][NCOEF];
      sum_im = normal_im[r][NCOEF];
      for (int k = r + 1; k < NCOEF; k++) begin
        sum_re -= normal_re[r][k] * solution_re[k] - normal_im[r][k] * solution_im[k];
        sum_im -= normal_re[r][k] * solution_im[k] + normal_im[r][k] * solution_re[k];
      end
      pivot = normal_re[r][r] * normal_re[r][r] + normal_im[r][r] * normal_im[r][r];
      solution_re[r] = (sum_re * normal_re[r][r] + sum_im * normal_im[r][r]) / pivot;
      solution_im[r] = (sum_im * normal_re[r][r] - sum_re * normal_im[r][r]) / pivot;
    end
  endfunction

  function automatic real distance(input real a_re[NCOEF], input real a_im[NCOEF],
                                   input real b_re[NCOEF], input real b_im[NCOEF]);
    real sum;
    sum = 0.0;
    for (int j = 0; j < NCOEF; j++)
      sum += (a_re[j] - b_re[j]) ** 2 + (a_im[j] - b_im[j]) ** 2;
    return $sqrt(sum);
  endfunction

  // ADAPT and SOLVE recover a known update from pairs that fit it exactly
  task automatic test_recovery();
    logic signed [15:0] xi[];
    logic signed [15:0] xq[];
    logic signed [15:0] yi[];
    logic signed [15:0] yq[];
    real truth_re[NCOEF];
    real truth_im[NCOEF];
    real exact_re[NCOEF];
    real exact_im[NCOEF];
    real found_re[NCOEF];
    real found_im[NCOEF];
    real zero[NCOEF];
    real a_re[NCOEF + 1];
    real a_im[NCOEF + 1];
    real e_re;
    real e_im;
    real lambda;
    real magnitude;
    real phase;
    real y_re;
    real y_im;
    real size;
    real exact_error;
    real model_error;
    real model_to_exact;
    bit in_range;
    bit moved;
    logic signed [23:0] c_before_re[NCOEF];
    logic signed [23:0] c_before_im[NCOEF];
    bit out_of_range;

    model.reset();
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < 8; k++) begin
        model.reg_write(16'h0020 + 16'(8 * b + k), 32'(k == 0 ? 0 : (b == 0 ? 63 : 6 + 4 * k)));
        model.reg_write(16'h0010 + 16'(8 * b + k), b == 0 ? 32'h8000_0000 : {16'(8000 * k), 16'd2400});
      end
    model.reg_write(16'h0033, 32'd24576);
    model.reg_write(16'h0034, 32'd79438);
    model.reg_write(16'h0035, 32'd655);
    model.reg_write(16'h0036, 32'd0);
    model.clear();
    c_before_re = model.c_re;
    c_before_im = model.c_im;

    for (int j = 0; j < NCOEF; j++) begin
      truth_re[j] = real'(random_range(-1000, 1000)) / 20000.0;
      truth_im[j] = real'(random_range(-1000, 1000)) / 20000.0;
      zero[j] = 0.0;
    end

    // samples uniform in power up to 0.9 of full scale
    xi = new[CAPTURE_PAIRS];
    xq = new[CAPTURE_PAIRS];
    yi = new[CAPTURE_PAIRS];
    yq = new[CAPTURE_PAIRS];
    for (int s = 0; s < CAPTURE_PAIRS; s++) begin
      magnitude = 0.9 * 32767.0 * $sqrt(real'($urandom % 10000) / 10000.0);
      phase = 6.283185307179586 * real'($urandom % 10000) / 10000.0;
      xi[s] = 16'(int'(magnitude * $cos(phase)));
      xq[s] = 16'(int'(magnitude * $sin(phase)));
      yi[s] = 0;
      yq[s] = 0;
    end
    model.load_capture(xi, xq, yi, yq);

    // With g_obs = 1.5, y = (2 x - e) / 3 makes the desired value e = sum a_j dc_j
    in_range = 1'b1;
    for (int i = 0; i < CAPTURE_PAIRS; i++) begin
      model.regression_row(i);
      e_re = 0.0;
      e_im = 0.0;
      for (int j = 0; j < NCOEF; j++) begin
        e_re += real'(model.row_re[j]) * truth_re[j] - real'(model.row_im[j]) * truth_im[j];
        e_im += real'(model.row_re[j]) * truth_im[j] + real'(model.row_im[j]) * truth_re[j];
      end
      y_re = (2.0 * real'(xi[i]) - e_re) / 3.0;
      y_im = (2.0 * real'(xq[i]) - e_im) / 3.0;
      if (saturate_real(y_re, 16) != y_re || saturate_real(y_im, 16) != y_im)
        in_range = 1'b0;
      yi[i] = 16'(int'(saturate_real(y_re, 16)));
      yq[i] = 16'(int'(saturate_real(y_im, 16)));
    end
    check(in_range, "observations in range");

    // exact weighted least squares over the same rows
    model.load_capture(xi, xq, yi, yq);
    lambda = (79438.0 / 131072.0 * cordic_gain) ** 2;
    for (int j = 0; j < NCOEF; j++)
      for (int k = 0; k <= NCOEF; k++) begin
        normal_re[j][k] = (j == k) ? (655.0 / 65536.0) ** 2 : 0.0;
        normal_im[j][k] = 0.0;
      end
    for (int i = 0; i < CAPTURE_PAIRS; i++) begin
      model.regression_row(i);
      for (int j = 0; j <= NCOEF; j++) begin
        a_re[j] = real'(model.row_re[j]) / 65536.0;
        a_im[j] = real'(model.row_im[j]) / 65536.0;
      end
      for (int j = 0; j < NCOEF; j++)
        for (int k = 0; k <= NCOEF; k++) begin
          normal_re[j][k] = lambda * (normal_re[j][k] + a_re[j] * a_re[k] + a_im[j] * a_im[k]);
          normal_im[j][k] = lambda * (normal_im[j][k] + a_re[j] * a_im[k] - a_im[j] * a_re[k]);
        end
    end
    least_squares(exact_re, exact_im);

    model.adapt(xi, xq, yi, yq, 1'b1);
    out_of_range = model.solve_update();
    check(!out_of_range, "recovery without a range flag");

    moved = 1'b1;
    for (int j = 0; j < NCOEF; j++) begin
      found_re[j] = real'(model.dc_re[j]) / 4194304.0;
      found_im[j] = real'(model.dc_im[j]) / 4194304.0;
      if (model.c_re[j] != 24'(int'(c_before_re[j]) + int'(model.dc_re[j])) ||
          model.c_im[j] != 24'(int'(c_before_im[j]) + int'(model.dc_im[j])))
        moved = 1'b0;
    end
    check(moved, "c moves by dc");

    // The second-order columns are weak against the 24-bit R, so we allow a tenth of the update.
    size = distance(truth_re, truth_im, zero, zero);
    exact_error = distance(exact_re, exact_im, truth_re, truth_im);
    model_error = distance(found_re, found_im, truth_re, truth_im);
    model_to_exact = distance(found_re, found_im, exact_re, exact_im);
    $display("ADAPT and SOLVE: update %g, exact solution off by %g, model off by %g (%g from exact)",
             size, exact_error, model_error, model_to_exact);
    check(exact_error <= 0.03 * size, "exact least squares recovers the update");
    check(model_to_exact <= 0.1 * size, "model update near the exact solution");
    check(model_error <= 0.1 * size, "c moves towards the truth");
  endtask

  // SOLVE on an unexcited R keeps every update small and raises no range flag
  task automatic test_zero_pivots();
    logic signed [15:0] xi[];
    logic signed [15:0] xq[];
    logic signed [15:0] yi[];
    logic signed [15:0] yq[];
    bit out_of_range;
    bit bounded;
    logic signed [23:0] c_before_re[NCOEF];

    model.reset();
    model.reg_write(16'h0034, 32'd79438);
    model.reg_write(16'h0035, 32'd655);
    model.reg_write(16'h0033, 32'd16384);
    model.clear();
    out_of_range = model.solve_update();

    // Every numerator is zero, and so is every quotient.
    bounded = 1'b1;
    for (int j = 0; j < NCOEF; j++)
      if (model.dc_re[j] != 0 || model.dc_im[j] != 0)
        bounded = 1'b0;
    check(!out_of_range && bounded, "SOLVE after CLEAR");
    check(model.r_re[0][0] == 655 && model.z_re[0] == 0, "SOLVE leaves R = sqrt(delta) I");
    check(model.c_re[0] == 24'(4194304 + int'(model.dc_re[0])) && model.c_im[1] == model.dc_im[1],
          "c moves by dc");

    model.reg_write(16'h0036, 32'd2);

    // a short capture below the peak breakpoint leaves the peak columns zero
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < 8; k++) begin
        model.reg_write(16'h0020 + 16'(8 * b + k), 32'(k == 0 ? 0 : (b == 0 ? 63 : 40)));
        model.reg_write(16'h0010 + 16'(8 * b + k), (b == 0) == (k == 0) ? 32'h8000_0000 : 32'h0);
      end
    model.clear();
    xi = new[8];
    xq = new[8];
    yi = new[8];
    yq = new[8];
    for (int s = 0; s < 8; s++) begin
      random_sample(8000, xi[s], xq[s]);
      yi[s] = 16'(int'(real'(xi[s]) * 0.97));
      yq[s] = 16'(int'(real'(xq[s]) * 0.97));
    end
    model.adapt(xi, xq, yi, yq, 1'b1);
    c_before_re = model.c_re;
    out_of_range = model.solve_update();

    // the coefficient step rounds half up, here at MU_SHIFT 2
    check(model.dc_re[0] != 0 && model.c_re[0] == 24'(int'(c_before_re[0]) + ((int'(model.dc_re[0]) + 2) >>> 2)),
          "MU_SHIFT rounding");

    // Every peak column is bypassed, so its rows of R and z stay as CLEAR left them and its
    // numerators are zero.
    bounded = 1'b1;
    for (int j = 3 * TERMS; j < NCOEF; j++)
      if (model.dc_re[j] != 0 || model.dc_im[j] != 0)
        bounded = 1'b0;
    check(!out_of_range, "SOLVE after 8 pairs without a range flag");
    check(bounded, "no peak update without peak drive");
  endtask

  // Forgetting at lambda = 0.96 over four captures with the peak drive zero. The peak columns are
  // never excited, so their pivots keep sqrt(delta) exactly and their rows of R and z stay as CLEAR
  // wrote them.
  task automatic test_forgetting();
    logic signed [15:0] xi[];
    logic signed [15:0] xq[];
    logic signed [15:0] yi[];
    logic signed [15:0] yq[];
    logic [17:0] scale;
    bit kept;
    bit excited;
    bit out_of_range;

    model.reset();
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < 8; k++) begin
        model.reg_write(16'h0020 + 16'(8 * b + k), 32'(8 * k));
        model.reg_write(16'h0010 + 16'(8 * b + k), b == 0 ? 32'h8000_0000 : (k < 4 ? 32'h0 : 32'h1770_02ee));
      end
    scale = 18'($floor($sqrt(0.96) / 1.646760 * 131072.0 + 0.5));
    check(scale == 18'd77986, "RLS_SCALE for lambda = 0.96");
    model.reg_write(16'h0033, 32'd16384);
    model.reg_write(16'h0034, 32'(scale));
    model.reg_write(16'h0035, 32'h4000);
    model.reg_write(16'h0036, 32'd0);
    model.clear();

    // samples below index 24, where every peak gain is zero
    xi = new[64];
    xq = new[64];
    yi = new[64];
    yq = new[64];
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < 64; s++) begin
        random_sample(14000, xi[s], xq[s]);
        yi[s] = 16'(int'(real'(xi[s]) * 0.95));
        yq[s] = 16'(int'(real'(xq[s]) * 0.95) + 40);
      end
      model.adapt(xi, xq, yi, yq, round == 0);
    end

    kept = 1'b1;
    for (int j = 3 * TERMS; j < NCOEF; j++) begin
      if (model.r_re[j][j] != model.rls_delta || model.r_im[j][j] != 0 || model.z_re[j] != 0 || model.z_im[j] != 0)
        kept = 1'b0;
      for (int k = j + 1; k < NCOEF; k++)
        if (model.r_re[j][k] != 0 || model.r_im[j][k] != 0)
          kept = 1'b0;
    end
    excited = 1'b1;
    for (int j = 0; j < 3 * TERMS; j++)
      if (model.r_re[j][j] == model.rls_delta)
        excited = 1'b0;
    check(kept, "unexcited peak rows of R and z keep their CLEAR values after four captures at lambda = 0.96");
    check(excited, "every main pivot moves");

    out_of_range = model.solve_update();
    kept = 1'b1;
    for (int j = 3 * TERMS; j < NCOEF; j++)
      if (model.dc_re[j] != 0 || model.dc_im[j] != 0 || model.c_im[j] != 0 ||
          model.c_re[j] != 24'(j == 3 * TERMS ? 4194304 : 0))
        kept = 1'b0;
    check(kept, "peak parts stay exactly where they were at MU_SHIFT 0");
    check(!out_of_range, "SOLVE after forgetting without a range flag");
  endtask

  // FILL against the polynomial in real arithmetic, saturation included
  task automatic test_fill();
    logic [27:0] entry;
    real v;
    real h_re;
    real h_im;
    real c_re[NCOEF];
    real c_im[NCOEF];
    bit close;

    model.reset();
    for (int j = 0; j < NCOEF; j++) begin
      model.reg_write(16'h2000 + 16'(2 * j), 32'($urandom));
      model.reg_write(16'h2001 + 16'(2 * j), 32'(random_range(-(1 << 22), 1 << 22)));
      c_re[j] = real'(model.c_re[j]);
      c_im[j] = real'(model.c_im[j]);
    end
    model.fill();

    close = 1'b1;
    for (int tb = 0; tb < TABLES; tb++)
      for (int bin = 0; bin < 64; bin++) begin
        v = real'(bin) / 64.0;
        h_re = saturate_real(c_re[3 * tb + 1] + c_re[3 * tb + 2] * v, 24);
        h_re = saturate_real(c_re[3 * tb] + h_re * v, 24);
        h_im = saturate_real(c_im[3 * tb + 1] + c_im[3 * tb + 2] * v, 24);
        h_im = saturate_real(c_im[3 * tb] + h_im * v, 24);
        entry = model.table_entry[tb][bin];
        if (abs_real(real'($signed(entry[27:14])) - saturate_real(h_re / 1024.0, 14)) > 1.0 ||
            abs_real(real'($signed(entry[13:0])) - saturate_real(h_im / 1024.0, 14)) > 1.0)
          close = 1'b0;
      end
    check(close, "FILL evaluates the polynomials");
    check(model.reg_read(16'h1000 + 16'(64 * TABLES - 1)) == {4'h0, model.table_entry[TABLES - 1][63]},
          "TABLE reads the filled entry");
  endtask

  initial begin
    cordic_gain = 1.0;
    for (int i = 0; i < NI; i++)
      cordic_gain = cordic_gain * $sqrt(1.0 + 2.0 ** (-2.0 * i));
    failures = 0;
    checks = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 7;
    void'($urandom(seed));
    model = new();

    test_registers();
    test_forward();
    test_clip();
    test_rotation();
    test_rows();
    test_qr();
    test_recovery();
    test_zero_pivots();
    test_forgetting();
    test_fill();

    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d model checks failed", failures);
    end
    $finish;
  end

endmodule
