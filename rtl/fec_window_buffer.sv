// Store of one window of forward results for the backward run.
module fec_window_buffer
  import fec_core_pkg::*;
(
  input  logic                   clk,
  input  logic                   write_enable,
  input  logic [4:0]             write_pointer,
  input  logic [BUFFER_BITS-1:0] write_data,
  input  logic [4:0]             read_pointer,
  output logic [BUFFER_BITS-1:0] read_data
);

  // The backward run of a window frees its entries in the order in which the
  // next window's forward steps fill them, so one window of entries is enough.
  // A read and a write of one entry in the same cycle return the old value.
  logic [BUFFER_BITS-1:0] entries [32];

  // Each entry is its own register with a decoded enable, so that the netlist
  // keeps the entry names.
  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write_enable && write_pointer == 5'(entry)) begin
        entries[entry] <= write_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_data <= entries[read_pointer];
  end

endmodule
