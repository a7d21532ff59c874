--- a/rtl/iqc_pkg.sv
+++ b/rtl/iqc_pkg.sv
@@ -29,7 +29,7 @@
   endfunction
 
   // Precompensator lanes: the fewest that finish a slot in I cycles with the values of every
-  // cycle in at most two neighbouring filtered words, so each bank is read once a cycle.
+  // cycle in at most two neighbouring filtered words, so each bank is read at most once a cycle.
   function automatic int precomp_lanes_needed();
     int lanes;
     int first;
@@ -107,7 +107,7 @@
   endfunction
 
   // filtered word that bank 0 or 1 must deliver for a cycle of the precompensator, or -1
-  function automatic int precomp_word(int cycle, int bank);
+  function automatic int precomp_needed_word(int cycle, int bank);
     int first;
     int last;
     first = cycle * PRECOMP_LANES;
@@ -124,4 +124,18 @@
     return -1;
   endfunction
 
+  // Filtered word that bank 0 or 1 reads for a cycle of the precompensator, or -1. A bank
+  // holds its output while it is not enabled, so a word that it delivered last in the same
+  // slot is not read again (at I = 4 each bank needs each of its words in two cycles).
+  function automatic int precomp_word(int cycle, int bank);
+    int word;
+    word = precomp_needed_word(cycle, bank);
+    for (int earlier = cycle - 1; earlier >= 0; earlier--) begin
+      if (precomp_needed_word(earlier, bank) >= 0) begin
+        return precomp_needed_word(earlier, bank) == word ? -1 : word;
+      end
+    end
+    return word;
+  endfunction
+
 endpackage
--- a/rtl/iqc_sequencer.sv
+++ b/rtl/iqc_sequencer.sv
@@ -113,6 +113,7 @@
   logic       window_cancel;
   logic       commit_cancel;
   logic       phase_end;
+  logic       commit_enable;
 
   assign idle = phase == IDLE && !taps_busy;
   assign serve_restore = idle && (restore_cmd || restore_pending);
@@ -230,8 +231,6 @@
   end
 
   // window snapshot, with a copy of the precompensator enable for its accumulators
-  logic commit_enable;
-
   always_ff @(posedge clk) begin
     if (rst[0]) begin
       ident_enable <= 1'b0;
@@ -494,7 +493,8 @@
   end
 
   // filtered-reference reads of the update pass: in cycle i of the precompensator lanes each
-  // bank delivers the one word they need, read two edges ahead
+  // bank delivers the one word they need, read two edges ahead, or holds it when it delivered
+  // that word last
   logic       bank0_read;
   logic       bank1_read;
   logic [7:0] bank0_read_address;
