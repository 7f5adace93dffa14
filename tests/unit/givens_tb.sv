// Unit testbench of the rotation unit against a bit-exact reference of its four operations
`timescale 1ps / 1ps

module givens_tb;
  import dpd_pkg::*;
  import dpd_model_pkg::dpd_model;
  import dpd_model_pkg::direction_word_t;

  localparam int OPERATIONS = 40000;
  localparam int BLOCKS = 8;
  localparam logic [CW-1:0] RLS_SCALE = 18'd79438;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          op_valid = 1'b0;
  logic [1:0]    op_kind = '0;
  logic [AW-1:0] op_x = '0;
  logic [AW-1:0] op_y = '0;
  logic [AW-1:0] op_z = '0;
  logic          op_word = 1'b0;
  logic          op_keep = 1'b0;
  logic          op_scale_x_sel = 1'b0;
  logic [7:0]    op_tag = '0;
  logic [CW-1:0] cfg_rls_scale = RLS_SCALE;
  logic          res_valid;
  logic [AW-1:0] res_x;
  logic [AW-1:0] res_y;
  logic [7:0]    res_tag;

  dpd_givens dut (
    .clk,
    .rst,
    .op_valid,
    .op_kind,
    .op_x,
    .op_y,
    .op_z,
    .op_word,
    .op_keep,
    .op_scale_x_sel,
    .op_tag,
    .cfg_rls_scale,
    .res_valid,
    .res_x,
    .res_y,
    .res_tag
  );

  always #407 clk = ~clk;

  // Reference arithmetic, written from the operation table as plainly as possible
  typedef struct {
    bit        zero;
    bit        quadrant;
    bit [19:0] direction;
  } word_t;

  typedef struct {
    longint cycle;
    bit [1:0] kind;
    bit [7:0] tag;
    bit check_x;
    bit check_y;
    longint x;
    longint y;
    longint model_x;
    longint model_y;
    bit keep;
    word_t word;
    bit check_quotient;
    real quotient;
  } expect_t;

  function automatic longint scale_out(longint v, longint scale);
    longint r;
    r = (v * scale + (64'sd1 <<< 18)) >>> 19;
    if (r > 64'sd8388607) begin
      r = 64'sd8388607;
    end
    if (r < -64'sd8388608) begin
      r = -64'sd8388608;
    end
    return r;
  endfunction

  function automatic longint widen(logic [AW-1:0] a);
    return longint'($signed(a)) * 4;
  endfunction

  function automatic void circular(inout longint x, inout longint y, inout word_t w, input bit vectoring);
    longint x_next;
    longint y_next;
    if (w.quadrant) begin
      x = -x;
      y = -y;
    end
    for (int i = 0; i < NI; i++) begin
      if (vectoring) begin
        w.direction[i] = (y >= 0);
      end
      if (w.direction[i]) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
      end
      x = x_next;
      y = y_next;
    end
  endfunction

  function automatic void reference_cv(input logic [AW-1:0] ax, ay, input logic [CW-1:0] scale,
                                       output longint out_x, output word_t w);
    longint x;
    longint y;
    x = widen(ax);
    y = widen(ay);
    w.zero = (y == 0) && (x >= 0);
    w.quadrant = (x < 0);
    w.direction = '0;
    if (!w.zero) begin
      circular(x, y, w, 1'b1);
    end
    out_x = scale_out(x, w.zero ? longint'(SCALE_ONE) : longint'(scale));
  endfunction

  function automatic void reference_cr(input logic [AW-1:0] ax, ay, input word_t w,
                                       input logic [CW-1:0] scale_x, scale_y,
                                       output longint out_x, out_y);
    longint x;
    longint y;
    word_t used;
    x = widen(ax);
    y = widen(ay);
    used = w;
    if (w.zero) begin
      out_x = scale_out(x, longint'(SCALE_ONE));
      out_y = scale_out(y, longint'(SCALE_ONE));
    end else begin
      circular(x, y, used, 1'b0);
      out_x = scale_out(x, longint'(scale_x));
      out_y = scale_out(y, longint'(scale_y));
    end
  endfunction

  function automatic longint reference_lr(logic [AW-1:0] ax, ay, az);
    longint x;
    longint y;
    longint z;
    x = widen(ax);
    y = widen(ay);
    z = longint'($signed(az));
    for (int i = 0; i < NI; i++) begin
      if (z >= 0) begin
        y = y + (x >>> i);
        z = z - (64'sd1 <<< (22 - i));
      end else begin
        y = y - (x >>> i);
        z = z + (64'sd1 <<< (22 - i));
      end
    end
    return scale_out(y, longint'(SCALE_ONE));
  endfunction

  function automatic longint reference_lv(logic [AW-1:0] ax, ay);
    longint x;
    longint y;
    longint q;
    x = widen(ax);
    y = widen(ay);
    q = 0;
    for (int i = 0; i < NI; i++) begin
      if (y >= 0) begin
        y = 2 * (y - x);
        q = q + (64'sd1 <<< (22 - i));
      end else begin
        y = 2 * (y + x);
        q = q - (64'sd1 <<< (22 - i));
      end
    end
    if (y >= 0 && y - x >= 0) begin
      q = (q == 64'sd8388600) ? 64'sd8388607 : q + 8;
    end
    if (y < 0 && y + x <= 0) begin
      q = q - 8;
    end
    return q;
  endfunction

  // A linear vectoring is defined for x > 0 and |y| < 2x, the operands that SOLVE gives it.
  function automatic bit divisible(logic [AW-1:0] ax, ay);
    longint x;
    longint y;
    x = longint'($signed(ax));
    y = longint'($signed(ay));
    return x > 0 && y < 2 * x && -y < 2 * x;
  endfunction

  // Operand choice
  function automatic logic [AW-1:0] pick_operand();
    int choice;
    choice = $urandom_range(0, 15);
    case (choice)
      0: return '0;
      1: return 24'sd1;
      2: return -24'sd1;
      3: return 24'h7fffff;
      4: return 24'h800000;
      5: return 24'h800001;
      6: return AW'($signed(10'($urandom)));
      7: return AW'($signed(16'($urandom)));
      default: return AW'($urandom);
    endcase
  endfunction

  // RLS_SCALE for one block of traffic, as a host may write it between commands
  function automatic logic [CW-1:0] pick_rls_scale();
    int choice;
    choice = $urandom_range(0, 5);
    case (choice)
      0, 1: return RLS_SCALE;
      2: return K_INV;
      3: return 18'h3ffff;
      4: return '0;
      default: return CW'($urandom);
    endcase
  endfunction

  // Scoreboard
  expect_t pending[$];
  word_t   phase_word;
  word_t   angle_word;
  longint  cycle = 0;
  int      checked = 0;
  int      errors = 0;
  int      model_errors = 0;
  int      issued = 0;
  bit [7:0] next_tag = '0;
  int      kind_count[4] = '{0, 0, 0, 0};
  int      quotients = 0;
  int      quotients_above = 0;
  int      quotients_below = 0;
  real     quotient_error_most = 0.0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("mismatch at cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic check_result();
    expect_t e;
    if (!res_valid) begin
      return;
    end
    if (pending.size() == 0) begin
      fail("result with nothing pending");
      return;
    end
    e = pending.pop_front();
    checked++;
    if (cycle != e.cycle + GIVENS_LATENCY) begin
      fail($sformatf("latency %0d, expected %0d", cycle - e.cycle, GIVENS_LATENCY));
    end
    if (res_tag != e.tag) begin
      fail($sformatf("tag %0d, expected %0d", res_tag, e.tag));
    end
    if (e.check_x && longint'($signed(res_x)) != e.x) begin
      fail($sformatf("kind %0d tag %0d x %0d, expected %0d", e.kind, e.tag, $signed(res_x), e.x));
    end
    if (e.check_y && longint'($signed(res_y)) != e.y) begin
      fail($sformatf("kind %0d tag %0d y %0d, expected %0d", e.kind, e.tag, $signed(res_y), e.y));
    end
    if (e.check_x && longint'($signed(res_x)) != e.model_x) begin
      model_errors++;
      fail($sformatf("kind %0d tag %0d x %0d, model %0d", e.kind, e.tag, $signed(res_x), e.model_x));
    end
    if (e.check_y && longint'($signed(res_y)) != e.model_y) begin
      model_errors++;
      fail($sformatf("kind %0d tag %0d y %0d, model %0d", e.kind, e.tag, $signed(res_y), e.model_y));
    end
    // The quotient lies within half a step (4 LSB) of y / x, and exactly at zero for y = 0.
    if (e.check_quotient) begin
      real error;
      error = real'($signed(res_x)) - e.quotient;
      quotients++;
      quotients_above += (error > 0.0);
      quotients_below += (error < 0.0);
      quotient_error_most = (error > quotient_error_most) ? error : (-error > quotient_error_most) ? -error : quotient_error_most;
      if (error > 4.0 || error < -4.0) begin
        fail($sformatf("quotient %0d, exact %f", $signed(res_x), e.quotient));
      end
    end
    if (e.kind == ROT_CV) begin
      if (e.keep) begin
        angle_word = e.word;
      end else begin
        phase_word = e.word;
      end
    end
  endtask

  // The model's primitives give the second expectation
  task automatic model_expect(inout expect_t e, input logic [AW-1:0] x, y, z, input word_t w,
                              input logic [CW-1:0] scale_x, scale_y);
    logic signed [AW-1:0] out_x;
    logic signed [AW-1:0] out_y;
    direction_word_t model_word;
    out_x = '0;
    out_y = '0;
    model_word = {w.zero, w.quadrant, w.direction};
    case (e.kind)
      ROT_CV: dpd_model::cordic_vector(x, y, scale_x, out_x, model_word);
      ROT_CR: dpd_model::cordic_rotate(x, y, model_word, scale_x, scale_y, out_x, out_y);
      ROT_LR: out_y = dpd_model::linear_rotate(x, y, z);
      default: out_x = dpd_model::linear_vector(x, y);
    endcase
    e.model_x = longint'(out_x);
    e.model_y = longint'(out_y);
  endtask

  // The x result of a circular operation takes K_INV or RLS_SCALE, its y result always K_INV.
  task automatic issue(input bit [1:0] kind, input logic [AW-1:0] x, y, z, input bit word, keep,
                       input bit scale_x_sel);
    expect_t e;
    logic [CW-1:0] scale_x;
    logic [CW-1:0] scale_y;
    scale_x = scale_x_sel ? cfg_rls_scale : K_INV;
    scale_y = K_INV;
    e.cycle = cycle;
    e.kind = kind;
    e.tag = next_tag;
    e.keep = keep;
    e.check_x = 1'b0;
    e.check_y = 1'b0;
    e.check_quotient = 1'b0;
    e.quotient = 0.0;
    e.x = 0;
    e.y = 0;
    e.word = '{zero: 1'b0, quadrant: 1'b0, direction: '0};
    case (kind)
      ROT_CV: begin
        reference_cv(x, y, scale_x, e.x, e.word);
        e.check_x = 1'b1;
      end
      ROT_CR: begin
        reference_cr(x, y, word ? angle_word : phase_word, scale_x, scale_y, e.x, e.y);
        e.check_x = 1'b1;
        e.check_y = 1'b1;
      end
      ROT_LR: begin
        e.y = reference_lr(x, y, z);
        e.check_y = 1'b1;
      end
      default: begin
        e.x = reference_lv(x, y);
        e.check_x = divisible(x, y);
        e.check_quotient = divisible(x, y);
        e.quotient = real'($signed(y)) * 4194304.0 / real'($signed(x));
      end
    endcase
    model_expect(e, x, y, z, word ? angle_word : phase_word, scale_x, scale_y);
    pending.push_back(e);
    kind_count[kind]++;
    issued++;
    op_valid <= 1'b1;
    op_kind <= kind;
    op_x <= x;
    op_y <= y;
    op_z <= z;
    op_word <= word;
    op_keep <= keep;
    op_scale_x_sel <= scale_x_sel;
    op_tag <= next_tag;
    next_tag++;
  endtask

  task automatic idle();
    op_valid <= 1'b0;
    op_kind <= 2'($urandom);
    op_x <= AW'($urandom);
    op_y <= AW'($urandom);
    op_z <= AW'($urandom);
    op_scale_x_sel <= 1'($urandom);
  endtask

  // One cycle: check what the unit shows, then drive the next operation
  task automatic step();
    @(negedge clk);
    cycle++;
    check_result();
  endtask

  task automatic issue_random();
    bit [1:0] kind;
    logic [AW-1:0] x;
    logic [AW-1:0] y;
    logic [AW-1:0] z;
    kind = 2'($urandom);
    x = pick_operand();
    y = pick_operand();
    z = pick_operand();
    if (kind == ROT_CV && $urandom_range(0, 9) == 0) begin
      x = '0;
      y = '0;
    end
    if (kind == ROT_LV && $urandom_range(0, 3) == 0) begin
      x = AW'($urandom_range(1, 4194303));
      y = AW'(2 * $signed(x) - 1 + $urandom_range(0, 2));
      if ($urandom_range(0, 1) == 1) begin
        y = -y;
      end
    end
    issue(kind, x, y, z, 1'($urandom), 1'($urandom), 1'($urandom));
  endtask

  task automatic drain();
    for (int i = 0; i < GIVENS_LATENCY + 4; i++) begin
      step();
      idle();
    end
  endtask

  task automatic apply_reset(input int cycles);
    rst <= 1'b1;
    idle();
    for (int i = 0; i < cycles; i++) begin
      step();
      if (res_valid) begin
        fail("result during reset");
      end
    end
    pending.delete();
    phase_word = '{zero: 1'b0, quadrant: 1'b0, direction: '0};
    angle_word = '{zero: 1'b0, quadrant: 1'b0, direction: '0};
    rst <= 1'b0;
  endtask

  // Directed corners for each operation
  task automatic directed();
    logic [AW-1:0] corner[8];
    logic [AW-1:0] pivot[6];
    pivot = '{24'd65536, 24'd98304, 24'd262144, 24'd1048576, 24'd3000001, 24'h7fffff};
    corner = '{24'h000000, 24'h000001, 24'hffffff, 24'h7fffff, 24'h800000, 24'h800001, 24'h400000, 24'hc00000};
    foreach (corner[a]) begin
      foreach (corner[b]) begin
        step();
        issue(ROT_CV, corner[a], corner[b], '0, 1'b0, b[0], a[0]);
        step();
        issue(ROT_CR, corner[b], corner[a], '0, b[0], 1'b0, a[1]);
        step();
        issue(ROT_LR, corner[a], corner[b], corner[(a + b) % 8], 1'b0, 1'b0, b[1]);
        step();
        issue(ROT_LV, corner[a], corner[b], '0, 1'b0, 1'b0, b[2]);
      end
    end
    drain();

    // Small numerators of each sign, and zero, over pivots at and between powers of two
    foreach (pivot[p]) begin
      for (int n = -40; n <= 40; n++) begin
        step();
        issue(ROT_LV, pivot[p], AW'(n), '0, 1'b0, 1'b0, 1'b0);
      end
    end
    drain();

    // Rotation issued in the cycle its vectoring result appears, and in the cycle before
    for (int gap = GIVENS_LATENCY - 2; gap <= GIVENS_LATENCY + 1; gap++) begin
      step();
      issue(ROT_CV, 24'h123456, 24'hfedcba, '0, 1'b0, 1'b1, 1'b0);
      for (int i = 1; i < gap; i++) begin
        step();
        idle();
      end
      step();
      issue(ROT_CR, 24'h3a5a5a, 24'hc0ffee, '0, 1'b1, 1'b0, 1'b1);
      drain();
      step();
      issue(ROT_CV, 24'h000000, 24'h000000, '0, 1'b0, 1'b1, 1'b1);
      drain();
    end
  endtask

  // Operations, a reset of the given cycles, and two operations right after it
  task automatic reset_in_traffic(input int operations, input int cycles);
    int count_before;
    for (int n = 0; n < operations; n++) begin
      step();
      issue_random();
    end
    count_before = checked;
    apply_reset(cycles);
    issue(ROT_CR, 24'h234567, 24'h765432, '0, 1'b1, 1'b0, 1'b0);
    step();
    issue_random();
    drain();
    if (checked != count_before + 2) begin
      fail($sformatf("%0d results after a reset of %0d cycles, expected 2", checked - count_before, cycles));
    end
  endtask

  initial begin
    apply_reset(3);
    directed();

    // Random traffic in blocks, each with its own RLS_SCALE
    for (int block = 0; block < BLOCKS; block++) begin
      cfg_rls_scale = pick_rls_scale();
      for (int n = 0; n < OPERATIONS / BLOCKS; n++) begin
        step();
        if ($urandom_range(0, 9) < 3) begin
          idle();
        end else begin
          issue_random();
        end
      end
      drain();
    end
    cfg_rls_scale = RLS_SCALE;

    // Reset in mid-traffic, then an operation in the first cycle after it. A reset of one cycle
    // meets an operation at every stage.
    reset_in_traffic(10, 3);
    reset_in_traffic(GIVENS_LATENCY + 4, 1);

    if (pending.size() != 0) begin
      fail($sformatf("%0d results missing", pending.size()));
    end
    $display("operations %0d (CV %0d, CR %0d, LR %0d, LV %0d), results checked %0d",
             issued, kind_count[0], kind_count[1], kind_count[2], kind_count[3], checked);
    $display("quotients %0d, above y / x %0d, below %0d, at most %.3f LSB away", quotients, quotients_above,
             quotients_below, quotient_error_most);
    if (quotients_above == 0 || quotients_below == 0) begin
      fail("the quotient's error has one sign only");
    end
    $display("errors %0d, of which %0d against the model", errors, model_errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(64'd814 * 64'd200000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
