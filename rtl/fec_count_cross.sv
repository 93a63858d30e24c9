// Four-phase snapshot of decoder-side counters into the bus clock domain.
module fec_count_cross #(
  parameter int WIDTH = 73
) (
  // DECODER SIDE (source and requester)
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,

  // BUS SIDE
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data
);

  // The decoder loads a snapshot on one edge and raises req on the next. The
  // bus side takes the snapshot once and answers with ack, the decoder drops
  // req and the bus side drops ack. Each side moves only on the level it
  // sees from the other, so either side can be reset alone in any cycle and
  // the loop restarts from idle without a mixed or lost snapshot.

  logic             request;
  logic             taken;             // snapshot loaded for this loop
  logic             request_seen;      // bus domain
  logic             acknowledge;       // bus domain
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held;              // decoder domain, no reset

  // DECODER SIDE
  // The decoder reset clears the counters asynchronously, so a snapshot
  // loaded on an edge that the reset reaches can hold a mix of old and
  // cleared bits. req rises only on the edge after the load, which the same
  // reset holds low, and the reset sets taken and the acknowledge
  // synchronizer, which only stop the load. After the reset a new snapshot
  // is loaded before req rises.
  fec_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      taken <= 1'b1;
      request <= 1'b0;
    end else if (acknowledge_seen) begin
      taken <= 1'b0;
      request <= 1'b0;
    end else if (!taken) begin
      taken <= 1'b1;
    end else begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge src_clk) begin
    if (!acknowledge_seen && !taken) begin
      held <= src_data;
    end
  end

  // BUS SIDE
  // The acknowledge resets high, so that after a bus reset the bus side takes
  // no snapshot loaded before the reset ended: the decoder drops req, loads
  // the current counts and asks again.
  fec_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b1;
    end else begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_data <= '0;
    end else if (request_seen && !acknowledge) begin
      dst_data <= held;
    end
  end

endmodule
