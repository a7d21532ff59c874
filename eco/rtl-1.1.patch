--- a/rtl/iqc.sv
+++ b/rtl/iqc.sv
@@ -136,6 +136,7 @@
   logic         fr0_ce;
   logic         fr0_we;
   logic [7:0]   fr0_addr;
+  logic         write_used;
   logic [127:0] fr0_wd;
   logic [127:0] fr0_rd;
   logic         fr1_ce;
@@ -315,6 +316,7 @@
     .lb_we           (lb_we),
     .lb_addr         (lb_addr),
     .lb_rd           (lb_rd),
+    .write_used      (write_used),
     .fr0_ce          (fr0_ce),
     .fr0_we          (fr0_we),
     .fr0_addr        (fr0_addr),
@@ -356,6 +358,7 @@
     .slot_align  (slot_align),
     .ref_rd      (ref_rd[95:0]),
     .model_tap   (model_tap),
+    .write_used  (write_used),
     .fr0_wd      (fr0_wd),
     .fr1_wd      (fr1_wd)
   );
--- a/rtl/iqc_filter.sv
+++ b/rtl/iqc_filter.sv
@@ -20,6 +20,7 @@
   input  logic [239:0] model_tap,
 
   // filtered-reference banks
+  output logic         write_used,
   output logic [127:0] fr0_wd,
   output logic [127:0] fr1_wd
 );
@@ -72,6 +73,9 @@
     end
   end
 
+  // a used slot is in its write cycles; slots are I cycles apart, so at most one is
+  assign write_used = |valid[6 + CYCLES:7];
+
   // reference words p-4 .. p+7 at the macro; the alignment is staged twice because at I = 3
   // the next slot arrives before this one's window is formed
   logic [1:0]  align;
--- a/rtl/iqc_sequencer.sv
+++ b/rtl/iqc_sequencer.sv
@@ -75,6 +75,7 @@
   output logic        lb_we,
   output logic [5:0]  lb_addr,
   input  logic [20:0] lb_rd,
+  input  logic        write_used,
   output logic        fr0_ce,
   output logic        fr0_we,
   output logic [7:0]  fr0_addr,
@@ -253,7 +254,7 @@
       commit_start <= window_end && precomp_enable && !commit_cancel;
       update_start <= phase == FILTER && phase_end;
       filter_clk_en <= phase_end ? phase_next == FILTER : phase == FILTER;
-      loop_clk_en <= (phase_end ? phase_next == UPDATE : phase == UPDATE) || taps_busy;
+      loop_clk_en <= phase_end ? phase_next == UPDATE : phase == UPDATE;
     end
   end
 
@@ -361,7 +362,9 @@
     end
   end
 
-  // filtered-reference writes of the filter pass: every slot, each word when its last value is out
+  // filtered-reference writes of the filter pass: each word when its last value is out. The write
+  // counters run over every slot, and the memory is enabled only when the filter engine has a
+  // used slot in its write cycles.
   logic       write_active;
   logic [2:0] write_phase;
   logic [5:0] write_slot;
@@ -465,9 +468,9 @@
       ref_we <= beat_write;
       lb_ce <= lb_write || read_request;
       lb_we <= lb_write;
-      fr0_ce <= bank0_write || bank0_read;
+      fr0_ce <= (bank0_write && write_used) || bank0_read;
       fr0_we <= bank0_write;
-      fr1_ce <= bank1_write || bank1_read;
+      fr1_ce <= (bank1_write && write_used) || bank1_read;
       fr1_we <= bank1_write;
     end
   end
