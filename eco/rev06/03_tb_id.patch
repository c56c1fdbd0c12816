--- a/tb/dcr_tb.sv
+++ b/tb/dcr_tb.sv
@@ -18,7 +18,7 @@
   localparam [11:0] ADDR_HIST_DATA  = 12'h02C;
   localparam [11:0] ADDR_TWIDDLE    = 12'h800;
 
-  localparam [31:0] ID_VALUE         = 32'h4443_5205;
+  localparam [31:0] ID_VALUE         = 32'h4443_5206;
   localparam [31:0] RESET_PERIOD     = 32'd8000;
   localparam [31:0] RESET_LINES      = 32'h0000_0100;
   localparam [31:0] RESET_AVG_LENGTH = 32'd1;
--- a/tests/reset_x/reset_x_tb.sv
+++ b/tests/reset_x/reset_x_tb.sv
@@ -101,7 +101,7 @@
     repeat (200)
       @(posedge smpclk);
     apb_read(12'h000, value);
-    if ($isunknown(value) || value !== 32'h4443_5205) begin
+    if ($isunknown(value) || value !== 32'h4443_5206) begin
       $display("RESET X FAIL: ID reads %h", value);
       unknown = unknown + 1;
     end
--- a/tests/counters/counters_tb.sv
+++ b/tests/counters/counters_tb.sv
@@ -9,7 +9,7 @@
   localparam [9:0]  ADDR_DROPS    = 10'h008;
   localparam [9:0]  ADDR_RECORDS  = 10'h009;
   localparam [9:0]  ADDR_UNMAPPED = 10'h00C;
-  localparam [31:0] ID_VALUE      = 32'h4443_5205;
+  localparam [31:0] ID_VALUE      = 32'h4443_5206;
   localparam [31:0] STATUS_IDLE   = 32'h0000_0004;   // idle tied high, other inputs low
   localparam [31:0] STATUS_FULL   = 32'h0000_0024;   // with count_full
   localparam [2:0]  CLEAR_OVERRUNS = 3'd6;
