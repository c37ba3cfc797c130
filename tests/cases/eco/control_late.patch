--- a/rtl/rdt_slice_config.sv
+++ b/rtl/rdt_slice_config.sv
@@ -60,12 +60,15 @@
   // without an enable.
   assign control_write = write_valid & (write_address == ADDR_ACK_CONTROL);
 
+  logic control_value;
+
   always_ff @(posedge clk) begin
     if (reset) begin
-      dup_release <= 1'b0;
+      control_value <= 1'b0;
     end else if (control_write) begin
-      dup_release <= write_data[0];
+      control_value <= write_data[0];
     end
+    dup_release <= control_value;
   end
 
 endmodule
