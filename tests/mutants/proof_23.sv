module proof_23 (
  input         clk,
  input         start,
  input         start_outer,
  input         start_last,
  input         fwd_valid,
  input         fwd_load,
  input  [2:0]  fwd_offset,
  input  [3:0]  fwd_sent,
  input  [29:0] fwd_word,
  input         bwd_valid,
  input         bwd_last,
  input  [40:0] buffer_read_data,
  input         emit_valid,
  input         emit_last,
  input         emit_top,
  input         emit_cross,
  input  [2:0]  emit_offset,
  input  [3:0]  emit_sent
);

  wire holds;
  wire start_equal;

  outer_engine_lemmas_23 u_lemmas (
    .clk (clk), .start (start), .start_outer (start_outer), .start_last (start_last),
    .fwd_valid (fwd_valid), .fwd_load (fwd_load), .fwd_offset (fwd_offset), .fwd_sent (fwd_sent),
    .fwd_word (fwd_word), .bwd_valid (bwd_valid), .bwd_last (bwd_last), .buffer_read_data (buffer_read_data),
    .emit_valid (emit_valid), .emit_last (emit_last), .emit_top (emit_top), .emit_cross (emit_cross),
    .emit_offset (emit_offset), .emit_sent (emit_sent), .holds (holds), .outputs_agree (), .start_equal (start_equal)
  );

  // Both engines power up in the same state, which is otherwise free.
  always @* if ($initstate) assume (start_equal);

  always @* assert (holds);

endmodule
