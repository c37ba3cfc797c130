--- a/rtl/rdt_slice_config.sv
+++ b/rtl/rdt_slice_config.sv
@@ -61,9 +61,7 @@
   assign control_write = write_valid & (write_address == ADDR_ACK_CONTROL);
 
   always_ff @(posedge clk) begin
-    if (reset) begin
-      dup_release <= 1'b0;
-    end else if (control_write) begin
+    if (control_write) begin
       dup_release <= write_data[0];
     end
   end
