// Self-checking top-level testbench of the decoder.
`timescale 1ns / 1ps

module kanab_fec_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CTRL           = 12'h004;
  localparam logic [11:0] REG_OVERRIDE       = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h010;
  localparam logic [11:0] REG_FRAMES_DONE    = 12'h014;
  localparam logic [11:0] REG_FRAMES_DROPPED = 12'h018;
  localparam logic [11:0] REG_DESC_ERRORS    = 12'h01C;
  localparam logic [11:0] REG_PARTIAL_FRAMES = 12'h020;
  localparam logic [11:0] REG_LAST_FORMAT    = 12'h024;
  localparam logic [11:0] REG_DESC_THRESHOLD = 12'h028;
  localparam logic [11:0] REG_UNMAPPED       = 12'h02C; // first word above the map

  localparam logic [31:0] ID_VALUE = 32'h4B46_4543;

  localparam int THRESHOLD_RESET = 384;
  localparam int THRESHOLD_MAX = 4095;

  localparam int STATUS_DONE       = 0;
  localparam int STATUS_DROPPED    = 1;
  localparam int STATUS_DESC_ERROR = 2;
  localparam int STATUS_PARTIAL    = 3;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  localparam real HCLK_PERIOD_NS = 25.0;

  // Inputs change this long after the edge that the bench acts on, so that
  // flip-flops behind the design's clock gates never race them in a
  // zero-delay simulation.
  localparam real DRIVE_DELAY_NS = 1.0;

  // PLUSARGS
  string test_name;
  int    seed;
  real   dec_period_ns;
  int    test_mode_arg;
  logic  test_mode = 1'b0;     // scan_en stays low, so the decoder works as in functional mode

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("test_mode=%d", test_mode_arg)) test_mode = test_mode_arg != 0;
    if (!$value$plusargs("period_ns=%f", dec_period_ns)) dec_period_ns = 10.0;
    void'($urandom(seed));
  end

  // CLOCKS
  logic dec_clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #0.1;
    forever #(dec_period_ns / 2.0) dec_clk = ~dec_clk;
  end

  initial begin
    #3.3;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  longint cycle = 0;      // dec_clk edges
  longint bus_cycle = 0;  // hclk edges

  always @(posedge dec_clk) cycle <= cycle + 1;
  always @(posedge hclk) bus_cycle <= bus_cycle + 1;

  // DUT
  logic        dec_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        dmd_valid = 1'b0;
  logic        dmd_ready;
  logic        dmd_sof = 1'b0;
  logic [47:0] dmd_data = '0;
  logic        fs_valid;
  logic        fs_ready = 1'b0;
  logic [15:0] fs_addr;
  logic [31:0] fs_data;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = TRANS_IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [2:0]  hburst = 3'b000;
  logic [3:0]  hprot = 4'b0011;
  logic        hmastlock = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic [15:0] scan_out;
  logic        bus_hold = 1'b0; // another slave's wait state on the bus

  assign hready = hreadyout && !bus_hold;

  kanab_fec dut (
    .dec_clk   (dec_clk),
    .dec_rst_n (dec_rst_n),
    .dmd_valid (dmd_valid),
    .dmd_ready (dmd_ready),
    .dmd_sof   (dmd_sof),
    .dmd_data  (dmd_data),
    .fs_valid  (fs_valid),
    .fs_ready  (fs_ready),
    .fs_addr   (fs_addr),
    .fs_data   (fs_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq),
    .scan_en   (1'b0),
    .test_mode (test_mode),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  logic armed = 1'b0;

  fec_port_checker port_checker (
    .armed     (armed),
    .test_mode (test_mode),
    .dec_clk   (dec_clk),
    .dec_rst_n (dec_rst_n),
    .dmd_ready (dmd_ready),
    .fs_valid  (fs_valid),
    .fs_ready  (fs_ready),
    .fs_addr   (fs_addr),
    .fs_data   (fs_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq)
  );

  // RESULT
  int errors = 0;
  int frames_completed = 0;    // since the bench started
  int steady_frames = 0;       // at eight iterations with both ports held high
  longint steady_most_cycles = 0;

  function automatic void finish_bench();
    string mode = "";
    if (test_mode) mode = " in test mode";
    report_ready_stall();
    if (steady_frames > 0) begin
      $display("INFO %0d frames at eight iterations with both ports held high, the longest %0d cycles",
               steady_frames, steady_most_cycles);
    end
    $display("INFO %s seed %0d%s: %0d dec_clk cycles, %0d frames decoded, %0d errors",
             test_name, seed, mode, cycle, frames_completed, errors);
    if (errors > 0) begin
      $display("BENCH FAIL");
      $error("%0d errors in %s", errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("%0.1f ns ERROR %s", $realtime, message);
    if (errors >= 20) finish_bench();
  endfunction

  // Watchdog, moved forward by each test.
  realtime watchdog_ns = 100_000.0;

  always @(posedge hclk) begin
    if ($realtime > watchdog_ns) begin
      fail($sformatf("watchdog expired in %s", test_name));
      finish_bench();
    end
  end

  task automatic allow_cycles(longint unsigned dec_cycles);
    watchdog_ns = $realtime + dec_cycles * dec_period_ns;
  endtask

  // FORMAT TABLE
  // Shape and outer rate T/B of the decoded formats 1 to 12. Formats 13 to
  // 27 are counted and dropped.
  localparam int FORMAT_COUNT = 27;
  localparam int DECODED_FORMATS = 12;
  localparam int FRAME_NUMBER_WRAP = 64;
  localparam int FRAME_CYCLE_LIMIT = 42_000; // eight iterations, load included

  // The format with the most cycles a frame, measured in the workload run
  localparam int SUSTAINED_FORMAT = 11;

  function automatic int format_rows(int format);
    case (format)
      1, 3, 4:  return 88;
      2, 6:     return 176;
      5:        return 352;
      7, 9, 11: return 128;
      8, 10:    return 256;
      12:       return 512;
      default:  return 0;
    endcase
  endfunction

  function automatic int format_columns(int format);
    case (format)
      1, 3, 4, 7, 9, 11: return 192;
      2, 6, 8, 10:       return 96;
      5, 12:             return 48;
      default:           return 0;
    endcase
  endfunction

  function automatic int format_period(int format);    // T
    case (format)
      3, 5, 8, 12: return 2;
      9:           return 3;
      4, 6, 10:    return 5;
      11:          return 7;
      default:     return 1;
    endcase
  endfunction

  // Every rate of the table sends one bit more than its period
  function automatic int format_kept(int format);      // B
    return format_period(format) + 1;
  endfunction

  function automatic int format_length(int format);
    return format <= 6 ? 16200 : 24300;
  endfunction

  function automatic int format_inner_steps(int format); // Q
    return format_rows(format) * format_columns(format) / 8;
  endfunction

  function automatic int format_info_bits(int format);  // K
    return 8 * (format_inner_steps(format) / format_kept(format)) * format_period(format);
  endfunction

  function automatic int format_words(int format);
    return format_info_bits(format) / 32;
  endfunction

  function automatic int format_beats(int format);
    return 8 + (format_length(format) + 7) / 8;
  endfunction

  // CASE FILES
  // index.memh holds one 96-bit record a case, ended by a record with no
  // beats. Each case has its beats ({sof, data} in 52 bits) and, when it is
  // decoded, its expected words for limits 1 to 8 one after the other.
  localparam int CASE_CAPACITY = 64;
  localparam int BEAT_CAPACITY = 1 << 17;
  localparam int WORD_CAPACITY = 1 << 17;

  localparam int OUTCOME_DECODED = 0;
  localparam int OUTCOME_DROPPED = 1;
  localparam int OUTCOME_DESC_ERROR = 2;

  logic [95:0] case_records [CASE_CAPACITY];
  logic [51:0] case_beat_memory [BEAT_CAPACITY];
  logic [31:0] case_word_memory [WORD_CAPACITY];
  int          case_beat_start [CASE_CAPACITY];
  int          case_word_start [CASE_CAPACITY];
  int          case_count = 0;

  function automatic int case_beats(int number);
    return int'(case_records[number][87:72]);
  endfunction

  function automatic int case_words(int number);
    return int'(case_records[number][71:56]);
  endfunction

  function automatic int case_override(int number);    // 0x80 | format, 0 for none
    return int'(case_records[number][47:40]);
  endfunction

  function automatic int case_descriptor_format(int number);
    return int'(case_records[number][39:32]);
  endfunction

  function automatic int case_score(int number);
    return int'(case_records[number][31:16]);
  endfunction

  function automatic int case_format(int number);      // after threshold and override
    return int'(case_records[number][15:8]);
  endfunction

  function automatic int case_outcome(int number);
    return int'(case_records[number][7:0]);
  endfunction

  function automatic logic [47:0] case_beat(int number, int beat);
    return case_beat_memory[case_beat_start[number] + beat][47:0];
  endfunction

  function automatic int case_word_base(int number, int limit);
    if (case_words(number) == 0 || limit < 1 || limit > 8) return -1;
    return case_word_start[number] + (limit - 1) * case_words(number);
  endfunction

  initial begin
    int beat_total;
    int word_total;
    int number;
    beat_total = 0;
    word_total = 0;
    foreach (case_records[i]) case_records[i] = '0;
    $readmemh("tests/cases/index.memh", case_records);
    while (case_count < CASE_CAPACITY && case_records[case_count][87:72] != 0) begin
      number = case_count;
      if (beat_total + case_beats(number) > BEAT_CAPACITY
          || word_total + 8 * case_words(number) > WORD_CAPACITY) begin
        $display("ERROR case %0d does not fit the bench's case memories", number);
        errors++;
        break;
      end
      case_beat_start[number] = beat_total;
      case_word_start[number] = word_total;
      $readmemh($sformatf("tests/cases/case_%02d_beats.memh", number), case_beat_memory,
                beat_total, beat_total + case_beats(number) - 1);
      beat_total += case_beats(number);
      if (case_words(number) > 0) begin
        $readmemh($sformatf("tests/cases/case_%02d_words.memh", number), case_word_memory,
                  word_total, word_total + 8 * case_words(number) - 1);
        word_total += 8 * case_words(number);
      end
      if (case_outcome(number) == OUTCOME_DECODED
          && case_beats(number) != format_beats(case_format(number))) begin
        $display("ERROR case %0d has %0d beats, format %0d needs %0d", number, case_beats(number),
                 case_format(number), format_beats(case_format(number)));
        errors++;
      end
      if (case_outcome(number) == OUTCOME_DECODED
          && case_words(number) != format_words(case_format(number))) begin
        $display("ERROR case %0d has %0d words, format %0d gives %0d", number, case_words(number),
                 case_format(number), format_words(case_format(number)));
        errors++;
      end
      case_count++;
    end
    if (case_count == 0) begin
      $display("ERROR no test cases in tests/cases");
      errors++;
    end
    load_thresholds(beat_total, word_total);
  end

  // THRESHOLD FILES
  // threshold.memh holds the model's outcome of one frame at one
  // DESC_THRESHOLD value a record, in the layout of index.memh with the
  // threshold in bits 55:44 instead of the data format and override, ended
  // by a record with no beats. The frame is a case, or with bit 7 set one of
  // the threshold frames, whose beats have files of their own. A case that
  // is corrupt at 384 and decoded at a lower threshold has its words in
  // threshold_case_NN_words.memh.
  localparam int THRESHOLD_CAPACITY = 32;
  localparam int EXTRA_CAPACITY = 8;
  localparam int EXTRA_FRAME = 'h80;

  logic [95:0] threshold_records [THRESHOLD_CAPACITY];
  int          threshold_count = 0;
  int          extra_start [EXTRA_CAPACITY];
  int          extra_length [EXTRA_CAPACITY];  // 0 for a frame that no record names
  int          extra_format [EXTRA_CAPACITY];  // format of the largest correlation
  int          extra_score [EXTRA_CAPACITY];
  int          accepted_word_start [CASE_CAPACITY]; // -1 without a threshold words file

  function automatic int threshold_frame(int record);
    return int'(threshold_records[record][95:88]);
  endfunction

  function automatic int threshold_beats(int record);
    return int'(threshold_records[record][87:72]);
  endfunction

  function automatic int threshold_words(int record);
    return int'(threshold_records[record][71:56]);
  endfunction

  function automatic int threshold_value(int record);
    return int'(threshold_records[record][55:44]);
  endfunction

  function automatic int threshold_best_format(int record);
    return int'(threshold_records[record][39:32]);
  endfunction

  function automatic int threshold_score(int record);
    return int'($signed(threshold_records[record][31:16]));
  endfunction

  function automatic int threshold_format(int record);
    return int'(threshold_records[record][15:8]);
  endfunction

  function automatic int threshold_outcome(int record);
    return int'(threshold_records[record][7:0]);
  endfunction

  function automatic void threshold_error(string message);
    $display("ERROR %s", message);
    errors++;
  endfunction

  function automatic void load_thresholds(int beat_total, int word_total);
    int frame;
    int number;
    int words;
    foreach (threshold_records[i]) threshold_records[i] = '0;
    foreach (extra_length[i]) extra_length[i] = 0;
    foreach (accepted_word_start[i]) accepted_word_start[i] = -1;
    $readmemh("tests/cases/threshold.memh", threshold_records);
    while (threshold_count < THRESHOLD_CAPACITY && threshold_records[threshold_count][87:72] != 0) begin
      frame = threshold_frame(threshold_count);
      number = frame & 'h7F;
      words = threshold_words(threshold_count);

      // Beats of a threshold frame
      if ((frame & EXTRA_FRAME) != 0 && number < EXTRA_CAPACITY && extra_length[number] == 0) begin
        if (beat_total + threshold_beats(threshold_count) > BEAT_CAPACITY) begin
          threshold_error($sformatf("threshold frame %0d does not fit the bench's case memories", number));
          break;
        end
        extra_start[number] = beat_total;
        extra_length[number] = threshold_beats(threshold_count);
        extra_format[number] = threshold_best_format(threshold_count);
        extra_score[number] = threshold_score(threshold_count);
        $readmemh($sformatf("tests/cases/threshold_frame_%0d_beats.memh", number), case_beat_memory,
                  beat_total, beat_total + extra_length[number] - 1);
        beat_total += extra_length[number];
      end else if ((frame & EXTRA_FRAME) != 0 && number >= EXTRA_CAPACITY) begin
        threshold_error($sformatf("threshold frame %0d is beyond the bench's table", number));
      end

      // Words of a case that is decoded only below 384
      if ((frame & EXTRA_FRAME) == 0) begin
        if (frame >= case_count || threshold_beats(threshold_count) != case_beats(frame)
            || threshold_score(threshold_count) != int'($signed(case_records[frame][31:16]))) begin
          threshold_error($sformatf("threshold record %0d does not match case %0d", threshold_count, frame));
        end else if (words > 0 && case_words(frame) == 0 && accepted_word_start[frame] < 0) begin
          if (word_total + 8 * words > WORD_CAPACITY) begin
            threshold_error($sformatf("the words of case %0d do not fit the bench's case memories", frame));
            break;
          end
          accepted_word_start[frame] = word_total;
          $readmemh($sformatf("tests/cases/threshold_case_%02d_words.memh", frame), case_word_memory,
                    word_total, word_total + 8 * words - 1);
          word_total += 8 * words;
        end
      end

      // The bench's rule must give the model's outcome
      if ((threshold_score(threshold_count) >= threshold_value(threshold_count))
          != (threshold_outcome(threshold_count) != OUTCOME_DESC_ERROR)) begin
        threshold_error($sformatf("threshold record %0d: S = %0d at threshold %0d gives outcome %0d",
                                  threshold_count, threshold_score(threshold_count),
                                  threshold_value(threshold_count), threshold_outcome(threshold_count)));
      end
      threshold_count++;
    end
    if (threshold_count == 0) threshold_error("no threshold records in tests/cases");
  endfunction

  function automatic int find_threshold(int frame, int threshold);
    for (int record = 0; record < threshold_count; record++) begin
      if (threshold_frame(record) == frame && threshold_value(record) == threshold) return record;
    end
    fail($sformatf("no record of frame %h at threshold %0d in threshold.memh", frame, threshold));
    return 0;
  endfunction

  // The nth case that decodes without an override as the given format.
  function automatic int find_case(int format, int nth = 0);
    for (int number = 0; number < case_count; number++) begin
      if (case_outcome(number) == OUTCOME_DECODED && case_override(number) == 0
          && case_format(number) == format) begin
        if (nth == 0) return number;
        nth--;
      end
    end
    fail($sformatf("no case %0d of format %0d in tests/cases", nth, format));
    return 0;
  endfunction

  // A case of the format whose words differ at limits 1, 2, 4 and 8, so that
  // a wrong iteration count shows in the output.
  function automatic int find_distinct_case(int format);
    for (int number = 0; number < case_count; number++) begin
      if (case_outcome(number) == OUTCOME_DECODED && case_override(number) == 0
          && case_format(number) == format) begin
        bit distinct = 1'b1;
        int limits [4] = '{1, 2, 4, 8};
        for (int a = 0; a < 4; a++) begin
          for (int b = a + 1; b < 4; b++) begin
            bit same = 1'b1;
            for (int word = 0; word < case_words(number); word++) begin
              if (case_word_memory[case_word_base(number, limits[a]) + word]
                  !== case_word_memory[case_word_base(number, limits[b]) + word]) begin
                same = 1'b0;
              end
            end
            if (same) distinct = 1'b0;
          end
        end
        if (distinct) return number;
      end
    end
    fail($sformatf("no case of format %0d in tests/cases with words that differ at each limit", format));
    return 0;
  endfunction

  // The nth case with the given outcome, override and correlation, or any
  // correlation for -1.
  function automatic int find_special(int outcome, bit overridden, int score = -1, int nth = 0);
    for (int number = 0; number < case_count; number++) begin
      if (case_outcome(number) == outcome && (case_override(number) != 0) == overridden
          && (score < 0 || case_score(number) == score)) begin
        if (nth == 0) return number;
        nth--;
      end
    end
    fail($sformatf("no case with outcome %0d, override %0d and score %0d in tests/cases", outcome,
                   overridden, score));
    return 0;
  endfunction

  // FRAMES
  typedef enum int {
    KIND_DECODED,
    KIND_DROPPED,
    KIND_DESC_ERROR,
    KIND_PARTIAL
  } frame_kind_t;

  typedef struct {
    frame_kind_t kind;
    int          format;       // expected decision
    int          limit;        // expected iteration limit
    int          words;
    int          word_base;    // first expected word in case_word_memory
    int          beats;
    int          beats_taken;
    longint      descriptor_cycle;    // cycle of the eighth descriptor beat
    longint      first_cycle;
    longint      last_beat_cycle;
    longint      done_cycle;
    bit          source_held;  // dmd_valid high from the first beat to the last
  } frame_t;

  localparam int FRAME_CAPACITY = 1024;
  localparam int JUNK = 65535;

  frame_t frames [FRAME_CAPACITY];
  int frame_total = 0;

  function automatic int new_frame(frame_kind_t kind, int format, int limit, int words,
                                   int word_base, int beats);
    int id = frame_total;
    if (frame_total >= FRAME_CAPACITY) begin
      fail("frame table full");
      return 0;
    end
    frame_total++;
    frames[id].kind = kind;
    frames[id].format = format;
    frames[id].limit = limit;
    frames[id].words = words;
    frames[id].word_base = word_base;
    frames[id].beats = beats;
    frames[id].beats_taken = 0;
    frames[id].first_cycle = -1;
    frames[id].last_beat_cycle = -1;
    frames[id].done_cycle = -1;
    frames[id].source_held = 1'b0;
    return id;
  endfunction

  // DEMAPPER SOURCE
  typedef struct packed {
    logic        sof;
    logic [47:0] data;
    logic        last;   // last data beat of a decoded frame
    logic [15:0] frame;
  } beat_t;

  beat_t source_queue [$];
  beat_t source_beat;          // beat on the port while dmd_valid is high
  int    source_gap_percent = 0;
  bit    source_fill = 1'b0;   // offer junk beats when the queue is empty
  bit    source_flushed = 1'b0; // the beat on the port was lost in a reset

  typedef enum int {
    READY_RESET,    // low until it first rises after reset
    READY_OPEN,     // must stay high
    READY_BUSY,     // low after a last data beat, for at least busy_until
    READY_STALLED   // low where it must be high, reported when it rises
  } ready_state_t;

  ready_state_t ready_state = READY_RESET;
  longint       ready_busy_until = 0;
  longint       ready_low_cycle = 0;
  int           sof_frame = 0;        // frame of the last dmd_sof taken
  longint       sof_cycle = 0;
  int           cut_frame = -1;       // frame before it, if that one was cut
  longint       ready_allow_until = -1; // dmd_ready may be low up to here, a decision pending
  realtime      source_start_ns = 0.0;  // no beat is offered for an edge before this time
  realtime      sof_ns = 0.0;           // time of the last dmd_sof taken

  // A dmd_sof that cuts a frame before its descriptor decision waits for it.
  localparam longint DECISION_CYCLES = 240;

  // L inner passes of one step a cycle and L - 1 outer passes of two steps
  // a cycle, without their window and pipeline time
  function automatic longint busy_cycles(int id);
    int format = frames[id].format;
    longint inner = format_inner_steps(format);
    longint outer = format_info_bits(format) / 16;
    return frames[id].limit * inner + (frames[id].limit - 1) * outer;
  endfunction

  // Last cycles in which the bench held an input low
  longint valid_low_cycle = 0;
  longint fs_ready_low_cycle = 0;

  always @(posedge dec_clk) begin
    if (!dmd_valid) valid_low_cycle = cycle;
    if (!fs_ready) fs_ready_low_cycle = cycle;
  end

  int busy_frame = 0;
  int taken_frame;

  always @(posedge dec_clk) begin
    // dmd_ready rules, from the state of the edges before
    if (armed && dec_rst_n) begin
      case (ready_state)
        READY_RESET: begin
          if (dmd_ready) ready_state = READY_OPEN;
        end
        READY_BUSY: begin
          if (dmd_ready) begin
            if (cycle <= ready_busy_until) begin
              fail($sformatf("dmd_ready rose %0d cycles after the last data beat of frame %0d, before its last inner pass could end",
                             cycle - frames[busy_frame].last_beat_cycle, busy_frame));
            end
            ready_state = READY_OPEN;
          end
        end
        READY_STALLED: begin
          if (dmd_ready) begin
            fail($sformatf("dmd_ready low for %0d cycles from cycle %0d, %0d cycles after the dmd_sof of frame %0d%s, with no last data beat before",
                           cycle - ready_low_cycle, ready_low_cycle, ready_low_cycle - sof_cycle, sof_frame,
                           cut_frame < 0 ? "" : $sformatf(", which cut frame %0d after %0d beats", cut_frame,
                                                          frames[cut_frame].beats_taken)));
            ready_state = READY_OPEN;
          end
        end
        default: begin
          if (!dmd_ready && cycle > ready_allow_until) begin
            ready_state = READY_STALLED;
            ready_low_cycle = cycle;
          end
        end
      endcase
    end

    // Beat taken at this edge
    if (dec_rst_n && dmd_valid && dmd_ready) begin
      if (source_beat.frame != JUNK) begin
        taken_frame = int'(source_beat.frame);
        if (source_beat.sof) begin
          cut_frame = frames[sof_frame].kind == KIND_PARTIAL ? sof_frame : -1;
          if (cut_frame >= 0 && frames[cut_frame].beats_taken >= 8 &&
              cycle <= frames[cut_frame].descriptor_cycle + DECISION_CYCLES) begin
            ready_allow_until = frames[cut_frame].descriptor_cycle + DECISION_CYCLES;
          end
          frames[taken_frame].first_cycle = cycle;
          sof_ns = $realtime;
          sof_frame = taken_frame;
          sof_cycle = cycle;
        end
        frames[taken_frame].beats_taken++;
        if (frames[taken_frame].beats_taken == 8) begin
          frames[taken_frame].descriptor_cycle = cycle;
        end
        if (source_beat.last) begin
          frames[taken_frame].last_beat_cycle = cycle;
          frames[taken_frame].source_held = valid_low_cycle < frames[taken_frame].first_cycle;
          busy_frame = taken_frame;
          ready_state = READY_BUSY;
          ready_busy_until = cycle + busy_cycles(taken_frame);
        end
      end
    end

    // Next beat, unless the one on the port is still waiting
    if (!dmd_valid || (dec_rst_n && dmd_ready) || source_flushed) begin
      source_flushed = 1'b0;
      if ($urandom_range(99) < source_gap_percent) begin
        dmd_valid <= #(DRIVE_DELAY_NS) 1'b0;
      end else if (source_queue.size() > 0 && $realtime + dec_period_ns > source_start_ns) begin
        source_beat = source_queue.pop_front();
        dmd_valid <= #(DRIVE_DELAY_NS) 1'b1;
        dmd_sof <= #(DRIVE_DELAY_NS) source_beat.sof;
        dmd_data <= #(DRIVE_DELAY_NS) source_beat.data;
      end else if (source_fill) begin
        source_beat = '{sof: 1'b0, data: 48'({$urandom, $urandom}), last: 1'b0, frame: 16'(JUNK)};
        dmd_valid <= #(DRIVE_DELAY_NS) 1'b1;
        dmd_sof <= #(DRIVE_DELAY_NS) 1'b0;
        dmd_data <= #(DRIVE_DELAY_NS) source_beat.data;
      end else begin
        dmd_valid <= #(DRIVE_DELAY_NS) 1'b0;
      end
    end
  end

  function automatic void report_ready_stall();
    if (ready_state == READY_STALLED) begin
      errors++;
      $display("ERROR dmd_ready low since cycle %0d, %0d cycles after the dmd_sof of frame %0d, with no last data beat before",
               ready_low_cycle, ready_low_cycle - sof_cycle, sof_frame);
    end
  endfunction

  function automatic bit source_idle();
    return source_queue.size() == 0 && (!dmd_valid || source_flushed);
  endfunction

  // FRAME-STORE SINK
  int sink_ready_percent = 100;
  bit sink_stall = 1'b0;

  int expect_queue [$];        // decoded frames in output order
  int frame_number = 0;        // of the frame at the head of expect_queue
  bit word_seen [1024];
  int words_seen = 0;
  int done_count = 0;          // since the last decoder reset

  always @(posedge dec_clk) begin
    if (dec_rst_n && fs_valid && fs_ready) begin
      take_word(fs_addr, fs_data);
    end
    fs_ready <= #(DRIVE_DELAY_NS) !sink_stall && ($urandom_range(99) < sink_ready_percent);
  end

  function automatic void take_word(logic [15:0] address, logic [31:0] data);
    int id;
    int index = address[9:0];
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected output word at address %h", address));
      return;
    end
    id = expect_queue[0];
    if (address[15:10] != 6'(frame_number)) begin
      fail($sformatf("word %0d carries frame number %0d, expected %0d (%0d of %0d words of the frame seen)",
                     index, address[15:10], frame_number, words_seen, frames[id].words));
      return;
    end
    if (index >= frames[id].words) begin
      fail($sformatf("word index %0d beyond the %0d words of frame %0d", index, frames[id].words, frame_number));
      return;
    end
    if (word_seen[index]) begin
      fail($sformatf("word %0d of frame %0d sent twice", index, frame_number));
      return;
    end
    if (data !== case_word_memory[frames[id].word_base + index]) begin
      fail($sformatf("frame %0d (bench frame %0d, format %0d, limit %0d) word %0d is %h, expected %h",
                     frame_number, id, frames[id].format, frames[id].limit, index, data,
                     case_word_memory[frames[id].word_base + index]));
    end
    word_seen[index] = 1'b1;
    words_seen++;
    if (words_seen == frames[id].words) begin
      frames[id].done_cycle = cycle;
      check_frame_cycles(id);
      void'(expect_queue.pop_front());
      foreach (word_seen[i]) word_seen[i] = 1'b0;
      words_seen = 0;
      frame_number = (frame_number + 1) % FRAME_NUMBER_WRAP;
      frames_completed++;
      done_count++;
    end
  endfunction

  // A frame at eight iterations with dmd_valid and fs_ready held high from
  // its first beat must leave its last word within the frame limit.
  function automatic longint frame_cycles(int id);
    return frames[id].done_cycle - frames[id].first_cycle + 1;
  endfunction

  function automatic void check_frame_cycles(int id);
    bit sink_held = fs_ready_low_cycle < frames[id].first_cycle;
    if (frames[id].limit != 8 || !frames[id].source_held || !sink_held) return;
    steady_frames++;
    if (frame_cycles(id) > steady_most_cycles) steady_most_cycles = frame_cycles(id);
    $display("INFO frame %0d of format %0d: %0d cycles at eight iterations with both ports held high", id,
             frames[id].format, frame_cycles(id));
    if (frame_cycles(id) > FRAME_CYCLE_LIMIT) begin
      fail($sformatf("frame %0d of format %0d took %0d cycles at eight iterations, over %0d",
                     id, frames[id].format, frame_cycles(id), FRAME_CYCLE_LIMIT));
    end
  endfunction

  // EXPECTED DECODER STATE
  int          current_limit = 8;     // ITER_LIMIT that the decoder holds
  logic [31:0] current_override = '0; // OVERRIDE that the decoder holds
  int          current_threshold = THRESHOLD_RESET; // DESC_THRESHOLD that the decoder holds
  int expect_dropped = 0;
  int expect_desc_errors = 0;
  int expect_partial = 0;

  // AHB MASTER
  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } bus_op_t;

  bus_op_t     bus_ops [$];
  logic [31:0] bus_results [$];
  logic        bus_irq_results [$];   // irq at the edge that ends each read
  bit          bus_random_attributes = 1'b0;
  bit          bus_aborted = 1'b0;

  function automatic bus_op_t bus_op(logic write, logic [11:0] address, logic [31:0] data = '0);
    return '{select: 1'b1, trans: TRANS_NONSEQ, write: write, address: address, data: data};
  endfunction

  function automatic bus_op_t bus_idle(logic select = 1'b1, logic [1:0] trans = TRANS_IDLE);
    return '{select: select, trans: trans, write: 1'(($urandom_range(1))), address: 12'($urandom), data: '0};
  endfunction

  task automatic bus_drive_idle();
    hsel <= #(DRIVE_DELAY_NS) 1'b0;
    htrans <= #(DRIVE_DELAY_NS) TRANS_IDLE;
    hwrite <= #(DRIVE_DELAY_NS) 1'b0;
  endtask

  // Runs bus_ops back to back from the current hclk edge. A read result is
  // pushed when the edge that ends its data phase comes.
  task automatic bus_run();
    bus_op_t address_op;
    bus_op_t data_op;
    bit      data_active = 1'b0;
    bit      address_active;

    bus_aborted = 1'b0;
    while (bus_ops.size() > 0 || data_active) begin
      address_active = bus_ops.size() > 0;
      if (address_active) begin
        address_op = bus_ops[0];
        hsel <= #(DRIVE_DELAY_NS) address_op.select;
        htrans <= #(DRIVE_DELAY_NS) address_op.trans;
        hwrite <= #(DRIVE_DELAY_NS) address_op.write;
        haddr <= #(DRIVE_DELAY_NS) address_op.address;
        if (bus_random_attributes) begin
          haddr[1:0] <= #(DRIVE_DELAY_NS) 2'($urandom);
          hsize <= #(DRIVE_DELAY_NS) 3'($urandom);
          hburst <= #(DRIVE_DELAY_NS) 3'($urandom);
          hprot <= #(DRIVE_DELAY_NS) 4'($urandom);
          hmastlock <= #(DRIVE_DELAY_NS) 1'($urandom);
        end
      end else begin
        bus_drive_idle();
      end

      @(posedge hclk);
      if (!hresetn) begin
        bus_ops.delete();
        bus_drive_idle();
        bus_aborted = 1'b1;
        return;
      end

      if (hready) begin
        if (data_active && !data_op.write) begin
          bus_results.push_back(hrdata);
          bus_irq_results.push_back(irq);
        end
        data_active = 1'b0;
        if (address_active) begin
          void'(bus_ops.pop_front());
          if (address_op.select && address_op.trans[1]) begin
            data_active = 1'b1;
            data_op = address_op;
          end
          hwdata <= #(DRIVE_DELAY_NS) address_op.write ? address_op.data : {$urandom};
        end
      end
    end
    bus_drive_idle();
  endtask

  task automatic bus_write(logic [11:0] address, logic [31:0] data);
    @(posedge hclk);
    bus_ops.push_back(bus_op(1'b1, address, data));
    bus_run();
  endtask

  task automatic bus_read(logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    bus_results.delete();
    bus_irq_results.delete();
    bus_ops.push_back(bus_op(1'b0, address));
    bus_run();
    data = bus_results.size() > 0 ? bus_results[0] : 32'hDEAD_BEEF;
  endtask

  task automatic bus_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    bus_read(address, value);
    if (bus_aborted) return;
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // COPY LATENCIES
  // The interface's figures, with one late edge at each synchronizer, since
  // the bench also runs on netlists.

  // Settings copy latency after a write (interface, Registers)
  function automatic real settings_copy_ns();
    return 12 * dec_period_ns + 10 * HCLK_PERIOD_NS;
  endfunction

  // Counter copy latency (interface, Counters and interrupt)
  function automatic real count_copy_ns();
    return 10 * dec_period_ns + 12 * HCLK_PERIOD_NS;
  endfunction

  // Register reset values at the decoder after hresetn rises alone
  // (interface, Resets)
  function automatic real bus_reset_copy_ns();
    return 4 * dec_period_ns + 5 * HCLK_PERIOD_NS;
  endfunction

  // Registers at the decoder after dec_rst_n rises alone, low for low_ns
  // (interface, Resets)
  function automatic real decoder_reset_copy_ns(real low_ns);
    real first = 3 * dec_period_ns > 4 * HCLK_PERIOD_NS - low_ns ? 3 * dec_period_ns : 4 * HCLK_PERIOD_NS - low_ns;
    return first + 8 * dec_period_ns + 5 * HCLK_PERIOD_NS;
  endfunction

  // MINIMUM RESETS
  // Interface, Resets. hresetn is released on an hclk edge, so it is held
  // for whole hclk cycles.
  function automatic real decoder_reset_low_ns();
    return 4 * dec_period_ns > 2 * HCLK_PERIOD_NS ? 4 * dec_period_ns : 2 * HCLK_PERIOD_NS;
  endfunction

  function automatic int bus_reset_edges();
    return 4 * dec_period_ns > 4 * HCLK_PERIOD_NS ? int'($ceil(4 * dec_period_ns / HCLK_PERIOD_NS)) : 4;
  endfunction

  // A value is taken to have crossed after the longest of the copy figures,
  // with one cycle of each clock for the alignment of the wait to the edges.
  function automatic real copy_allowance_ns();
    real longest = settings_copy_ns();
    if (count_copy_ns() > longest) longest = count_copy_ns();
    if (bus_reset_copy_ns() > longest) longest = bus_reset_copy_ns();
    if (decoder_reset_copy_ns(decoder_reset_low_ns()) > longest) longest = decoder_reset_copy_ns(decoder_reset_low_ns());
    return longest + dec_period_ns + HCLK_PERIOD_NS;
  endfunction

  task automatic wait_copy();
    #(copy_allowance_ns());
  endtask

  task automatic wait_dec_cycles(int count);
    repeat (count) @(posedge dec_clk);
  endtask

  // COUNTERS
  function automatic logic [31:0] last_format_value(int format, int limit);
    return {16'h0, 8'(limit), 3'b000, 5'(format)};
  endfunction

  task automatic check_counters(string what);
    bus_expect(REG_FRAMES_DONE, 32'(done_count & 16'hFFFF), {what, ", FRAMES_DONE"});
    bus_expect(REG_FRAMES_DROPPED, 32'(expect_dropped & 16'hFFFF), {what, ", FRAMES_DROPPED"});
    bus_expect(REG_DESC_ERRORS, 32'(expect_desc_errors & 16'hFFFF), {what, ", DESC_ERRORS"});
    bus_expect(REG_PARTIAL_FRAMES, 32'(expect_partial & 16'hFFFF), {what, ", PARTIAL_FRAMES"});
  endtask

  // Bits of IRQ_STATUS that the counters' changes since the last check set.
  int status_done_seen = 0;
  int status_dropped_seen = 0;
  int status_desc_seen = 0;
  int status_partial_seen = 0;

  function automatic logic [31:0] status_expected();
    logic [31:0] value = '0;
    value[STATUS_DONE] = done_count != status_done_seen;
    value[STATUS_DROPPED] = expect_dropped != status_dropped_seen;
    value[STATUS_DESC_ERROR] = expect_desc_errors != status_desc_seen;
    value[STATUS_PARTIAL] = expect_partial != status_partial_seen;
    return value;
  endfunction

  function automatic void status_checked();
    status_done_seen = done_count;
    status_dropped_seen = expect_dropped;
    status_desc_seen = expect_desc_errors;
    status_partial_seen = expect_partial;
  endfunction

  // Reads IRQ_STATUS in a quiet state, where every change has crossed.
  task automatic check_status(string what);
    bus_expect(REG_IRQ_STATUS, status_expected(), {what, ", IRQ_STATUS"});
    status_checked();
    bus_expect(REG_IRQ_STATUS, 32'h0, {what, ", IRQ_STATUS after its read"});
  endtask

  // FRAME BUILDERS
  function automatic logic [47:0] pack_values(logic [5:0] values [8]);
    logic [47:0] data;
    for (int i = 0; i < 8; i++) data[6*i +: 6] = values[i];
    return data;
  endfunction

  function automatic logic [5:0] descriptor_value(int format, int index, int amplitude);
    logic bit_value = ^(6'(format) & 6'(index));
    return bit_value ? 6'(-amplitude) : 6'(amplitude);
  endfunction

  // WAITS
  task automatic wait_beats(int id, int count);
    while (frames[id].beats_taken < count) @(posedge dec_clk);
  endtask

  task automatic wait_source_idle();
    while (!source_idle()) @(posedge dec_clk);
  endtask

  task automatic wait_output_done();
    while (expect_queue.size() > 0) @(posedge dec_clk);
  endtask

  // Waits until every frame has left and every count has crossed.
  task automatic wait_quiet();
    wait_source_idle();
    wait_output_done();
    wait_dec_cycles(400);
    wait_copy();
  endtask

  // RESETS
  // Both resets fall just after time 0, so that asynchronous resets see an
  // edge in a two-state simulation. The checks are armed only after each
  // has been low for its minimum time, because gate-level runs start from a
  // random state.
  initial begin
    #(DRIVE_DELAY_NS);
    dec_rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      repeat (4) @(posedge dec_clk);
      repeat (4) @(posedge hclk);
    join
    armed = 1'b1;
    fork
      begin
        @(posedge dec_clk);
        #(dec_period_ns * 0.3);
        dec_rst_n = 1'b1;
      end
      begin
        @(posedge hclk);
        hresetn <= #(DRIVE_DELAY_NS) 1'b1;
      end
    join
  end

  // Forgets what a decoder reset loses.
  function automatic void decoder_reset_bookkeeping();
    source_queue.delete();
    source_flushed = 1'b1;
    expect_queue.delete();
    foreach (word_seen[i]) word_seen[i] = 1'b0;
    words_seen = 0;
    frame_number = 0;
    done_count = 0;
    expect_dropped = 0;
    expect_desc_errors = 0;
    expect_partial = 0;
    ready_state = READY_RESET;
  endfunction

  // Asserts dec_rst_n at a point inside the current cycle and holds it for
  // exactly the minimum low time.
  task automatic pulse_decoder_reset(real fraction = 0.4);
    @(posedge dec_clk);
    #(dec_period_ns * fraction);
    dec_rst_n = 1'b0;
    decoder_reset_bookkeeping();
    #(decoder_reset_low_ns());
    dec_rst_n = 1'b1;
  endtask

  // Forgets what a bus reset clears. The counter copies restart from 0, so
  // every counter that is not 0 sets its status bit again when they refresh.
  // The decoder keeps its copies of ITER_LIMIT and OVERRIDE until the reset
  // values cross, so the tests let no frame be decided in that time.
  function automatic void bus_reset_bookkeeping();
    status_done_seen = 0;
    status_dropped_seen = 0;
    status_desc_seen = 0;
    status_partial_seen = 0;
    current_limit = 8;
    current_override = '0;
    current_threshold = THRESHOLD_RESET;
  endfunction

  // Holds hresetn low for exactly its minimum and returns at the edge that
  // releases it, so that the caller can start a transfer at once.
  task automatic pulse_bus_reset();
    @(posedge hclk);
    hresetn <= #(DRIVE_DELAY_NS) 1'b0;
    bus_drive_idle();
    bus_reset_bookkeeping();
    repeat (bus_reset_edges()) @(posedge hclk);
    hresetn <= #(DRIVE_DELAY_NS) 1'b1;
  endtask

  // TESTS
  task automatic set_override(logic [31:0] value);
    bus_write(REG_OVERRIDE, value);
    current_override = value & 32'h11F;
    wait_copy();
  endtask

  // Writes the iteration limit and waits until the decoder holds it.
  task automatic set_limit(int limit);
    bus_write(REG_CTRL, 32'(limit));
    current_limit = limit < 1 ? 1 : limit > 8 ? 8 : limit;
    wait_copy();
  endtask

  function automatic int threshold_written(logic [31:0] data);
    return data[31:12] != 0 ? THRESHOLD_MAX : int'(data[11:0]);
  endfunction

  // Writes DESC_THRESHOLD and waits until the decoder holds it.
  task automatic set_threshold(logic [31:0] data);
    bus_write(REG_DESC_THRESHOLD, data);
    current_threshold = threshold_written(data);
    wait_copy();
  endtask

  function automatic int decision_format(int descriptor_format);
    return current_override[8] ? int'(current_override[4:0]) : descriptor_format;
  endfunction

  // IRQ_ENABLE as last written; irq must stay low while it is 0.
  logic [3:0] irq_enable_shadow = '0;
  longint     irq_enable_written = 0;

  task automatic set_irq_enable(logic [3:0] value);
    bus_write(REG_IRQ_ENABLE, 32'(value));
    irq_enable_shadow = value;
    irq_enable_written = bus_cycle;
  endtask

  always @(posedge hclk) begin
    if (!hresetn) begin
      irq_enable_shadow = '0;
      irq_enable_written = bus_cycle;
    end else if (armed && irq_enable_shadow == 0 && bus_cycle > irq_enable_written + 2 && irq) begin
      fail("irq high while IRQ_ENABLE is 0");
    end
  end

  // FRAME QUEUEING
  function automatic void queue_descriptor_values(logic [5:0] values [64], int data_beats, int id);
    logic [5:0] beat_values [8];
    for (int beat = 0; beat < 8; beat++) begin
      for (int i = 0; i < 8; i++) beat_values[i] = values[8 * beat + i];
      source_queue.push_back('{sof: beat == 0, data: pack_values(beat_values), last: 1'b0,
                               frame: 16'(id)});
    end
    for (int beat = 0; beat < data_beats; beat++) begin
      source_queue.push_back('{sof: 1'b0, data: 48'({$urandom, $urandom}), last: 1'b0, frame: 16'(id)});
    end
  endfunction

  // Beats of no frame, taken and dropped
  function automatic void queue_junk(int count);
    for (int beat = 0; beat < count; beat++) begin
      source_queue.push_back('{sof: 1'b0, data: 48'({$urandom, $urandom}), last: 1'b0, frame: 16'(JUNK)});
    end
  endfunction

  // A frame dropped at its decision: a format that is not decoded, or any
  // format under an override to one.
  function automatic int queue_dropped(int format, int amplitude = 31, int data_beats = 400);
    logic [5:0] values [64];
    int id = new_frame(KIND_DROPPED, decision_format(format), current_limit, 0, 0, 8 + data_beats);
    for (int i = 0; i < 64; i++) values[i] = descriptor_value(format, i, amplitude);
    queue_descriptor_values(values, data_beats, id);
    expect_dropped++;
    return id;
  endfunction

  // Equal correlation for two formats that are not decoded: the lower wins.
  function automatic int queue_tie(int low, int high, int data_beats = 400);
    logic [5:0] values [64];
    int id = new_frame(KIND_DROPPED, low, current_limit, 0, 0, 8 + data_beats);
    for (int i = 0; i < 64; i++) begin
      logic [5:0] low_value = descriptor_value(low, i, 31);
      values[i] = low_value == descriptor_value(high, i, 31) ? low_value : 6'd0;
    end
    queue_descriptor_values(values, data_beats, id);
    expect_dropped++;
    return id;
  endfunction

  // A descriptor below the correlation threshold
  function automatic int queue_corrupt(int format, int amplitude, int data_beats = 400);
    logic [5:0] values [64];
    int id = new_frame(KIND_DESC_ERROR, -1, current_limit, 0, 0, 8 + data_beats);
    for (int i = 0; i < 64; i++) values[i] = descriptor_value(format, i, amplitude);
    queue_descriptor_values(values, data_beats, id);
    expect_desc_errors++;
    return id;
  endfunction

  // The first beats of a case, cut by the next dmd_sof
  function automatic int queue_cut(int number, int beats);
    int id = new_frame(KIND_PARTIAL, -1, current_limit, 0, 0, beats);
    for (int beat = 0; beat < beats; beat++) begin
      source_queue.push_back('{sof: beat == 0, data: case_beat(number, beat), last: 1'b0,
                               frame: 16'(id)});
    end
    expect_partial++;
    return id;
  endfunction

  // Outcome of a case under the threshold that the decoder holds. The index
  // gives it at 384, and the case's correlation moves it to a corrupt
  // descriptor above that or to a decoded one at or below.
  function automatic int case_outcome_now(int number);
    int score = int'($signed(case_records[number][31:16]));
    if (current_override[8] || current_threshold == THRESHOLD_RESET) return case_outcome(number);
    if (score < current_threshold) return OUTCOME_DESC_ERROR;
    if (case_outcome(number) != OUTCOME_DESC_ERROR) return case_outcome(number);
    return case_descriptor_format(number) <= DECODED_FORMATS ? OUTCOME_DECODED : OUTCOME_DROPPED;
  endfunction

  function automatic int case_word_base_now(int number, int limit);
    if (case_outcome(number) == OUTCOME_DECODED) return case_word_base(number, limit);
    if (accepted_word_start[number] < 0 || limit < 1 || limit > 8) return -1;
    return accepted_word_start[number] + (limit - 1) * format_words(case_descriptor_format(number));
  endfunction

  // A whole case, with the outcome that the model gives it under the limit,
  // override and threshold that the decoder holds.
  function automatic int queue_case(int number);
    int beats = case_beats(number);
    int format = decision_format(case_descriptor_format(number));
    int id;
    case (case_outcome_now(number))
      OUTCOME_DECODED: begin
        int base = case_word_base_now(number, current_limit);
        if ((case_outcome(number) == OUTCOME_DECODED && format != case_format(number)) || base < 0) begin
          fail($sformatf("case %0d is decoded as format %0d, not %0d", number, case_format(number), format));
          base = 0;
        end
        id = new_frame(KIND_DECODED, format, current_limit, format_words(format), base, beats);
        expect_queue.push_back(id);
      end
      OUTCOME_DROPPED: begin
        id = new_frame(KIND_DROPPED, format, current_limit, 0, 0, beats);
        expect_dropped++;
      end
      default: begin
        id = new_frame(KIND_DESC_ERROR, 0, current_limit, 0, 0, beats);
        expect_desc_errors++;
      end
    endcase
    for (int beat = 0; beat < beats; beat++) begin
      source_queue.push_back('{sof: beat == 0, data: case_beat(number, beat),
                               last: frames[id].kind == KIND_DECODED && beat == beats - 1,
                               frame: 16'(id)});
    end
    return id;
  endfunction

  // A threshold frame. None carries data of a decoded format, so it is
  // dropped or has a corrupt descriptor.
  function automatic int queue_threshold_frame(int number);
    int beats = extra_length[number];
    int format = decision_format(extra_format[number]);
    int id;
    if (beats == 0) begin
      fail($sformatf("no threshold frame %0d in tests/cases", number));
      return 0;
    end
    if (!current_override[8] && extra_score[number] < current_threshold) begin
      id = new_frame(KIND_DESC_ERROR, 0, current_limit, 0, 0, beats);
      expect_desc_errors++;
    end else begin
      if (format >= 1 && format <= DECODED_FORMATS) begin
        fail($sformatf("threshold frame %0d would be decoded as format %0d", number, format));
      end
      id = new_frame(KIND_DROPPED, format, current_limit, 0, 0, beats);
      expect_dropped++;
    end
    for (int beat = 0; beat < beats; beat++) begin
      source_queue.push_back('{sof: beat == 0, data: case_beat_memory[extra_start[number] + beat][47:0],
                               last: 1'b0, frame: 16'(id)});
    end
    return id;
  endfunction

  // The frame of a threshold record, which must be played at its threshold
  // without an override. The bench's expectation must match the model's.
  function automatic int queue_record(int record);
    int frame = threshold_frame(record);
    int id;
    frame_kind_t kind;
    if (current_threshold != threshold_value(record) || current_override[8]) begin
      fail($sformatf("threshold record %0d played at threshold %0d and override %h", record,
                     current_threshold, current_override));
    end
    if (frame & EXTRA_FRAME) id = queue_threshold_frame(frame & 'h7F);
    else id = queue_case(frame);
    case (threshold_outcome(record))
      OUTCOME_DECODED: kind = KIND_DECODED;
      OUTCOME_DROPPED: kind = KIND_DROPPED;
      default:         kind = KIND_DESC_ERROR;
    endcase
    if (frames[id].kind != kind || frames[id].format != threshold_format(record)) begin
      fail($sformatf("threshold record %0d: the bench expects outcome %s as format %0d, the model %0d as format %0d",
                     record, frames[id].kind.name(), frames[id].format, threshold_outcome(record),
                     threshold_format(record)));
    end
    return id;
  endfunction

  // Waits until the frame's decision has crossed, then checks LAST_FORMAT.
  task automatic check_decision(int id);
    wait_beats(id, frames[id].beats < 1000 ? frames[id].beats : 1000);
    wait_dec_cycles(300);
    wait_copy();
    bus_expect(REG_LAST_FORMAT, last_format_value(frames[id].format, frames[id].limit),
               $sformatf("decision of frame %0d", id));
  endtask

  // Waits until the frame has left and its counts have crossed, then checks
  // LAST_FORMAT, irq, the counters and IRQ_STATUS.
  task automatic check_frame_quiet(int id, string what);
    wait_quiet();
    bus_expect(REG_LAST_FORMAT, last_format_value(frames[id].format, frames[id].limit),
               {what, ", LAST_FORMAT"});
    if (irq !== |(status_expected() & 32'(irq_enable_shadow))) begin
      fail($sformatf("%s: irq %b with IRQ_STATUS %h due and IRQ_ENABLE %h", what, irq, status_expected(),
                     irq_enable_shadow));
    end
    check_counters(what);
    check_status(what);
  endtask

  // WORKLOAD
  // Back-to-back largest frames at eight iterations, with dmd_valid and
  // fs_ready held high.
  task automatic test_workload();
    int first;
    int second;
    allow_cycles(100_000);
    source_fill = 1'b1;
    sink_ready_percent = 100;
    first = queue_case(find_case(SUSTAINED_FORMAT, 0));
    second = queue_case(find_case(SUSTAINED_FORMAT, 1));
    check_decision(first);
    wait_output_done();
    $display("FIGURE frame_cycles %0d", frame_cycles(first));
    $display("INFO frame %0d: load %0d cycles, last word %0d cycles after the next frame's first beat",
             first, frames[first].last_beat_cycle - frames[first].first_cycle + 1,
             frames[first].done_cycle - frames[second].first_cycle);
    $display("INFO frame %0d: %0d cycles from its first beat to its last word",
             second, frame_cycles(second));
    if (steady_frames != 2) begin
      fail($sformatf("%0d of the two workload frames ran with both ports held high", steady_frames));
    end
    source_fill = 1'b0;
    wait_quiet();
    bus_expect(REG_LAST_FORMAT, last_format_value(SUSTAINED_FORMAT, 8), "workload decision");
    check_counters("workload");
    check_status("workload");
  endtask

  // FORMATS
  // Limit of each format's moderate-noise frame. Every limit appears, and
  // the 8PSK frames at eight iterations run with both ports held high, so
  // that their time is checked.
  localparam int FORMAT_LIMITS [DECODED_FORMATS] = '{2, 4, 1, 3, 5, 6, 7, 8, 8, 8, 2, 8};
  localparam int FORMAT_HELD_FRAMES = 4;

  // Cases built so that some decisions hang on a detail of the arithmetic
  // (a value next to zero, a saturation level): case number, its format and
  // the limit at which that shows.
  localparam int EDGE_CASE_COUNT = 5;
  localparam int EDGE_CASES [EDGE_CASE_COUNT][3] = '{'{23, 1, 3}, '{24, 2, 3}, '{25, 1, 4}, '{26, 1, 3},
                                                     '{29, 1, 2}};

  task automatic test_formats();
    int id;
    int number;
    int limit;
    bit held = 1'b0;
    allow_cycles(600_000);
    for (int format = 1; format <= DECODED_FORMATS; format++) begin
      limit = FORMAT_LIMITS[format - 1];
      if (held && limit != 8) wait_output_done();
      held = limit == 8;
      sink_ready_percent = held ? 100 : 90;
      set_limit(limit);
      id = queue_case(find_distinct_case(format));
      check_decision(id);
    end

    // Edge cases
    wait_output_done();
    sink_ready_percent = 90;
    for (int edge_case = 0; edge_case < EDGE_CASE_COUNT; edge_case++) begin
      number = EDGE_CASES[edge_case][0];
      if (number >= case_count || case_outcome(number) != OUTCOME_DECODED || case_override(number) != 0
          || case_format(number) != EDGE_CASES[edge_case][1]) begin
        fail($sformatf("case %0d is not a decoded case of format %0d without override", number,
                       EDGE_CASES[edge_case][1]));
        continue;
      end
      set_limit(EDGE_CASES[edge_case][2]);
      id = queue_case(number);
      check_decision(id);
    end
    wait_quiet();
    if (steady_frames != FORMAT_HELD_FRAMES) begin
      fail($sformatf("%0d frames ran at eight iterations with both ports held high, %0d planned",
                     steady_frames, FORMAT_HELD_FRAMES));
    end
    check_counters("formats");
    check_status("formats");
  endtask

  // FRAME HANDLING
  task automatic test_frames();
    int id;
    int qpsk_wide = find_distinct_case(1);
    int qpsk_tall = find_distinct_case(2);
    allow_cycles(150_000);
    sink_ready_percent = 80;
    set_limit(1);

    // Beats before the first dmd_sof are dropped
    queue_junk(37);
    id = queue_case(qpsk_wide);
    check_decision(id);

    // Frames that are not decoded, between decoded ones
    queue_junk(20);
    id = queue_dropped(13);
    check_decision(id);
    id = queue_dropped(27);
    check_decision(id);
    id = queue_case(find_special(OUTCOME_DROPPED, 1'b0, -1, 0));
    check_decision(id);
    id = queue_case(qpsk_tall);
    check_decision(id);
    id = queue_case(find_special(OUTCOME_DROPPED, 1'b0, -1, 1));
    check_decision(id);

    // Threshold and ties of the correlation
    void'(queue_corrupt(5, 5));
    void'(queue_case(find_special(OUTCOME_DESC_ERROR, 1'b0, 383)));
    void'(queue_case(find_special(OUTCOME_DESC_ERROR, 1'b0, 0)));
    id = queue_dropped(14, 6);
    check_decision(id);
    id = queue_tie(13, 22);
    check_decision(id);
    id = queue_tie(14, 19);
    check_decision(id);
    id = queue_case(find_special(OUTCOME_DECODED, 1'b0, 512));
    check_decision(id);
    id = queue_case(find_special(OUTCOME_DECODED, 1'b0, 496));
    check_decision(id);
    id = queue_case(find_special(OUTCOME_DECODED, 1'b0, 464));
    check_decision(id);

    // ENABLE decides whether OVERRIDE.FORMAT is used
    set_override(32'h00C);
    id = queue_case(find_special(OUTCOME_DECODED, 1'b0, 384));
    check_decision(id);

    // Override to a decoded format, and to formats that are not decoded
    id = find_special(OUTCOME_DECODED, 1'b1);
    set_override(32'h100 | 32'(case_override(id) & 32'h1F));
    id = queue_case(id);
    check_decision(id);
    id = find_special(OUTCOME_DROPPED, 1'b1);
    set_override(32'h100 | 32'(case_override(id) & 32'h1F));
    id = queue_case(id);
    check_decision(id);
    set_override(32'h100 | 32'd13);
    id = queue_dropped(12);
    check_decision(id);
    set_override(32'h100 | 32'd31);
    id = queue_dropped(7);
    check_decision(id);
    set_override(32'h100 | 32'd28);
    id = queue_dropped(2);
    check_decision(id);

    // Override on a corrupt descriptor
    id = find_special(OUTCOME_DECODED, 1'b1, 0);
    set_override(32'h100 | 32'(case_override(id) & 32'h1F));
    id = queue_case(id);
    check_decision(id);
    set_override(32'h0);

    // Early and repeated dmd_sof, in the descriptor and before and after
    // the decision
    void'(queue_cut(qpsk_tall, 3));
    void'(queue_cut(qpsk_wide, 1));
    void'(queue_cut(qpsk_wide, 40));
    void'(queue_cut(qpsk_wide, 1300));
    id = queue_case(qpsk_tall);
    check_decision(id);
    queue_junk(50);
    wait_quiet();

    // Every record of the threshold table. A record at 4095 is written as
    // 0x10180, which must saturate: the field alone would give 384.
    allow_cycles(100_000);
    set_irq_enable(4'h4);
    for (int record = 0; record < threshold_count; record++) begin
      logic [31:0] data = threshold_value(record) == THRESHOLD_MAX ? 32'h0001_0180 : 32'(threshold_value(record));
      set_threshold(data);
      bus_expect(REG_DESC_THRESHOLD, 32'(threshold_value(record)), $sformatf("threshold record %0d", record));
      id = queue_record(record);
      check_frame_quiet(id, $sformatf("threshold record %0d (frame %h, S = %0d, threshold %0d)", record,
                                      threshold_frame(record), threshold_score(record),
                                      threshold_value(record)));
    end

    // The override replaces a decision that the threshold made corrupt
    set_threshold(THRESHOLD_MAX);
    set_override(32'h101);
    id = queue_case(qpsk_wide);
    check_frame_quiet(id, "override on a descriptor below the threshold");
    set_override(32'h100 | 32'd13);
    id = queue_threshold_frame(1);
    check_frame_quiet(id, "override to a dropped format on a descriptor below the threshold");
    set_override(32'h0);
    set_threshold(THRESHOLD_RESET);
    set_irq_enable(4'h0);

    // Frame number wrap
    allow_cycles(400_000);
    source_gap_percent = 0;
    sink_ready_percent = 100;
    for (int frame = 0; frame < FRAME_NUMBER_WRAP + 2; frame++) void'(queue_case(qpsk_wide));
    wait_quiet();
    check_counters("frames");
    check_status("frames");
  endtask

  // STALLS
  // Random gaps on both ports, then fs_ready held low across the next
  // frame's load and the time its first inner pass would take.
  task automatic test_stalls();
    int first;
    int second;
    int third;
    int fourth;
    allow_cycles(150_000);
    set_limit(1);

    source_gap_percent = 40;
    sink_ready_percent = 30;
    first = queue_case(find_distinct_case(SUSTAINED_FORMAT));
    check_decision(first);
    wait_output_done();

    source_gap_percent = 10;
    sink_ready_percent = 95;
    second = queue_case(find_distinct_case(4));
    third = queue_case(find_distinct_case(6));
    check_decision(second);
    while (!(expect_queue.size() > 0 && expect_queue[0] == second && words_seen >= 10)) begin
      @(posedge dec_clk);
    end
    sink_stall = 1'b1;
    while (frames[third].last_beat_cycle < 0) @(posedge dec_clk);
    wait_dec_cycles(format_inner_steps(frames[third].format) + 1000);
    sink_stall = 1'b0;

    // The next stall starts before the frame's first word
    while (expect_queue.size() > 0 && expect_queue[0] == second) @(posedge dec_clk);
    sink_stall = 1'b1;
    fourth = queue_case(find_distinct_case(3));
    while (frames[fourth].last_beat_cycle < 0) @(posedge dec_clk);
    wait_dec_cycles(format_inner_steps(frames[fourth].format) + 1000);
    sink_stall = 1'b0;

    wait_quiet();
    check_counters("stalls");
    check_status("stalls");
  endtask

  // BUS
  logic [3:0]  model_ctrl;
  logic [31:0] model_override;
  logic [3:0]  model_enable;
  logic [11:0] model_threshold;

  function automatic logic [3:0] saturate_limit(logic [31:0] data);
    return data[3:0] == 0 ? 4'd1 : data[3:0] > 8 ? 4'd8 : data[3:0];
  endfunction

  // What a read returns in a quiet block, with the writes before it applied
  function automatic logic [31:0] model_read(logic [11:0] address);
    case (address[11:2])
      REG_ID[11:2]:         return ID_VALUE;
      REG_CTRL[11:2]:       return 32'(model_ctrl);
      REG_OVERRIDE[11:2]:   return model_override;
      REG_IRQ_ENABLE[11:2]: return 32'(model_enable);
      REG_DESC_THRESHOLD[11:2]: return 32'(model_threshold);
      default:              return 32'h0;
    endcase
  endfunction

  function automatic void model_write(logic [11:0] address, logic [31:0] data);
    case (address[11:2])
      REG_CTRL[11:2]:       model_ctrl = saturate_limit(data);
      REG_OVERRIDE[11:2]:   model_override = data & 32'h11F;
      REG_IRQ_ENABLE[11:2]: model_enable = data[3:0];
      REG_DESC_THRESHOLD[11:2]: model_threshold = 12'(threshold_written(data));
      default: ;
    endcase
  endfunction

  function automatic logic [11:0] random_address();
    if ($urandom_range(9) < 7) return 12'(4 * $urandom_range(REG_DESC_THRESHOLD[11:2]));
    return 12'(4 * $urandom_range(1023, REG_UNMAPPED[11:2]));
  endfunction

  // Random back-to-back reads, writes, IDLE, BUSY and unselected cycles,
  // checked against the register model.
  task automatic random_bus_traffic(int count);
    logic [31:0] expected [$];
    bus_op_t op;
    bus_results.delete();
    bus_irq_results.delete();
    for (int i = 0; i < count; i++) begin
      logic [11:0] address = random_address();
      logic [31:0] data = $urandom;
      if ($urandom_range(3) == 0) data[3:0] = 4'($urandom_range(9));
      if (address[11:2] == REG_DESC_THRESHOLD[11:2] && $urandom_range(1)) data[31:12] = '0;
      case ($urandom_range(9))
        0, 1, 2, 3: begin
          op = bus_op(1'b0, address);
          expected.push_back(model_read(address));
        end
        4, 5, 6: begin
          op = bus_op(1'b1, address, data);
          model_write(address, data);
        end
        7: op = bus_idle(1'b1, TRANS_IDLE);
        8: op = bus_idle(1'b1, TRANS_BUSY);
        default: begin
          op = bus_op(1'($urandom_range(1)), address, data);
          op.select = 1'b0;
        end
      endcase
      if (op.trans == TRANS_NONSEQ && $urandom_range(1)) op.trans = TRANS_SEQ;
      bus_ops.push_back(op);
    end
    @(posedge hclk);
    bus_run();
    if (bus_results.size() != expected.size()) begin
      fail($sformatf("%0d reads returned, %0d issued", bus_results.size(), expected.size()));
    end
    foreach (expected[i]) begin
      if (i < bus_results.size() && bus_results[i] !== expected[i]) begin
        fail($sformatf("read %0d of the random sequence returned %h, expected %h", i, bus_results[i],
                       expected[i]));
      end
    end
  endtask

  // Writes of DESC_THRESHOLD beside the walk of single bits
  localparam logic [31:0] THRESHOLD_WRITES [10] = '{32'h0, 32'h17F, 32'h180, 32'h1FF, 32'h800, 32'hAAA, 32'hFFF,
                                                    32'h0001_0180, 32'hFFFF_F000, 32'h8000_0555};

  task automatic test_bus();
    logic [31:0] value;
    int id;
    int number;
    int dropped_before;
    int dropped_seen = 0;
    int desc_seen = 0;
    int reads = 0;
    longint start;
    allow_cycles(100_000);

    // Reset values, and unmapped addresses
    bus_expect(REG_ID, ID_VALUE, "ID");
    bus_expect(REG_CTRL, 32'h8, "CTRL reset");
    bus_expect(REG_OVERRIDE, 32'h0, "OVERRIDE reset");
    bus_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    bus_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    check_counters("reset");
    bus_expect(REG_LAST_FORMAT, 32'h0, "LAST_FORMAT reset");
    bus_expect(REG_DESC_THRESHOLD, 32'(THRESHOLD_RESET), "DESC_THRESHOLD reset");
    bus_expect(REG_UNMAPPED, 32'h0, "unmapped 0x02C");
    bus_expect(12'hFFC, 32'h0, "unmapped 0xFFC");
    bus_expect(12'h003, ID_VALUE, "ID at a byte address");

    // Saturation and unused bits
    for (int data = 0; data < 16; data++) begin
      bus_write(REG_CTRL, 32'hFFFF_FFF0 | 32'(data));
      bus_expect(REG_CTRL, 32'(saturate_limit(32'(data))), $sformatf("CTRL written %0d", data));
    end
    bus_write(REG_OVERRIDE, 32'hFFFF_FFFF);
    bus_expect(REG_OVERRIDE, 32'h11F, "OVERRIDE unused bits");
    bus_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    bus_expect(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE unused bits");

    // DESC_THRESHOLD keeps bits 11:0 and saturates on any of bits 31:12
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      bus_write(REG_DESC_THRESHOLD, 32'h1 << bit_index);
      bus_expect(REG_DESC_THRESHOLD, 32'(threshold_written(32'h1 << bit_index)),
                 $sformatf("DESC_THRESHOLD written with bit %0d", bit_index));
    end
    foreach (THRESHOLD_WRITES[i]) begin
      bus_write(REG_DESC_THRESHOLD, THRESHOLD_WRITES[i]);
      bus_expect(REG_DESC_THRESHOLD, 32'(threshold_written(THRESHOLD_WRITES[i])),
                 $sformatf("DESC_THRESHOLD written with %h", THRESHOLD_WRITES[i]));
    end
    bus_write(REG_DESC_THRESHOLD | 12'h3, 32'h123);
    bus_expect(REG_DESC_THRESHOLD | 12'h1, 32'h123, "DESC_THRESHOLD at byte addresses");

    // Writes to read-only and unmapped addresses are ignored
    bus_write(REG_ID, 32'h0);
    bus_write(REG_FRAMES_DONE, 32'hFFFF);
    bus_write(REG_LAST_FORMAT, 32'hFFFF);
    bus_write(REG_UNMAPPED, 32'hFFFF_FFFF);
    bus_write(12'h404, 32'h1);
    bus_expect(REG_ID, ID_VALUE, "ID after a write");
    bus_expect(REG_FRAMES_DONE, 32'h0, "FRAMES_DONE after a write");
    bus_expect(REG_LAST_FORMAT, 32'h0, "LAST_FORMAT after a write");
    bus_expect(REG_UNMAPPED, 32'h0, "unmapped 0x02C after a write");
    bus_expect(REG_CTRL, 32'h8, "CTRL after writes elsewhere");
    bus_expect(REG_DESC_THRESHOLD, 32'h123, "DESC_THRESHOLD after writes elsewhere");

    // Back to back with random attributes, IDLE, BUSY and unselected cycles
    model_ctrl = 4'd8;
    model_override = 32'h11F;
    model_enable = 4'hF;
    model_threshold = 12'h123;
    bus_random_attributes = 1'b1;
    random_bus_traffic(400);
    bus_random_attributes = 1'b0;

    // A transfer held in its address phase by hready
    fork
      begin
        @(posedge hclk);
        bus_hold <= #(DRIVE_DELAY_NS) 1'b1;
        repeat (3) @(posedge hclk);
        bus_hold <= #(DRIVE_DELAY_NS) 1'b0;
      end
      begin
        @(posedge hclk);
        bus_results.delete();
        bus_ops.push_back(bus_op(1'b0, REG_IRQ_STATUS));
        bus_ops.push_back(bus_op(1'b1, REG_CTRL, 32'h6));
        bus_ops.push_back(bus_op(1'b0, REG_CTRL));
        bus_run();
      end
    join
    if (bus_results.size() != 2 || bus_results[1] !== 32'h6) begin
      fail("CTRL not written once after a transfer held by hready");
    end
    bus_write(REG_OVERRIDE, 32'h0);
    current_override = '0;
    bus_write(REG_IRQ_ENABLE, 32'h0);
    irq_enable_shadow = 4'h0;
    irq_enable_written = bus_cycle;
    bus_write(REG_DESC_THRESHOLD, 32'(THRESHOLD_RESET));
    current_threshold = THRESHOLD_RESET;
    set_limit(1);

    // irq follows IRQ_ENABLE one cycle after the register changes
    void'(queue_dropped(20));
    wait_source_idle();
    wait_dec_cycles(300);
    wait_copy();
    if (irq) fail("irq high with IRQ_ENABLE at 0");
    bus_write(REG_IRQ_ENABLE, 32'h2);
    if (irq) fail("irq high in the cycle that IRQ_ENABLE is written");
    @(posedge hclk);
    if (irq) fail("irq high in the cycle after IRQ_ENABLE is written");
    @(posedge hclk);
    if (!irq) fail("irq low two cycles after IRQ_ENABLE is written with DROPPED pending");
    irq_enable_shadow = 4'h2;
    bus_write(REG_IRQ_ENABLE, 32'h0);
    @(posedge hclk);
    if (!irq) fail("irq fell before IRQ_ENABLE changed");
    @(posedge hclk);
    if (irq) fail("irq high one cycle after IRQ_ENABLE is cleared");
    irq_enable_shadow = 4'h0;
    irq_enable_written = bus_cycle;
    set_irq_enable(4'h2);
    repeat (2) @(posedge hclk);
    bus_read(REG_IRQ_STATUS, value);
    if (value !== 32'h2) fail($sformatf("IRQ_STATUS %h, expected DROPPED", value));
    if (bus_irq_results[0] !== 1'b1) fail("irq low at the end of a read that returned an enabled bit");
    repeat (2) @(posedge hclk);
    if (irq) fail("irq still high two cycles after the read of IRQ_STATUS");
    status_checked();

    // Events in the cycles of back-to-back IRQ_STATUS reads. irq at the end
    // of each read matches what the read returned, and no event is lost.
    set_irq_enable(4'h6);
    dropped_before = expect_dropped;
    for (int frame = 0; frame < 14; frame++) begin
      if (frame % 4 == 3) void'(queue_corrupt(3, 2, 150 + $urandom_range(100)));
      else void'(queue_dropped($urandom_range(FORMAT_COUNT, DECODED_FORMATS + 1), 31,
                               150 + $urandom_range(100)));
      queue_junk($urandom_range(700, 400));
    end
    start = cycle;
    while (!source_idle() || cycle < start + 200) begin
      bus_results.delete();
      bus_irq_results.delete();
      repeat (8) bus_ops.push_back(bus_op(1'b0, REG_IRQ_STATUS));
      @(posedge hclk);
      bus_run();
      reads += bus_results.size();
      foreach (bus_results[i]) begin
        if (bus_results[i][STATUS_DROPPED]) dropped_seen++;
        if (bus_results[i][STATUS_DESC_ERROR]) desc_seen++;
        if (bus_results[i] & 32'hFFFF_FFF9) begin
          fail($sformatf("IRQ_STATUS %h, only DROPPED or DESC_ERROR can be set", bus_results[i]));
        end
        if (bus_irq_results[i] !== |(bus_results[i][3:0] & 4'h6)) begin
          fail($sformatf("irq %b at the end of a read that returned IRQ_STATUS %h", bus_irq_results[i],
                         bus_results[i]));
        end
      end
    end
    wait_dec_cycles(300);
    wait_copy();
    bus_read(REG_IRQ_STATUS, value);
    if (value[STATUS_DROPPED]) dropped_seen++;
    if (value[STATUS_DESC_ERROR]) desc_seen++;
    if (dropped_seen != expect_dropped - dropped_before) begin
      fail($sformatf("%0d DROPPED events read, %0d frames dropped", dropped_seen,
                     expect_dropped - dropped_before));
    end
    if (desc_seen != expect_desc_errors) begin
      fail($sformatf("%0d DESC_ERROR events read, %0d corrupt descriptors", desc_seen,
                     expect_desc_errors));
    end
    $display("INFO %0d back-to-back reads of IRQ_STATUS returned %0d DROPPED and %0d DESC_ERROR events",
             reads, dropped_seen, desc_seen);
    status_checked();
    check_counters("bus");
    bus_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS at the end");

    // Settings written while the decoder is idle must reach the next frame.
    // The limit and a threshold one above the case's correlation make it a
    // corrupt descriptor, and then the threshold at the correlation lets it
    // decode at that limit.
    allow_cycles(50_000);
    number = find_distinct_case(1);
    set_irq_enable(4'h4);
    wait_quiet();
    bus_write(REG_CTRL, 32'h2);
    current_limit = 2;
    set_threshold(case_score(number) + 1);
    id = queue_case(number);
    check_frame_quiet(id, "threshold written while idle, one above the correlation");
    set_threshold(case_score(number));
    id = queue_case(number);
    check_frame_quiet(id, "threshold written while idle, at the correlation");
    set_irq_enable(4'h0);
  endtask

  // RESET TESTS
  // Two frames in flight with random gaps and stalls
  function automatic void start_traffic();
    source_gap_percent = $urandom_range(20);
    sink_ready_percent = $urandom_range(100, 40);
    void'(queue_case(find_distinct_case(1)));
    void'(queue_case(find_distinct_case(5)));
  endfunction

  function automatic real random_fraction();
    return 0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0;
  endfunction

  // Decoder reset at a random point of a cycle, held for its minimum time,
  // with the next frame on the port from before the release.
  task automatic pulse_decoder_reset_with_frame(output int id);
    @(posedge dec_clk);
    #(dec_period_ns * random_fraction());
    dec_rst_n = 1'b0;
    decoder_reset_bookkeeping();
    source_gap_percent = 0;
    sink_ready_percent = 100;
    id = queue_case(find_distinct_case(1));
    #(decoder_reset_low_ns());
    dec_rst_n = 1'b1;
  endtask

  // The frame offered across a decoder reset must be taken from the first
  // edge after the release at which dmd_ready is high, one beat at every
  // edge, so that its decision comes as early as the design allows.
  bit reset_figure_printed = 1'b0;

  task automatic watch_first_frame(int id);
    int edges = 1;
    longint ready_cycle;

    // The release is found at the edges. With a wait on dec_rst_n here, the
    // design in Verilator missed the pin's fall and kept dmd_ready high.
    do @(posedge dec_clk); while (!dec_rst_n);
    while (!dmd_ready && edges < 100) begin
      @(posedge dec_clk);
      edges++;
    end
    ready_cycle = cycle;
    if (!dmd_ready) begin
      fail($sformatf("dmd_ready still low %0d edges after dec_rst_n rose", edges));
      return;
    end
    if (!dmd_valid || !dmd_sof) begin
      fail($sformatf("no dmd_sof offered at the first edge with dmd_ready high after dec_rst_n rose"));
    end
    for (int beat = 1; beat < frames[id].beats; beat++) begin
      @(posedge dec_clk);
      if (!(dmd_valid && dmd_ready)) begin
        fail($sformatf("beat %0d of frame %0d not taken %0d edges after its first (dmd_valid %b, dmd_ready %b)",
                       beat, id, beat, dmd_valid, dmd_ready));
        return;
      end
    end
    @(posedge dec_clk);
    if (frames[id].first_cycle != ready_cycle || frames[id].beats_taken != frames[id].beats) begin
      fail($sformatf("frame %0d: first beat at cycle %0d and %0d of %0d beats taken, dmd_ready first high at cycle %0d",
                     id, frames[id].first_cycle, frames[id].beats_taken, frames[id].beats, ready_cycle));
    end
    if (!reset_figure_printed) $display("FIGURE reset_to_first_beat_cycles %0d", edges);
    reset_figure_printed = 1'b1;
    $display("INFO frame %0d: first beat taken at edge %0d after dec_rst_n rose, %0d beats back to back",
             id, edges, frames[id].beats);
  endtask

  // Decoder reset with a case offered from before the release and a
  // transfer whose address phase is on the first hclk edge after it. A
  // threshold write there applies to the case.
  task automatic pulse_decoder_reset_with_access(int number, bus_op_t op, output int id);
    realtime release_ns;

    // The case is judged with the programmed values only if the copy comes
    // before its decision, 233 cycles after the release at the earliest
    if (decoder_reset_copy_ns(decoder_reset_low_ns()) > 232 * dec_period_ns) begin
      fail($sformatf("the copy after a decoder reset may take %0.1f ns, after the first frame's decision",
                     decoder_reset_copy_ns(decoder_reset_low_ns())));
    end
    @(posedge dec_clk);
    #(dec_period_ns * random_fraction());
    dec_rst_n = 1'b0;

    // From a quiet state every counter that is not 0 sets its status bit
    if (done_count != 0) status_done_seen = -1;
    if (expect_dropped != 0) status_dropped_seen = -1;
    if (expect_desc_errors != 0) status_desc_seen = -1;
    if (expect_partial != 0) status_partial_seen = -1;
    decoder_reset_bookkeeping();
    source_gap_percent = 0;
    sink_ready_percent = 100;
    if (op.write && op.address[11:2] == REG_DESC_THRESHOLD[11:2]) current_threshold = threshold_written(op.data);
    id = queue_case(number);
    release_ns = $realtime + decoder_reset_low_ns();
    bus_results.delete();
    fork
      begin
        #(decoder_reset_low_ns());
        dec_rst_n = 1'b1;
      end
      begin
        @(posedge hclk);
        while ($realtime + HCLK_PERIOD_NS < release_ns) @(posedge hclk);
        bus_ops.push_back(op);
        bus_run();
      end
      watch_first_frame(id);
    join
  endtask

  task automatic test_dec_reset();
    int id;
    int number;
    int above;
    logic [31:0] value;
    allow_cycles(200_000);
    set_limit(1);
    set_irq_enable(4'hF);

    // From random traffic states
    for (int round = 0; round < 3; round++) begin
      start_traffic();
      wait_dec_cycles($urandom_range(9000));
      pulse_decoder_reset_with_frame(id);
      check_decision(id);
      wait_quiet();
      check_counters($sformatf("decoder reset %0d", round));
      bus_read(REG_IRQ_STATUS, value);
      status_checked();
    end

    // In a quiet state, every counter that is not 0 sets its status bit once
    void'(queue_dropped(16));
    void'(queue_cut(find_distinct_case(1), 3));
    void'(queue_case(find_distinct_case(3)));
    wait_quiet();
    check_counters("before a quiet decoder reset");
    check_status("before a quiet decoder reset");
    pulse_decoder_reset(0.7);
    wait_copy();
    if (!irq) fail("irq low after a decoder reset cleared counters");
    check_status("after a quiet decoder reset");
    check_counters("after a quiet decoder reset");
    bus_expect(REG_CTRL, 32'h1, "CTRL after a decoder reset");
    id = queue_case(find_distinct_case(2));
    check_decision(id);
    wait_quiet();
    check_counters("after a quiet decoder reset and one frame");

    // Settings written after the copy that followed the reset
    // The frame above was judged with that copy, so each write below needs a
    // copy of its own. Each frame is queued after the bench's copy allowance
    // and decided some 230 cycles after its first beat, so the write leads
    // the decision by about seven times the settings copy latency and a
    // longer latency would still fit.
    set_limit(2);
    id = queue_case(find_distinct_case(1));
    check_decision(id);
    set_override(32'h100 | 32'd13);
    id = queue_probe();
    check_decision(id);
    set_override(32'h0);
    set_threshold(extra_score[0] + 1);
    id = queue_threshold_frame(0);
    check_decision(id);
    set_limit(1);
    set_threshold(THRESHOLD_RESET);
    wait_quiet();
    check_counters("after settings written after a decoder reset");

    // A threshold one above the case's correlation across a decoder reset,
    // with a read of it on the first hclk edge after the release. The
    // decoder restarts at 384, which would accept the case, and must take
    // the programmed value again before the decision.
    allow_cycles(50_000);
    check_status("before a decoder reset with a threshold");
    number = find_distinct_case(1);
    above = case_score(number) + 1;
    set_threshold(above);
    pulse_decoder_reset_with_access(number, bus_op(1'b0, REG_DESC_THRESHOLD), id);
    if (bus_results.size() != 1 || bus_results[0] !== 32'(above)) begin
      fail($sformatf("DESC_THRESHOLD read on the first edge after a decoder reset returned %h, expected %h",
                     bus_results.size() > 0 ? bus_results[0] : 32'hDEAD_BEEF, above));
    end
    check_frame_quiet(id, "decoder reset with the threshold above the correlation");

    // The same with a write of the correlation on that edge
    pulse_decoder_reset_with_access(number, bus_op(1'b1, REG_DESC_THRESHOLD, 32'(case_score(number))), id);
    check_frame_quiet(id, "decoder reset with a threshold write on the first edge after it");
    bus_expect(REG_DESC_THRESHOLD, 32'(case_score(number)), "DESC_THRESHOLD after a decoder reset");

    // A case below 384 with the threshold programmed at its correlation and
    // the limit at 1. The decoder restarts at 384, which would make it
    // corrupt, and at limit 8, which LAST_FORMAT would show.
    number = find_special(OUTCOME_DESC_ERROR, 1'b0, THRESHOLD_RESET - 1);
    set_threshold(case_score(number));
    pulse_decoder_reset_with_access(number, bus_op(1'b0, REG_CTRL), id);
    if (bus_results.size() != 1 || bus_results[0] !== 32'(current_limit)) begin
      fail($sformatf("CTRL read on the first edge after a decoder reset returned %h, expected %h",
                     bus_results.size() > 0 ? bus_results[0] : 32'hDEAD_BEEF, current_limit));
    end
    if (frames[id].kind != KIND_DECODED || current_limit == 8) begin
      fail($sformatf("case %0d at threshold %0d and limit %0d is not a decoded frame at a limit other than 8",
                     number, current_threshold, current_limit));
    end
    check_frame_quiet(id, "decoder reset with the threshold at a correlation below 384");
    set_threshold(THRESHOLD_RESET);
  endtask

  // Bus reset with a threshold frame taken on the first dec_clk edge after
  // the release and a transfer on the first hclk edge after it. A threshold
  // write there applies to the frame.
  task automatic pulse_bus_reset_with_access(int number, bus_op_t op, output int id);
    realtime release_ns;
    @(posedge hclk);
    hresetn <= #(DRIVE_DELAY_NS) 1'b0;
    bus_drive_idle();
    bus_reset_bookkeeping();
    if (op.write && op.address[11:2] == REG_DESC_THRESHOLD[11:2]) current_threshold = threshold_written(op.data);
    source_gap_percent = 0;
    release_ns = $realtime + bus_reset_edges() * HCLK_PERIOD_NS + DRIVE_DELAY_NS;
    source_start_ns = release_ns;
    id = queue_threshold_frame(number);
    repeat (bus_reset_edges()) @(posedge hclk);
    hresetn <= #(DRIVE_DELAY_NS) 1'b1;
    bus_results.delete();
    bus_ops.push_back(op);
    bus_run();
    while (frames[id].first_cycle < 0) @(posedge dec_clk);
    if (sof_ns < release_ns || sof_ns > release_ns + dec_period_ns) begin
      fail($sformatf("frame %0d started %0.1f ns after hresetn rose, not on the first dec_clk edge", id,
                     sof_ns - release_ns));
    end
  endtask

  task automatic test_bus_reset();
    int first;
    int second;
    int above;
    logic [31:0] value;
    allow_cycles(150_000);
    set_limit(1);
    set_irq_enable(4'hF);
    sink_ready_percent = 70;

    // A dropped frame first, so that FRAMES_DROPPED is not 0 at every reset
    // below and no later event sets its status bit
    first = queue_probe();
    check_decision(first);

    // During a load after its decision, with a transfer on the first edge
    first = queue_case(find_distinct_case(1));
    second = queue_case(find_distinct_case(6));
    wait_beats(first, $urandom_range(1900, 1000));
    pulse_bus_reset();
    bus_results.delete();
    bus_ops.push_back(bus_op(1'b1, REG_CTRL, 32'h1));
    bus_ops.push_back(bus_op(1'b0, REG_CTRL));
    bus_run();
    current_limit = 1;
    if (bus_results.size() != 1 || bus_results[0] !== 32'h1) begin
      fail("transfer on the first edge after hresetn rose was not taken");
    end
    bus_expect(REG_OVERRIDE, 32'h0, "OVERRIDE after a bus reset");
    bus_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a bus reset");
    if (irq) fail("irq high after a bus reset");
    check_decision(second);

    // During the output of the second frame, in a read's wait state
    while (!(expect_queue.size() > 0 && expect_queue[0] == second && words_seen > 20)) begin
      @(posedge dec_clk);
    end
    fork
      begin
        @(posedge hclk);
        bus_ops.push_back(bus_op(1'b0, REG_ID));
        bus_run();
      end
      begin
        @(posedge hclk);
        @(posedge hclk);
        pulse_bus_reset();
      end
    join
    bus_expect(REG_ID, ID_VALUE, "ID after a bus reset in a read");
    wait_copy();
    bus_expect(REG_CTRL, 32'h8, "CTRL after a bus reset");
    wait_quiet();
    check_counters("after bus resets");
    bus_expect(REG_LAST_FORMAT, last_format_value(6, 1), "LAST_FORMAT after bus resets");

    // Status after the reset in the output: DROPPED comes only from the
    // copy's return to the decoder's count
    set_irq_enable(4'hF);
    repeat (2) @(posedge hclk);
    if (irq !== |status_expected()) begin
      fail($sformatf("irq %b two cycles after IRQ_ENABLE was written with IRQ_STATUS %h due after a bus reset",
                     irq, status_expected()));
    end
    bus_read(REG_IRQ_STATUS, value);
    if (value !== status_expected()) begin
      fail($sformatf("IRQ_STATUS %h after a bus reset during the output, expected %h", value,
                     status_expected()));
    end
    if (bus_irq_results.size() == 0 || bus_irq_results[0] !== |value[3:0]) begin
      fail("irq at the end of the IRQ_STATUS read after a bus reset differs from the returned bits");
    end
    status_checked();
    bus_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS read twice after a bus reset");
    repeat (2) @(posedge hclk);
    if (irq) fail("irq high after the read that cleared IRQ_STATUS");

    // In a quiet state no counter changes, so every bit comes from the
    // refresh. The decoder takes the reset values once they have crossed.
    set_override(32'h100 | 32'd17);
    pulse_bus_reset();
    set_limit(2);
    check_status("after a bus reset in a quiet state");
    first = queue_dropped(23);
    check_decision(first);
    check_status("after the last bus reset");

    // A threshold one above the probe's correlation across a bus reset, with
    // the probe taken on the first dec_clk edge after the release. With a
    // read on the first hclk edge the reset value must reach the decoder
    // before the decision, and with a write there the written value must.
    allow_cycles(50_000);
    above = extra_score[0] + 1;
    set_threshold(above);
    first = queue_threshold_frame(0);
    check_frame_quiet(first, "probe before a bus reset with a threshold");
    pulse_bus_reset_with_access(0, bus_op(1'b0, REG_DESC_THRESHOLD), first);
    if (bus_results.size() != 1 || bus_results[0] !== 32'(THRESHOLD_RESET)) begin
      fail($sformatf("DESC_THRESHOLD read on the first edge after a bus reset returned %h",
                     bus_results.size() > 0 ? bus_results[0] : 32'hDEAD_BEEF));
    end
    check_frame_quiet(first, "probe after a bus reset with the threshold above its correlation");
    pulse_bus_reset_with_access(0, bus_op(1'b1, REG_DESC_THRESHOLD, 32'(above)), first);
    check_frame_quiet(first, "probe after a bus reset with a threshold write on the first edge");

    test_dec_reset_bus_held();
    test_counts_across_bus_reset();
  endtask

  task automatic test_both_resets();
    int id;
    allow_cycles(150_000);
    for (int round = 0; round < 2; round++) begin
      set_limit(1);
      set_irq_enable(4'hF);
      start_traffic();
      wait_dec_cycles($urandom_range(8000, 500));

      // Both low together, each for its minimum time
      @(posedge hclk);
      hresetn <= #(DRIVE_DELAY_NS) 1'b0;
      bus_drive_idle();
      #(dec_period_ns * random_fraction());
      dec_rst_n = 1'b0;
      decoder_reset_bookkeeping();
      bus_reset_bookkeeping();
      current_limit = 1;
      source_gap_percent = 0;
      sink_ready_percent = 100;
      id = queue_case(find_distinct_case(1));
      fork
        begin
          #(decoder_reset_low_ns());
          dec_rst_n = 1'b1;
        end
        begin
          repeat (bus_reset_edges()) @(posedge hclk);
          hresetn <= #(DRIVE_DELAY_NS) 1'b1;
          bus_ops.push_back(bus_op(1'b1, REG_CTRL, 32'h1));
          bus_run();
        end
      join
      bus_expect(REG_OVERRIDE, 32'h0, "OVERRIDE after both resets");
      bus_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
      check_decision(id);
      wait_quiet();
      check_counters($sformatf("both resets %0d", round));
      check_status($sformatf("both resets %0d", round));
    end
  endtask

  // DECODER RESET WHILE THE BUS IS IN RESET
  // With hresetn low the settings copy cannot run, so after a decoder reset
  // the decoder holds the copy's reset values (limit 8, no override,
  // threshold 384) until the bus is released. Before the bus reset the
  // decoder is given a limit of 2, a threshold of 383 and an override, so
  // that a frame judged with any of them shows at the ports.
  localparam int HELD_LIMIT = 2;
  localparam logic [31:0] HELD_OVERRIDE = 32'h10D;

  task automatic test_dec_reset_bus_held();
    int below = find_special(OUTCOME_DESC_ERROR, 1'b0, THRESHOLD_RESET - 1);
    int exact = find_special(OUTCOME_DECODED, 1'b0, THRESHOLD_RESET);
    int distinct = find_distinct_case(1);
    int id;
    int decoded [$];
    bit same = 1'b1;
    allow_cycles(150_000);
    sink_ready_percent = 100;

    // The limit must show in the words of the third frame
    for (int word = 0; word < case_words(distinct); word++) begin
      if (case_word_memory[case_word_base(distinct, HELD_LIMIT) + word]
          !== case_word_memory[case_word_base(distinct, 8) + word]) same = 1'b0;
    end
    if (same) fail($sformatf("case %0d has the same words at limits %0d and 8", distinct, HELD_LIMIT));

    // Settings that differ from the reset values, seen on one frame
    set_limit(HELD_LIMIT);
    set_threshold(case_score(below));
    id = queue_case(below);
    if (frames[id].kind != KIND_DECODED) fail($sformatf("case %0d is not decoded at threshold %0d", below,
                                                         current_threshold));
    check_frame_quiet(id, "before the bus reset");
    set_override(HELD_OVERRIDE);

    // Bus reset held, hclk running
    @(posedge hclk);
    hresetn <= #(DRIVE_DELAY_NS) 1'b0;
    bus_drive_idle();
    bus_reset_bookkeeping();
    repeat (8) @(posedge hclk);

    // Decoder reset alone, then frames on the reset values
    pulse_decoder_reset(random_fraction());
    current_limit = 8;
    current_override = '0;
    current_threshold = THRESHOLD_RESET;
    source_gap_percent = 0;
    id = queue_case(below);
    if (frames[id].kind != KIND_DESC_ERROR) fail($sformatf("case %0d is not corrupt at 384", below));
    decoded.push_back(queue_case(exact));
    decoded.push_back(queue_case(distinct));
    foreach (decoded[i]) begin
      if (frames[decoded[i]].kind != KIND_DECODED || frames[decoded[i]].limit != 8) begin
        fail($sformatf("frame %0d is not decoded at limit 8", decoded[i]));
      end
    end
    wait_source_idle();
    wait_output_done();
    wait_dec_cycles(400);
    if (hresetn !== 1'b0) fail("hresetn rose before the frames had left");
    $display("INFO %0d frames decoded and one corrupt descriptor while hresetn was low, %0d cycles after the decoder reset",
             decoded.size(), cycle - frames[id].first_cycle);

    // Bus released: registers at reset, copies back to the decoder's counts
    @(posedge hclk);
    hresetn <= #(DRIVE_DELAY_NS) 1'b1;
    wait_copy();
    if (irq !== 1'b0) fail("irq high after the bus reset with IRQ_ENABLE at 0");
    bus_expect(REG_DESC_THRESHOLD, 32'(THRESHOLD_RESET), "DESC_THRESHOLD after the bus reset");
    bus_expect(REG_CTRL, 32'h8, "CTRL after the bus reset");
    bus_expect(REG_OVERRIDE, 32'h0, "OVERRIDE after the bus reset");
    bus_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the bus reset");
    check_counters("after the bus reset");
    set_irq_enable(4'hF);
    repeat (3) @(posedge hclk);
    if (irq !== |status_expected()) begin
      fail($sformatf("irq %b after IRQ_ENABLE was written, with IRQ_STATUS %h due", irq, status_expected()));
    end
    check_status("after the bus reset");
    repeat (3) @(posedge hclk);
    if (irq !== 1'b0) fail("irq high after IRQ_STATUS was read");
  endtask

  // COUNTS DURING A LONG BUS RESET
  // After both resets, two frames are cut in their descriptors and a format
  // 14 frame is dropped. hresetn is then held low for 5.3 us, and in its
  // first 2.8 us 14 more frames are cut and a format 23 frame is dropped.
  // From the first hclk edge after the release one register is read back to
  // back: the counter gives 0 until its copy returns and then the decoder's
  // count, never the count of before the reset, LAST_FORMAT likewise, and
  // each bit of IRQ_STATUS comes once.
  localparam int LONG_RESET_EDGES = 212;
  localparam int LONG_RESET_CUTS = 14;
  localparam int LONG_RESET_READS = 24;
  localparam real LONG_RESET_COUNTING_NS = 2800.0;

  task automatic test_counts_across_bus_reset();
    int          cut_case = find_distinct_case(1);
    int          id;
    longint      fall_cycle;
    logic [11:0] register;
    logic [31:0] final_value;
    logic [31:0] value;
    int          returned;
    bit          wrong;
    int          bits_seen [4];
    string       name;
    string       shown;

    for (int round = 0; round < 3; round++) begin
      allow_cycles(60_000);
      register = round == 0 ? REG_PARTIAL_FRAMES : round == 1 ? REG_LAST_FORMAT : REG_IRQ_STATUS;
      name = round == 0 ? "PARTIAL_FRAMES" : round == 1 ? "LAST_FORMAT" : "IRQ_STATUS";

      // Both resets at their minimum
      @(posedge hclk);
      hresetn <= #(DRIVE_DELAY_NS) 1'b0;
      bus_drive_idle();
      #(dec_period_ns * random_fraction());
      dec_rst_n = 1'b0;
      decoder_reset_bookkeeping();
      bus_reset_bookkeeping();
      source_gap_percent = 0;
      sink_ready_percent = 100;
      fork
        begin
          #(decoder_reset_low_ns());
          dec_rst_n = 1'b1;
        end
        begin
          repeat (bus_reset_edges()) @(posedge hclk);
          hresetn <= #(DRIVE_DELAY_NS) 1'b1;
        end
      join
      set_irq_enable(4'hF);

      // Counts before the bus reset
      void'(queue_cut(cut_case, 3));
      void'(queue_cut(cut_case, 3));
      id = queue_dropped(14);
      check_frame_quiet(id, $sformatf("before the long bus reset, round %0d", round));

      // Counts while hresetn is low
      @(posedge hclk);
      hresetn <= #(DRIVE_DELAY_NS) 1'b0;
      bus_drive_idle();
      bus_reset_bookkeeping();
      fall_cycle = cycle;
      for (int cut = 0; cut < LONG_RESET_CUTS; cut++) void'(queue_cut(cut_case, 2));
      id = queue_dropped(23);
      repeat (LONG_RESET_EDGES) @(posedge hclk);
      if (frames[id].beats_taken < 8
          || (frames[id].descriptor_cycle + DECISION_CYCLES - fall_cycle) * dec_period_ns > LONG_RESET_COUNTING_NS) begin
        fail($sformatf("long bus reset: the format 23 frame may be decided later than %0.0f ns after the fall",
                       LONG_RESET_COUNTING_NS));
      end

      // Back-to-back reads from the first edge after the release
      hresetn <= #(DRIVE_DELAY_NS) 1'b1;
      bus_results.delete();
      repeat (LONG_RESET_READS) bus_ops.push_back(bus_op(1'b0, register));
      bus_run();
      shown = "";
      foreach (bus_results[i]) begin
        shown = {shown, register == REG_PARTIAL_FRAMES ? $sformatf(" %0d", bus_results[i]) : $sformatf(" %0h", bus_results[i])};
      end
      if (bus_results.size() != LONG_RESET_READS) begin
        fail($sformatf("long bus reset: %0d of %0d reads of %s returned", bus_results.size(), LONG_RESET_READS, name));
      end else if (register == REG_IRQ_STATUS) begin
        foreach (bits_seen[b]) bits_seen[b] = 0;
        foreach (bus_results[i]) for (int b = 0; b < 4; b++) bits_seen[b] += bus_results[i][b];
        if (bits_seen[STATUS_DONE] != 0 || bits_seen[STATUS_DROPPED] != 1 || bits_seen[STATUS_DESC_ERROR] != 0
            || bits_seen[STATUS_PARTIAL] != 1) begin
          fail($sformatf("%s read back to back after a long bus reset:%s; DROPPED and PARTIAL must come once, the others never",
                         name, shown));
        end
        status_checked();
      end else begin
        final_value = register == REG_PARTIAL_FRAMES ? 32'(expect_partial) : last_format_value(23, 8);
        wrong = 1'b0;
        returned = -1;
        foreach (bus_results[i]) begin
          value = bus_results[i];
          if (value === final_value && returned < 0) returned = i;
          if (value !== final_value && (value !== 32'h0 || returned >= 0)) wrong = 1'b1;
        end
        if (wrong || returned < 0) begin
          fail($sformatf("%s read back to back after a long bus reset:%s; expected 0 then %s", name, shown,
                         register == REG_PARTIAL_FRAMES ? $sformatf("%0d", final_value) : $sformatf("%0h", final_value)));
        end else if (2 * returned * HCLK_PERIOD_NS > count_copy_ns()) begin
          // Read i samples the copy 2 + 2i hclk cycles after the release, so
          // the copy still held 0 at 2 x returned cycles.
          fail($sformatf("%s returned to its count only in read %0d after a long bus reset", name, returned));
        end
      end
      check_frame_quiet(id, $sformatf("after the long bus reset, round %0d", round));
    end
  endtask

  // CROSSING SWEEPS
  // A probe is a short frame that is dropped. Its decision shows in
  // LAST_FORMAT the format and limit that the decoder holds, and its count
  // crosses back in FRAMES_DROPPED.
  function automatic int queue_probe();
    return queue_dropped(25, 31, 60);
  endfunction

  // Cycles from a probe's first beat to the read that shows its count
  task automatic measure_copy(output int offset);
    int id = queue_probe();
    logic [31:0] value;
    while (frames[id].first_cycle < 0) @(posedge dec_clk);
    do begin
      bus_read(REG_FRAMES_DROPPED, value);
    end while (value != 32'(expect_dropped) && cycle < frames[id].first_cycle + 2000);
    offset = int'(cycle - frames[id].first_cycle);
    $display("INFO FRAMES_DROPPED changed on the bus %0d cycles after the probe's first beat", offset);
    wait_quiet();
  endtask

  task automatic test_sweep_dec();
    int id;
    int copy_offset;
    logic [31:0] value;
    logic [31:0] setting;
    allow_cycles(200_000);
    set_limit(3);

    // Decoder reset in each cycle after an OVERRIDE write
    for (int offset = 0; offset < 48; offset++) begin
      setting = offset % 2 ? 32'h112 : 32'h10D;
      bus_write(REG_OVERRIDE, setting);
      current_override = setting;
      wait_dec_cycles(offset);
      pulse_decoder_reset(random_fraction());
      id = queue_probe();
      check_decision(id);
    end
    set_override(32'h0);
    bus_read(REG_IRQ_STATUS, value);
    status_checked();

    // Decoder reset in each cycle around a counter's change; the crossing
    // must carry the next change afterwards
    measure_copy(copy_offset);
    for (int offset = copy_offset - 60; offset < copy_offset + 4; offset += 2) begin
      id = queue_probe();
      while (frames[id].first_cycle < 0) @(posedge dec_clk);
      while (cycle < frames[id].first_cycle + offset) @(posedge dec_clk);
      pulse_decoder_reset(random_fraction());
      wait_copy();
      check_counters($sformatf("decoder reset %0d cycles after a probe", offset));
      bus_read(REG_IRQ_STATUS, value);
      status_checked();
      id = queue_probe();
      check_decision(id);
      check_counters("one probe after a decoder reset");
      check_status("one probe after a decoder reset");
    end
  endtask

  // THRESHOLD WRITES AROUND A DECISION
  // A probe plays with DESC_THRESHOLD written from one value to another at
  // an offset from its eighth beat. The offset is measured in dec_clk cycles
  // to the edge that ends the write's data phase. The decision must take
  // the new value when the copy latency ends before the earliest decision,
  // and the old one after the latest.
  localparam int DECISION_EARLIEST = 50;

  int copy_cycles;          // copy latency with the alignment of both clocks
  int newest_offset_new;    // largest offset at which a decision took the new value
  int oldest_offset_old;    // smallest offset at which a decision kept the old one

  function automatic bit probe_accepted(int threshold);
    return extra_score[0] >= threshold;
  endfunction

  task automatic probe_with_write(int old_value, int new_value, int offset);
    int id;
    int next;
    int measured;
    bit accepted;
    logic [31:0] value;
    set_threshold(old_value);
    id = queue_threshold_frame(0);
    while (frames[id].first_cycle < 0) @(posedge dec_clk);
    while (cycle < frames[id].first_cycle + 7 + offset) @(posedge dec_clk);
    bus_write(REG_DESC_THRESHOLD, 32'(new_value));
    current_threshold = new_value;
    measured = int'(cycle - frames[id].first_cycle) - 7;

    // The counters follow the outcome that LAST_FORMAT shows
    wait_beats(id, frames[id].beats);
    wait_dec_cycles(300);
    wait_copy();
    bus_read(REG_LAST_FORMAT, value);
    if (value === last_format_value(extra_format[0], current_limit)) begin
      accepted = 1'b1;
    end else if (value === last_format_value(0, current_limit)) begin
      accepted = 1'b0;
    end else begin
      fail($sformatf("LAST_FORMAT %h after a threshold write %0d cycles after the eighth beat", value, measured));
      return;
    end
    if (accepted != (frames[id].kind == KIND_DROPPED)) begin
      if (accepted) begin
        expect_desc_errors--;
        expect_dropped++;
      end else begin
        expect_dropped--;
        expect_desc_errors++;
      end
    end

    if (probe_accepted(old_value) == probe_accepted(new_value)) begin
      if (accepted != probe_accepted(old_value)) begin
        fail($sformatf("threshold written from %h to %h %0d cycles after the eighth beat: the decision took neither",
                       old_value, new_value, measured));
      end
    end else if (accepted == probe_accepted(new_value)) begin
      if (measured > DECISION_CYCLES) begin
        fail($sformatf("threshold written %0d cycles after the eighth beat, after the latest decision, and taken",
                       measured));
      end
      if (measured > newest_offset_new) newest_offset_new = measured;
    end else begin
      if (measured + copy_cycles <= DECISION_EARLIEST) begin
        fail($sformatf("threshold written %0d cycles after the eighth beat, a copy latency before the earliest decision, and not taken",
                       measured));
      end
      if (measured < oldest_offset_old) oldest_offset_old = measured;
    end

    // The next probe takes the new value
    next = queue_threshold_frame(0);
    check_decision(next);
  endtask

  task automatic sweep_threshold_writes();
    int low = extra_score[0];
    int high = extra_score[0] + 1;
    int first;
    int last;
    logic [31:0] value;
    copy_cycles = int'($ceil((settings_copy_ns() + dec_period_ns + HCLK_PERIOD_NS) / dec_period_ns));
    newest_offset_new = -1000;
    oldest_offset_old = 1000;
    source_gap_percent = 0;

    // Coarse, in both directions
    for (int step = 0; step * 20 - 7 <= DECISION_CYCLES + 40; step++) begin
      if (step % 2) probe_with_write(low, high, step * 20 - 7);
      else probe_with_write(high, low, step * 20 - 7);
    end
    $display("INFO threshold writes: the new value taken up to %0d cycles after the eighth beat, the old one kept from %0d",
             newest_offset_new, oldest_offset_old);
    if (newest_offset_new < -7 || oldest_offset_old > DECISION_CYCLES + 40) begin
      fail("the coarse sweep found no change of outcome");
      return;
    end

    // Every second cycle across the change
    first = oldest_offset_old - copy_cycles - 4;
    last = newest_offset_new + 6;
    if (first < -7) first = -7;
    for (int offset = first; offset <= last; offset += 2) begin
      if ((offset - first) % 4 == 0) probe_with_write(low, high, offset);
      else probe_with_write(high, low, offset);
    end
    $display("INFO threshold writes: the new value taken up to %0d cycles after the eighth beat, the old one kept from %0d",
             newest_offset_new, oldest_offset_old);
    if (newest_offset_new - oldest_offset_old >= copy_cycles) begin
      fail($sformatf("the outcome of a threshold write changed over %0d cycles, more than the copy latency of %0d",
                     newest_offset_new - oldest_offset_old, copy_cycles));
    end

    // Between two values that both accept the probe, any mix of their bits
    // above it must show as a corrupt descriptor
    for (int offset = first; offset <= last; offset += 2) begin
      if ((offset - first) % 4 == 0) probe_with_write(low, 'h3F, offset);
      else probe_with_write('h3F, low, offset);
    end
    set_threshold(THRESHOLD_RESET);
    wait_quiet();
    check_counters("threshold writes around a decision");
  endtask

  task automatic test_sweep_bus();
    int id;
    int copy_offset;
    logic [31:0] value;
    logic [31:0] setting;
    allow_cycles(200_000);
    set_limit(3);

    // Bus reset in each hclk cycle after an OVERRIDE write
    for (int offset = 0; offset < 20; offset++) begin
      setting = offset % 2 ? 32'h112 : 32'h10D;
      bus_write(REG_OVERRIDE, setting);
      current_override = setting;
      repeat (offset) @(posedge hclk);
      pulse_bus_reset();
      bus_ops.push_back(bus_op(1'b1, REG_CTRL, 32'h3));
      bus_run();
      current_limit = 3;
      wait_copy();
      id = queue_probe();
      check_decision(id);
      check_counters($sformatf("bus reset %0d cycles after a write", offset));
    end

    // Bus reset in each hclk cycle around a counter's change
    measure_copy(copy_offset);
    for (int offset = copy_offset - 60; offset < copy_offset + 4; offset += 3) begin
      id = queue_probe();
      while (frames[id].first_cycle < 0) @(posedge dec_clk);
      while (cycle < frames[id].first_cycle + offset) @(posedge dec_clk);
      pulse_bus_reset();
      wait_source_idle();
      wait_dec_cycles(300);
      wait_copy();
      check_counters($sformatf("bus reset %0d cycles after a probe", offset));
    end

    allow_cycles(300_000);
    sweep_threshold_writes();
  endtask

  // RUN
  initial begin
    wait (armed);
    wait (dec_rst_n && hresetn);
    @(posedge hclk);
    allow_cycles(20_000);
    case (test_name)
      "workload":    test_workload();
      "formats":     test_formats();
      "frames":      test_frames();
      "stalls":      test_stalls();
      "bus":         test_bus();
      "dec_reset":   test_dec_reset();
      "bus_reset":   test_bus_reset();
      "both_resets": test_both_resets();
      "dec_reset_bus_held": test_dec_reset_bus_held();
      "sweep_dec":   test_sweep_dec();
      "sweep_bus":   test_sweep_bus();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
