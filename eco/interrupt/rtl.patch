Interrupt ECO: INT_ENABLE and INT_STATUS registers and the irq output in gpe_ahb_regs and gpe_top.

--- a/rtl/gpe_ahb_regs.sv
+++ b/rtl/gpe_ahb_regs.sv
@@ -19,6 +19,7 @@
   output logic         hreadyout,
   output logic         hresp,
   output logic [31:0]  hrdata,
+  output logic         irq,
 
   // configuration to the core
   output logic         config_send,
@@ -41,6 +42,8 @@
   localparam logic [5:0] ADDRESS_BATCHES_DONE = 6'h03;
   localparam logic [5:0] ADDRESS_CARRY_NUM    = 6'h04;
   localparam logic [5:0] ADDRESS_CARRY_DEN    = 6'h05;
+  localparam logic [5:0] ADDRESS_INT_ENABLE   = 6'h06;
+  localparam logic [5:0] ADDRESS_INT_STATUS   = 6'h07;
 
   logic         transfer;
   logic         access_fault;
@@ -62,6 +65,15 @@
   logic         status_write;
   logic [2:0]   flags_set;
   logic [31:0]  read_value;
+  logic [3:0]   int_enable;
+  logic         batch_done;
+  logic         batch_done_set;
+  logic         batch_done_clear;
+  logic [3:0]   interrupt_sources;
+
+  // Kept as a net of its own: the interrupt registers were added to a routed
+  // layout, where these terms are ORed into the released read path.
+  (* keep *) logic [3:0] interrupt_read;
 
   // ==========================================================================
   // Address phase
@@ -142,6 +154,41 @@
   end
 
   // ==========================================================================
+  // Interrupt
+  // ==========================================================================
+
+  always_ff @(posedge fclk) begin
+    if (!frst_sync_n) begin
+      int_enable <= 4'd0;
+    end else if (data_write && (data_address == ADDRESS_INT_ENABLE)) begin
+      int_enable <= hwdata[3:0];
+    end
+  end
+
+  // BATCH_DONE is set with the report registers' update and, like the
+  // flags, a set wins over a write-1-to-clear in the same cycle.
+  assign batch_done_set   = report_valid && report_word[99];
+  assign batch_done_clear = data_write && (data_address == ADDRESS_INT_STATUS) && hwdata[0];
+
+  always_ff @(posedge fclk) begin
+    if (!frst_sync_n) begin
+      batch_done <= 1'b0;
+    end else begin
+      batch_done <= (batch_done && !batch_done_clear) || batch_done_set;
+    end
+  end
+
+  assign interrupt_sources = {batch_done, flags};
+
+  always_ff @(posedge fclk) begin
+    if (!frst_sync_n) begin
+      irq <= 1'b0;
+    end else begin
+      irq <= |(interrupt_sources & int_enable);
+    end
+  end
+
+  // ==========================================================================
   // Configuration transfer
   // ==========================================================================
 
@@ -179,6 +226,16 @@
     endcase
   end
 
-  assign hrdata = data_read ? read_value : 32'd0;
+  always_comb begin
+    interrupt_read = 4'd0;
+    if (data_read && (data_address == ADDRESS_INT_ENABLE)) begin
+      interrupt_read = int_enable;
+    end
+    if (data_read && (data_address == ADDRESS_INT_STATUS)) begin
+      interrupt_read = {3'd0, batch_done};
+    end
+  end
+
+  assign hrdata = (data_read ? read_value : 32'd0) | {28'd0, interrupt_read};
 
 endmodule
--- a/rtl/gpe_top.sv
+++ b/rtl/gpe_top.sv
@@ -33,6 +33,7 @@
   output logic          hreadyout,
   output logic          hresp,
   output logic [31:0]   hrdata,
+  output logic          irq,
 
   // scan
   input  logic          scan_en,
@@ -279,6 +280,7 @@
     .hreadyout        (hreadyout),
     .hresp            (hresp),
     .hrdata           (hrdata),
+    .irq              (irq),
     .config_send      (config_send),
     .config_word      (config_word),
     .config_idle      (config_idle),
