// Unit bench of the lanes' checks from a chosen power-up state, across the first reset and the first pass start.
module fec_power_up_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam logic [8:0] ALPHA_OUT [4] = '{9'd0, 9'd100, 9'd200, 9'd300};  // spreads beyond 7 bits

  // CLOCK AND RESET
  // The reset is low from time 0, as in a two-state start with the decoder's
  // synchronized reset already low, so no asynchronous clear sees an edge.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic        frame_valid = 1'b0;
  logic        frame_taken;
  logic        chan_free;
  logic        dec_window_valid;
  logic [6:0]  dec_window;
  logic [4:0]  dec_format;
  logic        pack_slot;
  logic [31:0] pack_data;
  logic        pack_data_valid;

  fec_core dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .load_write       (1'b0),
    .load_word        (12'd0),
    .load_data        (32'd0),
    .frame_valid      (frame_valid),
    .frame_format     (5'd1),
    .frame_iterations (4'd1),
    .frame_taken      (frame_taken),
    .chan_free        (chan_free),
    .dec_window_valid (dec_window_valid),
    .dec_window       (dec_window),
    .dec_format       (dec_format),
    .pack_slot        (pack_slot),
    .pack_read        (1'b0),
    .pack_bank        (3'd0),
    .pack_addr        (9'd0),
    .pack_data        (pack_data),
    .pack_data_valid  (pack_data_valid),
    .pack_busy        (1'b0)
  );

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endfunction

  // CONTROLLER AT POWER-UP
  // The lane clock gate is open and an outer step is valid at an offset that
  // the value queue does not expect. The values hold until the first clock
  // edge resets the controller, and the gate passes that edge.
  initial begin
    #1;
    force dut.u_iter_ctrl.lane_enable = 1'b1;
    force dut.u_iter_ctrl.pass_start = 1'b0;
    force dut.u_iter_ctrl.outer_mode = 1'b1;
    force dut.u_iter_ctrl.forward_valid = 8'b0001_0000;
    force dut.u_iter_ctrl.fwd_slot = 3'd2;
    force dut.u_iter_ctrl.fwd_sent = 4'b1111;
    force dut.u_iter_ctrl.fwd_load = 1'b0;
    #1;
    release dut.u_iter_ctrl.lane_enable;
    release dut.u_iter_ctrl.pass_start;
    release dut.u_iter_ctrl.outer_mode;
    release dut.u_iter_ctrl.forward_valid;
    release dut.u_iter_ctrl.fwd_slot;
    release dut.u_iter_ctrl.fwd_sent;
    release dut.u_iter_ctrl.fwd_load;
  end

  // ENGINE STATE
  // Each outer engine starts with both forward valid bits set, metrics out
  // of range and the queue expecting offset 6. The same bits and metrics are
  // set again after the reset, while the lane clock is stopped, as a stray
  // edge before the reset can leave them.
  logic deposit_again = 1'b0;
  int   edges_in_reset [LANES] = '{default: 0};
  int   edges_after_reset [LANES] = '{default: 0};
  bit   start_found_valid [LANES] = '{default: 0};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_state
    task automatic deposit(input logic with_queue);
      force dut.g_lane[lane].u_lane.u_outer.f1_valid = 1'b1;
      force dut.g_lane[lane].u_lane.u_outer.f2_valid = 1'b1;
      force dut.g_lane[lane].u_lane.u_outer.alpha[0] = ALPHA_OUT[0];
      force dut.g_lane[lane].u_lane.u_outer.alpha[1] = ALPHA_OUT[1];
      force dut.g_lane[lane].u_lane.u_outer.alpha[2] = ALPHA_OUT[2];
      force dut.g_lane[lane].u_lane.u_outer.alpha[3] = ALPHA_OUT[3];
      if (with_queue) force dut.g_lane[lane].u_lane.u_outer.expected_offset = 4'd6;
      #1;
      release dut.g_lane[lane].u_lane.u_outer.f1_valid;
      release dut.g_lane[lane].u_lane.u_outer.f2_valid;
      release dut.g_lane[lane].u_lane.u_outer.alpha[0];
      release dut.g_lane[lane].u_lane.u_outer.alpha[1];
      release dut.g_lane[lane].u_lane.u_outer.alpha[2];
      release dut.g_lane[lane].u_lane.u_outer.alpha[3];
      if (with_queue) release dut.g_lane[lane].u_lane.u_outer.expected_offset;
    endtask

    initial begin
      #1;
      deposit(1'b1);
      wait (deposit_again);
      deposit(1'b0);
    end

    // Lane clock edges, with what the checks sample at each
    always @(posedge dut.g_lane[lane].u_lane.lane_clk) begin
      if (!rst_n) begin
        edges_in_reset[lane]++;
        if (dut.g_lane[lane].u_lane.u_outer.f2_valid !== 1'b1 || dut.g_lane[lane].u_lane.u_outer.pass_start !== 1'b0)
          fail($sformatf("lane %0d: the edge in reset did not find f2_valid set without a pass start", lane));
      end else begin
        edges_after_reset[lane]++;
        if (edges_after_reset[lane] == 1) begin
          if (dut.g_lane[lane].u_lane.u_outer.pass_start !== 1'b1)
            fail($sformatf("lane %0d: the first edge after the reset is not a pass start", lane));
          start_found_valid[lane] = dut.g_lane[lane].u_lane.u_outer.f2_valid === 1'b1;
        end
      end
    end

    // The pass start must leave the engine in a known state, from which
    // every later edge is checked.
    initial begin
      logic [8:0] start;
      wait (edges_after_reset[lane] == 1);
      #1;
      if (dut.g_lane[lane].u_lane.u_outer.f1_valid !== 1'b0 || dut.g_lane[lane].u_lane.u_outer.f2_valid !== 1'b0)
        fail($sformatf("lane %0d: forward valid bits set after the pass start", lane));
      if (dut.g_lane[lane].u_lane.u_outer.expected_offset !== 4'd6)
        fail($sformatf("lane %0d: the value queue expects offset %0d after the pass start", lane,
                       dut.g_lane[lane].u_lane.u_outer.expected_offset));
      for (int state = 0; state < 4; state++) begin
        start = (lane == 0 && state != 0) ? 9'd448 : 9'd0;
        if (dut.g_lane[lane].u_lane.u_outer.alpha[state] !== start)
          fail($sformatf("lane %0d: alpha[%0d] is %0d after the pass start, %0d expected", lane, state,
                         dut.g_lane[lane].u_lane.u_outer.alpha[state], start));
      end
    end

  end

  // SEQUENCE
  initial begin
    repeat (5) @(posedge clk);
    #3;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #2;
    deposit_again = 1'b1;

    // Frame start, then the first pass after the setup
    @(posedge clk);
    #1;
    frame_valid = 1'b1;
    do @(posedge clk); while (!frame_taken);
    #1;
    frame_valid = 1'b0;
    wait (edges_after_reset[0] == 1);
    repeat (40) @(posedge clk);

    for (int lane = 0; lane < LANES; lane++) begin
      if (edges_in_reset[lane] != 1) fail($sformatf("lane %0d: %0d lane clock edges in reset, 1 expected", lane, edges_in_reset[lane]));
      if (!start_found_valid[lane]) fail($sformatf("lane %0d: the pass start did not find f2_valid set", lane));
      if (edges_after_reset[lane] < 40) fail($sformatf("lane %0d: the lane clock stopped in the first pass", lane));
    end
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

endmodule
