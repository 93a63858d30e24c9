module outer_engine_lemmas_23
  import fec_core_pkg::*;
#(
  parameter bit FRAME_START = 1'b0
) (
  input  logic                 clk,
  input  logic                 start,
  input  logic                 start_outer,
  input  logic                 start_last,
  input  logic                 fwd_valid,
  input  logic                 fwd_load,
  input  logic [2:0]           fwd_offset,
  input  logic [3:0]           fwd_sent,
  input  logic [29:0]          fwd_word,
  input  logic                 bwd_valid,
  input  logic                 bwd_last,
  input  logic [PAIR_BITS-1:0] buffer_read_data,
  input  logic                 emit_valid,
  input  logic                 emit_last,
  input  logic                 emit_top,
  input  logic                 emit_cross,
  input  logic [2:0]           emit_offset,
  input  logic [3:0]           emit_sent,
  output logic                 holds,
  output logic                 outputs_agree,
  output logic                 start_equal
);

  logic [PAIR_BITS-1:0] buffer_design, buffer_mutant;
  logic                 written_design, written_mutant;
  logic [31:0]          data_design, data_mutant;

  outer_engine_env #(.FRAME_START(FRAME_START), .MUTANT(1'b0)) u_design (
    .clk, .start, .start_outer, .start_last,
    .fwd_valid, .fwd_load, .fwd_offset, .fwd_sent, .fwd_word,
    .bwd_valid, .bwd_last, .buffer_read_data,
    .emit_valid, .emit_last, .emit_top, .emit_cross, .emit_offset, .emit_sent,
    .buffer_write_data (buffer_design), .written (written_design), .written_data (data_design));

  outer_engine_env #(.FRAME_START(FRAME_START), .MUTANT(1'b1)) u_mutant (
    .clk, .start, .start_outer, .start_last,
    .fwd_valid, .fwd_load, .fwd_offset, .fwd_sent, .fwd_word,
    .bwd_valid, .bwd_last, .buffer_read_data,
    .emit_valid, .emit_last, .emit_top, .emit_cross, .emit_offset, .emit_sent,
    .buffer_write_data (buffer_mutant), .written (written_mutant), .written_data (data_mutant));

  // LEMMAS
  // Every register agrees but bit 5 of partial_held. The mutant inverts that
  // bit on every edge that does not load it, so within a pass the two differ
  // by the parity of the cycles since the last bottom pair.
  logic bit5_differs;
  logic env_agree, always_agree, beta_agree, pipe_agree, beta_due, pipe_due;

  assign outputs_agree = buffer_design == buffer_mutant && written_design == written_mutant && data_design == data_mutant;
  assign env_agree = (u_design.powered == u_mutant.powered)
      && (u_design.outer_before == u_mutant.outer_before)
      && (u_design.last_before == u_mutant.last_before)
      && (u_design.since_start == u_mutant.since_start)
      && (u_design.bottom_seen == u_mutant.bottom_seen)
      && (u_design.since_bottom == u_mutant.since_bottom)
      && (u_design.bottom_due == u_mutant.bottom_due);
  assign always_agree = (u_design.g_design.u_outer.held_word == u_mutant.g_mutant.u_outer.held_word)
      && (u_design.g_design.u_outer.f1_valid == u_mutant.g_mutant.u_outer.f1_valid)
      && (u_design.g_design.u_outer.f2_valid == u_mutant.g_mutant.u_outer.f2_valid)
      && (u_design.g_design.u_outer.b1_valid == u_mutant.g_mutant.u_outer.b1_valid)
      && (u_design.g_design.u_outer.b1_last == u_mutant.g_mutant.u_outer.b1_last)
      && (u_design.g_design.u_outer.b2_last == u_mutant.g_mutant.u_outer.b2_last)
      && (u_design.g_design.u_outer.b3_a0 == u_mutant.g_mutant.u_outer.b3_a0)
      && (u_design.g_design.u_outer.b3_a1 == u_mutant.g_mutant.u_outer.b3_a1)
      && (u_design.g_design.u_outer.current == u_mutant.g_mutant.u_outer.current)
      && (u_design.g_design.u_outer.partial_next == u_mutant.g_mutant.u_outer.partial_next)
      && (u_design.g_design.u_outer.partial_held[29:6] == u_mutant.g_mutant.u_outer.partial_held[29:6])
      && (u_design.g_design.u_outer.partial_held[4:0] == u_mutant.g_mutant.u_outer.partial_held[4:0])
      && (u_design.g_design.u_outer.bottom_due == u_mutant.g_mutant.u_outer.bottom_due)
      && (u_design.g_design.u_outer.bottom_offset == u_mutant.g_mutant.u_outer.bottom_offset)
      && (u_design.g_design.u_outer.f1_apriori[0] == u_mutant.g_mutant.u_outer.f1_apriori[0])
      && (u_design.g_design.u_outer.f1_apriori[1] == u_mutant.g_mutant.u_outer.f1_apriori[1])
      && (u_design.g_design.u_outer.f1_apriori[2] == u_mutant.g_mutant.u_outer.f1_apriori[2])
      && (u_design.g_design.u_outer.f1_apriori[3] == u_mutant.g_mutant.u_outer.f1_apriori[3])
      && (u_design.g_design.u_outer.f2_apriori[0] == u_mutant.g_mutant.u_outer.f2_apriori[0])
      && (u_design.g_design.u_outer.f2_apriori[1] == u_mutant.g_mutant.u_outer.f2_apriori[1])
      && (u_design.g_design.u_outer.f2_apriori[2] == u_mutant.g_mutant.u_outer.f2_apriori[2])
      && (u_design.g_design.u_outer.f2_apriori[3] == u_mutant.g_mutant.u_outer.f2_apriori[3])
      && (u_design.g_design.u_outer.b2_apriori[0] == u_mutant.g_mutant.u_outer.b2_apriori[0])
      && (u_design.g_design.u_outer.b2_apriori[1] == u_mutant.g_mutant.u_outer.b2_apriori[1])
      && (u_design.g_design.u_outer.b2_apriori[2] == u_mutant.g_mutant.u_outer.b2_apriori[2])
      && (u_design.g_design.u_outer.b2_apriori[3] == u_mutant.g_mutant.u_outer.b2_apriori[3])
      && (u_design.g_design.u_outer.f2_sum[0] == u_mutant.g_mutant.u_outer.f2_sum[0])
      && (u_design.g_design.u_outer.f2_sum[1] == u_mutant.g_mutant.u_outer.f2_sum[1])
      && (u_design.g_design.u_outer.f2_sum[2] == u_mutant.g_mutant.u_outer.f2_sum[2])
      && (u_design.g_design.u_outer.f2_sum[3] == u_mutant.g_mutant.u_outer.f2_sum[3])
      && (u_design.g_design.u_outer.f2_sum[4] == u_mutant.g_mutant.u_outer.f2_sum[4])
      && (u_design.g_design.u_outer.f2_sum[5] == u_mutant.g_mutant.u_outer.f2_sum[5])
      && (u_design.g_design.u_outer.f2_sum[6] == u_mutant.g_mutant.u_outer.f2_sum[6])
      && (u_design.g_design.u_outer.f2_sum[7] == u_mutant.g_mutant.u_outer.f2_sum[7])
      && (u_design.g_design.u_outer.f2_sum[8] == u_mutant.g_mutant.u_outer.f2_sum[8])
      && (u_design.g_design.u_outer.f2_sum[9] == u_mutant.g_mutant.u_outer.f2_sum[9])
      && (u_design.g_design.u_outer.f2_sum[10] == u_mutant.g_mutant.u_outer.f2_sum[10])
      && (u_design.g_design.u_outer.f2_sum[11] == u_mutant.g_mutant.u_outer.f2_sum[11])
      && (u_design.g_design.u_outer.f2_sum[12] == u_mutant.g_mutant.u_outer.f2_sum[12])
      && (u_design.g_design.u_outer.f2_sum[13] == u_mutant.g_mutant.u_outer.f2_sum[13])
      && (u_design.g_design.u_outer.f2_sum[14] == u_mutant.g_mutant.u_outer.f2_sum[14])
      && (u_design.g_design.u_outer.f2_sum[15] == u_mutant.g_mutant.u_outer.f2_sum[15])
      && (u_design.g_design.u_outer.f2_sum[16] == u_mutant.g_mutant.u_outer.f2_sum[16])
      && (u_design.g_design.u_outer.f2_sum[17] == u_mutant.g_mutant.u_outer.f2_sum[17])
      && (u_design.g_design.u_outer.b2_sum[0] == u_mutant.g_mutant.u_outer.b2_sum[0])
      && (u_design.g_design.u_outer.b2_sum[1] == u_mutant.g_mutant.u_outer.b2_sum[1])
      && (u_design.g_design.u_outer.b2_sum[2] == u_mutant.g_mutant.u_outer.b2_sum[2])
      && (u_design.g_design.u_outer.b2_sum[3] == u_mutant.g_mutant.u_outer.b2_sum[3])
      && (u_design.g_design.u_outer.b2_sum[4] == u_mutant.g_mutant.u_outer.b2_sum[4])
      && (u_design.g_design.u_outer.b2_sum[5] == u_mutant.g_mutant.u_outer.b2_sum[5])
      && (u_design.g_design.u_outer.b2_sum[6] == u_mutant.g_mutant.u_outer.b2_sum[6])
      && (u_design.g_design.u_outer.b2_sum[7] == u_mutant.g_mutant.u_outer.b2_sum[7])
      && (u_design.g_design.u_outer.b2_sum[8] == u_mutant.g_mutant.u_outer.b2_sum[8])
      && (u_design.g_design.u_outer.b2_sum[9] == u_mutant.g_mutant.u_outer.b2_sum[9])
      && (u_design.g_design.u_outer.b2_sum[10] == u_mutant.g_mutant.u_outer.b2_sum[10])
      && (u_design.g_design.u_outer.b2_sum[11] == u_mutant.g_mutant.u_outer.b2_sum[11])
      && (u_design.g_design.u_outer.b2_sum[12] == u_mutant.g_mutant.u_outer.b2_sum[12])
      && (u_design.g_design.u_outer.b2_sum[13] == u_mutant.g_mutant.u_outer.b2_sum[13])
      && (u_design.g_design.u_outer.b2_sum[14] == u_mutant.g_mutant.u_outer.b2_sum[14])
      && (u_design.g_design.u_outer.b2_sum[15] == u_mutant.g_mutant.u_outer.b2_sum[15])
      && (u_design.g_design.u_outer.b2_sum[16] == u_mutant.g_mutant.u_outer.b2_sum[16])
      && (u_design.g_design.u_outer.b2_sum[17] == u_mutant.g_mutant.u_outer.b2_sum[17])
      && (u_design.g_design.u_outer.alpha[0] == u_mutant.g_mutant.u_outer.alpha[0])
      && (u_design.g_design.u_outer.alpha[1] == u_mutant.g_mutant.u_outer.alpha[1])
      && (u_design.g_design.u_outer.alpha[2] == u_mutant.g_mutant.u_outer.alpha[2])
      && (u_design.g_design.u_outer.alpha[3] == u_mutant.g_mutant.u_outer.alpha[3])
      && (u_design.g_design.u_outer.b2_even[1] == u_mutant.g_mutant.u_outer.b2_even[1])
      && (u_design.g_design.u_outer.b2_even[2] == u_mutant.g_mutant.u_outer.b2_even[2])
      && (u_design.g_design.u_outer.b2_even[3] == u_mutant.g_mutant.u_outer.b2_even[3])
      && (u_design.g_design.u_outer.b2_odd[1] == u_mutant.g_mutant.u_outer.b2_odd[1])
      && (u_design.g_design.u_outer.b2_odd[2] == u_mutant.g_mutant.u_outer.b2_odd[2])
      && (u_design.g_design.u_outer.b2_odd[3] == u_mutant.g_mutant.u_outer.b2_odd[3])
      && (u_design.g_design.u_outer.b3_even[1] == u_mutant.g_mutant.u_outer.b3_even[1])
      && (u_design.g_design.u_outer.b3_even[2] == u_mutant.g_mutant.u_outer.b3_even[2])
      && (u_design.g_design.u_outer.b3_even[3] == u_mutant.g_mutant.u_outer.b3_even[3])
      && (u_design.g_design.u_outer.g_step[0].c1_a0 == u_mutant.g_mutant.u_outer.g_step[0].c1_a0)
      && (u_design.g_design.u_outer.g_step[0].c1_a1 == u_mutant.g_mutant.u_outer.g_step[0].c1_a1)
      && (u_design.g_design.u_outer.g_step[1].c1_a0 == u_mutant.g_mutant.u_outer.g_step[1].c1_a0)
      && (u_design.g_design.u_outer.g_step[1].c1_a1 == u_mutant.g_mutant.u_outer.g_step[1].c1_a1);
  assign beta_due = 1'b1;
  assign beta_agree = !beta_due || ((u_design.g_design.u_outer.b2_valid == u_mutant.g_mutant.u_outer.b2_valid)
      && (u_design.g_design.u_outer.beta[0] == u_mutant.g_mutant.u_outer.beta[0])
      && (u_design.g_design.u_outer.beta[1] == u_mutant.g_mutant.u_outer.beta[1])
      && (u_design.g_design.u_outer.beta[2] == u_mutant.g_mutant.u_outer.beta[2])
      && (u_design.g_design.u_outer.beta[3] == u_mutant.g_mutant.u_outer.beta[3]));
  assign pipe_due = 1'b1;
  assign pipe_agree = !pipe_due || ((u_design.g_design.u_outer.b3_beta[0] == u_mutant.g_mutant.u_outer.b3_beta[0])
      && (u_design.g_design.u_outer.b3_beta[1] == u_mutant.g_mutant.u_outer.b3_beta[1])
      && (u_design.g_design.u_outer.b3_beta[2] == u_mutant.g_mutant.u_outer.b3_beta[2])
      && (u_design.g_design.u_outer.b3_beta[3] == u_mutant.g_mutant.u_outer.b3_beta[3])
      && (u_design.g_design.u_outer.g_step[0].c1_label00 == u_mutant.g_mutant.u_outer.g_step[0].c1_label00)
      && (u_design.g_design.u_outer.g_step[0].c1_label01 == u_mutant.g_mutant.u_outer.g_step[0].c1_label01)
      && (u_design.g_design.u_outer.g_step[0].c1_label10 == u_mutant.g_mutant.u_outer.g_step[0].c1_label10)
      && (u_design.g_design.u_outer.g_step[0].c1_label11 == u_mutant.g_mutant.u_outer.g_step[0].c1_label11)
      && (u_design.g_design.u_outer.g_step[0].c2_extrinsic0 == u_mutant.g_mutant.u_outer.g_step[0].c2_extrinsic0)
      && (u_design.g_design.u_outer.g_step[0].c2_extrinsic1 == u_mutant.g_mutant.u_outer.g_step[0].c2_extrinsic1)
      && (u_design.g_design.u_outer.g_step[0].c3_extrinsic0 == u_mutant.g_mutant.u_outer.g_step[0].c3_extrinsic0)
      && (u_design.g_design.u_outer.g_step[0].c3_extrinsic1 == u_mutant.g_mutant.u_outer.g_step[0].c3_extrinsic1)
      && (u_design.g_design.u_outer.g_step[1].c1_label00 == u_mutant.g_mutant.u_outer.g_step[1].c1_label00)
      && (u_design.g_design.u_outer.g_step[1].c1_label01 == u_mutant.g_mutant.u_outer.g_step[1].c1_label01)
      && (u_design.g_design.u_outer.g_step[1].c1_label10 == u_mutant.g_mutant.u_outer.g_step[1].c1_label10)
      && (u_design.g_design.u_outer.g_step[1].c1_label11 == u_mutant.g_mutant.u_outer.g_step[1].c1_label11)
      && (u_design.g_design.u_outer.g_step[1].c2_extrinsic0 == u_mutant.g_mutant.u_outer.g_step[1].c2_extrinsic0)
      && (u_design.g_design.u_outer.g_step[1].c2_extrinsic1 == u_mutant.g_mutant.u_outer.g_step[1].c2_extrinsic1)
      && (u_design.g_design.u_outer.g_step[1].c3_extrinsic0 == u_mutant.g_mutant.u_outer.g_step[1].c3_extrinsic0)
      && (u_design.g_design.u_outer.g_step[1].c3_extrinsic1 == u_mutant.g_mutant.u_outer.g_step[1].c3_extrinsic1)
      && (u_design.g_design.u_outer.step_extrinsic0[1] == u_mutant.g_mutant.u_outer.step_extrinsic0[1])
      && (u_design.g_design.u_outer.step_extrinsic1[1] == u_mutant.g_mutant.u_outer.step_extrinsic1[1])
      && (u_design.g_design.u_outer.d1_zero_zero == u_mutant.g_mutant.u_outer.d1_zero_zero)
      && (u_design.g_design.u_outer.d1_zero_one == u_mutant.g_mutant.u_outer.d1_zero_one)
      && (u_design.g_design.u_outer.d1_one_zero == u_mutant.g_mutant.u_outer.d1_one_zero)
      && (u_design.g_design.u_outer.d1_one_one == u_mutant.g_mutant.u_outer.d1_one_one)
      && (u_design.g_design.u_outer.d2_even == u_mutant.g_mutant.u_outer.d2_even)
      && (u_design.g_design.u_outer.d2_odd == u_mutant.g_mutant.u_outer.d2_odd)
      && (u_design.g_design.u_outer.d3_even == u_mutant.g_mutant.u_outer.d3_even)
      && (u_design.g_design.u_outer.d3_odd == u_mutant.g_mutant.u_outer.d3_odd)
      && (u_design.g_design.u_outer.step_decision[0] == u_mutant.g_mutant.u_outer.step_decision[0])
      && (u_design.g_design.u_outer.step_decision[1] == u_mutant.g_mutant.u_outer.step_decision[1]));
  assign start_equal = env_agree && always_agree && !bit5_differs && ((u_design.g_design.u_outer.b2_valid == u_mutant.g_mutant.u_outer.b2_valid)
      && (u_design.g_design.u_outer.beta[0] == u_mutant.g_mutant.u_outer.beta[0])
      && (u_design.g_design.u_outer.beta[1] == u_mutant.g_mutant.u_outer.beta[1])
      && (u_design.g_design.u_outer.beta[2] == u_mutant.g_mutant.u_outer.beta[2])
      && (u_design.g_design.u_outer.beta[3] == u_mutant.g_mutant.u_outer.beta[3]))
      && ((u_design.g_design.u_outer.b3_beta[0] == u_mutant.g_mutant.u_outer.b3_beta[0])
      && (u_design.g_design.u_outer.b3_beta[1] == u_mutant.g_mutant.u_outer.b3_beta[1])
      && (u_design.g_design.u_outer.b3_beta[2] == u_mutant.g_mutant.u_outer.b3_beta[2])
      && (u_design.g_design.u_outer.b3_beta[3] == u_mutant.g_mutant.u_outer.b3_beta[3])
      && (u_design.g_design.u_outer.g_step[0].c1_label00 == u_mutant.g_mutant.u_outer.g_step[0].c1_label00)
      && (u_design.g_design.u_outer.g_step[0].c1_label01 == u_mutant.g_mutant.u_outer.g_step[0].c1_label01)
      && (u_design.g_design.u_outer.g_step[0].c1_label10 == u_mutant.g_mutant.u_outer.g_step[0].c1_label10)
      && (u_design.g_design.u_outer.g_step[0].c1_label11 == u_mutant.g_mutant.u_outer.g_step[0].c1_label11)
      && (u_design.g_design.u_outer.g_step[0].c2_extrinsic0 == u_mutant.g_mutant.u_outer.g_step[0].c2_extrinsic0)
      && (u_design.g_design.u_outer.g_step[0].c2_extrinsic1 == u_mutant.g_mutant.u_outer.g_step[0].c2_extrinsic1)
      && (u_design.g_design.u_outer.g_step[0].c3_extrinsic0 == u_mutant.g_mutant.u_outer.g_step[0].c3_extrinsic0)
      && (u_design.g_design.u_outer.g_step[0].c3_extrinsic1 == u_mutant.g_mutant.u_outer.g_step[0].c3_extrinsic1)
      && (u_design.g_design.u_outer.g_step[1].c1_label00 == u_mutant.g_mutant.u_outer.g_step[1].c1_label00)
      && (u_design.g_design.u_outer.g_step[1].c1_label01 == u_mutant.g_mutant.u_outer.g_step[1].c1_label01)
      && (u_design.g_design.u_outer.g_step[1].c1_label10 == u_mutant.g_mutant.u_outer.g_step[1].c1_label10)
      && (u_design.g_design.u_outer.g_step[1].c1_label11 == u_mutant.g_mutant.u_outer.g_step[1].c1_label11)
      && (u_design.g_design.u_outer.g_step[1].c2_extrinsic0 == u_mutant.g_mutant.u_outer.g_step[1].c2_extrinsic0)
      && (u_design.g_design.u_outer.g_step[1].c2_extrinsic1 == u_mutant.g_mutant.u_outer.g_step[1].c2_extrinsic1)
      && (u_design.g_design.u_outer.g_step[1].c3_extrinsic0 == u_mutant.g_mutant.u_outer.g_step[1].c3_extrinsic0)
      && (u_design.g_design.u_outer.g_step[1].c3_extrinsic1 == u_mutant.g_mutant.u_outer.g_step[1].c3_extrinsic1)
      && (u_design.g_design.u_outer.step_extrinsic0[1] == u_mutant.g_mutant.u_outer.step_extrinsic0[1])
      && (u_design.g_design.u_outer.step_extrinsic1[1] == u_mutant.g_mutant.u_outer.step_extrinsic1[1])
      && (u_design.g_design.u_outer.d1_zero_zero == u_mutant.g_mutant.u_outer.d1_zero_zero)
      && (u_design.g_design.u_outer.d1_zero_one == u_mutant.g_mutant.u_outer.d1_zero_one)
      && (u_design.g_design.u_outer.d1_one_zero == u_mutant.g_mutant.u_outer.d1_one_zero)
      && (u_design.g_design.u_outer.d1_one_one == u_mutant.g_mutant.u_outer.d1_one_one)
      && (u_design.g_design.u_outer.d2_even == u_mutant.g_mutant.u_outer.d2_even)
      && (u_design.g_design.u_outer.d2_odd == u_mutant.g_mutant.u_outer.d2_odd)
      && (u_design.g_design.u_outer.d3_even == u_mutant.g_mutant.u_outer.d3_even)
      && (u_design.g_design.u_outer.d3_odd == u_mutant.g_mutant.u_outer.d3_odd)
      && (u_design.g_design.u_outer.step_decision[0] == u_mutant.g_mutant.u_outer.step_decision[0])
      && (u_design.g_design.u_outer.step_decision[1] == u_mutant.g_mutant.u_outer.step_decision[1]));
  logic parity_agrees;
  logic bottom_agrees;

  assign bit5_differs = u_design.g_design.u_outer.partial_held[5] != u_mutant.g_mutant.u_outer.partial_held[5];
  assign parity_agrees = !(u_design.bottom_seen && u_design.since_bottom >= 5'd1 && u_design.since_bottom <= 5'd30)
      || (bit5_differs == u_design.since_bottom[0]);
  assign bottom_agrees = !u_design.powered || (u_design.g_design.u_outer.bottom_due == u_design.bottom_due);
  assign holds = parity_agrees && bottom_agrees && outputs_agree && env_agree && always_agree && beta_agree && pipe_agree;

endmodule
