// Four-state max-log-MAP datapath of one lane for the punctured (7,5) outer code, two steps a cycle.
module fec_outer_engine
  import fec_core_pkg::*;
  import fec_pkg::sent_count;
#(
  parameter bit FRAME_START = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,           // decoder reset, for the checks only
  input  logic                 pass_start,
  input  logic                 last_pass,

  input  logic                 fwd_valid,
  input  logic                 fwd_load,        // fwd_word is the next word of the segment
  input  logic [2:0]           fwd_offset,      // first value of the pair, 1 .. 6 above the held word's slot 0
  input  logic [3:0]           fwd_sent,        // c1, c0 of the odd step, c1, c0 of the even step
  input  logic [29:0]          fwd_word,
  output logic [PAIR_BITS-1:0] buffer_write_data,

  input  logic                 bwd_valid,
  input  logic                 bwd_last,        // first pair of the window
  input  logic [PAIR_BITS-1:0] buffer_read_data,

  input  logic                 emit_valid,      // the pair's outputs reach the packing stage
  input  logic                 emit_last,
  input  logic                 emit_top,        // the word completed by this pair is the window's top part
  input  logic                 emit_cross,      // the pair's last values reach the word above
  input  logic [2:0]           emit_offset,     // slot of the pair's first value
  input  logic [3:0]           emit_sent,
  output logic [31:0]          write_data
);

  // The recursions keep their metrics modulo 512 and compare them by the
  // sign of their 9-bit difference. That is exact because the candidates of
  // one compare lie within 64 + 60 = 124 of each other, and it keeps each
  // loop's carry chain one bit shorter than the 10-bit output sums.
  typedef logic [8:0] state_t;

  function automatic state_t state_larger(input state_t first, input state_t second);
    state_t difference;
    difference = first - second;
    return difference[8] ? second : first;
  endfunction

  // Output sums, exact
  typedef logic [9:0] metric_t;

  function automatic metric_t larger(input metric_t first, input metric_t second);
    metric_t difference;
    difference = first - second;
    return difference[9] ? second : first;
  endfunction

  function automatic metric_t widen(input logic [4:0] value);
    return {{5{value[4]}}, value};
  endfunction

  function automatic state_t state_value(input logic [4:0] value);
    return {{4{value[4]}}, value};
  endfunction

  // Two-step metrics lie in -60 .. 60. The four metrics into one state
  // differ by at most 60, because each step's metrics {a0 + a1, a0, a1, 0}
  // lie within |a0| + |a1| <= 30 of each other, so both fit 7 bits.
  typedef logic [6:0] path_t;

  function automatic state_t state_path(input path_t value);
    return {{2{value[6]}}, value};
  endfunction

  function automatic metric_t widen_path(input path_t value);
    return {{3{value[6]}}, value};
  endfunction

  // Beta values of one step lie within 90 of each other. Taking the top two
  // bits of a reference off all of them puts them in -90 .. 217, where the
  // 9-bit values read as signed are the exact differences from one offset.
  function automatic metric_t rebased(input state_t value, input state_t reference);
    state_t shifted;
    shifted = {value[8:7] - reference[8:7], value[6:0]};
    return {shifted[8], shifted};
  endfunction

  // Branch metric of coded bits {c0, c1}: a0 counts where c0 is 0, a1 where c1 is 0
  function automatic metric_t branch(input logic [1:0] label, input logic [4:0] apriori0, input logic [4:0] apriori1);
    metric_t metric;
    case (label)
      2'b00: metric = widen(apriori0) + widen(apriori1);
      2'b01: metric = widen(apriori0);
      2'b10: metric = widen(apriori1);
      default: metric = '0;
    endcase
    return metric;
  endfunction

  // Coded bits of the two steps from state s to state s2 = {u2, u1}, through
  // the middle state {u1, s[1]}
  function automatic logic [1:0] first_label(input int s, input int s2);
    logic u1;
    u1 = 1'(s2 % 2);
    return {u1 ^ 1'(s / 2) ^ 1'(s % 2), u1 ^ 1'(s % 2)};
  endfunction

  function automatic logic [1:0] second_label(input int s, input int s2);
    logic u1;
    logic u2;
    u1 = 1'(s2 % 2);
    u2 = 1'(s2 / 2);
    return {u2 ^ u1 ^ 1'(s / 2), u2 ^ 1'(s / 2)};
  endfunction

  // Candidate pairs of a four-way compare
  localparam int FIRST [6] = '{0, 0, 0, 1, 1, 2};
  localparam int SECOND [6] = '{1, 2, 3, 2, 3, 3};

  // Four-way maximum from the candidates and the signs of their pairwise
  // differences. A tie may go either way, since both candidates are equal.
  function automatic state_t largest(input state_t candidate [4], input logic [5:0] ahead);
    state_t  upper;
    state_t  lower;
    logic    upper_wins;
    upper = ahead[0] ? candidate[0] : candidate[1];
    lower = ahead[5] ? candidate[2] : candidate[3];
    if (ahead[0]) begin
      upper_wins = ahead[5] ? ahead[1] : ahead[2];
    end else begin
      upper_wins = ahead[5] ? ahead[3] : ahead[4];
    end
    return upper_wins ? upper : lower;
  endfunction

  // TWO-STEP SUMS
  // Path 4 * first label + second label has the metric branch(first label,
  // a0, a1) + branch(second label, b0, b1), with a0, a1 of the even step and
  // b0, b1 of the odd step. Path 15 sends a 1 on every bit, so its metric is
  // 0, and four paths have a single a-priori value for their metric. Every
  // candidate difference of a recursion is a path metric, its negative or one
  // of seven further sums. The a-priori values, the other eleven path metrics
  // and these seven sums are registered. The tables below are worked out from
  // the trellis when the design is elaborated.
  localparam int PATHS = 15;
  localparam int PATH_SUMS = 11;
  localparam int EXTRA_SUMS = 7;
  localparam int SUMS = PATH_SUMS + EXTRA_SUMS;
  localparam int TERMS = 16 + EXTRA_SUMS;    // paths, the zero path, extra sums

  function automatic int path_index(input logic [1:0] first, input logic [1:0] second);
    return 4 * int'(first) + int'(second);
  endfunction

  function automatic int path_of(input int s, input int s2);
    return path_index(first_label(s, s2), second_label(s, s2));
  endfunction

  // The forward recursion takes its candidates into state target from the
  // sources before it, the backward one from the states after it.
  function automatic int candidate_path(input bit backward, input int target, input int source);
    return backward ? path_of(target, source) : path_of(source, target);
  endfunction

  // Weights of a0, a1, b0 and b1 in a sum, two signed bits each
  typedef logic [7:0] weights_t;

  function automatic weights_t path_weights(input int path);
    logic [1:0] first;
    logic [1:0] second;
    first = 2'(path / 4);
    second = 2'(path % 4);
    return {1'b0, ~second[0], 1'b0, ~second[1], 1'b0, ~first[0], 1'b0, ~first[1]};
  endfunction

  function automatic weights_t weights_minus(input weights_t first, input weights_t second);
    weights_t result;
    for (int i = 0; i < 4; i++) begin
      result[2 * i +: 2] = first[2 * i +: 2] - second[2 * i +: 2];
    end
    return result;
  endfunction

  // Gaps are numbered target * 6 + pair.
  function automatic weights_t gap_weights(input bit backward, input int gap);
    return weights_minus(path_weights(candidate_path(backward, gap / 6, FIRST[gap % 6])),
                         path_weights(candidate_path(backward, gap / 6, SECOND[gap % 6])));
  endfunction

  function automatic int weight_count(input weights_t weights);
    int count;
    count = 0;
    for (int i = 0; i < 4; i++) begin
      if (weights[2 * i +: 2] != 2'b00) begin
        count++;
      end
    end
    return count;
  endfunction

  // Paths whose metric has two or more a-priori values
  typedef int path_list_t [PATH_SUMS];

  function automatic path_list_t sum_paths();
    path_list_t list;
    int         count;
    count = 0;
    for (int path = 0; path < PATHS; path++) begin
      if (weight_count(path_weights(path)) > 1) begin
        list[count] = path;
        count++;
      end
    end
    return list;
  endfunction

  function automatic bit alike(input weights_t first, input weights_t second);
    return (first == second) || (weights_minus('0, first) == second);
  endfunction

  function automatic int path_alike(input weights_t weights);
    for (int path = 0; path < PATHS; path++) begin
      if (alike(path_weights(path), weights)) begin
        return path;
      end
    end
    return -1;
  endfunction

  function automatic int first_alike(input bit backward, input int gap);
    for (int other = 0; other < gap; other++) begin
      if (alike(gap_weights(backward, other), gap_weights(backward, gap))) begin
        return other;
      end
    end
    return gap;
  endfunction

  function automatic bit gap_is_extra(input bit backward, input int gap);
    return (path_alike(gap_weights(backward, gap)) < 0) && (first_alike(backward, gap) == gap);
  endfunction

  function automatic int extra_number(input bit backward, input int gap);
    int count;
    count = 0;
    for (int other = 0; other < gap; other++) begin
      if (gap_is_extra(backward, other)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Term of each gap, doubled, plus one where the gap is the term's negative
  typedef int gap_table_t [24];

  function automatic gap_table_t gap_terms(input bit backward);
    gap_table_t table_out;
    weights_t   weights;
    int         path;
    int         first;
    for (int gap = 0; gap < 24; gap++) begin
      weights = gap_weights(backward, gap);
      path = path_alike(weights);
      if (path >= 0) begin
        table_out[gap] = 2 * path + ((path_weights(path) == weights) ? 0 : 1);
      end else begin
        first = first_alike(backward, gap);
        table_out[gap] = 2 * (16 + extra_number(backward, first)) + ((gap_weights(backward, first) == weights) ? 0 : 1);
      end
    end
    return table_out;
  endfunction

  // Paths whose difference is each extra sum, the one added or the one taken off
  typedef int extra_table_t [EXTRA_SUMS];

  function automatic extra_table_t extra_paths(input bit backward, input bit taken_off);
    extra_table_t table_out;
    for (int gap = 0; gap < 24; gap++) begin
      if (gap_is_extra(backward, gap)) begin
        table_out[extra_number(backward, gap)] = candidate_path(backward, gap / 6,
                                                                taken_off ? SECOND[gap % 6] : FIRST[gap % 6]);
      end
    end
    return table_out;
  endfunction

  localparam gap_table_t FORWARD_GAP = gap_terms(1'b0);
  localparam gap_table_t BACKWARD_GAP = gap_terms(1'b1);
  localparam extra_table_t FORWARD_PLUS = extra_paths(1'b0, 1'b0);
  localparam extra_table_t FORWARD_MINUS = extra_paths(1'b0, 1'b1);
  localparam extra_table_t BACKWARD_PLUS = extra_paths(1'b1, 1'b0);
  localparam extra_table_t BACKWARD_MINUS = extra_paths(1'b1, 1'b1);
  localparam path_list_t SUM_PATH = sum_paths();

  // Paths of a single a-priori value, in the order a0, a1, b0, b1
  localparam int SINGLE_PATH [4] = '{path_index(2'b01, 2'b11), path_index(2'b10, 2'b11),
                                     path_index(2'b11, 2'b01), path_index(2'b11, 2'b10)};
  localparam int ODD_BOTH = path_index(2'b11, 2'b00);

  function automatic path_t path_metric(input int path, input logic [4:0] apriori [4]);
    return path_t'(branch(2'(path / 4), apriori[0], apriori[1]) + branch(2'(path % 4), apriori[2], apriori[3]));
  endfunction

  // VALUE QUEUE
  // The held word keeps the rest of the last word read. A pair takes its
  // values from the held word and, when it loads, from the word just read.
  // The pair that reads a word always takes its slot 0, so only slots 1 to 5
  // are held and the offset never points at slot 0.
  logic [24:0]         held_word;
  logic [54:0]         queue;
  logic [19:0]         pair_values;
  logic [4:0]          queue_value [4];

  assign queue = {fwd_word, held_word};
  assign pair_values = queue[5 * (fwd_offset - 3'd1) +: 20];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      queue_value[i] = pair_values[5 * i +: 5];
    end
  end

  always_ff @(posedge clk) begin
    if (fwd_valid && fwd_load) begin
      held_word <= fwd_word[29:5];
    end
  end

  // DEPUNCTURING
  // A punctured bit takes the a-priori value 0.
  logic [1:0]          odd_first;
  logic                f1_valid;
  logic [4:0]          f1_apriori [4];   // a0, a1 of the even step, a0, a1 of the odd step

  assign odd_first = (fwd_sent[0] && fwd_sent[1]) ? 2'd2 : 2'd1;

  always_ff @(posedge clk) begin
    f1_valid <= fwd_valid & ~pass_start;
    f1_apriori[0] <= fwd_sent[0] ? queue_value[0] : 5'd0;
    f1_apriori[1] <= fwd_sent[1] ? queue_value[{1'b0, fwd_sent[0]}] : 5'd0;
    f1_apriori[2] <= fwd_sent[2] ? queue_value[odd_first] : 5'd0;
    f1_apriori[3] <= fwd_sent[3] ? queue_value[odd_first + 2'(fwd_sent[2])] : 5'd0;
  end

  // FORWARD SUMS
  logic                f2_valid;
  logic [4:0]          f2_apriori [4];
  path_t               f2_sum [SUMS];
  path_t               f2_term [TERMS];

  always_ff @(posedge clk) begin
    f2_valid <= f1_valid & ~pass_start;
    f2_apriori <= f1_apriori;
    for (int sum = 0; sum < PATH_SUMS; sum++) begin
      f2_sum[sum] <= path_metric(SUM_PATH[sum], f1_apriori);
    end
    for (int extra = 0; extra < EXTRA_SUMS; extra++) begin
      f2_sum[PATH_SUMS + extra] <= path_metric(FORWARD_PLUS[extra], f1_apriori)
                                   - path_metric(FORWARD_MINUS[extra], f1_apriori);
    end
  end

  always_comb begin
    f2_term = '{default: '0};
    for (int i = 0; i < 4; i++) begin
      f2_term[SINGLE_PATH[i]] = {{2{f2_apriori[i][4]}}, f2_apriori[i]};
    end
    for (int sum = 0; sum < PATH_SUMS; sum++) begin
      f2_term[SUM_PATH[sum]] = f2_sum[sum];
    end
    for (int extra = 0; extra < EXTRA_SUMS; extra++) begin
      f2_term[16 + extra] = f2_sum[PATH_SUMS + extra];
    end
  end

  // FORWARD RECURSION
  // The candidate sums are kept as written, so that synthesis forms all four
  // beside the compares and does not move one shared adder behind the select.
  // A compare whose sum is held negated runs the other way round.
  state_t              alpha [4];
  state_t              alpha_next [4];
  (* keep *) state_t   alpha_candidate [4][4];

  always_comb begin
    for (int s2 = 0; s2 < 4; s2++) begin
      state_t difference;
      logic [5:0] ahead;
      for (int s = 0; s < 4; s++) begin
        alpha_candidate[s2][s] = alpha[s] + state_path(f2_term[path_of(s, s2)]);
      end
      for (int pair = 0; pair < 6; pair++) begin
        if (FORWARD_GAP[6 * s2 + pair] % 2 == 1) begin
          difference = alpha[SECOND[pair]] - alpha[FIRST[pair]] + state_path(f2_term[FORWARD_GAP[6 * s2 + pair] / 2]);
          ahead[pair] = difference[8];
        end else begin
          difference = alpha[FIRST[pair]] - alpha[SECOND[pair]] + state_path(f2_term[FORWARD_GAP[6 * s2 + pair] / 2]);
          ahead[pair] = ~difference[8];
        end
      end
      alpha_next[s2] = largest(alpha_candidate[s2], ahead);
    end
  end

  always_ff @(posedge clk) begin
    for (int state = 0; state < 4; state++) begin
      if (pass_start) begin
        alpha[state] <= (FRAME_START && state != 0) ? 9'd448 : 9'd0;
      end else if (f2_valid) begin
        alpha[state] <= alpha_next[state];
      end
    end
  end

  // WINDOW BUFFER DATA
  // Only the even step's metrics are stored, and the backward run forms the
  // odd step's again. After two steps the metrics lie within 60 of each
  // other, and at the start of a segment within 64, so 7 bits hold them.
  state_t              even_spread [1:3];

  always_comb begin
    for (int state = 1; state < 4; state++) begin
      even_spread[state] = alpha[state] - alpha[0];
    end
  end

  assign buffer_write_data = {even_spread[3][6:0], even_spread[2][6:0], even_spread[1][6:0],
                              f2_apriori[3], f2_apriori[2], f2_apriori[1], f2_apriori[0]};

  // BACKWARD INPUT
  logic                b1_valid;
  logic                b1_last;
  logic [4:0]          b1_apriori [4];
  state_t              b1_even [4];     // A[s] of the even step
  state_t              b1_odd [4];      // odd step, before normalizing

  always_ff @(posedge clk) begin
    b1_valid <= bwd_valid & ~pass_start;
    b1_last <= bwd_last;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      b1_apriori[i] = buffer_read_data[5 * i +: 5];
    end
    b1_even[0] = '0;
    for (int state = 1; state < 4; state++) begin
      b1_even[state] = state_path(buffer_read_data[20 + 7 * (state - 1) +: 7]);
    end
  end

  // Odd step from the even step
  state_t              even_a0;
  state_t              even_a1;
  state_t              even_both;

  assign even_a0 = state_value(b1_apriori[0]);
  assign even_a1 = state_value(b1_apriori[1]);
  assign even_both = even_a0 + even_a1;
  assign b1_odd[0] = state_larger(b1_even[0] + even_both, b1_even[1]);
  assign b1_odd[2] = state_larger(b1_even[0], b1_even[1] + even_both);
  assign b1_odd[1] = state_larger(b1_even[2] + even_a1, b1_even[3] + even_a0);
  assign b1_odd[3] = state_larger(b1_even[2] + even_a0, b1_even[3] + even_a1);

  // BACKWARD SUMS
  logic                b2_valid;
  logic                b2_last;
  logic [4:0]          b2_apriori [4];
  path_t               b2_sum [SUMS];
  path_t               b2_term [TERMS];
  logic [6:0]          b2_even [1:3];
  logic [7:0]          b2_odd [1:3];

  always_ff @(posedge clk) begin
    b2_valid <= b1_valid & ~pass_start;
    b2_last <= b1_last;
    b2_apriori <= b1_apriori;
    for (int sum = 0; sum < PATH_SUMS; sum++) begin
      b2_sum[sum] <= path_metric(SUM_PATH[sum], b1_apriori);
    end
    for (int extra = 0; extra < EXTRA_SUMS; extra++) begin
      b2_sum[PATH_SUMS + extra] <= path_metric(BACKWARD_PLUS[extra], b1_apriori)
                                   - path_metric(BACKWARD_MINUS[extra], b1_apriori);
    end
    for (int state = 1; state < 4; state++) begin
      b2_even[state] <= b1_even[state][6:0];
      b2_odd[state] <= 8'(b1_odd[state] - b1_odd[0]);
    end
  end

  always_comb begin
    b2_term = '{default: '0};
    for (int i = 0; i < 4; i++) begin
      b2_term[SINGLE_PATH[i]] = {{2{b2_apriori[i][4]}}, b2_apriori[i]};
    end
    for (int sum = 0; sum < PATH_SUMS; sum++) begin
      b2_term[SUM_PATH[sum]] = b2_sum[sum];
    end
    for (int extra = 0; extra < EXTRA_SUMS; extra++) begin
      b2_term[16 + extra] = b2_sum[PATH_SUMS + extra];
    end
  end

  // BACKWARD RECURSION
  // Every window starts its backward run from equal metrics: beta is cleared
  // after the first pair of each window, outside the loop. It is left
  // unnormalized, since each output below is a difference in which beta[0] cancels.
  state_t              beta [4];        // beta[t+2] of the pair t, t+1
  state_t              beta_next [4];
  state_t              beta_odd [4];    // beta[t+1], for the outputs only
  (* keep *) state_t   beta_candidate [4][4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      state_t difference;
      logic [5:0] ahead;
      for (int s2 = 0; s2 < 4; s2++) begin
        beta_candidate[s][s2] = beta[s2] + state_path(b2_term[path_of(s, s2)]);
      end
      for (int pair = 0; pair < 6; pair++) begin
        if (BACKWARD_GAP[6 * s + pair] % 2 == 1) begin
          difference = beta[SECOND[pair]] - beta[FIRST[pair]] + state_path(b2_term[BACKWARD_GAP[6 * s + pair] / 2]);
          ahead[pair] = difference[8];
        end else begin
          difference = beta[FIRST[pair]] - beta[SECOND[pair]] + state_path(b2_term[BACKWARD_GAP[6 * s + pair] / 2]);
          ahead[pair] = ~difference[8];
        end
      end
      beta_next[s] = largest(beta_candidate[s], ahead);
    end
  end

  // beta[t+1] from beta[t+2]
  state_t              odd_state_both;
  state_t              odd_state_a0;
  state_t              odd_state_a1;

  assign odd_state_both = state_path(b2_term[ODD_BOTH]);
  assign odd_state_a0 = state_value(b2_apriori[2]);
  assign odd_state_a1 = state_value(b2_apriori[3]);
  assign beta_odd[0] = state_larger(beta[0] + odd_state_both, beta[2]);
  assign beta_odd[1] = state_larger(beta[0], beta[2] + odd_state_both);
  assign beta_odd[2] = state_larger(beta[3] + odd_state_a0, beta[1] + odd_state_a1);
  assign beta_odd[3] = state_larger(beta[3] + odd_state_a1, beta[1] + odd_state_a0);

  // Odd step output operands
  metric_t             odd_beta [4];
  metric_t             odd_both;
  metric_t             odd_a0;
  metric_t             odd_a1;

  always_comb begin
    for (int state = 0; state < 4; state++) begin
      odd_beta[state] = rebased(beta[state], beta[0]);
    end
  end

  assign odd_both = widen_path(b2_term[ODD_BOTH]);
  assign odd_a0 = widen(b2_apriori[2]);
  assign odd_a1 = widen(b2_apriori[3]);

  state_t              b3_beta [4];     // beta[t+1]
  logic [6:0]          b3_even [1:3];
  logic [4:0]          b3_a0;           // of the even step
  logic [4:0]          b3_a1;

  always_ff @(posedge clk) begin
    for (int state = 0; state < 4; state++) begin
      if (pass_start || (b2_valid && b2_last)) begin
        beta[state] <= 9'd0;
      end else if (b2_valid) begin
        beta[state] <= beta_next[state];
      end
    end
    b3_beta <= beta_odd;
    b3_even <= b2_even;
    b3_a0 <= b2_apriori[0];
    b3_a1 <= b2_apriori[1];
  end

  function automatic logic [4:0] clipped_magnitude(input metric_t value);
    metric_t magnitude;
    magnitude = value[9] ? -value : value;
    return (magnitude >= 10'd20) ? 5'd20 : magnitude[4:0];
  endfunction

  // STEP OUTPUTS
  // Each step has a three-stage chain for its extrinsic values. The odd
  // step's chain starts from beta[t+2] one cycle before the even step's,
  // which waits for beta[t+1], so its results are held one cycle at the end.
  logic [4:0]          step_extrinsic0 [2];
  logic [4:0]          step_extrinsic1 [2];
  logic                step_decision [2];

  for (genvar step = 0; step < 2; step++) begin : g_step
    metric_t           chain_alpha [4];  // A[s], with A[0] = 0
    metric_t           chain_beta [4];   // beta after the step
    logic [4:0]        chain_a0;
    logic [4:0]        chain_a1;

    if (step == 0) begin : g_even_in
      always_comb begin
        chain_alpha[0] = '0;
        for (int state = 1; state < 4; state++) begin
          chain_alpha[state] = {{3{b3_even[state][6]}}, b3_even[state]};
        end
        for (int state = 0; state < 4; state++) begin
          chain_beta[state] = rebased(b3_beta[state], b3_beta[0]);
        end
        chain_a0 = b3_a0;
        chain_a1 = b3_a1;
      end
    end else begin : g_odd_in
      always_comb begin
        chain_alpha[0] = '0;
        for (int state = 1; state < 4; state++) begin
          chain_alpha[state] = {{2{b2_odd[state][7]}}, b2_odd[state]};
        end
        chain_beta = odd_beta;
        chain_a0 = b2_apriori[2];
        chain_a1 = b2_apriori[3];
      end
    end

    // BRANCH GROUPS
    // Largest A[s] + beta[s'] over the two branches of each label {c0, c1}
    metric_t           c1_label00;
    metric_t           c1_label01;
    metric_t           c1_label10;
    metric_t           c1_label11;
    logic [4:0]        c1_a0;
    logic [4:0]        c1_a1;

    always_ff @(posedge clk) begin
      c1_label00 <= larger(chain_beta[0], chain_alpha[1] + chain_beta[2]);
      c1_label01 <= larger(chain_alpha[2] + chain_beta[3], chain_alpha[3] + chain_beta[1]);
      c1_label10 <= larger(chain_alpha[2] + chain_beta[1], chain_alpha[3] + chain_beta[3]);
      c1_label11 <= larger(chain_beta[2], chain_alpha[1] + chain_beta[0]);
      c1_a0 <= chain_a0;
      c1_a1 <= chain_a1;
    end

    // e0 = max over c0 = 0 less max over c0 = 1, e1 likewise for c1
    metric_t           c2_extrinsic0;
    metric_t           c2_extrinsic1;

    always_ff @(posedge clk) begin
      c2_extrinsic0 <= larger(c1_label00 + widen(c1_a1), c1_label01) - larger(c1_label11, c1_label10 + widen(c1_a1));
      c2_extrinsic1 <= larger(c1_label00 + widen(c1_a0), c1_label10) - larger(c1_label11, c1_label01 + widen(c1_a0));
    end

    // EXTRINSIC SCALING
    logic [4:0]        c3_extrinsic0;
    logic [4:0]        c3_extrinsic1;

    always_ff @(posedge clk) begin
      c3_extrinsic0 <= scale_saturate(clipped_magnitude(c2_extrinsic0), c2_extrinsic0[9]);
      c3_extrinsic1 <= scale_saturate(clipped_magnitude(c2_extrinsic1), c2_extrinsic1[9]);
    end

    if (step == 0) begin : g_even_out
      assign step_extrinsic0[step] = c3_extrinsic0;
      assign step_extrinsic1[step] = c3_extrinsic1;
    end else begin : g_odd_out
      always_ff @(posedge clk) begin
        step_extrinsic0[step] <= c3_extrinsic0;
        step_extrinsic1[step] <= c3_extrinsic1;
      end
    end
  end

  // DECISIONS
  // Largest path metric over the pair for each pair of decisions (u[t],
  // u[t+1]), from the odd step's metrics A[s'] = alpha[t+1]. L of the even
  // step compares the first two against the last two, L of the odd step the
  // first and third against the second and fourth.
  metric_t             odd_alpha [4];
  metric_t             d1_zero_zero;
  metric_t             d1_zero_one;
  metric_t             d1_one_zero;
  metric_t             d1_one_one;
  logic                d2_even;         // L < 0
  logic                d2_odd;
  logic                d3_even;
  logic                d3_odd;

  always_comb begin
    odd_alpha[0] = '0;
    for (int state = 1; state < 4; state++) begin
      odd_alpha[state] = {{2{b2_odd[state][7]}}, b2_odd[state]};
    end
  end

  always_ff @(posedge clk) begin
    d1_zero_zero <= larger(odd_beta[0] + odd_both, odd_alpha[1] + odd_beta[0]);
    d1_zero_one <= larger(odd_beta[2], odd_alpha[1] + odd_beta[2] + odd_both);
    d1_one_zero <= larger(odd_alpha[2] + odd_beta[1] + odd_a1, odd_alpha[3] + odd_beta[1] + odd_a0);
    d1_one_one <= larger(odd_alpha[2] + odd_beta[3] + odd_a0, odd_alpha[3] + odd_beta[3] + odd_a1);
  end

  metric_t             even_likelihood;
  metric_t             odd_likelihood;

  assign even_likelihood = larger(d1_zero_zero, d1_zero_one) - larger(d1_one_zero, d1_one_one);
  assign odd_likelihood = larger(d1_zero_zero, d1_one_zero) - larger(d1_zero_one, d1_one_one);

  always_ff @(posedge clk) begin
    d2_even <= even_likelihood[9];
    d2_odd <= odd_likelihood[9];
    d3_even <= d2_even;
    d3_odd <= d2_odd;
    step_decision[0] <= d3_even;
    step_decision[1] <= d3_odd;
  end

  // PACKING
  // The extrinsic values of the sent bits are packed in read order. Outputs
  // come from the top of a window down, so a word is complete when its slot 0
  // is written. The word that holds a window's top values waits in
  // partial_next, moves to partial_held after the window's run and is
  // completed by the bottom pair of the next window, one cycle after that
  // pair, when no other word is complete. The last pass writes no extrinsic
  // values, so its decisions are gathered in the same register as the word.
  logic [4:0]          extrinsic [4];   // e0, e1 of the even step, e0, e1 of the odd step
  logic [4:0]          packed_value [4];
  logic [2:0]          packed_count;
  logic [1:0]          odd_start;
  logic [31:0]         current;         // word being packed, or the window's decisions
  logic [29:0]         current_next;
  logic [29:0]         upper_word;
  logic [29:0]         completed;
  logic [29:0]         partial_next;
  logic [29:0]         partial_held;
  logic [29:0]         bottom_word;
  logic [2:0]          bottom_offset;
  logic                bottom_due;

  always_comb begin
    for (int step = 0; step < 2; step++) begin
      extrinsic[2 * step] = step_extrinsic0[step];
      extrinsic[2 * step + 1] = step_extrinsic1[step];
    end
  end

  assign packed_count = sent_count(emit_sent);
  assign odd_start = (emit_sent[0] && emit_sent[1]) ? 2'd2 : 2'd1;

  always_comb begin
    packed_value[0] = emit_sent[0] ? extrinsic[0] : extrinsic[1];
    packed_value[1] = (odd_start == 2'd2) ? extrinsic[1] : (emit_sent[2] ? extrinsic[2] : extrinsic[3]);
    packed_value[2] = (odd_start == 2'd2) ? (emit_sent[2] ? extrinsic[2] : extrinsic[3]) : extrinsic[3];
    packed_value[3] = extrinsic[3];
  end

  always_comb begin
    current_next = current[29:0];
    upper_word = current[29:0];
    for (int slot = 0; slot < 10; slot++) begin
      for (int i = 0; i < 4; i++) begin
        if (slot == int'(emit_offset) + i && i < int'(packed_count)) begin
          if (slot < 6) begin
            current_next[5 * slot +: 5] = packed_value[i];
          end else begin
            upper_word[5 * (slot - 6) +: 5] = packed_value[i];
          end
        end
      end
    end
    completed = emit_cross ? upper_word : current_next;
    for (int slot = 0; slot < 6; slot++) begin
      bottom_word[5 * slot +: 5] = (3'(slot) < bottom_offset) ? partial_held[5 * slot +: 5] : current[5 * slot +: 5];
    end
  end

  always_ff @(posedge clk) begin
    if (emit_valid) begin
      if (last_pass) begin
        current <= {current[29:0], step_decision[1], step_decision[0]};
      end else begin
        current[29:0] <= current_next;
      end
      if (emit_top) begin
        partial_next <= completed;
      end
    end
    if (bottom_due) begin
      partial_held <= partial_next;
    end
    bottom_due <= emit_valid && emit_last;
    bottom_offset <= emit_offset;
  end

  // The lane registers the word.
  always_comb begin
    if (bottom_due) begin
      write_data = last_pass ? current : {2'b00, bottom_word};
    end else begin
      write_data = {2'b00, completed};
    end
  end

  // VALUE QUEUE CHECKS
  // The next pair must start where this one ends, take no value that has
  // not arrived, and load a word only when the held word is used up.
  // The checks are off while the decoder is in reset. A simulation that
  // starts from a random state with the reset already low clears lane_enable
  // only at the first clock edge, which the lane clock then passes with every
  // input of the engine still at its power-up value.
  logic [2:0] fwd_count;
  logic [3:0] fwd_reach;
  logic [3:0] expected_offset;

  assign fwd_count = sent_count(fwd_sent);
  assign fwd_reach = 4'(fwd_offset) + 4'(fwd_count);

  always_ff @(posedge clk) begin
    if (pass_start) begin
      expected_offset <= 4'd6;
    end else if (fwd_valid) begin
      expected_offset <= fwd_load ? fwd_reach - 4'd6 : fwd_reach;
    end
  end

  queue_order: assert property (@(posedge clk) disable iff (!rst_n)
    fwd_valid |-> 4'(fwd_offset) == expected_offset);

  queue_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    fwd_valid && fwd_reach > 4'd6 |-> fwd_load);

  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    fwd_valid && fwd_load |-> fwd_reach > 4'd6);

  queue_slot_zero: assert property (@(posedge clk) disable iff (!rst_n)
    fwd_valid |-> fwd_offset != 3'd0);

  // METRIC RANGE CHECK
  // The stored even-step metrics must fit their 7 bits. f2_valid and alpha
  // have no reset, so they hold power-up values until a pass start clears
  // them, and the check skips the pass start edge.
  function automatic logic fits_seven(input state_t value);
    return (value[8:6] == 3'b000) || (value[8:6] == 3'b111);
  endfunction

  even_metric_range: assert property (@(posedge clk) disable iff (!rst_n)
    f2_valid && !pass_start |-> fits_seven(even_spread[1]) && fits_seven(even_spread[2]) && fits_seven(even_spread[3]));

endmodule
