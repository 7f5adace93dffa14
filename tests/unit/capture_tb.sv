// Unit testbench of the capture unit and its SRAM, run behind a model of its clock gate
`timescale 1ps / 1ps

module capture_tb;
  import dpd_pkg::*;

  localparam int CYCLES = 400000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        cap_arm = 1'b0;
  logic [8:0]  cfg_cap_len = '0;
  logic [9:0]  cfg_cap_delay = '0;
  logic [15:0] cfg_cap_offset = '0;
  logic        cap_armed;
  logic        cap_done;
  logic        burst_take = 1'b0;
  logic        burst_first = 1'b0;
  logic        word_valid = 1'b0;
  logic [15:0] word_i = '0;
  logic [15:0] word_q = '0;
  logic        obs_valid = 1'b0;
  logic [15:0] obs_i = '0;
  logic [15:0] obs_q = '0;
  logic        obs_valid_r = 1'b0;
  logic [15:0] obs_i_r = '0;
  logic [15:0] obs_q_r = '0;
  logic [8:0]  cap_pairs;
  logic        cap_from_start;
  logic        cap_rd_req = 1'b0;
  logic [7:0]  cap_rd_addr = '0;
  logic [63:0] cap_rd_data;
  logic        cap_rd_active = 1'b0;

  // Clock gate as the top builds it: the enable is registered beside a latch-based gate
  logic enable;
  logic enable_latched = 1'b0;
  logic gclk;

  always #407 clk = ~clk;

  always_ff @(posedge clk) begin
    enable <= cap_arm || cap_armed || cap_done || cap_rd_active || rst;
  end

  always_latch begin
    if (!clk) begin
      enable_latched = enable;
    end
  end

  assign gclk = clk && enable_latched;

  // Observation port registers on the capture clock, as in the input unit
  always_ff @(posedge gclk) begin
    obs_valid_r <= obs_valid;
    obs_i_r <= obs_i;
    obs_q_r <= obs_q;
  end

  dpd_capture dut (
    .clk           (gclk),
    .rst,
    .cap_arm,
    .cfg_cap_len,
    .cfg_cap_delay,
    .cfg_cap_offset,
    .cap_armed,
    .cap_done,
    .burst_take,
    .burst_first,
    .word_valid,
    .word_i,
    .word_q,
    .obs_valid_r,
    .obs_i_r,
    .obs_q_r,
    .cap_pairs,
    .cap_from_start,
    .cap_rd_req,
    .cap_rd_addr,
    .cap_rd_data
  );

  // Everything driven or seen is kept by cycle. Cycle c is driven at the falling edge in its
  // middle and sampled at the rising edge that ends it.
  longint cycle = 0;
  logic [31:0] forward_word [longint];
  logic [31:0] observed_word [longint];
  logic [63:0] memory [256];
  int errors = 0;
  int captures = 0;
  int reads = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("mismatch at cycle %0d: %s", cycle, what);
    end
  endtask

  // Burst schedule, in cycles at which burst samples are in the port register
  longint burst_begin = -1;
  longint burst_end = -1;
  int idle_valid_percent = 50;

  task automatic step();
    logic [31:0] word;
    logic [31:0] observed;
    @(negedge clk);
    cycle++;
    burst_take = (cycle >= burst_begin) && (cycle < burst_end);
    burst_first = (cycle == burst_begin);
    word_valid = ($urandom_range(0, 99) < (burst_take ? 90 : idle_valid_percent));
    word_i = 16'($urandom);
    word_q = 16'($urandom);
    word = (word_valid && burst_take) ? {word_q, word_i} : '0;
    forward_word[cycle] = word;
    obs_valid = ($urandom_range(0, 99) < 85);
    obs_i = 16'($urandom);
    obs_q = 16'($urandom);
    observed = obs_valid ? {obs_q, obs_i} : '0;
    observed_word[cycle] = observed;
    if (cap_armed) begin
      cap_arm = 1'b0;
    end
  endtask

  task automatic run(input int count);
    for (int i = 0; i < count; i++) begin
      step();
      if (cap_done) begin
        fail("completion pulse outside a capture");
      end
    end
  endtask

  // Arm in the current cycle and return the cycle of arming
  task automatic arm(input int pairs, input int delay, input int offset, output longint armed_at);
    cap_arm = 1'b1;
    cfg_cap_len = 9'(pairs);
    cfg_cap_delay = 10'(delay);
    cfg_cap_offset = 16'(offset);
    armed_at = cycle;
  endtask

  // Wait for completion and check it against the window that the bench expects
  task automatic finish(input int pairs, input int delay, input int offset, input longint window);
    longint last_observed;
    longint expected_done;
    bit done_seen;
    bit armed_seen;
    last_observed = window - 1 + delay + pairs - 1;
    expected_done = last_observed + ((delay == 0) ? 5 : 4);
    done_seen = 1'b0;
    armed_seen = 1'b0;
    while (cycle < expected_done + 8 && !done_seen) begin
      step();
      if (cap_done) begin
        done_seen = 1'b1;
        if (cycle != expected_done) begin
          fail($sformatf("completion in cycle %0d, expected %0d", cycle, expected_done));
        end
        if (cap_armed) begin
          fail("still armed at completion");
        end
      end else if (cap_armed) begin
        armed_seen = 1'b1;
      end else if (armed_seen) begin
        fail("disarmed before completion");
      end
    end
    if (!done_seen) begin
      fail("no completion");
      return;
    end
    step();
    if (cap_done) begin
      fail("completion pulse longer than a cycle");
    end
    if (cap_pairs != 9'(pairs)) begin
      fail($sformatf("pairs %0d, expected %0d", cap_pairs, pairs));
    end
    if (cap_from_start != (offset == 0)) begin
      fail("start mark wrong");
    end
    for (int w = 0; w < pairs / 2; w++) begin
      memory[w] = {forward_word[window + 2 * w + 1], forward_word[window + 2 * w]};
      memory[128 + w] = {observed_word[window - 1 + delay + 2 * w + 1], observed_word[window - 1 + delay + 2 * w]};
    end
    captures++;
  endtask

  // Read the whole SRAM as the adapter does, the gate enabled a cycle ahead
  task automatic read_back();
    logic [7:0] address [$];
    cap_rd_active = 1'b1;
    step();
    for (int a = 0; a < 256 + 2; a++) begin
      if (a >= 2) begin
        if (cap_rd_data !== memory[address[0]]) begin
          fail($sformatf("word %0d reads %h, expected %h", address[0], cap_rd_data, memory[address[0]]));
        end
        void'(address.pop_front());
        reads++;
      end
      if (a < 256) begin
        cap_rd_req = 1'b1;
        cap_rd_addr = 8'(a);
        address.push_back(8'(a));
      end else begin
        cap_rd_req = 1'b0;
      end
      step();
    end
    cap_rd_req = 1'b0;
    cap_rd_active = 1'b0;
    run(3);
  endtask

  // One capture over a burst schedule relative to arming
  task automatic capture(input int pairs, input int delay, input int offset,
                         input int burst_gap, input int burst_length, input longint window_begin);
    longint armed_at;
    arm(pairs, delay, offset, armed_at);
    burst_begin = armed_at + burst_gap;
    burst_end = burst_begin + burst_length;
    finish(pairs, delay, offset, window_begin < 0 ? burst_begin + offset : window_begin);
  endtask

  initial begin
    longint armed_at;
    longint window;
    int pairs;
    int delay;
    int offset;
    int length;

    run(4);
    rst = 1'b0;
    run(4);
    foreach (memory[w]) begin
      memory[w] = 'x;
    end

    // Full length from sample 0 of a burst that starts as early as it can, both windows together
    capture(256, 0, 0, 2, 400, -1);
    read_back();

    // Short captures leave the rest of the SRAM as it was
    capture(8, 2, 3, 10, 100, -1);
    capture(2, 1, 0, 5, 20, -1);
    read_back();

    // A burst that starts before arming takes effect is not counted
    arm(16, 5, 4, armed_at);
    burst_begin = armed_at + 1;
    burst_end = burst_begin + 30;
    run(40);
    burst_begin = cycle + 6;
    burst_end = burst_begin + 50;
    finish(16, 5, 4, burst_begin + 4);

    // A burst that ends before sample CAP_OFFSET leaves the capture armed for the next one
    arm(64, 7, 100, armed_at);
    burst_begin = armed_at + 12;
    burst_end = burst_begin + 100;
    run(130);
    if (!cap_armed) begin
      fail("disarmed after a short burst");
    end
    burst_begin = cycle + 9;
    burst_end = burst_begin + 300;
    finish(64, 7, 100, burst_begin + 100);
    read_back();

    // The x window runs past the end of its burst and the y window starts long after
    capture(128, 1023, 10, 4, 40, -1);
    read_back();

    // Random settings and bursts
    for (int n = 0; n < 40; n++) begin
      pairs = 2 * $urandom_range(1, 128);
      delay = $urandom_range(0, 3) == 0 ? $urandom_range(0, 3) : $urandom_range(0, 1023);
      offset = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(0, 600);
      length = $urandom_range(offset + 1, offset + 400);
      capture(pairs, delay, offset, $urandom_range(2, 30), length, -1);
      run($urandom_range(0, 20));
      if (n % 8 == 7) begin
        read_back();
      end
    end
    read_back();

    // Reset while armed, then arm in the first cycle after it
    arm(32, 3, 0, armed_at);
    burst_begin = armed_at + 4;
    burst_end = burst_begin + 100;
    run(20);
    rst = 1'b1;
    cap_arm = 1'b0;
    run(3);
    rst = 1'b0;
    if (cap_armed || cap_pairs != '0 || cap_from_start) begin
      fail("reset left capture state");
    end
    capture(32, 3, 0, 6, 100, -1);
    read_back();

    $display("captures %0d, words read %0d, errors %0d", captures, reads, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(64'd814 * CYCLES);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
