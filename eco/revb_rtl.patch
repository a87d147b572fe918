diff -ru a/rtl/top/tfu_coalescer.sv b/rtl/top/tfu_coalescer.sv
--- a/rtl/top/tfu_coalescer.sv
+++ b/rtl/top/tfu_coalescer.sv
@@ -5,6 +5,7 @@
   input  logic               advance,          // no bank hold seen last cycle
   input  logic               hold_any,         // some bank raises breq_hold now
   input  logic               cfg_coalesce,
+  input  logic               cfg_coalesce_narrow,
   input  logic               cfg_inval,
   input  logic               cfg_inval_all,
   input  logic [5:0]         cfg_inval_slot,
@@ -17,8 +18,8 @@
   input  logic [31:0]        s4_slot_texel,
   input  logic [1:0]         s4_mask,
   input  logic               s4_more,
-  input  logic               s4_coarse_x,
-  input  logic               s4_coarse_y,
+  input  logic               s4_rate_coarse,   // hx >= 1 and hy >= 1
+  input  logic               s4_rate_narrow,   // 1x2 or 2x1
   output logic               pending,          // the output registers hold an entry not yet taken
   output logic               breq_valid,
   output logic [3:0]         breq_lookup,
@@ -35,17 +36,19 @@
 );
 
   // ENABLE AND RATE
-  // The enable is registered here because the control register sits far away
-  // in the south strip.
+  // The enables are registered here because the control register sits far
+  // away in the south strip.
   logic coalesce_en;
+  logic narrow_en;
 
   always_ff @(posedge core_clk) begin
     coalesce_en <= cfg_coalesce;
+    narrow_en <= cfg_coalesce_narrow;
   end
 
-  logic coarse;
+  logic rate_allowed;
 
-  assign coarse = coalesce_en & s4_coarse_x & s4_coarse_y;
+  assign rate_allowed = coalesce_en & (s4_rate_coarse | narrow_en & s4_rate_narrow);
 
   // TAG COMPARE
   // The output registers keep the last entry sent until the next one, so they
@@ -54,7 +57,7 @@
   logic [3:0] merge;
 
   for (genvar b = 0; b < 4; b++) begin : g_bank
-    assign merge[b] = coarse & s4_lookup[b] & breq_lookup[b] & (s4_tag[b] == breq_tag[b]);
+    assign merge[b] = rate_allowed & s4_lookup[b] & breq_lookup[b] & (s4_tag[b] == breq_tag[b]);
   end
 
   // OUTPUT REGISTERS
diff -ru a/rtl/top/tfu_front.sv b/rtl/top/tfu_front.sv
--- a/rtl/top/tfu_front.sv
+++ b/rtl/top/tfu_front.sv
@@ -37,6 +37,7 @@
 
   // Configuration
   input  logic               cfg_coalesce,
+  input  logic               cfg_coalesce_narrow,
   input  logic               cfg_pending,
   input  logic               cfg_desc_we,
   input  logic [5:0]         cfg_desc_slot,
@@ -208,8 +209,8 @@
   logic [3:0]       s2_mip;
   logic [3:0]       s2_lw;
   logic [3:0]       s2_lh;
-  logic             s2_coarse_x;
-  logic             s2_coarse_y;
+  logic             s2_rate_coarse;
+  logic             s2_rate_narrow;
   logic             s2_flag;
   logic [33:0]      s2_base;
   logic [16:0]      s2_offset;
@@ -240,8 +241,8 @@
     .s2_mip       (s2_mip),
     .s2_lw        (s2_lw),
     .s2_lh        (s2_lh),
-    .s2_coarse_x  (s2_coarse_x),
-    .s2_coarse_y  (s2_coarse_y),
+    .s2_rate_coarse (s2_rate_coarse),
+    .s2_rate_narrow (s2_rate_narrow),
     .s2_flag      (s2_flag),
     .s2_base      (s2_base),
     .s2_offset    (s2_offset),
@@ -254,8 +255,8 @@
   logic [5:0]       s3_slot;
   logic [1:0]       s3_mask;
   logic [3:0]       s3_mip;
-  logic             s3_coarse_x;
-  logic             s3_coarse_y;
+  logic             s3_rate_coarse;
+  logic             s3_rate_narrow;
   logic [3:0]       s3_row_shift;
   logic [33:0]      s3_line_base;
   logic [1:0][11:0] s3_x0;
@@ -275,8 +276,8 @@
     .s2_mip       (s2_mip),
     .s2_lw        (s2_lw),
     .s2_lh        (s2_lh),
-    .s2_coarse_x  (s2_coarse_x),
-    .s2_coarse_y  (s2_coarse_y),
+    .s2_rate_coarse (s2_rate_coarse),
+    .s2_rate_narrow (s2_rate_narrow),
     .s2_base      (s2_base),
     .s2_offset    (s2_offset),
     .s2_clamp_u   (s2_clamp_u),
@@ -285,8 +286,8 @@
     .s3_slot      (s3_slot),
     .s3_mask      (s3_mask),
     .s3_mip       (s3_mip),
-    .s3_coarse_x  (s3_coarse_x),
-    .s3_coarse_y  (s3_coarse_y),
+    .s3_rate_coarse (s3_rate_coarse),
+    .s3_rate_narrow (s3_rate_narrow),
     .s3_row_shift (s3_row_shift),
     .s3_line_base (s3_line_base),
     .s3_x0        (s3_x0),
@@ -305,8 +306,8 @@
   logic [31:0]      s4_slot_texel;
   logic [1:0]       s4_mask;
   logic             s4_more;
-  logic             s4_coarse_x;
-  logic             s4_coarse_y;
+  logic             s4_rate_coarse;
+  logic             s4_rate_narrow;
 
   tfu_front_xbar u_xbar (
     .core_clk      (core_clk),
@@ -316,8 +317,8 @@
     .s3_slot       (s3_slot),
     .s3_mask       (s3_mask),
     .s3_mip        (s3_mip),
-    .s3_coarse_x   (s3_coarse_x),
-    .s3_coarse_y   (s3_coarse_y),
+    .s3_rate_coarse (s3_rate_coarse),
+    .s3_rate_narrow (s3_rate_narrow),
     .s3_row_shift  (s3_row_shift),
     .s3_line_base  (s3_line_base),
     .s3_x0         (s3_x0),
@@ -334,8 +335,8 @@
     .s4_slot_texel (s4_slot_texel),
     .s4_mask       (s4_mask),
     .s4_more       (s4_more),
-    .s4_coarse_x   (s4_coarse_x),
-    .s4_coarse_y   (s4_coarse_y)
+    .s4_rate_coarse (s4_rate_coarse),
+    .s4_rate_narrow (s4_rate_narrow)
   );
 
   // S4: COALESCER AND OUTPUT REGISTERS
@@ -349,6 +350,7 @@
     .advance         (advance_back),
     .hold_any        (hold_any),
     .cfg_coalesce    (cfg_coalesce),
+    .cfg_coalesce_narrow (cfg_coalesce_narrow),
     .cfg_inval       (cfg_inval),
     .cfg_inval_all   (cfg_inval_all),
     .cfg_inval_slot  (cfg_inval_slot),
@@ -361,8 +363,8 @@
     .s4_slot_texel   (s4_slot_texel),
     .s4_mask         (s4_mask),
     .s4_more         (s4_more),
-    .s4_coarse_x     (s4_coarse_x),
-    .s4_coarse_y     (s4_coarse_y),
+    .s4_rate_coarse  (s4_rate_coarse),
+    .s4_rate_narrow  (s4_rate_narrow),
     .pending         (out_pending),
     .breq_valid      (breq_valid),
     .breq_lookup     (breq_lookup),
diff -ru a/rtl/top/tfu_front_coord.sv b/rtl/top/tfu_front_coord.sv
--- a/rtl/top/tfu_front_coord.sv
+++ b/rtl/top/tfu_front_coord.sv
@@ -11,8 +11,8 @@
   input  logic [3:0]         s2_mip,
   input  logic [3:0]         s2_lw,
   input  logic [3:0]         s2_lh,
-  input  logic               s2_coarse_x,
-  input  logic               s2_coarse_y,
+  input  logic               s2_rate_coarse,
+  input  logic               s2_rate_narrow,
   input  logic [33:0]        s2_base,
   input  logic [16:0]        s2_offset,
   input  logic               s2_clamp_u,
@@ -21,8 +21,8 @@
   output logic [5:0]         s3_slot,
   output logic [1:0]         s3_mask,
   output logic [3:0]         s3_mip,
-  output logic               s3_coarse_x,
-  output logic               s3_coarse_y,
+  output logic               s3_rate_coarse,
+  output logic               s3_rate_narrow,
   output logic [3:0]         s3_row_shift,   // max(lw - 2, 0)
   output logic [33:0]        s3_line_base,   // base + 16 * mip offset
   output logic [1:0][11:0]   s3_x0,
@@ -92,8 +92,8 @@
       s3_slot <= s2_slot;
       s3_mask <= s2_mask;
       s3_mip <= s2_mip;
-      s3_coarse_x <= s2_coarse_x;
-      s3_coarse_y <= s2_coarse_y;
+      s3_rate_coarse <= s2_rate_coarse;
+      s3_rate_narrow <= s2_rate_narrow;
       s3_row_shift <= row_shift;
       s3_line_base <= line_base;
       s3_x0[0] <= near[0];
diff -ru a/rtl/top/tfu_front_lod.sv b/rtl/top/tfu_front_lod.sv
--- a/rtl/top/tfu_front_lod.sv
+++ b/rtl/top/tfu_front_lod.sv
@@ -23,8 +23,8 @@
   output logic [3:0]         s2_mip,
   output logic [3:0]         s2_lw,
   output logic [3:0]         s2_lh,
-  output logic               s2_coarse_x,   // hx >= 1
-  output logic               s2_coarse_y,   // hy >= 1
+  output logic               s2_rate_coarse,  // hx >= 1 and hy >= 1
+  output logic               s2_rate_narrow,  // 1x2 or 2x1
   output logic               s2_flag,
   output logic [33:0]        s2_base,
   output logic [16:0]        s2_offset,     // mip offset in units of 16 lines
@@ -226,8 +226,8 @@
       s2_mip <= mip;
       s2_lw <= lw;
       s2_lh <= lh;
-      s2_coarse_x <= (hx != 2'd0);
-      s2_coarse_y <= (hy != 2'd0);
+      s2_rate_coarse <= (hx != 2'd0) && (hy != 2'd0);
+      s2_rate_narrow <= (hx == 2'd1 && hy == 2'd0) || (hx == 2'd0 && hy == 2'd1);
       s2_flag <= s1_flag;
       s2_base <= base;
       s2_offset <= offset;
diff -ru a/rtl/top/tfu_front_xbar.sv b/rtl/top/tfu_front_xbar.sv
--- a/rtl/top/tfu_front_xbar.sv
+++ b/rtl/top/tfu_front_xbar.sv
@@ -7,8 +7,8 @@
   input  logic [5:0]         s3_slot,
   input  logic [1:0]         s3_mask,
   input  logic [3:0]         s3_mip,
-  input  logic               s3_coarse_x,
-  input  logic               s3_coarse_y,
+  input  logic               s3_rate_coarse,
+  input  logic               s3_rate_narrow,
   input  logic [3:0]         s3_row_shift,
   input  logic [33:0]        s3_line_base,
   input  logic [1:0][11:0]   s3_x0,
@@ -25,8 +25,8 @@
   output logic [31:0]        s4_slot_texel,
   output logic [1:0]         s4_mask,
   output logic               s4_more,
-  output logic               s4_coarse_x,
-  output logic               s4_coarse_y
+  output logic               s4_rate_coarse,
+  output logic               s4_rate_narrow
 );
 
   // BLOCKS PER PARITY
@@ -147,8 +147,8 @@
       s4_slot_texel <= slot_texel;
       s4_mask <= s3_mask;
       s4_more <= split_first;
-      s4_coarse_x <= s3_coarse_x;
-      s4_coarse_y <= s3_coarse_y;
+      s4_rate_coarse <= s3_rate_coarse;
+      s4_rate_narrow <= s3_rate_narrow;
     end
   end
 
diff -ru a/rtl/top/tfu_regs.sv b/rtl/top/tfu_regs.sv
--- a/rtl/top/tfu_regs.sv
+++ b/rtl/top/tfu_regs.sv
@@ -28,6 +28,7 @@
 
   // CONFIGURATION
   output logic         cfg_coalesce,
+  output logic         cfg_coalesce_narrow,
   output logic         cfg_pending,
   output logic         cfg_desc_we,
   output logic [5:0]   cfg_desc_slot,
@@ -201,12 +202,14 @@
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
       cfg_coalesce  <= 1'b1;
+      cfg_coalesce_narrow <= 1'b0;
       cfg_credits   <= 4'd8;
       cfg_weights   <= 16'h1111;
       cfg_rate_addr <= 8'd0;
     end else begin
       if (write_now && command_word == ADDR_CTRL) begin
         cfg_coalesce <= command_wdata[0];
+        cfg_coalesce_narrow <= command_wdata[1];
       end
       if (action_go && action_type == ACTION_CREDITS) begin
         cfg_credits <= credits_written;
@@ -273,7 +276,7 @@
   always_comb begin
     read_value = 32'd0;
     if (command_word == ADDR_CTRL) begin
-      read_value = {31'd0, cfg_coalesce};
+      read_value = {30'd0, cfg_coalesce_narrow, cfg_coalesce};
     end else if (command_word == ADDR_STATUS) begin
       read_value = {30'd0, action_pending, fe_empty && !action_pending};
     end else if (command_word == ADDR_CREDITS) begin
diff -ru a/rtl/top/tfu_top.sv b/rtl/top/tfu_top.sv
--- a/rtl/top/tfu_top.sv
+++ b/rtl/top/tfu_top.sv
@@ -103,6 +103,7 @@
   logic [3:0]          breq_hold;
 
   logic                cfg_coalesce;
+  logic                cfg_coalesce_narrow;
   logic                cfg_pending;
   logic                cfg_desc_we;
   logic [5:0]          cfg_desc_slot;
@@ -151,6 +152,7 @@
     .breq_inval_all  (breq_inval_all),
     .breq_hold       (breq_hold),
     .cfg_coalesce    (cfg_coalesce),
+    .cfg_coalesce_narrow (cfg_coalesce_narrow),
     .cfg_pending     (cfg_pending),
     .cfg_desc_we     (cfg_desc_we),
     .cfg_desc_slot   (cfg_desc_slot),
@@ -534,6 +536,7 @@
     .fe_empty          (fe_empty),
     .fill_credits_home (fill_credits_home),
     .cfg_coalesce      (cfg_coalesce),
+    .cfg_coalesce_narrow (cfg_coalesce_narrow),
     .cfg_pending       (cfg_pending),
     .cfg_desc_we       (cfg_desc_we),
     .cfg_desc_slot     (cfg_desc_slot),
