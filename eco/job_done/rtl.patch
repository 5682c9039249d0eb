--- a/rtl/gpe_ahb_regs.sv
+++ b/rtl/gpe_ahb_regs.sv
@@ -31,7 +31,7 @@
 
   // report from the core
   input  logic         report_valid,
-  input  logic [99:0]  report_word,
+  input  logic [100:0] report_word,
   input  logic         core_busy
 );
 
@@ -70,7 +70,11 @@
   logic         batch_done_set;
   logic         batch_done_clear;
   logic [3:0]   interrupt_sources;
-  logic [3:0]   interrupt_read;
+  logic [4:0]   interrupt_read;
+  logic         job_done_enable;
+  logic         job_done;
+  logic         job_done_set;
+  logic         job_done_clear;
 
   // ==========================================================================
   // Address phase
@@ -162,6 +166,14 @@
     end
   end
 
+  always_ff @(posedge fclk) begin
+    if (!frst_sync_n) begin
+      job_done_enable <= 1'b0;
+    end else if (data_write && (data_address == ADDRESS_INT_ENABLE)) begin
+      job_done_enable <= hwdata[4];
+    end
+  end
+
   // BATCH_DONE is set with the report registers' update and, like the
   // flags, a set wins over a write-1-to-clear in the same cycle.
   assign batch_done_set   = report_valid && report_word[99];
@@ -175,13 +187,25 @@
     end
   end
 
+  // JOB_DONE is set by the update of a job's last batch, marked in bit 100
+  assign job_done_set   = batch_done_set && report_word[100];
+  assign job_done_clear = data_write && (data_address == ADDRESS_INT_STATUS) && hwdata[1];
+
+  always_ff @(posedge fclk) begin
+    if (!frst_sync_n) begin
+      job_done <= 1'b0;
+    end else begin
+      job_done <= (job_done && !job_done_clear) || job_done_set;
+    end
+  end
+
   assign interrupt_sources = {batch_done, flags};
 
   always_ff @(posedge fclk) begin
     if (!frst_sync_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= |(interrupt_sources & int_enable);
+      irq <= |(interrupt_sources & int_enable) || (job_done && job_done_enable);
     end
   end
 
@@ -224,15 +248,15 @@
   end
 
   always_comb begin
-    interrupt_read = 4'd0;
+    interrupt_read = 5'd0;
     if (data_read && (data_address == ADDRESS_INT_ENABLE)) begin
-      interrupt_read = int_enable;
+      interrupt_read = {job_done_enable, int_enable};
     end
     if (data_read && (data_address == ADDRESS_INT_STATUS)) begin
-      interrupt_read = {3'd0, batch_done};
+      interrupt_read = {3'd0, job_done, batch_done};
     end
   end
 
-  assign hrdata = (data_read ? read_value : 32'd0) | {28'd0, interrupt_read};
+  assign hrdata = (data_read ? read_value : 32'd0) | {27'd0, interrupt_read};
 
 endmodule
--- a/rtl/gpe_ctrl.sv
+++ b/rtl/gpe_ctrl.sv
@@ -41,7 +41,7 @@
   // report to the fabric side
   input  logic         report_idle,
   output logic         report_send,
-  output logic [99:0]  report_word,
+  output logic [100:0] report_word,
   output logic         busy
 );
 
@@ -55,6 +55,8 @@
   logic [31:0]  batches_loaded;
   logic         batch_first_of_job;
   logic         output_first_of_job;
+  logic         batch_last_of_job;
+  logic         output_last_of_job;
   logic [1:0]   batches_in_flight;
   logic [31:0]  config_seed;
   logic [31:0]  config_batches;
@@ -175,6 +177,17 @@
     end
   end
 
+  // Job-end mark of the batch being loaded, taken with the term that ends
+  // the job. job_active is always set by a batch's last beat, since the job
+  // starts on its first.
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      batch_last_of_job <= 1'b0;
+    end else if (loaded_last) begin
+      batch_last_of_job <= job_active && (job_batches != '0) && (batches_loaded == job_batches);
+    end
+  end
+
   // ==========================================================================
   // Output side bookkeeping
   // ==========================================================================
@@ -206,13 +219,24 @@
     end
   end
 
+  // The job-end mark is taken while beat 0 waits, not on its accept, to keep
+  // m_axis_tready out of the cone. The load-side mark holds in that span
+  // because the next batch loads only after beat 0 is accepted.
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      output_last_of_job <= 1'b0;
+    end else if (out_first) begin
+      output_last_of_job <= batch_last_of_job;
+    end
+  end
+
   // ==========================================================================
   // Report word
   // ==========================================================================
 
   assign flag_events = {framing_event, noncanon_event, zero_den_event};
   assign report_send = report_pending || (flags_pending != 3'b000);
-  assign report_word = {report_pending, flags_pending, batches_done, carry_report};
+  assign report_word = {output_last_of_job, report_pending, flags_pending, batches_done, carry_report};
 
   // A new event in the cycle of a send stays pending for the next one
   always_ff @(posedge clk) begin
--- a/rtl/gpe_top.sv
+++ b/rtl/gpe_top.sv
@@ -75,7 +75,7 @@
   logic               config_held;
   logic               report_idle;
   logic               report_send;
-  logic [99:0]        report_word;
+  logic [100:0]       report_word;
   logic               busy;
 
   // fabric domain
@@ -87,7 +87,7 @@
   logic               config_pending;
   logic               config_held_fabric;
   logic               report_valid;
-  logic [99:0]        report_word_fabric;
+  logic [100:0]       report_word_fabric;
   logic               busy_fabric;
 
   // ==========================================================================
@@ -312,7 +312,7 @@
   );
 
   gpe_cdc_handshake #(
-    .WIDTH (100)
+    .WIDTH (101)
   ) u_report_cdc (
     .src_clk   (clk),
     .src_rst_n (core_rst_n),
