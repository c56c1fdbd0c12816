--- a/rtl/dcr_regs.v
+++ b/rtl/dcr_regs.v
@@ -197,8 +197,6 @@
       state <= DRAIN;
       ack <= 1'b0;
       abandon <= 1'b0;
-      rsp_err <= 1'b0;
-      rsp_rdata <= 32'd0;
       tw_pending <= 1'b0;
       hist_pending <= 1'b0;
     end else begin
@@ -224,8 +222,6 @@
               hist_pending <= 1'b1;
               state <= HIST_ISSUE;
             end else begin
-              rsp_err <= reg_err;
-              rsp_rdata <= (req_write | reg_err) ? 32'd0 : read_value;
               ack <= 1'b1;
               state <= ANSWER;
             end
@@ -234,8 +230,6 @@
         TABLE_WAIT: begin
           if (~tw_pending & tw_done & dsp_edge_now) begin
             if (p_live & ~abandon) begin
-              rsp_err <= tw_err;
-              rsp_rdata <= (tw_write | tw_err) ? 32'd0 : tw_rdata;
               ack <= 1'b1;
               state <= ANSWER;
             end else begin
@@ -252,8 +246,6 @@
         end
         HIST_TAKE: begin
           if (p_live & ~abandon) begin
-            rsp_err <= 1'b0;
-            rsp_rdata <= hist_rdata;
             ack <= 1'b1;
             state <= ANSWER;
           end else begin
@@ -285,6 +277,27 @@
     end
   end
 
+  // RESPONSE
+  // The answer has no reset. An SMPCLK reset clears ack at once, and the
+  // PCLK side may still take the answer in the next two PCLK cycles, so it
+  // must hold the value it was given.
+  wire answer_reg   = (state == IDLE) & req_seen & p_live & ~table_access & ~hist_read;
+  wire answer_table = (state == TABLE_WAIT) & ~tw_pending & tw_done & dsp_edge_now & p_live & ~abandon;
+  wire answer_hist  = (state == HIST_TAKE) & p_live & ~abandon;
+
+  always @(posedge smp_clk) begin
+    if (answer_reg) begin
+      rsp_err <= reg_err;
+      rsp_rdata <= (req_write | reg_err) ? 32'd0 : read_value;
+    end else if (answer_table) begin
+      rsp_err <= tw_err;
+      rsp_rdata <= (tw_write | tw_err) ? 32'd0 : tw_rdata;
+    end else if (answer_hist) begin
+      rsp_err <= 1'b0;
+      rsp_rdata <= hist_rdata;
+    end
+  end
+
   assign tw_req = tw_pending & dsp_edge_next;
   assign hist_en = hist_pending & dsp_edge_next;
 
--- a/rtl/dcr_seq.v
+++ b/rtl/dcr_seq.v
@@ -122,6 +122,8 @@
   end
 
   // WINDOW INFORMATION
+  reg [9:0]  line_first_q;
+  reg [1:0]  line_step_q;
   reg [31:0] window_start_m;
   reg [31:0] window_peak_m;
   reg        window_locked_m;
@@ -132,6 +134,8 @@
   reg [31:0] ref_start;
   reg [31:0] ref_peak;
   reg        ref_locked;
+  reg [9:0]  ref_line_first;  // lines of the reference pass
+  reg [1:0]  ref_line_step;
 
   always @(posedge dsp_clk) begin
     if (closed_m) begin
@@ -148,16 +152,15 @@
     end
 
     if (finish_r) begin
-      ref_start  <= window_start_r;
-      ref_peak   <= window_peak_r;
-      ref_locked <= window_locked_r;
+      ref_start      <= window_start_r;
+      ref_peak       <= window_peak_r;
+      ref_locked     <= window_locked_r;
+      ref_line_first <= line_first_q;
+      ref_line_step  <= line_step_q;
     end
   end
 
   // PASS CONTROL
-  reg [9:0] line_first_q;
-  reg [1:0] line_step_q;
-
   always @(posedge dsp_clk or negedge dsp_rst_n) begin
     if (!dsp_rst_n) begin
       phase        <= PHASE_IDLE;
@@ -198,6 +201,7 @@
   reg [31:0] d0;
   reg [9:0]  delta_q;
   reg        first_q;
+  reg        valid_q;
   reg [4:0]  shift_q;
   reg [15:0] seq_count;
 
@@ -216,17 +220,25 @@
   wire [31:0] offset  = ref_valid_q ? window_start_m - ref_start : 32'd0;
   wire        restart = restart_pending | avg_restart | (count >= cfg_avg_length);
 
+  // A refresh is valid with both windows locked and a reference result
+  // fitted over the lines that the measurement pass takes. A refresh that
+  // is not valid ends its average, so no valid record averages it.
+  wire        lines_match = (cfg_line_first == ref_line_first) & (cfg_line_step == ref_line_step);
+  wire        refresh_ok  = window_locked_m & ref_locked & ref_valid_q & lines_match;
+
   always @(posedge dsp_clk or negedge dsp_rst_n) begin
     if (!dsp_rst_n) begin
       restart_pending <= 1'b1;  // first refresh after reset
       count           <= 17'd0;
       delta_q         <= 10'd0;
       first_q         <= 1'b0;
+      valid_q         <= 1'b0;
       shift_q         <= 5'd0;
       seq_count       <= 16'd0;
     end else begin
       if (launch_m) begin
-        restart_pending <= 1'b0;
+        restart_pending <= ~refresh_ok;
+        valid_q         <= refresh_ok;
         if (restart) begin
           count   <= 17'd1;
           delta_q <= 10'd0;
@@ -268,7 +280,7 @@
   assign fit_e_m         = window_peak_m;
   assign fit_e_r         = ref_valid_q ? ref_peak : window_peak_m;
   assign fit_d0          = d0;
-  assign fit_valid       = window_locked_m & ref_locked & ref_valid_q;
+  assign fit_valid       = valid_q;
   assign fit_half        = window_half_m;
   assign fit_seq         = seq_count;
   assign idle            = !pending_m & !pending_r;
