ID register revision 3

The ID register reads 0x4C434603, so that software can tell revision 3 from
revision 2.

--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -45,7 +45,7 @@
   localparam logic [1:0]  RESP_OKAY        = 2'b00;
   localparam logic [1:0]  RESP_SLVERR      = 2'b10;
 
-  localparam logic [31:0] ID_VALUE         = 32'h4C43_4602;
+  localparam logic [31:0] ID_VALUE         = 32'h4C43_4603;
   localparam logic [7:0]  CTRL_RESET       = 8'hFF;
 
   logic        aw_held;
