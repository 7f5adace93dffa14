// Unit testbench of the adapter against the reference model, run behind models of its clock gates
`timescale 1ps / 1ps

module adapter_tb;
  import dpd_pkg::*;
  import dpd_model_pkg::dpd_model;

  localparam int N = NCOEF;
  localparam int ZBASE = N * (N + 1) / 2;
  localparam int CBASE = N * (N + 3) / 2;
  localparam int WATCHDOG_CYCLES = 3000000;
  localparam int SOLVE_REPEATS = 1000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #407 clk = ~clk;

  // control side
  logic adp_req = 1'b0;
  logic [1:0] adp_cmd = '0;
  logic adp_busy;
  logic adp_done;
  logic [1:0] adp_done_cmd;
  logic adp_range;
  logic coef_req = 1'b0;
  logic coef_we = 1'b0;
  logic [5:0] coef_addr = '0;
  logic [AW-1:0] coef_wdata = '0;
  logic coef_ack;
  logic [AW-1:0] coef_rdata;

  // configuration
  logic [15:0] bp_gain [2][8];
  logic [15:0] bp_slope [2][8];
  logic [5:0] bp_index [2][8];
  logic [15:0] obs_gain = '0;
  logic [CW-1:0] rls_scale = '0;
  logic [AW-1:0] rls_delta = '0;
  logic [2:0] mu_shift = '0;

  // capture side
  logic [8:0] cap_pairs = '0;
  logic cap_from_start = 1'b0;
  logic cap_rd_req;
  logic [7:0] cap_rd_addr;
  logic [63:0] cap_rd_data;
  logic cap_rd_active;

  // tables side
  logic fill_we;
  logic [$clog2(TABLES)-1:0] fill_sel;
  logic [5:0] fill_addr;
  logic [2*TW-1:0] fill_data;
  logic fill_running;

  // Clock gates as the top builds them: the enable is registered beside a latch-based gate
  logic adapter_enable;
  logic adapter_latched = 1'b0;
  logic gclk_adapter;
  logic capture_enable;
  logic capture_latched = 1'b0;
  logic gclk_capture;
  int reads_pending = 0;
  logic coef_next = 1'b0;

  // Control raises the enable a cycle ahead of each coefficient access, which coef_next stands for.
  always_ff @(posedge clk) begin
    adapter_enable <= adp_req || adp_busy || adp_done || coef_next || coef_req || reads_pending != 0 || coef_ack || rst;
    capture_enable <= cap_rd_active || rst;
  end

  always_latch begin
    if (!clk) begin
      adapter_latched = adapter_enable;
      capture_latched = capture_enable;
    end
  end

  assign gclk_adapter = clk && adapter_latched;
  assign gclk_capture = clk && capture_latched;

  dpd_adapter dut (
    .clk           (gclk_adapter),
    .rst,
    .adp_req,
    .adp_cmd,
    .adp_busy,
    .adp_done,
    .adp_done_cmd,
    .adp_range,
    .coef_req,
    .coef_we,
    .coef_addr,
    .coef_wdata,
    .coef_ack,
    .coef_rdata,
    .cfg_bp_gain   (bp_gain),
    .cfg_bp_slope  (bp_slope),
    .cfg_bp_index  (bp_index),
    .cfg_obs_gain  (obs_gain),
    .cfg_rls_scale (rls_scale),
    .cfg_rls_delta (rls_delta),
    .cfg_mu_shift  (mu_shift),
    .cap_pairs,
    .cap_from_start,
    .cap_rd_req,
    .cap_rd_addr,
    .cap_rd_data,
    .cap_rd_active,
    .fill_we,
    .fill_sel,
    .fill_addr,
    .fill_data,
    .fill_running
  );

  // Capture SRAM read port: address register, then the macro's own output register
  logic [63:0] capture_memory [256];
  logic capture_read;
  logic [7:0] capture_address;

  always_ff @(posedge gclk_capture) begin
    capture_read <= cap_rd_req;
    capture_address <= cap_rd_addr;
    if (capture_read) begin
      cap_rd_data <= capture_memory[capture_address];
    end
  end

  dpd_model model;
  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 30) begin
      $display("mismatch at cycle %0d: %s", cycle, what);
    end
  endtask

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // table writes of the fill
  logic [2*TW-1:0] table_seen [TABLES][64];
  int fill_writes = 0;
  int range_pulses = 0;

  always_ff @(posedge clk) begin
    if (fill_we) begin
      table_seen[fill_sel][fill_addr] <= fill_data;
      fill_writes <= fill_writes + 1;
      if (!fill_running) begin
        fail("table write without fill_running");
      end
    end
    if (adp_range) begin
      range_pulses <= range_pulses + 1;
      if (!adp_done || adp_done_cmd != ADP_SOLVE) begin
        fail("range flag outside the completion of a SOLVE");
      end
    end
    if (cap_rd_req && !cap_rd_active) begin
      fail("capture read without cap_rd_active");
    end
  end

  // configuration to the model and the adapter alike
  task automatic configure(input bit peak_off, input bit no_delta);
    for (int b = 0; b < 2; b++) begin
      int position;
      position = 0;
      for (int k = 0; k < 8; k++) begin
        bp_index[b][k] = 6'(position);
        position = position + $urandom_range(2, 9);
        if (position > 63) begin
          position = 63;
        end
        if (b == 0) begin
          bp_gain[b][k] = 16'($urandom_range(28000, 40000));
        end else begin
          bp_gain[b][k] = (k < 3 || peak_off) ? 16'd0 : 16'($urandom_range(0, 30000));
        end
        bp_slope[b][k] = (b == 1 && peak_off) ? 16'd0 : 16'($urandom_range(0, 1600) - 800);
        model.reg_write(ADDR_BP_GS + 16'(8 * b + k), {bp_gain[b][k], bp_slope[b][k]});
        model.reg_write(ADDR_BP_IDX + 16'(8 * b + k), {26'd0, bp_index[b][k]});
      end
    end
    obs_gain = 16'($urandom_range(15000, 19000));
    rls_scale = 18'd79438;
    rls_delta = no_delta ? '0 : AW'($urandom_range(100, 4000));
    mu_shift = 3'($urandom_range(0, 7));
    model.reg_write(ADDR_OBS_GAIN, {16'd0, obs_gain});
    model.reg_write(ADDR_RLS_SCALE, {14'd0, rls_scale});
    model.reg_write(ADDR_RLS_DELTA, {8'd0, rls_delta});
    model.reg_write(ADDR_MU_SHIFT, {29'd0, mu_shift});
  endtask

  // captured pairs, with y a compressed and noisy copy of x
  logic signed [15:0] x_i [];
  logic signed [15:0] x_q [];
  logic signed [15:0] y_i [];
  logic signed [15:0] y_q [];

  task automatic capture(input int pairs, input int percent);
    x_i = new[pairs];
    x_q = new[pairs];
    y_i = new[pairs];
    y_q = new[pairs];
    for (int i = 0; i < pairs; i++) begin
      real amplitude;
      real phase;
      real gain;
      amplitude = (percent / 100.0) * ($urandom_range(0, 1000) / 1000.0);
      phase = $urandom_range(0, 6283) / 1000.0;
      x_i[i] = 16'($rtoi(amplitude * $cos(phase) * 32767.0));
      x_q[i] = 16'($rtoi(amplitude * $sin(phase) * 32767.0));
      gain = 0.9 - 0.25 * amplitude * amplitude;
      y_i[i] = 16'($rtoi(gain * x_i[i]) + $urandom_range(0, 40) - 20);
      y_q[i] = 16'($rtoi(gain * x_q[i]) + $urandom_range(0, 40) - 20);
    end
    for (int w = 0; w < 128; w++) begin
      capture_memory[w] = '0;
      capture_memory[128 + w] = '0;
    end
    for (int i = 0; i < pairs; i++) begin
      capture_memory[i / 2][32 * (i % 2) +: 32] = {x_q[i], x_i[i]};
      capture_memory[128 + i / 2][32 * (i % 2) +: 32] = {y_q[i], y_i[i]};
    end
  endtask

  // one command as control issues it, checking the handshake
  task automatic command(input logic [1:0] cmd, output int cycles);
    int count;
    @(negedge clk);
    adp_req = 1'b1;
    adp_cmd = cmd;
    count = 0;
    do begin
      @(negedge clk);
      count++;
    end while (!adp_busy && count < 10);
    if (count != 2) begin
      fail($sformatf("busy after %0d cycles", count));
    end
    adp_req = 1'b0;
    do begin
      @(negedge clk);
      count++;
      if (adp_done && adp_busy) begin
        fail("done while busy");
      end
    end while (!adp_done && count < WATCHDOG_CYCLES);
    if (!adp_done) begin
      fail($sformatf("command %0d never finished", cmd));
    end
    if (adp_done_cmd != cmd) begin
      fail($sformatf("done for command %0d, expected %0d", adp_done_cmd, cmd));
    end
    cycles = count;
    @(negedge clk);
    if (adp_done || fill_we || fill_running || cap_rd_req || cap_rd_active) begin
      fail("outputs still active after done");
    end
  endtask

  // coefficient accesses back to back, one a cycle, reads answered in order
  logic [AW-1:0] read_data [$];

  always_ff @(posedge clk) begin
    if (coef_ack) begin
      read_data.push_back(coef_rdata);
    end
    reads_pending <= reads_pending + (coef_req && !coef_we ? 1 : 0) - (coef_ack ? 1 : 0);
  end

  task automatic coef_burst(input bit we [], input int addr [], input logic [AW-1:0] data []);
    read_data.delete();
    @(negedge clk);
    coef_next = 1'b1;
    for (int a = 0; a < addr.size(); a++) begin
      @(negedge clk);
      coef_req = 1'b1;
      coef_we = we[a];
      coef_addr = 6'(addr[a]);
      coef_wdata = data[a];
    end
    coef_next = 1'b0;
    @(negedge clk);
    coef_req = 1'b0;
    coef_we = 1'b0;
    repeat (6) @(negedge clk);
    if (reads_pending != 0) begin
      fail("coefficient reads unanswered");
    end
  endtask

  task automatic write_all_coefficients(input int spread);
    bit we [];
    int addr [];
    logic [AW-1:0] data [];
    we = new[2 * N];
    addr = new[2 * N];
    data = new[2 * N];
    for (int q = 0; q < 2 * N; q++) begin
      we[q] = 1'b1;
      addr[q] = q;
      data[q] = AW'($urandom_range(0, 2 * spread) - spread);
      model.reg_write(ADDR_COEF + 16'(q), {{(32 - AW){data[q][AW-1]}}, data[q]});
    end
    coef_burst(we, addr, data);
  endtask

  task automatic check_coefficients_by_read();
    bit we [];
    int addr [];
    logic [AW-1:0] data [];
    logic [31:0] expected;
    we = new[2 * N + 2];
    addr = new[2 * N + 2];
    data = new[2 * N + 2];
    for (int q = 0; q < 2 * N + 2; q++) begin
      we[q] = 1'b0;
      addr[q] = q < 2 * N ? (q * 7) % (2 * N) : 2 * N - 1;
      data[q] = '0;
    end
    coef_burst(we, addr, data);
    if (read_data.size() != 2 * N + 2) begin
      fail($sformatf("%0d coefficient reads answered", read_data.size()));
    end
    for (int q = 0; q < read_data.size(); q++) begin
      expected = model.reg_read(ADDR_COEF + 16'(addr[q]));
      if (read_data[q] != expected[AW-1:0]) begin
        fail($sformatf("coefficient %0d reads %h, model %h", addr[q], read_data[q], expected[AW-1:0]));
      end
    end
  endtask

  // stored R, z and c against the model
  task automatic check_store(input string what);
    logic [2*AW-1:0] word;
    logic [2*AW-1:0] expected;
    int errors_before;
    errors_before = errors;
    for (int j = 0; j < N; j++) begin
      for (int k = j; k <= N; k++) begin
        int address;
        if (k < N) begin
          address = j * N - j * (j - 1) / 2 + (k - j);
          expected = {model.r_im[j][k], model.r_re[j][k]};
        end else begin
          address = ZBASE + j;
          expected = {model.z_im[j], model.z_re[j]};
        end
        word = dut.u_ram.u_macro.u_array.mem[address][2*AW-1:0];
        if (word != expected) begin
          fail($sformatf("%s: word %0d (%0d, %0d) holds %h, model %h", what, address, j, k, word, expected));
        end
      end
      if (dut.u_ram.u_macro.u_array.mem[CBASE + 2 * j][AW-1:0] != model.c_re[j]) begin
        fail($sformatf("%s: re c%0d", what, j));
      end
      if (dut.u_ram.u_macro.u_array.mem[CBASE + 2 * j + 1][AW-1:0] != model.c_im[j]) begin
        fail($sformatf("%s: im c%0d", what, j));
      end
    end
    $display("%s %s", errors == errors_before ? "match" : "MISMATCH", what);
  endtask

  task automatic check_tables(input string what);
    int errors_before;
    errors_before = errors;
    if (fill_writes != 64 * TABLES) begin
      fail($sformatf("%s: %0d table writes", what, fill_writes));
    end
    for (int tb = 0; tb < TABLES; tb++) begin
      for (int bin = 0; bin < 64; bin++) begin
        if (table_seen[tb][bin] != model.table_entry[tb][bin]) begin
          fail($sformatf("%s: table %0d bin %0d holds %h, model %h", what, tb, bin, table_seen[tb][bin], model.table_entry[tb][bin]));
        end
      end
    end
    $display("%s %s", errors == errors_before ? "match" : "MISMATCH", what);
  endtask

  // any register values, as a host may write them
  task automatic configure_wild();
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 8; k++) begin
        bp_index[b][k] = 6'($urandom);
        bp_gain[b][k] = 16'($urandom);
        bp_slope[b][k] = 16'($urandom);
        model.reg_write(ADDR_BP_GS + 16'(8 * b + k), {bp_gain[b][k], bp_slope[b][k]});
        model.reg_write(ADDR_BP_IDX + 16'(8 * b + k), {26'd0, bp_index[b][k]});
      end
    end
    obs_gain = 16'($urandom);
    rls_scale = 18'($urandom);
    case ($urandom_range(0, 3))
      0: rls_delta = '0;
      1: rls_delta = AW'($urandom);
      2: rls_delta = AW'($urandom_range(1, 300));
      default: rls_delta = AW'(-$urandom_range(1, 3000));
    endcase
    mu_shift = 3'($urandom);
    model.reg_write(ADDR_OBS_GAIN, {16'd0, obs_gain});
    model.reg_write(ADDR_RLS_SCALE, {14'd0, rls_scale});
    model.reg_write(ADDR_RLS_DELTA, {8'd0, rls_delta});
    model.reg_write(ADDR_MU_SHIFT, {29'd0, mu_shift});
  endtask

  // one adaptation round
  int adapt_cycles = 0;
  int adapt_rows = 0;
  int solve_cycles = 0;
  int fill_cycles = 0;
  int clear_cycles = 0;

  task automatic round(input string name, input int pairs, input bit from_start, input int percent);
    int cycles;
    int rows;
    bit flagged;
    capture(pairs, percent);
    cap_pairs = 9'(pairs);
    cap_from_start = from_start;
    command(ADP_ADAPT, cycles);
    model.adapt(x_i, x_q, y_i, y_q, from_start);
    rows = pairs - (from_start ? 0 : 2);
    if (rows > 0) begin
      adapt_cycles += cycles;
      adapt_rows += rows;
      $display("%s: ADAPT of %0d rows took %0d cycles", name, rows, cycles);
    end
    check_store({name, " adapt"});

    range_pulses = 0;
    command(ADP_SOLVE, cycles);
    solve_cycles = cycles;
    flagged = model.solve_update();
    if (flagged != (range_pulses != 0)) begin
      fail($sformatf("%s: range %0d, model %0d", name, range_pulses, flagged));
    end
    if (flagged) begin
      $display("%s: SOLVE found quotients out of range", name);
    end
    check_store({name, " solve"});

    fill_writes = 0;
    command(ADP_FILL, cycles);
    fill_cycles = cycles;
    model.fill();
    check_tables({name, " fill"});
  endtask

  int seed;
  int cycles;
  logic [2:0] saved_mu_shift;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    model = new();
    configure(1'b0, 1'b0);
    repeat (6) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // identity after CLEAR, and its tables
    command(ADP_CLEAR, cycles);
    clear_cycles = cycles;
    model.clear();
    check_store("clear");
    fill_writes = 0;
    command(ADP_FILL, cycles);
    model.fill();
    check_tables("identity fill");

    // SOLVE after SOLVE with nothing captured, at MU_SHIFT 0, leaves c exactly at identity
    saved_mu_shift = mu_shift;
    mu_shift = '0;
    model.reg_write(ADDR_MU_SHIFT, 32'd0);
    for (int n = 0; n < SOLVE_REPEATS; n++) begin
      command(ADP_SOLVE, cycles);
      void'(model.solve_update());
    end
    check_store("repeated SOLVE");
    for (int j = 0; j < N; j++) begin
      if (model.c_re[j] != ((j % (3 * TERMS) == 0) ? 24'sd4194304 : 24'sd0) || model.c_im[j] != '0) begin
        fail($sformatf("c%0d is %0d %0d after %0d SOLVEs, not identity", j, model.c_re[j], model.c_im[j], SOLVE_REPEATS));
      end
    end
    mu_shift = saved_mu_shift;
    model.reg_write(ADDR_MU_SHIFT, {29'd0, mu_shift});

    // packet access between commands
    write_all_coefficients(4194304);
    check_store("coefficient writes");
    check_coefficients_by_read();

    // rounds from written coefficients and from CLEAR
    round("full scale", 64, 1'b1, 98);
    command(ADP_CLEAR, cycles);
    model.clear();
    check_store("clear again");
    round("offset capture", 32, 1'b0, 70);
    configure(1'b1, 1'b0);
    round("peak branch off", 24, 1'b1, 40);
    round("no rows", 2, 1'b0, 40);
    configure(1'b1, 1'b1);
    command(ADP_CLEAR, cycles);
    model.clear();
    round("zero pivots", 16, 1'b1, 40);

    // table saturation both ways
    write_all_coefficients(8388607);
    fill_writes = 0;
    command(ADP_FILL, cycles);
    model.fill();
    check_tables("saturated fill");
    check_coefficients_by_read();
    configure(1'b0, 1'b0);
    round("from saturated coefficients", 20, 1'b1, 98);

    // random commands and register values
    for (int step = 0; step < 40; step++) begin
      int choice;
      choice = $urandom_range(0, 9);
      if (choice == 0) begin
        configure_wild();
      end else if (choice == 1) begin
        configure(1'($urandom), 1'($urandom));
      end else if (choice == 2) begin
        command(ADP_CLEAR, cycles);
        model.clear();
        check_store($sformatf("step %0d clear", step));
      end else if (choice == 3) begin
        write_all_coefficients($urandom_range(1, 8388607));
      end else if (choice <= 5) begin
        int pairs;
        bit from_start;
        pairs = 2 * $urandom_range(1, 20);
        from_start = 1'($urandom);
        capture(pairs, $urandom_range(1, 100));
        cap_pairs = 9'(pairs);
        cap_from_start = from_start;
        command(ADP_ADAPT, cycles);
        model.adapt(x_i, x_q, y_i, y_q, from_start);
        check_store($sformatf("step %0d adapt", step));
      end else if (choice <= 7) begin
        bit flagged;
        range_pulses = 0;
        command(ADP_SOLVE, cycles);
        flagged = model.solve_update();
        if (flagged != (range_pulses != 0)) begin
          fail($sformatf("step %0d: range %0d, model %0d", step, range_pulses, flagged));
        end
        check_store($sformatf("step %0d solve", step));
      end else begin
        fill_writes = 0;
        command(ADP_FILL, cycles);
        model.fill();
        check_tables($sformatf("step %0d fill", step));
      end
    end
    check_coefficients_by_read();

    $display("FIGURE adapt_cycles_per_pair %0d", adapt_cycles / adapt_rows);
    $display("FIGURE solve_cycles %0d", solve_cycles);
    $display("FIGURE fill_cycles %0d", fill_cycles);
    $display("FIGURE clear_cycles %0d", clear_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    repeat (20 * WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
