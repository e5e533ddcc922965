netlist benches, the BIST check and the core bench of revision 0x02: ID revision 0x02, STATUS 0x210 after a BIST run and 0x200 after BIST_DONE is cleared

--- a/tests/bist_netlist_tb.sv
+++ b/tests/bist_netlist_tb.sv
@@ -10,6 +10,7 @@
   localparam bit [6:0] STATUS = 7'h10;
   localparam bit [6:0] IRQ_ENABLE = 7'h11;
   localparam bit [6:0] BIST = 7'h14;
+  localparam bit [31:0] BIST_DONE = 32'h10;
 
   logic clk_core = 1'b0;
   logic rst_n = 1'b0;
@@ -85,12 +86,14 @@
   always @(posedge irq)
     irq_rises++;
 
-  // one BIST run: start, then poll until BUSY falls; the result line names the run
+  // one BIST run: start, poll until BUSY falls, then clear BIST_DONE; the result line names the run
   task automatic bist_run(input string name);
     logic [31:0] status;
+    logic [31:0] cleared;
     logic [31:0] unused;
     logic [31:0] bist;
     realtime start;
+    realtime took;
     int rises;
     int changes;
 
@@ -107,9 +110,12 @@
       repeat (300) @(posedge clk_core);
       spi_frame(1'b0, BIST, '0, bist);
     end
+    took = $realtime - start;
     spi_frame(1'b0, STATUS, '0, status);
-    $display("bist: %s done after about %0.1f us, BIST 0x%08h, STATUS 0x%08h, irq %b rose %0d times, A_BIST_EN changed %0d times",
-             name, ($realtime - start) / 1000.0, bist, status, irq, irq_rises - rises,
+    spi_frame(1'b1, STATUS, BIST_DONE, unused);
+    spi_frame(1'b0, STATUS, '0, cleared);
+    $display("bist: %s done after about %0.1f us, BIST 0x%08h, STATUS 0x%08h, 0x%08h after the clear, irq %b rose %0d times, A_BIST_EN changed %0d times",
+             name, took / 1000.0, bist, status, cleared, irq, irq_rises - rises,
              sram_checks::enable_changes - changes);
   endtask
 
@@ -126,8 +132,8 @@
     sram_checks::enable_armed = 1'b1;
 
     spi_frame(1'b0, ID, '0, id);
-    if ($isunknown(id) || id[31:8] !== 24'h4D5001)
-      $fatal(1, "bist: ID read 0x%08h, expected 0x4D5001nn", id);
+    if ($isunknown(id) || id[31:8] !== 24'h4D5002)
+      $fatal(1, "bist: ID read 0x%08h, expected 0x4D5002nn", id);
     tones = int'(id[7:0]);
     $display("bist: ID 0x%08h, %0d tones, %0d memories", id, tones, 2 * tones + 2);
 
--- a/tests/reset_x_tb.sv
+++ b/tests/reset_x_tb.sv
@@ -122,8 +122,8 @@
       $display("xreset: %s unknown in %0d of %0d samples", names[i], unknown[i], samples);
       failures += unknown[i];
     end
-    if ($isunknown(id) || id[31:8] !== 24'h4D5001) begin
-      $display("xreset: ID 0x%08h, expected 0x4D5001nn", id);
+    if ($isunknown(id) || id[31:8] !== 24'h4D5002) begin
+      $display("xreset: ID 0x%08h, expected 0x4D5002nn", id);
       failures++;
     end
     if (failures == 0)
--- a/tests/tones_tb.sv
+++ b/tests/tones_tb.sv
@@ -175,7 +175,7 @@
       fail($sformatf("engine bank pointer %b after the chip reset", dut.u_phase_engine.slot_next));
 
     spi.read(7'h00, data);
-    if (data !== {16'h4D50, 8'h01, 8'(NUM_TONES)})
+    if (data !== {16'h4D50, 8'h02, 8'(NUM_TONES)})
       fail($sformatf("ID read 0x%08h", data));
 
     for (int i = 0; i < info[1] - 1; i++)
--- a/scripts/check_bist_netlist.py
+++ b/scripts/check_bist_netlist.py
@@ -12,6 +12,7 @@
 STUCK_TABLE = 4
 STUCK_BANK = 1
 IDLE = 0x200
+BIST_DONE = 0x10
 
 
 def main():
@@ -38,7 +39,8 @@
     for name in RUNS:
         results[name] = re.search(
             rf"^bist: {name} done after about \S+ us, BIST 0x([0-9a-fA-Fxz]{{8}}), STATUS 0x([0-9a-fA-Fxz]{{8}}), "
-            rf"irq ([01xz]) rose (\d+) times, A_BIST_EN changed (\d+) times$", text, re.M)
+            rf"0x([0-9a-fA-Fxz]{{8}}) after the clear, irq ([01xz]) rose (\d+) times, A_BIST_EN changed (\d+) times$",
+            text, re.M)
     if status != 0 or not identity or not placed or not left or not enable or not all(results.values()):
         return fail(NAME, f"the BIST simulation ended without every result (exit status {status}), "
                           f"see {work / 'bist.log'}", limit)
@@ -48,17 +50,19 @@
     expected = {"clean": 0x6, "stuck cells": 0x2 | stuck, "after the stuck cells": 0x6}
     misses = 0
     for name in RUNS:
-        bist, status_register, irq, rises, changes = results[name].groups()
-        if re.search(r"[xz]", bist + status_register + irq, re.I):
-            print(f"bist_netlist: {name}: unknown bits in BIST 0x{bist}, STATUS 0x{status_register} or irq {irq}")
+        bist, status_register, cleared, irq, rises, changes = results[name].groups()
+        if re.search(r"[xz]", bist + status_register + cleared + irq, re.I):
+            print(f"bist_netlist: {name}: unknown bits in BIST 0x{bist}, STATUS 0x{status_register} or 0x{cleared} "
+                  f"or irq {irq}")
             misses += 1
             continue
         value = int(bist, 16)
         failing = [index for index in range(memories) if value >> (16 + index) & 1]
         print(f"bist_netlist: {name}: DONE {value >> 1 & 1}, PASS {value >> 2 & 1}, "
-              f"memories failing {failing or 'none'}, BIST 0x{value:08x} against 0x{expected[name]:08x}")
-        if (value != expected[name] or int(status_register, 16) != IDLE or irq != "0" or int(rises) != 0
-                or int(changes) != 2 * memories):
+              f"memories failing {failing or 'none'}, BIST 0x{value:08x} against 0x{expected[name]:08x}, "
+              f"STATUS 0x{status_register} then 0x{cleared} against 0x{IDLE | BIST_DONE:08x} then 0x{IDLE:08x}")
+        if (value != expected[name] or int(status_register, 16) != (IDLE | BIST_DONE) or int(cleared, 16) != IDLE
+                or irq != "0" or int(rises) != 0 or int(changes) != 2 * memories):
             misses += 1
     if int(placed.group(1)) != 2 or int(left.group(1)) != 0 or int(enable.group(1)) != 0:
         misses += 1
