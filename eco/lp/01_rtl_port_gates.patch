--- a/rtl/dcr_sram_512x32.v
+++ b/rtl/dcr_sram_512x32.v
@@ -1,6 +1,7 @@
-// Two-port 512x32 SRAM: port 0 reads and writes, port 1 reads.
+// Two-port 512x32 SRAM: port 0 reads and writes, port 1 reads, each on its own gated clock.
 module dcr_sram_512x32 (
   input  wire        clk,
+  input  wire        test_enable,
   input  wire        p0_en,
   input  wire        p0_we,
   input  wire [8:0]  p0_addr,
@@ -11,15 +12,35 @@
   output wire [31:0] p1_rdata
 );
 
+  // PORT CLOCKS
+  // Each port sees an edge only in a cycle in which it is accessed. The
+  // enable that selects the port also opens its gate for the same edge.
+  wire p0_clk;
+  wire p1_clk;
+
+  dcr_clock_gate u_gate_p0 (
+    .clk         (clk),
+    .enable      (p0_en),
+    .test_enable (test_enable),
+    .gclk        (p0_clk)
+  );
+
+  dcr_clock_gate u_gate_p1 (
+    .clk         (clk),
+    .enable      (p1_en),
+    .test_enable (test_enable),
+    .gclk        (p1_clk)
+  );
+
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-    .clk0   (clk),
+    .clk0   (p0_clk),
     .csb0   (~p0_en),
     .web0   (~p0_we),
     .wmask0 (4'hf),
     .addr0  (p0_addr),
     .din0   (p0_wdata),
     .dout0  (p0_rdata),
-    .clk1   (clk),
+    .clk1   (p1_clk),
     .csb1   (~p1_en),
     .addr1  (p1_addr),
     .dout1  (p1_rdata)
--- a/rtl/dcr_sram_256x32.v
+++ b/rtl/dcr_sram_256x32.v
@@ -1,6 +1,7 @@
-// Two-port 256x32 SRAM: port 0 reads and writes, port 1 reads.
+// Two-port 256x32 SRAM: port 0 reads and writes, port 1 reads, each on its own gated clock.
 module dcr_sram_256x32 (
   input  wire        clk,
+  input  wire        test_enable,
   input  wire        p0_en,
   input  wire        p0_we,
   input  wire [7:0]  p0_addr,
@@ -11,15 +12,35 @@
   output wire [31:0] p1_rdata
 );
 
+  // PORT CLOCKS
+  // Each port sees an edge only in a cycle in which it is accessed. The
+  // enable that selects the port also opens its gate for the same edge.
+  wire p0_clk;
+  wire p1_clk;
+
+  dcr_clock_gate u_gate_p0 (
+    .clk         (clk),
+    .enable      (p0_en),
+    .test_enable (test_enable),
+    .gclk        (p0_clk)
+  );
+
+  dcr_clock_gate u_gate_p1 (
+    .clk         (clk),
+    .enable      (p1_en),
+    .test_enable (test_enable),
+    .gclk        (p1_clk)
+  );
+
   sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
-    .clk0   (clk),
+    .clk0   (p0_clk),
     .csb0   (~p0_en),
     .web0   (~p0_we),
     .wmask0 (4'hf),
     .addr0  (p0_addr),
     .din0   (p0_wdata),
     .dout0  (p0_rdata),
-    .clk1   (clk),
+    .clk1   (p1_clk),
     .csb1   (~p1_en),
     .addr1  (p1_addr),
     .dout1  (p1_rdata)
--- a/rtl/dcr.v
+++ b/rtl/dcr.v
@@ -569,99 +569,107 @@
 
   // MEMORIES
   dcr_sram_512x32 u_bank_m0 (
-    .clk      (dsp_clk),
-    .p0_en    (bank_m0_p0_en),
-    .p0_we    (bank_m0_p0_we),
-    .p0_addr  (bank_m0_p0_addr),
-    .p0_wdata (bank_m0_p0_wdata),
-    .p0_rdata (bank_m0_p0_rdata),
-    .p1_en    (bank_m0_p1_en),
-    .p1_addr  (bank_m0_p1_addr),
-    .p1_rdata (bank_m0_p1_rdata)
+    .clk         (dsp_clk),
+    .test_enable (scan_en),
+    .p0_en       (bank_m0_p0_en),
+    .p0_we       (bank_m0_p0_we),
+    .p0_addr     (bank_m0_p0_addr),
+    .p0_wdata    (bank_m0_p0_wdata),
+    .p0_rdata    (bank_m0_p0_rdata),
+    .p1_en       (bank_m0_p1_en),
+    .p1_addr     (bank_m0_p1_addr),
+    .p1_rdata    (bank_m0_p1_rdata)
   );
 
   dcr_sram_512x32 u_bank_m1 (
-    .clk      (dsp_clk),
-    .p0_en    (bank_m1_p0_en),
-    .p0_we    (bank_m1_p0_we),
-    .p0_addr  (bank_m1_p0_addr),
-    .p0_wdata (bank_m1_p0_wdata),
-    .p0_rdata (bank_m1_p0_rdata),
-    .p1_en    (bank_m1_p1_en),
-    .p1_addr  (bank_m1_p1_addr),
-    .p1_rdata (bank_m1_p1_rdata)
+    .clk         (dsp_clk),
+    .test_enable (scan_en),
+    .p0_en       (bank_m1_p0_en),
+    .p0_we       (bank_m1_p0_we),
+    .p0_addr     (bank_m1_p0_addr),
+    .p0_wdata    (bank_m1_p0_wdata),
+    .p0_rdata    (bank_m1_p0_rdata),
+    .p1_en       (bank_m1_p1_en),
+    .p1_addr     (bank_m1_p1_addr),
+    .p1_rdata    (bank_m1_p1_rdata)
   );
 
   dcr_sram_512x32 u_bank_r0 (
-    .clk      (dsp_clk),
-    .p0_en    (bank_r0_p0_en),
-    .p0_we    (bank_r0_p0_we),
-    .p0_addr  (bank_r0_p0_addr),
-    .p0_wdata (bank_r0_p0_wdata),
-    .p0_rdata (bank_r0_p0_rdata),
-    .p1_en    (bank_r0_p1_en),
-    .p1_addr  (bank_r0_p1_addr),
-    .p1_rdata (bank_r0_p1_rdata)
+    .clk         (dsp_clk),
+    .test_enable (scan_en),
+    .p0_en       (bank_r0_p0_en),
+    .p0_we       (bank_r0_p0_we),
+    .p0_addr     (bank_r0_p0_addr),
+    .p0_wdata    (bank_r0_p0_wdata),
+    .p0_rdata    (bank_r0_p0_rdata),
+    .p1_en       (bank_r0_p1_en),
+    .p1_addr     (bank_r0_p1_addr),
+    .p1_rdata    (bank_r0_p1_rdata)
   );
 
   dcr_sram_512x32 u_bank_r1 (
-    .clk      (dsp_clk),
-    .p0_en    (bank_r1_p0_en),
-    .p0_we    (bank_r1_p0_we),
-    .p0_addr  (bank_r1_p0_addr),
-    .p0_wdata (bank_r1_p0_wdata),
-    .p0_rdata (bank_r1_p0_rdata),
-    .p1_en    (bank_r1_p1_en),
-    .p1_addr  (bank_r1_p1_addr),
-    .p1_rdata (bank_r1_p1_rdata)
+    .clk         (dsp_clk),
+    .test_enable (scan_en),
+    .p0_en       (bank_r1_p0_en),
+    .p0_we       (bank_r1_p0_we),
+    .p0_addr     (bank_r1_p0_addr),
+    .p0_wdata    (bank_r1_p0_wdata),
+    .p0_rdata    (bank_r1_p0_rdata),
+    .p1_en       (bank_r1_p1_en),
+    .p1_addr     (bank_r1_p1_addr),
+    .p1_rdata    (bank_r1_p1_rdata)
   );
 
   dcr_sram_512x32 u_twiddle (
-    .clk      (dsp_clk),
-    .p0_en    (tw_p0_en),
-    .p0_we    (tw_p0_we),
-    .p0_addr  (tw_p0_addr),
-    .p0_wdata (tw_p0_wdata),
-    .p0_rdata (tw_p0_rdata),
-    .p1_en    (tw_p1_en),
-    .p1_addr  (tw_p1_addr),
-    .p1_rdata (tw_p1_rdata)
+    .clk         (dsp_clk),
+    .test_enable (scan_en),
+    .p0_en       (tw_p0_en),
+    .p0_we       (tw_p0_we),
+    .p0_addr     (tw_p0_addr),
+    .p0_wdata    (tw_p0_wdata),
+    .p0_rdata    (tw_p0_rdata),
+    .p1_en       (tw_p1_en),
+    .p1_addr     (tw_p1_addr),
+    .p1_rdata    (tw_p1_rdata)
   );
 
   dcr_sram_512x32 u_history (
-    .clk      (dsp_clk),
-    .p0_en    (hist_p0_en),
-    .p0_we    (hist_p0_we),
-    .p0_addr  (hist_p0_addr),
-    .p0_wdata (hist_p0_wdata),
-    .p0_rdata (hist_p0_rdata),
-    .p1_en    (hist_p1_en),
-    .p1_addr  (hist_p1_addr),
-    .p1_rdata (hist_p1_rdata)
+    .clk         (dsp_clk),
+    .test_enable (scan_en),
+    .p0_en       (hist_p0_en),
+    .p0_we       (hist_p0_we),
+    .p0_addr     (hist_p0_addr),
+    .p0_wdata    (hist_p0_wdata),
+    .p0_rdata    (hist_p0_rdata),
+    .p1_en       (hist_p1_en),
+    .p1_addr     (hist_p1_addr),
+    .p1_rdata    (hist_p1_rdata)
   );
 
   dcr_sram_256x32 u_avg_re (
-    .clk      (dsp_clk),
-    .p0_en    (avg_re_p0_en),
-    .p0_we    (avg_re_p0_we),
-    .p0_addr  (avg_re_p0_addr),
-    .p0_wdata (avg_re_p0_wdata),
-    .p0_rdata (avg_re_p0_rdata),
-    .p1_en    (avg_re_p1_en),
-    .p1_addr  (avg_re_p1_addr),
-    .p1_rdata (avg_re_p1_rdata)
+    .clk         (dsp_clk),
+    .test_enable (scan_en),
+    .p0_en       (avg_re_p0_en),
+    .p0_we       (avg_re_p0_we),
+    .p0_addr     (avg_re_p0_addr),
+    .p0_wdata    (avg_re_p0_wdata),
+    .p0_rdata    (avg_re_p0_rdata),
+    .p1_en       (avg_re_p1_en),
+    .p1_addr     (avg_re_p1_addr),
+    .p1_rdata    (avg_re_p1_rdata)
   );
 
   dcr_sram_256x32 u_avg_im (
-    .clk      (dsp_clk),
-    .p0_en    (avg_im_p0_en),
-    .p0_we    (avg_im_p0_we),
-    .p0_addr  (avg_im_p0_addr),
-    .p0_wdata (avg_im_p0_wdata),
-    .p0_rdata (avg_im_p0_rdata),
-    .p1_en    (avg_im_p1_en),
-    .p1_addr  (avg_im_p1_addr),
-    .p1_rdata (avg_im_p1_rdata)
+    .clk         (dsp_clk),
+    .test_enable (scan_en),
+    .p0_en       (avg_im_p0_en),
+    .p0_we       (avg_im_p0_we),
+    .p0_addr     (avg_im_p0_addr),
+    .p0_wdata    (avg_im_p0_wdata),
+    .p0_rdata    (avg_im_p0_rdata),
+    .p1_en       (avg_im_p1_en),
+    .p1_addr     (avg_im_p1_addr),
+    .p1_rdata    (avg_im_p1_rdata)
   );
 
 endmodule
