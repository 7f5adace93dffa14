// Shared rotation unit of the adapter: circular and linear CORDIC, one operation a cycle.
// An operation is registered, widened to 30 bits and given its quadrant step, then runs one
// iteration per stage for NI stages and leaves through a scale multiply split over two stages.
// Every stage updates x and y from the values before it and records its direction bit, so a
// vectoring leaves its direction word at the end and a rotation carries the word it was issued with.
// A linear vectoring is a plain non-restoring division: it doubles y at every stage rather than
// shifting x, so its remainder stays exact and a last comparison rounds the quotient.
module dpd_givens
  import dpd_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  logic          op_valid,
  input  logic [1:0]    op_kind,
  input  logic [AW-1:0] op_x,
  input  logic [AW-1:0] op_y,
  input  logic [AW-1:0] op_z,
  input  logic          op_word,
  input  logic          op_keep,
  input  logic          op_scale_x_sel,
  input  logic [7:0]    op_tag,

  input  logic [CW-1:0] cfg_rls_scale,

  output logic          res_valid,
  output logic [AW-1:0] res_x,
  output logic [AW-1:0] res_y,
  output logic [7:0]    res_tag
);

  localparam int VW = 30;
  localparam int HALF = CW / 2;
  localparam int PW = VW + HALF;

  typedef struct packed {
    logic          zero;
    logic          quadrant;
    logic [NI-1:0] direction;
  } word_t;

  typedef struct packed {
    logic [1:0]    kind;
    logic          keep;
    logic          zero;
    logic          quadrant;
    logic          scale_x_sel;
    logic [7:0]    tag;
  } info_t;

  // The non-restoring digits of a two's complement number are its own bits with the sign
  // inverted, so the directions of a linear rotation come straight from z and no z recursion
  // is built.
  function automatic logic [NI-1:0] linear_directions(input logic [AW-1:0] z);
    logic [NI-1:0] direction;
    direction[0] = ~z[AW-1];
    for (int i = 1; i < NI; i++) begin
      direction[i] = z[AW-1-i];
    end
    return direction;
  endfunction

  // The same mapping backwards gives the quotient of a linear vectoring.
  function automatic logic [AW-1:0] linear_quotient(input logic [NI-1:0] direction);
    logic [AW-1:0] quotient;
    quotient = '0;
    quotient[AW-1] = ~direction[0];
    for (int i = 1; i < NI; i++) begin
      quotient[AW-1-i] = direction[i];
    end
    quotient[AW-1-NI] = 1'b1;
    return quotient;
  endfunction

  function automatic logic [AW-1:0] round_saturate(input logic signed [PW-1:0] high,
                                                   input logic signed [PW-1:0] low);
    logic signed [VW+CW-1:0] sum;
    logic signed [VW+CW-20:0] rounded;
    sum = {high, {HALF{1'b0}}} + (VW+CW)'(low) + (VW+CW)'(2 ** 18);
    rounded = (VW+CW-19)'(sum >>> 19);
    if (rounded > (VW+CW-19)'(2 ** (AW-1) - 1)) begin
      return {1'b0, {(AW-1){1'b1}}};
    end
    if (rounded < -(VW+CW-19)'(2 ** (AW-1))) begin
      return {1'b1, {(AW-1){1'b0}}};
    end
    return rounded[AW-1:0];
  endfunction

  // Stored direction words. A vectoring's word is written at the edge that shows its result, so a
  // rotation issued in the cycle the result appears already uses it.
  word_t phase_word;
  word_t angle_word;
  word_t issue_word;

  assign issue_word = op_word ? angle_word : phase_word;

  // Entry registers
  logic          entry_valid;
  logic [AW-1:0] entry_x;
  logic [AW-1:0] entry_y;
  logic [NI-1:0] entry_direction;
  info_t         entry_info;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_x <= '0;
      entry_y <= '0;
      entry_direction <= '0;
      entry_info <= '0;
    end else if (op_valid) begin
      entry_x <= op_x;
      entry_y <= op_y;
      entry_direction <= (op_kind == ROT_LR) ? linear_directions(op_z) : issue_word.direction;
      entry_info.kind <= op_kind;
      entry_info.keep <= op_keep;
      entry_info.zero <= issue_word.zero;
      entry_info.quadrant <= issue_word.quadrant;
      entry_info.scale_x_sel <= op_scale_x_sel;
      entry_info.tag <= op_tag;
    end
  end

  // Iteration pipeline, index 0 after the quadrant step and index i + 1 after iteration i
  logic                 step_valid [0:NI];
  logic signed [VW-1:0] step_x [0:NI];
  logic signed [VW-1:0] step_y [0:NI];
  logic [NI-1:0]        step_direction [0:NI];
  info_t                step_info [0:NI];

  // Quadrant step. A stored word with Z set always has Q clear, so the negation needs no zero test.
  logic signed [VW-1:0] wide_x;
  logic signed [VW-1:0] wide_y;
  logic                 vector_zero;
  info_t                quadrant_info;

  assign wide_x = {{(VW-AW-2){entry_x[AW-1]}}, entry_x, 2'b00};
  assign wide_y = {{(VW-AW-2){entry_y[AW-1]}}, entry_y, 2'b00};
  assign vector_zero = (entry_y == '0) && !entry_x[AW-1];

  // A vector already on the positive x axis is bypassed, in vectoring and in the rotations that
  // use its word.
  always_comb begin
    quadrant_info = entry_info;
    if (entry_info.kind == ROT_CV) begin
      quadrant_info.zero = vector_zero;
      quadrant_info.quadrant = entry_x[AW-1];
    end
    if (entry_info.kind[1]) begin
      quadrant_info.zero = 1'b0;
      quadrant_info.quadrant = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid[0] <= 1'b0;
    end else begin
      step_valid[0] <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_x[0] <= '0;
      step_y[0] <= '0;
      step_direction[0] <= '0;
      step_info[0] <= '0;
    end else if (entry_valid) begin
      step_x[0] <= quadrant_info.quadrant ? -wide_x : wide_x;
      step_y[0] <= quadrant_info.quadrant ? -wide_y : wide_y;
      step_direction[0] <= entry_direction;
      step_info[0] <= quadrant_info;
    end
  end

  // Iterations
  for (genvar i = 0; i < NI; i++) begin : iteration
    logic                 stored;
    logic                 circular;
    logic                 divide;
    logic                 bypass;
    logic                 direction;
    logic                 x_subtract;
    logic                 y_subtract;
    logic signed [VW-1:0] x_shifted;
    logic signed [VW-1:0] y_shifted;
    logic signed [VW-1:0] x_step;
    logic signed [VW-1:0] y_step;
    logic signed [VW-1:0] y_sum;
    logic [NI-1:0]        direction_next;

    // A zero word bypasses the iterations, so both steps are forced to zero.
    assign stored = (step_info[i].kind == ROT_CR) || (step_info[i].kind == ROT_LR);
    assign circular = !step_info[i].kind[1];
    assign divide = (step_info[i].kind == ROT_LV);
    assign bypass = step_info[i].zero;
    assign direction = stored ? step_direction[i][i] : !step_y[i][VW-1];
    assign x_subtract = !direction;
    assign y_subtract = direction ^ (step_info[i].kind == ROT_LR);
    assign x_shifted = step_x[i] >>> i;
    assign y_shifted = step_y[i] >>> i;
    assign x_step = (circular && !bypass) ? y_shifted : '0;
    assign y_step = bypass ? '0 : (divide ? step_x[i] : x_shifted);
    assign y_sum = y_subtract ? step_y[i] - y_step : step_y[i] + y_step;

    always_comb begin
      direction_next = step_direction[i];
      direction_next[i] = direction;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        step_valid[i+1] <= 1'b0;
      end else begin
        step_valid[i+1] <= step_valid[i];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        step_x[i+1] <= '0;
        step_y[i+1] <= '0;
        step_direction[i+1] <= '0;
        step_info[i+1] <= '0;
      end else if (step_valid[i]) begin
        step_x[i+1] <= x_subtract ? step_x[i] - x_step : step_x[i] + x_step;
        step_y[i+1] <= divide ? (y_sum <<< 1) : y_sum;
        step_direction[i+1] <= direction_next;
        step_info[i+1] <= step_info[i];
      end
    end
  end

  // The x constant (K_INV, or RLS_SCALE where op_scale_x_sel was set) is chosen a stage ahead so
  // that its products start from a register. RLS_SCALE is read 21 cycles after issue, which is safe
  // because writes to it are refused while the adapter is busy.
  logic          unit_scale;
  logic [CW-1:0] scale_x;
  logic          scale_y_one;

  assign unit_scale = step_info[NI-1].zero || step_info[NI-1].kind[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_x <= '0;
      scale_y_one <= 1'b0;
    end else if (step_valid[NI-1]) begin
      scale_x <= unit_scale ? SCALE_ONE : (step_info[NI-1].scale_x_sel ? cfg_rls_scale : K_INV);
      scale_y_one <= unit_scale;
    end
  end

  // Scale products, each constant split in halves so that a stage holds one 30 x 9 multiply
  logic                 product_valid;
  logic signed [PW-1:0] product_x_high;
  logic signed [PW-1:0] product_x_low;
  logic signed [PW-1:0] product_y_high;
  logic signed [PW-1:0] product_y_low;
  logic [1:0]           product_kind;
  logic                 product_round_up;
  logic                 product_round_down;
  logic                 product_round_top;
  logic                 product_keep;
  word_t                product_word;
  logic [7:0]           product_tag;

  // Final correction of a linear vectoring. The remainder against the divisor tells on which side
  // of the midpoints the true quotient lies, so the result is the nearest multiple of 2^(23 - NI)
  // (a tie goes to the neighbour that is a multiple of 2^(24 - NI)) and a zero numerator gives zero.
  // Above the largest digit sum the result saturates.
  logic signed [VW-1:0] remainder;
  logic signed [VW-1:0] remainder_trial;
  logic                 quotient_largest;

  assign remainder = step_y[NI];
  assign remainder_trial = remainder[VW-1] ? remainder + step_x[NI] : remainder - step_x[NI];
  assign quotient_largest = &step_direction[NI];

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= step_valid[NI];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_x_high <= '0;
      product_x_low <= '0;
      product_y_high <= '0;
      product_y_low <= '0;
      product_kind <= '0;
      product_round_up <= '0;
      product_round_down <= '0;
      product_round_top <= '0;
      product_keep <= '0;
      product_word <= '0;
      product_tag <= '0;
    end else if (step_valid[NI]) begin
      product_x_high <= PW'(step_x[NI]) * $signed({1'b0, scale_x[CW-1:HALF]});
      product_x_low <= PW'(step_x[NI]) * $signed({1'b0, scale_x[HALF-1:0]});
      // A y result only ever takes K_INV or ONE, so its products are fixed multiplies.
      if (scale_y_one) begin
        product_y_high <= PW'(step_y[NI]) * $signed({1'b0, SCALE_ONE[CW-1:HALF]});
        product_y_low <= PW'(step_y[NI]) * $signed({1'b0, SCALE_ONE[HALF-1:0]});
      end else begin
        product_y_high <= PW'(step_y[NI]) * $signed({1'b0, K_INV[CW-1:HALF]});
        product_y_low <= PW'(step_y[NI]) * $signed({1'b0, K_INV[HALF-1:0]});
      end
      product_kind <= step_info[NI].kind;
      product_round_up <= !remainder[VW-1] && !remainder_trial[VW-1] && !quotient_largest;
      product_round_top <= !remainder[VW-1] && !remainder_trial[VW-1] && quotient_largest;
      product_round_down <= remainder[VW-1] && (remainder_trial[VW-1] || remainder_trial == '0);
      product_keep <= step_info[NI].keep;
      product_word <= {step_info[NI].zero, step_info[NI].quadrant, step_direction[NI]};
      product_tag <= step_info[NI].tag;
    end
  end

  // Results and direction words
  logic [AW-1:0] quotient;
  logic [AW-1:0] quotient_step;

  assign quotient_step = product_round_up ? AW'(2 ** (AW-1-NI)) : product_round_down ? -AW'(2 ** (AW-1-NI)) : '0;
  assign quotient = product_round_top ? {1'b0, {(AW-1){1'b1}}} : linear_quotient(product_word.direction) + quotient_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_x <= '0;
      res_y <= '0;
      res_tag <= '0;
    end else if (product_valid) begin
      res_x <= (product_kind == ROT_LV) ? quotient : round_saturate(product_x_high, product_x_low);
      res_y <= round_saturate(product_y_high, product_y_low);
      res_tag <= product_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_word <= '0;
      angle_word <= '0;
    end else if (product_valid && product_kind == ROT_CV) begin
      if (product_keep) begin
        angle_word <= product_word;
      end else begin
        phase_word <= product_word;
      end
    end
  end

endmodule
