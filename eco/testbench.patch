testbench of revision 0x02: BIST_DONE in STATUS[4] with its enable in IRQ_ENABLE[4], and ID 0x4D500203

--- a/tb/muslin_tb.sv
+++ b/tb/muslin_tb.sv
@@ -23,6 +23,7 @@
   localparam bit [31:0] BUFFER_OVERFLOW = 32'h2;
   localparam bit [31:0] SYNC_IGNORED = 32'h4;
   localparam bit [31:0] LINE_DONE = 32'h8;
+  localparam bit [31:0] BIST_DONE = 32'h10;
   localparam bit [31:0] LINE_ACTIVE = 32'h100;
   localparam bit [31:0] IDLE = 32'h200;
 
@@ -166,6 +167,67 @@
     spi.read(address, data);
   endtask
 
+  // clk_core rising edges, counted so that a write can be placed in a given cycle
+  int core_edges = 0;
+  realtime core_edge_time = 0.0;
+  realtime core_cycle = 0.0;
+
+  always @(posedge clk_core) begin
+    if (core_edges > 0)
+      core_cycle = $realtime - core_edge_time;
+    core_edges++;
+    core_edge_time = $realtime;
+  end
+
+  int frame_edge = -1;
+
+  always @(spi.last_edge)
+    frame_edge = core_edges;
+
+  int irq_rises = 0;
+
+  always @(posedge irq)
+    irq_rises++;
+
+  // irq sampled mid-cycle, with the clk_core edge that launched its last rise and fall
+  int irq_rise_edge = -1;
+  int irq_fall_edge = -1;
+  int irq_falls = 0;
+  logic irq_sampled = 1'b0;
+
+  always @(negedge clk_core) begin
+    if (irq === 1'b1 && irq_sampled !== 1'b1)
+      irq_rise_edge = core_edges;
+    if (irq === 1'b0 && irq_sampled === 1'b1) begin
+      irq_fall_edge = core_edges;
+      irq_falls++;
+    end
+    irq_sampled = irq;
+  end
+
+  // the first clk_core edge that a write started now can be placed at
+  function automatic int first_write_edge();
+    return core_edges + $rtoi((spi.select_setup + 47.0 * 2.0 * spi.half_period) / core_cycle) + 2;
+  endfunction
+
+  // The last spi_sclk edge of the write falls 0.4 cycles after the given clk_core edge, away from
+  // both clock edges, so that writes placed alike reach the core after the same number of cycles.
+  task automatic write_at_edge(input bit [6:0] address, input bit [31:0] data, input int edge_number);
+    realtime lead;
+    realtime due;
+
+    lead = spi.select_setup + 47.0 * 2.0 * spi.half_period;
+    due = core_edge_time + (edge_number - core_edges + 0.4) * core_cycle;
+    if ($realtime > due - lead)
+      fail($sformatf("write of register 0x%02h due after clk_core edge %0d could not start in time (edge %0d)",
+                     address, edge_number, core_edges));
+    #(due - lead - $realtime);
+    spi.write(address, data);
+    if (frame_edge != edge_number)
+      fail($sformatf("write of register 0x%02h landed after clk_core edge %0d, placed after %0d", address,
+                     frame_edge, edge_number));
+  endtask
+
   task automatic expect_reg(input bit [6:0] address, input bit [31:0] mask, input bit [31:0] value,
                             input string what);
     bit [31:0] data;
@@ -208,8 +270,8 @@
     bit [31:0] data;
 
     reg_read(ID, data);
-    if (data[31:8] !== 24'h4D5001)
-      fail($sformatf("ID read 0x%08h at %0t, expected 0x4D5001nn", data, $realtime));
+    if (data[31:8] !== 24'h4D5002)
+      fail($sformatf("ID read 0x%08h at %0t, expected 0x4D5002nn", data, $realtime));
     num_tones = int'(data[7:0]);
     if (num_tones < 3 || num_tones > 5)
       fail($sformatf("ID gives NUM_TONES %0d", num_tones));
@@ -751,7 +813,7 @@
     expect_reg(UNWRAP_SHIFT, 32'hFFFF_FFFF, 32'h0, "UNWRAP_SHIFT after reset");
     for (int k = 0; k < num_tones; k++)
       expect_reg(TONE_FREQ + 7'(k), 32'hFFFF_FFFF, 32'h0, "TONE_FREQ after reset");
-    expect_reg(STATUS, 32'h30F, IDLE, "STATUS after reset");
+    expect_reg(STATUS, 32'h31F, IDLE, "STATUS after reset");
     expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after reset");
     expect_reg(BUFFER_LEVEL, 32'hFFFF_FFFF, 32'h0, "BUFFER_LEVEL after reset");
     expect_reg(REF_VALID, 32'hFFFF_FFFF, 32'h0, "REF_VALID after reset");
@@ -776,7 +838,7 @@
     reg_write(UNWRAP_SHIFT, 32'hFFFF_FFFF);
     expect_reg(UNWRAP_SHIFT, 32'hFFFF_FFFF, (32'h1 << (4 * (num_tones - 1))) - 1, "UNWRAP_SHIFT width");
     reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
-    expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, 32'hF, "IRQ_ENABLE width");
+    expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1F, "IRQ_ENABLE width");
     reg_write(TONE_FREQ + 7'(num_tones - 1), 32'hFFFF_FFFF);
     expect_reg(TONE_FREQ + 7'(num_tones - 1), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "TONE_FREQ width");
     reg_write(POINT_SAMPLES, 32'd10);
@@ -923,17 +985,31 @@
                      entry, data, $realtime, value));
   endtask
 
+  // clk_core edges from a placed write to the irq change that it causes: a clean BIST run's start
+  // to the rise from BIST_DONE, and a write to STATUS or IRQ_ENABLE to its fall or rise
+  int done_delay = -1;
+  int write_delay = -1;
+
   // memory BIST started while idle, then a scenario on the tested memories
   task automatic run_bist();
     bit [31:0] data;
     bit [31:0] srams;
     realtime start;
+    int start_edge;
+    int clear_edge;
+    int rises;
+    int falls;
 
     start_chip();
     sram_checks::enable_armed = 1'b1;
     srams = ((32'h1 << (2 * num_tones + 2)) - 1) << 16;
     expect_reg(BIST, 32'h7 | srams, 32'h0, "BIST before a run");
-    reg_write(BIST, 32'h1);
+    expect_reg(STATUS, 32'hFFFF_FFFF, IDLE, "STATUS before a run");
+    reg_write(IRQ_ENABLE, BIST_DONE);
+    expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, BIST_DONE, "IRQ_ENABLE with BIST_DONE alone");
+    rises = irq_rises;
+    start_edge = first_write_edge();
+    write_at_edge(BIST, 32'h1, start_edge);
     data_path_reset = 1'b1;
     start = spi.last_edge_time;
     reg_read(BIST, data);
@@ -949,6 +1025,9 @@
     reg_read(BIST, data);
     if (data[0] !== 1'b1)
       fail($sformatf("BIST read 0x%08h at %0t, ended before the table accesses had been checked", data, $realtime));
+    if (irq_rises != rises || irq !== 1'b0)
+      fail($sformatf("irq rose %0d times and is %b at %0t while BIST runs with BIST_DONE enabled", irq_rises - rises,
+                     irq, $realtime));
 
     // each SRAM port takes one access per cycle, so ten operations on each of 512 words keep BIST
     // busy for at least 5,120 cycles after the write, and the whole run takes about 5,134. The
@@ -965,31 +1044,79 @@
     $display("bist: BIST 0x%08h busy at 5110 cycles after the start, done at 5450", data);
     if (data[2:0] !== 3'b110 || (data & srams) !== 0)
       fail($sformatf("BIST read 0x%08h at %0t, expected DONE and PASS with no SRAM failing", data, $realtime));
+
+    // end of a passing run
+    expect_reg(STATUS, 32'hFFFF_FFFF, IDLE | BIST_DONE, "STATUS after a passing run");
+    if (irq_rises - rises != 1 || irq !== 1'b1)
+      fail($sformatf("irq rose %0d times and is %b at %0t after a run with BIST_DONE enabled, one rise expected",
+                     irq_rises - rises, irq, $realtime));
+    done_delay = irq_rise_edge - start_edge;
+    if (done_delay < 5110 || done_delay > 5450)
+      fail($sformatf("irq rose %0d cycles after the start, between the reads at 5110 and 5450 expected", done_delay));
+
+    // neither a data-path reset nor a write of 0 clears BIST_DONE
+    falls = irq_falls;
+    set_data_path_reset(1'b1);
+    expect_reg(STATUS, BIST_DONE, BIST_DONE, "STATUS in data-path reset");
+    set_data_path_reset(1'b0);
+    reg_write(STATUS, ~BIST_DONE);
+    expect_reg(STATUS, 32'hFFFF_FFFF, IDLE | BIST_DONE, "STATUS after a data-path reset and a write of 0 to BIST_DONE");
+    if (irq_falls != falls || irq !== 1'b1)
+      fail($sformatf("irq fell %0d times and is %b at %0t with BIST_DONE set and enabled", irq_falls - falls, irq,
+                     $realtime));
+
+    // write 1 to clear
+    clear_edge = first_write_edge();
+    write_at_edge(STATUS, BIST_DONE, clear_edge);
+    expect_reg(STATUS, 32'hFFFF_FFFF, IDLE, "STATUS after a write of 1 to BIST_DONE");
+    if (irq_falls - falls != 1 || irq !== 1'b0)
+      fail($sformatf("irq fell %0d times and is %b at %0t after BIST_DONE was cleared, one fall expected",
+                     irq_falls - falls, irq, $realtime));
+    write_delay = irq_fall_edge - clear_edge;
+    $display("bist: irq rose %0d cycles after the start and fell %0d cycles after the clear", done_delay,
+             write_delay);
+
     bist_faults();
     run_scenario("ref_flag_fall");
-  endtask
-
-  int irq_rises = 0;
 
-  always @(posedge irq)
-    irq_rises++;
+    // only the chip reset clears BIST_DONE and its enable
+    expect_reg(STATUS, BIST_DONE, BIST_DONE, "STATUS after a scenario with BIST_DONE set");
+    reg_write(IRQ_ENABLE, 32'h1F);
+    chip_reset(200.0);
+    expect_reg(STATUS, 32'hFFFF_FFFF, IDLE, "STATUS after chip reset");
+    expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after chip reset");
+    if (irq !== 1'b0)
+      fail($sformatf("irq %b at %0t after chip reset", irq, $realtime));
+    check_id();
+  endtask
 
-  // one BIST run through SPI, from the start to the first read that finds BUSY low
-  task automatic bist_expect(input bit [31:0] expected, input string what);
+  // One BIST run through SPI, from the start to the first read that finds BUSY low, after which
+  // BIST_DONE is set and irq has held its level. With clear_at_set, a write of 1 to BIST_DONE is
+  // placed by the delays of the first run in the cycle in which the run's end sets the bit. The set
+  // must win, so irq never falls, where a write one cycle early would drop irq for one cycle and a
+  // write one cycle late would clear the bit.
+  task automatic bist_expect(input bit [31:0] expected, input bit done_before, input bit irq_level,
+                             input bit clear_at_set, input string what);
     bit [31:0] data;
     realtime start;
+    int start_edge;
     int rises;
+    int falls;
     int changes;
     int srams;
 
     srams = 2 * num_tones + 2;
     rises = irq_rises;
+    falls = irq_falls;
     changes = sram_checks::enable_changes;
-    reg_write(BIST, 32'h1);
+    start_edge = first_write_edge();
+    write_at_edge(BIST, 32'h1, start_edge);
     data_path_reset = 1'b1;
     start = spi.last_edge_time;
     expect_reg(BIST, 32'hFFFF_FFFF, 32'h1, {what, ": BIST just after the start, BUSY alone"});
-    expect_reg(STATUS, 32'hFFFF_FFFF, IDLE, {what, ": STATUS while BIST runs"});
+    expect_reg(STATUS, 32'hFFFF_FFFF, done_before ? IDLE | BIST_DONE : IDLE, {what, ": STATUS while BIST runs"});
+    if (clear_at_set)
+      write_at_edge(STATUS, BIST_DONE, start_edge + done_delay - write_delay);
     reg_read(BIST, data);
     while (data[0] === 1'b1) begin
       if ($realtime - start > 6000.0 * core_period)
@@ -1003,21 +1130,22 @@
     if (data !== expected)
       fail($sformatf("%s: BIST read 0x%08h at %0t, expected 0x%08h", what, data, $realtime, expected));
     expect_reg(BIST, 32'hFFFF_FFFF, expected, {what, ": BIST read again"});
-    expect_reg(STATUS, 32'hFFFF_FFFF, IDLE, {what, ": STATUS after BIST"});
-    if (irq_rises != rises || irq !== 1'b0)
-      fail($sformatf("%s: irq rose %0d times during BIST and is %b at %0t, with every interrupt enabled and STATUS clear",
-                     what, irq_rises - rises, irq, $realtime));
+    expect_reg(STATUS, 32'hFFFF_FFFF, IDLE | BIST_DONE, {what, ": STATUS after BIST"});
+    if (irq_rises != rises || irq_falls != falls || irq !== irq_level)
+      fail($sformatf("%s: irq rose %0d and fell %0d times during BIST and is %b at %0t, steady at %b expected",
+                     what, irq_rises - rises, irq_falls - falls, irq, $realtime, irq_level));
     if (sram_checks::enable_changes - changes != 2 * srams || sram_checks::enable_errors != 0)
       fail($sformatf("%s: A_BIST_EN seen to change %0d times at the SRAMs, twice at each of %0d expected, %0d times next to an access",
                      what, sram_checks::enable_changes - changes, srams, sram_checks::enable_errors));
   endtask
 
   // a stuck cell in one table and one buffer bank must set exactly their FAIL bits and clear PASS,
-  // leave STATUS and irq alone, and a start after the cells are freed must clear the FAIL bits
+  // leave STATUS[3:0] alone, and a start after the cells are freed must clear the FAIL bits
   task automatic bist_faults();
     int table_index;
     int bank;
     bit [31:0] failing;
+    int enable_edge;
 
     table_index = 4;
     bank = 1;
@@ -1033,15 +1161,23 @@
     sram_checks::fault_value[1] = 1'b0;
     sram_checks::fault_macros = 0;
     sram_checks::fault_version++;
-    bist_expect(32'h2 | failing, "bist stuck cells");
+    bist_expect(32'h2 | failing, 1'b0, 1'b0, 1'b0, "bist stuck cells");
     if (sram_checks::fault_macros != 2)
       fail($sformatf("stuck cells placed in %0d SRAMs, 2 expected", sram_checks::fault_macros));
 
+    // enabling BIST_DONE, set by the failing run, raises irq as late as a clear makes it fall
+    enable_edge = first_write_edge();
+    write_at_edge(IRQ_ENABLE, 32'h1F, enable_edge);
+    expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1F, "IRQ_ENABLE with every enable");
+    if (irq !== 1'b1 || irq_rise_edge - enable_edge != write_delay)
+      fail($sformatf("irq %b at %0t, rose %0d cycles after the write of IRQ_ENABLE[4], %0d expected", irq, $realtime,
+                     irq_rise_edge - enable_edge, write_delay));
+
     sram_checks::fault_name[0] = "";
     sram_checks::fault_name[1] = "";
     sram_checks::fault_macros = 0;
     sram_checks::fault_version++;
-    bist_expect(32'h6, "bist after the stuck cells");
+    bist_expect(32'h6, 1'b1, 1'b1, 1'b1, "bist after the stuck cells");
     if (sram_checks::fault_macros != 0)
       fail($sformatf("stuck cells left in %0d SRAMs", sram_checks::fault_macros));
   endtask
