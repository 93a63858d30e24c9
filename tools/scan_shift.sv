// Shifts a pattern through all 16 scan chains of the netlist and checks each output.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 256;          // cycles shifted past the longest chain
  localparam time HALF_PERIOD = 20ns;  // 25 MHz shift clock in both domains

  // DUT PORTS
  logic        dec_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        dec_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        dmd_valid = 1'b0;
  logic        dmd_ready;
  logic        dmd_sof = 1'b0;
  logic [47:0] dmd_data = '0;
  logic        fs_valid;
  logic        fs_ready = 1'b0;
  logic [15:0] fs_addr;
  logic [31:0] fs_data;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = '0;
  logic [2:0]  hburst = '0;
  logic [3:0]  hprot = '0;
  logic        hmastlock = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  kanab_fec dut (.*);

  always #HALF_PERIOD dec_clk = ~dec_clk;
  always #HALF_PERIOD hclk = ~hclk;

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;

  // PATTERNS
  // Each chain gets its own pseudo-random bits. The first four are 0, 1, 1, 0
  // on every chain, so that every cell holds a 0 and a 1 and sees both edges
  // before the run ends.
  bit pattern [CHAINS][$];

  function automatic void make_patterns(int cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
      pattern[chain] = {1'b0, 1'b1, 1'b1, 1'b0};
      while (pattern[chain].size() < cycles) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain].push_back(state[0]);
      end
    end
  endfunction

  // SHIFT AND COMPARE
  // scan_in changes on the falling edge, and scan_out is read just before
  // the next falling edge. After c rising edges a chain of length L shows the
  // bit that went in at edge c - L + 1, that is pattern[c - L].
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  int unknown [CHAINS];

  initial begin
    int cycles;
    bit failed;
    string plusarg;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      plusarg = $sformatf("chain_length_%0d=%%d", chain);
      if (!$value$plusargs(plusarg, length[chain]) || length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no +chain_length_%0d given", chain);
        $error("scan shift: chain length missing");
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_bad[chain] = -1;
    end
    cycles = longest + EXTRA;
    make_patterns(cycles);

    @(negedge dec_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(posedge dec_clk);
      #(HALF_PERIOD - 1ns);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== pattern[chain][edge_count - length[chain]]) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = edge_count;
            end
          end
        end
      end
      @(negedge dec_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count < cycles) begin
          scan_in[chain] = pattern[chain][edge_count];
        end
      end
    end

    // RESULTS
    failed = 0;
    $display("chain  length  checked  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int checked = cycles - length[chain] + 1;
      if (mismatches[chain] == 0) begin
        $display("%5d  %6d  %7d  pass", chain, length[chain], checked);
      end else begin
        failed = 1;
        $display("%5d  %6d  %7d  FAIL, %0d wrong (%0d unknown), first after %0d edges", chain, length[chain],
                 checked, mismatches[chain], unknown[chain], first_bad[chain]);
      end
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
      $error("scan shift: a chain does not show its pattern after its length");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200ms);
    $display("SCAN SHIFT FAIL: watchdog");
    $error("scan shift: watchdog");
    $finish;
  end

endmodule
