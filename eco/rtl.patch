--- a/rtl/muslin_pkg.sv
+++ b/rtl/muslin_pkg.sv
@@ -20,7 +20,7 @@
 
   // identification and reset values
   localparam logic [15:0] ID_DEVICE           = 16'h4D50;
-  localparam logic [7:0]  ID_REVISION         = 8'h01;
+  localparam logic [7:0]  ID_REVISION         = 8'h02;
   localparam logic [15:0] LINE_POINTS_RESET   = 16'd1000;
   localparam logic [12:0] POINT_SAMPLES_MIN   = 13'd50;
   localparam logic [12:0] POINT_SAMPLES_MAX   = 13'd4096;
@@ -34,6 +34,7 @@
   localparam int STATUS_BUFFER_OVERFLOW = 1;
   localparam int STATUS_SYNC_IGNORED    = 2;
   localparam int STATUS_LINE_DONE       = 3;
+  localparam int STATUS_BIST_DONE       = 4;
   localparam int STATUS_LINE_ACTIVE     = 8;
   localparam int STATUS_IDLE            = 9;
 
--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -61,6 +61,10 @@
   logic [31:0]                scratch_q;
 
   logic [3:0]  status_q;
+  logic        bist_done_q;
+  logic        bist_done_rise;
+  logic        status_bist_done_q;
+  logic        irq_enable_bist_done_q;
   logic [3:0]  status_set;
   logic [3:0]  status_clear;
   logic        irq_next;
@@ -203,7 +207,7 @@
 
   assign status_clear = write_status ? reg_wdata[3:0] : 4'd0;
   assign idle         = !line_active && !engine_busy && !port_busy && buffer_level == 11'd0;
-  assign irq_next     = |(status_q & irq_enable_q);
+  assign irq_next     = |(status_q & irq_enable_q) || (status_bist_done_q && irq_enable_bist_done_q);
 
   // the status bits and irq are clocked only when an event, a clear or a new irq level is due
   assign status_change = (|status_set) | write_status | (irq_next != irq);
@@ -225,6 +229,24 @@
     end
   end
 
+  // end of a BIST run. These bits are made from spare flops on the free clock,
+  // so they hold their value by an enable and not behind a clock gate.
+  assign bist_done_rise = bist_done && !bist_done_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bist_done_q            <= 1'b0;
+      status_bist_done_q     <= 1'b0;
+      irq_enable_bist_done_q <= 1'b0;
+    end else begin
+      bist_done_q        <= bist_done;
+      status_bist_done_q <= bist_done_rise || (status_bist_done_q && !(write_status && reg_wdata[STATUS_BIST_DONE]));
+      if (write_irq_enable) begin
+        irq_enable_bist_done_q <= reg_wdata[STATUS_BIST_DONE];
+      end
+    end
+  end
+
   // BIST start pulse, which also opens the BIST clock
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -288,10 +310,14 @@
       ADDR_UNWRAP_SHIFT:  reg_rdata[4*NUM_TONES-5:0] = unwrap_q;
       ADDR_STATUS: begin
         reg_rdata[3:0]                = status_q;
+        reg_rdata[STATUS_BIST_DONE]   = status_bist_done_q;
         reg_rdata[STATUS_LINE_ACTIVE] = line_active;
         reg_rdata[STATUS_IDLE]        = idle;
       end
-      ADDR_IRQ_ENABLE:    reg_rdata[3:0] = irq_enable_q;
+      ADDR_IRQ_ENABLE: begin
+        reg_rdata[3:0]              = irq_enable_q;
+        reg_rdata[STATUS_BIST_DONE] = irq_enable_bist_done_q;
+      end
       ADDR_BUFFER_LEVEL:  reg_rdata[10:0] = buffer_level;
       ADDR_REF_VALID: begin
         reg_rdata[NUM_TONES-1:0]   = ref_valid[0];
