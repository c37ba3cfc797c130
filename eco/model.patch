diff -ru a/model/rdt_ref_pkg.sv b/model/rdt_ref_pkg.sv
--- a/model/rdt_ref_pkg.sv	2026-12-24 14:59:55.372598240 +0000
+++ b/model/rdt_ref_pkg.sv	2026-12-24 15:00:01.150681219 +0000
@@ -29,6 +29,7 @@
 
   localparam logic [23:0] ADDRESS_ACK_COUNT = 24'h000000;
   localparam logic [23:0] ADDRESS_ACK_TIMEOUT = 24'h000001;
+  localparam logic [23:0] ADDRESS_ACK_CONTROL = 24'h000002;
   localparam int ACK_COUNT_RESET = 8;
   localparam int ACK_TIMEOUT_RESET = 1024;
 
@@ -113,6 +114,7 @@
     bit starts_context;
     longint accept_cycle;
     int ack_count;
+    bit repeat_release;  // a duplicate or stale packet judged with DUP_RELEASE set
     longint evicted_cycle;  // -1 while the context is held
     longint verdict_cycle;  // -1 until its verdict is seen
   endclass
@@ -165,6 +167,7 @@
   class rdt_ref_model;
     int ack_count;
     int ack_timeout;
+    bit dup_release;
     longint setting_cycle[$];
     int count_setting[$];
     int timeout_setting[$];
@@ -188,6 +191,7 @@
     function void reset(longint cycle);
       ack_count = ACK_COUNT_RESET;
       ack_timeout = ACK_TIMEOUT_RESET;
+      dup_release = 1'b0;
       setting_cycle.delete();
       count_setting.delete();
       timeout_setting.delete();
@@ -290,6 +294,7 @@
       if (kind == KIND_CONFIG) begin
         if (psn == ADDRESS_ACK_COUNT) ack_count = int'(key[7:0]);
         if (psn == ADDRESS_ACK_TIMEOUT) ack_timeout = int'(key[15:0]);
+        if (psn == ADDRESS_ACK_CONTROL) dup_release = key[0];
         setting_cycle.push_back(cycle);
         count_setting.push_back(ack_count);
         timeout_setting.push_back(ack_timeout);
@@ -369,6 +374,7 @@
       record.sack = current.received[SACK_BITS:1];
       record.accept_cycle = cycle;
       record.ack_count = ack_count;
+      record.repeat_release = dup_release && (reason == REASON_DUPLICATE || reason == REASON_STALE);
       record.evicted_cycle = -1;
       record.verdict_cycle = -1;
       last_record = record;
@@ -427,6 +433,7 @@
       opening = source.records[first];
       closing = source.records[after - 1];
       if (after - first >= least_count_since(closing.accept_cycle)) return 1'b1;
+      if (closing.repeat_release) return 1'b1;
       if (closing.evicted_cycle >= 0) return 1'b1;
       if (cycle - opening.accept_cycle >= longint'(least_timeout_since(opening.accept_cycle))) return 1'b1;
       if (pressure_cycle[source.slice] >= opening.accept_cycle && held_longest(source, opening.accept_cycle)) return 1'b1;
@@ -442,6 +449,7 @@
       end
       for (int j = first; j < after - 1; j++) begin
         if (j - first + 1 >= source.records[j].ack_count) return 1'b0;
+        if (source.records[j].repeat_release) return 1'b0;
       end
       closing = source.records[after - 1];
       if (closing.cum_psn != cum_psn || closing.sack != sack) return 1'b0;
