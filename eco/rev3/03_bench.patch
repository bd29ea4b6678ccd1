Fabric testbench for revision 3
The bench expects ID 0x4C434603, and a write answers OKAY only at CTRL, STATUS and
COUNT_CLEAR, while reads keep the codes of revision 2. The new run axi_read_only checks
that writes to ID, the COUNT words, the gaps and unmapped words change no register.

--- a/tb/fabric/fabric_tb_pkg.sv
+++ b/tb/fabric/fabric_tb_pkg.sv
@@ -11,7 +11,7 @@
   localparam logic [11:0] REG_STATUS      = 12'h008;
   localparam logic [11:0] REG_COUNT_CLEAR = 12'h00C;
   localparam logic [11:0] REG_COUNT_BASE  = 12'h100;
-  localparam logic [31:0] ID_VALUE        = 32'h4C434602;
+  localparam logic [31:0] ID_VALUE        = 32'h4C434603;
   localparam logic [31:0] CTRL_DEFAULT    = 32'h000000FF;
   localparam int          COUNT_STRIDE    = 32;
   localparam int          COUNT_KINDS     = 6;
@@ -39,10 +39,21 @@
     return offset >= 0 && offset < lcf_pkg::SLICES * COUNT_STRIDE && offset % COUNT_STRIDE < 4 * COUNT_KINDS;
   endfunction
 
-  function automatic logic [1:0] expected_response(logic [11:0] address);
+  // Words that a write acts on (CTRL, STATUS and COUNT_CLEAR)
+  function automatic bit writable(logic [11:0] address);
+    return address[11:4] == '0 && address[3:2] != 2'b00;
+  endfunction
+
+  function automatic logic [1:0] read_response(logic [11:0] address);
     return mapped(address) ? RESP_OKAY : RESP_SLVERR;
   endfunction
 
+  // A write of ID, of a COUNT word or of an unmapped word is ignored and
+  // answers SLVERR.
+  function automatic logic [1:0] write_response(logic [11:0] address);
+    return writable(address) ? RESP_OKAY : RESP_SLVERR;
+  endfunction
+
   function automatic string response_name(logic [1:0] code);
     case (code)
       2'b00:   return "OKAY";
--- a/tb/lcf_fabric_tb.sv
+++ b/tb/lcf_fabric_tb.sv
@@ -838,15 +838,15 @@
       data  = axi_rdata;
       if (hs_b) begin
         if (!(aw_done && w_done)) fail("AXI write response before its address and data were taken");
-        if (axi_bresp !== expected_response(waddr))
+        if (axi_bresp !== write_response(waddr))
           fail($sformatf("AXI write of 0x%03h (wstrb %04b) answered %s, expected %s", waddr, wstrb,
-                         response_name(axi_bresp), response_name(expected_response(waddr))));
+                         response_name(axi_bresp), response_name(write_response(waddr))));
       end
       if (hs_r) begin
         if (!ar_done) fail("AXI read data before its address was taken");
-        if (axi_rresp !== expected_response(raddr))
+        if (axi_rresp !== read_response(raddr))
           fail($sformatf("AXI read of 0x%03h answered %s, expected %s", raddr, response_name(axi_rresp),
-                         response_name(expected_response(raddr))));
+                         response_name(read_response(raddr))));
         if (!mapped(raddr) && data !== 32'h0)
           fail($sformatf("AXI read of unmapped 0x%03h returned 0x%08h, expected 0", raddr, data));
       end
@@ -1971,7 +1971,7 @@
 
   function automatic void note_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
     logic [11:0] word = {address[11:2], 2'b00};
-    if (!mapped(address) || !strobe[0]) return;
+    if (!writable(address) || !strobe[0]) return;
     if (word == REG_CTRL)   ctrl_expect   = data[7:0];
     if (word == REG_STATUS) status_expect = status_expect & ~data[7:0];
   endfunction
@@ -2031,18 +2031,18 @@
   function automatic void check_write_response(axi_seen_t seen, logic [11:0] address, string what);
     if (!seen.b)
       fail($sformatf("%s: write of 0x%03h not answered", what, address));
-    else if (seen.bresp !== expected_response(address))
+    else if (seen.bresp !== write_response(address))
       fail($sformatf("%s: write of 0x%03h answered %s, expected %s", what, address, response_name(seen.bresp),
-                     response_name(expected_response(address))));
+                     response_name(write_response(address))));
   endfunction
 
   function automatic void check_read_response(axi_seen_t seen, logic [11:0] address, logic [31:0] expected,
                                               string what);
     if (!seen.r)
       fail($sformatf("%s: read of 0x%03h not answered", what, address));
-    else if (seen.rresp !== expected_response(address) || seen.rdata !== expected)
+    else if (seen.rresp !== read_response(address) || seen.rdata !== expected)
       fail($sformatf("%s: read of 0x%03h answered %s data 0x%08h, expected %s data 0x%08h", what, address,
-                     response_name(seen.rresp), seen.rdata, response_name(expected_response(address)), expected));
+                     response_name(seen.rresp), seen.rdata, response_name(read_response(address)), expected));
   endfunction
 
   // A read response held while the next read address is taken and a write
@@ -2068,9 +2068,9 @@
     while ((held < RESPONSE_HOLD || !second_taken || !write_answered) && held < AXI_TIMEOUT) begin
       axi_step(seen);
       held++;
-      if (!reported && (!seen.rvalid || seen.rresp !== expected_response(first) || seen.rdata !== first_data)) begin
+      if (!reported && (!seen.rvalid || seen.rresp !== read_response(first) || seen.rdata !== first_data)) begin
         fail($sformatf("%s, cycle %0d: rvalid %b %s data 0x%08h, expected %s data 0x%08h", what, held, seen.rvalid,
-                       response_name(seen.rresp), seen.rdata, response_name(expected_response(first)), first_data));
+                       response_name(seen.rresp), seen.rdata, response_name(read_response(first)), first_data));
         reported = 1'b1;
       end
       second_taken |= seen.ar;
@@ -2112,9 +2112,9 @@
     while ((held < RESPONSE_HOLD || !address_taken || !data_taken || !read_answered) && held < AXI_TIMEOUT) begin
       axi_step(seen);
       held++;
-      if (!reported && (!seen.bvalid || seen.bresp !== expected_response(first))) begin
+      if (!reported && (!seen.bvalid || seen.bresp !== write_response(first))) begin
         fail($sformatf("%s, cycle %0d: bvalid %b %s, expected %s", what, held, seen.bvalid, response_name(seen.bresp),
-                       response_name(expected_response(first))));
+                       response_name(write_response(first))));
         reported = 1'b1;
       end
       address_taken |= seen.aw;
@@ -2156,10 +2156,10 @@
       read_held  |= seen.rvalid;
       waited++;
     end
-    if (!write_held || !read_held || seen.bresp !== expected_response(held) || seen.rresp !== expected_response(held))
-      fail($sformatf("responses of 0x%03h before the cfg reset: bvalid %b %s, rvalid %b %s, expected %s", held,
-                     seen.bvalid, response_name(seen.bresp), seen.rvalid, response_name(seen.rresp),
-                     response_name(expected_response(held))));
+    if (!write_held || !read_held || seen.bresp !== write_response(held) || seen.rresp !== read_response(held))
+      fail($sformatf("responses of 0x%03h before the cfg reset: bvalid %b %s, rvalid %b %s, expected %s and %s",
+                     held, seen.bvalid, response_name(seen.bresp), seen.rvalid, response_name(seen.rresp),
+                     response_name(write_response(held)), response_name(read_response(held))));
 
     pulse(1'b0, 1'b1, 0, 16, 0.3);
     ctrl_expect = CTRL_DEFAULT[7:0];
@@ -2257,6 +2257,137 @@
     expect_read(REG_CTRL, CTRL_DEFAULT, "CTRL after cfg reset");
   endtask
 
+  // ==========================================================================
+  // Writes to read-only and unmapped words
+  // ==========================================================================
+
+  // Stale beats of these slices set STATUS bits that STRAY_DATA would clear,
+  // and CTRL holds the inverse of its byte 0, so a write of it that took
+  // effect anywhere shows.
+  localparam logic [7:0] STALE_SLICES = 8'h5A;
+  localparam logic [7:0] CTRL_HELD    = ~STRAY_DATA[7:0];
+
+  // Data of an ignored write, far from any count
+  function automatic logic [31:0] ignored_data(logic [11:0] address);
+    return {address, 12'hFFF, STRAY_DATA[7:0]};
+  endfunction
+
+  task automatic expect_register(logic [11:0] address, string what);
+    expect_read(address, expected_read(address), what);
+  endtask
+
+  task automatic expect_counters(string what, logic [7:0] slices);
+    for (int s = 0; s < SLICES; s++)
+      for (int k = 0; k < COUNT_KINDS; k++)
+        if (slices[s]) expect_register(count_address(s, k), what);
+  endtask
+
+  task automatic expect_registers(string what);
+    expect_register(REG_ID, what);
+    expect_register(REG_CTRL, what);
+    expect_register(REG_STATUS, what);
+    expect_register(REG_COUNT_CLEAR, what);
+    expect_counters(what, 8'hFF);
+  endtask
+
+  // A write that must answer SLVERR and change nothing, then the word
+  // itself, CTRL and STATUS read back
+  task automatic ignored_write(logic [11:0] address, logic [3:0] strobe = 4'hF);
+    string what = $sformatf("after the write of 0x%03h", address);
+    axi_write(address, ignored_data(address), strobe);
+    expect_register(address, what);
+    expect_register(REG_CTRL, what);
+    expect_register(REG_STATUS, what);
+  endtask
+
+  task automatic test_axi_read_only();
+    logic [11:0] unmapped [$] = '{12'h010, 12'h0F3, 12'h0FC, 12'h200, 12'hA08, 12'hC01, 12'hFF4, 12'hFFC, 12'hFFF};
+    logic [11:0] address;
+    logic [31:0] value;
+    bit          ok, same;
+
+    // Counters, STATUS and CTRL away from their reset values
+    cop_auto = 1'b1;
+    all_engines(GEN_RANDOM, 60);
+    core_wait(30);
+    stop_engines();
+    for (int s = 0; s < SLICES; s++)
+      if (STALE_SLICES[s]) cop_send_stale(s % COPS, {3'(s), 6'(40 + s)}, 2'(s));
+    drain("read-only traffic");
+    for (int s = 0; s < SLICES; s++)
+      if (count_lookup[s] == 0) fail($sformatf("slice %0d saw no lookup, so a cleared counter would not show", s));
+    if ((status_expect & STALE_SLICES) != STALE_SLICES)
+      fail($sformatf("STATUS expected 0x%02h after the stale beats, without all of 0x%02h", status_expect,
+                     STALE_SLICES));
+    axi_write(REG_CTRL, {24'hFFFFFF, CTRL_HELD});
+    note_write(REG_CTRL, {24'hFFFFFF, CTRL_HELD}, 4'hF);
+    expect_registers("before the ignored writes");
+
+    // Writable words answer OKAY, also with low address bits and without byte 0
+    axi_write(12'h006, {24'h0, CTRL_HELD});
+    axi_write(12'h00B, 32'hFFFF_FF00);
+    axi_write(12'h00D, 32'hFFFF_FFFE);
+    axi_write(REG_CTRL, 32'h0000_0000, 4'h0);
+    axi_write(REG_STATUS, 32'hFFFF_FFFF, 4'hE);
+    axi_write(REG_COUNT_CLEAR, 32'hFFFF_FFFF, 4'h0);
+    expect_register(REG_CTRL, "after writes that change nothing");
+    expect_register(REG_STATUS, "after writes that change nothing");
+    expect_counters("after writes that change nothing", 8'h01);
+
+    // ID
+    ignored_write(REG_ID);
+    ignored_write(12'h003);
+    ignored_write(12'h001, 4'h0);
+    axi_access(1'b1, REG_ID, ignored_data(REG_ID), 1'b1, REG_ID, value, ok, same);
+    if (!ok || !same || value !== ID_VALUE)
+      fail($sformatf("ID read beside its write gave 0x%08h (ok %b same %b)", value, ok, same));
+    expect_counters("after the writes of ID", 8'h01);
+
+    // Each slice's COUNT words and the two gaps behind them, at varying low
+    // address bits
+    for (int s = 0; s < SLICES; s++) begin
+      for (int offset = 0; offset < COUNT_STRIDE; offset += 4) begin
+        address = REG_COUNT_BASE + 12'(s * COUNT_STRIDE + offset + (s + offset / 4) % 4);
+        ignored_write(address);
+      end
+      expect_counters($sformatf("after the writes of slice %0d's COUNT window", s), 8'h1 << s);
+    end
+    address = count_address(5, COUNT_FILL);
+    axi_access(1'b1, address, ignored_data(address), 1'b1, address, value, ok, same);
+    if (!ok || !same || value !== expected_read(address))
+      fail($sformatf("read of 0x%03h beside its write gave 0x%08h, expected 0x%08h (ok %b same %b)", address,
+                     value, expected_read(address), ok, same));
+    axi_write(count_address(2, COUNT_STALE), ignored_data(count_address(2, COUNT_STALE)), 4'h1);
+    axi_write(12'h1BC, ignored_data(12'h1BC), 4'hE);
+
+    // Unmapped words, among them every word one address bit away from CTRL,
+    // STATUS and COUNT_CLEAR outside the COUNT window
+    for (int bit_index = 4; bit_index < 12; bit_index++)
+      for (int word = 1; word < 4; word++)
+        if (bit_index != 8) unmapped.push_back(12'(4 * word) ^ 12'(1 << bit_index));
+    foreach (unmapped[i]) ignored_write(unmapped[i]);
+
+    // Codes held while the next write is taken, OKAY and SLVERR in both orders
+    held_write(REG_ID, ignored_data(REG_ID), REG_CTRL, {24'h0, CTRL_HELD}, count_address(1, COUNT_STALE));
+    held_write(REG_STATUS, 32'hFFFF_FF00, count_address(7, COUNT_RESULT), ignored_data(count_address(7, COUNT_RESULT)),
+               REG_ID);
+    held_write(12'h13C, ignored_data(12'h13C), REG_COUNT_CLEAR, 32'hFFFF_FFFE, 12'h13C);
+    held_read(count_address(3, COUNT_LOOKUP), REG_STATUS, count_address(3, COUNT_LOOKUP),
+              ignored_data(count_address(3, COUNT_LOOKUP)));
+    expect_registers("after the unmapped writes and the held responses");
+
+    // A core reset changes no code
+    fork
+      pulse(1'b1, 1'b0, 60, 0, 0.4);
+      begin
+        core_wait(12);
+        axi_write(count_address(4, COUNT_MERGE), ignored_data(count_address(4, COUNT_MERGE)));
+        axi_write(REG_COUNT_CLEAR, 32'hFFFF_FFFE);
+        if (core_rst_n) fail("core reset ended before the writes inside it");
+      end
+    join
+  endtask
+
   initial begin
     longint limit = 60000;
     #(period_ns * real'(limit));
@@ -2279,6 +2410,7 @@
       "random":       test_random();
       "cfg_phase_hold": test_cfg_phase_hold();
       "axi_map":      test_axi_map();
+      "axi_read_only": test_axi_read_only();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     total = errors;
