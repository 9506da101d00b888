--- a/tb/README.rst
+++ b/tb/README.rst
@@ -193,7 +193,10 @@
 ----
 
 Each run is selected with ``+test=NAME`` and ``+seed=N``, and
-``+period_ns`` sets the core clock (1.176 ns by default).
+``+period_ns`` sets the core clock (1.176 ns by default). ``+revision=b``
+selects the checks of revision B, and revision B's design files add it to
+every run. Both revisions read the same ``ID``, so the bench cannot tell them
+apart by itself, and without the plusarg it checks revision A.
 
 .. list-table::
    :header-rows: 1
@@ -320,6 +323,10 @@
    * - ``fill_latency_all_max``
      - streaming phase: ``FILL_LATENCY`` bits 7:0, the same over every beat
 
+Deferrals themselves are not seen at the cluster ports, since a deferral with
+no beat behind it holds up nothing there. The engine bench counts them at the
+engine's ``fill_ready``.
+
 Results leave in block order and in bursts, so counting released searches over
 a short window would be off by several searches. The rate therefore rests on
 ``ARRAY_BUSY``, and the bench first checks that the hit phase's ``ARRAY_BUSY``
@@ -393,6 +400,87 @@
 the goal allows 1,030.3 cycles per search, so 2.5 cycles remain after the
 four write cycles.
 
+Revisions
+---------
+
+The revisions differ only in the checks of the fill counters, which the bench
+reads after the workload's streaming phase, after each random run and after
+each release of beat 7 in ``bound_order`` (described above).
+
+.. list-table::
+   :header-rows: 1
+
+   * - Counter
+     - Revision A
+     - Revision B
+   * - ``FILL_LATENCY`` bits 15:8
+     - at most 5
+     - at most 5
+   * - ``FILL_LATENCY`` bits 7:0
+     - equal to bits 15:8
+     - at most 19
+   * - ``FILL_STALL``
+     - 0
+     - at most four cycles per fill beat (workload only)
+
+The limit of 19 follows from the fill path. An unloaded beat is written three
+cycles after the port, and each deferral cycle delays a later beat by at most
+one cycle. When a beat transfers at the port, the spine stage and the skid hold
+at most two beats ahead of it. Each of these and the beat itself can wait at the
+spine stage for a deferring beat in its engine, and the beat can then defer
+itself, so it meets at most four deferrals of four cycles and takes at most
+3 + 4 x 4 = 19 cycles. The workload reaches 19 in revision B. The streaming
+phase meets bank conflicts all the time, so in revision B its
+``FILL_LATENCY`` bits 7:0 must exceed bits 15:8.
+
+Revision B is not built for Seacliff-ME 64 (Seacliff-ME specification,
+Seacliff-ME 64), but its bench runs at both widths, and all twelve runs pass
+on revision B's RTL with ``SEACLIFF_ME_64`` defined. The hit phase has no
+fills and gives the same rate in both revisions. The streaming phase of the
+workload gives (seed 1):
+
+.. list-table::
+   :header-rows: 1
+
+   * - Figure
+     - 32 units, A
+     - 32 units, B
+     - 64 units, A
+     - 64 units, B
+   * - ``stream_search_rate_mps``
+     - 6.323
+     - 5.271
+     - 7.848
+     - 5.522
+   * - ``array_util_pct``
+     - 61.09
+     - 51.69
+     - 42.44
+     - 30.23
+   * - ``fill_stall_cycles``
+     - 0
+     - 2,244
+     - 0
+     - 3,443
+   * - ``fill_beat_rate``
+     - 325.8
+     - 275.5
+     - 421.4
+     - 296.5
+   * - ``fill_offered_beat_rate``
+     - 1,024
+     - 504.4
+     - 1,024
+     - 400.7
+
+At 64 units revision B keeps 70% of revision A's streaming rate, which is the
+specification's estimate, against 83% at 32 units. The fills that it carries
+stay well above the 205 beats per 1,024 cycles that the Seacliff-ME design
+review (finding G6) derives from a lasting conflict on every beat. A beat for
+an engine whose array is waiting for tiles meets no bank read and is written
+at once, which is the likely reason, although we did not trace which beats
+deferred.
+
 Running
 -------
 
@@ -402,5 +490,18 @@
 simulator (see ``tools/``).
 
 The unit benches of the search queue and the bank arbitration are run by
-``tb/unit/run.sh BUILD_DIR``, which builds both in Verilator under
-``BUILD_DIR`` and exits non-zero if either fails.
+``tb/unit/run.sh BUILD_DIR``, which builds them in Verilator under
+``BUILD_DIR`` and exits non-zero if any fails. It runs from the patched copy
+of revision B, which keeps revision A's bank arbitration in ``rev_a/rtl``,
+and checks the bank arbitration of each revision with its own rules
+(``+revision=a`` and ``+revision=b``).
+
+In revision B the bank arbitration bench follows the held beat cycle by
+cycle. A beat must be written at the first edge that ends a cycle with no read
+of its banks, or at the fifth edge after its load, and ``fill_ready`` must be
+low in exactly the cycles in which it defers, four at most per beat. No bank
+may be read and written in one cycle, ``read_lost`` comes only with a write
+against a read, and ``fill_done`` follows the edge that writes beat 7 by one
+cycle. A core reset whose first edge comes after 0 to 4 deferrals of a beat
+must empty the register, and the next beat under a lasting read must again
+defer four times.
--- a/tb/engine/README.rst
+++ b/tb/engine/README.rst
@@ -79,7 +79,11 @@
 ----
 
 Each run is selected with ``+test=NAME`` and ``+seed=N``. ``+period_ns`` sets
-the clock (1.176 ns by default).
+the clock (1.176 ns by default). ``+revision=b`` selects revision B, and
+revision B's design files add it to every run. In revision A the fabric fails
+a run in which ``fill_ready`` is low outside reset. In revision B it lets
+``fill_ready`` fall only in the cycle after the engine took a beat, and stay
+low for four cycles at most, and it counts each such cycle as a deferral.
 
 .. list-table::
    :header-rows: 1
@@ -166,6 +170,10 @@
      - cycles with ``stat_array_busy`` high over the run
    * - ``array_util_pct``
      - streaming phase: busy cycles over the phase's cycles
+   * - ``deferrals``, ``deferred_beats``
+     - cycles with ``fill_ready`` low after a beat was taken, and beats that
+       saw at least one, over the run (both 0 in revision A, and revision B
+       must defer some beat)
    * - ``cycles``
      - length of the run
 
--- a/tb/engine/me_engine_fabric.sv
+++ b/tb/engine/me_engine_fabric.sv
@@ -56,8 +56,17 @@
   int high_cycles = 0;
   bit gap;
   int latency;
+  bit taken;
+
+  // Revision B holds fill_ready low while it defers the beat it has just
+  // taken, four cycles at most. Revision A never does.
+  bit revision_b = 0;
+  int deferrals = 0;
+  int deferred_beats = 0;
+  int low_cycles = 0;
 
   initial begin
+    revision_b = revision_b_selected();
     req_ready = 0;
     fill_valid = 0;
     fill_tag = '0;
@@ -145,11 +154,25 @@
       beat = 0;
       presenting = 0;
       high_cycles = 0;
+      low_cycles = 0;
     end else begin
       high_cycles++;
-      if (high_cycles > 2 && fill_ready !== 1'b1)
-        fail("fill_ready is low outside reset");
-      if (presenting && fill_ready_seen) begin
+      taken = presenting && fill_ready_seen;
+      if (high_cycles <= 2 || fill_ready === 1'b1)
+        low_cycles = 0;
+      else if (!revision_b || fill_ready !== 1'b0)
+        fail($sformatf("fill_ready is %b outside reset", fill_ready));
+      else begin
+        if (low_cycles == 0 && !taken)
+          fail("fill_ready fell although no beat was taken at the edge before");
+        if (low_cycles == 0)
+          deferred_beats++;
+        low_cycles++;
+        deferrals++;
+        if (low_cycles > 4)
+          fail($sformatf("fill_ready low for %0d cycles after a beat was taken", low_cycles));
+      end
+      if (taken) begin
         fill_beats++;
         presenting = 0;
         beat++;
--- a/tb/engine/me_engine_tb.sv
+++ b/tb/engine/me_engine_tb.sv
@@ -559,6 +559,12 @@
     $display("FIGURE fill_beats %0d", u_fabric.fill_beats);
     $display("FIGURE array_busy_cycles %0d", u_monitor.busy_cycles);
     $display("FIGURE array_util_pct %0.2f", 100.0 * real'(stream_busy) / real'(stream_cycles));
+
+    // Streaming fills meet array reads all the time, so revision B must defer
+    $display("FIGURE deferrals %0d", u_fabric.deferrals);
+    $display("FIGURE deferred_beats %0d", u_fabric.deferred_beats);
+    if (u_fabric.revision_b && u_fabric.deferrals == 0)
+      fail("revision B deferred no fill beat in the workload");
   endtask
 
   // Command and pixel orders that the dispatcher never makes
--- a/tb/seacliff_tb.sv
+++ b/tb/seacliff_tb.sv
@@ -286,11 +286,7 @@
     ring_wait(6);
 
     ring_read_after_core_reset(REG_ID, id);
-    if (id == ID_REVISION_A)
-      revision_a = 1;
-    else if (id == ID_REVISION_B)
-      revision_a = 0;
-    else
+    if (id != DESIGN_ID)
       fail($sformatf("ID reads %h", id));
   endtask
 
@@ -507,6 +503,14 @@
     ended = core_cycle;
   endtask
 
+  // Each deferral cycle delays a later beat by at most one cycle. A beat can
+  // meet four deferring beats: the one that holds the engine of the spine
+  // stage's beat, those that the skid's other beat and the beat itself then
+  // find in their engines, and its own. So no beat takes more than 3 + 4 x 4.
+  localparam int FILL_PATH_CYCLES = 3;
+  localparam int DEFERRAL_LIMIT = 4;
+  localparam int FILL_LATENCY_ALL_LIMIT = FILL_PATH_CYCLES + 4 * DEFERRAL_LIMIT;
+
   // Fill latency and stall counters against the specification's bound of five cycles
   task automatic check_fill_counters(output logic [31:0] stall, output logic [31:0] latency);
     ring_read(REG_FILL_STALL, stall);
@@ -526,7 +530,9 @@
         fail($sformatf("revision A held a fill beat: FILL_LATENCY %h", latency));
       if (stall != 32'd0)
         fail($sformatf("revision A reports %0d fill stall cycles", stall));
-    end
+    end else if (int'(latency[7:0]) > FILL_LATENCY_ALL_LIMIT)
+      fail($sformatf("a fill beat took %0d cycles to its bank, more than the %0d that deferrals allow",
+                     latency[7:0], FILL_LATENCY_ALL_LIMIT));
   endtask
 
   // Results are out and STATUS shows every engine free of searches and owed
@@ -824,6 +830,15 @@
       fail($sformatf("streaming: ARRAY_BUSY %0d exceeds eight times CYCLES %0d", busy_end,
                      cycles_end));
 
+    // A spine stall cycle is a deferral cycle of some beat, and a beat
+    // defers four cycles at most. The streaming phase meets conflicts all
+    // the time, so revision B must have held some beat.
+    if (longint'(stall) > longint'(DEFERRAL_LIMIT * beats))
+      fail($sformatf("streaming: FILL_STALL %0d exceeds %0d deferral cycles for %0d beats", stall,
+                     DEFERRAL_LIMIT * beats, beats));
+    if (!revision_a && latency[7:0] <= latency[15:8])
+      fail($sformatf("streaming: revision B held no fill beat (FILL_LATENCY %h)", latency));
+
     utilization = 100.0 * real'(busy_end) / (8.0 * real'(cycles_end));
     $display("streaming: %0d searches in %0d cycles, %0d fill beats", searches_sent - first_search,
              phase_cycles, beats);
@@ -836,6 +851,7 @@
     $display("FIGURE fill_stall_cycles %0d", stall);
     $display("FIGURE fill_latency_max %0d", latency[15:8]);
     $display("FIGURE fill_latency_all_max %0d", latency[7:0]);
+    $display("deferrals are not seen at the cluster ports; the engine bench counts them");
   endtask
 
   // Core reset alone, twice: once with fills owed and ring accesses during the
@@ -928,7 +944,7 @@
 
     watchdog_cycles = 10000;
     start_up();
-    id = revision_a ? ID_REVISION_A : ID_REVISION_B;
+    id = DESIGN_ID;
     ring_write(REG_WEIGHTS_LO, 32'h02030405);
     ring_write(REG_RUN_LENGTH, 3);
     u_fabric.latency_min = 20;
@@ -1951,7 +1967,7 @@
     if (status !== STATUS_NO_REGISTER)
       fail($sformatf("write of missing register %h gave status %h", register, status));
     ring_access(1, REG_ID, 32'h12345678, status, value);
-    ring_expect(REG_ID, revision_a ? ID_REVISION_A : ID_REVISION_B, "ID after a write");
+    ring_expect(REG_ID, DESIGN_ID, "ID after a write");
 
     // Packets for another node pass unchanged; the access itself checks that
     ring_access_node(1, ring_node_id + 4'd5, REG_RUN_LENGTH, 32'd9, status, value);
@@ -2092,7 +2108,9 @@
     u_fabric.seed(seed + 13);
     u_sink.seed(seed + 14);
     u_ring.seed(seed + 15);
-    $display("test %s seed %0d core period %0.3f ns", test_name, seed, period_ns);
+    revision_a = !revision_b_selected();
+    $display("test %s seed %0d revision %s core period %0.3f ns", test_name, seed,
+             revision_a ? "A" : "B", period_ns);
 
     case (test_name)
       "workload":      test_workload();
--- a/tb/seacliff_tb_pkg.sv
+++ b/tb/seacliff_tb_pkg.sv
@@ -176,7 +176,19 @@
   localparam int RING_SHORT_PACKET = 1;
   localparam int RING_ACCESS_AFTER_RESET = 2;
 
-  localparam logic [31:0] ID_REVISION_A = 32'h5EAC0001;
-  localparam logic [31:0] ID_REVISION_B = 32'h5EAC0002;
+  // Both revisions read the same ID, so the design file names the revision
+  // with +revision=a or +revision=b (a when absent)
+  localparam logic [31:0] DESIGN_ID = 32'h5EAC0001;
+
+  function automatic bit revision_b_selected();
+    string name;
+    name = "a";
+    void'($value$plusargs("revision=%s", name));
+    if (name == "b" || name == "B")
+      return 1;
+    if (name != "a" && name != "A")
+      fail($sformatf("+revision=%s names no revision", name));
+    return 0;
+  endfunction
 
 endpackage
--- a/tb/unit/me_bank_arb_tb.sv
+++ b/tb/unit/me_bank_arb_tb.sv
@@ -12,7 +12,8 @@
   logic [255:0] fill_data = '0;
   logic fill_done;
   logic [6:0] fill_done_tag;
-  logic [7:0] read_request = '0;
+  logic [7:0] read_request;
+  logic [7:0] reads_drawn = '0;
   logic [7:0][7:0] read_addr = '0;
   logic read_lost;
   logic [7:0] bank_ce;
@@ -34,6 +35,9 @@
     .fill_done     (fill_done),
     .fill_done_tag (fill_done_tag),
     .read_request  (read_request),
+`ifdef FILL_LOOKAHEAD
+    .read_request_next (reads_drawn),
+`endif
     .read_addr     (read_addr),
     .read_lost     (read_lost),
     .bank_ce       (bank_ce),
@@ -42,6 +46,20 @@
     .bank_wdata    (bank_wdata)
   );
 
+  // Revision B's arbiter decides each deferral a cycle ahead from the next
+  // cycle's read requests, so there the reads are drawn a cycle early and
+  // reach the arbiter through a register.
+`ifdef FILL_LOOKAHEAD
+  always @(posedge core_clk) read_request <= reads_drawn;
+`else
+  assign read_request = reads_drawn;
+`endif
+
+  // Revision A writes a held beat at the next edge. Revision B defers it while
+  // one of its banks is read, four cycles at most.
+  bit revision_b = 0;
+  int deferral_limit = 0;
+
   int unsigned state = 32'h9e3779b9;
   int errors = 0;
   int cycle = 0;
@@ -59,19 +77,6 @@
       $display("BENCH ERROR cycle %0d: %s", cycle, message);
   endfunction
 
-  // Beat accepted at the last edge, to be written by the banks at the next one
-  bit pending = 0;
-  logic [6:0] pending_tag;
-  logic [2:0] pending_beat;
-  logic [255:0] pending_data;
-  int accepted = 0;
-  int written = 0;
-  int conflicts = 0;
-  int clean_reads = 0;
-  int tiles = 0;
-  int beat_count = 0;
-  logic [6:0] tile_tag;
-
   // Bank (p, q) of a beat is bank 4p+q: parity p from the set's top bit, and
   // q = 2(b mod 2) or 2(b mod 2)+1
   function automatic logic [7:0] beat_banks(logic [6:0] tag, logic [2:0] beat);
@@ -82,106 +87,322 @@
     return banks;
   endfunction
 
-  // Bank pins just before the edge after an acceptance, with the reads of that cycle
-  function automatic void check_banks();
-    logic [7:0] fill_banks;
+  // Expected state of the fill register
+  bit checking = 0;
+  bit held = 0;
+  logic [6:0] held_tag;
+  logic [2:0] held_beat;
+  logic [255:0] held_data;
+  int held_since;
+  int held_deferrals;
+  int held_ready_low;
+  bit done_due = 0;
+  logic [6:0] done_tag;
+  int cycles_out_of_reset = 0;
+
+  // What the coming edge does, as found in the cycle's check
+  bit edge_reset;
+  bit edge_write;
+  bit edge_defer;
+  bit edge_load;
+  bit last_loaded = 0;
+  bit last_reset = 1;
+
+  // Counts
+  int loaded = 0;
+  int written = 0;
+  int conflicts = 0;
+  int clean_reads = 0;
+  int tiles = 0;
+  int written_after [5] = '{0, 0, 0, 0, 0};
+  int done_after_deferral = 0;
+  int load_at_deferred_write = 0;
+  int resets_in_deferral [5] = '{0, 0, 0, 0, 0};
+
+  // Outputs in the middle of a cycle against the model
+  function automatic void check_cycle();
+    logic [7:0] banks;
     logic [7:0] address;
-    fill_banks = pending ? beat_banks(pending_tag, pending_beat) : '0;
-    address = {pending_tag[5:0], pending_beat[2:1]};
+    bit conflict;
+    bit write;
+    bit defer;
+    string note;
+
+    banks = held ? beat_banks(held_tag, held_beat) : '0;
+    address = {held_tag[5:0], held_beat[2:1]};
+    conflict = |(banks & read_request);
+    defer = held && conflict && held_deferrals < deferral_limit;
+    write = held && !defer;
+
+    // Tile completion is flagged in the cycle after the write of beat 7
+    if (fill_done !== done_due)
+      error($sformatf("fill_done %b, expected %b", fill_done, done_due));
+    else if (done_due && fill_done_tag !== done_tag)
+      error($sformatf("fill_done_tag %h, expected %h", fill_done_tag, done_tag));
+
+    // Ready is low in reset, high from the third cycle after it, and low in
+    // the very cycle in which a held beat defers
+    if (cycles_out_of_reset == 0 && fill_ready !== 1'b0)
+      error($sformatf("fill_ready %b in reset", fill_ready));
+    if (defer && fill_ready !== 1'b0)
+      error($sformatf("fill_ready %b in a cycle in which the held beat meets a read of its banks",
+                      fill_ready));
+    if (cycles_out_of_reset >= 3 && !defer && fill_ready !== 1'b1)
+      error($sformatf("fill_ready %b with no deferral", fill_ready));
+    if (held && cycles_out_of_reset >= 3 && fill_ready === 1'b0) begin
+      held_ready_low++;
+      if (held_ready_low > 4)
+        error($sformatf("fill_ready low for %0d cycles on one beat", held_ready_low));
+    end
 
+    note = held && !conflict ? ", no read of the held beat's banks" : "";
     for (int bank = 0; bank < 8; bank++) begin
-      if (bank_we[bank] !== fill_banks[bank])
-        error($sformatf("bank %0d write enable %b, expected %b", bank, bank_we[bank],
-                        fill_banks[bank]));
-      if (bank_we[bank] === 1'b1 && bank_ce[bank] !== 1'b1)
-        error($sformatf("bank %0d written without its chip enable", bank));
-      if (!fill_banks[bank] && bank_ce[bank] !== read_request[bank])
-        error($sformatf("bank %0d chip enable %b with read request %b", bank, bank_ce[bank],
-                        read_request[bank]));
-      if (fill_banks[bank] && bank_addr[bank] !== address)
+      if (bank_we[bank] !== (write & banks[bank]))
+        error($sformatf("bank %0d write enable %b, expected %b%s", bank, bank_we[bank],
+                        write & banks[bank], note));
+      if (bank_ce[bank] !== (banks[bank] | read_request[bank]))
+        error($sformatf("bank %0d chip enable %b with fill bank %b and read request %b", bank,
+                        bank_ce[bank], banks[bank], read_request[bank]));
+      if (banks[bank] && (write || !read_request[bank]) && bank_addr[bank] !== address)
         error($sformatf("bank %0d fill address %h, expected %h", bank, bank_addr[bank], address));
-      if (!fill_banks[bank] && read_request[bank] && bank_addr[bank] !== read_addr[bank])
+      if (read_request[bank] && !(banks[bank] && write) && bank_addr[bank] !== read_addr[bank])
         error($sformatf("bank %0d read address %h, expected %h", bank, bank_addr[bank],
                         read_addr[bank]));
+      if (bank_we[bank] === 1'b1 && read_request[bank] && read_lost !== 1'b1)
+        error($sformatf("bank %0d read and written in one cycle", bank));
     end
-    if (pending && bank_wdata !== pending_data)
-      error("fill data at the banks differs from the accepted beat");
+    if (write && bank_wdata !== held_data)
+      error("fill data at the banks differs from the held beat");
+
+    // A read is given up only for a beat written against it
+    if (read_lost !== (write && conflict))
+      error($sformatf("read_lost %b with fill banks %b, read requests %b, %0d deferrals", read_lost,
+                      banks, read_request, held_deferrals));
+    if (read_lost === 1'b1 && bank_we === 8'd0)
+      error("read_lost with no bank written");
+
+    edge_reset = !core_rst_n;
+    edge_write = write;
+    edge_defer = defer;
+    edge_load = fill_valid && fill_ready === 1'b1 && core_rst_n;
 
-    // The fill wins, and the whole read of that cycle is given up
-    if (read_lost !== |(fill_banks & read_request))
-      error($sformatf("read_lost %b with fill banks %b and read requests %b", read_lost,
-                      fill_banks, read_request));
-    if (pending) begin
+    if (write) begin
       written++;
-      if (|(fill_banks & read_request))
+      written_after[held_deferrals]++;
+      if (conflict)
         conflicts++;
       else if (read_request != 0)
         clean_reads++;
+      if (held_beat == 3'd7 && held_deferrals > 0 && core_rst_n)
+        done_after_deferral++;
+      if (held_deferrals > 0 && edge_load)
+        load_at_deferred_write++;
     end
+    if (edge_reset && held && held_deferrals <= 4 && (defer || held_deferrals == 4))
+      resets_in_deferral[held_deferrals]++;
   endfunction
 
-  bit offered = 0;
-  logic ready_seen = 0;
-  bit done_due = 0;
-  logic [6:0] done_tag;
+  // The edge: reset, write, deferral and load
+  function automatic void advance();
+    last_loaded = 0;
+    last_reset = edge_reset;
+    if (edge_reset) begin
+      held = 0;
+      done_due = 0;
+      cycles_out_of_reset = 0;
+      return;
+    end
+    cycles_out_of_reset++;
 
-  initial begin
-    repeat (3) @(negedge core_clk);
-    if (fill_ready !== 1'b0)
-      error("fill_ready high in reset");
+    done_due = 0;
+    if (edge_write) begin
+      if (cycle - held_since > 5)
+        error($sformatf("beat written %0d edges after its load", cycle - held_since));
+      done_due = held_beat == 3'd7;
+      done_tag = held_tag;
+      held = 0;
+    end else if (edge_defer)
+      held_deferrals++;
+
+    if (edge_load) begin
+      if (held)
+        error("a beat was taken over a deferred one");
+      held = 1;
+      held_tag = fill_tag;
+      held_beat = fill_beat;
+      held_data = fill_data;
+      held_since = cycle;
+      held_deferrals = 0;
+      held_ready_low = 0;
+      last_loaded = 1;
+      loaded++;
+    end
+  endfunction
+
+  always begin
+    @(negedge core_clk);
+    #0.2;
+    if (checking)
+      check_cycle();
+    else
+      edge_reset = !core_rst_n;
+    @(posedge core_clk);
+    cycle++;
+    if (edge_reset)
+      checking = 1;
+    if (checking)
+      advance();
+  end
+
+  // Fill source: tiles of eight beats in order, each beat held until taken.
+  // A reset loses the tile, and the next one starts at beat 0.
+  int beat_count = 0;
+  logic [6:0] tile_tag;
+
+  task automatic offer_beat();
+    if (beat_count == 0)
+      tile_tag = 7'(draw(128));
+    fill_valid = 1;
+    fill_tag = tile_tag;
+    fill_beat = 3'(beat_count);
+    for (int i = 0; i < 8; i++)
+      fill_data[32*i +: 32] = draw(32'hFFFFFFFF);
+    beat_count = (beat_count + 1) % 8;
+    if (beat_count == 0)
+      tiles++;
+  endtask
+
+  function automatic void drop_tile();
+    fill_valid = 0;
+    beat_count = 0;
+  endfunction
+
+  task automatic random_reads(int dense_percent, int idle_percent);
+    int pick;
+    logic [7:0] pattern;
+    pick = int'(draw(100));
+    pattern = 8'(draw(256));
+    reads_drawn = pick < dense_percent ? 8'hFF : pick < dense_percent + idle_percent ? 8'h00
+                                                                                     : pattern;
+    for (int bank = 0; bank < 8; bank++)
+      read_addr[bank] = 8'(draw(256));
+  endtask
+
+  // Cycle with fills offered at `offer_percent` and reads drawn as above
+  task automatic random_cycle(int offer_percent, int dense_percent, int idle_percent);
+    int pick;
+    @(negedge core_clk);
+    if (last_reset)
+      drop_tile();
+    pick = int'(draw(100));
+    if (last_loaded || !fill_valid) begin
+      fill_valid = 0;
+      if (pick < offer_percent && core_rst_n)
+        offer_beat();
+    end
+    random_reads(dense_percent, idle_percent);
+  endtask
+
+  task automatic reset_for(int cycles);
+    @(negedge core_clk);
+    core_rst_n = 0;
+    drop_tile();
+    repeat (cycles - 1)
+      random_cycle(0, 30, 30);
+    @(negedge core_clk);
+    core_rst_n = 1;
+    random_reads(30, 30);
+  endtask
+
+  // Offers the tile's next beat with `reads` and returns in the cycle after it is taken
+  task automatic send_beat(logic [7:0] reads);
+    @(negedge core_clk);
+    offer_beat();
+    reads_drawn = reads;
+    do
+      @(negedge core_clk);
+    while (!last_loaded);
+    fill_valid = 0;
+  endtask
+
+  // A core reset whose first edge comes after `deferrals` cycles of a beat 7
+  // under a lasting read of its banks. The beat is lost, no fill_done follows,
+  // and the next beat meets a cleared count, so under a lasting read it is
+  // written at the fifth edge after its load. Called with no beat offered.
+  task automatic reset_in_deferral(int deferrals);
+    int load_cycle;
+
+    while (beat_count != 7)
+      send_beat(8'h00);
+    send_beat(8'hFF);
+    repeat (deferrals)
+      @(negedge core_clk);
+    core_rst_n = 0;
+    @(negedge core_clk);
+    @(negedge core_clk);
     core_rst_n = 1;
+    repeat (8)
+      random_cycle(0, 30, 30);
 
-    for (cycle = 0; cycle < 20000; cycle++) begin
+    send_beat(8'hFF);
+    load_cycle = cycle;
+    while (held)
       @(negedge core_clk);
+    if (cycle - load_cycle != deferral_limit + 1)
+      error($sformatf("after a reset in deferral %0d the next beat took %0d edges under a lasting read",
+                      deferrals, cycle - load_cycle));
+    reads_drawn = 8'h00;
+  endtask
 
-      // Tile completion is flagged in the cycle after the write of beat 7
-      if (fill_done !== done_due)
-        error($sformatf("fill_done %b, expected %b", fill_done, done_due));
-      else if (done_due && fill_done_tag !== done_tag)
-        error($sformatf("fill_done_tag %h, expected %h", fill_done_tag, done_tag));
-
-      // Beat taken at the last edge. In revision A fill_ready is low only in reset.
-      pending = offered && ready_seen === 1'b1;
-      if (pending)
-        accepted++;
-      if (cycle > 2 && fill_ready !== 1'b1)
-        error("fill_ready low out of reset");
-      pending_tag = fill_tag;
-      pending_beat = fill_beat;
-      pending_data = fill_data;
-
-      // Tiles of eight beats, with gaps; reads on random banks in most cycles
-      if (pending || !fill_valid) begin
-        fill_valid = draw(100) < 70;
-        if (fill_valid) begin
-          if (beat_count == 0)
-            tile_tag = 7'(draw(128));
-          fill_tag = tile_tag;
-          fill_beat = 3'(beat_count);
-          for (int i = 0; i < 8; i++)
-            fill_data[32*i +: 32] = draw(32'hFFFFFFFF);
-          beat_count = (beat_count + 1) % 8;
-          if (beat_count == 0)
-            tiles++;
-        end
-      end
-      offered = fill_valid;
-      ready_seen = fill_ready;
-      read_request = draw(4) == 0 ? 8'(draw(256)) : draw(8) == 0 ? 8'h00 : 8'hFF;
-      for (int bank = 0; bank < 8; bank++)
-        read_addr[bank] = 8'(draw(256));
-
-      // The held beat is written at the coming edge
-      @(posedge core_clk);
-      check_banks();
-      done_due = pending && pending_beat == 3'd7;
-      done_tag = pending_tag;
+  initial begin
+    string name;
+    name = "a";
+    void'($value$plusargs("revision=%s", name));
+    revision_b = name == "b" || name == "B";
+    if (!revision_b && name != "a" && name != "A")
+      error($sformatf("+revision=%s names no revision", name));
+    deferral_limit = revision_b ? 4 : 0;
+    $display("bank arbitration, revision %s", revision_b ? "B" : "A");
+
+    repeat (3) @(negedge core_clk);
+    core_rst_n = 1;
+    for (int k = 0; k < 5; k++)
+      reset_in_deferral(k);
+
+    // Dense reads with back-to-back beats, then sparser reads, then a mix with
+    // the occasional reset
+    repeat (6000)
+      random_cycle(100, 70, 5);
+    repeat (6000)
+      random_cycle(70, 10, 40);
+    for (int round = 0; round < 8; round++) begin
+      repeat (1000)
+        random_cycle(70, 60, 15);
+      reset_for(2 + round % 3);
     end
+    repeat (10)
+      random_cycle(0, 0, 100);
 
     $display("%0d beats taken, %0d written, %0d against a read, %0d beside reads, %0d tiles",
-             accepted, written, conflicts, clean_reads, tiles);
+             loaded, written, conflicts, clean_reads, tiles);
+    $display("written after 0 to 4 deferrals: %0d %0d %0d %0d %0d; fill_done after a deferral %0d, loads at a deferred beat's write %0d",
+             written_after[0], written_after[1], written_after[2], written_after[3],
+             written_after[4], done_after_deferral, load_at_deferred_write);
+    $display("resets after 0 to 4 deferrals: %0d %0d %0d %0d %0d", resets_in_deferral[0],
+             resets_in_deferral[1], resets_in_deferral[2], resets_in_deferral[3],
+             resets_in_deferral[4]);
     if (conflicts < 1000 || clean_reads < 100 || tiles < 100)
       error("a case that the test is meant to reach was not reached");
+    if (revision_b) begin
+      foreach (written_after[k])
+        if (written_after[k] < 20)
+          error($sformatf("only %0d beats written after %0d deferrals", written_after[k], k));
+      foreach (resets_in_deferral[k])
+        if (resets_in_deferral[k] < 1)
+          error($sformatf("no core reset after %0d deferrals", k));
+      if (done_after_deferral < 20 || load_at_deferred_write < 100)
+        error("a case that the test is meant to reach was not reached");
+    end
     if (errors == 0)
       $display("BENCH PASS");
     else
--- a/tb/unit/run.sh
+++ b/tb/unit/run.sh
@@ -8,24 +8,38 @@
 mkdir -p "$build"
 status=0
 
+# run_bench NAME TOP PLUSARGS FILES...
 run_bench() {
-  top=$1
-  shift
-  log="$build/$top.log"
-  if ! verilator --binary --timing -Wno-fatal -j 4 --top "$top" -Mdir "$build/$top" "$@" \
+  name=$1
+  top=$2
+  plusargs=$3
+  shift 3
+  log="$build/$name.log"
+  if ! verilator --binary --timing -Wno-fatal -j 4 --top "$top" -Mdir "$build/$name" "$@" \
        > "$log" 2>&1; then
-    echo "$top: build failed, see $log"
+    echo "$name: build failed, see $log"
     status=1
     return
   fi
-  (cd "$root" && "$build/$top/V$top") >> "$log" 2>&1
+  (cd "$root" && "$build/$name/V$top" $plusargs) >> "$log" 2>&1
   result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
-  echo "$top: ${result:-no result, see $log}"
+  echo "$name: ${result:-no result, see $log}"
   [ "$result" = "BENCH PASS" ] || status=1
 }
 
-run_bench me_search_queue_tb "$root/rtl/me_search_queue.sv" "$root/tb/unit/me_search_queue_tb.sv"
-run_bench me_bank_arb_tb "$root/rtl/me_clock_gate.sv" "$root/rtl/me_bank_arb.sv" "$cells" \
-  "$root/tb/unit/me_bank_arb_tb.sv"
+run_bench me_search_queue_tb me_search_queue_tb "" "$root/rtl/me_search_queue.sv" \
+  "$root/tb/unit/me_search_queue_tb.sv"
+
+# The patched copy keeps revision A's bank arbitration in rev_a/
+revision_a="$root/rev_a/rtl/me_bank_arb.sv"
+if [ -f "$revision_a" ]; then
+  run_bench me_bank_arb_tb_a me_bank_arb_tb +revision=a "$root/rtl/me_clock_gate.sv" \
+    "$revision_a" "$cells" "$root/tb/unit/me_bank_arb_tb.sv"
+else
+  echo "me_bank_arb_tb_a: $revision_a is missing"
+  status=1
+fi
+run_bench me_bank_arb_tb_b me_bank_arb_tb +revision=b -DFILL_LOOKAHEAD "$root/rtl/me_clock_gate.sv" \
+  "$root/rtl/me_bank_arb.sv" "$cells" "$root/tb/unit/me_bank_arb_tb.sv"
 
 exit $status
