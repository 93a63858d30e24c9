// Unit bench of the register file's two copies under resets that meet a clock edge.
module fec_regs_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime DEC_PERIOD = 10.0;
  localparam realtime BUS_PERIOD = 25.0;

  // LIMITS
  // Figures with one late edge at each synchronizer, because the race model
  // delays the crossings' resets as a layout would.

  // Settings copy latency after a write (interface, Registers)
  localparam realtime SETTINGS_COPY_LIMIT = 12 * DEC_PERIOD + 10 * BUS_PERIOD;

  // Counter copy latency, the oldest a counter read may be (interface,
  // Counters and interrupt)
  localparam realtime COUNT_COPY_LIMIT = 10 * DEC_PERIOD + 12 * BUS_PERIOD;

  // Register reset values at the decoder after hresetn rises alone
  // (interface, Resets)
  localparam realtime BUS_RESET_SETTINGS_LIMIT = 4 * DEC_PERIOD + 5 * BUS_PERIOD;

  // Both copies settled, with two hclk cycles for the reads
  localparam realtime COPY_WAIT = (SETTINGS_COPY_LIMIT > COUNT_COPY_LIMIT ? SETTINGS_COPY_LIMIT : COUNT_COPY_LIMIT)
                                  + 2 * BUS_PERIOD;

  // Minimum low times (interface, Resets). Four hclk cycles also cover four
  // dec_clk cycles at these clocks.
  localparam realtime DECODER_RESET_MIN = 4 * DEC_PERIOD > 2 * BUS_PERIOD ? 4 * DEC_PERIOD : 2 * BUS_PERIOD;
  localparam int      BUS_RESET_EDGES = 4;

  // RACE MODEL
  // A source register cleared by a reset is unknown this long either side of
  // the edge, and the crossing's own reset arrives after the edge. An edge of
  // the other clock is placed between the two, an hclk edge in every counter
  // race and a dec_clk edge in two settings races of three.
  localparam realtime WINDOW = 0.2;
  localparam realtime FALL_SPREAD = 0.15;          // reset fall against the edge, either side
  localparam realtime BUS_CROSSING_LAG = 0.3;
  localparam realtime BUS_EDGE_LAG = 0.25;
  localparam realtime DEC_EDGE_LAG = 0.15;
  localparam realtime DECODER_CROSSING_LAG = 0.45;

  // Edges drawn from in the sweeps, each at least one copy loop
  localparam int BUS_LOOP_EDGES = 10;
  localparam int DEC_LOOP_EDGES = 24;

  localparam logic [21:0] SETTINGS_RESET = {12'd384, 1'b0, 5'd0, 4'd8};
  localparam logic [21:0] SETTINGS_PROGRAMMED = {12'd1000, 1'b1, 5'd5, 4'd3};

  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_OVERRIDE    = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] REG_DONE        = 12'h014;
  localparam logic [11:0] REG_DROPPED     = 12'h018;
  localparam logic [11:0] REG_DESC_ERRORS = 12'h01C;
  localparam logic [11:0] REG_PARTIAL     = 12'h020;
  localparam logic [11:0] REG_LAST_FORMAT = 12'h024;
  localparam logic [11:0] REG_THRESHOLD   = 12'h028;

  localparam int DONE = 0;
  localparam int DROPPED = 1;
  localparam int DESC_ERROR = 2;
  localparam int PARTIAL = 3;
  localparam int LAST = 4;                         // LAST_FORMAT in the held-value history

  // PORTS
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [2:0]  hburst = '0;
  logic [3:0]  hprot = '0;
  logic        hmastlock = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        dec_clk = 1'b0;
  logic        dec_pin_n = 1'b1;
  logic        dec_rst_n;
  logic [3:0]  iter_limit;
  logic        override_enable;
  logic [4:0]  override_format;
  logic [11:0] desc_threshold;
  logic        frame_done = 1'b0;
  logic        frame_dropped = 1'b0;
  logic        desc_error = 1'b0;
  logic        partial_frame = 1'b0;
  logic [4:0]  last_format = '0;
  logic [3:0]  last_iterations = '0;

  assign hready = hreadyout;

  fec_reset_sync u_reset (.clk(dec_clk), .rst_n(dec_pin_n), .test_mode(1'b0), .sync_rst_n(dec_rst_n));

  fec_regs dut (.*);

  int    errors = 0;
  string step = "power-up";           // named in every failure

  int failed_trials [3];               // bus race, count race, traffic

  task automatic finish_bench();
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL %0d errors, failed trials: %0d bus race, %0d count race, %0d traffic", errors,
                  failed_trials[0], failed_trials[1], failed_trials[2]);
    $finish;
  endtask

  function automatic void fail(string text);
    $error("%0.3f ns, %s: %s", $realtime, step, text);
    errors++;
    if (errors >= 400) begin
      $display("UNIT FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  // CLOCKS
  // A requested edge stretches one low phase of its clock, and a slip
  // lengthens one dec_clk low phase to move the clocks' phase. Each is noted,
  // because a longer cycle adds to a latency measured in time.
  realtime bus_edge_target = 0;
  realtime dec_edge_target = 0;
  realtime dec_slip = 0;
  realtime slip_times [$];
  realtime slip_amounts [$];

  function automatic void note_slip(realtime amount);
    slip_times.push_back($realtime);
    slip_amounts.push_back(amount);
    while (slip_times.size() > 0 && slip_times[0] < $realtime - 10_000) begin
      void'(slip_times.pop_front());
      void'(slip_amounts.pop_front());
    end
  endfunction

  function automatic realtime slips_after(realtime start);
    realtime total = 0;
    foreach (slip_times[i]) if (slip_times[i] >= start) total += slip_amounts[i];
    return total;
  endfunction

  initial begin
    realtime low;
    forever begin
      low = BUS_PERIOD / 2;
      if (bus_edge_target >= $realtime + low && bus_edge_target < $realtime + low + BUS_PERIOD) begin
        low = bus_edge_target - $realtime;
        bus_edge_target = 0;
        note_slip(low - BUS_PERIOD / 2);
      end
      #(low);
      hclk = 1'b1;
      #(BUS_PERIOD / 2);
      hclk = 1'b0;
    end
  end

  initial begin
    realtime low;
    #(3.3);
    forever begin
      dec_clk = 1'b1;
      #(DEC_PERIOD / 2);
      dec_clk = 1'b0;
      low = DEC_PERIOD / 2 + dec_slip;
      dec_slip = 0;
      if (dec_edge_target >= $realtime + low && dec_edge_target < $realtime + low + DEC_PERIOD) begin
        low = dec_edge_target - $realtime;
        dec_edge_target = 0;
      end
      if (low > DEC_PERIOD / 2) note_slip(low - DEC_PERIOD / 2);
      #(low);
    end
  end

  // LATE CROSSING RESETS
  // Each crossing's reset follows the domain's reset, and its fall lags by
  // the amount that a race trial sets.
  realtime bus_crossing_lag = 0;
  realtime decoder_crossing_lag = 0;
  logic    bus_crossing_rst_n = 1'b1;
  logic    decoder_crossing_rst_n = 1'b1;

  always @(hresetn) begin
    if (hresetn !== 1'b0) bus_crossing_rst_n = hresetn;
    else bus_crossing_rst_n <= #(bus_crossing_lag) 1'b0;
  end

  always @(dec_rst_n) begin
    if (dec_rst_n !== 1'b0) decoder_crossing_rst_n = dec_rst_n;
    else decoder_crossing_rst_n <= #(decoder_crossing_lag) 1'b0;
  end

  initial begin
    force dut.u_cfg_cross.src_rst_n = bus_crossing_rst_n;
    force dut.u_count_cross.src_rst_n = decoder_crossing_rst_n;
  end

  // FORCED SOURCE REGISTERS
  logic [3:0]  forced_limit;
  logic [4:0]  forced_format;
  logic        forced_enable;
  logic [11:0] forced_threshold;
  logic [15:0] forced_count [4];

  // Each bit whose value changes settles to either value, or stays unknown
  function automatic logic [31:0] settle(logic [31:0] old_value, logic [31:0] new_value, bit unknown);
    logic [31:0] value;
    for (int b = 0; b < 32; b++) begin
      if (old_value[b] === new_value[b]) value[b] = old_value[b];
      else if (unknown) value[b] = 1'bx;
      else value[b] = 1'($urandom);
    end
    return value;
  endfunction

  task automatic force_settings(logic [21:0] value);
    forced_limit = value[3:0];
    forced_format = value[8:4];
    forced_enable = value[9];
    forced_threshold = value[21:10];
    force dut.ctrl_iter_limit = forced_limit;
    force dut.ctrl_override_format = forced_format;
    force dut.ctrl_override_enable = forced_enable;
    force dut.ctrl_desc_threshold = forced_threshold;
  endtask

  // A released register keeps the forced value, which is its reset value
  task automatic release_settings();
    release dut.ctrl_iter_limit;
    release dut.ctrl_override_format;
    release dut.ctrl_override_enable;
    release dut.ctrl_desc_threshold;
  endtask

  task automatic force_counts(logic [15:0] value [4]);
    forced_count = value;
    force dut.done_count = forced_count[DONE];
    force dut.dropped_count = forced_count[DROPPED];
    force dut.desc_error_count = forced_count[DESC_ERROR];
    force dut.partial_count = forced_count[PARTIAL];
  endtask

  task automatic release_counts();
    release dut.done_count;
    release dut.dropped_count;
    release dut.desc_error_count;
    release dut.partial_count;
  endtask

  // VALUES THE DECODER HELD
  // Each counter and LAST_FORMAT keeps the values it has held with the time
  // each one started, so that a read can be matched to one of them.
  typedef struct {
    logic [15:0] value;
    realtime     start;
  } held_t;

  held_t       history [5][$];
  logic [15:0] count [4] = '{default: '0};

  function automatic void note_held(int source, logic [15:0] value);
    if (history[source].size() > 0 && history[source][$].value === value) return;
    history[source].push_back('{value: value, start: $realtime});
    while (history[source].size() > 2 && history[source][1].start < $realtime - 30_000) begin
      void'(history[source].pop_front());
    end
  endfunction

  always @(posedge dec_clk) begin
    if (dec_rst_n === 1'b1) begin
      if (frame_done === 1'b1) count[DONE]++;
      if (frame_dropped === 1'b1) count[DROPPED]++;
      if (desc_error === 1'b1) count[DESC_ERROR]++;
      if (partial_frame === 1'b1) count[PARTIAL]++;
      foreach (count[i]) note_held(i, count[i]);
    end
  end

  always @(negedge dec_rst_n) begin
    foreach (count[i]) begin
      count[i] = '0;
      note_held(i, '0);
    end
  end

  function automatic logic [15:0] last_value();
    return {4'd0, last_iterations, 3'd0, last_format};
  endfunction

  task automatic set_last(logic [4:0] format, logic [3:0] iterations);
    last_format = format;
    last_iterations = iterations;
    note_held(LAST, last_value());
  endtask

  realtime bus_release = -1.0e9;
  realtime decoder_release = -1.0e9;
  always @(posedge hresetn) bus_release = $realtime;
  always @(posedge dec_pin_n) decoder_release = $realtime;

  // A copy read at sampled must hold a value that the decoder held within
  // the copy latency before, or 0 within the copy latency after a bus reset.
  function automatic bit held_recently(int source, logic [15:0] value, realtime sampled);
    realtime limit = COUNT_COPY_LIMIT + slips_after(sampled - COUNT_COPY_LIMIT - 2 * BUS_PERIOD);
    realtime finish;
    if (value == '0 && sampled - bus_release <= limit) return 1'b1;
    for (int i = 0; i < history[source].size(); i++) begin
      finish = i + 1 < history[source].size() ? history[source][i + 1].start : $realtime;
      if (history[source][i].value === value && history[source][i].start <= sampled && finish >= sampled - limit) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic realtime last_held_end(int source, logic [15:0] value);
    realtime finish = -1;
    for (int i = 0; i < history[source].size(); i++) begin
      if (history[source][i].value === value) begin
        finish = i + 1 < history[source].size() ? history[source][i + 1].start : $realtime;
      end
    end
    return finish;
  endfunction

  // DECODER EVENTS
  // Driven at the falling edge for the next rising edge
  task automatic pulse_event(int kind, int number = 1);
    repeat (number) begin
      @(negedge dec_clk);
      frame_done = kind == DONE;
      frame_dropped = kind == DROPPED;
      desc_error = kind == DESC_ERROR;
      partial_frame = kind == PARTIAL;
      @(negedge dec_clk);
      frame_done = 1'b0;
      frame_dropped = 1'b0;
      desc_error = 1'b0;
      partial_frame = 1'b0;
    end
  endtask

  // A dropped frame's decision also sets LAST_FORMAT, unless the decoder is
  // in reset
  task automatic pulse_decision(logic [4:0] format, logic [3:0] iterations);
    @(negedge dec_clk);
    frame_dropped = 1'b1;
    if (dec_pin_n && dec_rst_n) set_last(format, iterations);
    @(negedge dec_clk);
    frame_dropped = 1'b0;
  endtask

  // AHB MASTER
  // Transfers are driven at the falling edge for the next rising edge. A
  // read is sampled at the edge before its result is taken, and a bus reset
  // ends the queue.
  typedef struct {
    int          kind;          // 0 idle, 1 write, 2 read
    logic [11:0] address;
    logic [31:0] data;
  } transfer_t;

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    realtime     sampled;
  } reading_t;

  transfer_t queue [$];
  reading_t  readings [$];
  int        status_returned [4];

  task automatic run_queue();
    transfer_t address_phase;
    transfer_t data_phase;
    bit        accepted = 1;
    data_phase.kind = 0;
    address_phase.kind = 0;
    while (queue.size() > 0 || address_phase.kind != 0 || data_phase.kind != 0) begin
      @(negedge hclk);
      if (!hresetn) begin
        queue.delete();
        break;
      end
      if (accepted) begin
        data_phase = address_phase;
        if (queue.size() > 0) address_phase = queue.pop_front();
        else address_phase.kind = 0;
      end
      hsel = address_phase.kind != 0;
      htrans = address_phase.kind != 0 ? 2'b10 : 2'b00;
      hwrite = address_phase.kind == 1;
      haddr = address_phase.address;
      hwdata = data_phase.kind == 1 ? data_phase.data : 32'hx;
      accepted = hreadyout;
      if (hreadyout && data_phase.kind == 2) take_reading(data_phase.address, hrdata, $realtime - BUS_PERIOD / 2);
      if (hreadyout) data_phase.kind = 0;
      if (hreadyout && address_phase.kind == 0) accepted = 1;
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic write_word(logic [11:0] address, logic [31:0] data);
    queue.push_back('{kind: 1, address: address, data: data});
  endtask

  task automatic read_word(logic [11:0] address);
    queue.push_back('{kind: 2, address: address, data: '0});
  endtask

  function automatic string register_name(logic [11:0] address);
    case (address)
      REG_CTRL:        return "CTRL";
      REG_OVERRIDE:    return "OVERRIDE";
      REG_IRQ_STATUS:  return "IRQ_STATUS";
      REG_IRQ_ENABLE:  return "IRQ_ENABLE";
      REG_DONE:        return "FRAMES_DONE";
      REG_DROPPED:     return "FRAMES_DROPPED";
      REG_DESC_ERRORS: return "DESC_ERRORS";
      REG_PARTIAL:     return "PARTIAL_FRAMES";
      REG_LAST_FORMAT: return "LAST_FORMAT";
      REG_THRESHOLD:   return "DESC_THRESHOLD";
      default:         return $sformatf("%03x", address);
    endcase
  endfunction

  // CHECKS OF EVERY READ
  function automatic void take_reading(logic [11:0] address, logic [31:0] data, realtime sampled);
    int source;
    readings.push_back('{address: address, data: data, sampled: sampled});
    if ($isunknown(data)) begin
      fail($sformatf("%s read %08x, with unknown bits", register_name(address), data));
      return;
    end
    if (address == REG_IRQ_STATUS) begin
      if (data[31:4] != '0) fail($sformatf("IRQ_STATUS read %08x", data));
      for (int b = 0; b < 4; b++) status_returned[b] += data[b];
      return;
    end
    if (!(address inside {REG_DONE, REG_DROPPED, REG_DESC_ERRORS, REG_PARTIAL, REG_LAST_FORMAT})) return;
    source = (address - REG_DONE) / 4;
    if (data[31:16] != '0) begin
      fail($sformatf("%s read %08x", register_name(address), data));
    end else if (!held_recently(source, data[15:0], sampled)) begin
      fail($sformatf("%s read %04x at %0.3f ns, which the decoder %s", register_name(address), data[15:0], sampled,
                     last_held_end(source, data[15:0]) < 0 ? "never held"
                     : $sformatf("last held %0.1f ns before", sampled - last_held_end(source, data[15:0]))));
    end
  endfunction

  // Counters in decimal, other registers in hex
  function automatic string readings_text(int first);
    string text = "";
    for (int i = first; i < readings.size(); i++) begin
      if (readings[i].address inside {REG_DONE, REG_DROPPED, REG_DESC_ERRORS, REG_PARTIAL}) begin
        text = {text, $sformatf(" %0d", readings[i].data)};
      end else begin
        text = {text, $sformatf(" %0x", readings[i].data)};
      end
    end
    return text;
  endfunction

  task automatic expect_read(logic [11:0] address, logic [31:0] value, string what);
    int first = readings.size();
    read_word(address);
    run_queue();
    if (readings.size() != first + 1) fail($sformatf("%s: read of %s lost", what, register_name(address)));
    else if (readings[first].data !== value) begin
      fail($sformatf("%s: %s read %08x, expected %08x", what, register_name(address), readings[first].data, value));
    end
  endtask

  task automatic expect_counts(string what);
    expect_read(REG_DONE, {16'd0, count[DONE]}, what);
    expect_read(REG_DROPPED, {16'd0, count[DROPPED]}, what);
    expect_read(REG_DESC_ERRORS, {16'd0, count[DESC_ERROR]}, what);
    expect_read(REG_PARTIAL, {16'd0, count[PARTIAL]}, what);
    expect_read(REG_LAST_FORMAT, {16'd0, last_value()}, what);
  endtask

  task automatic clear_status();
    read_word(REG_IRQ_STATUS);
    run_queue();
    foreach (status_returned[b]) status_returned[b] = 0;
  endtask

  // Each status bit must have been returned the given number of times
  // (-1 for one or two) since the counts were cleared.
  task automatic expect_status_counts(int expected [4], string what);
    string names [4] = '{"DONE", "DROPPED", "DESC_ERROR", "PARTIAL"};
    read_word(REG_IRQ_STATUS);
    run_queue();
    foreach (expected[b]) begin
      if (expected[b] < 0 ? !(status_returned[b] inside {1, 2}) : status_returned[b] != expected[b]) begin
        fail($sformatf("%s: IRQ_STATUS.%s returned %0d times, expected %s", what, names[b], status_returned[b],
                       expected[b] < 0 ? "once or twice" : $sformatf("%0d", expected[b])));
      end
    end
  endtask

  // PROTOCOL AND INTERRUPT
  // The outputs in reset are checked against the reset inside the register
  // file. Forcing the crossing's reset port forces that whole net in the
  // simulator, so in a race trial it falls after the edge. A fall at the
  // edge itself is left to the next edge.
  logic [3:0] irq_enable_written = '0;
  realtime    bus_fall = 0;

  always @(negedge dut.hresetn) bus_fall = $realtime;

  always @(posedge hclk) begin
    if (hresp !== 1'b0) fail("hresp not OKAY");
    if (dut.hresetn === 1'b0 && bus_fall < $realtime && hreadyout !== 1'b1) fail("hreadyout low while hresetn is low");
    if (dut.hresetn === 1'b0 && bus_fall < $realtime && irq !== 1'b0) fail("irq high while hresetn is low");
    if (hresetn === 1'b1 && $realtime - bus_release > 3 * BUS_PERIOD && irq_enable_written == '0 && irq !== 1'b0) begin
      fail("irq high while IRQ_ENABLE is 0");
    end
  end

  always @(negedge hresetn) irq_enable_written = '0;

  task automatic write_irq_enable(logic [3:0] value);
    write_word(REG_IRQ_ENABLE, {28'd0, value});
    irq_enable_written = value;
    run_queue();
  endtask

  // DECODER SETTINGS MONITOR
  // While armed, the decoder holds one of the allowed words; fieldwise, each
  // field holds that field of one of them. While hresetn is low the word
  // changes only to the reset values, in a decoder reset.
  logic [21:0] decoder_settings;
  logic [21:0] allowed [$];
  bit          fieldwise = 0;
  bit          settings_armed = 0;

  assign decoder_settings = {desc_threshold, override_enable, override_format, iter_limit};

  function automatic string settings_text(logic [21:0] value);
    return $sformatf("limit %0d, override %03x, threshold %0d", value[3:0], {value[9], 3'b000, value[8:4]},
                     value[21:10]);
  endfunction

  function automatic bit settings_allowed(logic [21:0] value);
    bit limit_seen = 0;
    bit override_seen = 0;
    bit threshold_seen = 0;
    foreach (allowed[i]) begin
      if (value === allowed[i]) return 1'b1;
      if (value[3:0] === allowed[i][3:0]) limit_seen = 1;
      if (value[9:4] === allowed[i][9:4]) override_seen = 1;
      if (value[21:10] === allowed[i][21:10]) threshold_seen = 1;
    end
    return fieldwise && limit_seen && override_seen && threshold_seen;
  endfunction

  task automatic watch(logic [21:0] first, logic [21:0] second, bit by_field = 0);
    settings_armed = 0;
    allowed.delete();
    allowed.push_back(first);
    allowed.push_back(second);
    fieldwise = by_field;
    settings_armed = 1;
    check_settings("held");
  endtask

  function automatic void check_settings(string change);
    if (!settings_armed) return;
    if ($isunknown(decoder_settings)) begin
      fail($sformatf("decoder settings %s: %s", change, settings_text(decoder_settings)));
    end else if (!settings_allowed(decoder_settings)) begin
      fail($sformatf("decoder settings %s: %s, allowed %s or %s%s", change, settings_text(decoder_settings),
                     settings_text(allowed[0]), settings_text(allowed[1]), fieldwise ? " field by field" : ""));
    end
  endfunction

  always @(decoder_settings) begin
    if (settings_armed) begin
      check_settings("changed");
      if (hresetn === 1'b0 && !(dec_rst_n === 1'b0 && decoder_settings === SETTINGS_RESET)) begin
        fail($sformatf("decoder settings changed to %s while hresetn was low", settings_text(decoder_settings)));
      end
    end
  end

  // Waits for the decoder to hold value and returns the time from start
  task automatic wait_settings(logic [21:0] value, realtime start, realtime limit, string what, output realtime taken);
    while (decoder_settings !== value && $realtime - start < limit + 4 * BUS_PERIOD) @(posedge dec_clk or decoder_settings);
    taken = $realtime - start;
    if (decoder_settings !== value) begin
      fail($sformatf("%s: decoder holds %s %0.1f ns after, expected %s", what, settings_text(decoder_settings), taken,
                     settings_text(value)));
    end else if (taken > limit + 0.001) begin
      fail($sformatf("%s: %s reached the decoder %0.1f ns after, limit %0.1f ns", what, settings_text(value), taken, limit));
    end
  endtask

  function automatic logic [21:0] draw_settings();
    logic [21:0] value;
    do begin
      value[3:0] = 4'($urandom_range(1, 8));
      value[8:4] = 5'($urandom);
      value[9] = 1'($urandom);
      value[21:10] = $urandom_range(0, 3) == 0 ? 12'd384 : 12'($urandom);
    end while (value == SETTINGS_RESET);
    return value;
  endfunction

  realtime worst_write_settings = 0;

  // Writes the three registers and waits until the decoder holds them
  task automatic program_settings(logic [21:0] value);
    realtime written;
    realtime taken;
    watch(decoder_settings, value, 1);
    write_word(REG_CTRL, {28'd0, value[3:0]});
    write_word(REG_OVERRIDE, {23'd0, value[9], 3'd0, value[8:4]});
    write_word(REG_THRESHOLD, {20'd0, value[21:10]});
    run_queue();
    written = $realtime;
    wait_settings(value, written, SETTINGS_COPY_LIMIT, "register write", taken);
    if (taken > worst_write_settings) worst_write_settings = taken;
    watch(value, value);
  endtask

  // FIGURES
  realtime worst_bus_reset_settings = 0;
  realtime worst_decoder_reset_settings = 0;
  realtime worst_count_copy = 0;
  realtime worst_count_return = 0;
  int      trials_with_decoder_reset = 0;
  int      trials_with_dec_edge = 0;

  // SETTINGS RACE
  // hresetn falls inside the window of an hclk edge at a random step of the
  // copy loop, with the crossing's own reset just after the edge.
  task automatic bus_race_trial(int trial, bit unknown);
    logic [21:0] programmed;
    realtime     edge_time;
    realtime     offset;
    realtime     taken;
    int          low_edges;
    bit          with_decoder_reset;
    int          first;

    step = $sformatf("bus race trial %0d%s", trial, unknown ? "" : " (settled bits)");
    programmed = trial < 2 * BUS_LOOP_EDGES ? {12'd384, 1'b1, 5'd11, 4'd4} : draw_settings();
    program_settings(programmed);

    // Phase of dec_clk against hclk
    dec_slip = $urandom_range(0, 9999) / 1000.0;
    repeat (3) @(posedge dec_clk);

    @(posedge hclk);
    edge_time = $realtime + BUS_PERIOD * (3 + $urandom_range(0, BUS_LOOP_EDGES - 1));
    offset = ($urandom_range(0, 2000) / 1000.0 - 1.0) * FALL_SPREAD;
    with_decoder_reset = trial % 5 == 4;
    low_edges = with_decoder_reset ? $urandom_range(10, 16) : trial % 4 == 3 ? $urandom_range(5, 12) : BUS_RESET_EDGES;
    watch(programmed, SETTINGS_RESET);

    // A dec_clk edge after the edge of the race and before the crossing's
    // reset. An acknowledge raised with the load is captured there, and the
    // decoder then takes a word that the reset may have mixed.
    if (trial % 3 != 2) begin
      dec_edge_target = edge_time + DEC_EDGE_LAG;
      trials_with_dec_edge++;
    end

    #(edge_time - WINDOW - $realtime);
    force_settings(settle(programmed, SETTINGS_RESET, unknown));
    #(WINDOW + offset);
    bus_crossing_lag = BUS_CROSSING_LAG - offset;
    hresetn = 1'b0;
    #(WINDOW - offset);
    force_settings(SETTINGS_RESET);
    bus_crossing_lag = 0;

    // Held for its minimum or longer, sometimes with a decoder reset inside
    fork
      repeat (offset < 0 ? low_edges - 1 : low_edges) @(posedge hclk);
      if (with_decoder_reset) begin
        repeat (2) @(posedge hclk);
        decoder_reset($urandom_range(100, 900) / 1000.0);
        trials_with_decoder_reset++;
      end
    join
    #1 hresetn = 1'b1;
    release_settings();

    // Transfers from the first edge, reset values at the decoder in time
    first = readings.size();
    fork
      begin
        read_word(REG_CTRL);
        read_word(REG_OVERRIDE);
        read_word(REG_THRESHOLD);
        run_queue();
      end
      begin
        wait_settings(SETTINGS_RESET, bus_release, bus_reset_settings_limit(bus_release - decoder_release),
                      "after hresetn rose", taken);
        if (taken > worst_bus_reset_settings) worst_bus_reset_settings = taken;
        watch(SETTINGS_RESET, SETTINGS_RESET);
      end
    join
    if (readings.size() != first + 3 || readings[first].data !== 32'h8 || readings[first + 1].data !== 32'h0
        || readings[first + 2].data !== 32'd384) begin
      fail($sformatf("CTRL, OVERRIDE and DESC_THRESHOLD after the reset read%s", readings_text(first)));
    end
  endtask

  // COUNTER RACE
  // A decoder reset falls inside the window of a dec_clk edge at a random
  // step of the copy loop. An hclk edge follows before the crossing's own
  // reset arrives. Reads run back to back across it.
  task automatic count_race_trial(int trial, bit unknown);
    logic [15:0] cleared [4];
    logic [15:0] last_before;
    int          expected [4];
    realtime     edge_time;
    realtime     offset;
    realtime     finish;
    realtime     taken;
    realtime     low_time;
    logic [11:0] register;
    logic [21:0] programmed;

    // Counts to clear, some of them 0
    step = $sformatf("count race trial %0d%s", trial, unknown ? "" : " (settled bits)");
    for (int kind = 0; kind < 4; kind++) begin
      int number = trial < 2 * DEC_LOOP_EDGES ? 1 + kind : $urandom_range(0, 3);
      pulse_event(kind, number);
    end
    if (count[PARTIAL] == 0) pulse_event(PARTIAL);
    pulse_decision(5'($urandom_range(1, 27)), 4'($urandom_range(1, 8)));
    #(COPY_WAIT);
    expect_counts("before the reset");
    clear_status();
    cleared = count;
    last_before = last_value();
    programmed = decoder_settings;
    watch(programmed, SETTINGS_RESET);

    // Edge of the race, with an hclk edge just after it
    dec_slip = $urandom_range(0, 9999) / 1000.0;
    repeat (3) @(posedge dec_clk);
    edge_time = $realtime + DEC_PERIOD * (8 + $urandom_range(0, DEC_LOOP_EDGES - 1));
    bus_edge_target = edge_time + BUS_EDGE_LAG;
    offset = ($urandom_range(0, 2000) / 1000.0 - 1.0) * FALL_SPREAD;
    low_time = DECODER_RESET_MIN;
    if (trial % 4 == 3) low_time += $urandom_range(100, 5900) / 1000.0 * DEC_PERIOD;
    finish = edge_time + low_time + 3 * DEC_PERIOD + COUNT_COPY_LIMIT + 6 * BUS_PERIOD;
    register = REG_DONE + 12'(4 * (trial % 5));

    fork
      begin
        logic [15:0] settled [4];
        #(edge_time - WINDOW - $realtime);
        foreach (settled[i]) settled[i] = 16'(settle(32'(cleared[i]), 32'd0, unknown));
        force_counts(settled);
        {last_iterations, last_format} = 9'(settle(32'({last_before[11:8], last_before[4:0]}), 32'd0, unknown));
        #(WINDOW + offset);
        decoder_crossing_lag = DECODER_CROSSING_LAG - offset;
        dec_pin_n = 1'b0;
        #(WINDOW - offset);
        foreach (settled[i]) settled[i] = '0;
        force_counts(settled);
        set_last(5'd0, 4'd0);
        decoder_crossing_lag = 0;
        #(edge_time + offset + low_time - $realtime);
        dec_pin_n = 1'b1;
        release_counts();
      end
      while ($realtime < finish) begin
        read_word(REG_IRQ_STATUS);
        read_word(register);
        run_queue();
      end
      begin
        @(posedge dec_pin_n);
        wait_settings(programmed, $realtime, decoder_reset_limit($realtime - edge_time - offset), "after dec_rst_n rose",
                      taken);
        if (taken > worst_decoder_reset_settings) worst_decoder_reset_settings = taken;
      end
    join

    // Each counter that was not 0 changes to 0 and sets its bit once
    #(2 * BUS_PERIOD);
    foreach (expected[i]) expected[i] = cleared[i] != 0;
    expect_status_counts(expected, "after the reset");
    expect_counts("after the reset");
  endtask

  // RESETS AT THEIR MINIMUM
  task automatic decoder_reset(real fraction);
    @(posedge dec_clk);
    #(fraction * DEC_PERIOD);
    dec_pin_n = 1'b0;
    set_last(5'd0, 4'd0);
    #(DECODER_RESET_MIN);
    dec_pin_n = 1'b1;
  endtask

  // A counter event on the first dec_clk edge at which the synchronized
  // reset is high
  task automatic event_after_decoder_reset(int kind);
    @(posedge dec_rst_n);
    @(negedge dec_clk);
    frame_done = kind == DONE;
    partial_frame = kind == PARTIAL;
    @(posedge dec_clk);
    if (dec_rst_n !== 1'b1) fail("event after the decoder reset met the reset");
    @(negedge dec_clk);
    frame_done = 1'b0;
    partial_frame = 1'b0;
  endtask

  // Settings at the decoder after a decoder reset alone, from the release of
  // the pin (interface, Resets)
  function automatic realtime decoder_reset_limit(realtime low_time);
    realtime first = 3 * DEC_PERIOD > 4 * BUS_PERIOD - low_time ? 3 * DEC_PERIOD : 4 * BUS_PERIOD - low_time;
    return first + 8 * DEC_PERIOD + 5 * BUS_PERIOD;
  endfunction

  // Register reset values at the decoder after hresetn rises, gap after a
  // decoder reset ended (plan, Settings copy)
  function automatic realtime bus_reset_settings_limit(realtime gap);
    return (7 * DEC_PERIOD > gap ? 7 * DEC_PERIOD - gap : 0.0) + BUS_RESET_SETTINGS_LIMIT;
  endfunction

  task automatic minimum_resets();
    logic [21:0] programmed = SETTINGS_PROGRAMMED;
    realtime     fall;
    realtime     taken;
    int          expected [4];
    int          first;

    step = "resets at their minimum";
    program_settings(programmed);
    write_irq_enable(4'hF);
    pulse_event(DONE, 2);
    pulse_decision(5'd7, 4'd3);
    #(COPY_WAIT);
    expect_counts("before hresetn alone");
    clear_status();

    // hresetn alone, IRQ_ENABLE written on the first edge after it
    watch(programmed, SETTINGS_RESET);
    @(posedge hclk);
    #1 hresetn = 1'b0;
    repeat (BUS_RESET_EDGES) @(posedge hclk);
    #1 hresetn = 1'b1;
    write_word(REG_IRQ_ENABLE, 32'h5);
    read_word(REG_IRQ_ENABLE);
    read_word(REG_CTRL);
    read_word(REG_OVERRIDE);
    read_word(REG_THRESHOLD);
    first = readings.size();
    irq_enable_written = 4'h5;
    run_queue();
    if (readings.size() != first + 4 || readings[first].data !== 32'h5 || readings[first + 1].data !== 32'h8
        || readings[first + 2].data !== 32'h0 || readings[first + 3].data !== 32'd384) begin
      fail($sformatf("IRQ_ENABLE, CTRL, OVERRIDE and DESC_THRESHOLD after hresetn alone read%s", readings_text(first)));
    end
    #(COPY_WAIT);
    if (decoder_settings !== SETTINGS_RESET) fail("reset values not at the decoder after hresetn alone");
    if (irq !== 1'b1) fail("irq low after hresetn alone with FRAMES_DONE and IRQ_ENABLE.DONE set");
    foreach (expected[i]) expected[i] = count[i] != 0;
    expect_status_counts(expected, "hresetn alone");
    expect_counts("after hresetn alone");

    // dec_rst_n alone, an event and a read on the first edges after it
    program_settings(programmed);
    clear_status();
    foreach (expected[i]) expected[i] = count[i] != 0;
    expected[DONE] = -1;
    watch(programmed, SETTINGS_RESET);
    @(posedge dec_clk);
    #(0.4 * DEC_PERIOD);
    fall = $realtime;
    dec_pin_n = 1'b0;
    set_last(5'd0, 4'd0);
    fork
      begin
        #(DECODER_RESET_MIN);
        dec_pin_n = 1'b1;
        fall = $realtime - fall;
        wait_settings(programmed, $realtime, decoder_reset_limit(fall), "after dec_rst_n alone", taken);
        if (taken > worst_decoder_reset_settings) worst_decoder_reset_settings = taken;
      end
      event_after_decoder_reset(DONE);
      begin
        @(posedge dec_pin_n);
        first = readings.size();
        read_word(REG_CTRL);
        run_queue();
        if (readings.size() != first + 1 || readings[first].data !== {28'd0, programmed[3:0]}) begin
          fail("CTRL read on the first hclk edge after dec_rst_n alone");
        end
      end
    join
    #(COPY_WAIT);
    expect_status_counts(expected, "dec_rst_n alone");
    expect_counts("after dec_rst_n alone");

    // Both together, each at its minimum, with the same accesses
    for (int order = 0; order < 2; order++) begin
      pulse_event(DROPPED);
      pulse_event(DONE, 2);
      #(COPY_WAIT);
      clear_status();
      watch(programmed, SETTINGS_RESET);
      fork
        begin
          @(posedge hclk);
          if (order == 1) #(2 * BUS_PERIOD + 1);
          else #1;
          hresetn = 1'b0;
          repeat (BUS_RESET_EDGES) @(posedge hclk);
          #1 hresetn = 1'b1;
          write_irq_enable(4'hF);
        end
        begin
          @(posedge hclk);
          if (order == 0) #(BUS_PERIOD + 3.7);
          decoder_reset(0.6);
        end
        event_after_decoder_reset(DONE);
      join
      #(COPY_WAIT);
      if (decoder_settings !== SETTINGS_RESET) fail($sformatf("both resets, order %0d: decoder settings %s", order,
                                                               settings_text(decoder_settings)));
      expected = '{1, 0, 0, 0};
      expect_status_counts(expected, $sformatf("both resets, order %0d", order));
      expect_counts($sformatf("after both resets, order %0d", order));
      program_settings(programmed);
    end
  endtask

  // COUNTS DURING A LONG BUS RESET
  // Counts before the bus reset, more while it is low, then back-to-back
  // reads from the first edge after it. A read gives 0 until the copy
  // returns, then the decoder's count, and never a count of before the
  // reset; each status bit is returned once.
  task automatic long_bus_reset(int round);
    logic [11:0] register;
    logic [31:0] final_value;
    realtime     fall;
    realtime     returned;
    int          expected [4];
    int          first;
    string       shown;
    bit          changed;

    register = round == 0 ? REG_PARTIAL : round == 1 ? REG_LAST_FORMAT : REG_IRQ_STATUS;
    step = $sformatf("long bus reset, %s", register_name(register));

    // Both resets at their minimum, IRQ_ENABLE written on the first edge
    fork
      begin
        @(posedge hclk);
        #1 hresetn = 1'b0;
        repeat (BUS_RESET_EDGES) @(posedge hclk);
        #1 hresetn = 1'b1;
        write_irq_enable(4'hF);
      end
      decoder_reset(0.5);
    join
    watch(SETTINGS_RESET, SETTINGS_RESET);

    // Two partial frames and a dropped format 14 frame
    pulse_event(PARTIAL, 2);
    pulse_decision(5'd14, 4'd8);
    #(COPY_WAIT);
    expect_read(REG_PARTIAL, 32'd2, "before the long bus reset");
    expect_read(REG_LAST_FORMAT, 32'h80E, "before the long bus reset");
    expect_read(REG_IRQ_STATUS, 32'hA, "before the long bus reset");
    expect_read(REG_IRQ_STATUS, 32'h0, "before the long bus reset, second read");

    // 5.3 us low; 14 partial frames and a dropped format 23 frame in the first 2.8 us
    @(posedge hclk);
    #1 hresetn = 1'b0;
    fall = $realtime;
    fork
      begin
        for (int frame = 0; frame < 14; frame++) begin
          pulse_event(PARTIAL);
          #(150);
        end
        pulse_decision(5'd23, 4'd8);
        if ($realtime - fall > 2800) fail("long bus reset: events took longer than 2.8 us");
      end
      repeat (212) @(posedge hclk);
    join
    #1 hresetn = 1'b1;

    first = readings.size();
    foreach (status_returned[b]) status_returned[b] = 0;
    repeat (24) read_word(register);
    run_queue();

    if (register == REG_IRQ_STATUS) begin
      expected = '{0, 1, 0, 1};
      expect_status_counts(expected, "IRQ_STATUS read back to back after a long bus reset");
    end else begin
      final_value = register == REG_PARTIAL ? 32'd16 : 32'h817;
      shown = readings_text(first);
      changed = 0;
      returned = -1;
      for (int i = first; i < readings.size(); i++) begin
        if (readings[i].data === final_value && returned < 0) returned = readings[i].sampled - bus_release;
        if (readings[i].data !== 32'd0 && readings[i].data !== final_value) changed = 1;
        if (readings[i].data === 32'd0 && returned >= 0) changed = 1;
      end
      if (changed || returned < 0) begin
        fail($sformatf("%s read back to back after a long bus reset:%s; expected 0 then %s", register_name(register),
                       shown, register == REG_PARTIAL ? "16" : "817"));
      end else if (returned > COUNT_COPY_LIMIT) begin
        fail($sformatf("%s returned to its count %0.1f ns after hresetn rose, limit %0.1f ns", register_name(register),
                       returned, COUNT_COPY_LIMIT));
      end
      if (returned > worst_count_return) worst_count_return = returned;
    end
    expect_counts($sformatf("after the long bus reset, round %0d", round));
    if (register != REG_IRQ_STATUS) clear_status();
  endtask

  task automatic recover();
    settings_armed = 0;
    fork
      begin
        @(posedge hclk);
        #1 hresetn = 1'b0;
        repeat (BUS_RESET_EDGES) @(posedge hclk);
        #1 hresetn = 1'b1;
      end
      decoder_reset(0.5);
    join
    #(COPY_WAIT);
    clear_status();
    watch(SETTINGS_RESET, SETTINGS_RESET);
  endtask

  // COPY LATENCY OF A COUNT
  task automatic measure_count_copy(int trials);
    realtime counted;
    realtime taken;
    logic [15:0] value;
    int first;

    step = "count copy latency";
    for (int trial = 0; trial < trials; trial++) begin
      value = count[DONE] + 16'd1;
      first = readings.size();
      fork
        begin
          repeat ($urandom_range(2, 20)) @(negedge dec_clk);
          pulse_event(DONE);
          counted = history[DONE][$].start;
        end
        begin
          repeat (16) read_word(REG_DONE);
          run_queue();
        end
      join
      taken = -1;
      for (int i = first; i < readings.size(); i++) begin
        if (taken < 0 && readings[i].data[15:0] === value) taken = readings[i].sampled - counted;
      end
      if (taken < 0) fail($sformatf("FRAMES_DONE never read %0d", value));
      else if (taken > worst_count_copy) worst_count_copy = taken;
    end
    if (worst_count_copy > COUNT_COPY_LIMIT) begin
      fail($sformatf("counter copy took %0.1f ns, limit %0.1f ns", worst_count_copy, COUNT_COPY_LIMIT));
    end
  endtask

  // RESETS IN MID-TRAFFIC
  // Either reset or both at a random time, with events on the decoder side
  // and reads on the bus side; no register is written during the trial.
  task automatic traffic_trial(int trial);
    logic [21:0] programmed;
    realtime     stop;
    int          kind = trial % 3;
    bit          bus_reset_done = 0;

    step = $sformatf("traffic trial %0d (%s)", trial, kind == 0 ? "hresetn" : kind == 1 ? "dec_rst_n" : "both resets");
    if (trial % 4 == 0) program_settings(draw_settings());
    programmed = decoder_settings;
    watch(programmed, SETTINGS_RESET);
    stop = $realtime + 1500;

    fork
      while ($realtime < stop) begin
        int event_kind = $urandom_range(0, 3);
        if (event_kind == DROPPED) pulse_decision(5'($urandom_range(1, 27)), 4'($urandom_range(1, 8)));
        else pulse_event(event_kind);
        repeat ($urandom_range(0, 6)) @(negedge dec_clk);
      end
      while ($realtime < stop) begin
        if (!hresetn) @(posedge hresetn);
        read_word(REG_DONE + 12'(4 * $urandom_range(0, 4)));
        if ($urandom_range(0, 3) == 0) read_word(REG_IRQ_STATUS);
        run_queue();
      end
      begin
        #($urandom_range(200_000, 700_000) / 1000.0);
        fork
          // Each held from its minimum to about twice that
          if (kind != 1) begin
            hresetn = 1'b0;
            repeat ($urandom_range(BUS_RESET_EDGES + 1, 2 * BUS_RESET_EDGES)) @(posedge hclk);
            #1 hresetn = 1'b1;
            bus_reset_done = 1;
          end
          if (kind != 0) begin
            if (kind == 2) #($urandom_range(0, 60_000) / 1000.0);
            dec_pin_n = 1'b0;
            set_last(5'd0, 4'd0);
            #(DECODER_RESET_MIN * (1.0 + $urandom_range(0, 1000) / 1000.0));
            dec_pin_n = 1'b1;
          end
        join
      end
    join

    #(COPY_WAIT);
    clear_status();
    expect_counts("after the trial");
    if (decoder_settings !== (bus_reset_done ? SETTINGS_RESET : programmed)) begin
      fail($sformatf("decoder settings %s after the trial", settings_text(decoder_settings)));
    end
  endtask

  // TESTS
  int seed;
  int before_trial;
  int bus_trials;
  int count_trials;
  int traffic_trials;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("bus_trials=%d", bus_trials)) bus_trials = 1000;
    if (!$value$plusargs("count_trials=%d", count_trials)) count_trials = 2000;
    if (!$value$plusargs("traffic_trials=%d", traffic_trials)) traffic_trials = 300;
    void'($urandom(seed));
    foreach (status_returned[b]) status_returned[b] = 0;
    foreach (count[i]) note_held(i, '0);
    note_held(LAST, '0);

    // Both resets at power-up
    #1;
    hresetn = 1'b0;
    dec_pin_n = 1'b0;
    repeat (5) @(posedge hclk);
    dec_pin_n = 1'b1;
    @(posedge hclk);
    #1 hresetn = 1'b1;
    #(COPY_WAIT);
    watch(SETTINGS_RESET, SETTINGS_RESET);

    // The reported bus reset case, then each reset at its minimum
    for (int round = 0; round < 3; round++) long_bus_reset(round);
    minimum_resets();
    measure_count_copy(40);

    // Races, in every step of a copy loop, unknown and settled
    // A failed trial is followed by both resets, so that what it left
    // behind does not fail the next one.
    for (int trial = 0; trial < bus_trials; trial++) begin
      before_trial = errors;
      bus_race_trial(trial, trial % 2 == 0);
      if (errors > before_trial) begin
        failed_trials[0]++;
        recover();
      end
    end
    step = "settings for the counter races";
    program_settings(SETTINGS_PROGRAMMED);
    for (int trial = 0; trial < count_trials; trial++) begin
      before_trial = errors;
      count_race_trial(trial, trial % 2 == 0);
      if (errors > before_trial) begin
        failed_trials[1]++;
        recover();
        program_settings(SETTINGS_PROGRAMMED);
      end
    end
    for (int trial = 0; trial < traffic_trials; trial++) begin
      before_trial = errors;
      traffic_trial(trial);
      if (errors > before_trial) begin
        failed_trials[2]++;
        recover();
      end
    end

    $display("FIGURE bus_reset_settings_ns %0.1f (limit %0.1f)", worst_bus_reset_settings, BUS_RESET_SETTINGS_LIMIT);
    $display("FIGURE write_settings_ns %0.1f (limit %0.1f)", worst_write_settings, SETTINGS_COPY_LIMIT);
    $display("FIGURE decoder_reset_settings_ns %0.1f (limit %0.1f at the shortest reset)", worst_decoder_reset_settings,
             decoder_reset_limit(DECODER_RESET_MIN));
    $display("FIGURE count_copy_ns %0.1f (limit %0.1f, reads every %0.1f ns)", worst_count_copy, COUNT_COPY_LIMIT,
             2 * BUS_PERIOD);
    $display("FIGURE count_return_after_bus_reset_ns %0.1f (limit %0.1f)", worst_count_return, COUNT_COPY_LIMIT);
    $display("FIGURE race_trials %0d bus, %0d counter, %0d in traffic, %0d bus trials with a decoder reset",
             bus_trials, count_trials, traffic_trials, trials_with_decoder_reset);
    $display("FIGURE bus_race_dec_edges %0d bus trials with a dec_clk edge %0.2f ns after the load edge",
             trials_with_dec_edge, DEC_EDGE_LAG);
    finish_bench();
  end

  initial begin
    #20ms;
    $error("watchdog");
    finish_bench();
  end

endmodule
