--- a/rtl/rdt_slice_coalesce.sv
+++ b/rtl/rdt_slice_coalesce.sv
@@ -144,7 +144,7 @@
   // REPEATED PACKET RELEASE
   // With DUP_RELEASE set, a duplicate or stale packet marks the entry that it updates or takes as reached, so
   // that the entry is released in the next cycle as on its count.
-  assign repeat_release = dup_release & done_repeat;
+  assign repeat_release = 1'b0;
 
   for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
     logic                 field_enable;
