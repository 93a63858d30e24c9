// Unit bench of the loader and descriptor behind their clock gate.
module fec_loader_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        rst_pin_n = 1'b1;
  logic        rst_n;
  logic        gated_clk;
  logic        clock_enable;
  logic        dmd_valid = 1'b0;
  logic        dmd_ready;
  logic        dmd_sof = 1'b0;
  logic [47:0] dmd_data = '0;
  logic [47:0] desc_beat;
  logic        desc_beat_valid;
  logic        desc_beat_last;
  logic        desc_done;
  logic [4:0]  desc_format;
  logic [3:0]  desc_iterations;
  logic        desc_decoded;
  logic        desc_corrupt;
  logic        load_write;
  logic [11:0] load_word;
  logic [31:0] load_data;
  logic        frame_valid;
  logic [4:0]  frame_format;
  logic [3:0]  frame_iterations;
  logic        frame_taken = 1'b0;
  logic        chan_free = 1'b1;
  logic        frame_dropped;
  logic        desc_error;
  logic        partial_frame;
  logic [4:0]  last_format;
  logic [3:0]  last_iterations;
  logic [3:0]  iter_limit = 4'd8;
  logic        override_enable = 1'b0;
  logic [4:0]  override_format = '0;
  logic [11:0] desc_threshold = 12'd384;

  always #5 clk = !clk;

  fec_reset_sync u_reset (.clk(clk), .rst_n(rst_pin_n), .test_mode(1'b0), .sync_rst_n(rst_n));

  fec_clock_gate u_gate (.clk(clk), .enable(clock_enable), .test_enable(1'b0), .gated_clk(gated_clk));

  fec_loader dut (.*);

  fec_descriptor u_descriptor (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .beat_data       (desc_beat),
    .beat_valid      (desc_beat_valid),
    .beat_last       (desc_beat_last),
    .iter_limit      (iter_limit),
    .override_enable (override_enable),
    .override_format (override_format),
    .desc_threshold  (desc_threshold),
    .done            (desc_done),
    .format          (desc_format),
    .iterations      (desc_iterations),
    .decoded         (desc_decoded),
    .corrupt         (desc_corrupt)
  );

  int errors = 0;

  task automatic fail(string text);
    $error("%s", text);
    errors++;
  endtask

  // REFERENCE
  function automatic int codeword_sign(int f, int i);
    return ($countones(f & i) % 2) ? -1 : 1;
  endfunction

  function automatic int saturate(int v);
    return v > 7 ? 7 : (v < -7 ? -7 : v);
  endfunction

  // FAKE CORE
  logic [31:0] channel [3072];
  int          taken_frames = 0;
  int          expected_words;
  logic [31:0] expected_channel [3072];
  int          expected_format;
  int          expected_iterations;
  bit          expect_handoff = 0;

  always @(posedge clk) begin
    if (load_write) begin
      if (!chan_free) fail("channel write while chan_free is low");
      if (load_word >= 12'd3072) fail("word index out of range");
      channel[load_word] <= load_data;
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (frame_valid) begin
        #1;
        chan_free = 1'b0;
        if (!expect_handoff) fail("unexpected frame handed to the core");
        if (frame_format != 5'(expected_format) || frame_iterations != 4'(expected_iterations))
          fail($sformatf("frame format %0d iterations %0d, expected %0d %0d",
                         frame_format, frame_iterations, expected_format, expected_iterations));
        for (int w = 0; w < expected_words; w++) begin
          if (channel[w] !== expected_channel[w]) begin
            fail($sformatf("channel word %0d is %08x, expected %08x", w, channel[w], expected_channel[w]));
            break;
          end
        end
        expect_handoff = 0;
        repeat ($urandom_range(0, 5)) @(posedge clk);
        #1 frame_taken = 1'b1;
        @(posedge clk);
        #1 frame_taken = 1'b0;
        if (frame_valid) fail("frame_valid after frame_taken");
        taken_frames++;
        repeat ($urandom_range(1, 300)) @(posedge clk);
        #1 chan_free = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (desc_done && $test$plusargs("trace"))
      $display("%t decision format %0d decoded %0b corrupt %0b, loader state %0d", $time, desc_format, desc_decoded, desc_corrupt, dut.state);
  end

  // READY RULES
  int cycles_since_release = 0;
  bit after_last_beat = 0;

  always @(posedge clk) begin
    if (!rst_pin_n) begin
      cycles_since_release <= 0;
      if (dmd_ready) fail("dmd_ready in reset");
    end else begin
      cycles_since_release <= cycles_since_release + 1;
      if (dmd_ready && cycles_since_release < 2) fail("dmd_ready within two cycles of the reset release");
    end
  end

  // EVENTS
  int partial_count = 0;
  int dropped_count = 0;
  int error_count = 0;
  int gated_cycles = 0;
  int all_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      partial_count <= partial_count + int'(partial_frame);
      dropped_count <= dropped_count + int'(frame_dropped);
      error_count <= error_count + int'(desc_error);
      all_cycles <= all_cycles + 1;
      gated_cycles <= gated_cycles + int'(!clock_enable);
    end
  end

  // FRAME SOURCE
  int expected_partial = 0;
  int expected_dropped = 0;
  int expected_errors = 0;
  int expected_last_format = 0;
  int gap_percent = 0;

  task automatic send_beat(logic sof, logic [47:0] data);
    @(negedge clk);
    while ($urandom_range(0, 99) < gap_percent) begin
      dmd_valid = 1'b0;
      @(negedge clk);
    end
    dmd_valid = 1'b1;
    dmd_sof = sof;
    dmd_data = data;
    @(posedge clk);
    while (!dmd_ready) @(posedge clk);
    #1;
    dmd_valid = 1'b0;
    dmd_sof = 1'b0;
    dmd_data = 48'hx;
  endtask

  // One frame: descriptor of format descriptor_format (0: all zero), data of
  // the length that the decision gives, cut after cut_beats beats if that
  // is not negative, then extra beats without a frame start.
  task automatic send_frame(int descriptor_format, int level, int cut_beats, int extra_beats);
    int values[64];
    int best = -100000;
    int best_format = 0;
    int decided;
    bit corrupt;
    int data_beats = 0;
    int beats;
    logic [47:0] beat;

    while (expect_handoff) @(negedge clk);
    if ($test$plusargs("trace")) $display("%t frame of format %0d cut %0d", $time, descriptor_format, cut_beats);
    for (int i = 0; i < 64; i++) begin
      int v = descriptor_format == 0 ? 0 : codeword_sign(descriptor_format, i) * level;
      v += $urandom_range(0, 6) - 3;
      values[i] = v > 31 ? 31 : (v < -32 ? -32 : v);
    end
    for (int f = 1; f <= 27; f++) begin
      int s = 0;
      for (int i = 0; i < 64; i++) s += codeword_sign(f, i) * values[i];
      if (s > best) begin
        best = s;
        best_format = f;
      end
    end
    corrupt = !override_enable && best < int'(desc_threshold);
    decided = override_enable ? int'(override_format) : (corrupt ? 0 : best_format);
    if (decided >= 1 && decided <= 6) data_beats = 2025;
    if (decided >= 7 && decided <= 12) data_beats = 3038;
    beats = 8 + data_beats;
    if (cut_beats >= 0 && cut_beats < beats && (cut_beats < 8 || data_beats > 0)) begin
      beats = cut_beats;
      expected_partial++;
      if (cut_beats >= 8) expected_last_format = decided;
    end else begin
      if (cut_beats >= 0 && data_beats == 0) beats = cut_beats;
      if (corrupt) expected_errors++;
      else if (data_beats == 0) expected_dropped++;
      expected_last_format = decided;
      if (data_beats > 0) begin
        expected_words = data_beats;
        expected_format = decided;
        expected_iterations = iter_limit;
        expect_handoff = 1;
      end
    end

    for (int b = 0; b < beats; b++) begin
      if (b < 8) begin
        for (int j = 0; j < 8; j++) beat[6*j +: 6] = 6'(values[8*b + j]);
      end else begin
        for (int j = 0; j < 8; j++) begin
          int v = $urandom_range(0, 63) - 32;
          beat[6*j +: 6] = 6'(v);
          if (expect_handoff) expected_channel[b - 8][4*j +: 4] = 4'(saturate(v));
        end
      end
      send_beat(b == 0, beat);
    end
    for (int b = 0; b < extra_beats; b++) begin
      send_beat(1'b0, 48'($urandom()) << 16 | 48'($urandom()));
    end
  endtask

  task automatic check_counts();
    if (partial_count != expected_partial) fail($sformatf("%0d partial frames, expected %0d", partial_count, expected_partial));
    if (dropped_count != expected_dropped) fail($sformatf("%0d dropped frames, expected %0d", dropped_count, expected_dropped));
    if (error_count != expected_errors) fail($sformatf("%0d descriptor errors, expected %0d", error_count, expected_errors));
    if (last_format != 5'(expected_last_format)) fail($sformatf("last format %0d, expected %0d", last_format, expected_last_format));
  endtask

  // TESTS
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    #1 rst_pin_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_pin_n = 1'b1;

    // Beats before the first frame start are dropped
    for (int b = 0; b < 5; b++) send_beat(1'b0, 48'h0);

    // Every decoded format, with and without gaps
    for (int f = 1; f <= 12; f++) begin
      gap_percent = (f % 2) ? 0 : 30;
      iter_limit = 4'($urandom_range(1, 8));
      send_frame(f, 12, -1, f % 3);
    end
    gap_percent = 10;

    // Dropped formats, corrupt descriptors and their rest
    send_frame(14, 12, 100, 0);
    send_frame(25, 12, 500, 0);
    send_frame(0, 0, 300, 0);
    send_frame(1, 12, -1, 0);

    // Frame starts inside a descriptor, repeated, and inside the data
    send_frame(2, 12, 3, 0);
    send_frame(2, 12, 1, 0);
    send_frame(2, 12, 1, 0);
    send_frame(3, 12, 8 + 1500, 0);
    send_frame(4, 12, -1, 0);

    // Frame starts while the cut frame's decision is pending
    send_frame(3, 12, 8 + 5, 0);
    send_frame(20, 12, 8 + 5, 0);
    send_frame(0, 0, 8 + 40, 0);
    send_frame(8, 12, 8 + 150, 0);
    send_frame(5, 12, 8 + 0, 0);
    send_frame(2, 12, -1, 0);

    // Override: a corrupt descriptor decoded, and out-of-range formats dropped
    override_enable = 1'b1;
    override_format = 5'd1;
    send_frame(0, 0, -1, 0);
    override_format = 5'd0;
    send_frame(3, 12, 50, 0);
    override_format = 5'd30;
    send_frame(3, 12, 50, 0);
    override_format = 5'd15;
    send_frame(3, 12, 50, 0);
    // The override is sampled at the decision, which comes after the beats
    repeat (300) @(negedge clk);
    override_enable = 1'b0;

    // A strong descriptor rejected at 4,095, and noise accepted at 0. The
    // threshold is sampled at the decision, so each frame waits for it.
    desc_threshold = 12'd4095;
    send_frame(3, 12, 60, 0);
    repeat (300) @(negedge clk);
    desc_threshold = 12'd0;
    send_frame(0, 0, -1, 0);
    repeat (300) @(negedge clk);
    desc_threshold = 12'd384;

    // Counts so far
    while (expect_handoff) @(negedge clk);
    repeat (400) @(negedge clk);
    check_counts();

    // Reset in the middle of a load, then a clean frame
    send_frame(5, 12, 700, 0);
    expected_partial--;
    @(negedge clk);
    rst_pin_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_pin_n = 1'b1;
    partial_count = 0;
    dropped_count = 0;
    error_count = 0;
    expected_partial = 0;
    expected_dropped = 0;
    expected_errors = 0;
    expect_handoff = 0;
    send_frame(1, 12, -1, 0);

    repeat (400) @(negedge clk);
    if (expect_handoff) fail("last frame not handed over");
    check_counts();
    $display("FIGURE loader_frames_taken %0d", taken_frames);
    $display("FIGURE loader_gated_percent %0d", 100 * gated_cycles / all_cycles);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog: loader state %0d, ready %0b, words %0d, deciding %0b, handoff expected %0b",
           dut.state, dmd_ready, dut.word_count, dut.deciding, expect_handoff);
    $finish;
  end

endmodule
