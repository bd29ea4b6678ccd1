Testbench runs for two and three ports without credit

The slice run credit_pair, first with two and then with three ports of the
slice keeping their credits, and the fabric run credit_pair on slice 2, let
ports keep their credits until their waiters would hold every entry, then
check that the other ports are served.
The reference models are built with the whole entry table, including the
entry that is not open to every port.

--- /dev/null
+++ b/tb/lcf_table_entries.svh
@@ -0,0 +1,9 @@
+// ============================================================================
+// lcf_table_entries.svh
+// Entry table size of the reference models
+// ============================================================================
+
+  // The table holds one reserved entry above the ENTRIES open to every port,
+  // with id ENTRIES. The models are built with the whole table, or they would
+  // refuse a request for that id.
+  localparam int TABLE_ENTRIES = ENTRIES + 1;
--- /dev/null
+++ b/tb/slice/lcf_slice_pair_runs.svh
@@ -0,0 +1,147 @@
+// ============================================================================
+// lcf_slice_pair_runs.svh
+// Slice tests of several ports without credit
+// ============================================================================
+
+  // ==========================================================================
+  // Ports keeping their credits
+  // ==========================================================================
+
+  localparam longint KEEP_SETTLED = 800;
+  localparam int     KEEP_ASKED   = 6;
+  localparam int     KEEP_TIMEOUT = 1500;
+
+  // Values of the given ports, as "8", "8 and 8" or "8, 8 and 8"
+  function automatic string port_values(bit [3:0] ports, int values [4]);
+    string text = "";
+    int    left = $countones(ports);
+    for (int p = 0; p < 4; p++) begin
+      if (ports[p]) begin
+        text = {text, $sformatf("%0d", values[p])};
+        left--;
+        if (left > 1) begin
+          text = {text, ", "};
+        end else if (left == 1) begin
+          text = {text, " and "};
+        end
+      end
+    end
+    return text;
+  endfunction
+
+  function automatic string port_names(bit [3:0] ports);
+    string noun = "ports";
+    if ($countones(ports) == 1) begin
+      noun = "port";
+    end
+    return {noun, " ", port_values(ports, '{0, 1, 2, 3})};
+  endfunction
+
+  // The keeping ports miss on lines of their own, 8 results each, until
+  // their waiters would take every entry between them. The other ports then
+  // look up new lines and must be answered while the keepers still wait.
+  task automatic keep_credits(string what, bit [3:0] keeping, int fewest, int most);
+    bit [3:0] asking = ~keeping;
+    int       planned [4];
+    int       start [4];
+    int       taken [4];
+    int       served [4];
+    int       waiting [4];
+    int       waited = 0;
+    bit       done   = 1'b0;
+    string    their  = "their";
+    longint   from   = cycle;
+
+    cop_latency_min  = 2;
+    cop_latency_max  = 21;
+    credit_delay_min = 1;
+    credit_delay_max = 4;
+    for (int p = 0; p < 4; p++) begin
+      start[p]   = results_on[p];
+      taken[p]   = accepted[p];
+      planned[p] = keeping[p] ? random_range(fewest, most) : KEEP_ASKED;
+    end
+
+    // Keeping ports, every lookup a miss
+    for (int p = 0; p < 4; p++) begin
+      if (keeping[p]) begin
+        starve[p] = 1'b1;
+        for (int i = 0; i < planned[p]; i++) begin
+          lookup(p, new_line(), random_below(8));
+        end
+      end
+    end
+    while (cycle < from + KEEP_SETTLED) begin
+      wait_cycles(1);
+    end
+    for (int p = 0; p < 4; p++) begin
+      served[p]  = results_on[p] - start[p];
+      waiting[p] = model.open_waiters(p);
+      taken[p]   = accepted[p] - taken[p];
+    end
+    $display("%s: %s handed over %s of %s lookups by cycle %0d, got %s results, %s wait with no credit",
+             what, port_names(keeping), port_values(keeping, taken), port_values(keeping, planned), cycle,
+             port_values(keeping, served), port_values(keeping, waiting));
+    for (int p = 0; p < 4; p++) begin
+      if (keeping[p] && served[p] != CREDITS) begin
+        fail($sformatf("%s: port %0d got %0d results by cycle %0d, its %0d credits expected",
+                       what, p, served[p], KEEP_SETTLED, CREDITS));
+      end
+    end
+
+    // The other ports on new lines
+    for (int p = 0; p < 4; p++) begin
+      if (asking[p]) begin
+        start[p] = results_on[p];
+        for (int k = 0; k < KEEP_ASKED; k++) begin
+          lookup(p, new_line(), random_below(8));
+        end
+      end
+    end
+    while (!done && waited < KEEP_TIMEOUT) begin
+      wait_cycles(1);
+      waited++;
+      done = 1'b1;
+      for (int p = 0; p < 4; p++) begin
+        if (asking[p] && results_on[p] - start[p] < KEEP_ASKED) begin
+          done = 1'b0;
+        end
+      end
+    end
+    for (int p = 0; p < 4; p++) begin
+      served[p]  = results_on[p] - start[p];
+      waiting[p] = model.open_waiters(p);
+    end
+    if ($countones(asking) == 1) begin
+      their = "its";
+    end
+    if (!done) begin
+      fail($sformatf("%s: %s got %s of %s %0d results in %0d cycles while %s kept %s lookups without credit",
+                     what, port_names(asking), port_values(asking, served), their, KEEP_ASKED, KEEP_TIMEOUT,
+                     port_names(keeping), port_values(keeping, waiting)));
+    end else begin
+      $display("%s: %s got all %0d results in %0d cycles while %s kept %s lookups without credit",
+               what, port_names(asking), $countones(asking) * KEEP_ASKED, waited, port_names(keeping),
+               port_values(keeping, waiting));
+    end
+    for (int p = 0; p < 4; p++) begin
+      if (keeping[p] && served[p] != CREDITS) begin
+        fail($sformatf("%s: port %0d got %0d results with no credit returned, exactly %0d expected",
+                       what, p, served[p], CREDITS));
+      end
+    end
+
+    // Credits back, then everything drains
+    for (int p = 0; p < 4; p++) begin
+      starve[p] = 1'b0;
+    end
+    drain(what);
+  endtask
+
+  task automatic run_credit_pair();
+    keep_credits("credit_pair", 4'b1100, 28, 36);
+  endtask
+
+  task automatic run_credit_three();
+    keep_credits("credit_three", 4'b1110, 24, 32);
+  endtask
--- a/tb/lcf_slice_tb.sv
+++ b/tb/lcf_slice_tb.sv
@@ -30,6 +30,8 @@
   localparam int  OPEN_LIMIT   = 4;
   localparam longint CYCLE_LIMIT = 400000;
 
+  `include "lcf_table_entries.svh"
+
   // ==========================================================================
   // Clock and ports
   // ==========================================================================
@@ -924,6 +926,7 @@
 
   `include "slice/lcf_slice_runs.svh"
   `include "slice/lcf_slice_mend_runs.svh"
+  `include "slice/lcf_slice_pair_runs.svh"
 
   // ==========================================================================
   // Start and finish
@@ -940,7 +943,7 @@
   endfunction
 
   initial begin
-    model = new("slice", ENTRIES);
+    model = new("slice", TABLE_ENTRIES);
     model.join_margin = 1;
     for (int p = 0; p < 4; p++) begin
       generate_on[p]   = 1'b0;
@@ -982,6 +985,7 @@
       "random":   run_random();
       "reset":    run_reset();
       "credit_hold": run_credit_hold();
+      "credit_pair": begin run_credit_pair(); run_credit_three(); end
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
 
--- /dev/null
+++ b/tb/fabric/fabric_pair_runs.svh
@@ -0,0 +1,79 @@
+// ============================================================================
+// fabric_pair_runs.svh
+// Fabric test of two engines without credit
+// ============================================================================
+
+  // ==========================================================================
+  // Two engines of one slice keeping their credits
+  // ==========================================================================
+
+  // Engines 10 and 11 (slice 2, ports 2 and 3) miss on lines of their own,
+  // 8 results each, until their waiters would take every entry of the slice
+  // between them. Engines 8 and 9 then look up new lines.
+  localparam int     KEEP_SLICE   = 2;
+  localparam int     KEEP_FEWEST  = 28;
+  localparam int     KEEP_MOST    = 36;
+  localparam longint KEEP_SETTLED = 800;
+  localparam int     KEEP_ASKED   = 6;
+  localparam int     KEEP_TIMEOUT = 1500;
+
+  task automatic test_credit_pair();
+    int keepers [2] = '{KEEP_SLICE * PORTS + 2, KEEP_SLICE * PORTS + 3};
+    int askers [2]  = '{KEEP_SLICE * PORTS, KEEP_SLICE * PORTS + 1};
+    int planned [2];
+    int left [2];
+    int waited = 0;
+    bit done   = 1'b0;
+
+    cop_auto       = 1'b1;
+    cop_delay_min  = 2;
+    cop_delay_span = 22;
+    for (int p = 0; p < COPS; p++) cop_ready_rate[p] = 100;
+
+    // Engines 10 and 11, every lookup a miss
+    foreach (keepers[i]) begin
+      credit_rate[keepers[i]] = 0;
+      planned[i] = $urandom_range(KEEP_FEWEST, KEEP_MOST);
+      for (int k = 0; k < planned[i]; k++)
+        lookup(keepers[i], 3'(k % 8), {4'hC, 2'(i), 20'(k), 2'(k % 4)});
+    end
+    while (cycle < KEEP_SETTLED) core_wait(1);
+    $display("credit_pair: engines %0d and %0d got %0d and %0d results by cycle %0d, %0d and %0d of their %0d and %0d lookups wait with no credit",
+             keepers[0], keepers[1], buffered[keepers[0]], buffered[keepers[1]], cycle,
+             lookups_left(keepers[0]), lookups_left(keepers[1]), planned[0], planned[1]);
+    foreach (keepers[i])
+      if (buffered[keepers[i]] != CREDITS)
+        fail($sformatf("credit_pair: engine %0d got %0d results by cycle %0d, its %0d credits expected",
+                       keepers[i], buffered[keepers[i]], KEEP_SETTLED, CREDITS));
+
+    // Engines 8 and 9 on new lines
+    foreach (askers[i])
+      for (int k = 0; k < KEEP_ASKED; k++)
+        lookup(askers[i], 3'(k), {4'hD, 2'(i), 20'(k), 2'((k + i) % 4)});
+    while (!done && waited < KEEP_TIMEOUT) begin
+      core_wait(1);
+      waited++;
+      done = 1'b1;
+      foreach (askers[i]) begin
+        left[i] = lookups_left(askers[i]);
+        if (left[i] != 0) done = 1'b0;
+      end
+    end
+    if (!done)
+      fail($sformatf("credit_pair: engines %0d and %0d got %0d and %0d of their %0d results in %0d cycles while engines %0d and %0d kept %0d and %0d lookups without credit",
+                     askers[0], askers[1], KEEP_ASKED - left[0], KEEP_ASKED - left[1], KEEP_ASKED, KEEP_TIMEOUT,
+                     keepers[0], keepers[1], lookups_left(keepers[0]), lookups_left(keepers[1])));
+    else
+      $display("credit_pair: engines %0d and %0d got all %0d results in %0d cycles while engines %0d and %0d kept %0d and %0d lookups without credit",
+               askers[0], askers[1], 2 * KEEP_ASKED, waited, keepers[0], keepers[1],
+               lookups_left(keepers[0]), lookups_left(keepers[1]));
+    foreach (keepers[i])
+      if (buffered[keepers[i]] != CREDITS)
+        fail($sformatf("credit_pair: engine %0d got %0d results with no credit returned, exactly %0d expected",
+                       keepers[i], buffered[keepers[i]], CREDITS));
+
+    // Credits back, then everything drains
+    foreach (keepers[i]) credit_rate[keepers[i]] = 100;
+    drain("credit pair");
+    check_counters("credit pair", 8'h04);
+  endtask
--- a/tb/lcf_fabric_tb.sv
+++ b/tb/lcf_fabric_tb.sv
@@ -35,6 +35,8 @@
   localparam int RSP_LATENCY_EXACT = 8;
   localparam int AXI_TIMEOUT       = 64;
 
+  `include "lcf_table_entries.svh"
+
   // ==========================================================================
   // Clocks
   // ==========================================================================
@@ -290,7 +292,7 @@
 
   initial begin
     for (int s = 0; s < SLICES; s++) begin
-      models[s] = new($sformatf("slice %0d model", s), ENTRIES);
+      models[s] = new($sformatf("slice %0d model", s), TABLE_ENTRIES);
       models[s].join_margin = 2;
       slice_sequence[s] = 0;
     end
@@ -1882,6 +1884,7 @@
   endtask
 
   `include "fabric/fabric_mend_runs.svh"
+  `include "fabric/fabric_pair_runs.svh"
 
   // Random traffic with backpressure and credit starvation
   task automatic test_random();
@@ -1925,6 +1928,7 @@
       "resets":       test_resets();
       "credit_hold":  test_credit_hold();
       "cfg_reset_held": test_cfg_reset_held();
+      "credit_pair":  test_credit_pair();
       "reset_sweep":  test_reset_sweep();
       "random":       test_random();
       "cfg_phase_hold": test_cfg_phase_hold();
