// One lane's outer engine, driven only as the iteration controller drives it.
module outer_engine_env
  import fec_core_pkg::*;
#(
  parameter bit FRAME_START = 1'b0,
  parameter bit MUTANT = 1'b0
) (
  input  logic                 clk,

  // PASS
  input  logic                 start,
  input  logic                 start_outer,
  input  logic                 start_last,

  // STEPS, before the lane's mode gating
  input  logic                 fwd_valid,
  input  logic                 fwd_load,
  input  logic [2:0]           fwd_offset,
  input  logic [3:0]           fwd_sent,
  input  logic [29:0]          fwd_word,
  input  logic                 bwd_valid,
  input  logic                 bwd_last,
  input  logic [PAIR_BITS-1:0] buffer_read_data,
  input  logic                 emit_valid,
  input  logic                 emit_last,
  input  logic                 emit_top,
  input  logic                 emit_cross,
  input  logic [2:0]           emit_offset,
  input  logic [3:0]           emit_sent,

  output logic [PAIR_BITS-1:0] buffer_write_data,
  output logic                 written,
  output logic [31:0]          written_data
);

  // PASS MODE
  // Mode and last pass change only with pass_start, and an outer pass always
  // follows an inner one, as the sequencer alternates and starts each frame
  // with an inner pass.
  logic       outer_before = 1'b0;
  logic       last_before = 1'b0;
  logic       outer;
  logic       last_pass;

  // The first engine edge after power-up or a decoder reset starts an inner
  // pass, since the lane clock is stopped until the sequencer starts a frame.
  logic       powered = 1'b0;
  logic       pass_start;

  assign pass_start = start || !powered;
  assign outer = pass_start ? (start_outer && !outer_before && powered) : outer_before;
  assign last_pass = pass_start ? (start_last && outer) : last_before;

  // PACKING EVENTS
  // No pair reaches packing in the first 8 cycles of a pass. The first bottom
  // pair of a pass starts at slot 0, and each later one comes 16 cycles after
  // the one before, since the windows' backward runs follow back to back.
  logic [3:0] since_start = 4'd0;
  logic       bottom_seen = 1'b0;   // a bottom pair in this pass
  logic [4:0] since_bottom = 5'd0;
  logic       emit_allowed;
  logic       bottom_allowed;
  logic       emit_valid_lane;
  logic       emit_last_lane;
  logic [2:0] emit_offset_lane;
  logic       bottom_due = 1'b0;

  assign emit_allowed = outer && !pass_start && since_start >= 4'd8;
  assign bottom_allowed = bottom_seen ? (since_bottom == 5'd15) : 1'b1;
  assign emit_valid_lane = emit_valid && emit_allowed && (!emit_last || bottom_allowed);
  assign emit_last_lane = emit_last;
  assign emit_offset_lane = (emit_last && !bottom_seen) ? 3'd0 : emit_offset;

  always_ff @(posedge clk) begin
    powered <= 1'b1;
    outer_before <= outer;
    last_before <= last_pass;
    bottom_due <= emit_valid_lane && emit_last_lane;
    if (pass_start) begin
      since_start <= 4'd0;
    end else if (since_start != 4'd15) begin
      since_start <= since_start + 4'd1;
    end
    if (pass_start) begin
      bottom_seen <= 1'b0;
    end else if (emit_valid_lane && emit_last_lane) begin
      bottom_seen <= 1'b1;
    end
    if (emit_valid_lane && emit_last_lane) begin
      since_bottom <= 5'd0;
    end else if (since_bottom != 5'd31) begin
      since_bottom <= since_bottom + 5'd1;
    end
  end

  // ENGINE
  // The engine reads past its value queue at offset 0, which the controller
  // gives only between valid pairs. The read is x in the RTL and some value in
  // a netlist, and it is the same logic in both engines, so offset 0 is left out.
  logic [2:0]  fwd_offset_lane;
  logic [31:0] write_data;

  assign fwd_offset_lane = (fwd_offset == 3'd0) ? 3'd1 : fwd_offset;

  if (MUTANT) begin : g_mutant
    fec_outer_engine_mutant #(
      .FRAME_START (FRAME_START)
    ) u_outer (
      .clk               (clk),
      .rst_n             (1'b1),
      .pass_start        (pass_start),
      .last_pass         (last_pass),
      .fwd_valid         (fwd_valid & outer),
      .fwd_load          (fwd_load),
      .fwd_offset        (fwd_offset_lane),
      .fwd_sent          (fwd_sent),
      .fwd_word          (fwd_word),
      .buffer_write_data (buffer_write_data),
      .bwd_valid         (bwd_valid & outer),
      .bwd_last          (bwd_last),
      .buffer_read_data  (buffer_read_data),
      .emit_valid        (emit_valid_lane),
      .emit_last         (emit_last_lane),
      .emit_top          (emit_top),
      .emit_cross        (emit_cross),
      .emit_offset       (emit_offset_lane),
      .emit_sent         (emit_sent),
      .write_data        (write_data)
    );
  end else begin : g_design
    fec_outer_engine #(
      .FRAME_START (FRAME_START)
    ) u_outer (
      .clk               (clk),
      .rst_n             (1'b1),
      .pass_start        (pass_start),
      .last_pass         (last_pass),
      .fwd_valid         (fwd_valid & outer),
      .fwd_load          (fwd_load),
      .fwd_offset        (fwd_offset_lane),
      .fwd_sent          (fwd_sent),
      .fwd_word          (fwd_word),
      .buffer_write_data (buffer_write_data),
      .bwd_valid         (bwd_valid & outer),
      .bwd_last          (bwd_last),
      .buffer_read_data  (buffer_read_data),
      .emit_valid        (emit_valid_lane),
      .emit_last         (emit_last_lane),
      .emit_top          (emit_top),
      .emit_cross        (emit_cross),
      .emit_offset       (emit_offset_lane),
      .emit_sent         (emit_sent),
      .write_data        (write_data)
    );
  end

  // OBSERVED OUTPUT
  // The banks take the lane's word only from a packing cycle or the cycle
  // after a bottom pair. Every cycle of an outer pass from its eighth on is
  // compared, which includes those.
  assign written = emit_allowed;
  assign written_data = written ? write_data : 32'd0;

endmodule
