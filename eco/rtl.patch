diff -ruN a/rtl/hit_match.sv b/rtl/hit_match.sv
--- a/rtl/hit_match.sv	2026-12-22 00:02:16.493394329 +0000
+++ b/rtl/hit_match.sv	2026-12-22 00:02:16.699737284 +0000
@@ -9,6 +9,7 @@
   // ROI BANKS
   input  logic [1:0][7:0][5:0] bank_count,
   input  logic [1:0][7:0]      bank_over,
+  input  logic                 keep_all,
   output logic                 match_rd_en,
   output logic                 match_rd_bank,
   output logic [7:0]           match_rd_addr,
@@ -318,10 +319,20 @@
   logic             dec_crc_ok;
   logic             dec_over;
   logic             dec_loaded;
+  logic             frame_keep_all;
   logic [1:0]       dec_sor;
   logic [1:0]       dec_hit;
   logic [1:0][9:0]  dec_row;
 
+  // KEEP_ALL is taken once a frame, with its first word, so that a write
+  // while frames are reduced leaves each frame wholly kept or wholly matched.
+  // The first word holds no hit, so no hit sees the value before it is taken.
+  always_ff @(posedge clk) begin
+    if (hs_valid && hs_first) begin
+      frame_keep_all <= keep_all;
+    end
+  end
+
   // A hit ahead of the first start-of-row word belongs to no row and is
   // dropped, also on a sensor over the limit.
   always_ff @(posedge clk) begin
@@ -346,7 +357,7 @@
     dec_sensor <= hs_sensor;
     dec_bank   <= hs_bank;
     dec_crc_ok <= hs_crc_ok;
-    dec_over   <= bank_over[hs_bank][hs_sensor];
+    dec_over   <= bank_over[hs_bank][hs_sensor] | frame_keep_all;
     dec_loaded <= hs_first ? hs_load : frame_loaded;
     dec_row[1] <= row_current;
     dec_row[0] <= word_sor[1] ? upper_half[9:0] : row_current;
diff -ruN a/rtl/reassembly.sv b/rtl/reassembly.sv
--- a/rtl/reassembly.sv	2026-12-22 00:02:16.493581950 +0000
+++ b/rtl/reassembly.sv	2026-12-22 00:02:16.700258056 +0000
@@ -10,6 +10,7 @@
   input  logic                 ev_close,
   input  logic [7:0]           ev_missing,
   input  logic [3:0]           ev_flags,
+  input  logic                 keep_all,
   output logic [1:0]           asm_ready,
   output logic                 space_low,
   output logic [1:0]           bank_done,
@@ -944,7 +945,7 @@
 
   assign trunc_mask = frame_present[pipe_b_bank] & frame_trunc[pipe_b_bank];
   assign crc_mask   = frame_present[pipe_b_bank] & ~frame_crc_ok[pipe_b_bank];
-  assign flag_byte  = {4'h0, event_flags[pipe_b_bank][2], event_list[pipe_b_bank],
+  assign flag_byte  = {3'h0, keep_all, event_flags[pipe_b_bank][2], event_list[pipe_b_bank],
                        event_flags[pipe_b_bank][1:0]};
 
   always_comb begin
diff -ruN a/rtl/roi_engine.sv b/rtl/roi_engine.sv
--- a/rtl/roi_engine.sv	2026-12-22 00:02:16.493694657 +0000
+++ b/rtl/roi_engine.sv	2026-12-22 00:02:16.698863270 +0000
@@ -68,6 +68,7 @@
 
   // CONFIGURATION
   logic        cfg_roi_list;
+  logic        cfg_keep_all;
   logic [3:0]  cfg_lane_reset;
   logic [7:0]  cfg_half_row;
   logic [7:0]  cfg_half_col;
@@ -240,6 +241,7 @@
     .tk_trigger     (tk_trigger),
     .tk_list        (tk_list),
     .cfg_roi_list   (cfg_roi_list),
+    .cfg_keep_all   (cfg_keep_all),
     .cfg_lane_reset (cfg_lane_reset),
     .cfg_half_row   (cfg_half_row),
     .cfg_half_col   (cfg_half_col),
@@ -374,6 +376,7 @@
     .scan_en       (scan_en),
     .bank_count    (bank_count),
     .bank_over     (bank_over),
+    .keep_all      (cfg_keep_all),
     .match_rd_en   (match_rd_en),
     .match_rd_bank (match_rd_bank),
     .match_rd_addr (match_rd_addr),
@@ -449,6 +452,7 @@
     .ev_close      (ev_close),
     .ev_missing    (ev_missing),
     .ev_flags      (ev_flags),
+    .keep_all      (cfg_keep_all),
     .asm_ready     (asm_ready),
     .space_low     (space_low),
     .bank_done     (bank_done),
diff -ruN a/rtl/track_in.sv b/rtl/track_in.sv
--- a/rtl/track_in.sv	2026-12-22 00:02:16.493946718 +0000
+++ b/rtl/track_in.sv	2026-12-22 00:02:16.697761651 +0000
@@ -20,6 +20,7 @@
 
   // CONFIGURATION
   output logic        cfg_roi_list,
+  output logic        cfg_keep_all,
   output logic [3:0]  cfg_lane_reset,
   output logic [7:0]  cfg_half_row,
   output logic [7:0]  cfg_half_col,
@@ -227,9 +228,11 @@
   always_ff @(posedge control_clk) begin
     if (rst) begin
       cfg_roi_list   <= 1'b0;
+      cfg_keep_all   <= 1'b0;
       cfg_lane_reset <= 4'd0;
     end else begin
       cfg_roi_list   <= trk_data[0];
+      cfg_keep_all   <= trk_data[1];
       cfg_lane_reset <= trk_data[7:4];
     end
   end
