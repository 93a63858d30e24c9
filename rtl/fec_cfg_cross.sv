// Four-phase copy of bus-side settings into the decoder clock domain.
module fec_cfg_cross #(
  parameter int          WIDTH = 10,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  // BUS SIDE (source)
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,

  // DECODER SIDE (requester)
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data
);

  // The decoder raises req. The bus side sees it, loads the held data on one
  // edge and raises ack on the next. The decoder takes the held data and
  // drops req, and the bus side drops ack. Each side moves only on the level
  // it sees from the other, so a side that comes out of reset in its idle
  // state waits for the other side's level to return to idle and no
  // transfer is lost or doubled.

  logic             request;
  logic             request_seen;  // bus domain
  logic             taken;         // bus domain, held loaded for this request
  logic             acknowledge;   // bus domain
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held;          // bus domain, no reset

  // BUS SIDE
  fec_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // The bus reset clears the settings asynchronously, so a load on an edge
  // that the reset reaches can hold a mix of old and cleared bits. ack
  // therefore rises only on the edge after the load, which the same reset
  // holds low, and the reset sets taken, which only stops the load. The
  // request synchronizer resets low, so after the reset held is loaded again
  // before ack rises.
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      taken <= 1'b1;
      acknowledge <= 1'b0;
    end else if (!request_seen) begin
      taken <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!taken) begin
      taken <= 1'b1;
    end else begin
      acknowledge <= 1'b1;
    end
  end

  always_ff @(posedge src_clk) begin
    if (request_seen && !taken) begin
      held <= src_data;
    end
  end

  // DECODER SIDE
  // The acknowledge synchronizer resets high, so after a decoder reset the
  // next request waits until the bus side has really dropped its acknowledge.
  fec_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      request <= 1'b0;
    end else if (request == acknowledge_seen) begin
      request <= !acknowledge_seen;
    end
  end

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_data <= RESET_VALUE;
    end else if (request && acknowledge_seen) begin
      dst_data <= held;
    end
  end

endmodule
