// Holds every input idle through a minimum-length reset and checks that no control output is unknown after it.
module reset_x_tb;

  localparam time DEC_HALF = 5ns;     // dec_clk, 100 MHz
  localparam time BUS_HALF = 12.5ns;  // hclk, 40 MHz
  localparam int RESET_CYCLES = 4;    // minimum low time of both resets
  localparam int CHECKED_CYCLES = 300;

  // DUT PORTS
  logic        dec_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        dec_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        dmd_valid = 1'b0;
  logic        dmd_ready;
  logic        dmd_sof = 1'b0;
  logic [47:0] dmd_data = '0;
  logic        fs_valid;
  logic        fs_ready = 1'b1;
  logic [15:0] fs_addr;
  logic [31:0] fs_data;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [2:0]  hburst = '0;
  logic [3:0]  hprot = '0;
  logic        hmastlock = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  kanab_fec dut (.*);

  always #DEC_HALF dec_clk = ~dec_clk;
  always #BUS_HALF hclk = ~hclk;

  // RESETS
  // dec_rst_n is released between edges, as an asynchronous pin may be.
  // hresetn is released just after an hclk edge, as the bus does.
  initial begin
    repeat (RESET_CYCLES) @(posedge dec_clk);
    #3ns dec_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge hclk);
    #1ns hresetn = 1'b1;
  end

  // CHECKS
  // Each output is read just before every rising edge of its clock, from
  // the first edge after its reset is released.
  int decoder_unknown = 0;
  int bus_unknown = 0;
  string decoder_first = "";
  string bus_first = "";

  initial begin
    @(posedge dec_rst_n);
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(posedge dec_clk);
      #(2 * DEC_HALF - 0.5ns);
      if ($isunknown({dmd_ready, fs_valid, scan_out[14:0]})) begin
        if (decoder_unknown == 0) begin
          decoder_first = $sformatf("cycle %0d: dmd_ready %b fs_valid %b scan_out[14:0] %b", cycle + 1, dmd_ready,
                                    fs_valid, scan_out[14:0]);
        end
        decoder_unknown++;
      end
    end
  end

  initial begin
    @(posedge hresetn);
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(posedge hclk);
      #(2 * BUS_HALF - 0.5ns);
      if ($isunknown({hreadyout, hresp, irq, scan_out[15]})) begin
        if (bus_unknown == 0) begin
          bus_first = $sformatf("cycle %0d: hreadyout %b hresp %b irq %b scan_out[15] %b", cycle + 1, hreadyout,
                                hresp, irq, scan_out[15]);
        end
        bus_unknown++;
      end
    end
  end

  // RESULT
  initial begin
    #(RESET_CYCLES * 2 * BUS_HALF + (CHECKED_CYCLES + 4) * 2 * BUS_HALF);
    $display("domain   outputs                                 cycles  unknown");
    $display("dec_clk  dmd_ready fs_valid scan_out[14:0]       %6d  %7d", CHECKED_CYCLES, decoder_unknown);
    $display("hclk     hreadyout hresp irq scan_out[15]        %6d  %7d", CHECKED_CYCLES, bus_unknown);
    if (decoder_unknown + bus_unknown > 0) begin
      if (decoder_unknown > 0) begin
        $display("first unknown on dec_clk at %s", decoder_first);
      end
      if (bus_unknown > 0) begin
        $display("first unknown on hclk at %s", bus_first);
      end
      $display("RESET X FAIL");
      $error("reset x: a control output is unknown after reset");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
