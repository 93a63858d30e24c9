// Unit bench of the settings copy behind the decoder reset synchronizer, at random clock ratios.
module fec_cfg_cross_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // The width and reset value of release 1.2's copy, whose low ten bits are
  // release 1.1's copy.
  localparam int               WIDTH = 22;
  localparam logic [WIDTH-1:0] RESET_VALUE = {12'd384, 1'b0, 5'd0, 4'd8};

  logic             hclk = 1'b0;
  logic             hresetn = 1'b1;
  logic             dec_clk = 1'b0;
  logic             dec_pin_n = 1'b1;
  logic             dec_rst_n;
  logic [WIDTH-1:0] register_value;
  logic [WIDTH-1:0] decoder_value;

  fec_reset_sync u_dec_reset (
    .clk        (dec_clk),
    .rst_n      (dec_pin_n),
    .test_mode  (1'b0),
    .sync_rst_n (dec_rst_n)
  );

  fec_cfg_cross #(
    .WIDTH       (WIDTH),
    .RESET_VALUE (RESET_VALUE)
  ) dut (
    .src_clk   (hclk),
    .src_rst_n (hresetn),
    .src_data  (register_value),
    .dst_clk   (dec_clk),
    .dst_rst_n (dec_rst_n),
    .dst_data  (decoder_value)
  );

  int errors = 0;
  int trial = 0;

  task automatic fail(string text);
    $error("trial %0d: %s", trial, text);
    errors++;
  endtask

  // CLOCKS
  // Periods are whole picoseconds, so that a half period is exact. Each clock
  // starts at its own random offset when the clocks are turned on again.
  realtime dec_half;
  realtime bus_half;
  realtime dec_offset;
  realtime bus_offset;
  bit      clocks_on = 0;

  initial forever begin
    wait (clocks_on);
    #(dec_offset);
    while (clocks_on) begin
      dec_clk = 1'b1;
      #(dec_half);
      dec_clk = 1'b0;
      #(dec_half);
    end
  end

  initial forever begin
    wait (clocks_on);
    #(bus_offset);
    while (clocks_on) begin
      hclk = 1'b1;
      #(bus_half);
      hclk = 1'b0;
      #(bus_half);
    end
  end

  function automatic realtime picoseconds(int count);
    return count / 1000.0;
  endfunction

  task automatic start_clocks(int dec_period_ps, int bus_period_ps);
    clocks_on = 0;
    #(2 * (dec_half + bus_half) + 1);
    dec_half = picoseconds(dec_period_ps / 2);
    bus_half = picoseconds(bus_period_ps / 2);
    dec_offset = picoseconds($urandom_range(1, dec_period_ps));
    bus_offset = picoseconds($urandom_range(1, bus_period_ps));
    clocks_on = 1;
  endtask

  // BUS REGISTER
  // The register resets with the bus and a write changes it on the edge
  // that ends its data phase.
  logic             write_pending = 1'b0;
  logic [WIDTH-1:0] write_data;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      register_value <= RESET_VALUE;
    end else if (write_pending) begin
      register_value <= write_data;
    end
  end

  // Address phase on the next edge, data phase on the one after
  task automatic write_register(logic [WIDTH-1:0] value);
    @(posedge hclk);
    #(bus_half / 2);
    write_pending = 1'b1;
    write_data = value;
    @(posedge hclk);
    #(bus_half / 2);
    write_pending = 1'b0;
  endtask

  function automatic logic [WIDTH-1:0] new_value(logic [WIDTH-1:0] avoid);
    logic [WIDTH-1:0] value;
    do value = WIDTH'($urandom()); while (value == RESET_VALUE || value == avoid);
    return value;
  endfunction

  // COPY MONITOR
  // While a check is armed the copy may only hold one of two values.
  bit               watching = 0;
  logic [WIDTH-1:0] allowed_first;
  logic [WIDTH-1:0] allowed_second;
  string            watch_name;

  always @(decoder_value or watching) begin
    if (watching && decoder_value !== allowed_first && decoder_value !== allowed_second)
      fail($sformatf("%s: copy holds %06x, allowed %06x or %06x", watch_name, decoder_value, allowed_first, allowed_second));
  end

  task automatic watch(string name, logic [WIDTH-1:0] first, logic [WIDTH-1:0] second);
    watching = 0;
    watch_name = name;
    allowed_first = first;
    allowed_second = second;
    watching = 1;
  endtask

  // Waits for the copy to hold value and returns the time taken from start
  task automatic wait_copy(logic [WIDTH-1:0] value, realtime start, realtime limit, output realtime taken);
    fork
      begin
        fork
          wait (decoder_value === value);
          #(limit - ($realtime - start));
        join_any
        disable fork;
      end
    join
    taken = $realtime - start;
    if (decoder_value !== value) begin
      fail($sformatf("copy never took %06x, %0.3f ns after the release", value, taken));
      taken = -1;
    end
  endtask

  // DRAWS
  int dec_period_ps;
  int bus_period_ps;

  task automatic draw_clocks(bit nominal);
    real ratio;
    if (nominal) begin
      dec_period_ps = 10000;
      bus_period_ps = 25000;
    end else begin
      dec_period_ps = 2 * $urandom_range(2500, 7500);
      ratio = 0.5 * (80.0 ** ($urandom_range(0, 1000000) / 1000000.0));
      bus_period_ps = 2 * int'(ratio * dec_period_ps / 2);
    end
    start_clocks(dec_period_ps, bus_period_ps);
  endtask

  // BOUNDS
  // The plan's zero-delay figures, because no synchronizer here has a late
  // edge.

  // Minimum low time of dec_rst_n (interface, Resets)
  function automatic realtime shortest_low_time(realtime dec_period, realtime bus_period);
    return 4 * dec_period > 2 * bus_period ? 4 * dec_period : 2 * bus_period;
  endfunction

  // Settings copy after a write (plan, Settings copy)
  function automatic realtime write_bound(realtime dec_period, realtime bus_period);
    return 9 * dec_period + 8 * bus_period;
  endfunction

  // Registers at the decoder after dec_rst_n rises alone (plan, Settings copy)
  function automatic realtime decoder_reset_bound(realtime dec_period, realtime bus_period, realtime low_time);
    realtime first = 2 * dec_period > 3 * bus_period - low_time ? 2 * dec_period : 3 * bus_period - low_time;
    return first + 6 * dec_period + 4 * bus_period;
  endfunction

  // A write at the first edge after hresetn rises, gap after dec_rst_n rose
  // (plan, Settings copy)
  function automatic realtime bus_reset_bound(realtime dec_period, realtime bus_period, realtime gap);
    return (5 * dec_period > gap ? 5 * dec_period - gap : 0.0) + 3 * dec_period + 4 * bus_period;
  endfunction

  // The minimum low time with a quarter of the trials, otherwise up to three
  // bus cycles more, where the bus side's acknowledge falls last.
  function automatic realtime draw_low_time(realtime dec_period, realtime bus_period);
    realtime shortest = shortest_low_time(dec_period, bus_period);
    if ($urandom_range(0, 3) == 0) return shortest;
    return shortest + picoseconds($urandom_range(0, int'(3000 * bus_period)));
  endfunction

  // RESULTS
  realtime worst_td [2];
  realtime worst_ratio [2];
  int      worst_trial [2];
  realtime margin_ns [2];
  realtime margin_td [2];
  int      margin_trial [2];
  realtime nominal_worst_ns = 0;
  int      measured [2];

  task automatic record(int kind, realtime taken, realtime bound, realtime dec_period, realtime bus_period, bit nominal);
    if (taken < 0) return;
    measured[kind]++;
    if (taken > bound + 0.0005) fail($sformatf("copy after %0.3f ns, bound %0.3f ns (Td %0.3f, Th %0.3f)", taken, bound, dec_period, bus_period));
    if (taken / dec_period > worst_td[kind]) begin
      worst_td[kind] = taken / dec_period;
      worst_ratio[kind] = bus_period / dec_period;
      worst_trial[kind] = trial;
    end
    if (bound - taken < margin_ns[kind]) begin
      margin_ns[kind] = bound - taken;
      margin_td[kind] = (bound - taken) / dec_period;
      margin_trial[kind] = trial;
    end
    if (nominal && kind == 0 && taken > nominal_worst_ns) nominal_worst_ns = taken;
  endtask

  // DECODER RESET, BUS RUNNING
  task automatic decoder_reset_trial(bit nominal);
    realtime dec_period;
    realtime bus_period;
    realtime low_time;
    realtime released;
    realtime bound;
    realtime taken;
    logic [WIDTH-1:0] value;

    draw_clocks(nominal);
    dec_period = 2 * dec_half;
    bus_period = 2 * bus_half;
    value = new_value(register_value);
    watching = 0;
    write_register(value);

    // Reset at a random point of the copy's handshake
    #(picoseconds($urandom_range(0, int'(1000 * write_bound(dec_period, bus_period)))));
    watch("decoder reset", decoder_value, RESET_VALUE);
    dec_pin_n = 1'b0;
    #(0.001);
    watch("decoder reset", RESET_VALUE, RESET_VALUE);
    low_time = draw_low_time(dec_period, bus_period);
    #(low_time);
    dec_pin_n = 1'b1;
    released = $realtime;
    watch("after the decoder reset", RESET_VALUE, value);

    bound = decoder_reset_bound(dec_period, bus_period, low_time);
    wait_copy(value, released, bound + 10 * bus_period + 10 * dec_period, taken);
    record(0, taken, bound, dec_period, bus_period, nominal);
    #(2 * bus_period);
    watching = 0;
  endtask

  // DECODER RESET WHILE THE BUS IS HELD IN RESET
  task automatic bus_held_trial();
    realtime dec_period;
    realtime bus_period;
    realtime low_time;
    realtime decoder_released;
    realtime bus_released;
    realtime gap;
    realtime bound;
    realtime taken;
    logic [WIDTH-1:0] old_value;
    logic [WIDTH-1:0] value;

    draw_clocks(0);
    dec_period = 2 * dec_half;
    bus_period = 2 * bus_half;
    old_value = new_value(register_value);
    watching = 0;
    write_register(old_value);
    wait_copy(old_value, $realtime, write_bound(dec_period, bus_period), taken);
    #(picoseconds($urandom_range(0, int'(1000 * (4 * bus_period + 6 * dec_period)))));

    // The decoder keeps its copy while the bus alone is in reset
    watch("bus reset alone", old_value, old_value);
    hresetn = 1'b0;
    #(picoseconds($urandom_range(0, int'(1000 * (10 * bus_period)))));

    // After the decoder reset the copy holds its reset value until the bus
    // leaves reset, however long that takes
    watch("decoder reset with the bus in reset", old_value, RESET_VALUE);
    dec_pin_n = 1'b0;
    #(0.001);
    watch("decoder reset with the bus in reset", RESET_VALUE, RESET_VALUE);
    low_time = draw_low_time(dec_period, bus_period);
    #(low_time);
    dec_pin_n = 1'b1;
    decoder_released = $realtime;
    case ($urandom_range(0, 2))
      0: #(picoseconds($urandom_range(0, int'(1000 * 4 * dec_period))));
      1: #(picoseconds($urandom_range(0, int'(1000 * 10 * bus_period))));
      default: #(picoseconds($urandom_range(0, int'(1000 * 400 * dec_period))));
    endcase
    @(posedge hclk);
    #(picoseconds($urandom_range(1, int'(500 * bus_period))));
    if (decoder_value !== RESET_VALUE) fail("copy left its reset value while the bus was in reset");
    value = new_value(old_value);
    hresetn = 1'b1;
    bus_released = $realtime;
    gap = bus_released - decoder_released;
    watch("after the bus reset", RESET_VALUE, value);

    // A write in the first cycle after the bus reset
    fork
      write_register(value);
    join_none

    bound = bus_reset_bound(dec_period, bus_period, gap);
    wait_copy(value, bus_released, bound + 10 * bus_period + 10 * dec_period, taken);
    record(1, taken, bound, dec_period, bus_period, 0);
    wait fork;
    #(2 * bus_period);
    watching = 0;
  endtask

  // TESTS
  int seed;
  int nominal_trials;
  int random_trials;
  int bus_trials;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("nominal=%d", nominal_trials)) nominal_trials = 1000;
    if (!$value$plusargs("trials=%d", random_trials)) random_trials = 20000;
    if (!$value$plusargs("bus_trials=%d", bus_trials)) bus_trials = 5000;
    void'($urandom(seed));
    foreach (margin_ns[kind]) margin_ns[kind] = 1.0e9;

    // Both resets at power-up
    dec_half = 5.0;
    bus_half = 12.5;
    #1;
    hresetn = 1'b0;
    dec_pin_n = 1'b0;
    start_clocks(10000, 25000);
    #200;
    dec_pin_n = 1'b1;
    @(posedge hclk);
    #1 hresetn = 1'b1;
    #500;
    if (decoder_value !== RESET_VALUE) fail("copy does not hold the reset value after power-up");

    for (int t = 0; t < nominal_trials; t++) begin
      trial++;
      decoder_reset_trial(1);
    end
    for (int t = 0; t < random_trials; t++) begin
      trial++;
      decoder_reset_trial(0);
    end
    for (int t = 0; t < bus_trials; t++) begin
      trial++;
      bus_held_trial();
    end

    $display("FIGURE cfg_cross_trials %0d decoder reset (%0d at Td 10 ns, Th 25 ns), %0d with the bus held in reset",
             measured[0], nominal_trials, measured[1]);
    $display("FIGURE cfg_cross_nominal_latency_ns %0.3f (Td 10 ns, Th 25 ns, bound %0.0f ns at the shortest reset)",
             nominal_worst_ns, decoder_reset_bound(10.0, 25.0, shortest_low_time(10.0, 25.0)));
    $display("FIGURE cfg_cross_latency_max_td %0.2f (trial %0d, Th/Td %0.2f)", worst_td[0], worst_trial[0], worst_ratio[0]);
    $display("FIGURE cfg_cross_margin_min_ns %0.3f (%0.2f Td, trial %0d)", margin_ns[0], margin_td[0], margin_trial[0]);
    $display("FIGURE cfg_cross_bus_reset_latency_max_td %0.2f (trial %0d, Th/Td %0.2f)", worst_td[1], worst_trial[1], worst_ratio[1]);
    $display("FIGURE cfg_cross_bus_reset_margin_min_ns %0.3f (%0.2f Td, trial %0d)", margin_ns[1], margin_td[1], margin_trial[1]);
    if (measured[0] != nominal_trials + random_trials || measured[1] != bus_trials) fail("trials without a measurement");
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

endmodule
