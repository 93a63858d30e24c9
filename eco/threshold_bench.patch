diff -ruN a/tb/kanab_fec_tb.sv b/tb/kanab_fec_tb.sv
--- a/tb/kanab_fec_tb.sv
+++ b/tb/kanab_fec_tb.sv
@@ -14,9 +14,14 @@
   localparam logic [11:0] REG_DESC_ERRORS    = 12'h01C;
   localparam logic [11:0] REG_PARTIAL_FRAMES = 12'h020;
   localparam logic [11:0] REG_LAST_FORMAT    = 12'h024;
+  localparam logic [11:0] REG_DESC_THRESHOLD = 12'h028;
+  localparam logic [11:0] REG_UNMAPPED       = 12'h02C; // first word above the map
 
   localparam logic [31:0] ID_VALUE = 32'h4B46_4543;
 
+  localparam int THRESHOLD_RESET = 384;
+  localparam int THRESHOLD_MAX = 4095;
+
   localparam int STATUS_DONE       = 0;
   localparam int STATUS_DROPPED    = 1;
   localparam int STATUS_DESC_ERROR = 2;
@@ -367,8 +372,133 @@
       $display("ERROR no test cases in tests/cases");
       errors++;
     end
+    load_thresholds(beat_total, word_total);
   end
 
+  // THRESHOLD FILES
+  // threshold.memh holds the model's outcome of one frame at one
+  // DESC_THRESHOLD value a record, in the layout of index.memh with the
+  // threshold in bits 55:44 instead of the data format and override, ended
+  // by a record with no beats. The frame is a case, or with bit 7 set one of
+  // the threshold frames, whose beats have files of their own. A case that
+  // is corrupt at 384 and decoded at a lower threshold has its words in
+  // threshold_case_NN_words.memh.
+  localparam int THRESHOLD_CAPACITY = 32;
+  localparam int EXTRA_CAPACITY = 8;
+  localparam int EXTRA_FRAME = 'h80;
+
+  logic [95:0] threshold_records [THRESHOLD_CAPACITY];
+  int          threshold_count = 0;
+  int          extra_start [EXTRA_CAPACITY];
+  int          extra_length [EXTRA_CAPACITY];  // 0 for a frame that no record names
+  int          extra_format [EXTRA_CAPACITY];  // format of the largest correlation
+  int          extra_score [EXTRA_CAPACITY];
+  int          accepted_word_start [CASE_CAPACITY]; // -1 without a threshold words file
+
+  function automatic int threshold_frame(int record);
+    return int'(threshold_records[record][95:88]);
+  endfunction
+
+  function automatic int threshold_beats(int record);
+    return int'(threshold_records[record][87:72]);
+  endfunction
+
+  function automatic int threshold_words(int record);
+    return int'(threshold_records[record][71:56]);
+  endfunction
+
+  function automatic int threshold_value(int record);
+    return int'(threshold_records[record][55:44]);
+  endfunction
+
+  function automatic int threshold_best_format(int record);
+    return int'(threshold_records[record][39:32]);
+  endfunction
+
+  function automatic int threshold_score(int record);
+    return int'($signed(threshold_records[record][31:16]));
+  endfunction
+
+  function automatic int threshold_format(int record);
+    return int'(threshold_records[record][15:8]);
+  endfunction
+
+  function automatic int threshold_outcome(int record);
+    return int'(threshold_records[record][7:0]);
+  endfunction
+
+  function automatic void threshold_error(string message);
+    $display("ERROR %s", message);
+    errors++;
+  endfunction
+
+  function automatic void load_thresholds(int beat_total, int word_total);
+    int frame;
+    int number;
+    int words;
+    foreach (threshold_records[i]) threshold_records[i] = '0;
+    foreach (extra_length[i]) extra_length[i] = 0;
+    foreach (accepted_word_start[i]) accepted_word_start[i] = -1;
+    $readmemh("tests/cases/threshold.memh", threshold_records);
+    while (threshold_count < THRESHOLD_CAPACITY && threshold_records[threshold_count][87:72] != 0) begin
+      frame = threshold_frame(threshold_count);
+      number = frame & 'h7F;
+      words = threshold_words(threshold_count);
+
+      // Beats of a threshold frame
+      if ((frame & EXTRA_FRAME) != 0 && number < EXTRA_CAPACITY && extra_length[number] == 0) begin
+        if (beat_total + threshold_beats(threshold_count) > BEAT_CAPACITY) begin
+          threshold_error($sformatf("threshold frame %0d does not fit the bench's case memories", number));
+          break;
+        end
+        extra_start[number] = beat_total;
+        extra_length[number] = threshold_beats(threshold_count);
+        extra_format[number] = threshold_best_format(threshold_count);
+        extra_score[number] = threshold_score(threshold_count);
+        $readmemh($sformatf("tests/cases/threshold_frame_%0d_beats.memh", number), case_beat_memory,
+                  beat_total, beat_total + extra_length[number] - 1);
+        beat_total += extra_length[number];
+      end else if ((frame & EXTRA_FRAME) != 0 && number >= EXTRA_CAPACITY) begin
+        threshold_error($sformatf("threshold frame %0d is beyond the bench's table", number));
+      end
+
+      // Words of a case that is decoded only below 384
+      if ((frame & EXTRA_FRAME) == 0) begin
+        if (frame >= case_count || threshold_beats(threshold_count) != case_beats(frame)
+            || threshold_score(threshold_count) != int'($signed(case_records[frame][31:16]))) begin
+          threshold_error($sformatf("threshold record %0d does not match case %0d", threshold_count, frame));
+        end else if (words > 0 && case_words(frame) == 0 && accepted_word_start[frame] < 0) begin
+          if (word_total + 8 * words > WORD_CAPACITY) begin
+            threshold_error($sformatf("the words of case %0d do not fit the bench's case memories", frame));
+            break;
+          end
+          accepted_word_start[frame] = word_total;
+          $readmemh($sformatf("tests/cases/threshold_case_%02d_words.memh", frame), case_word_memory,
+                    word_total, word_total + 8 * words - 1);
+          word_total += 8 * words;
+        end
+      end
+
+      // The bench's rule must give the model's outcome
+      if ((threshold_score(threshold_count) >= threshold_value(threshold_count))
+          != (threshold_outcome(threshold_count) != OUTCOME_DESC_ERROR)) begin
+        threshold_error($sformatf("threshold record %0d: S = %0d at threshold %0d gives outcome %0d",
+                                  threshold_count, threshold_score(threshold_count),
+                                  threshold_value(threshold_count), threshold_outcome(threshold_count)));
+      end
+      threshold_count++;
+    end
+    if (threshold_count == 0) threshold_error("no threshold records in tests/cases");
+  endfunction
+
+  function automatic int find_threshold(int frame, int threshold);
+    for (int record = 0; record < threshold_count; record++) begin
+      if (threshold_frame(record) == frame && threshold_value(record) == threshold) return record;
+    end
+    fail($sformatf("no record of frame %h at threshold %0d in threshold.memh", frame, threshold));
+    return 0;
+  endfunction
+
   // The nth case that decodes without an override as the given format.
   function automatic int find_case(int format, int nth = 0);
     for (int number = 0; number < case_count; number++) begin
@@ -503,6 +633,8 @@
   longint       sof_cycle = 0;
   int           cut_frame = -1;       // frame before it, if that one was cut
   longint       ready_allow_until = -1; // dmd_ready may be low up to here, a decision pending
+  realtime      source_start_ns = 0.0;  // no beat is offered for an edge before this time
+  realtime      sof_ns = 0.0;           // time of the last dmd_sof taken
 
   // A dmd_sof that cuts a frame before its descriptor decision waits for it.
   localparam longint DECISION_CYCLES = 240;
@@ -573,6 +705,7 @@
             ready_allow_until = frames[cut_frame].descriptor_cycle + DECISION_CYCLES;
           end
           frames[taken_frame].first_cycle = cycle;
+          sof_ns = $realtime;
           sof_frame = taken_frame;
           sof_cycle = cycle;
         end
@@ -595,7 +728,7 @@
       source_flushed = 1'b0;
       if ($urandom_range(99) < source_gap_percent) begin
         dmd_valid <= #(DRIVE_DELAY_NS) 1'b0;
-      end else if (source_queue.size() > 0) begin
+      end else if (source_queue.size() > 0 && $realtime + dec_period_ns > source_start_ns) begin
         source_beat = source_queue.pop_front();
         dmd_valid <= #(DRIVE_DELAY_NS) 1'b1;
         dmd_sof <= #(DRIVE_DELAY_NS) source_beat.sof;
@@ -702,6 +835,7 @@
   // EXPECTED DECODER STATE
   int          current_limit = 8;     // ITER_LIMIT that the decoder holds
   logic [31:0] current_override = '0; // OVERRIDE that the decoder holds
+  int          current_threshold = THRESHOLD_RESET; // DESC_THRESHOLD that the decoder holds
   int expect_dropped = 0;
   int expect_desc_errors = 0;
   int expect_partial = 0;
@@ -963,6 +1097,7 @@
     status_partial_seen = 0;
     current_limit = 8;
     current_override = '0;
+    current_threshold = THRESHOLD_RESET;
   endfunction
 
   // Holds hresetn low for exactly four hclk edges and returns at the edge
@@ -990,6 +1125,17 @@
     wait_copy();
   endtask
 
+  function automatic int threshold_written(logic [31:0] data);
+    return data[31:12] != 0 ? THRESHOLD_MAX : int'(data[11:0]);
+  endfunction
+
+  // Writes DESC_THRESHOLD and waits until the decoder holds it.
+  task automatic set_threshold(logic [31:0] data);
+    bus_write(REG_DESC_THRESHOLD, data);
+    current_threshold = threshold_written(data);
+    wait_copy();
+  endtask
+
   function automatic int decision_format(int descriptor_format);
     return current_override[8] ? int'(current_override[4:0]) : descriptor_format;
   endfunction
@@ -1078,16 +1224,33 @@
     return id;
   endfunction
 
-  // A whole case, with the outcome that the model gives it under the limit
-  // and override that the decoder holds.
+  // Outcome of a case under the threshold that the decoder holds. The index
+  // gives it at 384, and the case's correlation moves it to a corrupt
+  // descriptor above that or to a decoded one at or below.
+  function automatic int case_outcome_now(int number);
+    int score = int'($signed(case_records[number][31:16]));
+    if (current_override[8] || current_threshold == THRESHOLD_RESET) return case_outcome(number);
+    if (score < current_threshold) return OUTCOME_DESC_ERROR;
+    if (case_outcome(number) != OUTCOME_DESC_ERROR) return case_outcome(number);
+    return case_descriptor_format(number) <= DECODED_FORMATS ? OUTCOME_DECODED : OUTCOME_DROPPED;
+  endfunction
+
+  function automatic int case_word_base_now(int number, int limit);
+    if (case_outcome(number) == OUTCOME_DECODED) return case_word_base(number, limit);
+    if (accepted_word_start[number] < 0 || limit < 1 || limit > 8) return -1;
+    return accepted_word_start[number] + (limit - 1) * format_words(case_descriptor_format(number));
+  endfunction
+
+  // A whole case, with the outcome that the model gives it under the limit,
+  // override and threshold that the decoder holds.
   function automatic int queue_case(int number);
     int beats = case_beats(number);
     int format = decision_format(case_descriptor_format(number));
     int id;
-    case (case_outcome(number))
+    case (case_outcome_now(number))
       OUTCOME_DECODED: begin
-        int base = case_word_base(number, current_limit);
-        if (format != case_format(number) || base < 0) begin
+        int base = case_word_base_now(number, current_limit);
+        if ((case_outcome(number) == OUTCOME_DECODED && format != case_format(number)) || base < 0) begin
           fail($sformatf("case %0d is decoded as format %0d, not %0d", number, case_format(number), format));
           base = 0;
         end
@@ -1099,7 +1262,7 @@
         expect_dropped++;
       end
       default: begin
-        id = new_frame(KIND_DESC_ERROR, -1, current_limit, 0, 0, beats);
+        id = new_frame(KIND_DESC_ERROR, 0, current_limit, 0, 0, beats);
         expect_desc_errors++;
       end
     endcase
@@ -1111,6 +1274,58 @@
     return id;
   endfunction
 
+  // A threshold frame. None carries data of a decoded format, so it is
+  // dropped or has a corrupt descriptor.
+  function automatic int queue_threshold_frame(int number);
+    int beats = extra_length[number];
+    int format = decision_format(extra_format[number]);
+    int id;
+    if (beats == 0) begin
+      fail($sformatf("no threshold frame %0d in tests/cases", number));
+      return 0;
+    end
+    if (!current_override[8] && extra_score[number] < current_threshold) begin
+      id = new_frame(KIND_DESC_ERROR, 0, current_limit, 0, 0, beats);
+      expect_desc_errors++;
+    end else begin
+      if (format >= 1 && format <= DECODED_FORMATS) begin
+        fail($sformatf("threshold frame %0d would be decoded as format %0d", number, format));
+      end
+      id = new_frame(KIND_DROPPED, format, current_limit, 0, 0, beats);
+      expect_dropped++;
+    end
+    for (int beat = 0; beat < beats; beat++) begin
+      source_queue.push_back('{sof: beat == 0, data: case_beat_memory[extra_start[number] + beat][47:0],
+                               last: 1'b0, frame: 16'(id)});
+    end
+    return id;
+  endfunction
+
+  // The frame of a threshold record, which must be played at its threshold
+  // without an override. The bench's expectation must match the model's.
+  function automatic int queue_record(int record);
+    int frame = threshold_frame(record);
+    int id;
+    frame_kind_t kind;
+    if (current_threshold != threshold_value(record) || current_override[8]) begin
+      fail($sformatf("threshold record %0d played at threshold %0d and override %h", record,
+                     current_threshold, current_override));
+    end
+    if (frame & EXTRA_FRAME) id = queue_threshold_frame(frame & 'h7F);
+    else id = queue_case(frame);
+    case (threshold_outcome(record))
+      OUTCOME_DECODED: kind = KIND_DECODED;
+      OUTCOME_DROPPED: kind = KIND_DROPPED;
+      default:         kind = KIND_DESC_ERROR;
+    endcase
+    if (frames[id].kind != kind || frames[id].format != threshold_format(record)) begin
+      fail($sformatf("threshold record %0d: the bench expects outcome %s as format %0d, the model %0d as format %0d",
+                     record, frames[id].kind.name(), frames[id].format, threshold_outcome(record),
+                     threshold_format(record)));
+    end
+    return id;
+  endfunction
+
   // Waits until the frame's decision has crossed, then checks LAST_FORMAT.
   task automatic check_decision(int id);
     wait_beats(id, frames[id].beats < 1000 ? frames[id].beats : 1000);
@@ -1120,6 +1335,20 @@
                $sformatf("decision of frame %0d", id));
   endtask
 
+  // Waits until the frame has left and its counts have crossed, then checks
+  // LAST_FORMAT, irq, the counters and IRQ_STATUS.
+  task automatic check_frame_quiet(int id, string what);
+    wait_quiet();
+    bus_expect(REG_LAST_FORMAT, last_format_value(frames[id].format, frames[id].limit),
+               {what, ", LAST_FORMAT"});
+    if (irq !== |(status_expected() & 32'(irq_enable_shadow))) begin
+      fail($sformatf("%s: irq %b with IRQ_STATUS %h due and IRQ_ENABLE %h", what, irq, status_expected(),
+                     irq_enable_shadow));
+    end
+    check_counters(what);
+    check_status(what);
+  endtask
+
   // WORKLOAD
   // Back-to-back largest frames at eight iterations, with dmd_valid and
   // fs_ready held high.
@@ -1289,6 +1518,32 @@
     queue_junk(50);
     wait_quiet();
 
+    // Every record of the threshold table. A record at 4095 is written as
+    // 0x10180, which must saturate: the field alone would give 384.
+    allow_cycles(100_000);
+    set_irq_enable(4'h4);
+    for (int record = 0; record < threshold_count; record++) begin
+      logic [31:0] data = threshold_value(record) == THRESHOLD_MAX ? 32'h0001_0180 : 32'(threshold_value(record));
+      set_threshold(data);
+      bus_expect(REG_DESC_THRESHOLD, 32'(threshold_value(record)), $sformatf("threshold record %0d", record));
+      id = queue_record(record);
+      check_frame_quiet(id, $sformatf("threshold record %0d (frame %h, S = %0d, threshold %0d)", record,
+                                      threshold_frame(record), threshold_score(record),
+                                      threshold_value(record)));
+    end
+
+    // The override replaces a decision that the threshold made corrupt
+    set_threshold(THRESHOLD_MAX);
+    set_override(32'h101);
+    id = queue_case(qpsk_wide);
+    check_frame_quiet(id, "override on a descriptor below the threshold");
+    set_override(32'h100 | 32'd13);
+    id = queue_threshold_frame(1);
+    check_frame_quiet(id, "override to a dropped format on a descriptor below the threshold");
+    set_override(32'h0);
+    set_threshold(THRESHOLD_RESET);
+    set_irq_enable(4'h0);
+
     // Frame number wrap
     allow_cycles(400_000);
     source_gap_percent = 0;
@@ -1346,6 +1601,7 @@
   logic [3:0]  model_ctrl;
   logic [31:0] model_override;
   logic [3:0]  model_enable;
+  logic [11:0] model_threshold;
 
   function automatic logic [3:0] saturate_limit(logic [31:0] data);
     return data[3:0] == 0 ? 4'd1 : data[3:0] > 8 ? 4'd8 : data[3:0];
@@ -1358,6 +1614,7 @@
       REG_CTRL[11:2]:       return 32'(model_ctrl);
       REG_OVERRIDE[11:2]:   return model_override;
       REG_IRQ_ENABLE[11:2]: return 32'(model_enable);
+      REG_DESC_THRESHOLD[11:2]: return 32'(model_threshold);
       default:              return 32'h0;
     endcase
   endfunction
@@ -1367,13 +1624,14 @@
       REG_CTRL[11:2]:       model_ctrl = saturate_limit(data);
       REG_OVERRIDE[11:2]:   model_override = data & 32'h11F;
       REG_IRQ_ENABLE[11:2]: model_enable = data[3:0];
+      REG_DESC_THRESHOLD[11:2]: model_threshold = 12'(threshold_written(data));
       default: ;
     endcase
   endfunction
 
   function automatic logic [11:0] random_address();
-    if ($urandom_range(9) < 7) return 12'(4 * $urandom_range(9));
-    return 12'(4 * $urandom_range(1023, 10));
+    if ($urandom_range(9) < 7) return 12'(4 * $urandom_range(REG_DESC_THRESHOLD[11:2]));
+    return 12'(4 * $urandom_range(1023, REG_UNMAPPED[11:2]));
   endfunction
 
   // Random back-to-back reads, writes, IDLE, BUSY and unselected cycles,
@@ -1387,6 +1645,7 @@
       logic [11:0] address = random_address();
       logic [31:0] data = $urandom;
       if ($urandom_range(3) == 0) data[3:0] = 4'($urandom_range(9));
+      if (address[11:2] == REG_DESC_THRESHOLD[11:2] && $urandom_range(1)) data[31:12] = '0;
       case ($urandom_range(9))
         0, 1, 2, 3: begin
           op = bus_op(1'b0, address);
@@ -1419,8 +1678,14 @@
     end
   endtask
 
+  // Writes of DESC_THRESHOLD beside the walk of single bits
+  localparam logic [31:0] THRESHOLD_WRITES [10] = '{32'h0, 32'h17F, 32'h180, 32'h1FF, 32'h800, 32'hAAA, 32'hFFF,
+                                                    32'h0001_0180, 32'hFFFF_F000, 32'h8000_0555};
+
   task automatic test_bus();
     logic [31:0] value;
+    int id;
+    int number;
     int dropped_before;
     int dropped_seen = 0;
     int desc_seen = 0;
@@ -1436,7 +1701,8 @@
     bus_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
     check_counters("reset");
     bus_expect(REG_LAST_FORMAT, 32'h0, "LAST_FORMAT reset");
-    bus_expect(12'h028, 32'h0, "unmapped 0x028");
+    bus_expect(REG_DESC_THRESHOLD, 32'(THRESHOLD_RESET), "DESC_THRESHOLD reset");
+    bus_expect(REG_UNMAPPED, 32'h0, "unmapped 0x02C");
     bus_expect(12'hFFC, 32'h0, "unmapped 0xFFC");
     bus_expect(12'h003, ID_VALUE, "ID at a byte address");
 
@@ -1450,22 +1716,38 @@
     bus_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
     bus_expect(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE unused bits");
 
+    // DESC_THRESHOLD keeps bits 11:0 and saturates on any of bits 31:12
+    for (int bit_index = 0; bit_index < 32; bit_index++) begin
+      bus_write(REG_DESC_THRESHOLD, 32'h1 << bit_index);
+      bus_expect(REG_DESC_THRESHOLD, 32'(threshold_written(32'h1 << bit_index)),
+                 $sformatf("DESC_THRESHOLD written with bit %0d", bit_index));
+    end
+    foreach (THRESHOLD_WRITES[i]) begin
+      bus_write(REG_DESC_THRESHOLD, THRESHOLD_WRITES[i]);
+      bus_expect(REG_DESC_THRESHOLD, 32'(threshold_written(THRESHOLD_WRITES[i])),
+                 $sformatf("DESC_THRESHOLD written with %h", THRESHOLD_WRITES[i]));
+    end
+    bus_write(REG_DESC_THRESHOLD | 12'h3, 32'h123);
+    bus_expect(REG_DESC_THRESHOLD | 12'h1, 32'h123, "DESC_THRESHOLD at byte addresses");
+
     // Writes to read-only and unmapped addresses are ignored
     bus_write(REG_ID, 32'h0);
     bus_write(REG_FRAMES_DONE, 32'hFFFF);
     bus_write(REG_LAST_FORMAT, 32'hFFFF);
-    bus_write(12'h028, 32'hFFFF_FFFF);
+    bus_write(REG_UNMAPPED, 32'hFFFF_FFFF);
     bus_write(12'h404, 32'h1);
     bus_expect(REG_ID, ID_VALUE, "ID after a write");
     bus_expect(REG_FRAMES_DONE, 32'h0, "FRAMES_DONE after a write");
     bus_expect(REG_LAST_FORMAT, 32'h0, "LAST_FORMAT after a write");
-    bus_expect(12'h028, 32'h0, "unmapped 0x028 after a write");
+    bus_expect(REG_UNMAPPED, 32'h0, "unmapped 0x02C after a write");
     bus_expect(REG_CTRL, 32'h8, "CTRL after writes elsewhere");
+    bus_expect(REG_DESC_THRESHOLD, 32'h123, "DESC_THRESHOLD after writes elsewhere");
 
     // Back to back with random attributes, IDLE, BUSY and unselected cycles
     model_ctrl = 4'd8;
     model_override = 32'h11F;
     model_enable = 4'hF;
+    model_threshold = 12'h123;
     bus_random_attributes = 1'b1;
     random_bus_traffic(400);
     bus_random_attributes = 1'b0;
@@ -1495,6 +1777,8 @@
     bus_write(REG_IRQ_ENABLE, 32'h0);
     irq_enable_shadow = 4'h0;
     irq_enable_written = bus_cycle;
+    bus_write(REG_DESC_THRESHOLD, 32'(THRESHOLD_RESET));
+    current_threshold = THRESHOLD_RESET;
     set_limit(1);
 
     // irq follows IRQ_ENABLE one cycle after the register changes
@@ -1574,6 +1858,24 @@
     status_checked();
     check_counters("bus");
     bus_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS at the end");
+
+    // Settings written while the decoder is idle must reach the next frame.
+    // The limit and a threshold one above the case's correlation make it a
+    // corrupt descriptor, and then the threshold at the correlation lets it
+    // decode at that limit.
+    allow_cycles(50_000);
+    number = find_distinct_case(1);
+    set_irq_enable(4'h4);
+    wait_quiet();
+    bus_write(REG_CTRL, 32'h2);
+    current_limit = 2;
+    set_threshold(case_score(number) + 1);
+    id = queue_case(number);
+    check_frame_quiet(id, "threshold written while idle, one above the correlation");
+    set_threshold(case_score(number));
+    id = queue_case(number);
+    check_frame_quiet(id, "threshold written while idle, at the correlation");
+    set_irq_enable(4'h0);
   endtask
 
   // RESET TESTS
@@ -1603,8 +1905,89 @@
     dec_rst_n = 1'b1;
   endtask
 
+  // The frame offered across a decoder reset must be taken from the first
+  // edge after the release at which dmd_ready is high, one beat at every
+  // edge, so that its decision comes as early as the design allows.
+  bit reset_figure_printed = 1'b0;
+
+  task automatic watch_first_frame(int id);
+    int edges = 1;
+    longint ready_cycle;
+
+    // The release is found at the edges. With a wait on dec_rst_n here, the
+    // design in Verilator missed the pin's fall and kept dmd_ready high.
+    do @(posedge dec_clk); while (!dec_rst_n);
+    while (!dmd_ready && edges < 100) begin
+      @(posedge dec_clk);
+      edges++;
+    end
+    ready_cycle = cycle;
+    if (!dmd_ready) begin
+      fail($sformatf("dmd_ready still low %0d edges after dec_rst_n rose", edges));
+      return;
+    end
+    if (!dmd_valid || !dmd_sof) begin
+      fail($sformatf("no dmd_sof offered at the first edge with dmd_ready high after dec_rst_n rose"));
+    end
+    for (int beat = 1; beat < frames[id].beats; beat++) begin
+      @(posedge dec_clk);
+      if (!(dmd_valid && dmd_ready)) begin
+        fail($sformatf("beat %0d of frame %0d not taken %0d edges after its first (dmd_valid %b, dmd_ready %b)",
+                       beat, id, beat, dmd_valid, dmd_ready));
+        return;
+      end
+    end
+    @(posedge dec_clk);
+    if (frames[id].first_cycle != ready_cycle || frames[id].beats_taken != frames[id].beats) begin
+      fail($sformatf("frame %0d: first beat at cycle %0d and %0d of %0d beats taken, dmd_ready first high at cycle %0d",
+                     id, frames[id].first_cycle, frames[id].beats_taken, frames[id].beats, ready_cycle));
+    end
+    if (!reset_figure_printed) $display("FIGURE reset_to_first_beat_cycles %0d", edges);
+    reset_figure_printed = 1'b1;
+    $display("INFO frame %0d: first beat taken at edge %0d after dec_rst_n rose, %0d beats back to back",
+             id, edges, frames[id].beats);
+  endtask
+
+  // Decoder reset with a case offered from before the release and a
+  // transfer whose address phase is on the first hclk edge after it. A
+  // threshold write there applies to the case.
+  task automatic pulse_decoder_reset_with_access(int number, bus_op_t op, output int id);
+    realtime release_ns;
+    @(posedge dec_clk);
+    #(dec_period_ns * random_fraction());
+    dec_rst_n = 1'b0;
+
+    // From a quiet state every counter that is not 0 sets its status bit
+    if (done_count != 0) status_done_seen = -1;
+    if (expect_dropped != 0) status_dropped_seen = -1;
+    if (expect_desc_errors != 0) status_desc_seen = -1;
+    if (expect_partial != 0) status_partial_seen = -1;
+    decoder_reset_bookkeeping();
+    source_gap_percent = 0;
+    sink_ready_percent = 100;
+    if (op.write && op.address[11:2] == REG_DESC_THRESHOLD[11:2]) current_threshold = threshold_written(op.data);
+    id = queue_case(number);
+    release_ns = $realtime + 4 * dec_period_ns;
+    bus_results.delete();
+    fork
+      begin
+        #(4 * dec_period_ns);
+        dec_rst_n = 1'b1;
+      end
+      begin
+        @(posedge hclk);
+        while ($realtime + HCLK_PERIOD_NS < release_ns) @(posedge hclk);
+        bus_ops.push_back(op);
+        bus_run();
+      end
+      watch_first_frame(id);
+    join
+  endtask
+
   task automatic test_dec_reset();
     int id;
+    int number;
+    int above;
     logic [31:0] value;
     allow_cycles(200_000);
     set_limit(1);
@@ -1639,11 +2022,76 @@
     check_decision(id);
     wait_quiet();
     check_counters("after a quiet decoder reset and one frame");
+
+    // A threshold one above the case's correlation across a decoder reset,
+    // with a read of it on the first hclk edge after the release. The
+    // decoder restarts at 384, which would accept the case, and must take
+    // the programmed value again before the decision.
+    allow_cycles(50_000);
+    check_status("before a decoder reset with a threshold");
+    number = find_distinct_case(1);
+    above = case_score(number) + 1;
+    set_threshold(above);
+    pulse_decoder_reset_with_access(number, bus_op(1'b0, REG_DESC_THRESHOLD), id);
+    if (bus_results.size() != 1 || bus_results[0] !== 32'(above)) begin
+      fail($sformatf("DESC_THRESHOLD read on the first edge after a decoder reset returned %h, expected %h",
+                     bus_results.size() > 0 ? bus_results[0] : 32'hDEAD_BEEF, above));
+    end
+    check_frame_quiet(id, "decoder reset with the threshold above the correlation");
+
+    // The same with a write of the correlation on that edge
+    pulse_decoder_reset_with_access(number, bus_op(1'b1, REG_DESC_THRESHOLD, 32'(case_score(number))), id);
+    check_frame_quiet(id, "decoder reset with a threshold write on the first edge after it");
+    bus_expect(REG_DESC_THRESHOLD, 32'(case_score(number)), "DESC_THRESHOLD after a decoder reset");
+
+    // A case below 384 with the threshold programmed at its correlation and
+    // the limit at 1. The decoder restarts at 384, which would make it
+    // corrupt, and at limit 8, which LAST_FORMAT would show.
+    number = find_special(OUTCOME_DESC_ERROR, 1'b0, THRESHOLD_RESET - 1);
+    set_threshold(case_score(number));
+    pulse_decoder_reset_with_access(number, bus_op(1'b0, REG_CTRL), id);
+    if (bus_results.size() != 1 || bus_results[0] !== 32'(current_limit)) begin
+      fail($sformatf("CTRL read on the first edge after a decoder reset returned %h, expected %h",
+                     bus_results.size() > 0 ? bus_results[0] : 32'hDEAD_BEEF, current_limit));
+    end
+    if (frames[id].kind != KIND_DECODED || current_limit == 8) begin
+      fail($sformatf("case %0d at threshold %0d and limit %0d is not a decoded frame at a limit other than 8",
+                     number, current_threshold, current_limit));
+    end
+    check_frame_quiet(id, "decoder reset with the threshold at a correlation below 384");
+    set_threshold(THRESHOLD_RESET);
+  endtask
+
+  // Bus reset with a threshold frame taken on the first dec_clk edge after
+  // the release and a transfer on the first hclk edge after it. A threshold
+  // write there applies to the frame.
+  task automatic pulse_bus_reset_with_access(int number, bus_op_t op, output int id);
+    realtime release_ns;
+    @(posedge hclk);
+    hresetn <= #(DRIVE_DELAY_NS) 1'b0;
+    bus_drive_idle();
+    bus_reset_bookkeeping();
+    if (op.write && op.address[11:2] == REG_DESC_THRESHOLD[11:2]) current_threshold = threshold_written(op.data);
+    source_gap_percent = 0;
+    release_ns = $realtime + 4 * HCLK_PERIOD_NS + DRIVE_DELAY_NS;
+    source_start_ns = release_ns;
+    id = queue_threshold_frame(number);
+    repeat (4) @(posedge hclk);
+    hresetn <= #(DRIVE_DELAY_NS) 1'b1;
+    bus_results.delete();
+    bus_ops.push_back(op);
+    bus_run();
+    while (frames[id].first_cycle < 0) @(posedge dec_clk);
+    if (sof_ns < release_ns || sof_ns > release_ns + dec_period_ns) begin
+      fail($sformatf("frame %0d started %0.1f ns after hresetn rose, not on the first dec_clk edge", id,
+                     sof_ns - release_ns));
+    end
   endtask
 
   task automatic test_bus_reset();
     int first;
     int second;
+    int above;
     logic [31:0] value;
     allow_cycles(150_000);
     set_limit(1);
@@ -1726,6 +2174,26 @@
     first = queue_dropped(23);
     check_decision(first);
     check_status("after the last bus reset");
+
+    // A threshold one above the probe's correlation across a bus reset, with
+    // the probe taken on the first dec_clk edge after the release. With a
+    // read on the first hclk edge the reset value must reach the decoder
+    // before the decision, and with a write there the written value must.
+    allow_cycles(50_000);
+    above = extra_score[0] + 1;
+    set_threshold(above);
+    first = queue_threshold_frame(0);
+    check_frame_quiet(first, "probe before a bus reset with a threshold");
+    pulse_bus_reset_with_access(0, bus_op(1'b0, REG_DESC_THRESHOLD), first);
+    if (bus_results.size() != 1 || bus_results[0] !== 32'(THRESHOLD_RESET)) begin
+      fail($sformatf("DESC_THRESHOLD read on the first edge after a bus reset returned %h",
+                     bus_results.size() > 0 ? bus_results[0] : 32'hDEAD_BEEF));
+    end
+    check_frame_quiet(first, "probe after a bus reset with the threshold above its correlation");
+    pulse_bus_reset_with_access(0, bus_op(1'b1, REG_DESC_THRESHOLD, 32'(above)), first);
+    check_frame_quiet(first, "probe after a bus reset with a threshold write on the first edge");
+
+    test_dec_reset_bus_held();
   endtask
 
   task automatic test_both_resets();
@@ -1770,6 +2238,90 @@
     end
   endtask
 
+  // DECODER RESET WHILE THE BUS IS IN RESET
+  // With hresetn low the settings copy cannot run, so after a decoder reset
+  // the decoder holds the copy's reset values (limit 8, no override,
+  // threshold 384) until the bus is released. Before the bus reset the
+  // decoder is given a limit of 2, a threshold of 383 and an override, so
+  // that a frame judged with any of them shows at the ports.
+  localparam int HELD_LIMIT = 2;
+  localparam logic [31:0] HELD_OVERRIDE = 32'h10D;
+
+  task automatic test_dec_reset_bus_held();
+    int below = find_special(OUTCOME_DESC_ERROR, 1'b0, THRESHOLD_RESET - 1);
+    int exact = find_special(OUTCOME_DECODED, 1'b0, THRESHOLD_RESET);
+    int distinct = find_distinct_case(1);
+    int id;
+    int decoded [$];
+    bit same = 1'b1;
+    allow_cycles(150_000);
+    sink_ready_percent = 100;
+
+    // The limit must show in the words of the third frame
+    for (int word = 0; word < case_words(distinct); word++) begin
+      if (case_word_memory[case_word_base(distinct, HELD_LIMIT) + word]
+          !== case_word_memory[case_word_base(distinct, 8) + word]) same = 1'b0;
+    end
+    if (same) fail($sformatf("case %0d has the same words at limits %0d and 8", distinct, HELD_LIMIT));
+
+    // Settings that differ from the reset values, seen on one frame
+    set_limit(HELD_LIMIT);
+    set_threshold(case_score(below));
+    id = queue_case(below);
+    if (frames[id].kind != KIND_DECODED) fail($sformatf("case %0d is not decoded at threshold %0d", below,
+                                                         current_threshold));
+    check_frame_quiet(id, "before the bus reset");
+    set_override(HELD_OVERRIDE);
+
+    // Bus reset held, hclk running
+    @(posedge hclk);
+    hresetn <= #(DRIVE_DELAY_NS) 1'b0;
+    bus_drive_idle();
+    bus_reset_bookkeeping();
+    repeat (8) @(posedge hclk);
+
+    // Decoder reset alone, then frames on the reset values
+    pulse_decoder_reset(random_fraction());
+    current_limit = 8;
+    current_override = '0;
+    current_threshold = THRESHOLD_RESET;
+    source_gap_percent = 0;
+    id = queue_case(below);
+    if (frames[id].kind != KIND_DESC_ERROR) fail($sformatf("case %0d is not corrupt at 384", below));
+    decoded.push_back(queue_case(exact));
+    decoded.push_back(queue_case(distinct));
+    foreach (decoded[i]) begin
+      if (frames[decoded[i]].kind != KIND_DECODED || frames[decoded[i]].limit != 8) begin
+        fail($sformatf("frame %0d is not decoded at limit 8", decoded[i]));
+      end
+    end
+    wait_source_idle();
+    wait_output_done();
+    wait_dec_cycles(400);
+    if (hresetn !== 1'b0) fail("hresetn rose before the frames had left");
+    $display("INFO %0d frames decoded and one corrupt descriptor while hresetn was low, %0d cycles after the decoder reset",
+             decoded.size(), cycle - frames[id].first_cycle);
+
+    // Bus released: registers at reset, copies back to the decoder's counts
+    @(posedge hclk);
+    hresetn <= #(DRIVE_DELAY_NS) 1'b1;
+    wait_copy();
+    if (irq !== 1'b0) fail("irq high after the bus reset with IRQ_ENABLE at 0");
+    bus_expect(REG_DESC_THRESHOLD, 32'(THRESHOLD_RESET), "DESC_THRESHOLD after the bus reset");
+    bus_expect(REG_CTRL, 32'h8, "CTRL after the bus reset");
+    bus_expect(REG_OVERRIDE, 32'h0, "OVERRIDE after the bus reset");
+    bus_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the bus reset");
+    check_counters("after the bus reset");
+    set_irq_enable(4'hF);
+    repeat (3) @(posedge hclk);
+    if (irq !== |status_expected()) begin
+      fail($sformatf("irq %b after IRQ_ENABLE was written, with IRQ_STATUS %h due", irq, status_expected()));
+    end
+    check_status("after the bus reset");
+    repeat (3) @(posedge hclk);
+    if (irq !== 1'b0) fail("irq high after IRQ_STATUS was read");
+  endtask
+
   // CROSSING SWEEPS
   // A probe is a short frame that is dropped. Its decision shows in
   // LAST_FORMAT the format and limit that the decoder holds, and its count
@@ -1832,6 +2384,132 @@
     end
   endtask
 
+  // THRESHOLD WRITES AROUND A DECISION
+  // A probe plays with DESC_THRESHOLD written from one value to another at
+  // an offset from its eighth beat. The offset is measured in dec_clk cycles
+  // to the edge that ends the write's data phase. The decision must take
+  // the new value when the copy latency ends before the earliest decision,
+  // and the old one after the latest.
+  localparam int DECISION_EARLIEST = 50;
+
+  int copy_cycles;          // copy latency with the alignment of both clocks
+  int newest_offset_new;    // largest offset at which a decision took the new value
+  int oldest_offset_old;    // smallest offset at which a decision kept the old one
+
+  function automatic bit probe_accepted(int threshold);
+    return extra_score[0] >= threshold;
+  endfunction
+
+  task automatic probe_with_write(int old_value, int new_value, int offset);
+    int id;
+    int next;
+    int measured;
+    bit accepted;
+    logic [31:0] value;
+    set_threshold(old_value);
+    id = queue_threshold_frame(0);
+    while (frames[id].first_cycle < 0) @(posedge dec_clk);
+    while (cycle < frames[id].first_cycle + 7 + offset) @(posedge dec_clk);
+    bus_write(REG_DESC_THRESHOLD, 32'(new_value));
+    current_threshold = new_value;
+    measured = int'(cycle - frames[id].first_cycle) - 7;
+
+    // The counters follow the outcome that LAST_FORMAT shows
+    wait_beats(id, frames[id].beats);
+    wait_dec_cycles(300);
+    wait_copy();
+    bus_read(REG_LAST_FORMAT, value);
+    if (value === last_format_value(extra_format[0], current_limit)) begin
+      accepted = 1'b1;
+    end else if (value === last_format_value(0, current_limit)) begin
+      accepted = 1'b0;
+    end else begin
+      fail($sformatf("LAST_FORMAT %h after a threshold write %0d cycles after the eighth beat", value, measured));
+      return;
+    end
+    if (accepted != (frames[id].kind == KIND_DROPPED)) begin
+      if (accepted) begin
+        expect_desc_errors--;
+        expect_dropped++;
+      end else begin
+        expect_dropped--;
+        expect_desc_errors++;
+      end
+    end
+
+    if (probe_accepted(old_value) == probe_accepted(new_value)) begin
+      if (accepted != probe_accepted(old_value)) begin
+        fail($sformatf("threshold written from %h to %h %0d cycles after the eighth beat: the decision took neither",
+                       old_value, new_value, measured));
+      end
+    end else if (accepted == probe_accepted(new_value)) begin
+      if (measured > DECISION_CYCLES) begin
+        fail($sformatf("threshold written %0d cycles after the eighth beat, after the latest decision, and taken",
+                       measured));
+      end
+      if (measured > newest_offset_new) newest_offset_new = measured;
+    end else begin
+      if (measured + copy_cycles <= DECISION_EARLIEST) begin
+        fail($sformatf("threshold written %0d cycles after the eighth beat, a copy latency before the earliest decision, and not taken",
+                       measured));
+      end
+      if (measured < oldest_offset_old) oldest_offset_old = measured;
+    end
+
+    // The next probe takes the new value
+    next = queue_threshold_frame(0);
+    check_decision(next);
+  endtask
+
+  task automatic sweep_threshold_writes();
+    int low = extra_score[0];
+    int high = extra_score[0] + 1;
+    int first;
+    int last;
+    logic [31:0] value;
+    copy_cycles = 31 + int'($ceil(7 * HCLK_PERIOD_NS / dec_period_ns));
+    newest_offset_new = -1000;
+    oldest_offset_old = 1000;
+    source_gap_percent = 0;
+
+    // Coarse, in both directions
+    for (int step = 0; step * 20 - 7 <= DECISION_CYCLES + 40; step++) begin
+      if (step % 2) probe_with_write(low, high, step * 20 - 7);
+      else probe_with_write(high, low, step * 20 - 7);
+    end
+    $display("INFO threshold writes: the new value taken up to %0d cycles after the eighth beat, the old one kept from %0d",
+             newest_offset_new, oldest_offset_old);
+    if (newest_offset_new < -7 || oldest_offset_old > DECISION_CYCLES + 40) begin
+      fail("the coarse sweep found no change of outcome");
+      return;
+    end
+
+    // Every second cycle across the change
+    first = oldest_offset_old - copy_cycles - 4;
+    last = newest_offset_new + 6;
+    if (first < -7) first = -7;
+    for (int offset = first; offset <= last; offset += 2) begin
+      if ((offset - first) % 4 == 0) probe_with_write(low, high, offset);
+      else probe_with_write(high, low, offset);
+    end
+    $display("INFO threshold writes: the new value taken up to %0d cycles after the eighth beat, the old one kept from %0d",
+             newest_offset_new, oldest_offset_old);
+    if (newest_offset_new - oldest_offset_old >= copy_cycles) begin
+      fail($sformatf("the outcome of a threshold write changed over %0d cycles, more than the copy latency of %0d",
+                     newest_offset_new - oldest_offset_old, copy_cycles));
+    end
+
+    // Between two values that both accept the probe, any mix of their bits
+    // above it must show as a corrupt descriptor
+    for (int offset = first; offset <= last; offset += 2) begin
+      if ((offset - first) % 4 == 0) probe_with_write(low, 'h3F, offset);
+      else probe_with_write('h3F, low, offset);
+    end
+    set_threshold(THRESHOLD_RESET);
+    wait_quiet();
+    check_counters("threshold writes around a decision");
+  endtask
+
   task automatic test_sweep_bus();
     int id;
     int copy_offset;
@@ -1868,6 +2546,9 @@
       wait_copy();
       check_counters($sformatf("bus reset %0d cycles after a probe", offset));
     end
+
+    allow_cycles(300_000);
+    sweep_threshold_writes();
   endtask
 
   // RUN
@@ -1885,6 +2566,7 @@
       "dec_reset":   test_dec_reset();
       "bus_reset":   test_bus_reset();
       "both_resets": test_both_resets();
+      "dec_reset_bus_held": test_dec_reset_bus_held();
       "sweep_dec":   test_sweep_dec();
       "sweep_bus":   test_sweep_bus();
       default:       fail($sformatf("unknown test %s", test_name));
