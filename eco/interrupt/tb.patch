Connects irq in the testbench, models and checks INT_ENABLE, INT_STATUS and irq, and adds the interrupt tests.

--- a/tb/gpe_tb.sv
+++ b/tb/gpe_tb.sv
@@ -21,6 +21,11 @@
   localparam real FLAG_LATENCY_NS   = 36.0;
   localparam real REPORT_LATENCY_NS = 48.0;
   localparam int  MAX_ERRORS        = 20;
+  localparam int  IRQ_BOUND_CYCLES  = 17;
+  localparam int  TRACE_EDGES       = 4096;
+  localparam int  BEAT_RING         = 4096;
+  localparam int  WINDOW_FIRST      = -4;
+  localparam int  WINDOW_LAST       = 50;
 
   // The sign-off bench takes twelve runs at most, so a run may chain tests
   // with '+', as in +test=zero_den+noncanon_framing
@@ -56,6 +61,7 @@
   logic         hreadyout;
   logic         hresp;
   logic [31:0]  hrdata;
+  logic         irq;
 
   logic         scan_en = 1'b0;
   logic [32:0]  scan_in = '0;
@@ -89,6 +95,7 @@
     .hreadyout     (hreadyout),
     .hresp         (hresp),
     .hrdata        (hrdata),
+    .irq           (irq),
     .scan_en       (scan_en),
     .scan_in       (scan_in),
     .scan_out      (scan_out)
@@ -273,6 +280,56 @@
   endfunction
 
   // ==========================================================================
+  // Reference model: interrupt
+  // ==========================================================================
+
+  // INT_ENABLE is unknown from the first edge that samples frst_n low until
+  // the reset clears it at the third
+  logic [3:0] int_enable       = 4'd0;
+  bit         int_enable_known = 1'b0;
+
+  // BATCH_DONE comes with the report and has the flags' latency. A report
+  // caught by a fabric reset can land after it, so a clear is not trusted
+  // until batch_done_quiet_ns.
+  bit  batch_done_value     = 1'b0;
+  bit  batch_done_unknown   = 1'b0;
+  real batch_done_last_set  = -1000.0;
+  real batch_done_any_until = 0.0;
+  real batch_done_quiet_ns  = 0.0;
+
+  function automatic void batch_done_set();
+    if (fabric_disturbed()) begin
+      batch_done_unknown = 1'b1;
+    end
+    batch_done_value    = 1'b1;
+    batch_done_last_set = $realtime;
+    if (batch_done_any_until < $realtime + FLAG_LATENCY_NS) begin
+      batch_done_any_until = $realtime + FLAG_LATENCY_NS;
+    end
+  endfunction
+
+  function automatic void batch_done_clear();
+    batch_done_unknown = $realtime < batch_done_last_set + FLAG_LATENCY_NS || $realtime < batch_done_quiet_ns;
+    batch_done_value   = 1'b0;
+  endfunction
+
+  function automatic void batch_done_core_reset();
+    if ($realtime < batch_done_last_set + REPORT_LATENCY_NS) begin
+      batch_done_unknown = 1'b1;
+    end
+  endfunction
+
+  function automatic void batch_done_fabric_reset();
+    batch_done_value = 1'b0;
+    if ($realtime < batch_done_last_set + REPORT_LATENCY_NS) begin
+      batch_done_unknown  = 1'b1;
+      batch_done_quiet_ns = $realtime + 2.0 * REPORT_LATENCY_NS;
+    end else begin
+      batch_done_unknown = 1'b0;
+    end
+  endfunction
+
+  // ==========================================================================
   // Reference model: core
   // ==========================================================================
 
@@ -427,6 +484,7 @@
         entry.time_ns     = $realtime;
         entry.may_be_lost = fabric_disturbed();
         report_history.push_back(entry);
+        batch_done_set();
       end
     end
   endfunction
@@ -438,6 +496,7 @@
     out_expected.delete();
     flag_core_reset();
     report_core_reset();
+    batch_done_core_reset();
   endfunction
 
   function automatic void model_fabric_reset();
@@ -445,6 +504,7 @@
     reg_batches = 32'd0;
     flag_fabric_reset();
     report_fabric_reset();
+    batch_done_fabric_reset();
   endfunction
 
   // ==========================================================================
@@ -474,6 +534,10 @@
   int           arm_delay     = 0;
   bit           arm_fabric    = 1'b0;
 
+  // Acceptance times of the last beats of each stream
+  real          in_accept_ns [BEAT_RING];
+  real          out_accept_ns[BEAT_RING];
+
   logic         previous_valid = 1'b0;
   logic         previous_ready = 1'b0;
   logic [256:0] previous_beat  = '0;
@@ -494,11 +558,13 @@
           fail($sformatf("input beat accepted at cycle %0d during the core reset (fall %0d, rise %0d)",
                          clk_cycle, core_fall_cycle, core_rise_cycle));
         end
+        in_accept_ns[in_total % BEAT_RING] = $realtime;
         model_input(s_axis_tdata, s_axis_tlast);
         void'(in_queue.pop_front());
         in_presenting = 1'b0;
       end
       if (m_axis_tvalid && m_axis_tready) begin
+        out_accept_ns[out_total % BEAT_RING] = $realtime;
         model_output(m_axis_tdata, m_axis_tlast);
       end
       if (in_quiet_window() && (s_axis_tready || m_axis_tvalid)) begin
@@ -689,6 +755,20 @@
           fail($sformatf("CARRY_DEN read %h, expected one of%s (the CARRY_NUM read before it)", data, choices));
         end
       end
+      REG_INT_ENABLE: begin
+        if (data[31:4] != 0 || (int_enable_known && data[3:0] != int_enable)) begin
+          fail($sformatf("INT_ENABLE read %h, expected %h", data, {28'd0, int_enable}));
+        end
+      end
+      REG_INT_STATUS: begin
+        if (data[31:1] != 0) begin
+          fail($sformatf("INT_STATUS read %h has bits above BATCH_DONE", data));
+        end
+        if (!batch_done_unknown && time_ns > batch_done_any_until && data[INT_BATCH_DONE] != batch_done_value) begin
+          fail($sformatf("INT_STATUS read %h: BATCH_DONE is %b, expected %b", data, data[INT_BATCH_DONE],
+                         batch_done_value));
+        end
+      end
       default: begin
         if (data != 0) begin
           fail($sformatf("unmapped address %h read %h", op.addr, data));
@@ -712,13 +792,146 @@
           end
         end
       end
+
+      // A write that meets the fabric reset is cleared with the rest
+      REG_INT_ENABLE: begin
+        if (fabric_reset_phase == 0) begin
+          int_enable = op.wdata[3:0];
+        end
+      end
+      REG_INT_STATUS: begin
+        if (fabric_reset_phase == 0 && op.wdata[INT_BATCH_DONE]) begin
+          batch_done_clear();
+        end
+      end
       default: begin
       end
     endcase
   endfunction
 
+  // ==========================================================================
+  // Interrupt monitor
+  // ==========================================================================
+
+  // irq as sampled at each fclk edge, which is what the edge before loaded,
+  // and INT_ENABLE as it stands after each edge
+  bit         irq_trace         [TRACE_EDGES] = '{default: 1'b0};
+  real        edge_ns           [TRACE_EDGES] = '{default: 0.0};
+  logic [3:0] enable_trace      [TRACE_EDGES] = '{default: 4'd0};
+  bit         enable_known_trace[TRACE_EDGES] = '{default: 1'b0};
+  bit         irq_expected      [longint];
+  longint     ahb_end_edge      [int];
+
+  int         frst_low_edges  = 0;
+  int         frst_high_edges = 0;
+  longint     frst_fall_edge  = 0;
+  bit         irq_reset_zero  = 1'b0;
+
+  // A bound of the interrupt is an assertion, so that breaking it stops the run
+  function automatic void check_bound(input bit ok, input string message);
+    assert (ok) else begin
+      fail(message);
+      $error("%s", message);
+    end
+  endfunction
+
+  function automatic bit irq_loaded(input longint at_edge);
+    return irq_trace[(at_edge + 1) % TRACE_EDGES];
+  endfunction
+
+  function automatic void irq_monitor();
+    longint slot;
+    longint prior;
+    slot = fclk_cycle % TRACE_EDGES;
+    irq_trace[slot] = irq;
+    edge_ns[slot]   = $realtime;
+
+    // Zero from the third edge with frst_n low until the second after it rises
+    if (irq_reset_zero) begin
+      check_bound(irq == 1'b0, $sformatf("irq is 1 at fclk %0d, loaded %0d edges after frst_n fell",
+                                         fclk_cycle, fclk_cycle - 1 - frst_fall_edge));
+    end
+
+    // Zero while INT_ENABLE was 0
+    prior = (fclk_cycle - 2) % TRACE_EDGES;
+    if (fclk_cycle >= 3 && enable_known_trace[prior] && enable_trace[prior] == 4'd0) begin
+      check_bound(irq == 1'b0, $sformatf("irq is 1 at fclk %0d with INT_ENABLE 0", fclk_cycle));
+    end
+
+    // Value predicted by a register read
+    if (irq_expected.exists(fclk_cycle)) begin
+      check_bound(irq == irq_expected[fclk_cycle], $sformatf("irq is %b at fclk %0d, the read two edges before gives %b",
+                                                             irq, fclk_cycle, irq_expected[fclk_cycle]));
+      irq_expected.delete(fclk_cycle);
+    end
+
+    // frst_n as sampled at this edge
+    if (!frst_n) begin
+      if (frst_low_edges == 0) begin
+        frst_fall_edge   = fclk_cycle - 1;
+        int_enable_known = 1'b0;
+      end
+      frst_low_edges++;
+      frst_high_edges = 0;
+      if (frst_low_edges == 3) begin
+        irq_reset_zero   = 1'b1;
+        int_enable       = 4'd0;
+        int_enable_known = 1'b1;
+      end
+    end else begin
+      frst_low_edges = 0;
+      frst_high_edges++;
+      if (frst_high_edges == 3) begin
+        irq_reset_zero = 1'b0;
+      end
+    end
+  endfunction
+
+  // hrdata is 0 outside the data phase of a read
+  function automatic void hrdata_idle_check();
+    if (ahb_on && fabric_settled() && !(data_valid && !data_op.write) && hrdata != 32'd0) begin
+      fail($sformatf("hrdata %h at fclk %0d outside a read", hrdata, fclk_cycle));
+    end
+  endfunction
+
+  function automatic void enable_record();
+    enable_trace[fclk_cycle % TRACE_EDGES]       = int_enable;
+    enable_known_trace[fclk_cycle % TRACE_EDGES] = int_enable_known;
+  endfunction
+
+  // A read shows the sources after its address edge, and irq loads their OR
+  // with INT_ENABLE at the next edge. Where the read shows every enabled
+  // source, irq is known exactly; else a set source still gives 1.
+  function automatic void irq_expect_from_read(input logic [7:0] addr, input logic [31:0] data);
+    longint address_edge;
+    logic [3:0] enable;
+    logic [3:0] sources;
+    logic [3:0] shown;
+    address_edge = fclk_cycle - 1;
+    if (address_edge < 1 || !enable_known_trace[address_edge % TRACE_EDGES]) begin
+      return;
+    end
+    enable = enable_trace[address_edge % TRACE_EDGES];
+    if (addr == REG_STATUS) begin
+      shown   = 4'b0111;
+      sources = {1'b0, data[2:0]};
+    end else if (addr == REG_INT_STATUS) begin
+      shown   = 4'b1000;
+      sources = {data[INT_BATCH_DONE], 3'b000};
+    end else begin
+      return;
+    end
+    if ((sources & enable) != 0) begin
+      irq_expected[address_edge + 2] = 1'b1;
+    end else if ((enable & ~shown) == 0) begin
+      irq_expected[address_edge + 2] = 1'b0;
+    end
+  endfunction
+
   always @(posedge fclk) begin
     fclk_cycle++;
+    irq_monitor();
+    hrdata_idle_check();
 
     // Fabric reset for exactly RESET_FCLK_CYCLES rising edges
     if (fabric_reset_go && fabric_reset_phase == 0) begin
@@ -765,11 +978,15 @@
             ahb_apply_write(data_op);
           end else begin
             ahb_check_read(data_op, hrdata, data_time);
+            if (data_waits == 0) begin
+              irq_expect_from_read(data_op.addr, hrdata);
+            end
           end
         end
         ahb_done[data_op.id]    = 1'b1;
         ahb_errored[data_op.id] = hresp;
         ahb_rdata[data_op.id]   = hrdata;
+        ahb_end_edge[data_op.id] = fclk_cycle;
         data_valid = 1'b0;
       end else begin
         if (hresp) begin
@@ -833,6 +1050,8 @@
     end else if (!data_valid) begin
       hwdata <= rand32();
     end
+
+    enable_record();
   end
 
   // ==========================================================================
@@ -1842,6 +2061,678 @@
   endtask
 
   // ==========================================================================
+  // Interrupt tasks
+  // ==========================================================================
+
+  task automatic wait_edge(input longint at_edge);
+    while (fclk_cycle < at_edge) begin
+      @(posedge fclk);
+    end
+  endtask
+
+  // The edge that ends the write's data phase
+  task automatic ahb_write_edge(input logic [7:0] addr, input logic [31:0] data, output longint at_edge);
+    int id;
+    logic [31:0] unused;
+    bit errored;
+    id = ahb_issue(1'b1, addr, data, EXPECT_OKAY, 3'd2);
+    ahb_wait(id, unused, errored);
+    at_edge = ahb_end_edge[id];
+    ahb_end_edge.delete(id);
+  endtask
+
+  // irq as loaded at the edge that ends a write's data phase and at the next
+  task automatic check_irq_follow(input longint at_edge, input bit old_irq, input bit new_irq, input string what);
+    wait_edge(at_edge + 3);
+    check_bound(irq_loaded(at_edge) == old_irq && irq_loaded(at_edge + 1) == new_irq,
+                $sformatf("%s: irq %b at the write's edge %0d and %b at the next, expected %b then %b", what,
+                          irq_loaded(at_edge), at_edge, irq_loaded(at_edge + 1), old_irq, new_irq));
+  endtask
+
+  task automatic write_irq(input logic [7:0] addr, input logic [31:0] data, input bit old_irq, input bit new_irq,
+                           input string what);
+    longint at_edge;
+    ahb_write_edge(addr, data, at_edge);
+    check_irq_follow(at_edge, old_irq, new_irq, what);
+  endtask
+
+  task automatic check_irq_steady(input longint first_edge, input longint last_edge, input bit value,
+                                  input string what);
+    wait_edge(last_edge + 2);
+    for (longint at_edge = first_edge; at_edge <= last_edge; at_edge++) begin
+      if (irq_loaded(at_edge) != value) begin
+        check_bound(1'b0, $sformatf("%s: irq %b at fclk %0d, expected %b from %0d to %0d", what, irq_loaded(at_edge),
+                                    at_edge, value, first_edge, last_edge));
+        break;
+      end
+    end
+  endtask
+
+  // fclk edges from time_ns to the edge that loads irq with 1, the first
+  // edge after time_ns counting as 1. 0 if irq was 1 already, -1 if it has
+  // not risen by the last edge recorded.
+  function automatic int irq_rise_edges(input real time_ns);
+    longint first;
+    first = fclk_cycle;
+    while (first > 1 && fclk_cycle - first < TRACE_EDGES - 2 && edge_ns[(first - 1) % TRACE_EDGES] > time_ns) begin
+      first--;
+    end
+    if (irq_trace[first % TRACE_EDGES]) begin
+      return 0;
+    end
+    for (longint at_edge = first; at_edge < fclk_cycle; at_edge++) begin
+      if (irq_loaded(at_edge)) begin
+        return int'(at_edge - first + 1);
+      end
+    end
+    return -1;
+  endfunction
+
+  // Writes back to back, so that one ends its data phase at every edge
+  task automatic write_stream(input logic [7:0] addr, input logic [31:0] data, input int count,
+                              output longint first_edge, output longint last_edge);
+    int ids[$];
+    logic [31:0] unused;
+    bit errored;
+    for (int index = 0; index < count; index++) begin
+      ids.push_back(ahb_issue(1'b1, addr, data, EXPECT_OKAY, 3'd2));
+    end
+    foreach (ids[index]) begin
+      ahb_wait(ids[index], unused, errored);
+    end
+    first_edge = ahb_end_edge[ids[0]];
+    last_edge  = ahb_end_edge[ids[count - 1]];
+    foreach (ids[index]) begin
+      ahb_end_edge.delete(ids[index]);
+    end
+    if (last_edge - first_edge != longint'(count - 1)) begin
+      fail($sformatf("%0d writes to %h took %0d edges", count, addr, last_edge - first_edge + 1));
+    end
+  endtask
+
+  // With a clear at every edge, a set that wins shows as irq at exactly one
+  // edge, the one after the set
+  task automatic check_set_wins(input longint first_edge, input longint last_edge, input string what);
+    int high;
+    longint at;
+    wait_edge(last_edge + 4);
+    high = 0;
+    at   = -1;
+    for (longint at_edge = first_edge; at_edge <= last_edge + 2; at_edge++) begin
+      if (irq_loaded(at_edge)) begin
+        high++;
+        at = at_edge;
+      end
+    end
+    check_bound(high == 1 && at > first_edge && at <= last_edge,
+                $sformatf("%s: irq 1 at %0d edges (last at %0d) of %0d to %0d, a clear at each, expected one inside",
+                          what, high, at, first_edge, last_edge + 2));
+    $display("%s: set at fclk %0d, edge %0d of %0d clears, irq 1 for one edge", what, at - 1, at - first_edge,
+             last_edge - first_edge + 1);
+  endtask
+
+  // Flags set by one beat of the batch in beat_data
+  function automatic void plant_flags(input logic [2:0] flags, input int beat);
+    if (flags[STATUS_ZERO_DEN]) begin
+      beat_data[beat][64 * 3 + 32 +: 32] = 32'd0;
+    end
+    if (flags[STATUS_NONCANON]) begin
+      beat_data[beat][64 * 6 +: 32] = FIELD_P + 32'd11;
+    end
+    if (flags[STATUS_FRAMING]) begin
+      beat_last[beat] = beat != BEATS - 1;
+    end
+  endfunction
+
+  // One batch with random flags, and a random INT_ENABLE with BATCH_DONE_ENABLE,
+  // so that irq is 1
+  task automatic raise_irq(output logic [3:0] enable, output logic [2:0] flags);
+    flags = 3'(rand32());
+    make_batch();
+    plant_flags(flags, 30);
+    push_batch();
+    wait_drained();
+    enable = {1'b1, 3'(rand32())};
+    ahb_write(REG_INT_ENABLE, {28'd0, enable});
+    check_reg(REG_INT_STATUS, 32'd1, 32'hFFFF_FFFF, "BATCH_DONE before the reset");
+    check_flags(flags[0], flags[1], flags[2], "flags before the reset");
+  endtask
+
+  // irq was 1 when frst_n fell and is 0 from the third edge after
+  task automatic check_fabric_reset_irq(input longint fall, input string what);
+    int fell;
+    wait_edge(fall + 12);
+    check_bound(irq_loaded(fall) == 1'b1, $sformatf("%s: irq was not 1 when frst_n fell", what));
+    fell = -1;
+    for (int offset = 1; offset <= 10; offset++) begin
+      if (!irq_loaded(fall + offset)) begin
+        fell = offset;
+        break;
+      end
+    end
+    check_bound(fell >= 1 && fell <= 3, $sformatf("%s: irq cleared at edge %0d after frst_n fell, expected 3 at most",
+                                                  what, fell));
+    check_irq_steady(fall + 3, fall + 10, 1'b0, what);
+    $display("%s: irq loaded 0 at edge %0d after frst_n fell", what, fell);
+  endtask
+
+  // Refused transfers to INT_ENABLE and INT_STATUS: every other hsize, and
+  // each misaligned address
+  task automatic refused_interrupt_accesses(input logic [31:0] enable_data, input logic [31:0] status_data);
+    int ids[$];
+    logic [31:0] data;
+    logic [7:0] base;
+    logic [31:0] wdata;
+    bit errored;
+    for (int target = 0; target < 2; target++) begin
+      base  = target == 0 ? REG_INT_ENABLE : REG_INT_STATUS;
+      wdata = target == 0 ? enable_data : status_data;
+      for (int size = 0; size < 8; size++) begin
+        if (size != 2) begin
+          ids.push_back(ahb_issue(1'b1, base, wdata, EXPECT_ERROR, 3'(size)));
+        end
+      end
+      for (int offset = 1; offset < 4; offset++) begin
+        for (int size = 0; size < 3; size++) begin
+          ids.push_back(ahb_issue(1'b1, base + 8'(offset), wdata, EXPECT_ERROR, 3'(size)));
+        end
+      end
+      ids.push_back(ahb_issue(1'b0, base, '0, EXPECT_ERROR, 3'd0));
+      ids.push_back(ahb_issue(1'b0, base + 8'd2, '0, EXPECT_ERROR, 3'd2));
+    end
+    foreach (ids[index]) begin
+      ahb_wait(ids[index], data, errored);
+      if (!errored) begin
+        fail($sformatf("refused transfer %0d to the interrupt registers ended OKAY", index));
+      end
+    end
+  endtask
+
+  // ==========================================================================
+  // Interrupt tests
+  // ==========================================================================
+
+  task automatic test_irq_regs();
+    logic [31:0] data;
+    logic [31:0] values[$];
+    int write_id;
+    int read_id;
+    int ids[$];
+    bit errored;
+    longint first_edge;
+    longint last_edge;
+
+    step_name = "A batch that sets BATCH_DONE and NONCANON";
+    ahb_write(REG_INT_ENABLE, 32'd0);
+    configure(rand_seed_value(), 32'd1);
+    make_batch();
+    plant_flags(3'b010, 40);
+    push_batch();
+    wait_drained();
+    check_reg(REG_INT_STATUS, 32'd1, 32'hFFFF_FFFF, "INT_STATUS after a batch");
+    check_flags(1'b0, 1'b1, 1'b0, "NONCANON for the register checks");
+
+    step_name = "INT_ENABLE keeps bits 3 to 0, read right after each write";
+    values = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0005, 32'h0000_000A, 32'hFFFF_FFF0, 32'h0000_0001,
+               32'h0000_0002, 32'h0000_0004, 32'h0000_0008, 32'h8000_0007};
+    repeat (4) begin
+      values.push_back(rand32());
+    end
+    foreach (values[index]) begin
+      write_id = ahb_issue(1'b1, REG_INT_ENABLE, values[index], EXPECT_OKAY, 3'd2);
+      read_id  = ahb_issue(1'b0, REG_INT_ENABLE, '0, EXPECT_OKAY, 3'd2);
+      ahb_wait(write_id, data, errored);
+      ahb_wait(read_id, data, errored);
+      if (data != {28'd0, values[index][3:0]}) begin
+        fail($sformatf("INT_ENABLE written %h read %h at once", values[index], data));
+      end
+    end
+
+    step_name = "INT_STATUS keeps bit 0, and a write with bit 0 clear leaves it";
+    ahb_write(REG_INT_ENABLE, 32'h8);
+    write_irq(REG_INT_STATUS, 32'hFFFF_FFFE, 1'b1, 1'b1, "INT_STATUS written with bit 0 clear");
+    check_reg(REG_INT_STATUS, 32'd1, 32'hFFFF_FFFF, "INT_STATUS after a write of 0 to bit 0");
+
+    step_name = "0x20 to 0xFC read 0 and ignore writes";
+    ahb_write_edge(REG_INT_ENABLE, 32'h5, first_edge);
+    for (int addr = 8'h20; addr <= 8'hFC; addr += 4) begin
+      ids.push_back(ahb_issue(1'b1, 8'(addr), 32'hFFFF_FFFF, EXPECT_OKAY, 3'd2));
+      ids.push_back(ahb_issue(1'b0, 8'(addr), '0, EXPECT_OKAY, 3'd2));
+    end
+    foreach (ids[index]) begin
+      ahb_wait(ids[index], data, errored);
+    end
+    last_edge = fclk_cycle;
+    check_irq_steady(first_edge + 1, last_edge, 1'b0, "irq through writes of ones above 0x1C");
+    check_reg(REG_INT_ENABLE, 32'h5, 32'hFFFF_FFFF, "INT_ENABLE after writes above 0x1C");
+    check_reg(REG_INT_STATUS, 32'd1, 32'hFFFF_FFFF, "INT_STATUS after writes above 0x1C");
+    check_reg(REG_SEED, reg_seed, 32'hFFFF_FFFF, "SEED after writes above 0x1C");
+    check_reg(REG_JOB_BATCHES, reg_batches, 32'hFFFF_FFFF, "JOB_BATCHES after writes above 0x1C");
+    check_flags(1'b0, 1'b1, 1'b0, "STATUS after writes above 0x1C");
+
+    step_name = "ERROR on 0x18 and 0x1C for another hsize or a misaligned address";
+    ahb_write_edge(REG_INT_ENABLE, 32'h0, first_edge);
+    refused_interrupt_accesses(32'hFFFF_FFFF, 32'hFFFF_FFFF);
+    last_edge = fclk_cycle;
+    check_irq_steady(first_edge + 1, last_edge, 1'b0, "irq through refused writes of ones");
+    check_reg(REG_INT_ENABLE, 32'h0, 32'hFFFF_FFFF, "INT_ENABLE after refused writes of ones");
+    check_reg(REG_INT_STATUS, 32'd1, 32'hFFFF_FFFF, "INT_STATUS after refused writes of ones");
+    write_irq(REG_INT_ENABLE, 32'hF, 1'b0, 1'b1, "INT_ENABLE written 0xF");
+    first_edge = fclk_cycle;
+    refused_interrupt_accesses(32'h0, 32'hFFFF_FFFF);
+    last_edge = fclk_cycle;
+    check_irq_steady(first_edge, last_edge, 1'b1, "irq through refused writes");
+    check_reg(REG_INT_ENABLE, 32'hF, 32'hFFFF_FFFF, "INT_ENABLE after refused writes of zeros");
+    check_reg(REG_INT_STATUS, 32'd1, 32'hFFFF_FFFF, "INT_STATUS after refused W1C writes");
+
+    step_name = "W1C of BATCH_DONE read at once, then the last source cleared";
+    write_id = ahb_issue(1'b1, REG_INT_STATUS, 32'd1, EXPECT_OKAY, 3'd2);
+    read_id  = ahb_issue(1'b0, REG_INT_STATUS, '0, EXPECT_OKAY, 3'd2);
+    ahb_wait(write_id, data, errored);
+    ahb_wait(read_id, data, errored);
+    if (data != 32'd0) begin
+      fail($sformatf("INT_STATUS read %h right after its W1C", data));
+    end
+    write_irq(REG_STATUS, 32'h2, 1'b1, 1'b0, "W1C of NONCANON, the last source");
+    ahb_write(REG_INT_ENABLE, 32'd0);
+  endtask
+
+  task automatic test_irq_sources();
+    logic [2:0] flag_bit;
+    logic [7:0] addr;
+    int order[4];
+    int swap;
+    int other;
+    longint first_edge;
+    longint last_edge;
+    longint base;
+
+    configure(rand_seed_value(), 32'd0);
+    ahb_write(REG_INT_ENABLE, 32'd0);
+    clear_flags(3'b111);
+    ahb_write(REG_INT_STATUS, 32'd1);
+
+    for (int flag = 0; flag < 3; flag++) begin
+      step_name = $sformatf("STATUS bit %0d as the only source", flag);
+      flag_bit = 3'(1 << flag);
+      make_batch();
+      plant_flags(flag_bit, 10 + 50 * flag);
+      push_batch();
+      wait_drained();
+      ahb_write(REG_INT_STATUS, 32'd1);
+      check_flags(flag_bit[0], flag_bit[1], flag_bit[2], "the one flag");
+      check_reg(REG_INT_STATUS, 32'd0, 32'hFFFF_FFFF, "BATCH_DONE cleared");
+      ahb_write_edge(REG_INT_ENABLE, {28'd0, 4'hF & ~{1'b0, flag_bit}}, first_edge);
+      wait_fclk(20);
+      check_irq_steady(first_edge, fclk_cycle - 2, 1'b0, "the other three enables");
+      write_irq(REG_INT_ENABLE, {29'd0, flag_bit}, 1'b0, 1'b1, "its own enable");
+      write_irq(REG_INT_ENABLE, 32'd0, 1'b1, 1'b0, "no enable");
+      write_irq(REG_INT_ENABLE, 32'hF, 1'b0, 1'b1, "every enable");
+      write_irq(REG_STATUS, {29'd0, ~flag_bit}, 1'b1, 1'b1, "W1C of the other flags");
+      write_irq(REG_INT_STATUS, 32'd1, 1'b1, 1'b1, "W1C of BATCH_DONE");
+      write_irq(REG_STATUS, {29'd0, flag_bit}, 1'b1, 1'b0, "W1C of the flag");
+      ahb_write(REG_INT_ENABLE, 32'd0);
+    end
+
+    step_name = "BATCH_DONE as the only source";
+    push_random_batch();
+    wait_drained();
+    check_flags(1'b0, 1'b0, 1'b0, "no flag");
+    check_reg(REG_INT_STATUS, 32'd1, 32'hFFFF_FFFF, "BATCH_DONE set");
+    ahb_write_edge(REG_INT_ENABLE, 32'h7, first_edge);
+    wait_fclk(20);
+    check_irq_steady(first_edge, fclk_cycle - 2, 1'b0, "the three flag enables");
+    write_irq(REG_INT_ENABLE, 32'h8, 1'b0, 1'b1, "BATCH_DONE_ENABLE");
+    write_irq(REG_INT_ENABLE, 32'd0, 1'b1, 1'b0, "no enable");
+    write_irq(REG_INT_ENABLE, 32'hF, 1'b0, 1'b1, "every enable");
+    write_irq(REG_INT_STATUS, 32'hFFFF_FFFE, 1'b1, 1'b1, "INT_STATUS bits 31 to 1");
+    write_irq(REG_STATUS, 32'hFFFF_FFFF, 1'b1, 1'b1, "W1C of every STATUS flag");
+    write_irq(REG_INT_STATUS, 32'd1, 1'b1, 1'b0, "W1C of BATCH_DONE");
+
+    step_name = "All four sources";
+    ahb_write(REG_INT_ENABLE, 32'd0);
+    make_batch();
+    plant_flags(3'b001, 20);
+    plant_flags(3'b010, 21);
+    plant_flags(3'b100, 22);
+    push_batch();
+    wait_drained();
+    check_flags(1'b1, 1'b1, 1'b1, "every flag");
+    check_reg(REG_INT_STATUS, 32'd1, 32'hFFFF_FFFF, "BATCH_DONE with every flag");
+    write_irq(REG_INT_ENABLE, 32'hF, 1'b0, 1'b1, "every enable");
+    write_irq(REG_INT_ENABLE, 32'hE, 1'b1, 1'b1, "three enables");
+    write_irq(REG_INT_ENABLE, 32'hC, 1'b1, 1'b1, "two enables");
+    write_irq(REG_INT_ENABLE, 32'h8, 1'b1, 1'b1, "one enable");
+    write_irq(REG_INT_ENABLE, 32'h0, 1'b1, 1'b0, "no enable");
+    write_irq(REG_INT_ENABLE, 32'hF, 1'b0, 1'b1, "every enable again");
+    order = '{0, 1, 2, 3};
+    for (int index = 3; index > 0; index--) begin
+      other        = rand_below(index + 1);
+      swap         = order[index];
+      order[index] = order[other];
+      order[other] = swap;
+    end
+    foreach (order[index]) begin
+      addr = order[index] == ENABLE_BATCH_DONE ? REG_INT_STATUS : REG_STATUS;
+      write_irq(addr, order[index] == ENABLE_BATCH_DONE ? 32'd1 : 32'(1 << order[index]), 1'b1, index != 3,
+                $sformatf("W1C of source %0d, %0d left", order[index], 3 - index));
+    end
+
+    step_name = "BATCH_DONE set and cleared at the same edge";
+    write_irq(REG_INT_ENABLE, 32'h8, 1'b0, 1'b0, "BATCH_DONE_ENABLE, nothing set");
+    base = out_total;
+    stall_map[base + BEATS - 1] = 40;
+    push_random_batch();
+    wait_out_total(base + BEATS - 1);
+    write_stream(REG_INT_STATUS, 32'd1, 60, first_edge, last_edge);
+    check_set_wins(first_edge, last_edge, "BATCH_DONE");
+    check_reg(REG_INT_STATUS, 32'd0, 32'hFFFF_FFFF, "BATCH_DONE after the last clear");
+    wait_drained();
+
+    for (int flag = 0; flag < 3; flag++) begin
+      step_name = $sformatf("STATUS bit %0d set and cleared at the same edge", flag);
+      flag_bit = 3'(1 << flag);
+      write_irq(REG_INT_ENABLE, {29'd0, flag_bit}, 1'b0, 1'b0, "one flag enable, nothing set");
+      base = in_total;
+      make_batch();
+      plant_flags(flag_bit, 100);
+      push_batch();
+      wait_in_total(base + 90);
+      write_stream(REG_STATUS, {29'd0, flag_bit}, 50, first_edge, last_edge);
+      check_set_wins(first_edge, last_edge, $sformatf("STATUS bit %0d", flag));
+      wait_drained();
+      check_flags(1'b0, 1'b0, 1'b0, "flags after the last clear");
+    end
+    ahb_write(REG_INT_ENABLE, 32'd0);
+    ahb_write(REG_INT_STATUS, 32'd1);
+  endtask
+
+  // The beat of a flag lands near the report of the batch before, in steps
+  // of one clk cycle: the flag beat moves through the next batch while the
+  // last output beat waits a fixed stall, then the stall grows
+  task automatic test_irq_latency();
+    localparam int ROUNDS = 20;
+    longint in_base;
+    longint out_base;
+    longint beat_index;
+    real    start_ns[ROUNDS];
+    real    near_ns[ROUNDS];
+    int     cycles[ROUNDS];
+    int     flag_beat[ROUNDS];
+    int     low;
+    int     high;
+    string  source;
+    string  what;
+    string  near;
+
+    configure(rand_seed_value(), 32'd0);
+    ahb_write(REG_INT_ENABLE, 32'd0);
+    clear_flags(3'b111);
+    for (int phase = 0; phase < 2; phase++) begin
+      step_name = phase == 0 ? "From the beat that sets a flag to irq" : "From the last output beat to irq";
+      what      = phase == 0 ? "the beat that sets a flag" : "the last output beat";
+      near      = phase == 0 ? "the last output beat of the batch before" : "the flag beat of the next batch";
+      ahb_write(REG_INT_STATUS, 32'd1);
+      ahb_write(REG_INT_ENABLE, phase == 0 ? 32'h7 : 32'h8);
+      in_base  = in_total;
+      out_base = out_total;
+      for (int round = 0; round < ROUNDS; round++) begin
+        flag_beat[round] = phase == 0 ? round : 0;
+        make_batch();
+        plant_flags(3'(1 << (round % 3)), flag_beat[round]);
+        push_batch();
+        stall_map[out_base + BEATS * round + BEATS - 1] = phase == 0 ? 5 : round;
+      end
+      for (int round = 0; round < ROUNDS; round++) begin
+        if (phase == 0) begin
+          beat_index = in_base + BEATS * round + flag_beat[round];
+          wait_in_total(beat_index + 1);
+          start_ns[round] = in_accept_ns[beat_index % BEAT_RING];
+          source = $sformatf("STATUS bit %0d", round % 3);
+          wait_out_total(out_base + BEATS * round);
+          near_ns[round] = round == 0 ? start_ns[round] : out_accept_ns[(out_base + BEATS * round - 1) % BEAT_RING];
+        end else begin
+          beat_index = out_base + BEATS * round + BEATS - 1;
+          wait_out_total(beat_index + 1);
+          start_ns[round] = out_accept_ns[beat_index % BEAT_RING];
+          source = "BATCH_DONE";
+          if (round < ROUNDS - 1) begin
+            wait_in_total(in_base + BEATS * (round + 1) + flag_beat[round + 1] + 1);
+          end
+          near_ns[round] = round == ROUNDS - 1 ? start_ns[round]
+                           : in_accept_ns[(in_base + BEATS * (round + 1) + flag_beat[round + 1]) % BEAT_RING];
+        end
+        wait_fclk(IRQ_BOUND_CYCLES + 8);
+        cycles[round] = irq_rise_edges(start_ns[round]);
+        check_bound(cycles[round] >= 1 && cycles[round] <= IRQ_BOUND_CYCLES,
+                    $sformatf("%s of round %0d: irq rose %0d fclk edges after its beat, bound %0d (0: already 1, -1: never)",
+                              source, round, cycles[round], IRQ_BOUND_CYCLES));
+        if (phase == 0) begin
+          write_irq(REG_STATUS, 32'(1 << (round % 3)), 1'b1, 1'b0, {"W1C of ", source});
+        end else begin
+          write_irq(REG_INT_STATUS, 32'd1, 1'b1, 1'b0, "W1C of BATCH_DONE");
+        end
+      end
+      wait_drained();
+
+      low  = IRQ_BOUND_CYCLES;
+      high = 0;
+      for (int round = 0; round < ROUNDS; round++) begin
+        low  = cycles[round] < low ? cycles[round] : low;
+        high = cycles[round] > high ? cycles[round] : high;
+        $display("irq latency from %s, round %0d: %0d fclk edges; the beat is %0.3f ns after %s", what, round,
+                 cycles[round], start_ns[round] - near_ns[round], near);
+      end
+      $display("irq latency from %s: %0d to %0d fclk edges over %0d rounds, bound %0d", what, low, high, ROUNDS,
+               IRQ_BOUND_CYCLES);
+    end
+    ahb_write(REG_INT_ENABLE, 32'd0);
+    clear_flags(3'b111);
+    ahb_write(REG_INT_STATUS, 32'd1);
+  endtask
+
+  task automatic test_irq_resets();
+    logic [3:0]  enable;
+    logic [2:0]  flags;
+    logic [31:0] data;
+    int          ids[$];
+    int          error_id;
+    int          read_id;
+    int          status_id;
+    bit          errored;
+    longint      first_edge;
+
+    step_name = "INT_ENABLE and irq after the power-up resets";
+    check_reg(REG_INT_ENABLE, 32'd0, 32'hFFFF_FFFF, "INT_ENABLE after power-up");
+    if (irq) begin
+      fail("irq is 1 after power-up");
+    end
+    configure(rand_seed_value(), 32'd0);
+
+    for (int round = 0; round < 2; round++) begin
+      step_name = "Core reset alone mid-traffic, with accesses at every fclk edge";
+      clear_flags(3'b111);
+      raise_irq(enable, flags);
+      push_random_batch();
+      push_random_batch();
+      wait_clk(rand_below(1400));
+      first_edge = fclk_cycle;
+      ids.delete();
+      for (int index = 0; index < 12; index++) begin
+        ids.push_back(ahb_issue(1'b0, REG_INT_ENABLE, '0, EXPECT_OKAY, 3'd2));
+        ids.push_back(ahb_issue(1'b1, REG_INT_ENABLE, {28'd0, enable}, EXPECT_OKAY, 3'd2));
+        ids.push_back(ahb_issue(1'b0, REG_INT_STATUS, '0, EXPECT_OKAY, 3'd2));
+      end
+      core_reset();
+      foreach (ids[index]) begin
+        ahb_wait(ids[index], data, errored);
+      end
+      wait_fclk(40);
+      check_irq_steady(first_edge, fclk_cycle - 2, 1'b1, "irq over a core reset");
+      check_reg(REG_INT_ENABLE, {28'd0, enable}, 32'hFFFF_FFFF, "INT_ENABLE after a core reset");
+      check_reg(REG_INT_STATUS, 32'd1, 32'hFFFF_FFFF, "INT_STATUS after a core reset");
+      check_flags(flags[0], flags[1], flags[2], "flags after a core reset");
+      wait_config_held();
+
+      step_name = "Fabric reset alone with irq 1, a write in the first cycle after";
+      clear_flags(3'b111);
+      raise_irq(enable, flags);
+      push_random_batch();
+      wait_in_total(in_total + 20 + rand_below(200));
+      error_id  = ahb_issue(1'b1, REG_INT_ENABLE, 32'hF, EXPECT_ERROR, 3'd2);
+      read_id   = ahb_issue(1'b0, REG_INT_ENABLE, '0, EXPECT_OKAY, 3'd2);
+      status_id = ahb_issue(1'b0, REG_INT_STATUS, '0, EXPECT_OKAY, 3'd2);
+      fabric_reset();
+      ahb_wait(error_id, data, errored);
+      ahb_wait(read_id, data, errored);
+      if (data != 32'd0) begin
+        fail($sformatf("INT_ENABLE read %h after the fabric reset and a write at its first edge", data));
+      end
+      ahb_wait(status_id, data, errored);
+      if (data != 32'd0) begin
+        fail($sformatf("INT_STATUS read %h after the fabric reset", data));
+      end
+      check_fabric_reset_irq(frst_fall_edge, "fabric reset alone");
+      check_flags(1'b0, 1'b0, 1'b0, "flags after a fabric reset");
+      wait_drained();
+
+      step_name = "Fabric reset alone with irq 1, a write in the second cycle after";
+      raise_irq(enable, flags);
+      push_random_batch();
+      wait_in_total(in_total + 20 + rand_below(200));
+      fabric_reset_go = 1'b1;
+      while (fabric_reset_go || fabric_reset_phase != 0) begin
+        @(negedge fclk);
+      end
+      error_id  = ahb_issue(1'b1, REG_INT_ENABLE, 32'hF, EXPECT_ERROR, 3'd2);
+      read_id   = ahb_issue(1'b0, REG_INT_ENABLE, '0, EXPECT_OKAY, 3'd2);
+      status_id = ahb_issue(1'b0, REG_INT_STATUS, '0, EXPECT_OKAY, 3'd2);
+      ahb_wait(error_id, data, errored);
+      ahb_wait(read_id, data, errored);
+      if (data != 32'd0) begin
+        fail($sformatf("INT_ENABLE read %h after the fabric reset and a write at its second edge", data));
+      end
+      ahb_wait(status_id, data, errored);
+      if (data != 32'd0) begin
+        fail($sformatf("INT_STATUS read %h after the fabric reset", data));
+      end
+      check_fabric_reset_irq(frst_fall_edge, "fabric reset alone");
+      wait_drained();
+
+      step_name = "Both resets mid-traffic with irq 1";
+      clear_flags(3'b111);
+      raise_irq(enable, flags);
+      push_random_batch();
+      push_random_batch();
+      wait_clk(rand_below(1400));
+      fabric_reset_go = 1'b1;
+      core_reset_go   = 1'b1;
+      wait_fclk(2);
+      core_reset_end();
+      while (fabric_reset_go || fabric_reset_phase != 0) begin
+        @(posedge fclk);
+      end
+      wait_fclk(3);
+      check_fabric_reset_irq(frst_fall_edge, "both resets");
+      check_reg(REG_INT_ENABLE, 32'd0, 32'hFFFF_FFFF, "INT_ENABLE after both resets");
+      ahb_read(REG_INT_STATUS, data);
+      if (!batch_done_unknown && data != 32'd0) begin
+        fail($sformatf("INT_STATUS read %h after both resets", data));
+      end
+      check_flags(1'b0, 1'b0, 1'b0, "flags after both resets");
+      wait_config_held();
+
+      step_name = "A job after both resets sets BATCH_DONE again";
+      write_irq(REG_INT_ENABLE, 32'h8, 1'b0, 1'b0, "BATCH_DONE_ENABLE after both resets");
+      ahb_write(REG_INT_STATUS, 32'd1);
+      push_random_batch();
+      wait_drained();
+      check_reg(REG_INT_STATUS, 32'd1, 32'hFFFF_FFFF, "BATCH_DONE after both resets and a batch");
+      if (!irq) begin
+        fail("irq is 0 with BATCH_DONE and its enable set");
+      end
+      ahb_write(REG_INT_ENABLE, 32'd0);
+    end
+  endtask
+
+  // A core reset at each clk cycle from before the last output beat is taken
+  // until well after its report has crossed. A first round with a late reset
+  // measures the cycles from output beat 254 to the last, which the stall on
+  // the last beat sets. A fabric reset before each round takes the report
+  // registers back to 0.
+  task automatic test_irq_window();
+    logic [31:0] count;
+    logic [31:0] num;
+    logic [31:0] den;
+    logic [31:0] status;
+    longint      base;
+    longint      offset;
+    int          delay;
+    int          gap;
+    bit          accepted;
+    bit          arrived;
+    string       lost;
+    string       whole;
+    string       untaken;
+    lost    = "";
+    whole   = "";
+    untaken = "";
+    gap     = 0;
+    for (int round = -1; round <= WINDOW_LAST - WINDOW_FIRST; round++) begin
+      delay     = round < 0 ? 150 : gap + WINDOW_FIRST + round;
+      step_name = $sformatf("Core reset %0d clk cycles after output beat 254", delay);
+      fabric_reset();
+      wait_fclk(3);
+      ahb_write(REG_INT_ENABLE, 32'h8);
+      wait_config_held();
+      base = out_total;
+      stall_map[base + BEATS - 1] = 4;
+      push_random_batch();
+      arm_fabric    = 1'b0;
+      arm_delay     = delay;
+      arm_out_total = base + BEATS - 1;
+      while (arm_out_total >= 0 || core_reset_go || core_reset_phase != 0) begin
+        @(posedge clk);
+      end
+      wait_fclk(50);
+      accepted = out_total == base + BEATS;
+      offset   = accepted ? core_fall_cycle - last_out_cycle : longint'(delay - gap);
+      ahb_read(REG_BATCHES_DONE, count);
+      ahb_read(REG_CARRY_NUM, num);
+      ahb_read(REG_CARRY_DEN, den);
+      ahb_read(REG_INT_STATUS, status);
+      arrived = count == 32'd1;
+      if (count > 32'd1 || (arrived && (num != carry_num || den != carry_den || !status[INT_BATCH_DONE] || !irq))
+          || (!arrived && (num != 0 || den != 0 || status[INT_BATCH_DONE] || irq))) begin
+        fail($sformatf("core reset %0d cycles from the last output beat: BATCHES_DONE %0d, carry %h %h (expected %h %h), INT_STATUS %h, irq %b",
+                       offset, count, num, den, carry_num, carry_den, status, irq));
+      end
+      if (!accepted && arrived) begin
+        fail($sformatf("report of a batch whose last output beat was not taken (%0d cycles)", offset));
+      end
+      if (round < 0) begin
+        if (!accepted || !arrived) begin
+          fail("the report of a batch with a core reset 150 cycles after output beat 254 is missing");
+        end
+        gap = delay - int'(offset);
+        $display("core reset sweep: the last output beat is taken %0d clk cycles after beat 254", gap);
+      end else if (!accepted) begin
+        untaken = {untaken, $sformatf(" %0d", offset)};
+      end else if (arrived) begin
+        whole = {whole, $sformatf(" %0d", offset)};
+      end else begin
+        lost = {lost, $sformatf(" %0d", offset)};
+      end
+    end
+    $display("core reset, clk cycles from the last output beat: beat not taken, nothing arrived at%s", untaken);
+    $display("core reset, clk cycles from the last output beat: report and BATCH_DONE whole at%s", whole);
+    $display("core reset, clk cycles from the last output beat: report and BATCH_DONE lost at%s", lost);
+    fabric_reset();
+    wait_fclk(3);
+    wait_config_held();
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -1892,6 +2783,10 @@
         "scan_noise":       watchdog_ns += 8000.0;
         "cdc_resets":       watchdog_ns += 40000.0;
         "stalls":           watchdog_ns += 20000.0;
+        "irq_sources":      watchdog_ns += 30000.0;
+        "irq_latency":      watchdog_ns += 30000.0;
+        "irq_resets":       watchdog_ns += 40000.0;
+        "irq_window":       watchdog_ns += 120000.0;
         default:            watchdog_ns += 20000.0;
       endcase
       if (test_list[index] == "scan_noise") begin
@@ -1908,7 +2803,7 @@
     join_none
 
     $display("run %s seed %0d clk %0.3f ns fclk phase %0.3f ns", test_name, run_seed, period_ns, fclk_phase);
-    power_up(test_name == "both_resets");
+    power_up(test_list[0] == "both_resets");
     wait_config_held();
 
     foreach (test_list[index]) begin
@@ -1926,6 +2821,11 @@
         "jobs":             test_jobs();
         "random":           test_random();
         "model_vectors":    test_model_vectors();
+        "irq_regs":         test_irq_regs();
+        "irq_sources":      test_irq_sources();
+        "irq_latency":      test_irq_latency();
+        "irq_resets":       test_irq_resets();
+        "irq_window":       test_irq_window();
         default:            fail($sformatf("unknown test %s", test_list[index]));
       endcase
     end
--- a/tb/gpe_tb_pkg.sv
+++ b/tb/gpe_tb_pkg.sv
@@ -48,6 +48,8 @@
   localparam logic [7:0] REG_BATCHES_DONE = 8'h0C;
   localparam logic [7:0] REG_CARRY_NUM    = 8'h10;
   localparam logic [7:0] REG_CARRY_DEN    = 8'h14;
+  localparam logic [7:0] REG_INT_ENABLE   = 8'h18;
+  localparam logic [7:0] REG_INT_STATUS   = 8'h1C;
 
   localparam int STATUS_ZERO_DEN       = 0;
   localparam int STATUS_NONCANON       = 1;
@@ -55,6 +57,10 @@
   localparam int STATUS_BUSY           = 3;
   localparam int STATUS_CONFIG_PENDING = 4;
 
+  // INT_ENABLE bits 2 to 0 follow the STATUS flags
+  localparam int ENABLE_BATCH_DONE = 3;
+  localparam int INT_BATCH_DONE    = 0;
+
   // AHB response expectation
   localparam int EXPECT_OKAY  = 0;
   localparam int EXPECT_ERROR = 1;
