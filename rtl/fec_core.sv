// Decoder core: eight SISO lanes, their banks, crossbar, channel prefetch and iteration control.
module fec_core
  import fec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // LOADER
  input  logic        load_write,
  input  logic [11:0] load_word,
  input  logic [31:0] load_data,
  input  logic        frame_valid,
  input  logic [4:0]  frame_format,
  input  logic [3:0]  frame_iterations,
  output logic        frame_taken,
  output logic        chan_free,

  // PACKER
  output logic        dec_window_valid,
  output logic [6:0]  dec_window,
  output logic [4:0]  dec_format,
  output logic        pack_slot,
  input  logic        pack_read,
  input  logic [2:0]  pack_bank,
  input  logic [8:0]  pack_addr,
  output logic [31:0] pack_data,
  output logic        pack_data_valid,
  input  logic        pack_busy
);

  // ITERATION CONTROL
  logic            chan_busy;
  logic            chan_setup;
  logic [11:0]     segment;
  logic [8:0]      pruned;
  logic [2:0]      extra;
  logic            chan_start;
  logic            chan_hold;
  logic            chan_done;
  logic            lane_enable;
  logic            outer_mode;
  logic            first_pass;
  logic            last_pass;
  logic            pass_start;
  logic            fwd_valid;
  logic [2:0]      fwd_slot;
  logic [3:0]      fwd_sent;
  logic            fwd_load;
  logic [7:0]      fwd_null;
  logic            buffer_write;
  logic [4:0]      buffer_write_pointer;
  logic            bwd_valid;
  logic [4:0]      buffer_read_pointer;
  logic            bwd_last;
  logic [2:0]      bwd_slot;
  logic [7:0]      bwd_null;
  logic            emit_valid;
  logic            emit_last;
  logic            emit_top;
  logic            emit_cross;
  logic [2:0]      emit_offset;
  logic [3:0]      emit_sent;
  logic            read_enable;
  logic [7:0][8:0] read_address;
  logic [2:0]      read_rotation;
  logic            write_enable;
  logic [7:0][8:0] write_address;
  logic [2:0]      write_rotation;

  fec_iter_ctrl u_iter_ctrl (
    .clk                  (clk),
    .rst_n                (rst_n),
    .frame_valid          (frame_valid),
    .frame_format         (frame_format),
    .frame_iterations     (frame_iterations),
    .frame_taken          (frame_taken),
    .pack_busy            (pack_busy),
    .chan_busy            (chan_busy),
    .chan_setup           (chan_setup),
    .segment              (segment),
    .pruned               (pruned),
    .extra                (extra),
    .chan_start           (chan_start),
    .chan_hold            (chan_hold),
    .chan_done            (chan_done),
    .lane_enable          (lane_enable),
    .outer_mode           (outer_mode),
    .first_pass           (first_pass),
    .last_pass            (last_pass),
    .pass_start           (pass_start),
    .fwd_valid            (fwd_valid),
    .fwd_slot             (fwd_slot),
    .fwd_sent             (fwd_sent),
    .fwd_load             (fwd_load),
    .fwd_null             (fwd_null),
    .buffer_write         (buffer_write),
    .buffer_write_pointer (buffer_write_pointer),
    .bwd_valid            (bwd_valid),
    .buffer_read_pointer  (buffer_read_pointer),
    .bwd_last             (bwd_last),
    .bwd_slot             (bwd_slot),
    .bwd_null             (bwd_null),
    .emit_valid           (emit_valid),
    .emit_last            (emit_last),
    .emit_top             (emit_top),
    .emit_cross           (emit_cross),
    .emit_offset          (emit_offset),
    .emit_sent            (emit_sent),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .read_rotation        (read_rotation),
    .write_enable         (write_enable),
    .write_address        (write_address),
    .write_rotation       (write_rotation),
    .pack_slot            (pack_slot),
    .dec_window_valid     (dec_window_valid),
    .dec_window           (dec_window),
    .dec_format           (dec_format)
  );

  assign chan_free = !frame_valid && !chan_busy;

  // CHANNEL BANKS
  logic             chan_read_enable;
  logic [11:0]      chan_read_word;
  logic [5:0][31:0] chan_bank_data;
  logic [31:0]      chan_lane_data;
  logic [7:0]       chan_lane_load;
  logic             chan_lane_slot;
  logic [7:0][3:0]  chan_lane_offset;

  fec_chan_rd u_chan_rd (
    .clk         (clk),
    .rst_n       (rst_n),
    .setup       (chan_setup),
    .segment     (segment),
    .pruned      (pruned),
    .extra       (extra),
    .start       (chan_start),
    .hold        (chan_hold),
    .done        (chan_done),
    .read_enable (chan_read_enable),
    .read_word   (chan_read_word),
    .bank_data   (chan_bank_data),
    .lane_data   (chan_lane_data),
    .lane_load   (chan_lane_load),
    .lane_slot   (chan_lane_slot),
    .lane_offset (chan_lane_offset)
  );

  for (genvar bank = 0; bank < 6; bank++) begin : g_chan_bank
    fec_chan_bank #(
      .BANK (3'(bank))
    ) u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .load_write  (load_write),
      .load_word   (load_word),
      .load_data   (load_data),
      .read_enable (chan_read_enable),
      .read_word   (chan_read_word),
      .read_data   (chan_bank_data[bank])
    );
  end

  // EXTRINSIC BANKS
  logic [7:0][31:0] bank_read_data;
  logic [7:0][31:0] bank_write_data;
  logic [7:0][29:0] lane_read_data;
  logic [7:0][31:0] lane_write_data;

  for (genvar bank = 0; bank < 8; bank++) begin : g_xtr_bank
    fec_xtr_bank #(
      .BANK (3'(bank))
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_enable  (write_enable),
      .write_address (write_address[bank]),
      .write_data    (bank_write_data[bank]),
      .read_enable   (read_enable),
      .read_address  (read_address[bank]),
      .pack_read     (pack_read),
      .pack_bank     (pack_bank),
      .pack_address  (pack_addr),
      .read_data     (bank_read_data[bank])
    );
  end

  fec_xbar u_xbar (
    .clk             (clk),
    .rst_n           (rst_n),
    .read_rotation   (read_rotation),
    .bank_read_data  (bank_read_data),
    .lane_read_data  (lane_read_data),
    .write_rotation  (write_rotation),
    .lane_write_data (lane_write_data),
    .bank_write_data (bank_write_data),
    .pack_read       (pack_read),
    .pack_bank       (pack_bank),
    .pack_data       (pack_data),
    .pack_data_valid (pack_data_valid)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fec_lane #(
      .LANE (lane)
    ) u_lane (
      .clk                  (clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .lane_enable          (lane_enable),
      .outer_mode           (outer_mode),
      .first_pass           (first_pass),
      .last_pass            (last_pass),
      .pass_start           (pass_start),
      .chan_offset          (chan_lane_offset[lane]),
      .chan_load            (chan_lane_load[lane]),
      .chan_slot            (chan_lane_slot),
      .chan_data            (chan_lane_data),
      .read_data            (lane_read_data[lane]),
      .fwd_valid            (fwd_valid),
      .fwd_slot             (fwd_slot),
      .fwd_sent             (fwd_sent),
      .fwd_load             (fwd_load),
      .fwd_null             (fwd_null[lane]),
      .buffer_write         (buffer_write),
      .buffer_write_pointer (buffer_write_pointer),
      .bwd_valid            (bwd_valid),
      .buffer_read_pointer  (buffer_read_pointer),
      .bwd_last             (bwd_last),
      .bwd_slot             (bwd_slot),
      .bwd_null             (bwd_null[lane]),
      .emit_valid           (emit_valid),
      .emit_last            (emit_last),
      .emit_top             (emit_top),
      .emit_cross           (emit_cross),
      .emit_offset          (emit_offset),
      .emit_sent            (emit_sent),
      .write_data           (lane_write_data[lane])
    );
  end

  // CHECKS
  logic [5:0] chan_bank_reads;

  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      chan_bank_reads[bank] = chan_read_enable && (chan_read_word[11:9] == 3'(bank));
    end
  end

  one_channel_read: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(chan_bank_reads));

  load_while_decoding: assert property (@(posedge clk) disable iff (!rst_n) !(load_write && chan_busy));

  pack_read_outside_slot: assert property (@(posedge clk) disable iff (!rst_n) pack_read |-> pack_slot);

endmodule
