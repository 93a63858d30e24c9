// One SISO lane: channel buffer, inner and outer engines and their window buffer.
module fec_lane
  import fec_core_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,            // decoder reset, for the outer engine's checks
  input  logic        scan_en,
  input  logic        lane_enable,

  // PASS
  input  logic        outer_mode,
  input  logic        first_pass,
  input  logic        last_pass,
  input  logic        pass_start,

  // CHANNEL BUFFER
  input  logic [3:0]  chan_offset,      // s[l] mod 16
  input  logic        chan_load,
  input  logic        chan_slot,
  input  logic [31:0] chan_data,

  // FORWARD STEP
  input  logic [29:0] read_data,
  input  logic        fwd_valid,
  input  logic [2:0]  fwd_slot,         // inner slot, or outer offset in the value queue
  input  logic [3:0]  fwd_sent,
  input  logic        fwd_load,
  input  logic        fwd_null,
  input  logic        buffer_write,
  input  logic [4:0]  buffer_write_pointer,

  // BACKWARD STEP
  input  logic        bwd_valid,
  input  logic [4:0]  buffer_read_pointer,
  input  logic        bwd_last,
  input  logic [2:0]  bwd_slot,         // inner slot
  input  logic        bwd_null,

  // OUTER PACKING
  input  logic        emit_valid,
  input  logic        emit_last,
  input  logic        emit_top,
  input  logic        emit_cross,
  input  logic [2:0]  emit_offset,
  input  logic [3:0]  emit_sent,

  output logic [31:0] write_data
);

  logic lane_clk;

  fec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // INPUT REGISTER
  logic [29:0] read_word;

  always_ff @(posedge lane_clk) begin
    read_word <= read_data;
  end

  // CHANNEL BUFFER
  logic [31:0] chan_words [2];
  logic [3:0]  chan_pointer;
  logic [31:0] chan_word;
  logic [3:0]  channel;

  assign chan_word = chan_words[chan_pointer[3]];
  assign channel = chan_word[4 * chan_pointer[2:0] +: 4];

  always_ff @(posedge lane_clk) begin
    if (chan_load) begin
      chan_words[chan_slot] <= chan_data;
    end
    if (pass_start) begin
      chan_pointer <= chan_offset;
    end else if (fwd_valid && !fwd_null && !outer_mode) begin
      chan_pointer <= chan_pointer + 4'd1;
    end
  end

  // ENGINES
  logic [BUFFER_BITS-1:0] inner_buffer_data;
  logic [PAIR_BITS-1:0]   outer_buffer_data;
  logic [PAIR_BITS-1:0]   buffer_read_data;
  logic [29:0]            inner_write_word;
  logic [31:0]            outer_write_data;

  fec_inner_engine #(
    .ALPHA_START ((LANE == 0) ? 6'sd31 : 6'sd0)
  ) u_inner (
    .clk               (lane_clk),
    .pass_start        (pass_start),
    .first_pass        (first_pass),
    .fwd_valid         (fwd_valid & ~outer_mode),
    .fwd_null          (fwd_null),
    .fwd_slot          (fwd_slot),
    .fwd_word          (read_word),
    .fwd_channel       (channel),
    .buffer_write_data (inner_buffer_data),
    .bwd_valid         (bwd_valid & ~outer_mode),
    .bwd_last          (bwd_last),
    .bwd_null          (bwd_null),
    .bwd_slot          (bwd_slot),
    .buffer_read_data  (buffer_read_data[BUFFER_BITS-1:0]),
    .write_word        (inner_write_word)
  );

  fec_outer_engine #(
    .FRAME_START (LANE == 0)
  ) u_outer (
    .clk               (lane_clk),
    .rst_n             (rst_n),
    .pass_start        (pass_start),
    .last_pass         (last_pass),
    .fwd_valid         (fwd_valid & outer_mode),
    .fwd_load          (fwd_load),
    .fwd_offset        (fwd_slot),
    .fwd_sent          (fwd_sent),
    .fwd_word          (read_word),
    .buffer_write_data (outer_buffer_data),
    .bwd_valid         (bwd_valid & outer_mode),
    .bwd_last          (bwd_last),
    .buffer_read_data  (buffer_read_data),
    .emit_valid        (emit_valid & outer_mode),
    .emit_last         (emit_last),
    .emit_top          (emit_top),
    .emit_cross        (emit_cross),
    .emit_offset       (emit_offset),
    .emit_sent         (emit_sent),
    .write_data        (outer_write_data)
  );

  // WINDOW BUFFER
  fec_window_buffer u_buffer (
    .clk           (lane_clk),
    .pair_mode     (outer_mode),
    .write_enable  (buffer_write),
    .write_pointer (buffer_write_pointer),
    .write_data    ({outer_buffer_data[PAIR_BITS-1:BUFFER_BITS],
                     outer_mode ? outer_buffer_data[BUFFER_BITS-1:0] : inner_buffer_data}),
    .read_pointer  (buffer_read_pointer),
    .read_data     (buffer_read_data)
  );

  // OUTPUT REGISTER
  // Both engines hand over their words unregistered and share this register.
  always_ff @(posedge lane_clk) begin
    write_data <= outer_mode ? outer_write_data : {2'b00, inner_write_word};
  end

endmodule
