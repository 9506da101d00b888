--- a/rtl/me_bank_arb.sv
+++ b/rtl/me_bank_arb.sv
@@ -25,6 +25,7 @@
 
   // Fill ready
   logic ready_q;
+  logic defer;
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
@@ -34,7 +35,9 @@
     end
   end
 
-  assign fill_ready = ready_q;
+  // Ready falls in the cycle that a held beat is deferred, so the next beat
+  // cannot load over it.
+  assign fill_ready = ready_q & ~defer;
 
   // Fill register
   logic fill_load;
@@ -59,12 +62,13 @@
     fill_data_q <= fill_data;
   end
 
-  // The register empties at every edge because a held beat is always written.
+  // The valid bit stays on the ungated clock so that reset clears it during a
+  // deferral.
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       fill_full <= 1'b0;
     end else begin
-      fill_full <= fill_load;
+      fill_full <= fill_load | defer;
     end
   end
 
@@ -84,20 +88,40 @@
     end
   end
 
-  // A fill always takes its banks. When it meets an array read on one of
-  // them, the whole read is given up and the sequencer repeats it next cycle.
+  // A held beat whose banks are read gives way to the read for up to four
+  // cycles. In the fifth it takes its banks, the whole read is given up, and
+  // the sequencer repeats it next cycle.
   logic conflict;
+  logic fill_write;
+  logic [1:0] defer_count;
+  logic defer_spent;
 
   assign conflict = |(fill_bank & read_request);
-  assign read_lost = conflict;
+  assign defer = conflict & ~defer_spent;
+  assign fill_write = fill_full & ~defer;
+  assign read_lost = conflict & defer_spent;
 
-  // The other banks still read in a lost cycle, which keeps the conflict off
-  // the enables of the macros. Their data is dropped.
+  // Deferral count
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n || !defer) begin
+      defer_count <= 2'd0;
+      defer_spent <= 1'b0;
+    end else begin
+      defer_count <= defer_count + 2'd1;
+      defer_spent <= &defer_count;
+    end
+  end
+
+  // The enables stay as they were, so a deferred beat's bank that is not read
+  // makes a read of the fill address whose data nobody uses. A bank takes the
+  // read address wherever it is read and the beat may still defer, which keeps
+  // the wide address mux off the conflict.
   always_comb begin
     for (int bank = 0; bank < 8; bank++) begin
-      bank_we[bank] = fill_bank[bank];
+      bank_we[bank] = fill_bank[bank] & ~defer;
       bank_ce[bank] = fill_bank[bank] | read_request[bank];
-      bank_addr[bank] = fill_bank[bank] ? fill_addr : read_addr[bank];
+      bank_addr[bank] = (fill_bank[bank] & (~read_request[bank] | defer_spent)) ? fill_addr
+                                                                                 : read_addr[bank];
     end
   end
 
@@ -106,7 +130,7 @@
   // Tile complete
   logic last_beat;
 
-  assign last_beat = fill_full & (&fill_beat_q);
+  assign last_beat = fill_write & (&fill_beat_q);
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
