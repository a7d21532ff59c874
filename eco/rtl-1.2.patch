diff -ru a/rtl/iqc.sv b/rtl/iqc.sv
--- a/rtl/iqc.sv
+++ b/rtl/iqc.sv
@@ -122,6 +122,14 @@
   logic         tag_valid;
   logic [11:0]  last_tag;
 
+  // memory clocks, each behind its own gate
+  logic         dac_mem_clk;
+  logic         ref_mem_clk;
+  logic         fr0_mem_clk;
+  logic         fr1_mem_clk;
+  logic         lb_mem_clk;
+  logic         tap_mem_clk;
+
   // memory ports
   logic         dac_ce;
   logic         dac_we;
@@ -422,9 +430,18 @@
     .last_tag       (last_tag)
   );
 
-  // memories
+  // memories, each clocked by its own gate, whose enable is the memory's chip enable:
+  // a register output, valid from the edge before the access
+  // DAC samples memory: its clock runs only in the cycles that access it, and in shift
+  iqc_clock_gate u_dac_gate (
+    .clk       (clk_core),
+    .enable    (dac_ce),
+    .scan_en   (scan_en),
+    .gated_clk (dac_mem_clk)
+  );
+
   iqc_sram_256x64 u_dac_mem (
-    .clk  (clk_core),
+    .clk  (dac_mem_clk),
     .ce   (dac_ce),
     .we   (dac_we),
     .addr (dac_addr),
@@ -432,8 +449,16 @@
     .rd   (dac_rd)
   );
 
+  // reference memory: its clock runs only in the cycles that access it, and in shift
+  iqc_clock_gate u_ref_gate (
+    .clk       (clk_core),
+    .enable    (ref_ce),
+    .scan_en   (scan_en),
+    .gated_clk (ref_mem_clk)
+  );
+
   iqc_sram_256x128 u_ref_mem (
-    .clk  (clk_core),
+    .clk  (ref_mem_clk),
     .ce   (ref_ce),
     .we   (ref_we),
     .addr (ref_addr),
@@ -441,8 +466,16 @@
     .rd   (ref_rd)
   );
 
+  // filtered-reference bank 0 memory: its clock runs only in the cycles that access it, and in shift
+  iqc_clock_gate u_fr0_gate (
+    .clk       (clk_core),
+    .enable    (fr0_ce),
+    .scan_en   (scan_en),
+    .gated_clk (fr0_mem_clk)
+  );
+
   iqc_sram_256x128 u_fr_mem0 (
-    .clk  (clk_core),
+    .clk  (fr0_mem_clk),
     .ce   (fr0_ce),
     .we   (fr0_we),
     .addr (fr0_addr),
@@ -450,8 +483,16 @@
     .rd   (fr0_rd)
   );
 
+  // filtered-reference bank 1 memory: its clock runs only in the cycles that access it, and in shift
+  iqc_clock_gate u_fr1_gate (
+    .clk       (clk_core),
+    .enable    (fr1_ce),
+    .scan_en   (scan_en),
+    .gated_clk (fr1_mem_clk)
+  );
+
   iqc_sram_256x128 u_fr_mem1 (
-    .clk  (clk_core),
+    .clk  (fr1_mem_clk),
     .ce   (fr1_ce),
     .we   (fr1_we),
     .addr (fr1_addr),
@@ -459,8 +500,16 @@
     .rd   (fr1_rd)
   );
 
+  // loopback memory: its clock runs only in the cycles that access it, and in shift
+  iqc_clock_gate u_lb_gate (
+    .clk       (clk_core),
+    .enable    (lb_ce),
+    .scan_en   (scan_en),
+    .gated_clk (lb_mem_clk)
+  );
+
   iqc_sram_64x21 u_lb_mem (
-    .clk  (clk_core),
+    .clk  (lb_mem_clk),
     .ce   (lb_ce),
     .we   (lb_we),
     .addr (lb_addr),
@@ -468,8 +517,16 @@
     .rd   (lb_rd)
   );
 
+  // tap store memory: its clock runs only in the cycles that access it, and in shift
+  iqc_clock_gate u_tap_gate (
+    .clk       (clk_core),
+    .enable    (tap_ce),
+    .scan_en   (scan_en),
+    .gated_clk (tap_mem_clk)
+  );
+
   iqc_sram_64x28 u_tap_mem (
-    .clk  (clk_core),
+    .clk  (tap_mem_clk),
     .ce   (tap_ce),
     .we   (tap_we),
     .addr (tap_addr),
