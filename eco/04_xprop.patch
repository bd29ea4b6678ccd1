Four-state check of revision 2

The check expects ID 0x4C434602 and watches axi_bresp and axi_rresp on every
cycle, since they now come from registers. It writes and reads unmapped words
at the edges of the COUNT window and at the top of the map, and each must
answer a known SLVERR with read data 0, while every mapped access answers OKAY.

--- a/tests/xprop/lcf_fabric_xprop_tb.sv
+++ b/tests/xprop/lcf_fabric_xprop_tb.sv
@@ -19,6 +19,11 @@
   localparam int CHECK_CYCLES = 400;
   localparam int AXI_TIMEOUT  = 64;
 
+  // Unmapped words: the two spare counter words of the first and the last
+  // slice, the word after the COUNT window and the last word
+  localparam logic [11:0] UNMAPPED [6] = '{12'h118, 12'h11C, 12'h118 + 12'(32 * (SLICES - 1)),
+                                           12'h11C + 12'(32 * (SLICES - 1)), 12'h100 + 12'(32 * SLICES), 12'hFFC};
+
   // ==========================================================================
   // Clocks
   // ==========================================================================
@@ -88,11 +93,14 @@
     int    width;
   } port_t;
 
-  logic [ENGINES*2+PORTS*2+5-1:0] controls;
-  port_t                          control_ports [7];
+  logic [ENGINES*2+PORTS*2+9-1:0] controls;
+  port_t                          control_ports [9];
 
+  // The response codes come from cfg-reset registers, so they are judged on
+  // every cycle and not only while a response is valid.
   assign controls = {eng_req_ready, eng_rsp_valid, cop_req_valid, cop_rsp_ready,
-                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid};
+                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid,
+                     axi_bresp, axi_rresp};
 
   initial begin
     control_ports[0] = '{"eng_req_ready", ENGINES};
@@ -102,6 +110,8 @@
     control_ports[4] = '{"axi_awready, axi_wready, axi_arready", 3};
     control_ports[5] = '{"axi_bvalid", 1};
     control_ports[6] = '{"axi_rvalid", 1};
+    control_ports[7] = '{"axi_bresp", 2};
+    control_ports[8] = '{"axi_rresp", 2};
   end
 
   // ==========================================================================
@@ -144,10 +154,22 @@
 
   // Inputs change and handshakes are judged at the falling edge of the AXI
   // clock, half a cycle away from the edge that takes a transfer.
-  int          read_words   = 0;
-  int          unknown_data = 0;
+  int          read_words      = 0;
+  int          unknown_data    = 0;
+  int          wrong_responses = 0;
   logic [31:0] read_value;
-  int          faults       = 0;
+  int          faults          = 0;
+
+  // Register map
+  function automatic bit mapped(input logic [11:0] address);
+    int offset = int'({address[11:2], 2'b00}) - 'h100;
+    if (address < 12'h010) return 1'b1;
+    return offset >= 0 && offset < 32 * SLICES && offset % 32 < 4 * 6;
+  endfunction
+
+  function automatic logic [1:0] expected_response(input logic [11:0] address);
+    return mapped(address) ? 2'b00 : 2'b10;
+  endfunction
 
   task automatic axi_read(input logic [11:0] address);
     int  waited = 0;
@@ -174,6 +196,10 @@
       if ($isunknown({axi_rdata, axi_rresp})) begin
         unknown_data++;
         $error("xprop: read of 0x%03h returns %h, response %b", address, axi_rdata, axi_rresp);
+      end else if (axi_rresp !== expected_response(address) || (!mapped(address) && axi_rdata !== '0)) begin
+        wrong_responses++;
+        $error("xprop: read of 0x%03h returns %h, response %b, expected %b", address, axi_rdata, axi_rresp,
+               expected_response(address));
       end
     end
     @(negedge axi_clk);
@@ -205,8 +231,10 @@
     end
     if (waited >= AXI_TIMEOUT) begin
       $error("xprop: write of 0x%03h has no answer after %0d cfg cycles", address, AXI_TIMEOUT);
-    end else if ($isunknown(axi_bresp)) begin
-      $error("xprop: write of 0x%03h gives response %b", address, axi_bresp);
+    end else if (axi_bresp !== expected_response(address)) begin
+      wrong_responses++;
+      $error("xprop: write of 0x%03h gives response %b, expected %b", address, axi_bresp,
+             expected_response(address));
     end
     @(negedge axi_clk);
     axi_awvalid = 1'b0;
@@ -231,7 +259,7 @@
     // counter is read back while the monitor runs.
     // The ID word shows that the register path works at all
     axi_read(12'h000);
-    if (read_value !== 32'h4C43_4601) begin
+    if (read_value !== 32'h4C43_4602) begin
       faults++;
       $error("xprop: ID reads %h", read_value);
     end
@@ -242,6 +270,14 @@
         axi_read(12'h100 + 12'(32 * s + 4 * k));
       end
     end
+
+    // The unmapped words answer SLVERR, and the mapped accesses after them
+    // answer OKAY again. The write data is CTRL's reset value, so that a
+    // write decoded onto CTRL leaves every slice enabled.
+    foreach (UNMAPPED[i]) begin
+      axi_write(UNMAPPED[i], 32'h0000_00FF);
+      axi_read(UNMAPPED[i]);
+    end
     axi_write(12'h00C, 32'h1);
     axi_read(12'h100);
 
@@ -255,9 +291,10 @@
       $error("xprop: engine ports not open, eng_req_ready %h", eng_req_ready);
     end
 
-    $display("xprop: %0d core cycles checked, %0d with an unknown control output, %0d words read, %0d unknown",
-             cycles, unknown_hits, read_words, unknown_data);
-    if (unknown_hits != 0 || unknown_data != 0 || faults != 0 || read_words != 3 + SLICES * 6 + 1) begin
+    $display("xprop: %0d core cycles checked, %0d with an unknown control output, %0d words read, %0d unknown, %0d wrong responses",
+             cycles, unknown_hits, read_words, unknown_data, wrong_responses);
+    if (unknown_hits != 0 || unknown_data != 0 || wrong_responses != 0 || faults != 0 ||
+        read_words != 3 + SLICES * 6 + $size(UNMAPPED) + 1) begin
       $error("xprop: FAIL");
     end else begin
       $display("xprop: PASS");
