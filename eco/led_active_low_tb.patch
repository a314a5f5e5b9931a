# ============================================================================
# led_active_low_tb.patch: testbench expects the active-low LED strobe
# ============================================================================

--- a/tb/dpd_tb.sv
+++ b/tb/dpd_tb.sv
@@ -508,7 +508,7 @@
         fail($sformatf("pix_rst_n is %b with CTRL 0x%0h", pix_rst_n, shadow_ctrl));
       if (pix_stby !== shadow_ctrl[CTRL_STANDBY])
         fail($sformatf("pix_stby is %b with CTRL 0x%0h", pix_stby, shadow_ctrl));
-      if (pix_led !== (pix_exp & shadow_ctrl[CTRL_LED]))
+      if (pix_led !== ~(pix_exp & shadow_ctrl[CTRL_LED]))
         fail($sformatf("pix_led is %b with pix_exp %b and CTRL 0x%0h", pix_led, pix_exp, shadow_ctrl));
     end
   end
@@ -1351,7 +1351,7 @@
     watchdog_cycles = 400_000;
     reset_chip(16);
     cycles(16);
-    check(pix_rst_n === 1'b0 && pix_stby === 1'b0 && pix_exp === 1'b0 && pix_led === 1'b0,
+    check(pix_rst_n === 1'b0 && pix_stby === 1'b0 && pix_exp === 1'b0 && pix_led === 1'b1,
           $sformatf("sensor outputs after reset rst_n=%b stby=%b exp=%b led=%b", pix_rst_n, pix_stby, pix_exp, pix_led));
 
     // every CTRL value, each bit set and cleared
