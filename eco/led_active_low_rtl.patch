# ============================================================================
# led_active_low_rtl.patch: LED strobe inverted at the front end's output
# ============================================================================

--- a/rtl/pix_fe.sv
+++ b/rtl/pix_fe.sv
@@ -51,6 +51,7 @@
     logic       active;
     logic       input_done;
     logic [7:0] lines_done;
+    logic       led_on;
 
     pix_capture u_capture (
         .clk         (clk),
@@ -112,13 +113,18 @@
         .sensor_run (sensor_run),
         .standby    (standby),
         .pix_exp    (pix_exp),
-        .pix_led    (pix_led),
+        .pix_led    (led_on),
         .pix_rst_n  (pix_rst_n),
         .pix_stby   (pix_stby)
     );
 
     assign fe_busy = active;
 
+    // The LED strobe is active low at its pad. Its register stays active
+    // high behind one inverter, so that the change needs no new register and
+    // the LED is off while the chip is in reset.
+    assign pix_led = ~led_on;
+
     // The raw line buffer has no conflict logic. The writer stays at least
     // one line ahead of both reads while the sensor keeps its line blanking.
     always_ff @(posedge clk) begin
