--- a/rtl/rdt_slice_coalesce.sv
+++ b/rtl/rdt_slice_coalesce.sv
@@ -220,7 +220,7 @@
 
     // The field enable also holds in reset, when no entry is held, so the term needs no other condition.
     always_ff @(posedge clk) begin
-      count_reached <= reached_next | (repeat_release & field_enable);
+      count_reached <= reached_next | (repeat_release & update[index]);
     end
 
     assign entry_key[index] = key;
