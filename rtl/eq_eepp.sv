module eq_eepp
  import eq_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_mode,

  input  logic                              slice_valid,
  input  logic [4:0]                        slice_index,
  input  logic [2*WINDOW-1:0]               decision,
  input  logic [1:0]                        decision_entry,
  input  logic [WINDOW*ERROR_BITS-1:0]      error,
  input  logic [COEF_BITS-1:0]              block_h1,
  input  logic [LEVEL_BITS-1:0]             block_level,
  input  logic [7:0]                        block_threshold,

  output logic                              event_valid,
  output logic [4:0]                        event_index,
  output logic [2*WINDOW-1:0]               event_decision,
  output logic [1:0]                        event_entry,
  output logic [WINDOW-1:0]                 event_positive,
  output logic                              event_single,
  output logic                              event_double,
  output logic [2*WINDOW-1:0]               corrected
);

  // candidates in tie order, single i at 2i and double i at 2i+1, i = 0 to WINDOW-2
  localparam int CANDIDATES = 2*(WINDOW - 1);
  localparam int LIMIT_BITS = 12;
  localparam int TERM_BITS = LIMIT_BITS + 5;
  localparam int METRIC_BITS = LIMIT_BITS + 8;
  localparam logic signed [ERROR_BITS-1:0] ERROR_HIGH = ERROR_BITS'(2**(LIMIT_BITS-1) - 1);
  localparam logic signed [ERROR_BITS-1:0] ERROR_LOW = -ERROR_BITS'(2**(LIMIT_BITS-1));

  // carry-save step and a Sklansky adder, since the metrics' operands are known late in the cycle
  function automatic logic [2*METRIC_BITS-1:0] save_carry(
    input logic [METRIC_BITS-1:0] a,
    input logic [METRIC_BITS-1:0] b,
    input logic [METRIC_BITS-1:0] c
  );
    logic [METRIC_BITS-1:0] carry;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[METRIC_BITS-2:0], 1'b0, a ^ b ^ c};
  endfunction

  function automatic logic [METRIC_BITS-1:0] fast_add(
    input logic [METRIC_BITS-1:0] a,
    input logic [METRIC_BITS-1:0] b
  );
    logic [METRIC_BITS-1:0] generate_bits;
    logic [METRIC_BITS-1:0] propagate_bits;
    logic [METRIC_BITS-1:0] group_generate;
    logic [METRIC_BITS-1:0] group_propagate;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int span = 1; span < METRIC_BITS; span = 2 * span) begin
      for (int i = 0; i < METRIC_BITS; i++) begin
        if ((i & span) != 0) begin
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[(i & ~(2*span - 1)) + span - 1]);
          group_propagate[i] = group_propagate[i] & group_propagate[(i & ~(2*span - 1)) + span - 1];
        end
      end
    end
    return propagate_bits ^ {group_generate[METRIC_BITS-2:0], 1'b0};
  endfunction

  function automatic logic pick_right(
    input logic                           left_ok,
    input logic signed [METRIC_BITS-1:0]  left_metric,
    input logic                           right_ok,
    input logic signed [METRIC_BITS-1:0]  right_metric
  );
    return right_ok & (~left_ok | (right_metric < left_metric));
  endfunction

  // feedback weight w = sign(h1) 2^(4-k), k the smallest of 0 to 4 with 2^(k+2) |h1| >= 3L, else 0
  logic signed [COEF_BITS:0]     h1_wide;
  logic [COEF_BITS-1:0]          h1_size;
  logic [LEVEL_BITS+1:0]         level_three;
  logic                          weight_on;
  logic [2:0]                    weight_shift;

  always_comb begin
    h1_wide = $signed({block_h1[COEF_BITS-1], block_h1});
    h1_size = block_h1[COEF_BITS-1] ? COEF_BITS'(-h1_wide) : block_h1;
    level_three = (LEVEL_BITS+2)'(block_level) + {1'b0, block_level, 1'b0};
    weight_on = 1'b0;
    weight_shift = 3'd0;
    for (int k = 4; k >= 0; k--) begin
      if ((COEF_BITS+6)'({h1_size, 2'b00}) << k >= (COEF_BITS+6)'(level_three)) begin
        weight_on = 1'b1;
        weight_shift = 3'(4 - k);
      end
    end
  end

  // per-block constants with the carries of the negated terms, 16L + w h1 + Tee for a single and
  // 32L - 16 h1 - w L + 2 w h1 + Tee + 2 for a double, as w (L - h1) = w L - w h1
  logic [METRIC_BITS-1:0]        level_wide;
  logic [METRIC_BITS-1:0]        weighted_size;
  logic [METRIC_BITS-1:0]        weighted_level;
  logic [METRIC_BITS-1:0]        single_next;
  logic [METRIC_BITS-1:0]        double_next;
  logic                          level_negated;

  always_comb begin
    logic [2*METRIC_BITS-1:0] first;
    logic [2*METRIC_BITS-1:0] second;
    logic [2*METRIC_BITS-1:0] third;
    logic [2*METRIC_BITS-1:0] fourth;
    level_wide = METRIC_BITS'(block_level);
    weighted_size = weight_on ? METRIC_BITS'(h1_size) << weight_shift : '0;
    level_negated = weight_on & ~block_h1[COEF_BITS-1];
    weighted_level = weight_on ? (level_wide << weight_shift) ^ {METRIC_BITS{level_negated}} : '0;

    first = save_carry(level_wide << 4, weighted_size, METRIC_BITS'(block_threshold));
    single_next = fast_add(first[METRIC_BITS-1:0], first[2*METRIC_BITS-1:METRIC_BITS]);

    first = save_carry(level_wide << 5, ~(METRIC_BITS'(h1_wide) << 4), weighted_level);
    second = save_carry(first[METRIC_BITS-1:0], first[2*METRIC_BITS-1:METRIC_BITS], weighted_size << 1);
    third = save_carry(second[METRIC_BITS-1:0], second[2*METRIC_BITS-1:METRIC_BITS], METRIC_BITS'(block_threshold));
    fourth = save_carry(third[METRIC_BITS-1:0], third[2*METRIC_BITS-1:METRIC_BITS],
                        {{(METRIC_BITS-2){1'b0}}, 2'd3} + {{(METRIC_BITS-1){1'b0}}, level_negated});
    double_next = fast_add(fourth[METRIC_BITS-1:0], fourth[2*METRIC_BITS-1:METRIC_BITS]);
  end

  logic                                  margin_clk;
  logic                                  weight_negative;
  logic [4:0]                            margin_shift;
  logic signed [METRIC_BITS-1:0]         single_margin;
  logic signed [METRIC_BITS-1:0]         double_margin;

  eq_clock_gate u_margin_gate (
    .clk       (clk),
    .enable    (~slice_valid | (slice_index == 5'(WINDOWS-1))),
    .test_mode (test_mode),
    .gated_clk (margin_clk)
  );

  always_ff @(posedge margin_clk) begin
    weight_negative <= block_h1[COEF_BITS-1];
    margin_shift <= weight_on ? 5'b00001 << weight_shift : 5'b00000;
    single_margin <= single_next;
    double_margin <= double_next;
  end

  // errors limited to 12 bits, 16 r[j] and |w| r[j], the latter 0 past the window
  logic [1:0]                    slice_decision [WINDOW];
  logic signed [ERROR_BITS-1:0]  slice_error [WINDOW];
  logic signed [LIMIT_BITS-1:0]  limited [WINDOW];
  logic [WINDOW-1:0]             positive;
  logic signed [TERM_BITS-1:0]   own [WINDOW];
  logic signed [TERM_BITS-1:0]   feedback [WINDOW+1];

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      slice_decision[i] = decision[2*i +: 2];
      slice_error[i] = error[i*ERROR_BITS +: ERROR_BITS];
      positive[i] = ~slice_error[i][ERROR_BITS-1];
      limited[i] = slice_error[i][LIMIT_BITS-1:0];
      if (slice_error[i][ERROR_BITS-1:LIMIT_BITS-1] != {(ERROR_BITS-LIMIT_BITS+1){slice_error[i][ERROR_BITS-1]}}) begin
        limited[i] = {~positive[i], {(LIMIT_BITS-1){positive[i]}}};
      end
      own[i] = TERM_BITS'(limited[i]) <<< 4;
      feedback[i] = '0;
      for (int k = 0; k <= 4; k++) begin
        feedback[i] = feedback[i] | (TERM_BITS'(limited[i]) <<< k) & {TERM_BITS{margin_shift[k]}};
      end
    end
    feedback[WINDOW] = '0;
  end

  // metrics less Tee, so that a correction is due exactly when the least is negative; a term taken
  // with -e (with -e sgn(h1) for a feedback term) has its bits inverted where that sign is -1, and
  // its carry is in the constant or in the last operand
  logic signed [METRIC_BITS-1:0] metric_next [CANDIDATES];

  always_comb begin
    for (int i = 0; i < WINDOW - 1; i++) begin
      logic [METRIC_BITS-1:0]   flip;
      logic [METRIC_BITS-1:0]   feedback_flip;
      logic [2*METRIC_BITS-1:0] first;
      logic [2*METRIC_BITS-1:0] second;
      logic [2*METRIC_BITS-1:0] third;
      flip = {METRIC_BITS{positive[i]}};
      feedback_flip = {METRIC_BITS{positive[i] ^ weight_negative}};

      first = save_carry(METRIC_BITS'(single_margin), METRIC_BITS'(own[i]) ^ flip,
                         METRIC_BITS'(feedback[i+1]) ^ feedback_flip);
      second = save_carry(first[METRIC_BITS-1:0], first[2*METRIC_BITS-1:METRIC_BITS],
                          METRIC_BITS'({positive[i] & (positive[i] ^ weight_negative),
                                        positive[i] ^ positive[i] ^ weight_negative}));
      metric_next[2*i] = fast_add(second[METRIC_BITS-1:0], second[2*METRIC_BITS-1:METRIC_BITS]);

      first = save_carry(METRIC_BITS'(double_margin), METRIC_BITS'(own[i]) ^ flip, METRIC_BITS'(own[i+1]) ^ ~flip);
      second = save_carry(first[METRIC_BITS-1:0], first[2*METRIC_BITS-1:METRIC_BITS],
                          METRIC_BITS'(feedback[i+1]) ^ feedback_flip);
      third = save_carry(second[METRIC_BITS-1:0], second[2*METRIC_BITS-1:METRIC_BITS],
                         METRIC_BITS'(feedback[i+2]) ^ ~feedback_flip);
      metric_next[2*i+1] = fast_add(third[METRIC_BITS-1:0], third[2*METRIC_BITS-1:METRIC_BITS]);
    end
  end

  logic                          metric_valid;
  logic [4:0]                    metric_index;
  logic signed [METRIC_BITS-1:0] metric [CANDIDATES];
  logic [CANDIDATES-1:0]         metric_ok;
  logic [2*WINDOW-1:0]           metric_decision;
  logic [1:0]                    metric_entry;
  logic [WINDOW-1:0]             metric_positive;

  always_ff @(posedge clk) begin
    if (rst) begin
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    metric_index <= slice_index;
    metric_decision <= decision;
    metric_entry <= decision_entry;
    metric_positive <= positive;
    for (int c = 0; c < CANDIDATES; c++) begin
      metric[c] <= metric_next[c];
    end
    for (int i = 0; i < WINDOW - 1; i++) begin
      if (positive[i]) begin
        metric_ok[2*i] <= slice_decision[i] != 2'd3;
        metric_ok[2*i+1] <= slice_decision[i] != 2'd3 && slice_decision[i+1] != 2'd0;
      end else begin
        metric_ok[2*i] <= slice_decision[i] != 2'd0;
        metric_ok[2*i+1] <= slice_decision[i] != 2'd0 && slice_decision[i+1] != 2'd3;
      end
    end
  end

  // first two rounds of the minimum
  logic [CANDIDATES-1:0]         below;
  logic                          round1_ok [WINDOW-1];
  logic signed [METRIC_BITS-1:0] round1_metric [WINDOW-1];
  logic [3:0]                    round1_candidate [WINDOW-1];
  logic                          round2_ok [4];
  logic signed [METRIC_BITS-1:0] round2_metric [4];
  logic [3:0]                    round2_candidate [4];

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      below[c] = metric_ok[c] & metric[c][METRIC_BITS-1];
    end
    for (int k = 0; k < WINDOW - 1; k++) begin
      if (pick_right(below[2*k], metric[2*k], below[2*k+1], metric[2*k+1])) begin
        round1_ok[k] = 1'b1;
        round1_metric[k] = metric[2*k+1];
        round1_candidate[k] = 4'(2*k+1);
      end else begin
        round1_ok[k] = below[2*k];
        round1_metric[k] = metric[2*k];
        round1_candidate[k] = 4'(2*k);
      end
    end
    for (int k = 0; k < 3; k++) begin
      if (pick_right(round1_ok[2*k], round1_metric[2*k], round1_ok[2*k+1], round1_metric[2*k+1])) begin
        round2_ok[k] = 1'b1;
        round2_metric[k] = round1_metric[2*k+1];
        round2_candidate[k] = round1_candidate[2*k+1];
      end else begin
        round2_ok[k] = round1_ok[2*k];
        round2_metric[k] = round1_metric[2*k];
        round2_candidate[k] = round1_candidate[2*k];
      end
    end
    round2_ok[3] = round1_ok[WINDOW-2];
    round2_metric[3] = round1_metric[WINDOW-2];
    round2_candidate[3] = round1_candidate[WINDOW-2];
  end

  logic                          best_valid;
  logic [4:0]                    best_index;
  logic                          best_ok [4];
  logic signed [METRIC_BITS-1:0] best_metric [4];
  logic [3:0]                    best_candidate [4];
  logic [2*WINDOW-1:0]           best_decision;
  logic [1:0]                    best_entry;
  logic [WINDOW-1:0]             best_positive;

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= metric_valid;
    end
  end

  always_ff @(posedge clk) begin
    best_index <= metric_index;
    for (int k = 0; k < 4; k++) begin
      best_ok[k] <= round2_ok[k];
      best_metric[k] <= round2_metric[k];
      best_candidate[k] <= round2_candidate[k];
    end
    best_decision <= metric_decision;
    best_entry <= metric_entry;
    best_positive <= metric_positive;
  end

  // last two rounds
  logic                          round3_ok [2];
  logic signed [METRIC_BITS-1:0] round3_metric [2];
  logic [3:0]                    round3_candidate [2];
  logic                          round4_ok;
  logic [3:0]                    round4_candidate;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (pick_right(best_ok[2*k], best_metric[2*k], best_ok[2*k+1], best_metric[2*k+1])) begin
        round3_ok[k] = 1'b1;
        round3_metric[k] = best_metric[2*k+1];
        round3_candidate[k] = best_candidate[2*k+1];
      end else begin
        round3_ok[k] = best_ok[2*k];
        round3_metric[k] = best_metric[2*k];
        round3_candidate[k] = best_candidate[2*k];
      end
    end
    if (pick_right(round3_ok[0], round3_metric[0], round3_ok[1], round3_metric[1])) begin
      round4_ok = 1'b1;
      round4_candidate = round3_candidate[1];
    end else begin
      round4_ok = round3_ok[0];
      round4_candidate = round3_candidate[0];
    end
  end

  logic                          winner_ok;
  logic [3:0]                    winner_candidate;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= best_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_index <= best_index;
    event_decision <= best_decision;
    event_entry <= best_entry;
    event_positive <= best_positive;
    winner_ok <= round4_ok;
    winner_candidate <= round4_candidate;
  end

  // correction
  assign event_single = winner_ok & ~winner_candidate[0];
  assign event_double = winner_ok & winner_candidate[0];

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      corrected[2*i +: 2] = event_decision[2*i +: 2];
      if (winner_ok && winner_candidate[3:1] == 3'(i)) begin
        corrected[2*i +: 2] = event_positive[i] ? event_decision[2*i +: 2] + 2'd1 : event_decision[2*i +: 2] - 2'd1;
      end
      if (i > 0 && event_double && winner_candidate[3:1] == 3'(i-1)) begin
        corrected[2*i +: 2] = event_positive[i-1] ? event_decision[2*i +: 2] - 2'd1 : event_decision[2*i +: 2] + 2'd1;
      end
    end
  end

endmodule
