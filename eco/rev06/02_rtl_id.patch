--- a/rtl/dcr_regs.v
+++ b/rtl/dcr_regs.v
@@ -131,7 +131,7 @@
     case (req_addr)
       ADDR_ID: begin
         read_only = 1'b1;
-        read_value = 32'h4443_5205;
+        read_value = 32'h4443_5206;
       end
       ADDR_CTRL: begin
         read_value = {30'd0, cfg_half_rate, cfg_enable};
