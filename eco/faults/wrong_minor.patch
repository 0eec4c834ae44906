A deliberate test bug: VERSION reads 0x00010002, a wrong minor field. Planted with patch -p1 in the
patched copy that make eco-source writes, so the bench must fail on VERSION.

--- a/build/eco/source/rtl/ciip_regs.sv
+++ b/build/eco/source/rtl/ciip_regs.sv
@@ -33,7 +33,7 @@
   localparam logic [9:0]  ADDR_VERSION = 10'h005;
   localparam logic [31:0] ID_VALUE     = 32'h4349_4950;
   // Release 1.1: major 1 in [31:16], minor 1 in [15:0]
-  localparam logic [31:0] VERSION_VALUE = 32'h0001_0001;
+  localparam logic [31:0] VERSION_VALUE = 32'h0001_0002;
   localparam logic [2:0]  CONFIRM_CYCLES = 3'd4;
 
   typedef enum logic [1:0] {
