// Unit bench of the descriptor correlator against the plan's formula.
module fec_descriptor_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [47:0] beat_data = '0;
  logic        beat_valid = 1'b0;
  logic        beat_last = 1'b0;
  logic [3:0]  iter_limit = 4'd8;
  logic        override_enable = 1'b0;
  logic [4:0]  override_format = '0;
  logic [11:0] desc_threshold = 12'd384;
  logic        done;
  logic [4:0]  format;
  logic [3:0]  iterations;
  logic        decoded;
  logic        corrupt;

  int errors = 0;
  int trials = 0;
  int latency_max = 0;

  always #5 clk = !clk;

  fec_descriptor dut (.*);

  // REFERENCE
  function automatic int codeword_sign(int f, int i);
    return ($countones(f & i) % 2) ? -1 : 1;
  endfunction

  function automatic int score(int f, int values[64]);
    int sum = 0;
    for (int i = 0; i < 64; i++) begin
      sum += codeword_sign(f, i) * values[i];
    end
    return sum;
  endfunction

  // Eight beats, with gaps
  task automatic send_beats(int values[64]);
    for (int b = 0; b < 8; b++) begin
      @(negedge clk);
      for (int j = 0; j < 8; j++) begin
        beat_data[6*j +: 6] = 6'(values[8*b + j]);
      end
      beat_valid = 1'b1;
      beat_last = b == 7;
      @(negedge clk);
      beat_valid = 1'b0;
      beat_last = 1'b0;
      repeat ($urandom_range(0, 2)) @(negedge clk);
    end
  endtask

  function automatic int best_of(int values[64]);
    int best = -100000;
    for (int f = 1; f <= 27; f++) begin
      if (score(f, values) > best) best = score(f, values);
    end
    return best;
  endfunction

  // The threshold may change to later_threshold change_cycles after the
  // eighth beat, well before the decision, which takes the new value.
  task automatic expect_decision(int values[64], string name, int later_threshold = -1, int change_cycles = 0);
    int best = -100000;
    int best_format = 0;
    int expected_format;
    bit expected_corrupt;
    int threshold;
    int cycles = 0;
    for (int f = 1; f <= 27; f++) begin
      if (score(f, values) > best) begin
        best = score(f, values);
        best_format = f;
      end
    end
    threshold = later_threshold >= 0 ? later_threshold : int'(desc_threshold);
    expected_corrupt = !override_enable && (best < threshold);
    expected_format = override_enable ? int'(override_format) : (expected_corrupt ? 0 : best_format);

    send_beats(values);
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (later_threshold >= 0 && cycles == change_cycles) desc_threshold = 12'(later_threshold);
      if (cycles > 1000) begin
        $error("%s: no decision", name);
        errors++;
        return;
      end
    end
    if (cycles > latency_max) begin
      latency_max = cycles;
    end
    trials++;
    if (format !== 5'(expected_format) || corrupt !== expected_corrupt
        || iterations !== iter_limit || decoded !== (expected_format >= 1 && expected_format <= 12)) begin
      $error("%s: format %0d corrupt %0b decoded %0b iterations %0d, expected %0d %0b (S[%0d] = %0d, threshold %0d)",
             name, format, corrupt, decoded, iterations, expected_format, expected_corrupt, best_format, best, threshold);
      errors++;
    end
    @(negedge clk);
    if (done) begin
      $error("%s: done is not a pulse", name);
      errors++;
    end
  endtask

  // STIMULUS
  int values[64];
  int seed;
  int threshold_trials = 0;
  int best;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Clean codewords of every format at several levels
    for (int f = 1; f <= 27; f++) begin
      for (int level = 5; level <= 31; level += 13) begin
        for (int i = 0; i < 64; i++) begin
          values[i] = codeword_sign(f, i) * level;
        end
        iter_limit = 4'($urandom_range(1, 8));
        expect_decision(values, $sformatf("clean format %0d level %0d", f, level));
      end
    end

    // Noisy codewords and pure noise
    for (int t = 0; t < 200; t++) begin
      automatic int f = $urandom_range(1, 27);
      automatic int level = $urandom_range(0, 20);
      for (int i = 0; i < 64; i++) begin
        automatic int v = codeword_sign(f, i) * level + $signed($urandom_range(0, 40)) - 20;
        values[i] = v > 31 ? 31 : (v < -32 ? -32 : v);
      end
      expect_decision(values, $sformatf("noisy format %0d level %0d", f, level));
    end

    // Extremes: all -32, all 31, all zero
    for (int i = 0; i < 64; i++) values[i] = -32;
    expect_decision(values, "all -32");
    for (int i = 0; i < 64; i++) values[i] = 31;
    expect_decision(values, "all 31");
    for (int i = 0; i < 64; i++) values[i] = 0;
    expect_decision(values, "all zero");

    // Threshold: 384 passes, 383 is corrupt
    for (int i = 0; i < 64; i++) values[i] = codeword_sign(3, i) * 6;
    expect_decision(values, "exactly 384");
    values[0] = 5;
    expect_decision(values, "383");

    // PROGRAMMABLE THRESHOLD
    // A score at the threshold is accepted, one below it is corrupt
    for (int t = 0; t < 100; t++) begin
      automatic int f = $urandom_range(1, 27);
      automatic int level = $urandom_range(0, 31);
      for (int i = 0; i < 64; i++) begin
        automatic int v = codeword_sign(f, i) * level + $signed($urandom_range(0, 16)) - 8;
        values[i] = v > 31 ? 31 : (v < -32 ? -32 : v);
      end
      best = best_of(values);
      if (best < 0) continue;
      desc_threshold = 12'(best);
      expect_decision(values, $sformatf("score %0d at the threshold", best));
      desc_threshold = 12'(best + 1);
      expect_decision(values, $sformatf("score %0d one below the threshold", best));
      threshold_trials += 2;
    end

    // Threshold 0: a score of 0 is accepted, -1 and -64 are corrupt
    desc_threshold = 12'd0;
    for (int i = 0; i < 64; i++) values[i] = 0;
    expect_decision(values, "score 0 at threshold 0");
    values[0] = -1;
    expect_decision(values, "score -1 at threshold 0");
    for (int i = 0; i < 64; i++) begin
      values[i] = 0;
      for (int f = 1; f <= 27; f++) values[i] -= codeword_sign(f, i);
    end
    expect_decision(values, "score -64 at threshold 0");
    threshold_trials += 3;

    // The strongest descriptor (2,016) at 2,016, 2,017, 2,048 and 4,095
    for (int i = 0; i < 64; i++) values[i] = codeword_sign(13, i) > 0 ? 31 : -32;
    if (best_of(values) != 2016) begin
      $error("strongest descriptor scores %0d", best_of(values));
      errors++;
    end
    desc_threshold = 12'd2016;
    expect_decision(values, "strongest at 2016");
    desc_threshold = 12'd2017;
    expect_decision(values, "strongest at 2017");
    desc_threshold = 12'd2048;
    expect_decision(values, "strongest at 2048");
    desc_threshold = 12'd4095;
    expect_decision(values, "strongest at 4095");
    for (int i = 0; i < 64; i++) values[i] = codeword_sign(5, i) * 31;
    expect_decision(values, "format 5 at level 31 at 4095");
    threshold_trials += 5;

    // The override still wins at any threshold
    override_enable = 1'b1;
    for (int t = 0; t < 30; t++) begin
      override_format = 5'($urandom_range(0, 31));
      desc_threshold = t % 3 == 0 ? 12'd0 : (t % 3 == 1 ? 12'd2048 : 12'd4095);
      if (t % 2 == 0) begin
        for (int i = 0; i < 64; i++) values[i] = 0;
      end else begin
        for (int i = 0; i < 64; i++) values[i] = codeword_sign(7, i) * 20;
      end
      expect_decision(values, $sformatf("override %0d at threshold %0d", override_format, desc_threshold));
      threshold_trials++;
    end
    override_enable = 1'b0;

    // The decision takes the threshold it sees, after a change during the
    // correlation in either direction
    for (int i = 0; i < 64; i++) values[i] = codeword_sign(11, i) * 9;
    desc_threshold = 12'd4095;
    expect_decision(values, "threshold lowered to 576 during the correlation", 576, 20);
    desc_threshold = 12'd576;
    expect_decision(values, "threshold raised to 577 during the correlation", 577, 20);
    threshold_trials += 2;
    desc_threshold = 12'd384;

    // Ties keep the lower format
    for (int t = 0; t < 20; t++) begin
      automatic int f = $urandom_range(1, 26);
      automatic int g = $urandom_range(f + 1, 27);
      for (int i = 0; i < 64; i++) values[i] = 8 * (codeword_sign(f, i) + codeword_sign(g, i));
      expect_decision(values, $sformatf("tie %0d and %0d", f, g));
    end

    // Override, with corrupt and clean descriptors, and formats out of range
    override_enable = 1'b1;
    for (int t = 0; t < 40; t++) begin
      override_format = 5'($urandom_range(0, 31));
      if (t % 2 == 0) begin
        for (int i = 0; i < 64; i++) values[i] = 0;
      end else begin
        for (int i = 0; i < 64; i++) values[i] = codeword_sign(7, i) * 20;
      end
      expect_decision(values, $sformatf("override %0d", override_format));
    end
    override_enable = 1'b0;

    // Reset in the middle of a correlation, then a clean decision
    for (int i = 0; i < 64; i++) values[i] = codeword_sign(9, i) * 12;
    send_beats(values);
    repeat (60) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (400) begin
      @(negedge clk);
      if (done !== 1'b0) begin
        $error("decision after reset");
        errors++;
      end
    end
    for (int i = 0; i < 64; i++) values[i] = codeword_sign(9, i) * 12;
    expect_decision(values, "after reset");

    $display("FIGURE descriptor_trials %0d", trials);
    $display("FIGURE descriptor_latency_cycles %0d", latency_max);
    $display("FIGURE descriptor_threshold_trials %0d", threshold_trials);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $finish;
  end

endmodule
