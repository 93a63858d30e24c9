// Serial soft correlator that picks a frame's format from its descriptor.
module fec_descriptor
  import fec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] beat_data,
  input  logic        beat_valid,       // shift one descriptor beat in
  input  logic        beat_last,        // with beat_valid: the eighth beat
  input  logic [3:0]  iter_limit,
  input  logic        override_enable,
  input  logic [4:0]  override_format,
  input  logic [11:0] desc_threshold,   // unsigned acceptance bound
  output logic        done,
  output logic [4:0]  format,
  output logic [3:0]  iterations,
  output logic        decoded,
  output logic        corrupt
);

  localparam logic [4:0] LAST_FORMAT = 5'd27;

  // VALUE STORE
  // The eight beats rotate once per format, so the correlator always reads
  // the beat in place 0 and needs no read multiplexer.
  logic [47:0] store [8];
  logic        running;
  logic [4:0]  trial_format;
  logic [2:0]  position;

  always_ff @(posedge clk) begin
    if (beat_valid || running) begin
      for (int i = 0; i < 7; i++) begin
        store[i] <= store[i + 1];
      end
      store[7] <= beat_valid ? beat_data : store[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      trial_format <= 5'd1;
      position <= '0;
    end else if (beat_valid && beat_last) begin
      running <= 1'b1;
      trial_format <= 5'd1;
      position <= '0;
    end else if (running) begin
      position <= position + 3'd1;
      if (position == 3'd7) begin
        trial_format <= trial_format + 5'd1;
        running <= trial_format != LAST_FORMAT;
      end
    end
  end

  // STAGE 0: SIGNS
  // Value i = 8*position + j has sign parity(format & i), which splits into
  // a part of the beat number and a part of j. A negated value is taken as
  // its complement here and the missing ones are added in stage 3.
  logic [7:0]  sign;
  logic [5:0]  term [8];
  logic [1:0]  negated;           // negated terms over 4
  logic        valid0;
  logic        first0;
  logic        last0;
  logic        final0;
  logic [4:0]  format0;

  logic        beat_sign;

  assign beat_sign = ^(trial_format[4:3] & position[1:0]);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      sign[j] = beat_sign ^ (^(trial_format[2:0] & 3'(j)));
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      term[j] <= store[0][6*j +: 6] ^ {6{sign[j]}};
    end
    // Half of the eight terms are negated unless format bits 2:0 are zero.
    if (trial_format[2:0] != 3'd0) begin
      negated <= 2'd1;
    end else begin
      negated <= {beat_sign, 1'b0};
    end
    format0 <= trial_format;
    first0 <= position == 3'd0;
    last0 <= position == 3'd7;
    final0 <= (position == 3'd7) && (trial_format == LAST_FORMAT);
  end

  // STAGES 1 TO 3: BEAT SUM
  logic signed [6:0] pair [4];
  logic signed [7:0] quad [2];
  logic signed [9:0] beat_sum;
  logic [1:0]        negated1;
  logic [1:0]        negated2;
  logic              valid1;
  logic              valid2;
  logic              valid3;
  logic [2:0]        marks1;
  logic [2:0]        marks2;
  logic [2:0]        marks3;
  logic [4:0]        format1;
  logic [4:0]        format2;
  logic [4:0]        format3;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      pair[i] <= 7'($signed(term[2*i])) + 7'($signed(term[2*i + 1]));
    end
    negated1 <= negated;
    marks1 <= {final0, last0, first0};
    format1 <= format0;

    for (int i = 0; i < 2; i++) begin
      quad[i] <= 8'(pair[2*i]) + 8'(pair[2*i + 1]);
    end
    negated2 <= negated1;
    marks2 <= marks1;
    format2 <= format1;

    beat_sum <= 10'(quad[0]) + 10'(quad[1]) + 10'($signed({1'b0, negated2, 2'b00}));
    marks3 <= marks2;
    format3 <= format2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid0 <= running;
      valid1 <= valid0;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  // STAGE 4: CORRELATION
  logic signed [12:0] total;
  logic signed [12:0] partial_sum;
  logic signed [12:0] score;
  logic [4:0]         score_format;
  logic               score_valid;
  logic               score_final;

  assign total = (marks3[0] ? 13'sd0 : partial_sum) + 13'(beat_sum);

  always_ff @(posedge clk) begin
    if (valid3) begin
      partial_sum <= total;
    end
    if (valid3 && marks3[1]) begin
      score <= total;
      score_format <= format3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
      score_final <= 1'b0;
    end else begin
      score_valid <= valid3 && marks3[1];
      score_final <= valid3 && marks3[2];
    end
  end

  // STAGE 5: LARGEST SCORE
  // Formats arrive in increasing order and only a strictly larger score
  // replaces the best, so a tie keeps the lowest format.
  logic signed [12:0] best_score;
  logic [4:0]         best_format;
  logic               decide;

  always_ff @(posedge clk) begin
    if (beat_valid && beat_last) begin
      best_score <= 13'sh1000;
      best_format <= '0;
    end else if (score_valid && (score > best_score)) begin
      best_score <= score;
      best_format <= score_format;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide <= 1'b0;
    end else begin
      decide <= score_final;
    end
  end

  // STAGE 6: DECISION
  // The override replaces the correlation's result, a corrupt one included.
  logic [4:0] chosen_format;
  logic       below_threshold;

  assign below_threshold = best_score < $signed({1'b0, desc_threshold});

  always_comb begin
    chosen_format = best_format;
    if (override_enable) begin
      chosen_format = override_format;
    end else if (below_threshold) begin
      chosen_format = 5'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      format <= '0;
      iterations <= '0;
      decoded <= 1'b0;
      corrupt <= 1'b0;
    end else begin
      done <= decide;
      if (decide) begin
        format <= chosen_format;
        iterations <= iter_limit;
        decoded <= format_info(chosen_format).decoded;
        corrupt <= below_threshold && !override_enable;
      end
    end
  end

  // Shifting a beat in while the store rotates would mix two descriptors.
  assert property (@(posedge clk) disable iff (!rst_n) !(beat_valid && running));

endmodule
