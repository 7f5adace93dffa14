// Stimulus and directed tests of the Luganville-DPD testbench
package dpd_tests_pkg;

  import dpd_model_pkg::*;
  import dpd_tb_pkg::*;

  // observation delay behind the branch outputs
  localparam int PA_DELAY = 3;

  // sample kinds
  localparam int FULL_SCALE = 0;
  localparam int LOW_LEVEL = 1;
  localparam int GAPPED = 2;
  localparam int HEADERS = 3;
  localparam int RAMP = 4;
  localparam int NOTHING = 5;
  localparam int TINY = 6;
  localparam int EXTREME = 7;

  // term tables of each branch's aligned term
  localparam int MAIN_TABLE = 0;
  localparam int PEAK_TABLE = TERMS;

  // SOLVEs in a row with nothing captured
  localparam int SOLVE_REPEATS = 20;

  // samples in each burst of the clipping run
  localparam int CLIP_RUN_LENGTH = 2000;

  // ready behaviour
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  class dpd_host;
    virtual dpd_pins pins;
    dpd_scoreboard sb;
    string test_name;
    int seed;
    int unsigned rng;
    int ready_mode;
    bit rst_level;
    bit last_valid;
    bit gap_noise;
    bit verbose;
    bit patient;
    logic signed [15:0] pa_memory_i;
    logic signed [15:0] pa_memory_q;

    // throughput over one burst
    bit measuring;
    int measure_first_out;
    int measure_in;
    int measure_out;
    int burst_data_cycle;

    function new(virtual dpd_pins pins, string test_name, int seed);
      this.pins = pins;
      this.test_name = test_name;
      this.seed = seed;
      sb = new();
      rng = 32'h9e37_79b9 ^ (32'(seed) * 32'h85eb_ca6b);
      if (rng == 0)
        rng = 1;
      ready_mode = READY_HIGH;
      rst_level = 0;
      last_valid = 0;
      gap_noise = 0;
      verbose = $test$plusargs("verbose");
      patient = 1;
      pa_memory_i = '0;
      pa_memory_q = '0;
      measuring = 0;
      measure_first_out = -1;
      measure_in = 0;
      measure_out = 0;
      burst_data_cycle = 0;
    endfunction

    // random numbers of our own, so that every simulator draws the same stimulus
    function int unsigned rand32();
      rng ^= rng << 13;
      rng ^= rng >> 17;
      rng ^= rng << 5;
      return rng;
    endfunction

    function int below(int n);
      return int'(rand32() % n);
    endfunction

    function logic [15:0] saturate16(longint value);
      if (value > 32767)
        return 16'h7fff;
      if (value < -32768)
        return 16'h8000;
      return 16'(value);
    endfunction

    // We model the amplifier as seen through the observation receiver. The two drives add, the gain
    // compresses with power, the phase turns a little and a trace of the previous sample stays.
    task observe(branch_word_t drive);
      longint sum_i;
      longint sum_q;
      longint power;
      longint gain;
      longint out_i;
      longint out_q;
      sum_i = longint'($signed(drive.main_i)) + longint'($signed(drive.peak_i));
      sum_q = longint'($signed(drive.main_q)) + longint'($signed(drive.peak_q));
      power = sum_i * sum_i + sum_q * sum_q;
      gain = 32768 - (power >>> 19);
      if (gain < 8192)
        gain = 8192;
      out_i = (sum_i * gain) >>> 16;
      out_q = (sum_q * gain) >>> 16;
      out_i = out_i - (out_q >>> 3) + (longint'(pa_memory_i) >>> 4);
      out_q = out_q + (out_i >>> 3) + (longint'(pa_memory_q) >>> 4);
      pa_memory_i = saturate16(out_i);
      pa_memory_q = saturate16(out_q);
      pins.obs_valid = drive.valid;
      if (drive.valid) begin
        pins.obs_i = pa_memory_i;
        pins.obs_q = pa_memory_q;
      end else begin
        pins.obs_i = 16'(rand32());
        pins.obs_q = 16'(rand32());
        pa_memory_i = '0;
        pa_memory_q = '0;
      end
    endtask

    // one cycle, outputs checked before inputs driven
    task step(bit valid, logic [15:0] word_i, logic [15:0] word_q);
      @(negedge pins.clk);
      case (ready_mode)
        READY_LOW: pins.sts_ready = 0;
        READY_HIGH: pins.sts_ready = 1;
        default: pins.sts_ready = below(2) == 0;
      endcase
      sb.check_branch(pins.main_valid, pins.main_i, pins.main_q, pins.peak_valid, pins.peak_i, pins.peak_q, pins.tx_en);
      sb.check_status(pins.sts_valid, pins.sts_data, pins.sts_ready);
      if (measuring) begin
        if (pins.main_valid && measure_first_out < 0)
          measure_first_out = sb.cycle;
        measure_in += int'(pins.main_valid);
        measure_out += int'(pins.main_valid) + int'(pins.peak_valid);
      end

      pins.rst_n = rst_level;
      pins.smp_valid = valid;
      pins.smp_i = word_i;
      pins.smp_q = word_q;
      if (!valid && !gap_noise) begin
        pins.smp_i = '0;
        pins.smp_q = '0;
      end
      observe(sb.output_at(sb.cycle - PA_DELAY));
      if (verbose)
        $display("cycle %0d: rst_n %b smp %b %h %h, sts %b %b %h, tx_en %b, main %b", sb.cycle, pins.rst_n, pins.smp_valid,
                 pins.smp_i, pins.smp_q, pins.sts_valid, pins.sts_ready, pins.sts_data, pins.tx_en, pins.main_valid);
      sb.take_inputs(pins.rst_n, pins.smp_valid, pins.smp_i, pins.smp_q, pins.obs_valid, pins.obs_i, pins.obs_q);
      last_valid = valid;
    endtask

    task idle(int cycles);
      logic [31:0] noise;
      repeat (cycles) begin
        noise = rand32();
        step(0, noise[31:16], noise[15:0]);
      end
    endtask

    // packets
    task send_header(int op, int length, int addr);
      if (last_valid)
        idle(1);
      step(1, {4'(op), 12'(length)}, 16'(addr));
    endtask

    task send_data(logic [31:0] data);
      step(1, data[31:16], data[15:0]);
    endtask

    task write_regs(int addr, logic [31:0] data[$]);
      send_header(OP_WRITE, data.size(), addr);
      foreach (data[k])
        send_data(data[k]);
    endtask

    task write_reg(int addr, logic [31:0] data);
      send_header(OP_WRITE, 1, addr);
      send_data(data);
    endtask

    task read_regs(int addr, int count);
      wait_room(1 + 2 * count);
      send_header(OP_READ, count, addr);
    endtask

    // reads in packets of up to seven addresses
    task read_range(int addr, int count);
      int chunk;
      while (count > 0) begin
        chunk = (count > 7) ? 7 : count;
        read_regs(addr, chunk);
        addr += chunk;
        count -= chunk;
      end
    endtask

    task command(int op);
      wait_room(1);
      send_header(op, 0, 0);
    endtask

    // samples
    task sample(int kind, int n, output bit valid, output logic [15:0] word_i, output logic [15:0] word_q);
      int amplitude;
      valid = 1;
      case (kind)
        LOW_LEVEL: begin
          word_i = 16'(below(28001) - 14000);
          word_q = 16'(below(28001) - 14000);
        end
        GAPPED: begin
          valid = below(5) != 0;
          word_i = 16'(rand32());
          word_q = 16'(rand32());
        end
        HEADERS: begin
          word_i = {4'(1 + below(8)), 12'd0};
          word_i[1:0] = 2'(below(3));
          word_q = 16'(A_BP_GS + below(40));
        end
        NOTHING: begin
          valid = 0;
          word_i = '0;
          word_q = '0;
        end
        TINY: begin
          word_i = 16'(below(7) - 3);
          word_q = 16'(below(7) - 3);
        end
        RAMP: begin
          amplitude = (n * 97) % 23170;
          word_i = 16'(below(2) != 0 ? amplitude : -amplitude);
          word_q = 16'(below(2) != 0 ? amplitude : -amplitude);
        end
        EXTREME: begin
          word_i = (below(4) == 0) ? 16'h7fff : (below(3) == 0) ? 16'h8000 : 16'(rand32());
          word_q = (below(4) == 0) ? 16'h7fff : (below(3) == 0) ? 16'h8000 : 16'(rand32());
        end
        default: begin
          word_i = 16'(rand32());
          word_q = 16'(rand32());
        end
      endcase
    endtask

    task samples(int length, int kind);
      bit valid;
      logic [15:0] word_i;
      logic [15:0] word_q;
      for (int n = 0; n < length; n++) begin
        sample(kind, n, valid, word_i, word_q);
        step(valid, word_i, word_q);
      end
    endtask

    task tx_on(int length, logic [7:0] spare, int gap = 0);
      wait_room(1);
      send_header(OP_TX_ON, 1, 0);
      idle(gap);
      burst_data_cycle = sb.cycle;
      send_data({spare, 24'(length)});
    endtask

    // a burst and its drain, leaving the next cycle free for a header
    task burst(int length, int kind);
      tx_on(length, 8'h00);
      samples(length, kind);
      idle(DRAIN);
    endtask

    // waiting
    task wait_idle(int limit);
      int start;
      start = sb.cycle;
      while (!sb.quiet() && sb.cycle - start < limit)
        idle(1);
      if (!sb.quiet())
        sb.fail($sformatf("no status after %0d cycles; waiting for:%s", limit, sb.waiting_for()));
    endtask

    task wait_room(int need);
      int start;
      start = sb.cycle;
      if (ready_mode == READY_LOW || !patient)
        return;
      while (sb.room() < need && sb.cycle - start < 2000)
        idle(1);
    endtask

    task run_command(int op, int limit);
      command(op);
      wait_idle(limit);
    endtask

    // reset
    task pulse_reset(int length, int kind);
      bit valid;
      logic [15:0] word_i;
      logic [15:0] word_q;
      for (int n = 0; n < length; n++) begin
        rst_level = 0;
        sample(kind, n, valid, word_i, word_q);
        step(valid, word_i, word_q);
      end
      rst_level = 1;
    endtask

    // reset held with one valid word in its cycle at, which the block does not take
    task reset_with_word(int length, int at);
      for (int n = 0; n < length; n++) begin
        rst_level = 0;
        step(n == at, {4'(OP_READ), 12'd1}, 16'(A_ID));
      end
      rst_level = 1;
    endtask

    // Reset s with the input idle from s - 12 and a WRITE header in s + 4. The idle run ends in
    // s + 3, before the first word that can be taken, so it does not count. The header is lost in
    // reset and its data word, which reads as a CLEAR header, must be ignored as well.
    task idle_run_before_release();
      logic [31:0] coef[$];
      int ignored;
      int state_header;
      int seen;
      run_command(OP_CLEAR, 2000);
      for (int k = 0; k < COEF_WORDS; k++)
        coef.push_back(32'h0012_3456);
      write_regs(A_COEF, coef);
      idle(20);
      ignored = sb.ignored_words;
      pulse_reset(8, NOTHING);
      idle(4);
      send_header(OP_WRITE, 1, A_BP_GS);
      idle(1);
      send_data(32'h8000_0000);
      require(!sb.framed && sb.ignored_words > ignored, "data word after a header in s + 4");

      // adapter idle, nothing answered and the coefficients kept
      idle(GAP_LIMIT + 1);
      read_regs(A_STATE, 1);
      state_header = sb.cycle - 1;
      wait_idle(300);
      if (sb.read_first.exists(state_header) && sb.read_first[state_header][5])
        sb.fail($sformatf("idle run ending in s + 3 taken for framing: adapter busy at the READ of STATE in cycle %0d",
                          state_header));
      watch_status(200, seen);
      if (seen >= 0)
        sb.fail($sformatf("idle run ending in s + 3 taken for framing: status word shown in cycle %0d", seen));
      read_range(A_COEF, COEF_WORDS);
      wait_idle(300);
    endtask

    // Burst words from a source that does not know it was cut off. Gaps run up to GAP_LIMIT idle
    // cycles, the valid words would parse as WRITE and TX_ON packets, and the last word is valid.
    task packet_words(int length);
      int gap;
      int count;
      logic [31:0] words[$];
      int n;
      n = 0;
      while (n < length) begin
        gap = (below(3) == 0) ? GAP_LIMIT : 1 + below(GAP_LIMIT);
        repeat (gap)
          words.push_back(32'h0);
        if (below(3) == 0) begin
          words.push_back({4'(OP_TX_ON), 12'd1, 16'd0});
          words.push_back(32'(1 + below(8)));
        end else begin
          count = 1 + below(3);
          words.push_back({4'(OP_WRITE), 12'(count), 16'(A_BP_GS + below(16))});
          repeat (count)
            words.push_back(32'h7fff_0000 | 32'(below(65536)));
        end
        while (words.size() > 0 && n < length) begin
          if (words[0] == 32'h0 && n < length - 1)
            idle(1);
          else
            send_data(words[0] != 32'h0 ? words[0] : 32'h7fff_0000);
          void'(words.pop_front());
          n++;
        end
        words.delete();
      end
    endtask

    // The first header needs GAP_LIMIT + 1 idle cycles behind it, and the block has seen none
    // before cycle 0.
    task start();
      rst_level = 0;
      ready_mode = READY_HIGH;
      idle(GAP_LIMIT + 1);
      rst_level = 1;
      idle(5);
      read_regs(A_ID, 4);
      wait_idle(200);
    endtask

    // configuration
    function logic [31:0] breakpoint(int gain, int next_gain);
      return {16'(gain), 16'((next_gain - gain) / 8)};
    endfunction

    task configure();
      int main_gain[9] = '{32768, 32768, 32768, 32000, 30000, 27000, 24000, 21000, 18000};
      int peak_gain[9] = '{0, 0, 0, 0, 6000, 12000, 18000, 24000, 30000};
      logic [31:0] gs[$];
      logic [31:0] index[$];
      for (int k = 0; k < 8; k++)
        gs.push_back(breakpoint(main_gain[k], main_gain[k + 1]));
      for (int k = 0; k < 8; k++)
        gs.push_back(breakpoint(peak_gain[k], peak_gain[k + 1]));
      for (int b = 0; b < 2; b++)
        for (int k = 0; k < 8; k++)
          index.push_back(32'(8 * k));
      write_regs(A_BP_GS, gs);
      write_regs(A_BP_IDX, index);
      write_regs(A_OBS_GAIN, {32'd16384, 32'd79438, 32'h4000, 32'd1});
      write_regs(A_CAP_LEN, {32'd16, 32'(LATENCY + PA_DELAY), 32'd4});
      read_range(A_BP_GS, 16);
      read_range(A_BP_IDX, 16);
      read_range(A_CAP_LEN, 7);
    endtask

    task capture_setup(int length, int delay, int offset);
      write_regs(A_CAP_LEN, {32'(length), 32'(delay), 32'(offset)});
    endtask

    task clear_and_fill();
      run_command(OP_CLEAR, 2000);
      run_command(OP_FILL, 5000);
      require(sb.tables_valid && sb.c_valid && sb.rz_valid, "CLEAR and FILL");
    endtask

    task check_coefficients();
      read_range(A_COEF, COEF_WORDS);
      wait_idle(500);
    endtask

    task check_tables();
      read_range(A_TABLE, TABLE_WORDS);
      wait_idle(500);
    endtask

    task finish();
      if (ready_mode == READY_LOW)
        idle(FEW + 2);
      ready_mode = READY_HIGH;
      patient = 1;
      wait_idle(300000);
      read_regs(A_ID, 4);
      wait_idle(300);
      idle(LATENCY + 4);
      if (sb.errors == 0) begin
        $display("test %s: %0d cycles, %0d status words, %0d bursts", test_name, sb.cycle, sb.status_words,
                 sb.bursts_accepted);
        $display("BENCH PASS");
      end else begin
        $display("test %s: %0d errors", test_name, sb.errors);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // throughput window
    task measure_start();
      measuring = 1;
      measure_first_out = -1;
      measure_in = 0;
      measure_out = 0;
    endtask

    // clipping

    // split gain 1.0 at every index in the branches that are on, zero in the others
    task clip_gains(bit main_on, bit peak_on);
      logic [31:0] gs[$];
      for (int k = 0; k < 8; k++)
        gs.push_back(main_on ? 32'h8000_0000 : 32'h0);
      for (int k = 0; k < 8; k++)
        gs.push_back(peak_on ? 32'h8000_0000 : 32'h0);
      write_regs(A_BP_GS, gs);
    endtask

    task table_entry(int table_number, int index, int entry_re, int entry_im);
      write_reg(A_TABLE + 64 * table_number + index, {4'h0, 14'(entry_re), 14'(entry_im)});
    endtask

    // An aligned table of real entries 4096 + boost from index first on and 1.0 below it, and a
    // lagging table of zeros behind it.
    task boost_table(int table_number, int first, int boost);
      logic [31:0] entries[$];
      for (int i = 0; i < 64; i++)
        entries.push_back({4'h0, 14'(4096 + (i >= first ? boost : 0)), 14'd0});
      for (int i = 0; i < 64; i++)
        entries.push_back(32'h0);
      write_regs(A_TABLE + 64 * table_number, entries);
    endtask

    // Low-level samples around the given words, then STICKY read after the drain. The bits that
    // the model predicts must be those of the case, and the bench compares the reply with them.
    task clip_burst(logic [31:0] words[$], logic [1:0] flags, string what);
      tx_on(words.size() + 6, 8'h00);
      samples(3, LOW_LEVEL);
      foreach (words[k])
        step(1, words[k][31:16], words[k][15:0]);
      samples(3, LOW_LEVEL);
      idle(DRAIN);
      read_regs(A_STICKY, 1);
      require(sb.sticky[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN] == flags, what);
    endtask

    // the same, then the bits of the case cleared and read again
    task clip_case(logic [31:0] words[$], logic [1:0] flags, string what);
      clip_burst(words, flags, what);
      write_reg(A_STICKY, {25'd0, flags, 5'd0});
      read_regs(A_STICKY, 1);
      require(sb.sticky[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN] == 2'b00, {what, ", cleared"});
    endtask

    // With a gain of 1.0 the drive is the sample. An entry of 4096 + d at index 63 then gives
    // x + rnd_12(x d), so x = 32759 and -32760 reach exactly 32767 and -32768 at d = 1, and
    // one LSB beyond them at x = 32760 and -32761.
    task clip_cases();
      string name[2] = '{"main", "peak"};
      int own;
      int other;
      logic [1:0] flag;

      clear_and_fill();
      clip_gains(1, 1);
      write_reg(A_STICKY, 32'h7f);

      // exactly full scale in both branches is no clip
      table_entry(MAIN_TABLE, 63, 4097, 0);
      table_entry(PEAK_TABLE, 63, 4097, 0);
      clip_case({{16'sd32759, 16'sd0}}, 2'b00, "32767 on I");
      clip_case({{-16'sd32760, 16'sd0}}, 2'b00, "-32768 on I");
      clip_case({{16'sd0, 16'sd32759}}, 2'b00, "32767 on Q");
      clip_case({{16'sd0, -16'sd32760}}, 2'b00, "-32768 on Q");
      clip_case({{16'sd32759, -16'sd32760}, {-16'sd32760, 16'sd32759}}, 2'b00,
                "full scale on both parts");

      for (int b = 0; b < 2; b++) begin
        own = b == 0 ? MAIN_TABLE : PEAK_TABLE;
        other = b == 0 ? PEAK_TABLE : MAIN_TABLE;
        flag = 2'b01 << b;

        // one LSB beyond full scale, the other branch at 1.0
        table_entry(own, 63, 4097, 0);
        table_entry(other, 63, 4096, 0);
        clip_case({{16'sd32760, 16'sd0}}, flag, {name[b], " at 32768 on I"});
        clip_case({{-16'sd32761, 16'sd0}}, flag, {name[b], " at -32769 on I"});
        clip_case({{16'sd0, 16'sd32760}}, flag, {name[b], " at 32768 on Q"});
        clip_case({{16'sd0, -16'sd32761}}, flag, {name[b], " at -32769 on Q"});

        // further beyond, with the other branch exactly at full scale in the same sample
        table_entry(own, 63, 4098, 0);
        table_entry(other, 63, 4097, 0);
        clip_case({{16'sd32759, 16'sd0}}, flag, {name[b], " at 32775 on I"});
        clip_case({{-16'sd32760, 16'sd0}}, flag, {name[b], " at -32776 on I"});
        clip_case({{16'sd0, 16'sd32759}}, flag, {name[b], " at 32775 on Q"});
        clip_case({{16'sd0, -16'sd32760}}, flag, {name[b], " at -32776 on Q"});
      end

      // Write 1 to clear: a 0, or the other bits, leave them set.
      table_entry(MAIN_TABLE, 63, 4098, 0);
      table_entry(PEAK_TABLE, 63, 4098, 0);
      for (int first = 0; first < 2; first++) begin
        clip_burst({{16'sd32759, 16'sd0}}, 2'b11, "both branches clipped");
        write_reg(A_STICKY, 32'h0);
        read_regs(A_STICKY, 1);
        write_reg(A_STICKY, 32'hffff_ff9f);
        read_regs(A_STICKY, 1);
        require(sb.sticky[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN] == 2'b11, "clip bits kept by other writes");
        write_reg(A_STICKY, 32'h1 << (STICKY_CLIP_MAIN + first));
        read_regs(A_STICKY, 1);
        require(sb.sticky[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN] == 2'b10 >> first, "one clip bit cleared");
        write_reg(A_STICKY, 32'h1 << (STICKY_CLIP_PEAK - first));
        read_regs(A_STICKY, 1);
      end

      // A READ reports STICKY as at its header, so a clear right behind it is not seen.
      clip_burst({{-16'sd32760, 16'sd0}}, 2'b11, "both branches clipped before a READ");
      read_then_write(A_STICKY, 1, 0, A_STICKY, {32'h60});
      require(sb.sticky[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN] == 2'b00, "clip bits cleared behind a READ");

      // STICKY as the last of seven addresses, wrapping from the top of the map, is read after the
      // clear has taken effect.
      clip_burst({{16'sd0, 16'sd32759}}, 2'b11, "both branches clipped before a long READ");
      read_then_write(16'hfffd, 7, 0, A_STICKY, {32'h60});

      // The lagging term clips in a cycle without a sample, where nothing counts. The same drive
      // followed by a valid zero sample clips.
      table_entry(MAIN_TABLE, 63, 4096, 0);
      table_entry(PEAK_TABLE, 63, 4096, 0);
      table_entry(MAIN_TABLE + 1, 0, 8191, 0);
      table_entry(PEAK_TABLE + 1, 0, 0, -8192);
      tx_on(16, 8'h00);
      for (int k = 0; k < 4; k++) begin
        idle(1);
        step(1, k % 2 == 0 ? 16'sd30000 : 16'sd0, k % 2 == 0 ? 16'sd0 : -16'sd30000);
        idle(2);
      end
      idle(DRAIN);
      read_regs(A_STICKY, 1);
      require(sb.sticky[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN] == 2'b00, "lagging term beyond full scale without a sample");
      clip_case({{16'sd0, 16'sd0}, {16'sd30000, 16'sd0}, {16'sd0, 16'sd0}}, 2'b11,
                "lagging term beyond full scale with a sample");
      table_entry(MAIN_TABLE + 1, 0, 0, 0);
      table_entry(PEAK_TABLE + 1, 0, 0, 0);
    endtask

    // Long bursts at full scale on tables that lift the upper indices, read, cleared and read again
    // after each burst. Every sample's clip comes from the model.
    task clip_run(int main_boost, int peak_boost, int kind, logic [1:0] flags);
      int counted[2];
      boost_table(MAIN_TABLE, 40, main_boost);
      boost_table(PEAK_TABLE, 20, peak_boost);
      counted = sb.clipped_samples;
      burst(CLIP_RUN_LENGTH, kind);
      read_regs(A_STICKY, 1);
      $display("burst of %0d with boosts %0d and %0d: main clipped %0d samples, peak %0d", CLIP_RUN_LENGTH,
               main_boost, peak_boost, sb.clipped_samples[0] - counted[0], sb.clipped_samples[1] - counted[1]);
      require(sb.sticky[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN] == flags, "clip bits of a long burst");
      for (int b = 0; b < 2; b++)
        if (flags[b])
          require(sb.clipped_samples[b] - counted[b] > CLIP_RUN_LENGTH / 10 &&
                  sb.clipped_samples[b] - counted[b] < CLIP_RUN_LENGTH * 9 / 10, "clipped and unclipped samples");
      write_reg(A_STICKY, 32'h60);
      read_regs(A_STICKY, 1);
    endtask

    // tests
    task test_sustained();
      int length;
      int adapt_start;
      int rows;
      real start_ns;
      real end_ns;

      start();
      configure();
      run_command(OP_CLEAR, 2000);
      check_coefficients();
      run_command(OP_FILL, 5000);
      check_tables();

      capture_setup(64, LATENCY + PA_DELAY, 40);
      command(OP_CAPTURE);
      idle(FEW);
      burst(600, FULL_SCALE);
      wait_idle(2000);

      // adapt during a long burst
      command(OP_ADAPT);
      if (!sb.adp_busy)
        sb.fail("ADAPT was not accepted");
      adapt_start = sb.adp_accept;
      rows = sb.adapt_rows;
      idle(FEW);
      // The burst ends before ADAPT does, so the adapter works through all of it.
      length = 800 * rows;
      tx_on(length, 8'h00);
      measure_start();
      start_ns = $realtime;
      samples(length, FULL_SCALE);
      end_ns = $realtime;
      idle(DRAIN);
      measuring = 0;
      wait_idle(2100 * rows);
      if (sb.adp_busy)
        sb.fail("ADAPT did not complete");
      $display("FIGURE load_start_ns %0.1f", start_ns);
      $display("FIGURE load_end_ns %0.1f", end_ns);
      $display("FIGURE fwd_latency_cycles %0d", measure_first_out - (burst_data_cycle + 1));
      $display("FIGURE samples_in_per_cycle %0.3f", real'(measure_in) / real'(length));
      $display("FIGURE samples_out_per_cycle %0.3f", real'(measure_out) / real'(length));
      $display("FIGURE adapt_cycles_per_pair %0.1f", real'(sb.adp_done - adapt_start) / real'(rows));

      // solve during a burst, fill and run on the new tables
      command(OP_SOLVE);
      idle(FEW);
      burst(300, FULL_SCALE);
      wait_idle(20000);
      check_coefficients();
      read_regs(A_STATE, 2);
      run_command(OP_FILL, 5000);
      check_tables();
      burst(300, FULL_SCALE);

      // clipping in one branch, the other, both and neither
      write_reg(A_STICKY, 32'h7f);
      clip_gains(1, 1);
      clip_run(1000, 0, FULL_SCALE, 2'b01);
      clip_run(0, 1000, FULL_SCALE, 2'b10);
      clip_run(600, 1500, FULL_SCALE, 2'b11);
      clip_run(0, 0, EXTREME, 2'b00);
      clip_run(1, 0, EXTREME, 2'b01);
      finish();
    endtask

    task test_idle();
      real start_ns;
      start();
      configure();
      clear_and_fill();
      start_ns = $realtime;
      idle(4000);
      $display("FIGURE idle_start_ns %0.1f", start_ns);
      $display("FIGURE idle_end_ns %0.1f", $realtime);
      read_regs(A_STATE, 2);
      finish();
    endtask

    task test_reset_burst();
      logic [31:0] coef[$];
      start();
      configure();
      clear_and_fill();
      check_tables();

      // Reset in mid-burst with the source still sending. The rest of the burst has gaps of up to
      // GAP_LIMIT cycles and words that look like packets, and none of it may be taken.
      tx_on(300, 8'h00);
      samples(100, FULL_SCALE);
      pulse_reset(8, FULL_SCALE);
      packet_words(192);
      require(sb.ignored_words > 10, "burst words ignored after reset");

      // A packet after GAP_LIMIT idle cycles is ignored like the burst before it. The first one
      // after 16 idle cycles is taken.
      idle(GAP_LIMIT);
      write_reg(A_BP_GS + 3, 32'h7fff_7fff);
      idle(GAP_LIMIT + 1);
      read_regs(A_STATE, 2);
      read_regs(A_ID, 4);
      read_range(A_BP_GS, 16);
      read_range(A_CAP_LEN, 7);
      check_tables();

      // 16 idle cycles before the header in cycle s + 5, reset cycles included
      reset_with_word(20, 20 - 12);
      idle(5);
      read_regs(A_ID, 4);
      wait_idle(200);
      require(sb.framed, "header 16 idle cycles after a word in reset");

      // 15 idle cycles are not enough
      reset_with_word(20, 20 - 11);
      idle(5);
      read_regs(A_ID, 4);
      require(!sb.framed, "header 15 idle cycles after a word in reset");
      idle(GAP_LIMIT + 1);
      read_regs(A_ID, 2);
      wait_idle(200);

      // a word in the last reset cycle hides the header after it
      pulse_reset(4, NOTHING);
      idle(4);
      step(1, 16'h1234, 16'h5678);
      step(1, 16'h2004, 16'h0000);
      idle(GAP_LIMIT + 1);
      read_regs(A_ID, 2);
      wait_idle(200);

      // idle run that ends before the first word taken
      idle_run_before_release();

      // burst and register read after reset
      configure();
      clear_and_fill();
      burst(120, GAPPED);
      read_range(A_BP_GS, 8);
      wait_idle(200);

      // reset with status traffic and an adapter command in flight, after a capture
      capture_setup(8, LATENCY + PA_DELAY, 0);
      command(OP_CAPTURE);
      idle(FEW);
      burst(30, FULL_SCALE);
      wait_idle(300);
      require(sb.cap_valid, "capture before reset");
      ready_mode = READY_LOW;
      read_regs(A_BP_GS, 7);
      command(OP_CLEAR);
      idle(20);
      ready_mode = READY_RANDOM;
      idle(2);
      pulse_reset(8, NOTHING);
      idle(30);
      ready_mode = READY_HIGH;
      read_regs(A_ID, 4);
      read_range(A_COEF, 4);
      command(OP_FILL);
      command(OP_ADAPT);
      command(OP_SOLVE);
      wait_idle(300);
      burst(20, FULL_SCALE);
      read_regs(A_STATE, 2);
      wait_idle(300);

      // reset cleared the capture, so ADAPT after CLEAR is refused
      run_command(OP_CLEAR, 2000);
      require(sb.rz_valid && !sb.cap_valid, "CLEAR after reset");
      command(OP_ADAPT);
      read_regs(A_STATE, 1);
      wait_idle(300);
      configure();
      clear_and_fill();
      burst(60, FULL_SCALE);
      read_range(A_CAP_LEN, 7);
      wait_idle(300);

      // a coefficient packet cut short by reset marks nothing valid
      send_header(OP_WRITE, COEF_WORDS, A_COEF);
      for (int k = 0; k < 10; k++)
        send_data(rand32());
      pulse_reset(8, NOTHING);
      idle(GAP_LIMIT + 1 - 8);
      command(OP_FILL);
      read_range(A_COEF, COEF_WORDS);
      read_regs(A_STATE, 2);
      wait_idle(300);

      // a whole coefficient packet, with words to spare, marks c valid
      for (int k = 0; k < COEF_WORDS + 2; k++)
        coef.push_back(32'(below(1 << 20)));
      write_regs(A_COEF, coef);
      read_regs(A_STATE, 1);
      command(OP_FILL);
      require(sb.c_valid && sb.adp_busy, "FILL from a coefficient packet");

      // resets of one cycle with the rotation unit full, then a whole adapter loop
      idle(150);
      pulse_reset(1, NOTHING);
      idle(10);
      configure();
      run_command(OP_CLEAR, 2000);
      command(OP_FILL);
      idle(181);
      pulse_reset(1, NOTHING);
      idle(10);
      configure();
      clear_and_fill();
      capture_setup(8, LATENCY + PA_DELAY, 0);
      command(OP_CAPTURE);
      idle(FEW);
      burst(40, FULL_SCALE);
      wait_idle(300);
      require(sb.cap_valid, "capture after short resets");
      run_command(OP_ADAPT, 20000);
      run_command(OP_SOLVE, 20000);
      check_coefficients();
      run_command(OP_FILL, 5000);
      check_tables();
      burst(40, FULL_SCALE);

      // After reset, c written by packet allows FILL and TX_ON. ADAPT and SOLVE stay refused
      // until CLEAR, because R and z in the adapter SRAM are left from before the reset.
      pulse_reset(8, NOTHING);
      idle(GAP_LIMIT + 1);
      configure();
      coef.delete();
      for (int j = 0; j < NCOEF; j++) begin
        coef.push_back(32'((j % (3 * TERMS) == 0 ? 4194304 : 0) + below(200001) - 100000));
        coef.push_back(32'(below(200001) - 100000));
      end
      write_regs(A_COEF, coef);
      read_regs(A_STATE, 1);
      command(OP_ADAPT);
      command(OP_SOLVE);
      run_command(OP_FILL, 5000);
      require(sb.c_valid && !sb.rz_valid && sb.tables_valid, "FILL from coefficients written after reset");
      check_tables();
      capture_setup(16, LATENCY + PA_DELAY, 4);
      command(OP_CAPTURE);
      idle(FEW);
      burst(60, FULL_SCALE);
      wait_idle(500);
      require(sb.cap_valid, "capture after reset without CLEAR");
      command(OP_ADAPT);
      command(OP_SOLVE);
      read_regs(A_STATE, 1);
      wait_idle(300);
      require(!sb.adp_busy && !sb.rz_valid, "ADAPT and SOLVE without R and z");

      // CLEAR, the same coefficients again, and a whole adapter loop
      run_command(OP_CLEAR, 2000);
      write_regs(A_COEF, coef);
      read_regs(A_STATE, 1);
      run_command(OP_ADAPT, 30000);
      require(sb.adapt_rows == 14, "ADAPT after CLEAR and a coefficient packet");
      run_command(OP_SOLVE, 20000);
      check_coefficients();
      run_command(OP_FILL, 5000);
      check_tables();
      burst(40, FULL_SCALE);

      // Reset in mid-burst while both branches clip, with bits already set by the burst before.
      // The source stops at reset, so a READ can follow in the first cycle that takes a word.
      clip_gains(1, 1);
      boost_table(MAIN_TABLE, 40, 1000);
      boost_table(PEAK_TABLE, 20, 1000);
      burst(100, FULL_SCALE);
      read_regs(A_STICKY, 1);
      require(sb.sticky[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN] == 2'b11, "clip bits before reset");
      tx_on(300, 8'h00);
      samples(100, FULL_SCALE);
      pulse_reset(GAP_LIMIT - 4, NOTHING);
      idle(5);
      read_regs(A_STICKY, 1);
      require(sb.framed && sb.sticky == 0, "STICKY read right after reset");
      wait_idle(300);

      // the same with the source going on through reset and after it
      configure();
      clear_and_fill();
      clip_gains(1, 1);
      boost_table(MAIN_TABLE, 40, 1000);
      boost_table(PEAK_TABLE, 20, 1000);
      tx_on(300, 8'h00);
      samples(100, FULL_SCALE);
      pulse_reset(8, FULL_SCALE);
      samples(40, FULL_SCALE);
      idle(GAP_LIMIT + 1);
      read_regs(A_STICKY, 1);
      require(sb.framed && sb.sticky == 0, "STICKY read after reset in a clipping burst");
      finish();
    endtask

    task test_refuse();
      logic [31:0] entries[$];
      start();
      configure();

      // nothing valid after reset
      command(OP_FILL);
      command(OP_SOLVE);
      command(OP_ADAPT);
      wait_idle(300);
      tx_on(30, 8'h00);
      samples(30, HEADERS);
      idle(DRAIN);
      read_regs(A_STATE, 2);
      read_range(A_BP_GS, 16);
      wait_idle(300);

      // table READ right before a refused TX_ON
      read_before_refused_burst();

      // only a packet from the first coefficient with all of them marks c valid
      for (int k = 0; k < COEF_WORDS; k++)
        entries.push_back(rand32());
      write_regs(A_COEF + 1, entries);
      command(OP_FILL);
      void'(entries.pop_back());
      write_regs(A_COEF, entries);
      command(OP_FILL);
      read_regs(A_STATE, 1);
      wait_idle(300);
      entries.delete();

      // a coefficient packet while CLEAR runs is refused and marks nothing valid
      require(!sb.c_valid && !sb.rz_valid, "nothing valid before CLEAR");
      command(OP_CLEAR);
      for (int k = 0; k < COEF_WORDS; k++)
        entries.push_back(rand32());
      write_regs(A_COEF, entries);
      read_regs(A_STATE, 1);
      read_regs(A_STICKY, 1);
      require(sb.adp_busy && !sb.c_valid && sb.sticky[STICKY_WREFUSED], "coefficient packet while CLEAR runs");
      wait_idle(2000);
      entries.delete();
      check_coefficients();
      write_reg(A_STICKY, 32'h10);

      // ADAPT after CLEAR with no capture
      require(sb.rz_valid && !sb.cap_valid, "CLEAR without a capture");
      command(OP_ADAPT);
      read_regs(A_STATE, 1);
      wait_idle(300);

      // one table entry written by packet does not make the tables valid
      write_reg(A_TABLE + 5, 32'h0abc_d123);
      tx_on(20, 8'h00);
      samples(20, FULL_SCALE);
      idle(DRAIN);
      read_regs(A_TABLE + 4, 3);
      read_regs(A_STATE, 1);
      wait_idle(300);

      // a whole table by packet, and back
      for (int i = 0; i < 64; i++)
        entries.push_back({4'h0, 28'(rand32())});
      write_regs(A_TABLE + 64, entries);
      read_range(A_TABLE + 64, 64);
      wait_idle(500);

      // during a fill
      run_command(OP_CLEAR, 2000);
      command(OP_FILL);
      read_regs(A_TABLE, 2);
      write_reg(A_TABLE + 7, 32'h0123_4567);
      tx_on(8, 8'h00);
      samples(8, HEADERS);
      idle(DRAIN);
      command(OP_CLEAR);
      write_reg(A_COEF + 3, 32'h0000_1234);
      read_regs(A_COEF, 2);
      wait_idle(5000);
      read_regs(A_STICKY, 1);
      write_reg(A_STICKY, 32'h1f);
      read_regs(A_STICKY, 1);
      check_tables();
      burst(40, FULL_SCALE);
      read_regs(A_STATE, 2);
      wait_idle(300);

      // capture rules
      capture_setup(9, 3, 0);
      command(OP_CAPTURE);
      capture_setup(8, 20, 0);
      command(OP_CAPTURE);
      idle(FEW);
      command(OP_CAPTURE);
      command(OP_ADAPT);
      write_reg(A_CAP_LEN, 32'd12);
      read_regs(A_CAP_LEN, 3);
      read_regs(A_STATE, 2);
      wait_idle(300);
      burst(30, FULL_SCALE);
      wait_idle(300);
      read_regs(A_STATE, 2);
      wait_idle(300);

      // status FIFO full
      ready_mode = READY_LOW;
      read_regs(A_BP_GS, 7);
      send_header(9, 0, 0);
      idle(4);
      tx_on(30, 8'h00);
      samples(30, HEADERS);
      idle(DRAIN);
      command(OP_CLEAR);
      idle(40);
      ready_mode = READY_HIGH;
      wait_idle(300);
      read_regs(A_STATE, 2);
      wait_idle(300);
      burst(50, FULL_SCALE);
      read_range(A_BP_GS, 4);
      write_reg(A_STICKY, 32'h1f);
      read_regs(A_STICKY, 1);

      // Requests in one transmit-off slot while a long ADAPT runs. Commands for the adapter and the
      // capture are refused and not queued, the writes are refused, and the burst runs on the old
      // tables and breakpoints.
      run_command(OP_CLEAR, 2000);
      capture_setup(128, LATENCY + PA_DELAY, 20);
      command(OP_CAPTURE);
      idle(FEW);
      burst(180, FULL_SCALE);
      wait_idle(500);
      require(sb.cap_valid, "capture of 128 pairs");
      command(OP_ADAPT);
      require(sb.adp_busy && sb.adapt_rows == 126, "long ADAPT");
      command(OP_SOLVE);
      command(OP_FILL);
      command(OP_CAPTURE);
      write_reg(A_COEF + 5, 32'h0012_3456);
      write_reg(A_BP_GS + 2, 32'h7fff_0000);
      require(sb.sticky[STICKY_WREFUSED], "writes while ADAPT runs");
      tx_on(120, 8'h00);
      samples(120, FULL_SCALE);
      idle(DRAIN);
      read_regs(A_STATE, 2);
      read_range(A_BP_GS, 4);
      read_regs(A_COEF + 4, 2);
      require(sb.adp_busy && sb.adp_cmd == OP_ADAPT, "ADAPT still running after the slot");
      wait_idle(300000);

      // nothing left behind, and ADAPT exact through the SOLVE that follows
      read_regs(A_STATE, 2);
      check_coefficients();
      burst(40, FULL_SCALE);
      read_regs(A_STATE, 1);
      run_command(OP_SOLVE, 20000);
      check_coefficients();
      write_reg(A_STICKY, 32'h1f);

      // a refused TX_ON during FILL still consumes its burst words
      command(OP_FILL);
      tx_on(90, 8'h00);
      packet_words(90);
      idle(DRAIN);
      read_range(A_BP_GS, 16);
      read_regs(A_STATE, 2);
      wait_idle(5000);
      check_tables();
      burst(40, FULL_SCALE);
      finish();
    endtask

    // A refused TX_ON starts no burst and holds no table read. A READ right before it is answered
    // as it would be alone, one address a cycle and a few cycles after its header.
    task read_before_refused_burst();
      status_packet read_reply;
      int header;
      read_regs(A_TABLE, 7);
      header = sb.cycle - 1;
      read_reply = sb.last_reply[SRC_PARSER];
      tx_on(100, 8'h00);
      require(!sb.burst_accepted, "TX_ON refused without valid tables");
      samples(100, HEADERS);
      idle(DRAIN);
      shown_by(read_reply, header + 7 + FEW, "READ before a refused TX_ON");
      wait_idle(300);
    endtask

    task test_drain();
      start();
      configure();
      clear_and_fill();

      // packets in the drain, then a register write in the first free cycle
      tx_on(40, 8'h00);
      samples(40, FULL_SCALE);
      idle(1);
      write_reg(A_BP_GS, 32'h4000_0000);
      send_header(OP_CLEAR, 0, 0);
      idle(DRAIN - 5);
      write_reg(A_BP_GS + 1, breakpoint(16384, 20000));
      tx_on(40, 8'h00);
      samples(40, FULL_SCALE);
      idle(DRAIN);

      // table write in the first free cycle
      write_reg(A_TABLE + 70, {4'h0, 14'h0800, 14'h3f00});
      tx_on(40, 8'h00);
      samples(40, FULL_SCALE);
      idle(DRAIN);

      // TX_ON in the first free cycle
      tx_on(40, 8'h00);
      samples(40, FULL_SCALE);
      idle(DRAIN);
      tx_on(40, 8'h00);
      samples(40, GAPPED);
      idle(DRAIN);

      // a valid word in the last closed cycle hides the header after it
      tx_on(20, 8'h00);
      samples(20, FULL_SCALE);
      idle(DRAIN - 1);
      step(1, 16'h2001, 16'h0000);
      step(1, 16'h2001, 16'h0001);
      idle(3);
      read_regs(A_STICKY, 1);
      write_reg(A_STICKY, 32'h2);
      read_regs(A_STICKY, 1);
      read_range(A_BP_GS, 2);
      finish();
    endtask

    task require(bit condition, string what);
      if (!condition)
        sb.fail({"the test did not reach its case: ", what});
    endtask

    // The reads that follow compare the block's coefficients with the model's, so the model's
    // values stand for both here.
    task check_near_start(int first, int last, int limit);
      int start_value;
      int moved;
      int most;
      most = 0;
      for (int j = first; j <= last; j++) begin
        start_value = (j % (3 * TERMS) == 0) ? 4194304 : 0;
        moved = int'(sb.model.c_re[j]) - start_value;
        most = (moved > most) ? moved : (-moved > most) ? -moved : most;
        moved = int'(sb.model.c_im[j]);
        most = (moved > most) ? moved : (-moved > most) ? -moved : most;
      end
      $display("coefficients %0d to %0d moved at most %0d LSB from their start", first, last, most);
      if (verbose)
        for (int j = first; j <= last; j++)
          $display("  c%0d = %0d %0d, dc = %0d %0d", j, sb.model.c_re[j], sb.model.c_im[j], sb.model.dc_re[j], sb.model.dc_im[j]);
      if (most > limit)
        sb.fail($sformatf("coefficients %0d to %0d moved %0d LSB, more than %0d", first, last, most, limit));
      if (sb.adp_range)
        sb.fail("SOLVE found a quotient out of range");
    endtask

    // Every quotient of the last SOLVE lies within 4 LSB of numerator / pivot, and the case needs
    // small numerators (16 LSB at most) of each sign.
    task check_quotients(inout int small_above, inout int small_below);
      real exact;
      real error;
      real most;
      most = 0.0;
      for (int j = 0; j < NCOEF; j++) begin
        for (int part = 0; part < 2; part++) begin
          longint numerator;
          longint quotient;
          numerator = (part == 0) ? longint'(sb.model.numerator_re[j]) : longint'(sb.model.numerator_im[j]);
          quotient = (part == 0) ? longint'(sb.model.dc_re[j]) : longint'(sb.model.dc_im[j]);
          if (sb.model.divisor[j] <= 0 || numerator >= 2 * sb.model.divisor[j] || -numerator >= 2 * sb.model.divisor[j])
            continue;
          exact = real'(numerator) * 4194304.0 / real'(sb.model.divisor[j]);
          error = real'(quotient) - exact;
          most = (error > most) ? error : (-error > most) ? -error : most;
          if (verbose)
            $display("  c%0d part %0d: numerator %0d, pivot %0d, quotient %0d", j, part, numerator, sb.model.divisor[j], quotient);
          if (error > 4.0 || error < -4.0)
            sb.fail($sformatf("coefficient %0d part %0d: quotient %0d, numerator / pivot %f", j, part, quotient, exact));
          if (numerator > 0 && numerator <= 16)
            small_above++;
          if (numerator < 0 && numerator >= -16)
            small_below++;
        end
      end
      $display("quotients at most %.3f LSB from numerator / pivot, small numerators so far %0d above and %0d below zero",
               most, small_above, small_below);
      if (sb.adp_range)
        sb.fail("SOLVE found a quotient out of range");
    endtask

    task test_pivot();
      longint solve_start;
      int small_above;
      int small_below;
      logic [31:0] obs_gain[2] = '{32'd16384, 32'd65535};
      start();
      configure();
      run_command(OP_CLEAR, 2000);
      run_command(OP_FILL, 5000);

      // no pairs at all, once and then many times at MU_SHIFT 0
      run_command(OP_SOLVE, 20000);
      check_near_start(0, NCOEF - 1, 0);
      check_coefficients();
      read_regs(A_STATE, 2);
      write_reg(A_MU_SHIFT, 32'd0);
      solve_start = sb.cycle;
      for (int n = 0; n < SOLVE_REPEATS; n++)
        run_command(OP_SOLVE, 20000);
      $display("%0d SOLVEs in %0d cycles", SOLVE_REPEATS, sb.cycle - solve_start);
      check_near_start(0, NCOEF - 1, 0);
      check_coefficients();
      write_reg(A_MU_SHIFT, 32'd1);

      // eight pairs
      capture_setup(8, LATENCY + PA_DELAY, 10);
      command(OP_CAPTURE);
      idle(FEW);
      burst(60, FULL_SCALE);
      wait_idle(500);
      require(sb.cap_valid, "capture of eight pairs");
      command(OP_ADAPT);
      require(sb.adp_busy, "ADAPT of eight pairs");
      command(OP_CAPTURE);
      command(OP_SOLVE);
      read_regs(A_STATE, 2);
      wait_idle(20000);
      run_command(OP_SOLVE, 20000);
      if (sb.adp_range)
        sb.fail("SOLVE after eight pairs found a quotient out of range");
      check_coefficients();
      read_regs(A_STATE, 2);

      // below the peak breakpoint the peak columns stay at their start
      run_command(OP_CLEAR, 2000);
      capture_setup(24, LATENCY + PA_DELAY, 0);
      command(OP_CAPTURE);
      idle(FEW);
      burst(60, LOW_LEVEL);
      wait_idle(500);
      require(sb.cap_valid, "capture below the peak breakpoint");
      command(OP_ADAPT);
      require(sb.adp_busy, "ADAPT below the peak breakpoint");
      wait_idle(60000);
      command(OP_SOLVE);
      require(sb.adp_busy, "SOLVE below the peak breakpoint");
      wait_idle(20000);
      check_near_start(3 * TERMS, NCOEF - 1, 0);
      check_coefficients();
      read_regs(A_STATE, 2);
      run_command(OP_FILL, 5000);
      check_tables();
      burst(40, LOW_LEVEL);

      // Forgetting at lambda = 0.96 over four captures, with the peak gains zero up to index 31 and
      // the low-load samples below index 24. The peak pivots keep sqrt(delta) through all rows and
      // their numerators stay zero, so at MU_SHIFT 0 every peak part stays exactly where it was.
      write_regs(A_BP_GS + 8, {32'h0, 32'h0, 32'h0, 32'h0});
      write_reg(A_RLS_SCALE, 32'(rls_scale(0.96)));
      write_reg(A_MU_SHIFT, 32'd0);
      run_command(OP_CLEAR, 2000);
      for (int round = 0; round < 4; round++)
        adapt_round(64, 8 * round, LOW_LEVEL);
      for (int j = 3 * TERMS; j < NCOEF; j++)
        if (sb.model.r_re[j][j] != sb.model.rls_delta)
          sb.fail($sformatf("model pivot of peak column %0d is %0d after forgetting, not sqrt(delta)", j,
                            sb.model.r_re[j][j]));
      run_command(OP_SOLVE, 20000);
      check_near_start(3 * TERMS, NCOEF - 1, 0);
      check_coefficients();

      // Captures of a few LSB give small numerators. Their signs follow the rounding of the
      // observation, so rounds alternate two observation gains until both signs were seen.
      write_reg(A_RLS_SCALE, 32'd79438);
      small_above = 0;
      small_below = 0;
      for (int round = 0; round < 6 && (small_above == 0 || small_below == 0); round++) begin
        write_reg(A_OBS_GAIN, obs_gain[round % 2]);
        run_command(OP_CLEAR, 2000);
        adapt_round(64, 0, TINY);
        run_command(OP_SOLVE, 20000);
        check_quotients(small_above, small_below);
        check_coefficients();
      end
      require(small_above > 0 && small_below > 0, "small numerators of each sign");
      write_reg(A_OBS_GAIN, 32'd16384);

      // The pivots that the peak columns kept through a low-load capture meet the first rows that
      // excite them, so a pivot worn down by forgetting shows in the solved coefficients.
      run_command(OP_CLEAR, 2000);
      adapt_round(64, 0, LOW_LEVEL);
      adapt_round(16, 4, FULL_SCALE);
      run_command(OP_SOLVE, 20000);
      check_coefficients();
      finish();
    endtask

    task adapt_round(int pairs, int offset, int kind);
      capture_setup(pairs, LATENCY + PA_DELAY, offset);
      command(OP_CAPTURE);
      idle(FEW);
      burst(offset + pairs + 20, kind);
      wait_idle(500);
      require(sb.cap_valid, "capture for an ADAPT");
      run_command(OP_ADAPT, 2100 * pairs);
    endtask

    // RLS_SCALE for a forgetting factor, sqrt(lambda) / 1.646760 in units of 1 / 131072
    function int rls_scale(real lambda);
      return int'($floor($sqrt(lambda) / 1.646760 * 131072.0 + 0.5));
    endfunction

    task test_history();
      logic [31:0] coef[$];
      start();
      configure();
      run_command(OP_CLEAR, 2000);

      // every term table nonzero, the lagging ones far from zero
      for (int j = 0; j < NCOEF; j++) begin
        case (j % 3)
          0: coef.push_back((j % (3 * TERMS) == 0) ? 32'd3800000 : 32'd1500000);
          1: coef.push_back(32'(-200000 - 10000 * j));
          default: coef.push_back(32'(90000 + 5000 * j));
        endcase
        coef.push_back(32'(300000 - 40000 * j));
      end
      write_regs(A_COEF, coef);
      read_regs(A_STATE, 1);
      run_command(OP_FILL, 5000);
      require(sb.tables_valid, "FILL from written coefficients");
      check_tables();

      // nonzero words in every gap and in the length word
      gap_noise = 1;
      tx_on(50, 8'h00);
      samples(50, FULL_SCALE);
      idle(3);
      write_reg(A_BP_GS, 32'h7fff_7fff);
      idle(DRAIN - 5);
      tx_on(50, 8'h5a);
      samples(50, FULL_SCALE);
      idle(DRAIN + 4);
      tx_on(40, 8'hff);
      step(0, 16'h7fff, 16'h7fff);
      samples(39, FULL_SCALE);
      idle(DRAIN);
      burst(30, GAPPED);

      // idle cycles between the TX_ON header and its data word
      tx_on(30, 8'h00, 1);
      samples(30, FULL_SCALE);
      idle(DRAIN);
      tx_on(20, 8'h00, 5);
      samples(20, GAPPED);
      idle(DRAIN);
      tx_on(0, 8'h00, 2);
      idle(2);
      gap_noise = 0;
      read_regs(A_STICKY, 1);

      // One idle cycle in burst cycle 100 of a 256-pair capture. The windows run through it, so
      // x(100) is zero and every later pair keeps CAP_DELAY between its two words.
      write_reg(A_STICKY, 32'h1f);
      capture_setup(256, LATENCY + PA_DELAY + 1, 0);
      command(OP_CAPTURE);
      idle(FEW);
      gap_noise = 1;
      tx_on(300, 8'h00);
      samples(100, FULL_SCALE);
      step(0, 16'h4000, 16'hc000);
      samples(199, FULL_SCALE);
      idle(DRAIN);
      gap_noise = 0;
      wait_idle(500);
      require(sb.cap_valid && sb.cap_xi[100] == 0 && sb.cap_xq[100] == 0, "capture through a gap");
      run_command(OP_ADAPT, 600000);
      require(sb.adapt_rows == 256, "ADAPT of 256 pairs");
      run_command(OP_SOLVE, 20000);
      check_coefficients();

      // A burst that ends inside the x window, with a discarded word in its drain and a READ after
      // it, both while the x window is open. Every pair from the burst's end on has x(i) = 0.
      capture_setup(64, LATENCY + PA_DELAY + 1, 10);
      command(OP_CAPTURE);
      idle(FEW);
      tx_on(40, 8'h00);
      samples(40, FULL_SCALE);
      step(1, 16'h1234, 16'h5678);
      idle(DRAIN - 1);
      read_regs(A_ID, 1);
      while (sb.cap_state != CAP_IDLE && sb.cycle < burst_data_cycle + 200)
        idle(1);
      wait_idle(500);
      idle(FEW);
      require(sb.cap_valid && sb.cap_xi[30] == 0 && sb.cap_xi[47] == 0, "capture past the burst's end");
      run_command(OP_ADAPT, 100000);
      run_command(OP_SOLVE, 20000);
      check_coefficients();
      read_regs(A_STICKY, 1);
      finish();
    endtask

    // the first cycle within limit in which sts_valid is high, or -1
    task watch_status(int limit, output int seen);
      seen = -1;
      for (int k = 0; k < limit && seen < 0; k++) begin
        idle(1);
        if (pins.sts_valid === 1'b1)
          seen = sb.cycle - 1;
      end
    endtask

    // A reply shown by cycle last. Call it once that cycle has passed.
    task shown_by(status_packet packet, int last, string what);
      if (packet == null)
        sb.fail({"the test did not reach its case: ", what});
      else if (packet.shown < 0)
        sb.fail($sformatf("%s: %s (request in cycle %0d) not shown by cycle %0d", what, packet.what, packet.request,
                          last));
      else if (packet.shown > last)
        sb.fail($sformatf("%s: %s (request in cycle %0d) shown in cycle %0d, not by cycle %0d", what, packet.what,
                          packet.request, packet.shown, last));
    endtask

    // The data word and burst of a TX_ON whose header was sent without waiting for room. The case
    // gives it room, so the block must take it.
    task transmit(int length, string what);
      int data_cycle;
      data_cycle = sb.cycle;
      burst_data_cycle = data_cycle;
      send_data(32'(length));
      samples(2, FULL_SCALE);
      if (pins.tx_en !== 1'b1)
        sb.fail($sformatf("%s: TX_ON with its data word in cycle %0d not transmitted, tx_en low in cycle %0d", what,
                          data_cycle, data_cycle + 2));
      samples(length - 2, FULL_SCALE);
      idle(DRAIN);
    endtask

    // The capture's last y word comes in cycle y beside a READ of table entries and a long WRITE to
    // an address that is not listed. That WRITE uses no table port, so the READ completes at once.
    // The CAPTURE reply is written by y + 8 and may follow the READ's seven words.
    task capture_reply_beside_write();
      logic [31:0] words[$];
      status_packet capture_reply;
      int last_y;
      wait_idle(300);
      capture_setup(2, 60, 0);
      command(OP_CAPTURE);
      idle(FEW);
      tx_on(5, 8'h00);
      samples(5, FULL_SCALE);
      last_y = sb.cap_y_close;
      require(sb.cap_state == CAP_WINDOW && last_y == burst_data_cycle + 1 + 60 + 1, "capture opened by a burst");
      idle(last_y - 11 - sb.cycle);
      read_regs(A_TABLE, 3);
      idle(1);
      for (int k = 0; k < 40; k++)
        words.push_back(rand32());
      write_regs('h0040, words);
      capture_reply = sb.last_reply[SRC_CAPTURE];
      require(capture_reply != null && capture_reply.request == last_y, "capture closing during a WRITE");
      wait_idle(500);
      shown_by(capture_reply, last_y + 9 + 7, "CAPTURE reply beside a WRITE to an unlisted address");
    endtask

    // A READ of seven addresses and an armed capture claim the whole FIFO, a WRITE to an address
    // that is not listed follows, and then a TX_ON. The CAPTURE reply is written by y + 8 and
    // leaves before the TX_ON header even behind the READ, so the TX_ON finds its word free.
    task capture_reply_frees_word();
      logic [31:0] words[$];
      status_packet capture_reply;
      int last_y;
      int header;
      wait_idle(300);
      capture_setup(2, 30, 0);
      command(OP_CAPTURE);
      idle(FEW);
      tx_on(5, 8'h00);
      samples(5, FULL_SCALE);
      last_y = sb.cap_y_close;
      idle(DRAIN + 2);
      read_regs(A_TABLE, 7);
      require(sb.room() == 0 && sb.cap_state == CAP_WINDOW, "status FIFO claimed by a READ and a capture");
      idle(1);
      for (int k = 0; k < 40; k++)
        words.push_back(rand32());
      write_regs('h0040, words);
      send_header(OP_TX_ON, 1, 0);
      header = sb.cycle - 1;
      capture_reply = sb.last_reply[SRC_CAPTURE];
      require(capture_reply != null && capture_reply.request == last_y, "capture closing during a WRITE");
      shown_by(capture_reply, header, "CAPTURE reply before a TX_ON on a claimed FIFO");
      transmit(200, "TX_ON on the word of a CAPTURE reply");
      wait_idle(500);
    endtask

    // CLEAR, a READ of table entries and a WRITE of 300 words to an address that is not listed.
    // The READ of STATE after the WRITE finds the adapter idle, so the CLEAR reply is written
    // within a few cycles of that header. Only the STATE reply may go before it.
    task clear_reply_beside_write();
      logic [31:0] words[$];
      status_packet clear_reply;
      int state_header;
      wait_idle(300);
      command(OP_CLEAR);
      clear_reply = sb.last_reply[SRC_ADAPTER];
      require(sb.adp_busy && sb.adp_cmd == OP_CLEAR, "CLEAR before a long WRITE");
      read_regs(A_TABLE, 5);
      for (int k = 0; k < 300; k++)
        words.push_back(rand32());
      write_regs('h0040, words);
      read_regs(A_STATE, 1);
      state_header = sb.cycle - 1;
      wait_idle(500);
      require(sb.read_first.exists(state_header) && !sb.read_first[state_header][5], "adapter idle after a long WRITE");
      shown_by(clear_reply, state_header + FEW + 1 + 3, "CLEAR reply beside a WRITE to an unlisted address");
    endtask

    task shown_while_held();
      int seen;
      wait_idle(500);
      ready_mode = READY_LOW;
      read_regs(A_ID, 2);
      watch_status(FEW + 8, seen);
      if (seen < 0)
        sb.fail("READ reply not shown with sts_ready low");
      idle(10);
      ready_mode = READY_HIGH;
      wait_idle(300);
      ready_mode = READY_LOW;
      command(OP_CLEAR);
      watch_status(5000, seen);
      if (seen < 0)
        sb.fail("CLEAR reply not shown with sts_ready low");
      idle(10);
      ready_mode = READY_HIGH;
      wait_idle(300);
    endtask

    task burst_reply_time(int length, int mode);
      int seen;
      wait_idle(500);
      idle(4);
      ready_mode = mode;
      tx_on(length, 8'h00);
      samples(length, FULL_SCALE);
      watch_status(DRAIN + 8, seen);
      if (seen != burst_data_cycle + length + 19)
        sb.fail($sformatf("TX_ON of %0d with data word in cycle %0d: reply shown in cycle %0d, expected %0d", length,
                          burst_data_cycle, seen, burst_data_cycle + length + 19));
      idle(4);
      ready_mode = READY_HIGH;
      wait_idle(300);
    endtask

    task test_status();
      start();
      configure();
      clear_and_fill();

      // back to back with ready high, then toggling
      for (int k = 0; k < 6; k++)
        read_regs(A_BP_GS + k, 7);
      wait_idle(500);
      ready_mode = READY_RANDOM;
      for (int k = 0; k < 12; k++) begin
        read_regs(A_BP_GS + k, 1 + k % 7);
        wait_room(15);
      end
      wait_idle(1000);

      // ready held low through ADAPT and reads until the FIFO is full
      ready_mode = READY_HIGH;
      capture_setup(8, LATENCY + PA_DELAY, 0);
      command(OP_CAPTURE);
      idle(FEW);
      burst(40, FULL_SCALE);
      wait_idle(500);
      require(sb.cap_valid, "capture of eight pairs");
      ready_mode = READY_LOW;
      command(OP_ADAPT);
      require(sb.adp_busy, "ADAPT with ready low");
      read_regs(A_BP_GS, 7);
      idle(4);
      read_regs(A_ID, 1);
      idle(20000);
      ready_mode = READY_HIGH;
      wait_idle(2000);
      read_regs(A_STATE, 2);
      wait_idle(300);

      // replies shown while sts_ready is held low
      shown_while_held();

      // TX_ON reply into an empty FIFO
      burst_reply_time(25, READY_HIGH);
      burst_reply_time(1, READY_HIGH);
      burst_reply_time(40, READY_LOW);
      burst_reply_time(7, READY_RANDOM);

      // a command dropped on a full FIFO is not carried out
      ready_mode = READY_LOW;
      read_regs(A_BP_GS, 7);
      send_header(9, 0, 0);
      command(OP_CLEAR);
      idle(100);
      ready_mode = READY_RANDOM;
      wait_idle(300);
      ready_mode = READY_HIGH;
      read_regs(A_STATE, 2);

      // replies of the capture and the adapter beside a long WRITE
      capture_reply_beside_write();
      capture_reply_frees_word();
      clear_reply_beside_write();
      finish();
    endtask

    // The WRITE's header follows the READ's after one idle cycle and a gap.
    task read_then_write(int addr, int count, int gap, int target, logic [31:0] data[$]);
      read_regs(addr, count);
      idle(1 + gap);
      write_regs(target, data);
      read_regs(addr, count);
      wait_idle(500);
    endtask

    // The same with the receiver holding sts_ready low behind another reply, so the READ's reply
    // header is not shown.
    task read_then_write_held(int addr, int count, int gap, int target, logic [31:0] data[$]);
      ready_mode = READY_LOW;
      read_regs(A_ID, 1);
      idle(2);
      read_regs(addr, count);
      idle(1 + gap);
      write_regs(target, data);
      idle(4);
      ready_mode = READY_HIGH;
      wait_idle(500);
      read_regs(addr, count);
      wait_idle(500);
    endtask

    // A READ of table entries directly before a TX_ON finishes after the burst.
    task read_then_burst(int addr, int count, int length);
      wait_idle(500);
      read_regs(addr, count);
      tx_on(length, 8'h00);
      samples(length, FULL_SCALE);
      idle(DRAIN);
      wait_idle(500);
    endtask

    // A READ of table entries right before a TX_ON of L samples, with its data word in cycle c. The
    // TX_ON reply enters the FIFO in c + L + 18 and the READ reply comes before it, so the READ's
    // header word leaves by c + L + 19 and is free for a TX_ON header in that cycle.
    task read_over_burst();
      status_packet read_reply;
      status_packet burst_reply;
      int reopen;
      wait_idle(500);
      read_regs(A_TABLE, 7);
      read_reply = sb.last_reply[SRC_PARSER];
      tx_on(20, 8'h00);
      burst_reply = sb.last_reply[SRC_BURST];
      require(read_reply != null && read_reply.ahead_of == burst_reply, "READ held over a burst");
      reopen = burst_data_cycle + 20 + 18;
      samples(20, FULL_SCALE);
      idle(DRAIN + 1);
      send_header(OP_TX_ON, 1, 0);
      shown_by(read_reply, reopen + 1, "READ held over a burst");
      transmit(300, "TX_ON on the word of a held READ's header");
      shown_by(burst_reply, reopen + 1 + 15, "TX_ON reply behind a held READ");
      wait_idle(500);
    endtask

    // A READ of four table entries in cycle h, then a TX_ON whose data word follows its header after
    // gap idle cycles. Only an accepted burst holds table reads, so the READ is shown by h + 11, and
    // the BAD reply of a TX_ON of length 0 follows the READ's nine words.
    task read_before_tx_on(int gap, int length);
      status_packet read_reply;
      status_packet bad_reply;
      string what;
      int header;
      what = $sformatf("READ before a TX_ON of %0d with %0d idle cycles before its data word", length, gap);
      wait_idle(500);
      read_regs(A_TABLE, 4);
      header = sb.cycle - 1;
      read_reply = sb.last_reply[SRC_PARSER];
      tx_on(length, 8'h00, gap);
      require(read_reply != null && read_reply.request == header && burst_data_cycle == header + 3 + gap, what);

      if (length > 0) begin
        require(sb.burst_accepted, what);
        samples(length, FULL_SCALE);
        idle(DRAIN);
      end else begin
        bad_reply = sb.last_reply[SRC_PARSER];
        require(bad_reply != read_reply && bad_reply.request == burst_data_cycle, what);
      end
      wait_idle(500);

      // The BAD reply is written in the cycle after its data word, by h + 19 while the gap stays
      // within GAP_LIMIT, so it leaves right behind the READ's last word.
      shown_by(read_reply, header + 4 + 7, what);
      if (length == 0)
        shown_by(bad_reply, header + 4 + 7 + 9, "BAD reply of a TX_ON of length 0 behind a READ");
    endtask

    task test_order();
      logic [31:0] entries[$];
      start();
      configure();
      clear_and_fill();

      // right behind, either value
      read_then_write(A_BP_GS, 7, 0, A_BP_GS + 6, {32'h1234_0010});
      read_then_write(A_TABLE, 7, 0, A_TABLE + 3, {32'h0123_4567, 32'h0765_4321});
      read_then_write(A_COEF, 7, 0, A_COEF + 3, {32'h0011_2233, 32'h0044_5566, 32'h0077_8899});
      read_then_write(A_CAP_LEN, 1, 0, A_CAP_LEN, {32'd30});
      read_then_write(A_BP_GS + 8, 4, 0, A_BP_GS + 8, {32'h4444_0001, 32'h4444_0002, 32'h4444_0003, 32'h4444_0004});
      read_then_write(A_TABLE + 20, 4, 0, A_TABLE + 20, {32'h0111_1111, 32'h0222_2222, 32'h0333_3333, 32'h0444_4444});
      read_then_write(A_COEF + 8, 4, 0, A_COEF + 8, {32'h0011_1111, 32'h0022_2222, 32'h0033_3333, 32'h0044_4444});

      // n + 2 idle cycles, the old values
      read_then_write(A_STICKY, 1, 0, A_STICKY, {32'h1f});
      read_then_write(A_CAP_LEN, 1, 2, A_CAP_LEN, {32'd32});
      read_then_write(A_BP_GS + 3, 1, 2, A_BP_GS + 3, {32'h2222_0001});
      read_then_write(A_BP_GS, 7, 8, A_BP_GS + 6, {32'h3333_0002});
      read_then_write(A_TABLE + 9, 1, 2, A_TABLE + 9, {32'h0aaa_5555});
      read_then_write(A_TABLE + 64, 7, 8, A_TABLE + 64, {32'h0bbb_6666, 32'h0ccc_7777, 32'h0ddd_8888, 32'h0eee_9999,
                                                         32'h0fff_aaaa, 32'h0123_bbbb, 32'h0456_cccc});
      read_then_write(A_COEF + 5, 2, 3, A_COEF + 5, {32'h0000_4321, 32'h0000_8765});
      read_then_write(A_COEF + 12, 7, 8, A_COEF + 12, {32'h0012_3456, 32'h0023_4567, 32'h0034_5678, 32'h0045_6789,
                                                       32'h0056_789a, 32'h0067_89ab, 32'h0078_9abc});
      read_then_write(A_BP_GS + 8, 4, 5, A_BP_GS + 8, {32'h5555_0001, 32'h5555_0002, 32'h5555_0003, 32'h5555_0004});
      read_then_write(A_TABLE + 20, 4, 5, A_TABLE + 20, {32'h0555_1111, 32'h0666_2222, 32'h0777_3333, 32'h0888_4444});

      // reply held on the pins: free until n + 3 cycles, then the old values
      read_then_write_held(A_TABLE + 30, 3, 3, A_TABLE + 30, {32'h0135_7531, 32'h0246_8642, 32'h0357_9753});
      read_then_write_held(A_TABLE + 30, 3, 4, A_TABLE + 30, {32'h0975_3113, 32'h0864_2224, 32'h0753_1335});
      read_then_write_held(A_COEF + 2, 3, 4, A_COEF + 2, {32'h0076_5432, 32'h0065_4321, 32'h0054_3210});
      read_then_write_held(A_BP_IDX, 3, 4, A_BP_IDX, {32'd0, 32'd9, 32'd17});

      // table reads held over a burst, on tables of every kind
      for (int i = 0; i < TABLE_WORDS; i++)
        entries.push_back({4'h0, 28'(rand32())});
      write_regs(A_TABLE, entries);
      read_then_burst(A_TABLE + 60, 7, 40);
      read_then_burst(A_TABLE + 190, 6, 30);
      read_then_burst(A_TABLE + 250, 5, 20);
      read_then_burst(A_TABLE + 100, 7, 1);
      read_range(A_TABLE, TABLE_WORDS);

      // a TX_ON on the word of a held READ's header
      read_over_burst();

      // a TX_ON that is not yet accepted holds no table read
      read_before_tx_on(12, 300);
      read_before_tx_on(0, 0);
      read_before_tx_on(GAP_LIMIT, 0);
      finish();
    endtask

    // SOLVE with RANGE cleared beforehand and STICKY read at header cycle h + offset, h being the
    // SOLVE's header cycle
    task range_probe(int offset, output bit seen, output int done);
      int header;
      int read_at;
      write_reg(A_STICKY, 32'h8);
      wait_idle(300);
      command(OP_SOLVE);
      header = sb.cycle - 1;
      idle(header + offset - sb.cycle);
      read_at = sb.cycle;
      read_regs(A_STICKY, 1);
      wait_idle(20000);
      done = sb.adp_done - header;
      seen = 0;
      if (!sb.read_first.exists(read_at))
        sb.fail($sformatf("no STICKY read from cycle %0d", read_at));
      else
        seen = sb.read_first[read_at][STICKY_RANGE];
    endtask

    task test_limits();
      logic [31:0] coef[$];
      bit seen;
      int done;
      int lower;
      int upper;
      int middle;
      int header;
      int read_at;
      int high;
      int low;
      start();
      configure();

      // every pivot zero, so every quotient of a SOLVE is out of range
      write_reg(A_RLS_DELTA, 32'h0);
      run_command(OP_CLEAR, 2000);
      range_probe(2, seen, done);
      require(!seen && sb.sticky[STICKY_RANGE], "SOLVE out of range");
      lower = 2;
      upper = done + 4;
      range_probe(upper, seen, done);
      require(seen, "RANGE read after the SOLVE");

      // first STICKY read that shows the event
      while (upper - lower > 1) begin
        middle = (lower + upper) / 2;
        range_probe(middle, seen, done);
        if (seen)
          upper = middle;
        else
          lower = middle;
      end
      $display("RANGE first read at %0d cycles after the SOLVE header", upper);

      // A clear whose data word is on the pins in the cycle before that read's header meets the
      // event in the same cycle, and the event wins.
      write_reg(A_STICKY, 32'h8);
      wait_idle(300);
      command(OP_SOLVE);
      header = sb.cycle - 1;
      idle(header + upper - 2 - sb.cycle);
      write_reg(A_STICKY, 32'h8);
      read_at = sb.cycle + 1;
      read_regs(A_STICKY, 1);
      wait_idle(20000);
      if (!sb.read_first.exists(read_at) || !sb.read_first[read_at][STICKY_RANGE])
        sb.fail($sformatf("RANGE lost to a clear in the cycle of its event (SOLVE header in cycle %0d)", header));
      sb.sticky_unknown[STICKY_RANGE] = 0;
      read_regs(A_STICKY, 1);

      // the clear a cycle later
      write_reg(A_STICKY, 32'h8);
      wait_idle(300);
      command(OP_SOLVE);
      header = sb.cycle - 1;
      idle(header + upper - 1 - sb.cycle);
      write_reg(A_STICKY, 32'h8);
      read_regs(A_STICKY, 1);
      wait_idle(20000);
      read_regs(A_STICKY, 1);
      wait_idle(300);

      // SOLVE saturating c, from coefficients at both limits
      write_regs(A_RLS_DELTA, {32'h4000, 32'd0});
      clear_and_fill();
      capture_setup(8, LATENCY + PA_DELAY, 10);
      command(OP_CAPTURE);
      idle(FEW);
      burst(60, FULL_SCALE);
      wait_idle(500);
      require(sb.cap_valid, "capture for the saturating SOLVE");
      run_command(OP_ADAPT, 30000);
      for (int j = 0; j < NCOEF; j++) begin
        coef.push_back(j % 2 == 0 ? 32'h007f_ffff : 32'hff80_0000);
        coef.push_back(j % 2 == 0 ? 32'hff80_0000 : 32'h007f_ffff);
      end
      write_regs(A_COEF, coef);
      run_command(OP_SOLVE, 20000);
      high = 0;
      low = 0;
      for (int j = 0; j < NCOEF; j++) begin
        high += int'(sb.model.dc_re[j] > 0 && sb.model.c_re[j] == 24'h7f_ffff);
        high += int'(sb.model.dc_im[j] > 0 && sb.model.c_im[j] == 24'h7f_ffff);
        low += int'(sb.model.dc_re[j] < 0 && sb.model.c_re[j] == 24'h80_0000);
        low += int'(sb.model.dc_im[j] < 0 && sb.model.c_im[j] == 24'h80_0000);
      end
      require(high > 0 && low > 0, "SOLVE saturating c both ways");
      check_coefficients();

      // FILL at the table limits: full scale on both sides, and either side of the rounding edge
      coef.delete();
      for (int j = 0; j < NCOEF; j++) begin
        case (j)
          0, 1, 2: begin
            coef.push_back(32'h007f_ffff);
            coef.push_back(32'hff80_0000);
          end
          3: begin
            coef.push_back(32'h007f_fe00);
            coef.push_back(32'h007f_fdff);
          end
          6: begin
            coef.push_back(32'hff80_0000);
            coef.push_back(32'hff80_01ff);
          end
          7: begin
            coef.push_back(32'h007f_ffff);
            coef.push_back(32'hff80_0000);
          end
          8: begin
            coef.push_back(32'hff80_0000);
            coef.push_back(32'h007f_ffff);
          end
          default: begin
            coef.push_back(32'(rand32()));
            coef.push_back(32'(rand32()));
          end
        endcase
      end
      write_regs(A_COEF, coef);
      run_command(OP_FILL, 5000);
      high = 0;
      low = 0;
      for (int tb = 0; tb < TABLES; tb++)
        for (int bin = 0; bin < 64; bin++) begin
          high += int'(sb.model.table_entry[tb][bin][27:14] == 14'h1fff);
          low += int'(sb.model.table_entry[tb][bin][13:0] == 14'h2000);
        end
      require(high > 0 && low > 0, "FILL at both table limits");
      check_tables();
      burst(80, FULL_SCALE);
      clip_cases();
      finish();
    endtask

    // random traffic
    task random_write();
      int addr;
      logic [31:0] data[$];
      int count;
      case (below(8))
        0: addr = A_BP_GS + below(16);
        1: addr = A_BP_IDX + below(16);
        2: addr = A_CAP_LEN + below(7);
        3: addr = A_TABLE + below(TABLE_WORDS);
        4: addr = A_COEF + below(COEF_WORDS);
        5: addr = A_STICKY;
        6: addr = below(64);
        default: addr = below(65536);
      endcase
      count = (below(8) == 0) ? 30 + below(40) : 1 + below(4);
      for (int k = 0; k < count; k++) begin
        if (addr + k == A_CAP_LEN)
          data.push_back(below(4) != 0 ? 32'(2 * (1 + below(12))) : 32'(2 * below(20) + 1));
        else if (addr + k == A_CAP_DELAY || addr + k == A_CAP_OFFSET)
          data.push_back(32'(below(40)));
        else if (addr + k >= A_BP_IDX && addr + k < A_BP_IDX + 16)
          data.push_back(32'(below(64)));
        else
          data.push_back(rand32());
      end
      write_regs(addr, data);
    endtask

    task random_read();
      int addr;
      case (below(6))
        0: addr = A_ID;
        1: addr = A_BP_GS + below(24);
        2: addr = A_CAP_LEN + below(4);
        3: addr = A_TABLE + below(TABLE_WORDS);
        4: addr = A_COEF + below(COEF_WORDS);
        default: addr = below(65536);
      endcase
      read_regs(addr, 1 + below(7));
    endtask

    task random_bad();
      int length;
      int op;
      wait_room(1);
      case (below(6))
        0: begin
          length = (below(4) == 0) ? 30 + below(40) : below(3);
          op = below(2) != 0 ? 0 : 9 + below(7);
          send_header(op, length, below(65536));
          repeat (length)
            send_data(rand32());
        end
        1: begin
          length = below(2) != 0 ? 0 : 8 + below(4000);
          send_header(OP_READ, length, below(65536));
        end
        2: begin
          length = 1 + below(2);
          send_header(OP_CAPTURE + below(5), length, 0);
          repeat (length)
            send_data(rand32());
        end
        3: begin
          length = below(2) != 0 ? 0 : 2;
          send_header(OP_TX_ON, length, 0);
          repeat (length)
            send_data(32'(1 + below(20)));
        end
        4: tx_on(0, 8'(below(256)));
        default: begin
          write_reg(A_CAP_LEN, below(2) != 0 ? 32'(2 * below(10) + 1) : 32'(258 + below(100)));
          command(OP_CAPTURE);
        end
      endcase
    endtask

    task random_burst();
      int length;
      logic [31:0] noise;
      int kinds[4] = '{FULL_SCALE, LOW_LEVEL, GAPPED, RAMP};
      length = 1 + below(40);
      tx_on(length, 8'(below(256)));
      samples(length, kinds[below(4)]);
      for (int k = 0; k < DRAIN; k++) begin
        noise = rand32();
        step(below(4) == 0, noise[31:16], noise[15:0]);
      end
      read_regs(A_STICKY, 1);
    endtask

    task capture_random();
      int length;
      int delay;
      length = 2 * (1 + below(8));
      delay = below(30);
      capture_setup(length, delay, below(20));
    endtask

    function bit settled(int span);
      for (int h = sb.cycle; h <= sb.cycle + span; h += 4)
        if (!sb.adapter_settled(h) || !sb.capture_settled(h))
          return 0;
      return 1;
    endfunction

    // Wait until the adapter and the capture no longer hang on open times, with ready high.
    task settle(int span);
      int start;
      int saved;
      saved = ready_mode;
      start = sb.cycle;
      if (settled(span))
        return;
      if (ready_mode == READY_LOW)
        idle(FEW + 2);
      ready_mode = READY_HIGH;
      while (!settled(span) && sb.cycle - start < 60000)
        idle(1);
      ready_mode = saved;
    endtask

    task test_random();
      int ops;
      int choice;
      ops = 400;
      void'($value$plusargs("ops=%d", ops));
      start();
      configure();
      if (below(2) != 0)
        clear_and_fill();
      for (int n = 0; n < ops; n++) begin
        if (below(16) == 0) begin
          idle(FEW + 2);
          ready_mode = (below(4) == 0) ? READY_LOW : (below(3) == 0) ? READY_RANDOM : READY_HIGH;
        end
        patient = ready_mode == READY_HIGH || below(2) == 0;
        wait_room(15);
        if (below(3) == 0)
          idle(below(6));
        choice = below(20);
        if (choice < 16 || choice == 19)
          settle((choice < 4 || choice == 8 || choice == 9) ? 100 : 24);
        case (choice)
          0, 1, 2, 3: random_write();
          4, 5, 6, 7: random_read();
          8, 9: random_bad();
          10, 11: random_burst();
          12: command(OP_CLEAR);
          13: command(OP_FILL);
          14: command(below(2) != 0 ? OP_SOLVE : OP_ADAPT);
          15: begin
            if (below(2) != 0)
              capture_random();
            command(OP_CAPTURE);
          end
          16: write_reg(A_STICKY, 32'(rand32()));
          17: read_regs(A_STATE, 2);
          18: idle(below(200));
          default: begin
            if (sb.quiet() && below(4) == 0)
              pulse_reset(1 + below(8), GAPPED);
            idle(FEW);
          end
        endcase
      end
      finish();
    endtask

    task run();
      case (test_name)
        "sustained": test_sustained();
        "idle": test_idle();
        "reset_burst": test_reset_burst();
        "refuse": test_refuse();
        "drain": test_drain();
        "pivot": test_pivot();
        "history": test_history();
        "status": test_status();
        "order": test_order();
        "limits": test_limits();
        "random": test_random();
        default: begin
          $display("ERROR unknown test %s", test_name);
          $display("BENCH FAIL");
          $finish;
        end
      endcase
    endtask

  endclass

endpackage
