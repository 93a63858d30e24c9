// Prints every word and bus result that leaves the decoder, for the port comparison.
`timescale 1ns / 1ps
module port_monitor (
  input logic        dec_clk,
  input logic        dec_rst_n,
  input logic        fs_valid,
  input logic        fs_ready,
  input logic [15:0] fs_addr,
  input logic [31:0] fs_data,
  input logic        hclk,
  input logic        hresetn,
  input logic        hsel,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [11:0] haddr,
  input logic        hready,
  input logic [31:0] hrdata,
  input logic        irq
);

  longint unsigned decoder_edges = 0;
  longint unsigned bus_edges = 0;
  int unsigned     words = 0;
  int unsigned     reads = 0;

  initial $display("PORT START");

  // FRAME-STORE WORDS
  always @(posedge dec_clk) begin
    decoder_edges <= decoder_edges + 1;
    if (dec_rst_n && fs_valid && fs_ready) begin
      $display("PORT WORD %0d %h %h", decoder_edges, fs_addr, fs_data);
      words++;
    end
  end

  // BUS READS AND INTERRUPT
  logic        read_pending = 1'b0;
  logic [11:0] read_address = '0;
  logic        irq_level = 1'b0;

  always @(posedge hclk) begin
    bus_edges <= bus_edges + 1;
    if (!hresetn) begin
      read_pending <= 1'b0;
    end else if (hready) begin
      if (read_pending) begin
        $display("PORT READ %0d %h %h", bus_edges, read_address, hrdata);
        reads++;
      end
      read_pending <= hsel && htrans[1] && !hwrite;
      read_address <= haddr;
    end
    if (irq !== irq_level) begin
      $display("PORT IRQ %0d %b", bus_edges, irq);
      irq_level <= irq;
    end
  end

  final $display("PORT END %0d %0d", words, reads);

endmodule

bind kanab_fec_tb port_monitor u_port_monitor (.*);
