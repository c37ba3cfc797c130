diff -ru a/rtl/plaster_rdt.sv b/rtl/plaster_rdt.sv
--- a/rtl/plaster_rdt.sv
+++ b/rtl/plaster_rdt.sv
@@ -101,7 +101,9 @@
   );
   /* verilator lint_on PINCONNECTEMPTY */
 
-  rdt_slice u_slice1 (
+  rdt_slice #(
+    .MUTANT(1'b1)
+  ) u_slice1 (
     .clk                  (clk),
     .rst_n                (slice_rst_n[1]),
     .scan_en              (scan_en),
diff -ru a/rtl/rdt_slice.sv b/rtl/rdt_slice.sv
--- a/rtl/rdt_slice.sv
+++ b/rtl/rdt_slice.sv
@@ -2,7 +2,8 @@
 module rdt_slice
   import rdt_pkg::*;
 #(
-  parameter int COALESCE_ENTRIES = 21
+  parameter int COALESCE_ENTRIES = 21,
+  parameter bit MUTANT = 1'b0
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -177,7 +178,8 @@
 
   // COALESCING TABLE
   rdt_slice_coalesce #(
-    .ENTRIES(COALESCE_ENTRIES)
+    .ENTRIES(COALESCE_ENTRIES),
+    .MUTANT(MUTANT)
   ) u_coalesce (
     .clk          (clk),
     .reset        (reset),
diff -ru a/rtl/rdt_slice_coalesce.sv b/rtl/rdt_slice_coalesce.sv
--- a/rtl/rdt_slice_coalesce.sv
+++ b/rtl/rdt_slice_coalesce.sv
@@ -2,7 +2,8 @@
 module rdt_slice_coalesce
   import rdt_pkg::*;
 #(
-  parameter int ENTRIES = 16
+  parameter int ENTRIES = 16,
+  parameter bit MUTANT = 1'b0
 ) (
   input  logic                 clk,
   input  logic                 reset,
@@ -182,7 +183,7 @@
     );
 
     // COUNT AND TIMER, SATURATING
-    assign count_next = (count == '1) ? count : count + COUNT_W'(1);
+    assign count_next = (count == '1) ? count : ((MUTANT && index == 11) ? (count + COUNT_W'(1)) & ~COUNT_W'(64) : count + COUNT_W'(1));
     assign timer_next = (timer == '1) ? timer : timer + TIMEOUT_W'(1);
 
     always_ff @(posedge field_clk) begin
