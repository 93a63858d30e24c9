diff -ruN a/tb/unit/fec_descriptor_tb.sv b/tb/unit/fec_descriptor_tb.sv
--- a/tb/unit/fec_descriptor_tb.sv
+++ b/tb/unit/fec_descriptor_tb.sv
@@ -11,6 +11,7 @@
   logic [3:0]  iter_limit = 4'd8;
   logic        override_enable = 1'b0;
   logic [4:0]  override_format = '0;
+  logic [11:0] desc_threshold = 12'd384;
   logic        done;
   logic [4:0]  format;
   logic [3:0]  iterations;
@@ -54,11 +55,22 @@
     end
   endtask
 
-  task automatic expect_decision(int values[64], string name);
+  function automatic int best_of(int values[64]);
+    int best = -100000;
+    for (int f = 1; f <= 27; f++) begin
+      if (score(f, values) > best) best = score(f, values);
+    end
+    return best;
+  endfunction
+
+  // The threshold may change to later_threshold change_cycles after the
+  // eighth beat, well before the decision, which takes the new value.
+  task automatic expect_decision(int values[64], string name, int later_threshold = -1, int change_cycles = 0);
     int best = -100000;
     int best_format = 0;
     int expected_format;
     bit expected_corrupt;
+    int threshold;
     int cycles = 0;
     for (int f = 1; f <= 27; f++) begin
       if (score(f, values) > best) begin
@@ -66,13 +78,15 @@
         best_format = f;
       end
     end
-    expected_corrupt = !override_enable && (best < 384);
+    threshold = later_threshold >= 0 ? later_threshold : int'(desc_threshold);
+    expected_corrupt = !override_enable && (best < threshold);
     expected_format = override_enable ? int'(override_format) : (expected_corrupt ? 0 : best_format);
 
     send_beats(values);
     while (!done) begin
       @(negedge clk);
       cycles++;
+      if (later_threshold >= 0 && cycles == change_cycles) desc_threshold = 12'(later_threshold);
       if (cycles > 1000) begin
         $error("%s: no decision", name);
         errors++;
@@ -85,8 +99,8 @@
     trials++;
     if (format !== 5'(expected_format) || corrupt !== expected_corrupt
         || iterations !== iter_limit || decoded !== (expected_format >= 1 && expected_format <= 12)) begin
-      $error("%s: format %0d corrupt %0b decoded %0b iterations %0d, expected %0d %0b (S[%0d] = %0d)",
-             name, format, corrupt, decoded, iterations, expected_format, expected_corrupt, best_format, best);
+      $error("%s: format %0d corrupt %0b decoded %0b iterations %0d, expected %0d %0b (S[%0d] = %0d, threshold %0d)",
+             name, format, corrupt, decoded, iterations, expected_format, expected_corrupt, best_format, best, threshold);
       errors++;
     end
     @(negedge clk);
@@ -99,6 +113,8 @@
   // STIMULUS
   int values[64];
   int seed;
+  int threshold_trials = 0;
+  int best;
 
   initial begin
     if (!$value$plusargs("seed=%d", seed)) begin
@@ -145,6 +161,80 @@
     values[0] = 5;
     expect_decision(values, "383");
 
+    // PROGRAMMABLE THRESHOLD
+    // A score at the threshold is accepted, one below it is corrupt
+    for (int t = 0; t < 100; t++) begin
+      automatic int f = $urandom_range(1, 27);
+      automatic int level = $urandom_range(0, 31);
+      for (int i = 0; i < 64; i++) begin
+        automatic int v = codeword_sign(f, i) * level + $signed($urandom_range(0, 16)) - 8;
+        values[i] = v > 31 ? 31 : (v < -32 ? -32 : v);
+      end
+      best = best_of(values);
+      if (best < 0) continue;
+      desc_threshold = 12'(best);
+      expect_decision(values, $sformatf("score %0d at the threshold", best));
+      desc_threshold = 12'(best + 1);
+      expect_decision(values, $sformatf("score %0d one below the threshold", best));
+      threshold_trials += 2;
+    end
+
+    // Threshold 0: a score of 0 is accepted, -1 and -64 are corrupt
+    desc_threshold = 12'd0;
+    for (int i = 0; i < 64; i++) values[i] = 0;
+    expect_decision(values, "score 0 at threshold 0");
+    values[0] = -1;
+    expect_decision(values, "score -1 at threshold 0");
+    for (int i = 0; i < 64; i++) begin
+      values[i] = 0;
+      for (int f = 1; f <= 27; f++) values[i] -= codeword_sign(f, i);
+    end
+    expect_decision(values, "score -64 at threshold 0");
+    threshold_trials += 3;
+
+    // The strongest descriptor (2,016) at 2,016, 2,017, 2,048 and 4,095
+    for (int i = 0; i < 64; i++) values[i] = codeword_sign(13, i) > 0 ? 31 : -32;
+    if (best_of(values) != 2016) begin
+      $error("strongest descriptor scores %0d", best_of(values));
+      errors++;
+    end
+    desc_threshold = 12'd2016;
+    expect_decision(values, "strongest at 2016");
+    desc_threshold = 12'd2017;
+    expect_decision(values, "strongest at 2017");
+    desc_threshold = 12'd2048;
+    expect_decision(values, "strongest at 2048");
+    desc_threshold = 12'd4095;
+    expect_decision(values, "strongest at 4095");
+    for (int i = 0; i < 64; i++) values[i] = codeword_sign(5, i) * 31;
+    expect_decision(values, "format 5 at level 31 at 4095");
+    threshold_trials += 5;
+
+    // The override still wins at any threshold
+    override_enable = 1'b1;
+    for (int t = 0; t < 30; t++) begin
+      override_format = 5'($urandom_range(0, 31));
+      desc_threshold = t % 3 == 0 ? 12'd0 : (t % 3 == 1 ? 12'd2048 : 12'd4095);
+      if (t % 2 == 0) begin
+        for (int i = 0; i < 64; i++) values[i] = 0;
+      end else begin
+        for (int i = 0; i < 64; i++) values[i] = codeword_sign(7, i) * 20;
+      end
+      expect_decision(values, $sformatf("override %0d at threshold %0d", override_format, desc_threshold));
+      threshold_trials++;
+    end
+    override_enable = 1'b0;
+
+    // The decision takes the threshold it sees, after a change during the
+    // correlation in either direction
+    for (int i = 0; i < 64; i++) values[i] = codeword_sign(11, i) * 9;
+    desc_threshold = 12'd4095;
+    expect_decision(values, "threshold lowered to 576 during the correlation", 576, 20);
+    desc_threshold = 12'd576;
+    expect_decision(values, "threshold raised to 577 during the correlation", 577, 20);
+    threshold_trials += 2;
+    desc_threshold = 12'd384;
+
     // Ties keep the lower format
     for (int t = 0; t < 20; t++) begin
       automatic int f = $urandom_range(1, 26);
@@ -185,6 +275,7 @@
 
     $display("FIGURE descriptor_trials %0d", trials);
     $display("FIGURE descriptor_latency_cycles %0d", latency_max);
+    $display("FIGURE descriptor_threshold_trials %0d", threshold_trials);
     if (errors == 0) begin
       $display("UNIT PASS");
     end else begin
diff -ruN a/tb/unit/fec_loader_tb.sv b/tb/unit/fec_loader_tb.sv
--- a/tb/unit/fec_loader_tb.sv
+++ b/tb/unit/fec_loader_tb.sv
@@ -36,6 +36,7 @@
   logic [3:0]  iter_limit = 4'd8;
   logic        override_enable = 1'b0;
   logic [4:0]  override_format = '0;
+  logic [11:0] desc_threshold = 12'd384;
 
   always #5 clk = !clk;
 
@@ -54,6 +55,7 @@
     .iter_limit      (iter_limit),
     .override_enable (override_enable),
     .override_format (override_format),
+    .desc_threshold  (desc_threshold),
     .done            (desc_done),
     .format          (desc_format),
     .iterations      (desc_iterations),
@@ -211,7 +213,7 @@
         best_format = f;
       end
     end
-    corrupt = !override_enable && best < 384;
+    corrupt = !override_enable && best < int'(desc_threshold);
     decided = override_enable ? int'(override_format) : (corrupt ? 0 : best_format);
     if (decided >= 1 && decided <= 6) data_beats = 2025;
     if (decided >= 7 && decided <= 12) data_beats = 3038;
@@ -313,6 +315,16 @@
     repeat (300) @(negedge clk);
     override_enable = 1'b0;
 
+    // A strong descriptor rejected at 4,095, and noise accepted at 0. The
+    // threshold is sampled at the decision, so each frame waits for it.
+    desc_threshold = 12'd4095;
+    send_frame(3, 12, 60, 0);
+    repeat (300) @(negedge clk);
+    desc_threshold = 12'd0;
+    send_frame(0, 0, -1, 0);
+    repeat (300) @(negedge clk);
+    desc_threshold = 12'd384;
+
     // Counts so far
     while (expect_handoff) @(negedge clk);
     repeat (400) @(negedge clk);
diff -ruN a/tb/unit/fec_regs_tb.sv b/tb/unit/fec_regs_tb.sv
--- a/tb/unit/fec_regs_tb.sv
+++ b/tb/unit/fec_regs_tb.sv
@@ -27,6 +27,7 @@
   logic [3:0]  iter_limit;
   logic        override_enable;
   logic [4:0]  override_format;
+  logic [11:0] desc_threshold;
   logic        frame_done = 1'b0;
   logic        frame_dropped = 1'b0;
   logic        desc_error = 1'b0;
@@ -120,6 +121,18 @@
     queue.push_back(t);
   endtask
 
+  // Every value the threshold register has held, for the crossing check
+  bit threshold_values [int] = '{384: 1'b1};
+
+  function automatic logic [11:0] threshold_stored(logic [31:0] data);
+    return data[31:12] != '0 ? 12'd4095 : data[11:0];
+  endfunction
+
+  task automatic write_threshold(logic [31:0] data);
+    threshold_values[int'(threshold_stored(data))] = 1'b1;
+    write_word(12'h028, data);
+  endtask
+
   task automatic expect_read(logic [11:0] address, logic [31:0] value, string name);
     read_word(address);
     run_queue();
@@ -177,6 +190,7 @@
     if (dec_rst_n) begin
       if (!(iter_limit inside {4'd1, 4'd6, 4'd8, 4'd3, 4'd5, 4'd2})) fail($sformatf("mixed iteration limit %0d", iter_limit));
       if (!({override_enable, override_format} inside {6'h00, 6'h3F, 6'h2A, 6'h25})) fail($sformatf("mixed override %02x", {override_enable, override_format}));
+      if (!threshold_values.exists(int'(desc_threshold))) fail($sformatf("mixed threshold %0d", desc_threshold));
     end
   end
 
@@ -208,6 +222,23 @@
     if ($realtime - start > worst_copy) worst_copy = $realtime - start;
   endtask
 
+  realtime worst_threshold = 0;
+
+  task automatic measure_threshold(logic [31:0] data);
+    realtime start;
+    write_threshold(data);
+    run_queue();
+    start = $realtime - HCLK_HALF;
+    while (desc_threshold != threshold_stored(data)) begin
+      @(posedge dec_clk);
+      if ($realtime - start > 2000) begin
+        fail("threshold never reached the decoder");
+        break;
+      end
+    end
+    if ($realtime - start > worst_threshold) worst_threshold = $realtime - start;
+  endtask
+
   task automatic measure_count();
     realtime start;
     logic [15:0] previous;
@@ -231,7 +262,9 @@
   int seed;
   logic [31:0] values[8] = '{0, 1, 8, 9, 15, 32'h12, 32'hFFFF_FFF0, 6};
   logic [31:0] expected[8] = '{1, 1, 8, 8, 8, 2, 1, 6};
-  logic [11:0] places[7] = '{12'h000, 12'h00C, 12'h014, 12'h020, 12'h024, 12'h028, 12'h3FC};
+  logic [11:0] places[7] = '{12'h000, 12'h00C, 12'h014, 12'h020, 12'h024, 12'h02C, 12'h3FC};
+  logic [31:0] threshold_writes[12] = '{0, 1, 383, 384, 2048, 4095, 32'h0ABC, 32'h0000_1000,
+                                        32'h8000_0000, 32'hFFFF_FFFF, 32'h0001_0180, 32'hFFFF_F000};
   int coincident = 0;
   logic [31:0] status_sum;
 
@@ -273,7 +306,9 @@
     expect_read(12'h008, 32'h0000_0000, "OVERRIDE");
     expect_read(12'h00C, 32'h0000_0000, "IRQ_STATUS");
     for (int a = 12'h014; a <= 12'h024; a += 4) expect_read(12'(a), 32'h0, "counter");
-    expect_read(12'h028, 32'h0, "unmapped");
+    expect_read(12'h028, 32'd384, "DESC_THRESHOLD reset value");
+    if (desc_threshold !== 12'd384) fail($sformatf("decoder threshold %0d after reset", desc_threshold));
+    expect_read(12'h02C, 32'h0, "unmapped");
     expect_read(12'hFFC, 32'h0, "unmapped");
 
     // Back-to-back writes and reads, then with IDLE between
@@ -316,6 +351,27 @@
     expect_read(12'h000, 32'h4B46_4543, "ID after write");
     expect_read(12'h004, 32'h6, "CTRL after unmapped writes");
     expect_read(12'h00C, 32'h0, "IRQ_STATUS after write");
+    expect_read(12'h028, 32'd384, "DESC_THRESHOLD after unmapped writes");
+
+    // DESC_THRESHOLD: each bit alone, then values and saturating writes;
+    // any of bits 31:12 stores 4,095
+    for (int b = 0; b < 32; b++) begin
+      write_threshold(32'h1 << b);
+      run_queue();
+      expect_read(12'h028, {20'd0, threshold_stored(32'h1 << b)}, $sformatf("DESC_THRESHOLD bit %0d", b));
+    end
+    foreach (threshold_writes[i]) begin
+      write_threshold(threshold_writes[i]);
+      run_queue();
+      expect_read(12'h028, {20'd0, threshold_stored(threshold_writes[i])}, $sformatf("DESC_THRESHOLD write %08x", threshold_writes[i]));
+      expect_read(12'h02B, {20'd0, threshold_stored(threshold_writes[i])}, "DESC_THRESHOLD byte address");
+      #(copy_limit);
+      if (desc_threshold != threshold_stored(threshold_writes[i]))
+        fail($sformatf("decoder threshold %0d after a write of %08x", desc_threshold, threshold_writes[i]));
+    end
+    expect_read(12'h004, 32'h6, "CTRL after threshold writes");
+    write_threshold(32'd384);
+    run_queue();
 
     // Override fields reach the decoder
     write_word(12'h008, 32'h0000_012A);
@@ -332,11 +388,17 @@
       repeat ($urandom_range(0, 7)) @(negedge hclk);
     end
     for (int t = 0; t < 20; t++) begin
+      measure_threshold(t % 2 ? 32'd0 : 32'hFFFF_FFFF);
+      repeat ($urandom_range(0, 7)) @(negedge hclk);
+    end
+    for (int t = 0; t < 20; t++) begin
       measure_count();
       repeat ($urandom_range(0, 13)) @(negedge dec_clk);
     end
     $display("FIGURE settings_copy_ns %0.1f (limit %0.1f)", worst_copy, copy_limit);
+    $display("FIGURE threshold_copy_ns %0.1f (limit %0.1f)", worst_threshold, copy_limit);
     $display("FIGURE counter_copy_ns %0.1f (limit %0.1f)", worst_count, copy_limit);
+    if (worst_threshold > copy_limit) fail("threshold copy slower than the specification");
     if (worst_copy > copy_limit) fail("settings copy slower than the specification");
     if (worst_count > copy_limit) fail("counter copy slower than the specification");
 
@@ -390,6 +452,7 @@
 
     // Decoder reset alone: counters restart, status set once, settings return
     write_word(12'h004, 32'h5);
+    write_threshold(32'd2048);
     run_queue();
     #(copy_limit);
     read_word(12'h00C);
@@ -409,6 +472,7 @@
     frame_done = 1'b0;
     #(copy_limit + 100);
     if (iter_limit != 4'd5) fail("settings not restored after a decoder reset");
+    if (desc_threshold != 12'd2048) fail("threshold not restored after a decoder reset");
     expect_read(12'h00C, 32'h0000_000F, "status after a decoder reset");
     expect_read(12'h00C, 32'h0, "status read twice");
     expect_read(12'h024, 32'h0, "LAST_FORMAT after a decoder reset");
@@ -426,7 +490,32 @@
     join
     #(copy_limit);
     if (iter_limit != 4'd8) fail("decoder did not receive the reset value");
+    if (desc_threshold != 12'd384) fail("decoder did not receive the threshold's reset value");
     expect_read(12'h004, 32'h8, "CTRL after a bus reset");
+    expect_read(12'h028, 32'd384, "DESC_THRESHOLD after a bus reset");
+
+    // Decoder reset while the bus is held in reset: the copy keeps its reset
+    // value until the bus leaves reset, then takes a write in the first cycle
+    write_threshold(32'd1000);
+    run_queue();
+    #(copy_limit);
+    if (desc_threshold != 12'd1000) fail("threshold 1000 not copied");
+    @(posedge hclk);
+    #1 hresetn = 1'b0;
+    repeat (3) @(negedge dec_clk);
+    dec_pin_n = 1'b0;
+    repeat (4) @(negedge dec_clk);
+    dec_pin_n = 1'b1;
+    repeat (200) begin
+      @(posedge dec_clk);
+      if (desc_threshold != 12'd384 || iter_limit != 4'd8) fail("copy left its reset value while the bus was in reset");
+    end
+    @(posedge hclk);
+    #1 hresetn = 1'b1;
+    write_threshold(32'd1000);
+    run_queue();
+    #(copy_limit);
+    if (desc_threshold != 12'd1000) fail("threshold not copied after the bus left reset");
     expect_read(12'h014, {16'd0, dut.done_count}, "FRAMES_DONE after a bus reset");
 
     // Each reset alone in every cycle of a copy, with traffic on both sides
@@ -436,6 +525,7 @@
           for (int w = 0; w < 6; w++) begin
             write_word(12'h004, w % 2 ? 32'h1 : 32'h6);
             write_word(12'h008, w % 2 ? 32'h13F : 32'h000);
+            write_threshold(w % 2 ? 32'd4095 : 32'd0);
           end
           run_queue();
         end
@@ -456,9 +546,11 @@
       join
       write_word(12'h004, 32'h3);
       write_word(12'h008, 32'h105);
+      write_threshold(32'd2048);
       run_queue();
       #(copy_limit);
-      if (iter_limit != 4'd3 || {override_enable, override_format} != 6'h25) fail($sformatf("settings stuck after reset at offset %0d", offset));
+      if (iter_limit != 4'd3 || {override_enable, override_format} != 6'h25 || desc_threshold != 12'd2048)
+        fail($sformatf("settings stuck after reset at offset %0d", offset));
       if (dut.copy[15:0] != dut.done_count) fail($sformatf("counter copy stuck after reset at offset %0d", offset));
     end
 
