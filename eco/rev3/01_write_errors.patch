SLVERR on writes to read-only registers

A write to ID or to any mapped COUNT word answers SLVERR and is still
ignored. Only CTRL, STATUS and COUNT_CLEAR answer a write with OKAY. The
write response register keeps its name and its load on an issued write, and
only the value it loads changes.

--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -69,7 +69,7 @@
   logic        w_clk;
   logic        r_clk;
   logic        open_last;
-  logic        write_unmapped;
+  logic        write_refused;
   logic        read_unmapped;
   logic        write_error;
   logic        read_error;
@@ -118,14 +118,16 @@
     end
   end
 
-  // Write response code, held with bvalid
-  assign write_unmapped = unmapped(aw_addr);
+  // Write response code, held with bvalid. Only CTRL, STATUS and
+  // COUNT_CLEAR take a write, so a write to ID or a COUNT word is refused
+  // as an unmapped one is.
+  assign write_refused = !((aw_addr[9:2] == '0) && (aw_addr[1:0] != '0));
 
   always_ff @(posedge cfg_clk) begin
     if (!cfg_rst_n) begin
       write_error <= 1'b0;
     end else if (write_go) begin
-      write_error <= write_unmapped;
+      write_error <= write_refused;
     end
   end
 
