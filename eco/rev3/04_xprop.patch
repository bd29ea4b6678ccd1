Four-state check of revision 3

The check expects ID 0x4C434603 and SLVERR on every write outside CTRL,
STATUS and COUNT_CLEAR. It also writes ID and the first and the last COUNT
word, and each write must answer a known SLVERR.

--- a/tests/xprop/lcf_fabric_xprop_tb.sv
+++ b/tests/xprop/lcf_fabric_xprop_tb.sv
@@ -24,6 +24,9 @@
   localparam logic [11:0] UNMAPPED [6] = '{12'h118, 12'h11C, 12'h118 + 12'(32 * (SLICES - 1)),
                                            12'h11C + 12'(32 * (SLICES - 1)), 12'h100 + 12'(32 * SLICES), 12'hFFC};
 
+  // Read-only words: ID and the first and the last COUNT word
+  localparam logic [11:0] READ_ONLY [3] = '{12'h000, 12'h100, 12'h114 + 12'(32 * (SLICES - 1))};
+
   // ==========================================================================
   // Clocks
   // ==========================================================================
@@ -171,6 +174,11 @@
     return mapped(address) ? 2'b00 : 2'b10;
   endfunction
 
+  // Only CTRL, STATUS and COUNT_CLEAR take a write
+  function automatic logic [1:0] expected_write_response(input logic [11:0] address);
+    return (address >= 12'h004 && address < 12'h010) ? 2'b00 : 2'b10;
+  endfunction
+
   task automatic axi_read(input logic [11:0] address);
     int  waited = 0;
     bit  taken  = 1'b0;
@@ -231,10 +239,10 @@
     end
     if (waited >= AXI_TIMEOUT) begin
       $error("xprop: write of 0x%03h has no answer after %0d cfg cycles", address, AXI_TIMEOUT);
-    end else if (axi_bresp !== expected_response(address)) begin
+    end else if (axi_bresp !== expected_write_response(address)) begin
       wrong_responses++;
       $error("xprop: write of 0x%03h gives response %b, expected %b", address, axi_bresp,
-             expected_response(address));
+             expected_write_response(address));
     end
     @(negedge axi_clk);
     axi_awvalid = 1'b0;
@@ -259,7 +267,7 @@
     // counter is read back while the monitor runs.
     // The ID word shows that the register path works at all
     axi_read(12'h000);
-    if (read_value !== 32'h4C43_4602) begin
+    if (read_value !== 32'h4C43_4603) begin
       faults++;
       $error("xprop: ID reads %h", read_value);
     end
@@ -271,13 +279,17 @@
       end
     end
 
-    // The unmapped words answer SLVERR, and the mapped accesses after them
-    // answer OKAY again. The write data is CTRL's reset value, so that a
-    // write decoded onto CTRL leaves every slice enabled.
+    // The unmapped words and the writes to read-only words answer SLVERR,
+    // and the accesses after them answer OKAY again. The write data is
+    // CTRL's reset value, so that a write decoded onto CTRL leaves every
+    // slice enabled.
     foreach (UNMAPPED[i]) begin
       axi_write(UNMAPPED[i], 32'h0000_00FF);
       axi_read(UNMAPPED[i]);
     end
+    foreach (READ_ONLY[i]) begin
+      axi_write(READ_ONLY[i], 32'h0000_00FF);
+    end
     axi_write(12'h00C, 32'h1);
     axi_read(12'h100);
 
