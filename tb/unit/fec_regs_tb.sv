// Unit bench of the AHB register file, its crossings and both resets.
module fec_regs_tb;
  timeunit 1ns;
  timeprecision 1ps;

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
  logic        test_mode = 1'b0;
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

  realtime dec_half = 5.0;
  localparam realtime HCLK_HALF = 12.5;

  // LIMITS
  // Set from the dec_clk period once the plusargs are read
  realtime settings_copy_limit;        // interface, Registers
  realtime count_copy_limit;           // interface, Counters and interrupt
  realtime copy_wait;                  // both copies, then status and irq
  realtime decoder_reset_min;          // interface, Resets
  int      bus_reset_edges;            // interface, Resets

  function automatic void set_limits();
    realtime dec_period = 2 * dec_half;
    realtime bus_period = 2 * HCLK_HALF;
    settings_copy_limit = 12 * dec_period + 10 * bus_period;
    count_copy_limit = 10 * dec_period + 12 * bus_period;
    copy_wait = (settings_copy_limit > count_copy_limit ? settings_copy_limit : count_copy_limit) + 2 * bus_period;
    decoder_reset_min = 4 * dec_period > 2 * bus_period ? 4 * dec_period : 2 * bus_period;
    bus_reset_edges = 4 * dec_period > 4 * bus_period ? int'($ceil(4 * dec_period / bus_period)) : 4;
  endfunction

  always #(HCLK_HALF) hclk = !hclk;
  initial begin
    #(3.3);
    forever #(dec_half) dec_clk = !dec_clk;
  end

  assign hready = hreadyout;

  fec_reset_sync u_reset (.clk(dec_clk), .rst_n(dec_pin_n), .test_mode(test_mode), .sync_rst_n(dec_rst_n));

  fec_regs dut (.*);

  int errors = 0;

  task automatic fail(string text);
    $error("%s", text);
    errors++;
  endtask

  // AHB MASTER
  // Transfers are driven at the falling edge for the next rising edge.
  typedef struct {
    int          kind;          // 0 idle, 1 write, 2 read
    logic [11:0] address;
    logic [31:0] data;
  } transfer_t;

  transfer_t   queue [$];
  logic [31:0] results [$];

  task automatic run_queue();
    transfer_t address_phase;
    transfer_t data_phase;
    bit        accepted = 1;
    data_phase.kind = 0;
    address_phase.kind = 0;
    while (queue.size() > 0 || address_phase.kind != 0 || data_phase.kind != 0) begin
      @(negedge hclk);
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
      if (hreadyout && data_phase.kind == 2) results.push_back(hrdata);
      if (hreadyout) data_phase.kind = 0;
      if (hreadyout && address_phase.kind == 0) accepted = 1;
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic write_word(logic [11:0] address, logic [31:0] data);
    transfer_t t;
    t.kind = 1;
    t.address = address;
    t.data = data;
    queue.push_back(t);
  endtask

  task automatic read_word(logic [11:0] address);
    transfer_t t;
    t.kind = 2;
    t.address = address;
    t.data = '0;
    queue.push_back(t);
  endtask

  task automatic idle_cycle();
    transfer_t t;
    t.kind = 0;
    t.address = '0;
    t.data = '0;
    queue.push_back(t);
  endtask

  // Every value the threshold register has held, for the crossing check
  bit threshold_values [int] = '{384: 1'b1};

  function automatic logic [11:0] threshold_stored(logic [31:0] data);
    return data[31:12] != '0 ? 12'd4095 : data[11:0];
  endfunction

  task automatic write_threshold(logic [31:0] data);
    threshold_values[int'(threshold_stored(data))] = 1'b1;
    write_word(12'h028, data);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value, string name);
    read_word(address);
    run_queue();
    if (results.size() != 1) fail("read lost");
    else if (results[0] !== value) fail($sformatf("%s: read %08x, expected %08x", name, results[0], value));
    results.delete();
  endtask

  // PROTOCOL MONITOR
  int expect_wait = 0;

  always @(posedge hclk) begin
    if (hresp !== 1'b0) fail("hresp not OKAY");
    if (!hresetn) begin
      if (hreadyout !== 1'b1) fail("hreadyout low in reset");
      expect_wait = 0;
    end else begin
      if (expect_wait == 1 && hreadyout !== 1'b0) fail("read without its wait state");
      if (expect_wait != 1 && hreadyout !== 1'b1) fail("wait state without a read");
      if (expect_wait == 1) expect_wait = 0;
      else if (hsel && hready && htrans[1] && !hwrite) expect_wait = 1;
    end
  end

  // The interrupt follows status and enable one cycle later
  logic irq_expected = 1'b0;
  always @(posedge hclk) begin
    if (hresetn && irq !== irq_expected) fail("irq does not follow IRQ_STATUS and IRQ_ENABLE");
    irq_expected = |(dut.irq_status & dut.irq_enable);
    if (!hresetn) irq_expected = 1'b0;
  end

  // DECODER EVENTS
  int done_events = 0;

  task automatic pulse_events(int which, int count);
    repeat (count) begin
      @(negedge dec_clk);
      frame_done = which[0];
      frame_dropped = which[1];
      desc_error = which[2];
      partial_frame = which[3];
      @(negedge dec_clk);
      frame_done = 1'b0;
      frame_dropped = 1'b0;
      desc_error = 1'b0;
      partial_frame = 1'b0;
    end
  endtask

  // CROSSING CHECKS
  // Decoder copies only ever hold values that the registers held, and the
  // bus copy of a counter never exceeds the counter.
  always @(posedge dec_clk) begin
    if (dec_rst_n) begin
      if (!(iter_limit inside {4'd1, 4'd6, 4'd8, 4'd3, 4'd5, 4'd2})) fail($sformatf("mixed iteration limit %0d", iter_limit));
      if (!({override_enable, override_format} inside {6'h00, 6'h3F, 6'h2A, 6'h25})) fail($sformatf("mixed override %02x", {override_enable, override_format}));
      if (!threshold_values.exists(int'(desc_threshold))) fail($sformatf("mixed threshold %0d", desc_threshold));
    end
  end

  realtime decoder_release_time = 0;
  always @(posedge dec_pin_n) decoder_release_time = $realtime;

  always @(posedge hclk) begin
    if (hresetn && dec_rst_n && $realtime - decoder_release_time > count_copy_limit && dut.copy[15:0] > dut.done_count)
      fail("counter copy ahead of the counter");
  end

  // LATENCY MEASUREMENT
  realtime write_time;
  realtime worst_copy = 0;
  realtime worst_count = 0;

  task automatic measure_setting(logic [31:0] ctrl);
    realtime start;
    write_word(12'h004, ctrl);
    run_queue();
    start = $realtime - HCLK_HALF;         // end of the data phase
    while (iter_limit != 4'(ctrl)) begin
      @(posedge dec_clk);
      if ($realtime - start > 2000) begin
        fail("setting never reached the decoder");
        break;
      end
    end
    if ($realtime - start > worst_copy) worst_copy = $realtime - start;
  endtask

  realtime worst_threshold = 0;

  task automatic measure_threshold(logic [31:0] data);
    realtime start;
    write_threshold(data);
    run_queue();
    start = $realtime - HCLK_HALF;
    while (desc_threshold != threshold_stored(data)) begin
      @(posedge dec_clk);
      if ($realtime - start > 2000) begin
        fail("threshold never reached the decoder");
        break;
      end
    end
    if ($realtime - start > worst_threshold) worst_threshold = $realtime - start;
  endtask

  task automatic measure_count();
    realtime start;
    logic [15:0] previous;
    previous = dut.done_count;
    @(negedge dec_clk);
    frame_done = 1'b1;
    @(negedge dec_clk);
    frame_done = 1'b0;
    start = $realtime - dec_half;
    while (dut.copy[15:0] != previous + 16'd1) begin
      @(posedge hclk);
      if ($realtime - start > 2000) begin
        fail("counter never reached the bus");
        break;
      end
    end
    if ($realtime - start > worst_count) worst_count = $realtime - start;
  endtask

  // TESTS
  int seed;
  logic [31:0] values[8] = '{0, 1, 8, 9, 15, 32'h12, 32'hFFFF_FFF0, 6};
  logic [31:0] expected[8] = '{1, 1, 8, 8, 8, 2, 1, 6};
  logic [11:0] places[7] = '{12'h000, 12'h00C, 12'h014, 12'h020, 12'h024, 12'h02C, 12'h3FC};
  logic [31:0] threshold_writes[12] = '{0, 1, 383, 384, 2048, 4095, 32'h0ABC, 32'h0000_1000,
                                        32'h8000_0000, 32'hFFFF_FFFF, 32'h0001_0180, 32'hFFFF_F000};
  int coincident = 0;
  logic [31:0] status_sum;

  always @(posedge hclk) begin
    if (dut.status_read && (dut.copy_changed & dut.irq_status) != 0 || dut.status_read && dut.copy_changed != 0) coincident++;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("dec_half=%f", dec_half)) $display("dec_clk half period %0.3f ns", dec_half);
    void'($urandom(seed));
    set_limits();
    #1;
    hresetn = 1'b0;
    dec_pin_n = 1'b0;
    repeat (5) @(negedge hclk);
    dec_pin_n = 1'b1;

    // Release on a clock edge, with a write in the first cycle after it
    @(posedge hclk);
    #1 hresetn = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = 12'h010;
    @(posedge hclk);
    #1 hwdata = 32'h0000_000F;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    @(posedge hclk);
    expect_read(12'h010, 32'h0000_000F, "write in the first cycle after reset");
    write_word(12'h010, 32'h0);
    run_queue();

    // Reset values and unmapped addresses
    expect_read(12'h000, 32'h4B46_4543, "ID");
    expect_read(12'h004, 32'h0000_0008, "CTRL");
    expect_read(12'h008, 32'h0000_0000, "OVERRIDE");
    expect_read(12'h00C, 32'h0000_0000, "IRQ_STATUS");
    for (int a = 12'h014; a <= 12'h024; a += 4) expect_read(12'(a), 32'h0, "counter");
    expect_read(12'h028, 32'd384, "DESC_THRESHOLD reset value");
    if (desc_threshold !== 12'd384) fail($sformatf("decoder threshold %0d after reset", desc_threshold));
    expect_read(12'h02C, 32'h0, "unmapped");
    expect_read(12'hFFC, 32'h0, "unmapped");

    // Back-to-back writes and reads, then with IDLE between
    write_word(12'h004, 32'h5);
    write_word(12'h008, 32'h105);
    write_word(12'h010, 32'h3);
    read_word(12'h004);
    read_word(12'h008);
    read_word(12'h010);
    write_word(12'h004, 32'h3);
    read_word(12'h004);
    idle_cycle();
    write_word(12'h004, 32'h2);
    idle_cycle();
    read_word(12'h004);
    idle_cycle();
    idle_cycle();
    read_word(12'h00B);
    run_queue();
    if (results.size() != 6 || results[0] != 32'h5 || results[1] != 32'h105 || results[2] != 32'h3
        || results[3] != 32'h3 || results[4] != 32'h2 || results[5] != 32'h105)
      fail($sformatf("back-to-back reads gave %p", results));
    results.delete();
    write_word(12'h010, 32'h0);
    write_word(12'h008, 32'h0);
    run_queue();

    // Iteration limit saturation
    for (int i = 0; i < 8; i++) begin
      write_word(12'h004, values[i]);
      run_queue();
      expect_read(12'h004, expected[i], "ITER_LIMIT saturation");
    end

    // Writes to read-only and unmapped addresses are ignored
    for (int i = 0; i < 7; i++) begin
      write_word(places[i], 32'hFFFF_FFFF);
    end
    run_queue();
    expect_read(12'h000, 32'h4B46_4543, "ID after write");
    expect_read(12'h004, 32'h6, "CTRL after unmapped writes");
    expect_read(12'h00C, 32'h0, "IRQ_STATUS after write");
    expect_read(12'h028, 32'd384, "DESC_THRESHOLD after unmapped writes");

    // DESC_THRESHOLD: each bit alone, then values and saturating writes;
    // any of bits 31:12 stores 4,095
    for (int b = 0; b < 32; b++) begin
      write_threshold(32'h1 << b);
      run_queue();
      expect_read(12'h028, {20'd0, threshold_stored(32'h1 << b)}, $sformatf("DESC_THRESHOLD bit %0d", b));
    end
    foreach (threshold_writes[i]) begin
      write_threshold(threshold_writes[i]);
      run_queue();
      expect_read(12'h028, {20'd0, threshold_stored(threshold_writes[i])}, $sformatf("DESC_THRESHOLD write %08x", threshold_writes[i]));
      expect_read(12'h02B, {20'd0, threshold_stored(threshold_writes[i])}, "DESC_THRESHOLD byte address");
      #(copy_wait);
      if (desc_threshold != threshold_stored(threshold_writes[i]))
        fail($sformatf("decoder threshold %0d after a write of %08x", desc_threshold, threshold_writes[i]));
    end
    expect_read(12'h004, 32'h6, "CTRL after threshold writes");
    write_threshold(32'd384);
    run_queue();

    // Override fields reach the decoder
    write_word(12'h008, 32'h0000_012A);
    run_queue();
    repeat (60) @(posedge dec_clk);
    if ({override_enable, override_format} != 6'h2A) fail("override not copied");
    expect_read(12'h008, 32'h0000_010A, "OVERRIDE");
    write_word(12'h008, 32'h0000_0000);
    run_queue();

    // Copy latency of the settings and the counters
    for (int t = 0; t < 20; t++) begin
      measure_setting(t % 2 ? 32'h1 : 32'h6);
      repeat ($urandom_range(0, 7)) @(negedge hclk);
    end
    for (int t = 0; t < 20; t++) begin
      measure_threshold(t % 2 ? 32'd0 : 32'hFFFF_FFFF);
      repeat ($urandom_range(0, 7)) @(negedge hclk);
    end
    for (int t = 0; t < 20; t++) begin
      measure_count();
      repeat ($urandom_range(0, 13)) @(negedge dec_clk);
    end
    $display("FIGURE settings_copy_ns %0.1f (limit %0.1f)", worst_copy, settings_copy_limit);
    $display("FIGURE threshold_copy_ns %0.1f (limit %0.1f)", worst_threshold, settings_copy_limit);
    $display("FIGURE counter_copy_ns %0.1f (limit %0.1f)", worst_count, count_copy_limit);
    if (worst_threshold > settings_copy_limit) fail("threshold copy slower than the specification");
    if (worst_copy > settings_copy_limit) fail("settings copy slower than the specification");
    if (worst_count > count_copy_limit) fail("counter copy slower than the specification");

    // Counters, status, interrupt and read clear
    write_word(12'h00C, 32'h0);
    read_word(12'h00C);
    run_queue();
    results.delete();
    write_word(12'h010, 32'hF);
    run_queue();
    pulse_events(4'b0010, 3);
    pulse_events(4'b0100, 2);
    pulse_events(4'b1000, 5);
    last_format = 5'd3;
    last_iterations = 4'd6;
    #(copy_wait);
    if (!irq) fail("no interrupt");
    expect_read(12'h018, 32'd3, "FRAMES_DROPPED");
    expect_read(12'h01C, 32'd2, "DESC_ERRORS");
    expect_read(12'h020, 32'd5, "PARTIAL_FRAMES");
    expect_read(12'h024, 32'h0000_0603, "LAST_FORMAT");
    expect_read(12'h00C, 32'hE, "IRQ_STATUS");
    expect_read(12'h00C, 32'h0, "IRQ_STATUS after its read");
    @(posedge hclk);
    @(posedge hclk);
    if (irq) fail("interrupt after the status was read");

    // Events swept across a status read: each event is returned exactly once
    for (int offset = 0; offset < 60; offset++) begin
      status_sum = 0;
      fork
        begin
          repeat (offset) @(negedge dec_clk);
          pulse_events(4'b0001, 1);
        end
        begin
          repeat (8) @(negedge hclk);
          read_word(12'h00C);
          run_queue();
        end
      join
      #(copy_wait);
      read_word(12'h00C);
      run_queue();
      foreach (results[i]) status_sum += results[i];
      results.delete();
      if (status_sum != 1) fail($sformatf("event at offset %0d returned %0d times", offset, status_sum));
    end
    $display("FIGURE status_reads_with_event_in_same_cycle %0d", coincident);
    if (coincident == 0) fail("no event met a status read");

    // Decoder reset alone: counters restart, status set once, settings return
    write_word(12'h004, 32'h5);
    write_threshold(32'd2048);
    run_queue();
    #(copy_wait);
    read_word(12'h00C);
    run_queue();
    results.delete();
    fork
      pulse_events(4'b0001, 40);
      begin
        repeat ($urandom_range(10, 40)) @(negedge dec_clk);
        dec_pin_n = 1'b0;
        last_format = 5'd0;
        last_iterations = 4'd0;
        #(decoder_reset_min);
        dec_pin_n = 1'b1;
      end
    join
    frame_done = 1'b0;
    #(copy_wait + 100);
    if (iter_limit != 4'd5) fail("settings not restored after a decoder reset");
    if (desc_threshold != 12'd2048) fail("threshold not restored after a decoder reset");
    expect_read(12'h00C, 32'h0000_000F, "status after a decoder reset");
    expect_read(12'h00C, 32'h0, "status read twice");
    expect_read(12'h024, 32'h0, "LAST_FORMAT after a decoder reset");

    // Bus reset alone: registers reset, the decoder keeps counting
    pulse_events(4'b0001, 7);
    fork
      pulse_events(4'b0001, 30);
      begin
        repeat (3) @(posedge hclk);
        #1 hresetn = 1'b0;
        repeat (bus_reset_edges) @(posedge hclk);
        #1 hresetn = 1'b1;
      end
    join
    #(copy_wait);
    if (iter_limit != 4'd8) fail("decoder did not receive the reset value");
    if (desc_threshold != 12'd384) fail("decoder did not receive the threshold's reset value");
    expect_read(12'h004, 32'h8, "CTRL after a bus reset");
    expect_read(12'h028, 32'd384, "DESC_THRESHOLD after a bus reset");

    // Decoder reset while the bus is held in reset: the copy keeps its reset
    // value until the bus leaves reset, then takes a write in the first cycle
    write_threshold(32'd1000);
    run_queue();
    #(copy_wait);
    if (desc_threshold != 12'd1000) fail("threshold 1000 not copied");
    @(posedge hclk);
    #1 hresetn = 1'b0;
    repeat (3) @(negedge dec_clk);
    dec_pin_n = 1'b0;
    #(decoder_reset_min);
    dec_pin_n = 1'b1;
    repeat (200) begin
      @(posedge dec_clk);
      if (desc_threshold != 12'd384 || iter_limit != 4'd8) fail("copy left its reset value while the bus was in reset");
    end
    @(posedge hclk);
    #1 hresetn = 1'b1;
    write_threshold(32'd1000);
    run_queue();
    #(copy_wait);
    if (desc_threshold != 12'd1000) fail("threshold not copied after the bus left reset");
    expect_read(12'h014, {16'd0, dut.done_count}, "FRAMES_DONE after a bus reset");

    // Each reset alone in every cycle of a copy, with traffic on both sides
    for (int offset = 0; offset < 48; offset++) begin
      fork
        begin
          for (int w = 0; w < 6; w++) begin
            write_word(12'h004, w % 2 ? 32'h1 : 32'h6);
            write_word(12'h008, w % 2 ? 32'h13F : 32'h000);
            write_threshold(w % 2 ? 32'd4095 : 32'd0);
          end
          run_queue();
        end
        pulse_events(4'b0001, 25);
        begin
          repeat (5 + offset) @(negedge dec_clk);
          if (offset % 2) begin
            dec_pin_n = 1'b0;
            #(decoder_reset_min);
            dec_pin_n = 1'b1;
          end else begin
            @(posedge hclk);
            hresetn = 1'b0;
            repeat (bus_reset_edges) @(posedge hclk);
            #1 hresetn = 1'b1;
          end
        end
      join
      write_word(12'h004, 32'h3);
      write_word(12'h008, 32'h105);
      write_threshold(32'd2048);
      run_queue();
      #(copy_wait);
      if (iter_limit != 4'd3 || {override_enable, override_format} != 6'h25 || desc_threshold != 12'd2048)
        fail($sformatf("settings stuck after reset at offset %0d", offset));
      if (dut.copy[15:0] != dut.done_count) fail($sformatf("counter copy stuck after reset at offset %0d", offset));
    end

    // Test mode: the decoder reset follows its pin
    test_mode = 1'b1;
    #1;
    dec_pin_n = 1'b0;
    #1;
    if (dec_rst_n) fail("test mode reset does not follow the pin");
    dec_pin_n = 1'b1;
    #1;
    if (!dec_rst_n) fail("test mode reset release does not follow the pin");
    test_mode = 1'b0;

    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $finish;
  end

endmodule
