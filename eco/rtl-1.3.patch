diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -10,6 +10,7 @@
 rtl/iqc_filter.sv
 rtl/iqc_ident.sv
 rtl/iqc_precomp.sv
+rtl/iqc_store_check.sv
 rtl/iqc_taps.sv
 rtl/iqc_config_mgmt.sv
 rtl/iqc_config_core.sv
diff -ruN a/rtl/iqc_store_check.sv b/rtl/iqc_store_check.sv
--- a/rtl/iqc_store_check.sv
+++ b/rtl/iqc_store_check.sv
@@ -0,0 +1,19 @@
+// Check nibble of a tap-store data word: the slot's tag nibble with the parity of the
+// accumulator bits of each bit position mod 4 folded in. A burst of up to four adjacent bits
+// of the word, check bits included, always changes the nibble or the field it is compared with.
+module iqc_store_check
+  import iqc_pkg::*;
+(
+  input  logic [3:0]           tag,
+  input  logic [ACC_WIDTH-1:0] acc,
+  output logic [3:0]           check
+);
+
+  always_comb begin
+    check = tag;
+    for (int bit_index = 0; bit_index < ACC_WIDTH; bit_index++) begin
+      check[bit_index % 4] ^= acc[bit_index];
+    end
+  end
+
+endmodule
diff -ruN a/rtl/iqc_taps.sv b/rtl/iqc_taps.sv
--- a/rtl/iqc_taps.sv
+++ b/rtl/iqc_taps.sv
@@ -2,9 +2,10 @@
 //
 // We own the tap bus and the tap store. A commit writes the precompensator accumulators into
 // the next of the three store slots, header cleared first and tagged header last, and then
-// strobes the rounded taps. After every core reset we read the whole store, resume tag and slot
-// after the newest intact slot and load its accumulators without a strobe. A restore reads that
-// slot again, checks all 21 words, and only then loads the accumulators and strobes their taps.
+// strobes the rounded taps. Each data word carries a check nibble over the tag and its
+// accumulator. After every core reset we read the whole store, resume tag and slot after the
+// newest intact slot and load its accumulators without a strobe. A restore reads that slot
+// again, checks all 21 words, and only then loads the accumulators and strobes their taps.
 module iqc_taps
   import iqc_pkg::*;
 (
@@ -93,6 +94,7 @@
   logic [5:0]   read_left_q;
   logic [4:0]   commit_index_q;
   logic [23:0]  commit_word;
+  logic [3:0]   commit_check;
 
   // read return and slot check
   logic         read_pending_q;
@@ -105,6 +107,7 @@
   logic         slot_done_q;
   logic         slot_intact_q;
   logic [11:0]  slot_tag_q;
+  logic [3:0]   read_check;
 
   // accumulator loads and tap bus
   logic         acc_load_en_q;
@@ -133,6 +136,12 @@
     end
   end
 
+  iqc_store_check u_commit_check (
+    .tag   (next_tag[3:0]),
+    .acc   (commit_word),
+    .check (commit_check)
+  );
+
   // sequence and store port control
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -290,7 +299,7 @@
   // store write data: cleared header, data words, tagged header
   always_ff @(posedge clk) begin
     if (state_q == STATE_COMMIT_DATA) begin
-      tap_wd_q <= {next_tag[3:0], commit_word};
+      tap_wd_q <= {commit_check, commit_word};
     end else if (state_q == STATE_COMMIT_HEADER) begin
       tap_wd_q <= {MARKER, next_tag, ~next_tag};
     end else if (state_q == STATE_IDLE && commit_start) begin
@@ -313,6 +322,12 @@
     end
   end
 
+  iqc_store_check u_read_check (
+    .tag   (slot_tag_q[3:0]),
+    .acc   (rd_q[23:0]),
+    .check (read_check)
+  );
+
   // slot check and accumulator loads
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -335,7 +350,7 @@
         if (check_word_q == 5'd0) begin
           slot_intact_q <= (rd_q[27:24] == MARKER) && (rd_q[23:12] == ~rd_q[11:0]);
         end else begin
-          slot_intact_q <= slot_intact_q && (rd_q[27:24] == slot_tag_q[3:0]);
+          slot_intact_q <= slot_intact_q && (rd_q[27:24] == read_check);
         end
         if (check_word_q == 5'(SLOT_WORDS - 1)) begin
           check_word_q <= 5'd0;
