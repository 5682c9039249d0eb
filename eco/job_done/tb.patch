Job-done ECO: the testbench models JOB_DONE_ENABLE, JOB_DONE and the job-end mark of each report in every run, and adds the job-done tests.

--- a/tb/gpe_tb.sv
+++ b/tb/gpe_tb.sv
@@ -214,6 +214,7 @@
     logic [31:0] den;
     bit          may_be_lost;
     bit          barrier;
+    bit          job_end;
   } report_t;
 
   report_t     report_history[$];
@@ -228,6 +229,7 @@
     entry.den         = '0;
     entry.may_be_lost = 1'b0;
     entry.barrier     = 1'b1;
+    entry.job_end     = 1'b0;
     report_history.push_back(entry);
   endfunction
 
@@ -285,47 +287,53 @@
 
   // INT_ENABLE is unknown from the first edge that samples frst_n low until
   // the reset clears it at the third
-  logic [3:0] int_enable       = 4'd0;
+  logic [4:0] int_enable       = 5'd0;
   bit         int_enable_known = 1'b0;
 
-  // BATCH_DONE comes with the report and has the flags' latency. A report
-  // caught by a fabric reset can land after it, so a clear is not trusted
-  // until batch_done_quiet_ns.
-  bit  batch_done_value     = 1'b0;
-  bit  batch_done_unknown   = 1'b0;
-  real batch_done_last_set  = -1000.0;
-  real batch_done_any_until = 0.0;
-  real batch_done_quiet_ns  = 0.0;
+  // BATCH_DONE and JOB_DONE (INT_STATUS bits 0 and 1) come with the report
+  // and have the flags' latency. A report caught by a fabric reset can land
+  // after it, so a clear is not trusted until done_quiet_ns.
+  localparam string DONE_NAMES [2] = '{"BATCH_DONE", "JOB_DONE"};
+
+  bit  done_value    [2] = '{0, 0};
+  bit  done_unknown  [2] = '{0, 0};
+  real done_last_set [2] = '{-1000.0, -1000.0};
+  real done_any_until[2] = '{0.0, 0.0};
+  real done_quiet_ns [2] = '{0.0, 0.0};
 
-  function automatic void batch_done_set();
+  function automatic void done_set(input int index);
     if (fabric_disturbed()) begin
-      batch_done_unknown = 1'b1;
+      done_unknown[index] = 1'b1;
     end
-    batch_done_value    = 1'b1;
-    batch_done_last_set = $realtime;
-    if (batch_done_any_until < $realtime + FLAG_LATENCY_NS) begin
-      batch_done_any_until = $realtime + FLAG_LATENCY_NS;
+    done_value[index]    = 1'b1;
+    done_last_set[index] = $realtime;
+    if (done_any_until[index] < $realtime + FLAG_LATENCY_NS) begin
+      done_any_until[index] = $realtime + FLAG_LATENCY_NS;
     end
   endfunction
 
-  function automatic void batch_done_clear();
-    batch_done_unknown = $realtime < batch_done_last_set + FLAG_LATENCY_NS || $realtime < batch_done_quiet_ns;
-    batch_done_value   = 1'b0;
+  function automatic void done_clear(input int index);
+    done_unknown[index] = $realtime < done_last_set[index] + FLAG_LATENCY_NS || $realtime < done_quiet_ns[index];
+    done_value[index]   = 1'b0;
   endfunction
 
-  function automatic void batch_done_core_reset();
-    if ($realtime < batch_done_last_set + REPORT_LATENCY_NS) begin
-      batch_done_unknown = 1'b1;
+  function automatic void done_core_reset();
+    for (int index = 0; index < 2; index++) begin
+      if ($realtime < done_last_set[index] + REPORT_LATENCY_NS) begin
+        done_unknown[index] = 1'b1;
+      end
     end
   endfunction
 
-  function automatic void batch_done_fabric_reset();
-    batch_done_value = 1'b0;
-    if ($realtime < batch_done_last_set + REPORT_LATENCY_NS) begin
-      batch_done_unknown  = 1'b1;
-      batch_done_quiet_ns = $realtime + 2.0 * REPORT_LATENCY_NS;
-    end else begin
-      batch_done_unknown = 1'b0;
+  function automatic void done_fabric_reset();
+    for (int index = 0; index < 2; index++) begin
+      done_value[index] = 1'b0;
+      if ($realtime < done_last_set[index] + REPORT_LATENCY_NS) begin
+        done_unknown[index]  = 1'b1;
+        done_quiet_ns[index] = $realtime + 2.0 * REPORT_LATENCY_NS;
+      end else begin
+        done_unknown[index] = 1'b0;
+      end
     end
   endfunction
 
@@ -395,6 +403,7 @@
     entry.den         = carry_den;
     entry.may_be_lost = 1'b0;
     entry.barrier     = 1'b0;
+    entry.job_end     = job_batches != 0 && 32'(job_batch_index + 1) == job_batches;
     report_pending.push_back(entry);
   endfunction
 
@@ -484,7 +493,10 @@
         entry.time_ns     = $realtime;
         entry.may_be_lost = fabric_disturbed();
         report_history.push_back(entry);
-        batch_done_set();
+        done_set(INT_BATCH_DONE);
+        if (entry.job_end) begin
+          done_set(INT_JOB_DONE);
+        end
       end
     end
   endfunction
@@ -496,7 +508,7 @@
     out_expected.delete();
     flag_core_reset();
     report_core_reset();
-    batch_done_core_reset();
+    done_core_reset();
   endfunction
 
   function automatic void model_fabric_reset();
@@ -504,7 +516,7 @@
     reg_batches = 32'd0;
     flag_fabric_reset();
     report_fabric_reset();
-    batch_done_fabric_reset();
+    done_fabric_reset();
   endfunction
 
   // ==========================================================================
@@ -756,17 +768,19 @@
         end
       end
       REG_INT_ENABLE: begin
-        if (data[31:4] != 0 || (int_enable_known && data[3:0] != int_enable)) begin
-          fail($sformatf("INT_ENABLE read %h, expected %h", data, {28'd0, int_enable}));
+        if (data[31:5] != 0 || (int_enable_known && data[4:0] != int_enable)) begin
+          fail($sformatf("INT_ENABLE read %h, expected %h", data, {27'd0, int_enable}));
         end
       end
       REG_INT_STATUS: begin
-        if (data[31:1] != 0) begin
-          fail($sformatf("INT_STATUS read %h has bits above BATCH_DONE", data));
+        if (data[31:2] != 0) begin
+          fail($sformatf("INT_STATUS read %h has bits above JOB_DONE", data));
         end
-        if (!batch_done_unknown && time_ns > batch_done_any_until && data[INT_BATCH_DONE] != batch_done_value) begin
-          fail($sformatf("INT_STATUS read %h: BATCH_DONE is %b, expected %b", data, data[INT_BATCH_DONE],
-                         batch_done_value));
+        for (int index = 0; index < 2; index++) begin
+          if (!done_unknown[index] && time_ns > done_any_until[index] && data[index] != done_value[index]) begin
+            fail($sformatf("INT_STATUS read %h: %s is %b, expected %b", data, DONE_NAMES[index], data[index],
+                           done_value[index]));
+          end
         end
       end
       default: begin
@@ -796,12 +810,14 @@
       // A write that meets the fabric reset is cleared with the rest
       REG_INT_ENABLE: begin
         if (fabric_reset_phase == 0) begin
-          int_enable = op.wdata[3:0];
+          int_enable = op.wdata[4:0];
         end
       end
       REG_INT_STATUS: begin
-        if (fabric_reset_phase == 0 && op.wdata[INT_BATCH_DONE]) begin
-          batch_done_clear();
+        for (int index = 0; index < 2; index++) begin
+          if (fabric_reset_phase == 0 && op.wdata[index]) begin
+            done_clear(index);
+          end
         end
       end
       default: begin
@@ -817,7 +833,7 @@
   // and INT_ENABLE as it stands after each edge
   bit         irq_trace         [TRACE_EDGES] = '{default: 1'b0};
   real        edge_ns           [TRACE_EDGES] = '{default: 0.0};
-  logic [3:0] enable_trace      [TRACE_EDGES] = '{default: 4'd0};
+  logic [4:0] enable_trace      [TRACE_EDGES] = '{default: 5'd0};
   bit         enable_known_trace[TRACE_EDGES] = '{default: 1'b0};
   bit         irq_expected      [longint];
   longint     ahb_end_edge      [int];
@@ -854,7 +870,7 @@
 
     // Zero while INT_ENABLE was 0
     prior = (fclk_cycle - 2) % TRACE_EDGES;
-    if (fclk_cycle >= 3 && enable_known_trace[prior] && enable_trace[prior] == 4'd0) begin
+    if (fclk_cycle >= 3 && enable_known_trace[prior] && enable_trace[prior] == 5'd0) begin
       check_bound(irq == 1'b0, $sformatf("irq is 1 at fclk %0d with INT_ENABLE 0", fclk_cycle));
     end
 
@@ -875,7 +891,7 @@
       frst_high_edges = 0;
       if (frst_low_edges == 3) begin
         irq_reset_zero   = 1'b1;
-        int_enable       = 4'd0;
+        int_enable       = 5'd0;
         int_enable_known = 1'b1;
       end
     end else begin
@@ -904,20 +920,20 @@
   // source, irq is known exactly; else a set source still gives 1.
   function automatic void irq_expect_from_read(input logic [7:0] addr, input logic [31:0] data);
     longint address_edge;
-    logic [3:0] enable;
-    logic [3:0] sources;
-    logic [3:0] shown;
+    logic [4:0] enable;
+    logic [4:0] sources;
+    logic [4:0] shown;
     address_edge = fclk_cycle - 1;
     if (address_edge < 1 || !enable_known_trace[address_edge % TRACE_EDGES]) begin
       return;
     end
     enable = enable_trace[address_edge % TRACE_EDGES];
     if (addr == REG_STATUS) begin
-      shown   = 4'b0111;
-      sources = {1'b0, data[2:0]};
+      shown   = 5'b00111;
+      sources = {2'b00, data[2:0]};
     end else if (addr == REG_INT_STATUS) begin
-      shown   = 4'b1000;
-      sources = {data[INT_BATCH_DONE], 3'b000};
+      shown   = 5'b11000;
+      sources = {data[INT_JOB_DONE], data[INT_BATCH_DONE], 3'b000};
     end else begin
       return;
     end
@@ -2262,19 +2278,20 @@
     longint first_edge;
     longint last_edge;
 
-    step_name = "A batch that sets BATCH_DONE and NONCANON";
+    step_name = "A one-batch job that sets BATCH_DONE, JOB_DONE and NONCANON";
     ahb_write(REG_INT_ENABLE, 32'd0);
     configure(rand_seed_value(), 32'd1);
     make_batch();
     plant_flags(3'b010, 40);
     push_batch();
     wait_drained();
-    check_reg(REG_INT_STATUS, 32'd1, 32'hFFFF_FFFF, "INT_STATUS after a batch");
+    check_reg(REG_INT_STATUS, 32'd3, 32'hFFFF_FFFF, "INT_STATUS after a one-batch job");
     check_flags(1'b0, 1'b1, 1'b0, "NONCANON for the register checks");
 
-    step_name = "INT_ENABLE keeps bits 3 to 0, read right after each write";
+    step_name = "INT_ENABLE keeps bits 4 to 0, read right after each write";
     values = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0005, 32'h0000_000A, 32'hFFFF_FFF0, 32'h0000_0001,
-               32'h0000_0002, 32'h0000_0004, 32'h0000_0008, 32'h8000_0007};
+               32'h0000_0002, 32'h0000_0004, 32'h0000_0008, 32'h8000_0007, 32'h0000_0010, 32'hFFFF_FFE0,
+               32'h0000_0015};
     repeat (4) begin
       values.push_back(rand32());
     end
@@ -2283,13 +2300,15 @@
       read_id  = ahb_issue(1'b0, REG_INT_ENABLE, '0, EXPECT_OKAY, 3'd2);
       ahb_wait(write_id, data, errored);
       ahb_wait(read_id, data, errored);
-      if (data != {28'd0, values[index][3:0]}) begin
+      if (data != {27'd0, values[index][4:0]}) begin
         fail($sformatf("INT_ENABLE written %h read %h at once", values[index], data));
       end
     end
 
-    step_name = "INT_STATUS keeps bit 0, and a write with bit 0 clear leaves it";
+    step_name = "INT_STATUS keeps bits 1 and 0, and a write with a bit clear leaves it";
     ahb_write(REG_INT_ENABLE, 32'h8);
+    write_irq(REG_INT_STATUS, 32'hFFFF_FFFC, 1'b1, 1'b1, "INT_STATUS written with bits 1 and 0 clear");
+    check_reg(REG_INT_STATUS, 32'd3, 32'hFFFF_FFFF, "INT_STATUS after a write of 0 to bits 1 and 0");
     write_irq(REG_INT_STATUS, 32'hFFFF_FFFE, 1'b1, 1'b1, "INT_STATUS written with bit 0 clear");
     check_reg(REG_INT_STATUS, 32'd1, 32'hFFFF_FFFF, "INT_STATUS after a write of 0 to bit 0");
 
@@ -2350,7 +2369,7 @@
     configure(rand_seed_value(), 32'd0);
     ahb_write(REG_INT_ENABLE, 32'd0);
     clear_flags(3'b111);
-    ahb_write(REG_INT_STATUS, 32'd1);
+    ahb_write(REG_INT_STATUS, 32'd3);
 
     for (int flag = 0; flag < 3; flag++) begin
       step_name = $sformatf("STATUS bit %0d as the only source", flag);
@@ -2468,12 +2487,20 @@
     configure(rand_seed_value(), 32'd0);
     ahb_write(REG_INT_ENABLE, 32'd0);
     clear_flags(3'b111);
-    for (int phase = 0; phase < 2; phase++) begin
+    for (int phase = 0; phase < 3; phase++) begin
       step_name = phase == 0 ? "From the beat that sets a flag to irq" : "From the last output beat to irq";
       what      = phase == 0 ? "the beat that sets a flag" : "the last output beat";
       near      = phase == 0 ? "the last output beat of the batch before" : "the flag beat of the next batch";
-      ahb_write(REG_INT_STATUS, 32'd1);
-      ahb_write(REG_INT_ENABLE, phase == 0 ? 32'h7 : 32'h8);
+
+      // JOB_DONE, with every batch a job of its own
+      if (phase == 2) begin
+        step_name = "From the last output beat of a job to irq";
+        what      = "the last output beat of a job";
+        core_reset();
+        configure(rand_seed_value(), 32'd1);
+      end
+      ahb_write(REG_INT_STATUS, 32'd3);
+      ahb_write(REG_INT_ENABLE, phase == 0 ? 32'h7 : phase == 1 ? 32'h8 : 32'h10);
       in_base  = in_total;
       out_base = out_total;
       for (int round = 0; round < ROUNDS; round++) begin
@@ -2495,7 +2522,7 @@
           beat_index = out_base + BEATS * round + BEATS - 1;
           wait_out_total(beat_index + 1);
           start_ns[round] = out_accept_ns[beat_index % BEAT_RING];
-          source = "BATCH_DONE";
+          source = phase == 1 ? "BATCH_DONE" : "JOB_DONE";
           if (round < ROUNDS - 1) begin
             wait_in_total(in_base + BEATS * (round + 1) + flag_beat[round + 1] + 1);
           end
@@ -2510,7 +2537,7 @@
         if (phase == 0) begin
           write_irq(REG_STATUS, 32'(1 << (round % 3)), 1'b1, 1'b0, {"W1C of ", source});
         end else begin
-          write_irq(REG_INT_STATUS, 32'd1, 1'b1, 1'b0, "W1C of BATCH_DONE");
+          write_irq(REG_INT_STATUS, phase == 1 ? 32'd1 : 32'd2, 1'b1, 1'b0, {"W1C of ", source});
         end
       end
       wait_drained();
@@ -2528,7 +2555,7 @@
     end
     ahb_write(REG_INT_ENABLE, 32'd0);
     clear_flags(3'b111);
-    ahb_write(REG_INT_STATUS, 32'd1);
+    ahb_write(REG_INT_STATUS, 32'd3);
   endtask
 
   task automatic test_irq_resets();
@@ -2548,6 +2575,7 @@
       fail("irq is 1 after power-up");
     end
     configure(rand_seed_value(), 32'd0);
+    ahb_write(REG_INT_STATUS, 32'd2);
 
     for (int round = 0; round < 2; round++) begin
       step_name = "Core reset alone mid-traffic, with accesses at every fclk edge";
@@ -2636,7 +2664,7 @@
       check_fabric_reset_irq(frst_fall_edge, "both resets");
       check_reg(REG_INT_ENABLE, 32'd0, 32'hFFFF_FFFF, "INT_ENABLE after both resets");
       ahb_read(REG_INT_STATUS, data);
-      if (!batch_done_unknown && data != 32'd0) begin
+      if (!done_unknown[INT_BATCH_DONE] && data != 32'd0) begin
         fail($sformatf("INT_STATUS read %h after both resets", data));
       end
       check_flags(1'b0, 1'b0, 1'b0, "flags after both resets");
@@ -2659,7 +2687,9 @@
   // until well after its report has crossed. A first round with a late reset
   // measures the cycles from output beat 254 to the last, which the stall on
   // the last beat sets. A fabric reset before each round takes the report
-  // registers back to 0.
+  // registers back to 0. Each batch is a job of its own, so JOB_DONE comes
+  // with the report or is lost with it, and irq takes BATCH_DONE and JOB_DONE
+  // in turn.
   task automatic test_irq_window();
     logic [31:0] count;
     logic [31:0] num;
@@ -2683,7 +2713,8 @@
       step_name = $sformatf("Core reset %0d clk cycles after output beat 254", delay);
       fabric_reset();
       wait_fclk(3);
-      ahb_write(REG_INT_ENABLE, 32'h8);
+      ahb_write(REG_INT_ENABLE, round % 2 == 0 ? 32'h8 : 32'h10);
+      write_config(REG_JOB_BATCHES, 32'd1);
       wait_config_held();
       base = out_total;
       stall_map[base + BEATS - 1] = 4;
@@ -2702,8 +2733,8 @@
       ahb_read(REG_CARRY_DEN, den);
       ahb_read(REG_INT_STATUS, status);
       arrived = count == 32'd1;
-      if (count > 32'd1 || (arrived && (num != carry_num || den != carry_den || !status[INT_BATCH_DONE] || !irq))
-          || (!arrived && (num != 0 || den != 0 || status[INT_BATCH_DONE] || irq))) begin
+      if (count > 32'd1 || (arrived && (num != carry_num || den != carry_den || status != 32'd3 || !irq))
+          || (!arrived && (num != 0 || den != 0 || status != 32'd0 || irq))) begin
         fail($sformatf("core reset %0d cycles from the last output beat: BATCHES_DONE %0d, carry %h %h (expected %h %h), INT_STATUS %h, irq %b",
                        offset, count, num, den, carry_num, carry_den, status, irq));
       end
@@ -2725,8 +2756,311 @@
       end
     end
     $display("core reset, clk cycles from the last output beat: beat not taken, nothing arrived at%s", untaken);
-    $display("core reset, clk cycles from the last output beat: report and BATCH_DONE whole at%s", whole);
-    $display("core reset, clk cycles from the last output beat: report and BATCH_DONE lost at%s", lost);
+    $display("core reset, clk cycles from the last output beat: report, BATCH_DONE and JOB_DONE whole at%s", whole);
+    $display("core reset, clk cycles from the last output beat: report, BATCH_DONE and JOB_DONE lost at%s", lost);
+    fabric_reset();
+    wait_fclk(3);
+    wait_config_held();
+  endtask
+
+  // ==========================================================================
+  // Job-done tests
+  // ==========================================================================
+
+  // A job with JOB_BATCHES 0 ends only by a core reset, and a new JOB_BATCHES
+  // counts only from the next job start
+  task automatic end_open_job();
+    if (job_active) begin
+      core_reset();
+      wait_config_held();
+    end
+  endtask
+
+  // The batches queued from output beat base on, one character of ends each
+  // ('1' for the last batch of a job). With JOB_DONE_ENABLE alone, irq must
+  // rise within the bound of the last output beat of a job's last batch and
+  // stay 0 after every other batch. INT_STATUS is read and cleared each time.
+  task automatic check_job_ends(input longint base, input string ends, input string what);
+    longint last_beat;
+    real    start_ns;
+    int     cycles;
+    bit     job_end;
+    for (int batch = 0; batch < ends.len(); batch++) begin
+      job_end   = ends[batch] == "1";
+      last_beat = base + BEATS * batch + BEATS - 1;
+      wait_out_total(last_beat + 1);
+      start_ns = out_accept_ns[last_beat % BEAT_RING];
+      wait_fclk(IRQ_BOUND_CYCLES + 8);
+      cycles = irq_rise_edges(start_ns);
+      if (job_end) begin
+        check_bound(cycles >= 1 && cycles <= IRQ_BOUND_CYCLES,
+                    $sformatf("%s, batch %0d, the last of its job: irq rose %0d fclk edges after its last output beat, bound %0d (0: already 1, -1: never)",
+                              what, batch, cycles, IRQ_BOUND_CYCLES));
+      end else begin
+        check_bound(cycles == -1, $sformatf("%s, batch %0d, not the last of its job: irq rose %0d fclk edges after its last output beat (0: already 1)",
+                                            what, batch, cycles));
+      end
+      check_reg(REG_INT_STATUS, {30'd0, job_end, 1'b1}, 32'hFFFF_FFFF, $sformatf("%s, INT_STATUS after batch %0d", what, batch));
+      write_irq(REG_INT_STATUS, 32'd3, job_end, 1'b0, $sformatf("%s, W1C after batch %0d", what, batch));
+    end
+  endtask
+
+  task automatic test_job_done_sources();
+    logic [7:0]  addr;
+    logic [31:0] data;
+    int          order[5];
+    int          swap;
+    int          other;
+    longint      first_edge;
+    longint      last_edge;
+    longint      base;
+
+    end_open_job();
+    ahb_write(REG_INT_ENABLE, 32'd0);
+    clear_flags(3'b111);
+    ahb_write(REG_INT_STATUS, 32'd3);
+
+    step_name = "JOB_DONE as the only source";
+    configure(rand_seed_value(), 32'd1);
+    push_random_batch();
+    wait_drained();
+    ahb_write(REG_INT_STATUS, 32'd1);
+    check_flags(1'b0, 1'b0, 1'b0, "no flag");
+    check_reg(REG_INT_STATUS, 32'd2, 32'hFFFF_FFFF, "JOB_DONE alone");
+    ahb_write_edge(REG_INT_ENABLE, 32'hF, first_edge);
+    wait_fclk(20);
+    check_irq_steady(first_edge, fclk_cycle - 2, 1'b0, "the four other enables");
+    write_irq(REG_INT_ENABLE, 32'h10, 1'b0, 1'b1, "JOB_DONE_ENABLE");
+    write_irq(REG_INT_ENABLE, 32'd0, 1'b1, 1'b0, "no enable");
+    write_irq(REG_INT_ENABLE, 32'h1F, 1'b0, 1'b1, "every enable");
+    write_irq(REG_INT_STATUS, 32'hFFFF_FFFD, 1'b1, 1'b1, "INT_STATUS with bit 1 clear");
+    write_irq(REG_STATUS, 32'hFFFF_FFFF, 1'b1, 1'b1, "W1C of every STATUS flag");
+    write_irq(REG_INT_STATUS, 32'd2, 1'b1, 1'b0, "W1C of JOB_DONE");
+    check_reg(REG_INT_STATUS, 32'd0, 32'hFFFF_FFFF, "JOB_DONE cleared");
+
+    step_name = "All five sources";
+    ahb_write(REG_INT_ENABLE, 32'd0);
+    make_batch();
+    plant_flags(3'b001, 20);
+    plant_flags(3'b010, 21);
+    plant_flags(3'b100, 22);
+    push_batch();
+    wait_drained();
+    check_flags(1'b1, 1'b1, 1'b1, "every flag");
+    check_reg(REG_INT_STATUS, 32'd3, 32'hFFFF_FFFF, "BATCH_DONE and JOB_DONE with every flag");
+    write_irq(REG_INT_ENABLE, 32'h1F, 1'b0, 1'b1, "every enable");
+    order = '{0, 1, 2, 3, 4};
+    for (int index = 4; index > 0; index--) begin
+      other        = rand_below(index + 1);
+      swap         = order[index];
+      order[index] = order[other];
+      order[other] = swap;
+    end
+    foreach (order[index]) begin
+      if (order[index] < 3) begin
+        addr = REG_STATUS;
+        data = 32'(1 << order[index]);
+      end else begin
+        addr = REG_INT_STATUS;
+        data = order[index] == ENABLE_JOB_DONE ? 32'd2 : 32'd1;
+      end
+      write_irq(addr, data, 1'b1, index != 4, $sformatf("W1C of source %0d, %0d left", order[index], 4 - index));
+    end
+
+    step_name = "JOB_DONE set and cleared at the same edge";
+    write_irq(REG_INT_ENABLE, 32'h10, 1'b0, 1'b0, "JOB_DONE_ENABLE, nothing set");
+    base = out_total;
+    stall_map[base + BEATS - 1] = 40;
+    push_random_batch();
+    wait_out_total(base + BEATS - 1);
+    write_stream(REG_INT_STATUS, 32'd2, 60, first_edge, last_edge);
+    check_set_wins(first_edge, last_edge, "JOB_DONE");
+    check_reg(REG_INT_STATUS, 32'd1, 32'hFFFF_FFFF, "JOB_DONE after the last clear, BATCH_DONE kept");
+    wait_drained();
+    ahb_write(REG_INT_ENABLE, 32'd0);
+    ahb_write(REG_INT_STATUS, 32'd3);
+  endtask
+
+  // Each batch's last output beat is held 700 cycles in the second step, so
+  // that the next batch is loaded, with its own job-end mark, before the
+  // report of the held batch is sent
+  task automatic test_job_done_jobs();
+    longint base;
+
+    end_open_job();
+    ahb_write(REG_INT_ENABLE, 32'h10);
+    ahb_write(REG_INT_STATUS, 32'd3);
+
+    step_name = "A job of one batch";
+    configure(rand_seed_value(), 32'd1);
+    base = out_total;
+    push_random_batch();
+    check_job_ends(base, "1", "one-batch job");
+
+    step_name = "Back-to-back jobs of two batches, each last output beat held while the next batch loads";
+    configure(rand_seed_value(), 32'd2);
+    base = out_total;
+    for (int batch = 0; batch < 4; batch++) begin
+      push_random_batch();
+      if (batch < 3) begin
+        stall_map[base + BEATS * batch + BEATS - 1] = 700;
+      end
+    end
+    check_job_ends(base, "0101", "jobs of two batches");
+
+    step_name = "A job with JOB_BATCHES 0 has no end";
+    configure(rand_seed_value(), 32'd0);
+    base = out_total;
+    for (int batch = 0; batch < 3; batch++) begin
+      push_random_batch();
+    end
+    check_job_ends(base, "000", "JOB_BATCHES 0");
+    core_reset();
+    wait_config_held();
+    check_reg(REG_INT_STATUS, 32'd0, 32'hFFFF_FFFF, "INT_STATUS after a core reset ends a job without end");
+
+    step_name = "JOB_BATCHES 1 written in a job of three: the job keeps three, the next takes one";
+    configure(rand_seed_value(), 32'd3);
+    base = out_total;
+    for (int batch = 0; batch < 4; batch++) begin
+      push_random_batch();
+    end
+    wait_in_total(in_total + 50);
+    write_config(REG_JOB_BATCHES, 32'd1);
+    wait_config_held();
+    check_job_ends(base, "0011", "JOB_BATCHES 3, then 1");
+
+    step_name = "JOB_BATCHES 0 written in a job of two: the job ends, the next has no end";
+    configure(rand_seed_value(), 32'd2);
+    base = out_total;
+    for (int batch = 0; batch < 3; batch++) begin
+      push_random_batch();
+    end
+    wait_in_total(in_total + 50);
+    write_config(REG_JOB_BATCHES, 32'd0);
+    wait_config_held();
+    check_job_ends(base, "010", "JOB_BATCHES 2, then 0");
+    end_open_job();
+    ahb_write(REG_INT_ENABLE, 32'd0);
+  endtask
+
+  task automatic test_job_done_resets();
+    logic [31:0] data;
+    logic [31:0] count;
+    logic [31:0] status;
+    int          ids[$];
+    int          error_id;
+    int          read_id;
+    int          status_id;
+    bit          errored;
+    longint      first_edge;
+    longint      base;
+    longint      offset;
+    int          whole;
+    int          lost;
+
+    end_open_job();
+    ahb_write(REG_INT_ENABLE, 32'd0);
+    ahb_write(REG_INT_STATUS, 32'd3);
+
+    step_name = "Core reset alone in a job of three with irq 1 from JOB_DONE, accesses at every fclk edge";
+    configure(rand_seed_value(), 32'd1);
+    push_random_batch();
+    wait_drained();
+    write_irq(REG_INT_ENABLE, 32'h10, 1'b0, 1'b1, "JOB_DONE_ENABLE after a one-batch job");
+    configure(rand_seed_value(), 32'd3);
+    push_random_batch();
+    push_random_batch();
+    wait_clk(rand_below(1400));
+    first_edge = fclk_cycle;
+    for (int index = 0; index < 12; index++) begin
+      ids.push_back(ahb_issue(1'b0, REG_INT_ENABLE, '0, EXPECT_OKAY, 3'd2));
+      ids.push_back(ahb_issue(1'b1, REG_INT_ENABLE, 32'h10, EXPECT_OKAY, 3'd2));
+      ids.push_back(ahb_issue(1'b0, REG_INT_STATUS, '0, EXPECT_OKAY, 3'd2));
+    end
+    core_reset();
+    foreach (ids[index]) begin
+      ahb_wait(ids[index], data, errored);
+    end
+    wait_fclk(40);
+    check_irq_steady(first_edge, fclk_cycle - 2, 1'b1, "irq from JOB_DONE over a core reset");
+    check_reg(REG_INT_ENABLE, 32'h10, 32'hFFFF_FFFF, "INT_ENABLE after a core reset");
+    check_reg(REG_INT_STATUS, 32'h2, 32'h0000_0002, "JOB_DONE after a core reset");
+    wait_config_held();
+
+    step_name = "Fabric reset with irq 1 from JOB_DONE, a write in the first cycle after; the job running ends after it";
+    configure(rand_seed_value(), 32'd2);
+    push_random_batch();
+    push_random_batch();
+    wait_in_total(in_total + 20 + rand_below(200));
+    error_id  = ahb_issue(1'b1, REG_INT_ENABLE, 32'h1F, EXPECT_ERROR, 3'd2);
+    read_id   = ahb_issue(1'b0, REG_INT_ENABLE, '0, EXPECT_OKAY, 3'd2);
+    status_id = ahb_issue(1'b0, REG_INT_STATUS, '0, EXPECT_OKAY, 3'd2);
+    fabric_reset();
+    ahb_wait(error_id, data, errored);
+    ahb_wait(read_id, data, errored);
+    if (data != 32'd0) begin
+      fail($sformatf("INT_ENABLE read %h after the fabric reset and a write at its first edge", data));
+    end
+    ahb_wait(status_id, data, errored);
+    if (data != 32'd0) begin
+      fail($sformatf("INT_STATUS read %h after the fabric reset", data));
+    end
+    check_fabric_reset_irq(frst_fall_edge, "fabric reset with JOB_DONE");
+    wait_drained();
+    check_reg(REG_INT_STATUS, 32'd3, 32'hFFFF_FFFF, "INT_STATUS after the job that ran over the fabric reset");
+    check_reg(REG_INT_ENABLE, 32'd0, 32'hFFFF_FFFF, "INT_ENABLE after the fabric reset");
+    if (irq) begin
+      fail("irq is 1 with JOB_DONE set after the fabric reset cleared JOB_DONE_ENABLE");
+    end
+    ahb_write(REG_INT_STATUS, 32'd3);
+
+    // A core reset two cycles before the last output beat is taken meets the
+    // report's request in its one clk cycle, so whether fclk sees it depends
+    // on the phase. Each round starts its batch one clk cycle later after an
+    // fclk edge, and the flow after that is fixed, which spreads the phases
+    // over the fclk period at both clk periods.
+    step_name = "Core reset two clk cycles before the last output beat of a one-batch job, at eight fclk phases";
+    whole = 0;
+    lost  = 0;
+    for (int phase = 0; phase < 8; phase++) begin
+      fabric_reset();
+      wait_fclk(3);
+      ahb_write(REG_INT_ENABLE, 32'h10);
+      write_config(REG_JOB_BATCHES, 32'd1);
+      wait_config_held();
+      @(posedge fclk);
+      wait_clk(phase);
+      base = out_total;
+      stall_map[base + BEATS - 1] = 4;
+      push_random_batch();
+      arm_fabric    = 1'b0;
+      arm_delay     = 3;
+      arm_out_total = base + BEATS - 1;
+      while (arm_out_total >= 0 || core_reset_go || core_reset_phase != 0) begin
+        @(posedge clk);
+      end
+      wait_fclk(50);
+      offset = core_fall_cycle - last_out_cycle;
+      ahb_read(REG_BATCHES_DONE, count);
+      ahb_read(REG_INT_STATUS, status);
+      if (out_total != base + BEATS || offset != -2) begin
+        fail($sformatf("phase %0d: core reset %0d clk cycles from the last output beat (taken: %b), expected -2", phase,
+                       offset, out_total == base + BEATS));
+      end else if (count == 32'd1 && status == 32'd3 && irq) begin
+        whole++;
+      end else if (count == 32'd0 && status == 32'd0 && !irq) begin
+        lost++;
+      end else begin
+        fail($sformatf("phase %0d: BATCHES_DONE %0d, INT_STATUS %h, irq %b after a core reset 2 cycles before the last output beat",
+                       phase, count, status, irq));
+      end
+    end
+    $display("core reset 2 clk cycles before the last output beat: report and JOB_DONE whole in %0d rounds, lost in %0d",
+             whole, lost);
+    if (whole == 0 || lost == 0) begin
+      fail("the phase sweep did not give both outcomes, so the loss of JOB_DONE with its report was not checked");
+    end
     fabric_reset();
     wait_fclk(3);
     wait_config_held();
@@ -2784,9 +3118,10 @@
         "cdc_resets":       watchdog_ns += 40000.0;
         "stalls":           watchdog_ns += 20000.0;
         "irq_sources":      watchdog_ns += 30000.0;
-        "irq_latency":      watchdog_ns += 30000.0;
+        "irq_latency":      watchdog_ns += 50000.0;
         "irq_resets":       watchdog_ns += 40000.0;
         "irq_window":       watchdog_ns += 120000.0;
+        "job_done_jobs":    watchdog_ns += 30000.0;
         default:            watchdog_ns += 20000.0;
       endcase
       if (test_list[index] == "scan_noise") begin
@@ -2826,6 +3161,9 @@
         "irq_latency":      test_irq_latency();
         "irq_resets":       test_irq_resets();
         "irq_window":       test_irq_window();
+        "job_done_sources": test_job_done_sources();
+        "job_done_jobs":    test_job_done_jobs();
+        "job_done_resets":  test_job_done_resets();
         default:            fail($sformatf("unknown test %s", test_list[index]));
       endcase
     end
--- a/tb/gpe_tb_pkg.sv
+++ b/tb/gpe_tb_pkg.sv
@@ -59,7 +59,9 @@
 
   // INT_ENABLE bits 2 to 0 follow the STATUS flags
   localparam int ENABLE_BATCH_DONE = 3;
+  localparam int ENABLE_JOB_DONE   = 4;
   localparam int INT_BATCH_DONE    = 0;
+  localparam int INT_JOB_DONE      = 1;
 
   // AHB response expectation
   localparam int EXPECT_OKAY  = 0;
