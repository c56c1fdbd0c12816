--- a/rtl/dcr.v
+++ b/rtl/dcr.v
@@ -52,6 +52,7 @@
   wire [16:0] cfg_avg_length;
   wire [14:0] cfg_threshold;
   wire        search_restart;
+  wire [11:0] restart_count;
   wire        avg_restart;
 
   // REGISTER HANDSHAKE
@@ -73,9 +74,11 @@
   wire [31:0] win_start_m;
   wire [31:0] win_peak_m;
   wire        win_locked_m;
+  wire [11:0] win_restarts_m;
   wire [31:0] win_start_r;
   wire [31:0] win_peak_r;
   wire        win_locked_r;
+  wire [11:0] win_restarts_r;
   wire        locked_m;
   wire        locked_r;
   wire        overrun_m;
@@ -330,9 +333,12 @@
     .win_start_m    (win_start_m),
     .win_peak_m     (win_peak_m),
     .win_locked_m   (win_locked_m),
+    .win_restarts_m (win_restarts_m),
     .win_start_r    (win_start_r),
     .win_peak_r     (win_peak_r),
     .win_locked_r   (win_locked_r),
+    .win_restarts_r (win_restarts_r),
+    .restart_count  (restart_count),
     .locked_m       (locked_m),
     .locked_r       (locked_r),
     .overrun_m      (overrun_m),
@@ -447,11 +453,14 @@
     .win_start_m     (win_start_m),
     .win_peak_m      (win_peak_m),
     .win_locked_m    (win_locked_m),
+    .win_restarts_m  (win_restarts_m),
     .win_start_r     (win_start_r),
     .win_peak_r      (win_peak_r),
     .win_locked_r    (win_locked_r),
+    .win_restarts_r  (win_restarts_r),
     .half_active     (half_active),
     .avg_restart     (avg_restart),
+    .restart_count   (restart_count),
     .cfg_avg_length  (cfg_avg_length),
     .cfg_line_first  (cfg_line_first),
     .cfg_line_step   (cfg_line_step),
--- a/rtl/dcr_capture.v
+++ b/rtl/dcr_capture.v
@@ -20,9 +20,12 @@
   output wire [31:0] win_start_m,
   output wire [31:0] win_peak_m,
   output wire        win_locked_m,
+  output wire [11:0] win_restarts_m,
   output wire [31:0] win_start_r,
   output wire [31:0] win_peak_r,
   output wire        win_locked_r,
+  output wire [11:0] win_restarts_r,
+  output reg  [11:0] restart_count,
   output wire        locked_m,
   output wire        locked_r,
   output wire        overrun_m,
@@ -81,6 +84,23 @@
     end
   end
 
+  // RESTART COUNT
+  // Counts every restart and every start by CTRL.enable. Windows carry the
+  // count from their opening, so the sequencer can tell results from before
+  // a restart.
+  reg enable_q;
+
+  always @(posedge smp_clk or negedge smp_rst_n) begin
+    if (!smp_rst_n) begin
+      enable_q <= 1'b0;
+      restart_count <= 12'd0;
+    end else begin
+      enable_q <= cfg_enable;
+      if (search_restart | (cfg_enable & ~enable_q))
+        restart_count <= restart_count + 12'd1;
+    end
+  end
+
   // CHANNEL LANES
   wire [1:0]  bank_free;
   wire [1:0]  cap_valid_all;
@@ -89,6 +109,7 @@
   wire [63:0] win_start_all;
   wire [63:0] win_peak_all;
   wire [1:0]  win_locked_all;
+  wire [23:0] win_restarts_all;
   wire [1:0]  locked_all;
   wire [1:0]  overrun_all;
 
@@ -118,6 +139,7 @@
       reg  [31:0] win_start;
       reg  [31:0] win_peak;
       reg         win_locked;
+      reg  [11:0] win_restarts;
       reg         overrun;
 
       wire        gclk;
@@ -275,6 +297,16 @@
         end
       end
 
+      // A window takes the restart count when it opens, because a restart
+      // inside a window applies only at its close. The count holds until the
+      // next opening, long after the sequencer has taken it.
+      always @(posedge gclk or negedge smp_rst_n) begin
+        if (!smp_rst_n)
+          win_restarts <= 12'd0;
+        else if (open_now)
+          win_restarts <= restart_count;
+      end
+
       always @(posedge gclk) begin
         if (window_word)
           cap_word <= word;
@@ -286,6 +318,7 @@
       assign win_start_all[32*c +: 32] = win_start;
       assign win_peak_all[32*c +: 32] = win_peak;
       assign win_locked_all[c] = win_locked;
+      assign win_restarts_all[12*c +: 12] = win_restarts;
       assign locked_all[c] = state[1];
       assign overrun_all[c] = overrun;
     end
@@ -298,6 +331,7 @@
   assign win_start_m = win_start_all[31:0];
   assign win_peak_m = win_peak_all[31:0];
   assign win_locked_m = win_locked_all[0];
+  assign win_restarts_m = win_restarts_all[11:0];
   assign locked_m = locked_all[0];
   assign overrun_m = overrun_all[0];
 
@@ -307,6 +341,7 @@
   assign win_start_r = win_start_all[63:32];
   assign win_peak_r = win_peak_all[63:32];
   assign win_locked_r = win_locked_all[1];
+  assign win_restarts_r = win_restarts_all[23:12];
   assign locked_r = locked_all[1];
   assign overrun_r = overrun_all[1];
 
--- a/rtl/dcr_regs.v
+++ b/rtl/dcr_regs.v
@@ -311,6 +311,9 @@
   end
 
   // CONFIGURATION
+  // A restart, and a start by CTRL.enable, ends the average.
+  wire ctrl_restart = req_wdata[2] | (req_wdata[0] & ~cfg_enable);
+
   always @(posedge smp_clk or negedge smp_rst_n) begin
     if (!smp_rst_n) begin
       cfg_enable <= 1'b0;
@@ -335,12 +338,13 @@
             cfg_half_rate <= req_wdata[1];
             if (req_wdata[2])
               search_restart <= 1'b1;
-            if (req_wdata[3])
+            if (req_wdata[3] | ctrl_restart)
               avg_pending <= 1'b1;
           end
           ADDR_PERIOD: begin
             cfg_period <= req_wdata[15:0];
             search_restart <= 1'b1;
+            avg_pending <= 1'b1;
           end
           ADDR_LINES: begin
             cfg_line_first <= line_first;
--- a/rtl/dcr_seq.v
+++ b/rtl/dcr_seq.v
@@ -11,11 +11,14 @@
   input  wire [31:0] win_start_m,
   input  wire [31:0] win_peak_m,
   input  wire        win_locked_m,
+  input  wire [11:0] win_restarts_m,
   input  wire [31:0] win_start_r,
   input  wire [31:0] win_peak_r,
   input  wire        win_locked_r,
+  input  wire [11:0] win_restarts_r,
   input  wire        half_active,
   input  wire        avg_restart,
+  input  wire [11:0] restart_count,
   input  wire [16:0] cfg_avg_length,
   input  wire [9:0]  cfg_line_first,
   input  wire [1:0]  cfg_line_step,
@@ -65,6 +68,16 @@
   reg reference_later;  // reference closed after the pending measurement
   reg ref_valid_q;
 
+  // Windows pair only between the same two restarts. A reference result is
+  // dropped at the second restart after its window opened, so that a result
+  // held through many restarts cannot match a later count. The drop waits
+  // for a measurement pass that runs or starts, whose fit reads the peak.
+  reg  [11:0] window_restarts_m;
+  reg  [11:0] window_restarts_r;
+  reg  [11:0] ref_restarts;
+  wire [11:0] ref_age    = restart_count - ref_restarts;
+  wire        ref_recent = (ref_age[11:1] == 11'd0);
+
   wire finish   = (phase == PHASE_FIT) & fit_done;
   wire finish_m = finish & !chan_q;
   wire finish_r = finish & chan_q;
@@ -118,6 +131,8 @@
 
       if (finish_r)
         ref_valid_q <= 1'b1;
+      else if (!ref_recent & (phase == PHASE_IDLE) & !launch_m)
+        ref_valid_q <= 1'b0;
     end
   end
 
@@ -139,16 +154,18 @@
 
   always @(posedge dsp_clk) begin
     if (closed_m) begin
-      window_start_m  <= win_start_m;
-      window_peak_m   <= win_peak_m;
-      window_locked_m <= win_locked_m;
-      window_half_m   <= half_active;
+      window_start_m    <= win_start_m;
+      window_peak_m     <= win_peak_m;
+      window_locked_m   <= win_locked_m;
+      window_half_m     <= half_active;
+      window_restarts_m <= win_restarts_m;
     end
 
     if (closed_r) begin
-      window_start_r  <= win_start_r;
-      window_peak_r   <= win_peak_r;
-      window_locked_r <= win_locked_r;
+      window_start_r    <= win_start_r;
+      window_peak_r     <= win_peak_r;
+      window_locked_r   <= win_locked_r;
+      window_restarts_r <= win_restarts_r;
     end
 
     if (finish_r) begin
@@ -157,6 +174,7 @@
       ref_locked     <= window_locked_r;
       ref_line_first <= line_first_q;
       ref_line_step  <= line_step_q;
+      ref_restarts   <= window_restarts_r;
     end
   end
 
@@ -218,13 +236,26 @@
 
   // Without a reference result the measurement stands in for it.
   wire [31:0] offset  = ref_valid_q ? window_start_m - ref_start : 32'd0;
-  wire        restart = restart_pending | avg_restart | (count >= cfg_avg_length);
+  wire [31:0] drift   = offset - d0;
+
+  // A refresh whose offset has moved beyond the reach of the 10-bit delta
+  // starts a new average. It pairs with a reference burst other than that of
+  // the first refresh, whose d0 the fit would use to pick the order.
+  wire        drift_small = (drift[31:9] == {23{drift[9]}});
+  wire        restart     = restart_pending | avg_restart | (count >= cfg_avg_length) | !drift_small;
 
   // A refresh is valid with both windows locked and a reference result
   // fitted over the lines that the measurement pass takes. A refresh that
   // is not valid ends its average, so no valid record averages it.
   wire        lines_match = (cfg_line_first == ref_line_first) & (cfg_line_step == ref_line_step);
-  wire        refresh_ok  = window_locked_m & ref_locked & ref_valid_q & lines_match;
+  wire        same_search = (window_restarts_m == ref_restarts);
+  wire        refresh_ok  = window_locked_m & ref_locked & ref_valid_q & same_search & lines_match;
+
+  // A refresh whose window opened before the latest restart ends its
+  // average, so no average holds refreshes from both sides of a restart.
+  // The count steps an SMPCLK cycle after the restart's avg_restart, so a
+  // refresh launched with avg_restart ends its average as well.
+  wire        window_current = (window_restarts_m == restart_count);
 
   always @(posedge dsp_clk or negedge dsp_rst_n) begin
     if (!dsp_rst_n) begin
@@ -237,7 +268,7 @@
       seq_count       <= 16'd0;
     end else begin
       if (launch_m) begin
-        restart_pending <= ~refresh_ok;
+        restart_pending <= ~refresh_ok | ~window_current | avg_restart;
         valid_q         <= refresh_ok;
         if (restart) begin
           count   <= 17'd1;
@@ -246,7 +277,7 @@
           shift_q <= 5'd0;
         end else begin
           count   <= count + 17'd1;
-          delta_q <= offset[9:0] - d0[9:0];
+          delta_q <= drift[9:0];
           first_q <= 1'b0;
           shift_q <= digits(count);
         end
