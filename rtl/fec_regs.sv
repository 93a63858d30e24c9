// AHB-Lite register file with the decoder's counters, copies and interrupt.
module fec_regs (
  // AHB-LITE SLAVE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,        // every access is a full word
  input  logic [2:0]  hburst,       // ignored
  input  logic [3:0]  hprot,        // ignored
  input  logic        hmastlock,    // ignored
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  input  logic        scan_en,

  // DECODER SIDE
  input  logic        dec_clk,
  input  logic        dec_rst_n,    // synchronized
  output logic [3:0]  iter_limit,
  output logic        override_enable,
  output logic [4:0]  override_format,
  output logic [11:0] desc_threshold,
  input  logic        frame_done,
  input  logic        frame_dropped,
  input  logic        desc_error,
  input  logic        partial_frame,
  input  logic [4:0]  last_format,
  input  logic [3:0]  last_iterations
);

  localparam logic [31:0] BLOCK_ID = 32'h4B46_4543;

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_OVERRIDE    = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS  = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'h004;
  localparam logic [9:0] ADDR_DONE        = 10'h005;
  localparam logic [9:0] ADDR_DROPPED     = 10'h006;
  localparam logic [9:0] ADDR_DESC_ERRORS = 10'h007;
  localparam logic [9:0] ADDR_PARTIAL     = 10'h008;
  localparam logic [9:0] ADDR_LAST_FORMAT = 10'h009;
  localparam logic [9:0] ADDR_DESC_THRESHOLD = 10'h00A;

  // ADDRESS PHASE
  logic       transfer;
  logic       read_phase;
  logic       write_phase;
  logic [9:0] address;

  assign transfer = hsel && hready && htrans[1];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      read_phase <= 1'b0;
      write_phase <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      read_phase <= transfer && !hwrite;
      write_phase <= transfer && hwrite;
      hreadyout <= !(transfer && !hwrite);
      hresp <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      address <= '0;
    end else if (transfer) begin
      address <= haddr[11:2];
    end
  end

  // REGISTER FILE
  logic       register_clk;
  logic [3:0] ctrl_iter_limit;
  logic [4:0] ctrl_override_format;
  logic       ctrl_override_enable;
  logic [11:0] ctrl_desc_threshold;
  logic [3:0] irq_enable;
  logic [3:0] written_limit;
  logic [11:0] written_threshold;
  logic [3:0] irq_status;
  logic [31:0] read_value;

  fec_clock_gate u_register_gate (
    .clk         (hclk),
    .enable      (read_phase || write_phase),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_comb begin
    written_limit = hwdata[3:0];
    if (hwdata[3:0] == 4'd0) begin
      written_limit = 4'd1;
    end else if (hwdata[3:0] > 4'd8) begin
      written_limit = 4'd8;
    end
  end

  assign written_threshold = (hwdata[31:12] != '0) ? 12'd4095 : hwdata[11:0];

  always_ff @(posedge register_clk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_iter_limit <= 4'd8;
      ctrl_override_format <= '0;
      ctrl_override_enable <= 1'b0;
      ctrl_desc_threshold <= 12'd384;
      irq_enable <= '0;
    end else if (write_phase) begin
      if (address == ADDR_CTRL) begin
        ctrl_iter_limit <= written_limit;
      end
      if (address == ADDR_OVERRIDE) begin
        ctrl_override_format <= hwdata[4:0];
        ctrl_override_enable <= hwdata[8];
      end
      if (address == ADDR_IRQ_ENABLE) begin
        irq_enable <= hwdata[3:0];
      end
      if (address == ADDR_DESC_THRESHOLD) begin
        ctrl_desc_threshold <= written_threshold;
      end
    end
  end

  // COUNTER COPIES
  logic [15:0] done_count;
  logic [15:0] dropped_count;
  logic [15:0] desc_error_count;
  logic [15:0] partial_count;
  logic [72:0] snapshot;
  logic [72:0] copy;
  logic [63:0] copy_before;
  logic [3:0]  copy_changed;

  fec_count_cross #(
    .WIDTH (73)
  ) u_count_cross (
    .src_clk   (dec_clk),
    .src_rst_n (dec_rst_n),
    .src_data  (snapshot),
    .dst_clk   (hclk),
    .dst_rst_n (hresetn),
    .dst_data  (copy)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      copy_before <= '0;
    end else begin
      copy_before <= copy[63:0];
    end
  end

  assign copy_changed[0] = copy[15:0] != copy_before[15:0];
  assign copy_changed[1] = copy[31:16] != copy_before[31:16];
  assign copy_changed[2] = copy[47:32] != copy_before[47:32];
  assign copy_changed[3] = copy[63:48] != copy_before[63:48];

  // STATUS AND INTERRUPT
  // A read clears only the bits it returns, and a change seen in the same
  // cycle sets its bit again, so that no event is lost.
  logic       status_read;
  logic [3:0] status_cleared;

  assign status_read = read_phase && (address == ADDR_IRQ_STATUS);
  assign status_cleared = status_read ? irq_status : 4'b0000;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~status_cleared) | copy_changed;
      irq <= |(irq_status & irq_enable);
    end
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    case (address)
      ADDR_ID:          read_value = BLOCK_ID;
      ADDR_CTRL:        read_value[3:0] = ctrl_iter_limit;
      ADDR_OVERRIDE:    read_value = {23'd0, ctrl_override_enable, 3'd0, ctrl_override_format};
      ADDR_IRQ_STATUS:  read_value[3:0] = irq_status;
      ADDR_IRQ_ENABLE:  read_value[3:0] = irq_enable;
      ADDR_DONE:        read_value[15:0] = copy[15:0];
      ADDR_DROPPED:     read_value[15:0] = copy[31:16];
      ADDR_DESC_ERRORS: read_value[15:0] = copy[47:32];
      ADDR_PARTIAL:     read_value[15:0] = copy[63:48];
      ADDR_LAST_FORMAT: read_value[15:0] = {4'd0, copy[72:69], 3'd0, copy[68:64]};
      ADDR_DESC_THRESHOLD: read_value[11:0] = ctrl_desc_threshold;
      default:          read_value = '0;
    endcase
  end

  always_ff @(posedge register_clk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (read_phase) begin
      hrdata <= read_value;
    end
  end

  // DECODER COUNTERS
  always_ff @(posedge dec_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      done_count <= '0;
      dropped_count <= '0;
      desc_error_count <= '0;
      partial_count <= '0;
    end else begin
      if (frame_done) begin
        done_count <= done_count + 16'd1;
      end
      if (frame_dropped) begin
        dropped_count <= dropped_count + 16'd1;
      end
      if (desc_error) begin
        desc_error_count <= desc_error_count + 16'd1;
      end
      if (partial_frame) begin
        partial_count <= partial_count + 16'd1;
      end
    end
  end

  assign snapshot = {last_iterations, last_format, partial_count, desc_error_count, dropped_count, done_count};

  // SETTINGS COPY
  logic [21:0] settings;
  logic [21:0] decoder_settings;

  assign settings = {ctrl_desc_threshold, ctrl_override_enable, ctrl_override_format, ctrl_iter_limit};

  fec_cfg_cross #(
    .WIDTH       (22),
    .RESET_VALUE ({12'd384, 1'b0, 5'd0, 4'd8})
  ) u_cfg_cross (
    .src_clk   (hclk),
    .src_rst_n (hresetn),
    .src_data  (settings),
    .dst_clk   (dec_clk),
    .dst_rst_n (dec_rst_n),
    .dst_data  (decoder_settings)
  );

  assign iter_limit = decoder_settings[3:0];
  assign override_format = decoder_settings[8:4];
  assign override_enable = decoder_settings[9];
  assign desc_threshold = decoder_settings[21:10];

endmodule
