--- a/rtl/me_array_path.sv
+++ b/rtl/me_array_path.sv
@@ -247,6 +247,12 @@
 
   assign read_request = p1_mask & {8{p1_valid}};
 
+  // The requests of the next cycle, as P1 will take them, for the fill
+  // arbiter's look-ahead
+  logic [7:0] read_request_next;
+
+  assign read_request_next = hold ? read_request : read_mask & {8{issue}};
+
   me_bank_arb u_bank_arb (
     .core_clk      (core_clk),
     .core_rst_n    (core_rst_n),
@@ -259,6 +265,7 @@
     .fill_done     (fill_done),
     .fill_done_tag (fill_done_tag),
     .read_request  (read_request),
+    .read_request_next (read_request_next),
     .read_addr     (p1_addr),
     .read_lost     (read_lost),
     .bank_ce       (bank_ce),
--- a/rtl/me_bank_arb.sv
+++ b/rtl/me_bank_arb.sv
@@ -14,6 +14,7 @@
   output logic [6:0]       fill_done_tag,
 
   input  logic [7:0]       read_request,
+  input  logic [7:0]       read_request_next,
   input  logic [7:0][7:0]  read_addr,
   output logic             read_lost,
 
@@ -25,6 +26,7 @@
 
   // Fill ready
   logic ready_q;
+  logic defer;
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
@@ -34,7 +36,12 @@
     end
   end
 
-  assign fill_ready = ready_q;
+  // Ready falls in the cycle that a held beat is deferred, so the next beat
+  // cannot load over it. The deferral is decided a cycle ahead from the
+  // registers' next values (below), so that the port is driven by a flop.
+  logic fill_ready_q;
+
+  assign fill_ready = ready_q & fill_ready_q;
 
   // Fill register
   logic fill_load;
@@ -59,12 +66,13 @@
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
 
@@ -84,20 +92,72 @@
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
+
+  // Next cycle's deferral, by the same rule on the next values of the held
+  // beat, the flag and the array's read requests
+  logic full_next;
+  logic parity_next;
+  logic beat_next;
+  logic spent_next;
+  logic [7:0] bank_next;
+  logic defer_next;
+
+  assign full_next = fill_load | defer;
+  assign parity_next = fill_load ? fill_tag[6] : fill_tag_q[6];
+  assign beat_next = fill_load ? fill_beat[0] : fill_beat_q[0];
+  assign spent_next = defer & (&defer_count);
 
-  // The other banks still read in a lost cycle, which keeps the conflict off
-  // the enables of the macros. Their data is dropped.
   always_comb begin
     for (int bank = 0; bank < 8; bank++) begin
-      bank_we[bank] = fill_bank[bank];
+      bank_next[bank] = full_next
+                      & (bank / 4 == int'(parity_next))
+                      & ((bank % 4) / 2 == int'(beat_next));
+    end
+  end
+
+  assign defer_next = |(bank_next & read_request_next) & ~spent_next;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      fill_ready_q <= 1'b0;
+    end else begin
+      fill_ready_q <= ~defer_next;
+    end
+  end
+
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
+  always_comb begin
+    for (int bank = 0; bank < 8; bank++) begin
+      bank_we[bank] = fill_bank[bank] & ~defer;
       bank_ce[bank] = fill_bank[bank] | read_request[bank];
-      bank_addr[bank] = fill_bank[bank] ? fill_addr : read_addr[bank];
+      bank_addr[bank] = (fill_bank[bank] & (~read_request[bank] | defer_spent)) ? fill_addr
+                                                                                 : read_addr[bank];
     end
   end
 
@@ -106,7 +166,7 @@
   // Tile complete
   logic last_beat;
 
-  assign last_beat = fill_full & (&fill_beat_q);
+  assign last_beat = fill_write & (&fill_beat_q);
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
@@ -122,4 +182,17 @@
     end
   end
 
+  // The registered ready must equal the rule's value in the same cycle
+  logic reset_seen = 1'b0;
+  always_ff @(posedge core_clk) reset_seen <= reset_seen | !core_rst_n;
+
+  ready_follows_rule: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
+                                       fill_ready == (ready_q & ~defer))
+    else $error("fill_ready %b against ready %b and deferral %b", fill_ready, ready_q, defer);
+
+  // The look-ahead holds only while the requests that P1 takes are those announced
+  lookahead_matches: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
+                                      $past(core_rst_n) |-> read_request == $past(read_request_next))
+    else $error("read requests %h after a look-ahead of %h", read_request, $past(read_request_next));
+
 endmodule
