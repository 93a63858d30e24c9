// Four-state max-log-MAP datapath of one lane for the (7,5) outer code.
module fec_outer_engine
  import fec_core_pkg::*;
#(
  parameter bit FRAME_START = 1'b0
) (
  input  logic                   clk,
  input  logic                   pass_start,
  input  logic                   last_pass,

  input  logic                   fwd_valid,
  input  logic [1:0]             fwd_pair,
  input  logic [29:0]            fwd_word,
  output logic [BUFFER_BITS-1:0] buffer_write_data,

  input  logic                   bwd_valid,
  input  logic                   bwd_last,
  input  logic                   bwd_top,
  input  logic [1:0]             bwd_pair,
  input  logic [BUFFER_BITS-1:0] buffer_read_data,
  output logic [31:0]            write_data
);

  // Metrics are kept modulo 1,024 and compared by the sign of their 10-bit
  // difference, which is exact because every compared pair lies within 511.
  typedef logic [9:0] metric_t;

  function automatic metric_t larger(input metric_t first, input metric_t second);
    metric_t difference;
    difference = first - second;
    return difference[9] ? second : first;
  endfunction

  function automatic metric_t widen(input logic [4:0] value);
    return {{5{value[4]}}, value};
  endfunction

  // FORWARD INPUT
  // The word of a step triple arrives with its first step and is held for the other two.
  logic [29:10]        held_word;
  logic [9:0]          pair_bits;

  always_comb begin
    case (fwd_pair)
      2'd0: pair_bits = fwd_word[9:0];
      2'd1: pair_bits = held_word[19:10];
      default: pair_bits = held_word[29:20];
    endcase
  end

  logic                f1_valid;
  logic [4:0]          f1_apriori0;
  logic [4:0]          f1_apriori1;

  always_ff @(posedge clk) begin
    if (fwd_valid && fwd_pair == 2'd0) begin
      held_word <= fwd_word[29:10];
    end
    f1_valid <= fwd_valid & ~pass_start;
    f1_apriori0 <= pair_bits[4:0];
    f1_apriori1 <= pair_bits[9:5];
  end

  // BRANCH METRICS
  logic                f2_valid;
  logic [4:0]          f2_apriori0;
  logic [4:0]          f2_apriori1;
  metric_t             f2_a0;
  metric_t             f2_a1;
  metric_t             f2_both;         // a0 + a1
  metric_t             f2_difference;   // a1 - a0

  always_ff @(posedge clk) begin
    f2_valid <= f1_valid & ~pass_start;
    f2_apriori0 <= f1_apriori0;
    f2_apriori1 <= f1_apriori1;
    f2_a0 <= widen(f1_apriori0);
    f2_a1 <= widen(f1_apriori1);
    f2_both <= widen(f1_apriori0) + widen(f1_apriori1);
    f2_difference <= widen(f1_apriori1) - widen(f1_apriori0);
  end

  // FORWARD RECURSION
  metric_t             alpha [4];
  metric_t             alpha_next [4];
  metric_t             alpha_select [4];

  assign alpha_select[0] = alpha[0] + f2_both - alpha[1];
  assign alpha_select[2] = alpha[0] - alpha[1] - f2_both;
  assign alpha_select[1] = alpha[2] - alpha[3] + f2_difference;
  assign alpha_select[3] = alpha[2] - alpha[3] - f2_difference;

  assign alpha_next[0] = alpha_select[0][9] ? alpha[1] : alpha[0] + f2_both;
  assign alpha_next[2] = alpha_select[2][9] ? alpha[1] + f2_both : alpha[0];
  assign alpha_next[1] = alpha_select[1][9] ? alpha[3] + f2_a0 : alpha[2] + f2_a1;
  assign alpha_next[3] = alpha_select[3][9] ? alpha[3] + f2_a1 : alpha[2] + f2_a0;

  logic [7:0]          f3_normalized [1:3];
  logic [4:0]          f3_apriori0;
  logic [4:0]          f3_apriori1;

  always_ff @(posedge clk) begin
    for (int state = 0; state < 4; state++) begin
      if (pass_start) begin
        alpha[state] <= (FRAME_START && state != 0) ? 10'd960 : 10'd0;
      end else if (f2_valid) begin
        alpha[state] <= alpha_next[state];
      end
    end
    for (int state = 1; state < 4; state++) begin
      f3_normalized[state] <= 8'(alpha[state] - alpha[0]);
    end
    f3_apriori0 <= f2_apriori0;
    f3_apriori1 <= f2_apriori1;
  end

  assign buffer_write_data = {6'd0, f3_normalized[3], f3_normalized[2], f3_normalized[1],
                              f3_apriori1, f3_apriori0};

  // BACKWARD INPUT
  logic                b1_valid;
  logic                b1_last;
  logic                b1_top;
  logic [1:0]          b1_pair;

  always_ff @(posedge clk) begin
    b1_valid <= bwd_valid & ~pass_start;
    b1_last <= bwd_last;
    b1_top <= bwd_top;
    b1_pair <= bwd_pair;
  end

  logic                b2_valid;
  logic                b2_last;
  logic                b2_top;
  logic [1:0]          b2_pair;
  metric_t             b2_a0;
  metric_t             b2_a1;
  metric_t             b2_both;
  metric_t             b2_difference;
  metric_t             b2_normalized [1:3];

  always_ff @(posedge clk) begin
    b2_valid <= b1_valid & ~pass_start;
    b2_last <= b1_last;
    b2_top <= b1_top;
    b2_pair <= b1_pair;
    b2_a0 <= widen(buffer_read_data[4:0]);
    b2_a1 <= widen(buffer_read_data[9:5]);
    b2_both <= widen(buffer_read_data[4:0]) + widen(buffer_read_data[9:5]);
    b2_difference <= widen(buffer_read_data[9:5]) - widen(buffer_read_data[4:0]);
    b2_normalized[1] <= {{2{buffer_read_data[17]}}, buffer_read_data[17:10]};
    b2_normalized[2] <= {{2{buffer_read_data[25]}}, buffer_read_data[25:18]};
    b2_normalized[3] <= {{2{buffer_read_data[33]}}, buffer_read_data[33:26]};
  end

  // BACKWARD RECURSION
  // Every window starts its backward run from equal metrics: beta is cleared
  // after the last step of each window, outside the loop. It is left
  // unnormalized, since each output below is a difference in which beta[0] cancels.
  metric_t             beta [4];
  metric_t             beta_next [4];
  metric_t             beta_select [4];

  assign beta_select[0] = beta[0] + b2_both - beta[2];
  assign beta_select[1] = beta[0] - beta[2] - b2_both;
  assign beta_select[2] = beta[1] - beta[3] + b2_difference;
  assign beta_select[3] = beta[1] - beta[3] - b2_difference;

  assign beta_next[0] = beta_select[0][9] ? beta[2] : beta[0] + b2_both;
  assign beta_next[1] = beta_select[1][9] ? beta[2] + b2_both : beta[0];
  assign beta_next[2] = beta_select[2][9] ? beta[3] + b2_a0 : beta[1] + b2_a1;
  assign beta_next[3] = beta_select[3][9] ? beta[3] + b2_a1 : beta[1] + b2_a0;

  // Path sums A[s] + beta[s'] of the eight branches, named by s and s'
  logic                b3_valid;
  logic                b3_last;
  logic                b3_top;
  logic [1:0]          b3_pair;
  metric_t             b3_a0;
  metric_t             b3_a1;
  metric_t             b3_both;
  metric_t             p00;
  metric_t             p02;
  metric_t             p10;
  metric_t             p12;
  metric_t             p21;
  metric_t             p23;
  metric_t             p31;
  metric_t             p33;

  always_ff @(posedge clk) begin
    for (int state = 0; state < 4; state++) begin
      if (pass_start || (b2_valid && b2_last)) begin
        beta[state] <= 10'd0;
      end else if (b2_valid) begin
        beta[state] <= beta_next[state];
      end
    end
    b3_valid <= b2_valid & ~pass_start;
    b3_last <= b2_last;
    b3_top <= b2_top;
    b3_pair <= b2_pair;
    b3_a0 <= b2_a0;
    b3_a1 <= b2_a1;
    b3_both <= b2_both;
    p00 <= beta[0];
    p02 <= beta[2];
    p10 <= b2_normalized[1] + beta[0];
    p12 <= b2_normalized[1] + beta[2];
    p21 <= b2_normalized[2] + beta[1];
    p23 <= b2_normalized[2] + beta[3];
    p31 <= b2_normalized[3] + beta[1];
    p33 <= b2_normalized[3] + beta[3];
  end

  // BRANCH MAXIMA
  logic                b4_valid;
  logic                b4_last;
  logic                b4_top;
  logic [1:0]          b4_pair;
  metric_t             b4_a0;
  metric_t             b4_a1;
  metric_t             b4_m1;           // max(p00, p12)
  metric_t             b4_m2;           // max(p23, p31)
  metric_t             b4_m3;           // max(p02, p10)
  metric_t             b4_m4;           // max(p21, p33)
  metric_t             b4_t00;
  metric_t             b4_p10;
  metric_t             b4_t21;
  metric_t             b4_t31;
  metric_t             b4_p02;
  metric_t             b4_t12;
  metric_t             b4_t23;
  metric_t             b4_t33;

  always_ff @(posedge clk) begin
    b4_valid <= b3_valid & ~pass_start;
    b4_last <= b3_last;
    b4_top <= b3_top;
    b4_pair <= b3_pair;
    b4_a0 <= b3_a0;
    b4_a1 <= b3_a1;
    b4_m1 <= larger(p00, p12);
    b4_m2 <= larger(p23, p31);
    b4_m3 <= larger(p02, p10);
    b4_m4 <= larger(p21, p33);
    b4_t00 <= p00 + b3_both;
    b4_p10 <= p10;
    b4_t21 <= p21 + b3_a1;
    b4_t31 <= p31 + b3_a0;
    b4_p02 <= p02;
    b4_t12 <= p12 + b3_both;
    b4_t23 <= p23 + b3_a0;
    b4_t33 <= p33 + b3_a1;
  end

  logic                b5_valid;
  logic                b5_last;
  logic                b5_top;
  logic [1:0]          b5_pair;
  metric_t             b5_numerator0;
  metric_t             b5_denominator0;
  metric_t             b5_numerator1;
  metric_t             b5_denominator1;
  metric_t             b5_m2;
  metric_t             b5_m3;
  metric_t             b5_m4;
  metric_t             b5_zero_a;
  metric_t             b5_zero_b;
  metric_t             b5_one_a;
  metric_t             b5_one_b;

  always_ff @(posedge clk) begin
    b5_valid <= b4_valid & ~pass_start;
    b5_last <= b4_last;
    b5_top <= b4_top;
    b5_pair <= b4_pair;
    b5_numerator0 <= b4_m1 + b4_a1;
    b5_denominator0 <= b4_m4 + b4_a1;
    b5_numerator1 <= b4_m1 + b4_a0;
    b5_denominator1 <= b4_m2 + b4_a0;
    b5_m2 <= b4_m2;
    b5_m3 <= b4_m3;
    b5_m4 <= b4_m4;
    b5_zero_a <= larger(b4_t00, b4_p10);
    b5_zero_b <= larger(b4_t21, b4_t31);
    b5_one_a <= larger(b4_p02, b4_t12);
    b5_one_b <= larger(b4_t23, b4_t33);
  end

  // e0 = max over c0 = 0 less max over c0 = 1, e1 likewise for c1, L for u
  logic                b6_valid;
  logic                b6_last;
  logic                b6_top;
  logic [1:0]          b6_pair;
  metric_t             b6_numerator0;
  metric_t             b6_denominator0;
  metric_t             b6_numerator1;
  metric_t             b6_denominator1;
  metric_t             b6_zero;
  metric_t             b6_one;

  always_ff @(posedge clk) begin
    b6_valid <= b5_valid & ~pass_start;
    b6_last <= b5_last;
    b6_top <= b5_top;
    b6_pair <= b5_pair;
    b6_numerator0 <= larger(b5_numerator0, b5_m2);
    b6_denominator0 <= larger(b5_m3, b5_denominator0);
    b6_numerator1 <= larger(b5_numerator1, b5_m4);
    b6_denominator1 <= larger(b5_m3, b5_denominator1);
    b6_zero <= larger(b5_zero_a, b5_zero_b);
    b6_one <= larger(b5_one_a, b5_one_b);
  end

  logic                b7_valid;
  logic                b7_last;
  logic                b7_top;
  logic [1:0]          b7_pair;
  metric_t             b7_extrinsic0;
  metric_t             b7_extrinsic1;
  logic                b7_decision;
  metric_t             b6_likelihood;

  assign b6_likelihood = b6_zero - b6_one;

  always_ff @(posedge clk) begin
    b7_valid <= b6_valid & ~pass_start;
    b7_last <= b6_last;
    b7_top <= b6_top;
    b7_pair <= b6_pair;
    b7_extrinsic0 <= b6_numerator0 - b6_denominator0;
    b7_extrinsic1 <= b6_numerator1 - b6_denominator1;
    b7_decision <= b6_likelihood[9];
  end

  // EXTRINSIC SCALING
  function automatic logic [4:0] clipped_magnitude(input metric_t value);
    metric_t magnitude;
    magnitude = value[9] ? -value : value;
    return (magnitude >= 10'd20) ? 5'd20 : magnitude[4:0];
  endfunction

  logic                b8_valid;
  logic                b8_last;
  logic                b8_top;
  logic [1:0]          b8_pair;
  logic [4:0]          b8_magnitude0;
  logic [4:0]          b8_magnitude1;
  logic                b8_negative0;
  logic                b8_negative1;
  logic                b8_decision;

  always_ff @(posedge clk) begin
    b8_valid <= b7_valid & ~pass_start;
    b8_last <= b7_last;
    b8_top <= b7_top;
    b8_pair <= b7_pair;
    b8_magnitude0 <= clipped_magnitude(b7_extrinsic0);
    b8_magnitude1 <= clipped_magnitude(b7_extrinsic1);
    b8_negative0 <= b7_extrinsic0[9];
    b8_negative1 <= b7_extrinsic1[9];
    b8_decision <= b7_decision;
  end

  // WORD ASSEMBLY
  // Outputs come from the top of a window down. A word whose first step is
  // near the top of window k waits in partial_next, moves to partial_held at
  // the end of the run, and is completed by the bottom steps of window k+1.
  logic [9:0]          b8_pair_value;
  logic [29:0]         assembled;
  logic [19:0]         partial_next;
  logic [19:0]         partial_held;
  logic [31:0]         decisions;

  assign b8_pair_value = {scale_saturate(b8_magnitude1, b8_negative1),
                          scale_saturate(b8_magnitude0, b8_negative0)};

  always_ff @(posedge clk) begin
    if (b8_valid) begin
      if (b8_top) begin
        if (b8_pair == 2'd0) begin
          partial_next[9:0] <= b8_pair_value;
        end else begin
          partial_next[19:10] <= b8_pair_value;
        end
      end else begin
        case (b8_pair)
          2'd0: assembled[9:0] <= b8_pair_value;
          2'd1: assembled[19:10] <= b8_pair_value;
          default: assembled <= {b8_pair_value, partial_held};
        endcase
      end
      if (b8_last) begin
        partial_held <= partial_next;
      end
      decisions <= {decisions[30:0], b8_decision};
    end
  end

  assign write_data = last_pass ? decisions : {2'b00, assembled};

endmodule
