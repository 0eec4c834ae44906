Release 1.1, testbench: VERSION at 0x014 checked after each reset, in the first cycle after it
and under writes, with 0x018 and up still RAZ/WI. Applied with patch -p1 after version_rtl.patch.

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -50,6 +50,12 @@
 the four-state simulator. The simulator commands are in ``tools/``. Logs go
 to ``build/sim``.
 
+Release 1.1 runs this bench as a patched copy in ``build/eco/source``.
+``make eco-sim`` and ``make eco-sim-four-state`` run every run on it, with
+logs in ``build/eco/sim``, and ``make eco-sim-fault`` passes only when
+``registers``, ``fabric_reset`` and ``core_reset`` fail on a ``VERSION`` with
+a wrong minor field.
+
 ``make sim-reset-fault`` checks the bench itself. It copies the RTL to
 ``build/reset_fault``, ANDs ``cmd_ready``, ``inter_ready``, ``nbr_ready`` and
 ``pred_valid`` with ``rst_n`` in the copy's ``ciip_top``, and runs
@@ -134,15 +140,17 @@
        is held until its luma beats have left, and ``rst_n`` falls 0 to 9
        cycles after the set's last beat is taken, so that it acts before,
        during and after the load. After each pulse the streams restart at an
-       8x8 CU, which must match its vectors.
+       8x8 CU, which must match its vectors. ``VERSION`` is read while
+       ``rst_n`` is low and in the first ``hclk`` cycle after it rises.
      - R1, R3, R4, R5, S1, S3, S4
    * - ``fabric_reset``
      - ``short``
      - ``hresetn`` alone: after a ``CONFIG`` write (later CUs must use the
        default), during a waiting ``CU_DONE`` read with the streams running,
-       and twice with the bus idle. Each release is followed by a write in
-       the first cycle and a read in the next, or by a read in the first
-       cycle.
+       and four times with the bus idle. Each release is followed by a write
+       in the first cycle and a read in the next, or by a read in the first
+       cycle. ``VERSION`` is read in the first cycle after one release and
+       written in the first cycle after another, and read after the others.
      - R2
    * - ``backpressure``
      - ``short``
@@ -159,12 +167,16 @@
      - Late lines
    * - ``registers``
      - ``short``
-     - Reset values and writable bits of every register, unused offsets and
+     - Reset values and writable bits of every register, ``VERSION`` in the
+       first cycle after ``hresetn`` and after writes of ones and zeros
+       (OKAY, value kept, no other register changed, ``STATUS`` without
+       ``CONFIG_PENDING`` in the next cycle), unused offsets from 0x018 and
        their aliases, ``hsize`` and the byte address ignored, IDLE, BUSY and
        unselected transfers, a transfer behind another subordinate's wait
        state, pipelined write and read, ``CONFIG_PENDING`` after a write,
        ``CU_DONE`` after each CU and while CUs complete, and ERROR while the
-       core is in reset.
+       core is in reset. ``VERSION`` is read while the core is in reset and
+       in the first ``hclk`` cycle after ``rst_n`` rises.
      - Registers
    * - ``late_inter``
      - ``late_inter``
--- a/tb/ciip_tb.sv
+++ b/tb/ciip_tb.sv
@@ -20,8 +20,10 @@
   localparam logic [11:0] STATUS = 12'h008;
   localparam logic [11:0] CU_DONE = 12'h00c;
   localparam logic [11:0] SCRATCH = 12'h010;
+  localparam logic [11:0] VERSION = 12'h014;
   localparam logic [31:0] ID_VALUE = 32'h43494950;
   localparam logic [31:0] CONFIG_DEFAULT = 32'h00000001;
+  localparam logic [31:0] VERSION_VALUE = 32'h00010001;
 
   // Clocks and resets
   logic clk = 1'b0;
@@ -642,6 +644,12 @@
     join
   endtask
 
+  // Read VERSION in the first hclk cycle after rst_n rises
+  task automatic check_version_after_core_reset();
+    u_ahb.check(VERSION, VERSION_VALUE, "VERSION in the first hclk cycle after rst_n rose");
+    $display("[%0d] VERSION read in the first hclk cycle after rst_n rose", cycle);
+  endtask
+
   // CU_DONE read whose value may move while it waits for the core
   task automatic check_cu_done_range(input string why);
     logic [31:0] value;
@@ -1193,6 +1201,7 @@
     wait_pred(pred_offset[1] + 2);
     core_reset(20, 1, 1'b0, 7, nbr_offset[3] + 2, inter_offset[3] + 1,
                "prediction of CU 1 part-way, every stream running");
+    check_version_after_core_reset();
 
     // Command, neighbor packet and inter stream each stopped part-way
     wait_pred(pred_offset[3]);
@@ -1321,6 +1330,7 @@
         wait_cycles(10);
         u_ahb.check_error(CU_DONE, "CU_DONE read with rst_n low");
         u_ahb.check(ID, ID_VALUE, "ID during core reset");
+        u_ahb.check(VERSION, VERSION_VALUE, "VERSION during core reset");
         u_ahb.write(SCRATCH, 32'h5ca1ab1e);
         u_ahb.check(SCRATCH, 32'h5ca1ab1e, "SCRATCH during core reset");
         u_ahb.check(STATUS, 32'h00000003, "STATUS during core reset");
@@ -1337,6 +1347,7 @@
     join
     if (!done)
       fail("register accesses during the core reset had not finished before it ended");
+    check_version_after_core_reset();
     wait_config("core reset with a CONFIG write");
     core_config = config_of(other_cu);
     check_cu_done_range("CU_DONE after the core reset");
@@ -1363,9 +1374,11 @@
       fail($sformatf("SCRATCH written in the first cycle after hresetn read 0x%08h, expected 0x%08h", data, value));
     $display("[%0d] hresetn high, write and read in its first cycle", cycle);
     u_ahb.check(CONFIG, CONFIG_DEFAULT, "CONFIG after hresetn");
+    u_ahb.check(VERSION, VERSION_VALUE, "VERSION after hresetn");
   endtask
 
   task automatic run_fabric_reset();
+    logic [31:0] data;
     load_case("short");
     reset_both();
     set_traffic(20, 80);
@@ -1394,14 +1407,26 @@
 
     wait_pred(pred_offset[4] + 1);
     fabric_reset("streams running, bus idle");
-    begin
-      logic [31:0] data;
-      u_ahb.release_then_read(ID, data);
-      if (data !== ID_VALUE)
-        fail($sformatf("ID read in the first cycle after hresetn returned 0x%08h", data));
-      $display("[%0d] hresetn high, read in its first cycle", cycle);
-    end
+    u_ahb.release_then_read(ID, data);
+    if (data !== ID_VALUE)
+      fail($sformatf("ID read in the first cycle after hresetn returned 0x%08h", data));
+    $display("[%0d] hresetn high, read in its first cycle", cycle);
     u_ahb.check(SCRATCH, 32'd0, "SCRATCH after hresetn");
+
+    // VERSION read, and written, in the first cycle after hresetn
+    fabric_reset("streams running, bus idle");
+    u_ahb.release_then_read(VERSION, data);
+    if (data !== VERSION_VALUE)
+      fail($sformatf("VERSION read in the first cycle after hresetn returned 0x%08h", data));
+    $display("[%0d] hresetn high, VERSION read in its first cycle", cycle);
+    fabric_reset("streams running, bus idle");
+    u_ahb.write_then_read(VERSION, 32'hfffeffff, VERSION, data, 1'b1);
+    if (data !== VERSION_VALUE)
+      fail($sformatf("VERSION written in the first cycle after hresetn read 0x%08h", data));
+    $display("[%0d] hresetn high, VERSION written in its first cycle and read in the next", cycle);
+    u_ahb.check(SCRATCH, 32'd0, "SCRATCH after a VERSION write");
+    u_ahb.check(CONFIG, CONFIG_DEFAULT, "CONFIG after a VERSION write");
+
     fabric_reset("streams running, bus idle");
     fabric_release(32'h600dd00d);
     wait_pred(pred_offset[cu_count]);
@@ -1443,13 +1468,16 @@
   // Register accesses
   task automatic run_registers();
     logic [31:0] data;
-    logic [11:0] unused [0:9];
+    logic [11:0] unused [0:12];
     load_case("short");
 
     // Register block out of reset with the core still in reset
     rst_n = 1'b0;
     wait_cycles(8);
-    u_ahb.reset_release();
+    u_ahb.release_then_read(VERSION, data);
+    if (data !== VERSION_VALUE)
+      fail($sformatf("VERSION read in the first cycle after hresetn returned 0x%08h", data));
+    $display("[%0d] hresetn high, VERSION read in its first cycle", cycle);
     u_ahb.check(ID, ID_VALUE, "ID with the core in reset");
     u_ahb.check(STATUS, 32'h00000003, "STATUS with the core in reset");
     u_ahb.check_error(CU_DONE, "CU_DONE read with rst_n low");
@@ -1464,6 +1492,7 @@
     u_ahb.check(STATUS, 32'd0, "STATUS");
     u_ahb.check(CU_DONE, 32'd0, "CU_DONE");
     u_ahb.check(SCRATCH, 32'd0, "SCRATCH");
+    u_ahb.check(VERSION, VERSION_VALUE, "VERSION");
 
     // Writable bits
     u_ahb.write(ID, 32'hffffffff);
@@ -1482,6 +1511,23 @@
     u_ahb.check(SCRATCH, 32'hffffffff, "SCRATCH after writing ones");
     u_ahb.write(SCRATCH, 32'h5a5aa5a5);
     u_ahb.check(SCRATCH, 32'h5a5aa5a5, "SCRATCH");
+
+    // VERSION ignores writes, which reach no other register
+    u_ahb.write(VERSION, 32'hffffffff);
+    u_ahb.check(VERSION, VERSION_VALUE, "VERSION after writing ones");
+    u_ahb.write_then_read(VERSION, 32'h00000000, VERSION, data, 1'b0);
+    if (data !== VERSION_VALUE)
+      fail($sformatf("VERSION read in the cycle after a write to it returned 0x%08h", data));
+    u_ahb.write_then_read(VERSION, 32'h00000000, STATUS, data, 1'b0);
+    if (data !== 32'd0)
+      fail($sformatf("STATUS 0x%08h in the cycle after a VERSION write, expected 0", data));
+    u_ahb.check(ID, ID_VALUE, "ID after the VERSION writes");
+    u_ahb.check(CONFIG, 32'h00000071, "CONFIG after the VERSION writes");
+    u_ahb.check(STATUS, 32'd0, "STATUS after the VERSION writes");
+    u_ahb.check(SCRATCH, 32'h5a5aa5a5, "SCRATCH after the VERSION writes");
+    u_ahb.check(VERSION, VERSION_VALUE, "VERSION after writing zero");
+    $display("[%0d] VERSION writes ignored, other registers unchanged", cycle);
+
     u_ahb.write_then_read(CONFIG, 32'h00000000, STATUS, data, 1'b0);
     if (data[1] !== 1'b1)
       fail($sformatf("STATUS 0x%08h in the cycle after a CONFIG write, CONFIG_PENDING is not 1", data));
@@ -1490,11 +1536,15 @@
     $display("[%0d] register reset values and writable bits checked", cycle);
 
     // Unused offsets read zero and ignore writes, including aliases
-    for (int offset = 12'h014; offset < 12'h100; offset += 4) begin
+    for (int offset = 12'h018; offset < 12'h100; offset += 4) begin
       u_ahb.write(offset[11:0], 32'hffffffff);
       u_ahb.check(offset[11:0], 32'd0, $sformatf("unused offset 0x%03h", offset));
     end
-    unused = '{12'h100, 12'h200, 12'h400, 12'h404, 12'h410, 12'h800, 12'h804, 12'h810, 12'hc00, 12'hffc};
+    u_ahb.write_then_read(12'h018, 32'hffffffff, 12'h018, data, 1'b0);
+    if (data !== 32'd0)
+      fail($sformatf("unused offset 0x018 read 0x%08h in the cycle after a write to it", data));
+    unused = '{12'h100, 12'h200, 12'h400, 12'h404, 12'h410, 12'h414, 12'h800, 12'h804, 12'h810, 12'h814,
+               12'hc00, 12'hc14, 12'hffc};
     foreach (unused[i]) begin
       u_ahb.write(unused[i], 32'hffffffff);
       u_ahb.check(unused[i], 32'd0, $sformatf("unused offset 0x%03h", unused[i]));
@@ -1502,6 +1552,7 @@
     u_ahb.check(CONFIG, 32'd0, "CONFIG after the unused offsets");
     u_ahb.check(SCRATCH, 32'h5a5aa5a5, "SCRATCH after the unused offsets");
     u_ahb.check(ID, ID_VALUE, "ID after the unused offsets");
+    u_ahb.check(VERSION, VERSION_VALUE, "VERSION after the unused offsets");
     $display("[%0d] unused offsets checked", cycle);
 
     // hsize and the byte address are ignored
@@ -1553,8 +1604,10 @@
         u_ahb.check_error(CU_DONE, "CU_DONE read with rst_n low");
         u_ahb.check(SCRATCH, 32'h13579bdf, "SCRATCH during core reset");
         u_ahb.check(STATUS, 32'h00000003, "STATUS during core reset");
+        u_ahb.check(VERSION, VERSION_VALUE, "VERSION during core reset");
       end
     join
+    check_version_after_core_reset();
     wait_config("core reset");
     u_ahb.check(CU_DONE, 32'd0, "CU_DONE after the core reset");
   endtask
