diff -ruN a/rtl/fec_descriptor.sv b/rtl/fec_descriptor.sv
--- a/rtl/fec_descriptor.sv
+++ b/rtl/fec_descriptor.sv
@@ -10,6 +10,7 @@
   input  logic [3:0]  iter_limit,
   input  logic        override_enable,
   input  logic [4:0]  override_format,
+  input  logic [11:0] desc_threshold,   // unsigned acceptance bound
   output logic        done,
   output logic [4:0]  format,
   output logic [3:0]  iterations,
@@ -17,7 +18,6 @@
   output logic        corrupt
 );
 
-  localparam logic signed [12:0] THRESHOLD = 13'sd384;
   localparam logic [4:0] LAST_FORMAT = 5'd27;
 
   // VALUE STORE
@@ -204,7 +204,7 @@
   logic [4:0] chosen_format;
   logic       below_threshold;
 
-  assign below_threshold = best_score < THRESHOLD;
+  assign below_threshold = best_score < $signed({1'b0, desc_threshold});
 
   always_comb begin
     chosen_format = best_format;
diff -ruN a/rtl/fec_regs.sv b/rtl/fec_regs.sv
--- a/rtl/fec_regs.sv
+++ b/rtl/fec_regs.sv
@@ -25,6 +25,7 @@
   output logic [3:0]  iter_limit,
   output logic        override_enable,
   output logic [4:0]  override_format,
+  output logic [11:0] desc_threshold,
   input  logic        frame_done,
   input  logic        frame_dropped,
   input  logic        desc_error,
@@ -45,6 +46,7 @@
   localparam logic [9:0] ADDR_DESC_ERRORS = 10'h007;
   localparam logic [9:0] ADDR_PARTIAL     = 10'h008;
   localparam logic [9:0] ADDR_LAST_FORMAT = 10'h009;
+  localparam logic [9:0] ADDR_DESC_THRESHOLD = 10'h00A;
 
   // ADDRESS PHASE
   logic       transfer;
@@ -81,8 +83,10 @@
   logic [3:0] ctrl_iter_limit;
   logic [4:0] ctrl_override_format;
   logic       ctrl_override_enable;
+  logic [11:0] ctrl_desc_threshold;
   logic [3:0] irq_enable;
   logic [3:0] written_limit;
+  logic [11:0] written_threshold;
   logic [3:0] irq_status;
   logic [31:0] read_value;
 
@@ -102,11 +106,14 @@
     end
   end
 
+  assign written_threshold = (hwdata[31:12] != '0) ? 12'd4095 : hwdata[11:0];
+
   always_ff @(posedge register_clk or negedge hresetn) begin
     if (!hresetn) begin
       ctrl_iter_limit <= 4'd8;
       ctrl_override_format <= '0;
       ctrl_override_enable <= 1'b0;
+      ctrl_desc_threshold <= 12'd384;
       irq_enable <= '0;
     end else if (write_phase) begin
       if (address == ADDR_CTRL) begin
@@ -119,6 +126,9 @@
       if (address == ADDR_IRQ_ENABLE) begin
         irq_enable <= hwdata[3:0];
       end
+      if (address == ADDR_DESC_THRESHOLD) begin
+        ctrl_desc_threshold <= written_threshold;
+      end
     end
   end
 
@@ -189,6 +199,7 @@
       ADDR_DESC_ERRORS: read_value[15:0] = copy[47:32];
       ADDR_PARTIAL:     read_value[15:0] = copy[63:48];
       ADDR_LAST_FORMAT: read_value[15:0] = {4'd0, copy[72:69], 3'd0, copy[68:64]};
+      ADDR_DESC_THRESHOLD: read_value[11:0] = ctrl_desc_threshold;
       default:          read_value = '0;
     endcase
   end
@@ -227,14 +238,14 @@
   assign snapshot = {last_iterations, last_format, partial_count, desc_error_count, dropped_count, done_count};
 
   // SETTINGS COPY
-  logic [9:0] settings;
-  logic [9:0] decoder_settings;
+  logic [21:0] settings;
+  logic [21:0] decoder_settings;
 
-  assign settings = {ctrl_override_enable, ctrl_override_format, ctrl_iter_limit};
+  assign settings = {ctrl_desc_threshold, ctrl_override_enable, ctrl_override_format, ctrl_iter_limit};
 
   fec_cfg_cross #(
-    .WIDTH       (10),
-    .RESET_VALUE ({1'b0, 5'd0, 4'd8})
+    .WIDTH       (22),
+    .RESET_VALUE ({12'd384, 1'b0, 5'd0, 4'd8})
   ) u_cfg_cross (
     .src_clk   (hclk),
     .src_rst_n (hresetn),
@@ -247,5 +258,6 @@
   assign iter_limit = decoder_settings[3:0];
   assign override_format = decoder_settings[8:4];
   assign override_enable = decoder_settings[9];
+  assign desc_threshold = decoder_settings[21:10];
 
 endmodule
diff -ruN a/rtl/kanab_fec.sv b/rtl/kanab_fec.sv
--- a/rtl/kanab_fec.sv
+++ b/rtl/kanab_fec.sv
@@ -80,6 +80,7 @@
   logic [3:0]  iter_limit;
   logic        override_enable;
   logic [4:0]  override_format;
+  logic [11:0] desc_threshold;
   logic        frame_done;
   logic        frame_dropped;
   logic        desc_error;
@@ -152,6 +153,7 @@
     .iter_limit      (iter_limit),
     .override_enable (override_enable),
     .override_format (override_format),
+    .desc_threshold  (desc_threshold),
     .done            (desc_done),
     .format          (desc_format),
     .iterations      (desc_iterations),
@@ -231,6 +233,7 @@
     .iter_limit      (iter_limit),
     .override_enable (override_enable),
     .override_format (override_format),
+    .desc_threshold  (desc_threshold),
     .frame_done      (frame_done),
     .frame_dropped   (frame_dropped),
     .desc_error      (desc_error),
