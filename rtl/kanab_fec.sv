// Kanab-FEC SCCC decoder, the block's top level.
module kanab_fec (
  // CLOCK AND DECODER RESET
  input  logic        dec_clk,
  input  logic        dec_rst_n,

  // DEMAPPER INPUT
  input  logic        dmd_valid,
  output logic        dmd_ready,
  input  logic        dmd_sof,
  input  logic [47:0] dmd_data,

  // FRAME-STORE OUTPUT
  output logic        fs_valid,
  input  logic        fs_ready,
  output logic [15:0] fs_addr,
  output logic [31:0] fs_data,

  // AHB-LITE SLAVE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic        dec_rst_sync_n;

  logic        front_enable;
  logic        front_clk;
  logic        packer_enable;
  logic        packer_clk;

  logic [47:0] desc_beat;
  logic        desc_beat_valid;
  logic        desc_beat_last;
  logic        desc_done;
  logic [4:0]  desc_format;
  logic [3:0]  desc_iterations;
  logic        desc_decoded;
  logic        desc_corrupt;

  logic        load_write;
  logic [11:0] load_word;
  logic [31:0] load_data;
  logic        frame_valid;
  logic [4:0]  frame_format;
  logic [3:0]  frame_iterations;
  logic        frame_taken;
  logic        chan_free;

  logic        dec_window_valid;
  logic [6:0]  dec_window;
  logic [4:0]  dec_format;
  logic        pack_slot;
  logic        pack_read;
  logic [2:0]  pack_bank;
  logic [8:0]  pack_addr;
  logic [31:0] pack_data;
  logic        pack_data_valid;
  logic        pack_busy;

  logic [3:0]  iter_limit;
  logic        override_enable;
  logic [4:0]  override_format;
  logic [11:0] desc_threshold;
  logic        frame_done;
  logic        frame_dropped;
  logic        desc_error;
  logic        partial_frame;
  logic [4:0]  last_format;
  logic [3:0]  last_iterations;

  // DECODER RESET
  fec_reset_sync u_dec_reset (
    .clk        (dec_clk),
    .rst_n      (dec_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (dec_rst_sync_n)
  );

  // CLOCK GATES
  fec_clock_gate u_front_gate (
    .clk         (dec_clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  fec_clock_gate u_packer_gate (
    .clk         (dec_clk),
    .enable      (packer_enable),
    .test_enable (scan_en),
    .gated_clk   (packer_clk)
  );

  // LOADER AND DESCRIPTOR
  fec_loader u_loader (
    .clk              (dec_clk),
    .gated_clk        (front_clk),
    .rst_n            (dec_rst_sync_n),
    .clock_enable     (front_enable),
    .dmd_valid        (dmd_valid),
    .dmd_ready        (dmd_ready),
    .dmd_sof          (dmd_sof),
    .dmd_data         (dmd_data),
    .desc_beat        (desc_beat),
    .desc_beat_valid  (desc_beat_valid),
    .desc_beat_last   (desc_beat_last),
    .desc_done        (desc_done),
    .desc_format      (desc_format),
    .desc_iterations  (desc_iterations),
    .desc_decoded     (desc_decoded),
    .desc_corrupt     (desc_corrupt),
    .load_write       (load_write),
    .load_word        (load_word),
    .load_data        (load_data),
    .frame_valid      (frame_valid),
    .frame_format     (frame_format),
    .frame_iterations (frame_iterations),
    .frame_taken      (frame_taken),
    .chan_free        (chan_free),
    .frame_dropped    (frame_dropped),
    .desc_error       (desc_error),
    .partial_frame    (partial_frame),
    .last_format      (last_format),
    .last_iterations  (last_iterations)
  );

  fec_descriptor u_descriptor (
    .clk             (front_clk),
    .rst_n           (dec_rst_sync_n),
    .beat_data       (desc_beat),
    .beat_valid      (desc_beat_valid),
    .beat_last       (desc_beat_last),
    .iter_limit      (iter_limit),
    .override_enable (override_enable),
    .override_format (override_format),
    .desc_threshold  (desc_threshold),
    .done            (desc_done),
    .format          (desc_format),
    .iterations      (desc_iterations),
    .decoded         (desc_decoded),
    .corrupt         (desc_corrupt)
  );

  // DECODER CORE
  fec_core u_core (
    .clk              (dec_clk),
    .rst_n            (dec_rst_sync_n),
    .scan_en          (scan_en),
    .load_write       (load_write),
    .load_word        (load_word),
    .load_data        (load_data),
    .frame_valid      (frame_valid),
    .frame_format     (frame_format),
    .frame_iterations (frame_iterations),
    .frame_taken      (frame_taken),
    .chan_free        (chan_free),
    .dec_window_valid (dec_window_valid),
    .dec_window       (dec_window),
    .dec_format       (dec_format),
    .pack_slot        (pack_slot),
    .pack_read        (pack_read),
    .pack_bank        (pack_bank),
    .pack_addr        (pack_addr),
    .pack_data        (pack_data),
    .pack_data_valid  (pack_data_valid),
    .pack_busy        (pack_busy)
  );

  // OUTPUT PACKER
  fec_out_packer u_packer (
    .clk              (dec_clk),
    .gated_clk        (packer_clk),
    .rst_n            (dec_rst_sync_n),
    .clock_enable     (packer_enable),
    .dec_window_valid (dec_window_valid),
    .dec_window       (dec_window),
    .dec_format       (dec_format),
    .pack_slot        (pack_slot),
    .pack_read        (pack_read),
    .pack_bank        (pack_bank),
    .pack_addr        (pack_addr),
    .pack_data        (pack_data),
    .pack_data_valid  (pack_data_valid),
    .pack_busy        (pack_busy),
    .fs_valid         (fs_valid),
    .fs_ready         (fs_ready),
    .fs_addr          (fs_addr),
    .fs_data          (fs_data),
    .frame_done       (frame_done)
  );

  // REGISTERS
  fec_regs u_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hmastlock       (hmastlock),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq),
    .scan_en         (scan_en),
    .dec_clk         (dec_clk),
    .dec_rst_n       (dec_rst_sync_n),
    .iter_limit      (iter_limit),
    .override_enable (override_enable),
    .override_format (override_format),
    .desc_threshold  (desc_threshold),
    .frame_done      (frame_done),
    .frame_dropped   (frame_dropped),
    .desc_error      (desc_error),
    .partial_frame   (partial_frame),
    .last_format     (last_format),
    .last_iterations (last_iterations)
  );

  // Chains are stitched in the layout flow; until then the outputs stay low.
  assign scan_out = '0;

endmodule
