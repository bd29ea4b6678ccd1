Testbench checks of node and entry release and of the reserved entry

The slice run pool fills the node pool of every port twice. It checks that a
port beyond its credits takes its lookups at one a cycle while open entries
are free, and that every lookup of a refilled pool is answered once. The run
also has one port keep entries 18 to 34 with waiters whose beats are held,
so that only entries 0 to 17 are free, and checks that the misses of that
port beyond its credits are still taken at one a cycle. The run entries
keeps the waiters of each port in their lists, with its lane stopped
without credit, while every beat of their entries comes in, and checks that
none of those entries is requested again. The run credit_hold has each
port in turn join the reserved entry with the last lookup its credits cover
and checks that the waiter there is served while the port keeps its
credits. The run credit_pair has a port without credit room ask for the
line of the reserved entry. The line must be requested again from an open
entry after the reserved entry's first beat, and each waiter must be served
from its own entry.

--- /dev/null
+++ b/tb/slice/lcf_slice_release_runs.svh
@@ -0,0 +1,513 @@
+// ============================================================================
+// lcf_slice_release_runs.svh
+// Slice tests of node and entry release and the reserved entry
+// ============================================================================
+
+  // ==========================================================================
+  // Queries on the model
+  // ==========================================================================
+
+  // Tag of the newest waiter of a port on a line, or -1
+  function automatic int waiter_tag(int port, int line);
+    int     tag    = -1;
+    longint issued = -1;
+    foreach (model.waiters[key]) begin
+      if (model.waiters[key].port == port && model.waiters[key].line == line &&
+          model.waiters[key].issued > issued) begin
+        tag    = model.waiters[key].tag;
+        issued = model.waiters[key].issued;
+      end
+    end
+    return tag;
+  endfunction
+
+  // Line fetch by its order among the requests of the line, or null
+  function automatic lcf_fetch fetch_of_line(int line, int index);
+    if (!model.fetches_of_line.exists(line) || model.fetches_of_line[line].size() <= index) begin
+      return null;
+    end
+    return model.fetches_of_line[line][index];
+  endfunction
+
+  // Serial of the beats the bench sends for a requested fetch, or -1
+  function automatic int fetch_serial(int line, int entry);
+    foreach (manual_fetches[i]) begin
+      if (manual_fetches[i].line == line && manual_fetches[i].entry == entry) begin
+        return manual_fetches[i].serial;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic logic [DATA_BITS-1:0] expected_word(int line, int word, int serial);
+    logic [BEAT_BITS-1:0] beat = beat_data(line, word >> 1, serial);
+    return word[0] ? beat[BEAT_BITS-1:DATA_BITS] : beat[DATA_BITS-1:0];
+  endfunction
+
+  // ==========================================================================
+  // Result of one watched waiter per port
+  // ==========================================================================
+
+  bit                   watch_on [4];
+  int                   watch_tag [4];
+  bit                   watch_seen [4];
+  logic [DATA_BITS-1:0] watch_data [4];
+
+  always @(posedge core_clk) begin
+    for (int p = 0; p < 4; p++) begin
+      if (watch_on[p] && eng_rsp_valid[p] && int'(eng_rsp_tag[p*TAG_BITS +: TAG_BITS]) == watch_tag[p]) begin
+        watch_seen[p] = 1'b1;
+        watch_data[p] = eng_rsp_data[p*DATA_BITS +: DATA_BITS];
+      end
+    end
+  end
+
+  function automatic string watch_outcome(int port);
+    if (watch_seen[port]) begin
+      return "served from another fetch";
+    end
+    return "no result";
+  endfunction
+
+  task automatic watch_result(int port, int tag);
+    watch_on[port]   = 1'b1;
+    watch_tag[port]  = tag;
+    watch_seen[port] = 1'b0;
+  endtask
+
+  // ==========================================================================
+  // Open entries held by one port
+  // ==========================================================================
+
+  // The port misses on a new line in each open entry, with every beat held
+  task automatic miss_every_open_entry(string what, int port, output int lines [ENTRIES]);
+    int base = model.misses;
+
+    cop_manual = 1'b1;
+    entries_used.delete();
+    for (int i = 0; i < ENTRIES; i++) begin
+      lines[i] = new_line();
+      lookup(port, lines[i], random_below(8));
+    end
+    wait_issued();
+    wait_misses(base + ENTRIES);
+    if (entries_used.num() != ENTRIES || entries_used.exists(ENTRIES)) begin
+      fail($sformatf("%s: %0d misses of port %0d took %0d entries, all %0d open entries expected",
+                     what, ENTRIES, port, entries_used.num(), ENTRIES));
+    end
+  endtask
+
+  // Every open entry held, then a port with credit room takes the reserved
+  // entry
+  task automatic fill_open_entries(string what, int port, int reserving, output int lines [ENTRIES],
+                                   output int reserved_line);
+    int            base;
+    manual_fetch_t fetch;
+
+    miss_every_open_entry(what, port, lines);
+    base = model.misses;
+    reserved_line = new_line();
+    lookup(reserving, reserved_line, random_below(8));
+    wait_issued();
+    wait_misses(base + 1);
+    fetch = manual_fetches[manual_fetches.size() - 1];
+    if (fetch.line != reserved_line || fetch.entry != ENTRIES) begin
+      fail($sformatf("%s: port %0d with credit room missed with no open entry free and got entry %0d, reserved entry %0d expected",
+                     what, reserving, fetch.entry, ENTRIES));
+    end
+  endtask
+
+  // ==========================================================================
+  // Node pool filled twice
+  // ==========================================================================
+
+  localparam int FILL_FROM    = 16;
+  localparam int FILL_TO      = 48;
+  localparam int FILL_SETTLE  = 300;
+  localparam int FILL_TIMEOUT = 800;
+
+  // Every node that a lane returns is taken again. A port beyond its credits
+  // with open entries free is granted outright, in consecutive cycles until
+  // its pool is used up.
+  task automatic fill_pool(string what, int port, output int span);
+    int     lines [4];
+    int     start   = accepted[port];
+    int     results = results_on[port];
+    int     waiting = model.open_waiters(port);
+    int     answered;
+    int     taken;
+    int     waited = 0;
+    longint from   = -1;
+    longint to     = -1;
+
+    cop_manual = 1'b1;
+    foreach (lines[l]) begin
+      lines[l] = new_line();
+    end
+    for (int i = 0; i < NODES + 8; i++) begin
+      lookup(port, lines[i % 4], random_below(8));
+    end
+    for (int i = 0; i < FILL_SETTLE; i++) begin
+      wait_cycles(1);
+      if (from < 0 && accepted[port] - start >= FILL_FROM) begin
+        from = cycle;
+      end
+      if (to < 0 && accepted[port] - start >= FILL_TO) begin
+        to = cycle;
+      end
+    end
+    taken = accepted[port] - start;
+    if (taken < NODES || taken > NODES + 2) begin
+      fail($sformatf("%s: port %0d took %0d lookups with its %0d nodes held, %0d to %0d expected",
+                     what, port, taken, NODES, NODES, NODES + 2));
+    end
+    span = (to < 0) ? FILL_SETTLE : int'(to - from);
+    if (span > FILL_TO - FILL_FROM + 1) begin
+      fail($sformatf("%s: port %0d beyond its credits took lookups %0d to %0d in %0d cycles with open entries free, one a cycle expected",
+                     what, port, FILL_FROM, FILL_TO, span));
+    end
+
+    // Each lookup answered once
+    release_all();
+    while (results_on[port] - results < NODES + 8 && waited < FILL_TIMEOUT) begin
+      wait_cycles(1);
+      waited++;
+      answered = (accepted[port] - start) - (model.open_waiters(port) - waiting);
+      if (results_on[port] - results > answered) begin
+        fail($sformatf("%s: port %0d sent %0d results for %0d lookups answered, a node of its pool given to two waiters",
+                       what, port, results_on[port] - results, answered));
+        break;
+      end
+    end
+    if (results_on[port] - results != NODES + 8) begin
+      fail($sformatf("%s: port %0d got %0d results for the %0d lookups of its pool in %0d cycles",
+                     what, port, results_on[port] - results, NODES + 8, waited));
+    end
+    drain(what);
+  endtask
+
+  task automatic run_pool_refill();
+    int span;
+    int worst = 0;
+    for (int port = 0; port < 4; port++) begin
+      for (int fill = 0; fill < 2; fill++) begin
+        if (fill == 0) begin
+          fill_pool($sformatf("pool fill of port %0d", port), port, span);
+        end else begin
+          fill_pool($sformatf("pool refill of port %0d", port), port, span);
+        end
+        if (span > worst) begin
+          worst = span;
+        end
+      end
+    end
+    $display("pool refill: every pool filled twice, lookups %0d to %0d of a fill taken in %0d cycles at most",
+             FILL_FROM, FILL_TO, worst);
+  endtask
+
+  // ==========================================================================
+  // Free entries in the lowest groups only
+  // ==========================================================================
+
+  localparam int LOW_FREE    = 18;
+  localparam int LOW_ASKED   = 12;
+  localparam int LOW_TIMEOUT = 400;
+
+  // The port takes every open entry and then gets the results of those
+  // below LOW_FREE, so its waiters keep the upper entries with their beats
+  // held. At least three open entries stay free while its new misses take
+  // them from the lowest up, so they are granted outright although the port
+  // is beyond its credits.
+  task automatic low_entries_rate(int port);
+    string  what   = $sformatf("pool low entries of port %0d", port);
+    int     lines [ENTRIES];
+    int     start;
+    int     base;
+    int     span;
+    int     waited = 0;
+    longint from   = -1;
+    longint to     = -1;
+
+    miss_every_open_entry(what, port, lines);
+    foreach (manual_fetches[i]) begin
+      if (manual_fetches[i].entry < LOW_FREE) begin
+        for (int b = 0; b < 4; b++) begin
+          send_beat(manual_fetches[i].line, b);
+        end
+      end
+    end
+    while (model.open_waiters(port) > ENTRIES - LOW_FREE && waited < LOW_TIMEOUT) begin
+      wait_cycles(1);
+      waited++;
+    end
+    wait_cycles(20);
+    if (model.open_waiters(port) != ENTRIES - LOW_FREE) begin
+      fail($sformatf("%s: port %0d holds %0d waiters after the results of entries 0 to %0d, %0d expected",
+                     what, port, model.open_waiters(port), LOW_FREE - 1, ENTRIES - LOW_FREE));
+    end
+
+    // New lines back to back
+    start  = accepted[port];
+    base   = model.misses;
+    waited = 0;
+    entries_used.delete();
+    for (int i = 0; i < LOW_ASKED; i++) begin
+      lookup(port, new_line(), random_below(8));
+    end
+    while (to < 0 && waited < LOW_TIMEOUT) begin
+      wait_cycles(1);
+      waited++;
+      if (from < 0 && accepted[port] > start) begin
+        from = cycle;
+      end
+      if (accepted[port] - start >= LOW_ASKED) begin
+        to = cycle;
+      end
+    end
+    span = (to < 0) ? LOW_TIMEOUT : int'(to - from);
+    if (span > LOW_ASKED) begin
+      fail($sformatf("%s: port %0d beyond its credits took %0d misses in %0d cycles with entries 0 to %0d free and %0d to %0d held, one a cycle expected",
+                     what, port, LOW_ASKED, span, LOW_FREE - 1, LOW_FREE, ENTRIES - 1));
+    end else begin
+      $display("%s: %0d misses beyond the credits taken in %0d cycles with entries 0 to %0d free",
+               what, LOW_ASKED, span, LOW_FREE - 1);
+    end
+    wait_misses(base + LOW_ASKED);
+    foreach (entries_used[e]) begin
+      if (e >= LOW_FREE) begin
+        fail($sformatf("%s: miss of port %0d took entry %0d with entries 0 to %0d free",
+                       what, port, e, LOW_FREE - 1));
+      end
+    end
+    drain(what);
+  endtask
+
+  task automatic run_pool_low_entries();
+    low_entries_rate(2);
+  endtask
+
+  // ==========================================================================
+  // Entries held by waiters in their lists
+  // ==========================================================================
+
+  // The port's lane stops on a waiter of its first line with no credit, so
+  // its waiters in every other open entry stay in their lists while all the
+  // beats come in. No such entry may be requested again until they are sent.
+  task automatic entries_held_by_lists(int port);
+    string what = $sformatf("entries listed on port %0d", port);
+    int    hold_line = new_line();
+    int    lines [ENTRIES-1];
+    int    listed [int];
+    int    base = model.misses;
+
+    cop_manual   = 1'b1;
+    starve[port] = 1'b1;
+    for (int w = 0; w <= credits[port]; w++) begin
+      lookup(port, hold_line, w % 8);
+    end
+    wait_issued();
+    wait_misses(base + 1);
+    for (int b = 0; b < 4; b++) begin
+      send_beat(hold_line, b);
+    end
+    manual_fetches.delete(0);
+    wait_cycles(40);
+    if (credits[port] != 0 || model.open_waiters(port) != 1) begin
+      fail($sformatf("%s: lane holds %0d credits and %0d waiters, 0 and 1 expected",
+                     what, credits[port], model.open_waiters(port)));
+    end
+
+    // One waiter in each other open entry, then every beat
+    base = model.misses;
+    entries_used.delete();
+    foreach (lines[i]) begin
+      lines[i] = new_line();
+      lookup(port, lines[i], random_below(8));
+    end
+    wait_issued();
+    wait_misses(base + ENTRIES - 1);
+    listed = entries_used;
+    foreach (lines[i]) begin
+      for (int b = 0; b < 4; b++) begin
+        send_beat(lines[i], b);
+      end
+    end
+    manual_fetches.delete();
+    wait_cycles(8 * (ENTRIES - 1) + 40);
+
+    // New lines of the other ports
+    entries_used.delete();
+    for (int p = 0; p < 4; p++) begin
+      if (p != port) begin
+        lookup(p, new_line(), random_below(8));
+      end
+    end
+    wait_cycles(60);
+    foreach (entries_used[e]) begin
+      if (listed.exists(e)) begin
+        fail($sformatf("%s: entry %0d requested again while port %0d still had a waiter in its lists (%0d waiters, lane without credit)",
+                       what, e, port, model.open_waiters(port)));
+      end
+    end
+    if (model.open_waiters(port) != ENTRIES) begin
+      fail($sformatf("%s: %0d waiters on port %0d with no credit, %0d expected",
+                     what, model.open_waiters(port), port, ENTRIES));
+    end
+
+    starve[port] = 1'b0;
+    drain(what);
+  endtask
+
+  task automatic run_entries_listed();
+    for (int port = 0; port < 4; port++) begin
+      entries_held_by_lists(port);
+    end
+  endtask
+
+  // ==========================================================================
+  // Reserved entry joined at the end of a burst
+  // ==========================================================================
+
+  localparam int BURST = 10;
+
+  // The port returns no credit and sends a burst of hits that ends beyond
+  // its credits. One hit of the burst joins the reserved entry, which holds
+  // the port until that waiter is sent, so it gets its result from the
+  // credits the port holds. Its beats come last, after those of every open
+  // entry. The open entries and the reserved entry belong to two other
+  // ports.
+  task automatic reserved_at_burst(int port, int place);
+    string what      = $sformatf("credit_hold reserved entry at lookup %0d", place + 1);
+    int    filling   = (port + 3) % 4;
+    int    reserving = (port + 1) % 4;
+    int    lines [ENTRIES];
+    int    reserved_line;
+    int    results = results_on[port];
+
+    fill_open_entries(what, filling, reserving, lines, reserved_line);
+    for (int b = 0; b < 4; b++) begin
+      send_beat(lines[0], b);
+    end
+    wait_cycles(40);
+
+    starve[port] = 1'b1;
+    for (int i = 0; i < BURST; i++) begin
+      lookup(port, (i == place) ? reserved_line : lines[1 + i], random_below(8));
+    end
+    wait_cycles(40);
+    for (int i = 1; i <= BURST; i++) begin
+      for (int b = 0; b < 4; b++) begin
+        send_beat(lines[i], b);
+      end
+    end
+    wait_cycles(8 * BURST + 40);
+    for (int b = 0; b < 4; b++) begin
+      send_beat(reserved_line, b);
+    end
+    wait_cycles(60);
+    if (waiter_tag(port, reserved_line) >= 0) begin
+      fail($sformatf("%s: port %0d kept its credits and its waiter in reserved entry %0d (line 0x%07h) got no result, %0d results and %0d waiters left",
+                     what, port, ENTRIES, reserved_line, results_on[port] - results, model.open_waiters(port)));
+    end else begin
+      $display("%s: port %0d got %0d results with no credit returned, its waiter in reserved entry %0d among them",
+               what, port, results_on[port] - results, ENTRIES);
+    end
+    starve[port] = 1'b0;
+    drain(what);
+  endtask
+
+  task automatic run_credit_hold_reserved();
+    for (int port = 0; port < 4; port++) begin
+      for (int place = CREDITS - 2; place < CREDITS; place++) begin
+        reserved_at_burst(port, place);
+      end
+    end
+  endtask
+
+  // ==========================================================================
+  // Reserved entry's line asked without credit room
+  // ==========================================================================
+
+  // Port 3 holds 34 waiters when it asks the line of the reserved entry. It
+  // may not join that entry, and requests the line again from the free open
+  // entry once the reserved entry's first beat is in. Port 1 joins it.
+  task automatic run_credit_reserved();
+    string    what = "credit_pair reserved line";
+    int       lines [ENTRIES];
+    int       reserved_line;
+    int       word_late  = random_below(8);
+    int       word_early = random_below(8);
+    int       first_beat = random_below(4);
+    int       tag_late;
+    int       tag_early;
+    int       first_serial  = -1;
+    int       second_serial = -1;
+    lcf_fetch first;
+    lcf_fetch second;
+
+    fill_open_entries(what, 3, 1, lines, reserved_line);
+    for (int b = 0; b < 4; b++) begin
+      send_beat(lines[0], b);
+    end
+    wait_cycles(40);
+
+    lookup(3, reserved_line, word_late);
+    lookup(1, reserved_line, word_early);
+    wait_issued();
+    tag_late  = waiter_tag(3, reserved_line);
+    tag_early = waiter_tag(1, reserved_line);
+    watch_result(3, tag_late);
+    watch_result(1, tag_early);
+    wait_cycles(60);
+    if (requests_of_line[reserved_line] != 1) begin
+      fail($sformatf("%s: line 0x%07h requested %0d times before the first beat of reserved entry %0d, once expected",
+                     what, reserved_line, requests_of_line[reserved_line], ENTRIES));
+    end
+
+    // First beat of the reserved entry, then the second request
+    send_beat(reserved_line, first_beat);
+    wait_cycles(40);
+    first  = fetch_of_line(reserved_line, 0);
+    second = fetch_of_line(reserved_line, 1);
+    if (second == null || requests_of_line[reserved_line] != 2) begin
+      fail($sformatf("%s: port 3 asked line 0x%07h without credit room and the line was requested %0d times, twice expected (reserved entry %0d, then an open entry)",
+                     what, reserved_line, requests_of_line[reserved_line], ENTRIES));
+    end else begin
+      if (second.entry >= ENTRIES) begin
+        fail($sformatf("%s: second request of line 0x%07h names entry %0d, an open entry expected",
+                       what, reserved_line, second.entry));
+      end
+      if (second.requested <= first.first_beat) begin
+        fail($sformatf("%s: second request of line 0x%07h at cycle %0d, not after the reserved entry's first beat at cycle %0d",
+                       what, reserved_line, second.requested, first.first_beat));
+      end
+      $display("%s: line 0x%07h requested as entry %0d at cycle %0d and as entry %0d at cycle %0d, first beat at cycle %0d",
+               what, reserved_line, first.entry, first.requested, second.entry, second.requested, first.first_beat);
+    end
+
+    // Every beat of both fetches, the newer one first
+    first_serial = fetch_serial(reserved_line, ENTRIES);
+    if (second != null) begin
+      second_serial = fetch_serial(reserved_line, second.entry);
+    end
+    for (int b = 0; b < 4; b++) begin
+      if (second != null) begin
+        send_beat(reserved_line, b);
+      end
+      if (b != first_beat) begin
+        send_beat(reserved_line, b);
+      end
+    end
+    wait_cycles(60);
+    if (!watch_seen[1] || watch_data[1] !== expected_word(reserved_line, word_early, first_serial)) begin
+      fail($sformatf("%s: port 1 waiter of line 0x%07h not served from reserved entry %0d (%s)",
+                     what, reserved_line, ENTRIES, watch_outcome(1)));
+    end
+    if (second != null && (!watch_seen[3] || watch_data[3] !== expected_word(reserved_line, word_late, second_serial))) begin
+      fail($sformatf("%s: port 3 waiter of line 0x%07h not served from open entry %0d (%s)",
+                     what, reserved_line, second.entry, watch_outcome(3)));
+    end
+    watch_on[1] = 1'b0;
+    watch_on[3] = 1'b0;
+    drain(what);
+  endtask
--- a/tb/lcf_slice_tb.sv
+++ b/tb/lcf_slice_tb.sv
@@ -927,6 +927,7 @@
   `include "slice/lcf_slice_runs.svh"
   `include "slice/lcf_slice_mend_runs.svh"
   `include "slice/lcf_slice_pair_runs.svh"
+  `include "slice/lcf_slice_release_runs.svh"
 
   // ==========================================================================
   // Start and finish
@@ -980,12 +981,12 @@
       "workload": run_workload();
       "latency":  run_latency();
       "merge":    run_merge();
-      "entries":  run_entries();
-      "pool":     run_pool();
+      "entries":  begin run_entries(); run_entries_listed(); end
+      "pool":     begin run_pool(); run_pool_refill(); run_pool_low_entries(); end
       "random":   run_random();
       "reset":    run_reset();
-      "credit_hold": run_credit_hold();
-      "credit_pair": begin run_credit_pair(); run_credit_three(); end
+      "credit_hold": begin run_credit_hold(); run_credit_hold_reserved(); end
+      "credit_pair": begin run_credit_pair(); run_credit_three(); run_credit_reserved(); end
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
 
