Release 1.1, RTL: a read-only VERSION register at AHB-Lite offset 0x014 that reads 0x00010001
(major 1 in [31:16], minor 1 in [15:0]). Applied with patch -p1 to a copy of rtl/ by make eco-source.

--- a/rtl/ciip_regs.sv
+++ b/rtl/ciip_regs.sv
@@ -30,7 +30,10 @@
   localparam logic [9:0]  ADDR_STATUS  = 10'h002;
   localparam logic [9:0]  ADDR_CU_DONE = 10'h003;
   localparam logic [9:0]  ADDR_SCRATCH = 10'h004;
+  localparam logic [9:0]  ADDR_VERSION = 10'h005;
   localparam logic [31:0] ID_VALUE     = 32'h4349_4950;
+  // Release 1.1: major 1 in [31:16], minor 1 in [15:0]
+  localparam logic [31:0] VERSION_VALUE = 32'h0001_0001;
   localparam logic [2:0]  CONFIRM_CYCLES = 3'd4;
 
   typedef enum logic [1:0] {
@@ -194,6 +197,7 @@
       ADDR_CONFIG:  read_value = {25'd0, config_w_force, 3'd0, config_fuse_en};
       ADDR_STATUS:  read_value = {30'd0, config_pending, config_needed_synced};
       ADDR_SCRATCH: read_value = scratch;
+      ADDR_VERSION: read_value = VERSION_VALUE;
       default:      read_value = 32'd0;
     endcase
     if (write_pending & (write_addr == word_addr)) begin
