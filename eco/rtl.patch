diff -ru a/rtl/rdt_pkg.sv b/rtl/rdt_pkg.sv
--- a/rtl/rdt_pkg.sv	2026-12-24 11:01:45.722435517 +0000
+++ b/rtl/rdt_pkg.sv	2026-12-24 11:01:45.944046429 +0000
@@ -61,6 +61,7 @@
   // CONFIGURATION REGISTERS
   localparam logic [23:0] ADDR_ACK_COUNT = 24'h000000;
   localparam logic [23:0] ADDR_ACK_TIMEOUT = 24'h000001;
+  localparam logic [23:0] ADDR_ACK_CONTROL = 24'h000002;
   localparam int TIMEOUT_W = 16;
   localparam logic [7:0] ACK_COUNT_RESET = 8'd8;
   localparam logic [15:0] ACK_TIMEOUT_RESET = 16'd1024;
diff -ru a/rtl/rdt_slice.sv b/rtl/rdt_slice.sv
--- a/rtl/rdt_slice.sv	2026-12-24 11:01:45.722562826 +0000
+++ b/rtl/rdt_slice.sv	2026-12-24 11:42:17.841924852 +0000
@@ -79,6 +79,8 @@
   logic [TIMEOUT_W-1:0] config_data;
   logic [COUNT_W-1:0]   ack_count;
   logic [TIMEOUT_W-1:0] ack_timeout;
+  logic                 dup_release;
+  logic                 done_repeat;
   logic                 ack_send;
   logic [ACK_W-1:0]     ack_word;
 
@@ -164,9 +166,15 @@
     .write_address(config_address),
     .write_data   (config_data),
     .ack_count    (ack_count),
-    .ack_timeout  (ack_timeout)
+    .ack_timeout  (ack_timeout),
+    .dup_release  (dup_release)
   );
 
+  // REPEATED PACKET
+  // The result word holds the verdict of the packet that is in stage W, where it updates the coalescing table.
+  assign done_repeat = (result_word[RES_W-1 -: 2] == REASON_DUPLICATE[1:0])
+                     | (result_word[RES_W-1 -: 2] == REASON_STALE[1:0]);
+
   // COALESCING TABLE
   rdt_slice_coalesce #(
     .ENTRIES(COALESCE_ENTRIES)
@@ -185,6 +193,8 @@
     .done_evict   (done_evict),
     .ack_count    (ack_count),
     .ack_timeout  (ack_timeout),
+    .dup_release  (dup_release),
+    .done_repeat  (done_repeat),
     .ack_credit   (ack_credit_q),
     .ack_send     (ack_send),
     .ack_word     (ack_word)
diff -ru a/rtl/rdt_slice_coalesce.sv b/rtl/rdt_slice_coalesce.sv
--- a/rtl/rdt_slice_coalesce.sv	2026-12-24 11:01:45.722706174 +0000
+++ b/rtl/rdt_slice_coalesce.sv	2026-12-24 11:01:45.944733185 +0000
@@ -21,6 +21,8 @@
 
   input  logic [COUNT_W-1:0]   ack_count,
   input  logic [TIMEOUT_W-1:0] ack_timeout,
+  input  logic                 dup_release,
+  input  logic                 done_repeat,
 
   input  logic                 ack_credit,
   output logic                 ack_send,
@@ -56,6 +58,7 @@
   logic                 take_any;
   logic                 reached_on_take;
   logic                 expired_on_take;
+  logic                 repeat_release;
 
   // RELEASE
   logic [ENTRIES-1:0]   oldest_held;
@@ -138,6 +141,11 @@
   assign reached_on_take = (ack_count <= COUNT_W'(1));
   assign expired_on_take = (ack_timeout == '0);
 
+  // REPEATED PACKET RELEASE
+  // With DUP_RELEASE set, a duplicate or stale packet marks the entry that it updates or takes as reached, so
+  // that the entry is released in the next cycle as on its count.
+  assign repeat_release = dup_release & done_repeat;
+
   for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
     logic                 field_enable;
     logic                 field_clk;
@@ -154,6 +162,7 @@
     logic [TIMEOUT_W-1:0] timer_next;
     logic                 timer_expired;
     logic                 count_reached;
+    logic                 reached_next;
 
     assign field_enable = take[index] | update[index] | reset;
     assign timer_enable = take[index] | held[index] | reset;
@@ -199,16 +208,21 @@
       end
     end
 
-    always_ff @(posedge clk) begin
+    always_comb begin
       if (take[index]) begin
-        count_reached <= reached_on_take;
+        reached_next = reached_on_take;
       end else if (update[index]) begin
-        count_reached <= (count_next >= ack_count);
+        reached_next = (count_next >= ack_count);
       end else begin
-        count_reached <= (count >= ack_count);
+        reached_next = (count >= ack_count);
       end
     end
 
+    // The field enable also holds in reset, when no entry is held, so the term needs no other condition.
+    always_ff @(posedge clk) begin
+      count_reached <= reached_next | (repeat_release & field_enable);
+    end
+
     assign entry_key[index] = key;
     assign entry_set[index] = set;
     assign entry_way[index] = way;
diff -ru a/rtl/rdt_slice_config.sv b/rtl/rdt_slice_config.sv
--- a/rtl/rdt_slice_config.sv	2026-12-24 11:01:45.722871073 +0000
+++ b/rtl/rdt_slice_config.sv	2026-12-24 11:01:45.944485792 +0000
@@ -1,4 +1,4 @@
-// Acknowledgment count and timeout registers of one slice.
+// Acknowledgment count, timeout and control registers of one slice.
 module rdt_slice_config
   import rdt_pkg::*;
 (
@@ -9,13 +9,15 @@
   input  logic [PSN_W-1:0]     write_address,
   input  logic [TIMEOUT_W-1:0] write_data,
   output logic [COUNT_W-1:0]   ack_count,
-  output logic [TIMEOUT_W-1:0] ack_timeout
+  output logic [TIMEOUT_W-1:0] ack_timeout,
+  output logic                 dup_release
 );
 
   logic count_enable;
   logic count_clk;
   logic timeout_enable;
   logic timeout_clk;
+  logic control_write;
 
   // ACK_COUNT
   assign count_enable = (write_valid & (write_address == ADDR_ACK_COUNT)) | reset;
@@ -53,4 +55,17 @@
     end
   end
 
+  // ACK_CONTROL
+  // DUP_RELEASE is clocked without a gate and keeps its value through its data input, so that reset reaches it
+  // without an enable.
+  assign control_write = write_valid & (write_address == ADDR_ACK_CONTROL);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      dup_release <= 1'b0;
+    end else if (control_write) begin
+      dup_release <= write_data[0];
+    end
+  end
+
 endmodule
