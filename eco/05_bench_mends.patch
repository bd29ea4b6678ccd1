Testbench runs for a port without credit and for held AXI writes

The slice run credit_hold and the fabric run credit_hold give one engine
port no credit while it misses on 44 lines, then check that the other three
ports of its slice are served. The fabric run cfg_reset_held takes a write
behind an unanswered write response, and a read behind an unanswered read
response, and checks that a cfg reset drops them without effect or response.

--- /dev/null
+++ b/tb/slice/lcf_slice_mend_runs.svh
@@ -0,0 +1,78 @@
+// ============================================================================
+// lcf_slice_mend_runs.svh
+// Slice test sequence for a port without credit
+// ============================================================================
+
+  // ==========================================================================
+  // One port holding its results
+  // ==========================================================================
+
+  // Port 1 returns no credit and misses on as many lines as the entries and
+  // its credits cover. Without a bound on the entries of that port its
+  // waiters would keep every entry and stop the other ports.
+  localparam int HOLD_PORT    = 1;
+  localparam int HOLD_SETTLE  = 600;
+  localparam int HOLD_OTHERS  = 6;
+  localparam int HOLD_TIMEOUT = 1500;
+
+  task automatic run_credit_hold();
+    int  others [3] = '{0, 2, 3};
+    int  start [4];
+    int  served [3];
+    int  taken;
+    int  waited = 0;
+    bit  done   = 1'b0;
+
+    cop_latency_min  = 2;
+    cop_latency_max  = 21;
+    credit_delay_min = 1;
+    credit_delay_max = 4;
+    for (int p = 0; p < 4; p++) begin
+      start[p] = results_on[p];
+    end
+    taken = accepted[HOLD_PORT];
+
+    // Port 1 alone, every lookup a miss
+    starve[HOLD_PORT] = 1'b1;
+    for (int i = 0; i < ENTRIES + CREDITS; i++) begin
+      lookup(HOLD_PORT, new_line(), random_below(8));
+    end
+    wait_cycles(HOLD_SETTLE);
+    taken = accepted[HOLD_PORT] - taken;
+    $display("credit_hold: port %0d handed over %0d of %0d lookups and got %0d results, %0d wait with no credit",
+             HOLD_PORT, taken, ENTRIES + CREDITS, results_on[HOLD_PORT] - start[HOLD_PORT],
+             model.open_waiters(HOLD_PORT));
+    if (results_on[HOLD_PORT] - start[HOLD_PORT] != CREDITS) begin
+      fail($sformatf("credit_hold: port %0d got %0d results in %0d cycles, its %0d credits expected",
+                     HOLD_PORT, results_on[HOLD_PORT] - start[HOLD_PORT], HOLD_SETTLE, CREDITS));
+    end
+
+    // The other ports on new lines
+    foreach (others[i]) begin
+      for (int k = 0; k < HOLD_OTHERS; k++) begin
+        lookup(others[i], new_line(), random_below(8));
+      end
+    end
+    while (!done && waited < HOLD_TIMEOUT) begin
+      wait_cycles(1);
+      waited++;
+      done = 1'b1;
+      foreach (others[i]) begin
+        served[i] = results_on[others[i]] - start[others[i]];
+        if (served[i] < HOLD_OTHERS) begin
+          done = 1'b0;
+        end
+      end
+    end
+    if (!done) begin
+      fail($sformatf("credit_hold: ports 0, 2 and 3 got %0d, %0d and %0d of their %0d results in %0d cycles while port %0d held %0d lookups without credit",
+                     served[0], served[1], served[2], HOLD_OTHERS, HOLD_TIMEOUT, HOLD_PORT,
+                     model.open_waiters(HOLD_PORT)));
+    end else begin
+      $display("credit_hold: ports 0, 2 and 3 got all %0d results in %0d cycles", 3 * HOLD_OTHERS, waited);
+    end
+
+    // Port 1 returns its credits and drains
+    starve[HOLD_PORT] = 1'b0;
+    drain("credit hold");
+  endtask
--- a/tb/lcf_slice_tb.sv
+++ b/tb/lcf_slice_tb.sv
@@ -923,6 +923,7 @@
   // ==========================================================================
 
   `include "slice/lcf_slice_runs.svh"
+  `include "slice/lcf_slice_mend_runs.svh"
 
   // ==========================================================================
   // Start and finish
@@ -980,6 +981,7 @@
       "pool":     run_pool();
       "random":   run_random();
       "reset":    run_reset();
+      "credit_hold": run_credit_hold();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
 
--- /dev/null
+++ b/tb/fabric/fabric_mend_runs.svh
@@ -0,0 +1,361 @@
+// ============================================================================
+// fabric_mend_runs.svh
+// Fabric tests of a creditless engine and held AXI transfers
+// ============================================================================
+
+  // ==========================================================================
+  // One engine holding its results
+  // ==========================================================================
+
+  // Engine 5 (slice 1, port 1) returns no credit and misses on as many lines
+  // as the entries and its credits cover. Its waiters must not keep every
+  // entry of the slice, or engines 4, 6 and 7 stop with it.
+  localparam int HOLD_ENGINE  = 5;
+  localparam int HOLD_SETTLE  = 600;
+  localparam int HOLD_OTHERS  = 6;
+  localparam int HOLD_TIMEOUT = 1500;
+
+  // Lookups of an engine not yet answered, taken or not
+  function automatic int lookups_left(int e);
+    return eng_queue[e].size() + int'(eng_valid_next[e]) + models[e / PORTS].open_waiters(e % PORTS);
+  endfunction
+
+  task automatic test_credit_hold();
+    int others [3] = '{4, 6, 7};
+    int left [3];
+    int waited     = 0;
+    bit done       = 1'b0;
+
+    cop_auto       = 1'b1;
+    cop_delay_min  = 2;
+    cop_delay_span = 22;
+    for (int p = 0; p < COPS; p++) cop_ready_rate[p] = 100;
+
+    // Engine 5 alone, every lookup a miss
+    credit_rate[HOLD_ENGINE] = 0;
+    for (int i = 0; i < ENTRIES + CREDITS; i++)
+      lookup(HOLD_ENGINE, 3'(i % 8), {4'h9, 1'b0, 21'(i), 2'(i % 4)});
+    core_wait(HOLD_SETTLE);
+    $display("credit_hold: engine %0d got %0d results, %0d of its %0d lookups wait with no credit",
+             HOLD_ENGINE, buffered[HOLD_ENGINE], lookups_left(HOLD_ENGINE), ENTRIES + CREDITS);
+    if (buffered[HOLD_ENGINE] != CREDITS)
+      fail($sformatf("credit_hold: engine %0d got %0d results in %0d cycles, its %0d credits expected",
+                     HOLD_ENGINE, buffered[HOLD_ENGINE], HOLD_SETTLE, CREDITS));
+
+    // Engines 4, 6 and 7 on new lines
+    foreach (others[i])
+      for (int k = 0; k < HOLD_OTHERS; k++)
+        lookup(others[i], 3'(k), {4'h9, 1'b1, 2'(i), 19'(k), 2'((k + i) % 4)});
+    while (!done && waited < HOLD_TIMEOUT) begin
+      core_wait(1);
+      waited++;
+      done = 1'b1;
+      foreach (others[i]) begin
+        left[i] = lookups_left(others[i]);
+        if (left[i] != 0) done = 1'b0;
+      end
+    end
+    if (!done)
+      fail($sformatf("credit_hold: engines 4, 6 and 7 got %0d, %0d and %0d of their %0d results in %0d cycles while engine %0d held %0d lookups without credit",
+                     HOLD_OTHERS - left[0], HOLD_OTHERS - left[1], HOLD_OTHERS - left[2], HOLD_OTHERS,
+                     HOLD_TIMEOUT, HOLD_ENGINE, lookups_left(HOLD_ENGINE)));
+    else
+      $display("credit_hold: engines 4, 6 and 7 got all %0d results in %0d cycles", 3 * HOLD_OTHERS, waited);
+
+    // Engine 5 returns its credits and drains
+    credit_rate[HOLD_ENGINE] = 100;
+    drain("credit hold");
+    check_counters("credit hold", 8'h02);
+  endtask
+
+  // ==========================================================================
+  // Transfers held behind an unanswered response across a cfg reset
+  // ==========================================================================
+
+  localparam int         HELD_SLICE   = 3;
+  localparam int         HELD_WAIT    = 4;
+  localparam int         DROP_WATCH   = 24;
+  localparam int         GRANT_PROBES = 64;
+  localparam logic [7:0] CTRL_SET     = 8'h7F;
+  localparam logic [7:0] CTRL_STOPPED = 8'h00;
+
+  typedef struct {
+    bit          aw, w, b, ar, r;
+    bit          bvalid, rvalid;
+    logic [1:0]  rresp;
+    logic [31:0] rdata;
+  } bus_seen_t;
+
+  // Hand-driven master. Valids drop once taken, readies stay as set.
+  task automatic bus_claim();
+    while (axi_busy) axi_tick();
+    axi_busy = 1'b1;
+    axi_tick();
+    while (!cfg_rst_n || cfg_low_edges > 0) axi_tick();
+  endtask
+
+  task automatic bus_step(output bus_seen_t seen);
+    #(drive_ns / 4.0);
+    seen.aw     = axi_awvalid && axi_awready;
+    seen.w      = axi_wvalid && axi_wready;
+    seen.b      = axi_bvalid && axi_bready;
+    seen.ar     = axi_arvalid && axi_arready;
+    seen.r      = axi_rvalid && axi_rready;
+    seen.bvalid = axi_bvalid;
+    seen.rvalid = axi_rvalid;
+    seen.rresp  = axi_rresp;
+    seen.rdata  = axi_rdata;
+    axi_tick();
+    if (seen.aw) axi_awvalid = 1'b0;
+    if (seen.w)  axi_wvalid  = 1'b0;
+    if (seen.ar) axi_arvalid = 1'b0;
+  endtask
+
+  task automatic bus_write(logic [11:0] address, logic [31:0] data, string what);
+    bus_seen_t seen;
+    bit        address_taken = 1'b0, data_taken = 1'b0;
+    int        waited = 0;
+    axi_awaddr  = address;
+    axi_awvalid = 1'b1;
+    axi_wdata   = data;
+    axi_wstrb   = 4'hF;
+    axi_wvalid  = 1'b1;
+    while (!(address_taken && data_taken) && waited < AXI_TIMEOUT) begin
+      bus_step(seen);
+      address_taken |= seen.aw;
+      data_taken    |= seen.w;
+      waited++;
+    end
+    if (!(address_taken && data_taken)) begin
+      fail($sformatf("%s: write of 0x%03h not taken in %0d cfg cycles (address %b data %b)", what, address,
+                     AXI_TIMEOUT, address_taken, data_taken));
+      axi_awvalid = 1'b0;
+      axi_wvalid  = 1'b0;
+    end
+  endtask
+
+  task automatic bus_wait_response(bit write, string what);
+    bus_seen_t seen;
+    int        waited = 0;
+    do begin
+      bus_step(seen);
+      waited++;
+    end while (!(write ? seen.bvalid : seen.rvalid) && waited < AXI_TIMEOUT);
+    if (!(write ? seen.bvalid : seen.rvalid))
+      fail($sformatf("%s: no %s response in %0d cfg cycles", what, write ? "write" : "read", AXI_TIMEOUT));
+  endtask
+
+  // A read taken and answered at once, beside whatever the write channel holds
+  task automatic bus_read(logic [11:0] address, logic [31:0] expected, string what);
+    bus_seen_t seen;
+    int        waited = 0;
+    axi_araddr  = address;
+    axi_arvalid = 1'b1;
+    axi_rready  = 1'b1;
+    do begin
+      bus_step(seen);
+      waited++;
+    end while (!seen.r && waited < AXI_TIMEOUT);
+    axi_arvalid = 1'b0;
+    axi_rready  = 1'b0;
+    if (!seen.r)
+      fail($sformatf("%s: read of 0x%03h not answered in %0d cfg cycles", what, address, AXI_TIMEOUT));
+    else if (seen.rdata !== expected || seen.rresp !== 2'b00)
+      fail($sformatf("%s: read of 0x%03h gave 0x%08h (rresp %b), expected 0x%08h", what, address, seen.rdata,
+                     seen.rresp, expected));
+  endtask
+
+  // cfg reset with both readies low, then both high. The slave had taken the
+  // held transfers, so none of them may be answered.
+  task automatic bus_reset_watch(string what);
+    bus_seen_t seen;
+    int        bvalid_cycles = 0, rvalid_cycles = 0;
+    axi_bready = 1'b0;
+    axi_rready = 1'b0;
+    pulse(1'b0, 1'b1, 0, 16, 0.3);
+    axi_tick();
+    axi_bready = 1'b1;
+    axi_rready = 1'b1;
+    for (int i = 0; i < DROP_WATCH; i++) begin
+      bus_step(seen);
+      bvalid_cycles += int'(seen.bvalid);
+      rvalid_cycles += int'(seen.rvalid);
+    end
+    axi_bready = 1'b0;
+    axi_rready = 1'b0;
+    axi_busy   = 1'b0;
+    if (bvalid_cycles != 0 || rvalid_cycles != 0)
+      fail($sformatf("%s: axi_bvalid in %0d and axi_rvalid in %0d of %0d cfg cycles after the cfg reset, none expected for dropped transfers",
+                     what, bvalid_cycles, rvalid_cycles, DROP_WATCH));
+  endtask
+
+  // A CTRL write left unanswered, a second write taken behind it, a read of
+  // the register the second write would change, then the cfg reset
+  task automatic reset_held_write(logic [11:0] address, logic [31:0] data, logic [7:0] ctrl,
+                                  logic [11:0] check_address, logic [31:0] check_value, string what);
+    bus_seen_t seen;
+    bus_claim();
+    axi_bready = 1'b0;
+    bus_write(REG_CTRL, {24'h0, ctrl}, what);
+    bus_wait_response(1'b1, what);
+    bus_write(address, data, what);
+    repeat (HELD_WAIT) bus_step(seen);
+    bus_read(check_address, check_value, {what, ", second write held"});
+    bus_reset_watch(what);
+  endtask
+
+  // A read left unanswered and a second read address taken behind it
+  task automatic reset_held_read(logic [11:0] first, logic [31:0] first_value, logic [11:0] second, string what);
+    bus_seen_t seen;
+    bit        taken  = 1'b0;
+    int        waited = 0;
+    bus_claim();
+    axi_rready  = 1'b0;
+    axi_araddr  = first;
+    axi_arvalid = 1'b1;
+    bus_wait_response(1'b0, what);
+    if (axi_rdata !== first_value)
+      fail($sformatf("%s: held read of 0x%03h shows 0x%08h, expected 0x%08h", what, first, axi_rdata, first_value));
+    axi_araddr  = second;
+    axi_arvalid = 1'b1;
+    while (!taken && waited < AXI_TIMEOUT) begin
+      bus_step(seen);
+      taken |= seen.ar;
+      waited++;
+    end
+    if (!taken) begin
+      fail($sformatf("%s: read address 0x%03h not taken while the first response waited", what, second));
+      axi_arvalid = 1'b0;
+    end
+    repeat (HELD_WAIT) bus_step(seen);
+    bus_reset_watch(what);
+  endtask
+
+  // Lone lookups, one a core cycle over slices 0 to 6 in turn, each with its
+  // handshake cycle. Slice 7 is left out, since CTRL_SET disables it.
+  logic [27:0] grant_probe_lines   [$];
+  int          grant_probe_engines [$];
+  longint      grant_probe_taken   [int];
+  bit          grant_probe_watch = 1'b0;
+  int          grant_probe_serial = 0;
+
+  initial begin
+    forever begin
+      @(evaluated);
+      if (grant_probe_watch)
+        for (int e = 0; e < ENGINES; e++)
+          if (eng_req_valid[e] && eng_req_ready[e])
+            grant_probe_taken[int'(eng_req_data[REQ_BITS*e +: LINE_BITS])] = cycle;
+    end
+  end
+
+  task automatic grant_probes(int count);
+    for (int i = 0; i < count; i++) begin
+      int          s    = i % 7;
+      int          e    = s * PORTS + (i / 7) % PORTS;
+      logic [27:0] line = {4'hA, 3'(s), 19'(grant_probe_serial), 2'(i % 4)};
+      lookup(e, 3'(i % 8), line);
+      grant_probe_lines.push_back(line);
+      grant_probe_engines.push_back(e);
+      grant_probe_serial++;
+      core_wait(1);
+    end
+  endtask
+
+  // Each probe must reach its coprocessor port in exactly the lone latency
+  task automatic check_grant_probes(int mark, string what);
+    int late = 0;
+    foreach (grant_probe_lines[i]) begin
+      logic [27:0] line = grant_probe_lines[i];
+      int          e    = grant_probe_engines[i];
+      longint      sent = -1;
+      for (int k = mark; k < request_log.size() && sent < 0; k++)
+        if (request_log[k].line == line) sent = request_log[k].first_valid;
+      if (sent < 0 || !grant_probe_taken.exists(int'(line))) begin
+        fail($sformatf("%s: lookup of line 0x%07h on engine %0d sent no line request", what, line, e));
+      end else if (int'(sent - grant_probe_taken[int'(line)]) != REQ_LATENCY_EXACT) begin
+        late++;
+        if (late <= 4)
+          fail($sformatf("%s: lone lookup on engine %0d (slice %0d) taken at cycle %0d reached cop_req_valid after %0d cycles, exactly %0d expected, so its slice stopped granting",
+                         what, e, e / PORTS, grant_probe_taken[int'(line)], int'(sent - grant_probe_taken[int'(line)]),
+                         REQ_LATENCY_EXACT));
+      end
+    end
+    $display("%s: %0d lone lookups around the cfg reset, %0d of them late", what, grant_probe_lines.size(), late);
+    grant_probe_lines.delete();
+    grant_probe_engines.delete();
+    grant_probe_taken.delete();
+  endtask
+
+  // Counters and STATUS cleared, the models with them, once traffic is done
+  task automatic counts_restart();
+    axi_write(REG_COUNT_CLEAR, 32'h1);
+    axi_write(REG_STATUS, 32'hFF);
+    for (int s = 0; s < SLICES; s++) models[s].reset();
+    clear_counts();
+  endtask
+
+  task automatic test_cfg_reset_held();
+    int          mark;
+    logic [31:0] lookups;
+    string       what;
+
+    cop_auto = 1'b1;
+
+    // Slice 3 counts four lookups
+    for (int q = 0; q < PORTS; q++) lookup(HELD_SLICE * PORTS + q, 3'(q), {4'hB, 3'(HELD_SLICE), 19'(q), 2'(q)});
+    drain("held write setup");
+    check_counters("held write setup", 8'h08);
+    lookups = 32'(count_lookup[HELD_SLICE]);
+
+    // COUNT_CLEAR held behind the response of a CTRL write
+    what = "COUNT_CLEAR held across a cfg reset";
+    reset_held_write(REG_COUNT_CLEAR, 32'h1, CTRL_DEFAULT[7:0], count_address(HELD_SLICE, COUNT_LOOKUP), lookups,
+                     what);
+    expect_read(count_address(HELD_SLICE, COUNT_LOOKUP), lookups, {what, ": lookups counter of slice 3"});
+    check_counters(what, 8'h08);
+    counts_restart();
+
+    // STATUS write of ones held the same way
+    what = "STATUS write held across a cfg reset";
+    cop_send_stale(1, {3'(HELD_SLICE), 6'd20}, 2'd1);
+    core_wait(30);
+    expect_read(REG_STATUS, {24'h0, status_expect}, {what, ": STATUS before"});
+    if (!status_expect[HELD_SLICE]) fail($sformatf("%s: the stale beat did not set STATUS bit %0d", what, HELD_SLICE));
+    reset_held_write(REG_STATUS, 32'hFF, CTRL_DEFAULT[7:0], REG_STATUS, {24'h0, status_expect}, what);
+    expect_read(REG_STATUS, {24'h0, status_expect}, {what, ": STATUS bit 3"});
+    counts_restart();
+
+    // CTRL write that would disable every slice, held while lone lookups run
+    what = "CTRL write held across a cfg reset";
+    axi_write(REG_CTRL, {24'h0, CTRL_SET});
+    expect_read(REG_CTRL, {24'h0, CTRL_SET}, {what, ": CTRL before"});
+    core_wait(20);
+    mark              = request_log.size();
+    grant_probe_watch = 1'b1;
+    fork
+      reset_held_write(REG_CTRL, {24'h0, CTRL_STOPPED}, CTRL_SET, REG_CTRL, {24'h0, CTRL_SET}, what);
+      begin
+        while (!axi_bvalid) core_wait(1);
+        grant_probes(GRANT_PROBES);
+      end
+    join
+    expect_read(REG_CTRL, CTRL_DEFAULT, {what, ": CTRL"});
+    drain(what);
+    grant_probe_watch = 1'b0;
+    check_grant_probes(mark, what);
+
+    // Slice 7, disabled by CTRL_SET, serves again
+    lookup(7 * PORTS + 2, 3'd6, {4'hB, 3'd7, 19'h7FFFF, 2'd2});
+    core_wait(100);
+    if (lookups_left(7 * PORTS + 2) != 0) fail($sformatf("%s: slice 7 still disabled after the cfg reset", what));
+    drain({what, ", slice 7"});
+    check_counters(what, 8'h80);
+    counts_restart();
+
+    // Read held behind an unanswered read response
+    what = "read held across a cfg reset";
+    reset_held_read(REG_CTRL, CTRL_DEFAULT, REG_ID, what);
+    expect_read(REG_ID, ID_VALUE, {what, ": ID"});
+    check_counters("cfg_reset_held");
+  endtask
--- a/tb/lcf_fabric_tb.sv
+++ b/tb/lcf_fabric_tb.sv
@@ -1881,6 +1881,8 @@
     check_counters("cfg_phase hold");
   endtask
 
+  `include "fabric/fabric_mend_runs.svh"
+
   // Random traffic with backpressure and credit starvation
   task automatic test_random();
     int credit_choices [4] = '{0, 5, 30, 100};
@@ -1921,6 +1923,8 @@
       "shared_stale": test_shared_stale();
       "axi":          test_axi();
       "resets":       test_resets();
+      "credit_hold":  test_credit_hold();
+      "cfg_reset_held": test_cfg_reset_held();
       "reset_sweep":  test_reset_sweep();
       "random":       test_random();
       "cfg_phase_hold": test_cfg_phase_hold();
