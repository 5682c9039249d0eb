// ============================================================================
// gpe_fourstate_tb.sv : no unknown control output or clock gate
// ============================================================================

`timescale 1ns/1ps

module gpe_fourstate_tb;

  localparam int RESET_CLK_CYCLES  = 8;
  localparam int RESET_FCLK_CYCLES = 4;
  localparam int RUN_CYCLES        = 1500;
  localparam int BATCH_BEATS       = 256;
  localparam int MAX_REPORTS       = 20;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  // Registers and memories start unknown. Only the inputs are known, from
  // time zero on.
  logic clk    = 1'b0;
  logic fclk   = 1'b0;
  logic rst_n  = 1'b0;
  logic frst_n = 1'b0;

  logic [511:0] s_axis_tdata  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast  = 1'b0;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;

  logic         hsel   = 1'b0;
  logic [7:0]   haddr  = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize  = 3'd2;
  logic [2:0]   hburst = 3'd0;
  logic [3:0]   hprot  = 4'd0;
  logic         hready = 1'b1;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;

  logic         scan_en = 1'b0;
  logic [32:0]  scan_in = '0;
  logic [32:0]  scan_out;

  // clk 943 ps, fclk 2.0 ns
  always begin
    #0.472 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  always #1.0 fclk = ~fclk;

  gpe_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fclk          (fclk),
    .frst_n        (frst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hready        (hready),
    .hwdata        (hwdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  // Data outputs (m_axis_tdata, hrdata, scan_out, and the tiles' out_result,
  // exch_out[63:0], SRAM addresses and write data) may be unknown while their
  // valid is low, so they are not checked.
  int  unknown_count   = 0;
  int  core_checked    = 0;
  int  fabric_checked  = 0;
  bit  core_released   = 1'b0;
  bit  fabric_released = 1'b0;

  initial $timeformat(-9, 3, " ns", 12);

  task automatic report_unknown(input string name, input logic value);
    unknown_count++;
    if (unknown_count <= MAX_REPORTS) begin
      $display("fourstate: %t %s is %b", $realtime, name, value);
    end
  endtask

  // Sampled before the rising edge, where the next flop would capture them
  always @(negedge clk) begin
    if (core_released) begin
      core_checked++;
      if ($isunknown(s_axis_tready)) report_unknown("s_axis_tready", s_axis_tready);
      if ($isunknown(m_axis_tvalid)) report_unknown("m_axis_tvalid", m_axis_tvalid);
      if ($isunknown(m_axis_tlast))  report_unknown("m_axis_tlast",  m_axis_tlast);
    end
  end

  // No interrupt is enabled in this run, JOB_DONE_ENABLE included, so irq
  // must also stay 0.
  int irq_high = 0;

  always @(negedge fclk) begin
    if (fabric_released) begin
      fabric_checked++;
      if ($isunknown(hreadyout)) report_unknown("hreadyout", hreadyout);
      if ($isunknown(hresp))     report_unknown("hresp",     hresp);
      if ($isunknown(irq)) begin
        report_unknown("irq", irq);
      end else if (irq) begin
        irq_high++;
        if (irq_high <= MAX_REPORTS) $display("fourstate: %t irq is 1 with every interrupt disabled", $realtime);
      end
    end
  end

  // Each tile from the first cycle after its own reset input is released
  localparam string TILE_CONTROLS [6] = '{"out_valid", "exch_out[64]", "pair_ce", "pair_we",
                                          "prefix_ce", "prefix_we"};

  int tile_checked [8];

  for (genvar t = 0; t < 8; t++) begin : g_tile
    logic [0:5] control;
    bit         tile_reset_seen = 1'b0;
    bit         tile_released   = 1'b0;

    assign control = {dut.u_lane[t].u_tile.out_valid, dut.u_lane[t].u_tile.exch_out[64],
                      dut.u_lane[t].u_tile.pair_ce,   dut.u_lane[t].u_tile.pair_we,
                      dut.u_lane[t].u_tile.prefix_ce, dut.u_lane[t].u_tile.prefix_we};

    always @(posedge clk) begin
      if (dut.u_lane[t].u_tile.rst_n === 1'b0) begin
        tile_reset_seen <= 1'b1;
      end
      if (tile_reset_seen && dut.u_lane[t].u_tile.rst_n === 1'b1) begin
        tile_released <= 1'b1;
      end
    end

    always @(negedge clk) begin
      if (tile_released) begin
        tile_checked[t]++;
        for (int i = 0; i < 6; i++) begin
          if ($isunknown(control[i])) begin
            report_unknown($sformatf("u_lane[%0d].u_tile.%s", t, TILE_CONTROLS[i]), control[i]);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // Every clock gate cell is checked, found by its module. Once its domain's
  // reset has lasted the minimum length, the gate must be open for as long as
  // that reset is held and its latched enable is never unknown again. Before
  // that the reset synchronizers are still unknown, and so are the enables.
  bind ICGx1_ASAP7_75t_R gpe_fourstate_gate u_fourstate_gate (
    .clk            (CLK),
    .latched_enable (enable_latched)
  );

  int   gate_count  = 0;
  int   gates_armed = 0;
  int   gate_faults = 0;
  event run_end;

  task automatic report_gate(input string name, input string state, input logic value);
    gate_faults++;
    if (gate_faults <= MAX_REPORTS) begin
      $display("fourstate: %t clock gate %s %s is %b", $realtime, name, state, value);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets are asserted from time zero for exactly their minimum
  // lengths and released between clock edges.
  initial begin
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (RESET_FCLK_CYCLES) @(posedge fclk);
    @(negedge fclk);
    frst_n = 1'b1;
    fabric_released = 1'b1;
  end

  // ==========================================================================
  // One batch
  // ==========================================================================

  int accepted_beats = 0;
  int output_beats   = 0;

  function automatic logic [511:0] beat_data(input int beat);
    logic [511:0] data;
    for (int t = 0; t < 8; t++) begin
      data[64*t +: 32]      = 32'(beat * 8 + t + 1);
      data[64*t + 32 +: 32] = 32'(beat * 8 + t + 3);
    end
    return data;
  endfunction

  always @(posedge clk) begin
    if (core_released && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      output_beats <= output_beats + 1;
    end
  end

  // The fabric side sends its reset configuration by itself, so the stream
  // opens without a register write.
  initial begin
    wait (core_released && fabric_released);
    s_axis_tdata  = beat_data(0);
    s_axis_tvalid = 1'b1;
    s_axis_tlast  = 1'b0;
    while (accepted_beats < BATCH_BEATS && core_checked < RUN_CYCLES) begin
      @(posedge clk);
      if (s_axis_tready === 1'b1) begin
        accepted_beats++;
        #0.1;
        s_axis_tdata = beat_data(accepted_beats);
        s_axis_tlast = (accepted_beats == BATCH_BEATS - 1);
      end
    end
    #0.1;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = '0;
  end

  // AHB reads of STATUS, INT_ENABLE and INT_STATUS back to back once the
  // fabric side is out of reset. Each read returns known data, and the
  // interrupt registers (JOB_DONE_ENABLE and JOB_DONE included) read 0.
  localparam logic [7:0] READ_ADDRESSES [3] = '{8'h08, 8'h18, 8'h1C};
  localparam string      READ_NAMES     [3] = '{"STATUS", "INT_ENABLE", "INT_STATUS"};

  int reads_checked = 0;
  int read_faults   = 0;

  initial begin
    wait (fabric_released);
    repeat (8) @(posedge fclk);
    for (int index = 0; index <= 3; index++) begin
      #0.1;
      hsel   = index < 3;
      htrans = index < 3 ? 2'b10 : 2'b00;
      haddr  = index < 3 ? READ_ADDRESSES[index] : 8'h00;
      hwrite = 1'b0;

      // Data phase of the read before
      if (index > 0) begin
        @(negedge fclk);
        reads_checked++;
        if ($isunknown(hrdata) || $isunknown(hreadyout) || !hreadyout || (index > 1 && hrdata != 32'd0)) begin
          read_faults++;
          $display("fourstate: %t %s read %h, hreadyout %b", $realtime, READ_NAMES[index - 1], hrdata, hreadyout);
        end
      end
      @(posedge fclk);
    end
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  initial begin
    int tile_minimum;

    wait (core_released);
    wait (core_checked >= RUN_CYCLES);
    @(negedge clk);

    tile_minimum = tile_checked[0];
    for (int t = 1; t < 8; t++) begin
      if (tile_checked[t] < tile_minimum) tile_minimum = tile_checked[t];
    end

    $display("fourstate: %0d clk cycles, %0d fclk cycles, at least %0d cycles of every tile after its reset",
             core_checked, fabric_checked, tile_minimum);
    $display("fourstate: %0d input beats accepted, %0d output beats", accepted_beats, output_beats);

    if (accepted_beats != BATCH_BEATS) begin
      $error("fourstate: the batch was not accepted (%0d of %0d beats)", accepted_beats, BATCH_BEATS);
    end
    if (tile_minimum < RUN_CYCLES / 2) begin
      $error("fourstate: a tile was checked for only %0d cycles", tile_minimum);
    end
    // Unchecked gates name themselves first
    -> run_end;
    #0.001;
    $display("fourstate: %0d clock gates found, %0d checked from the end of the minimum reset",
             gate_count, gates_armed);

    if (gate_count == 0) begin
      $error("fourstate: no clock gate found");
    end
    if (gates_armed != gate_count) begin
      $error("fourstate: %0d of %0d clock gates never checked", gate_count - gates_armed, gate_count);
    end
    if (gate_faults != 0) begin
      $error("fourstate: %0d clock gate samples closed in reset or unknown", gate_faults);
    end
    if (unknown_count != 0) begin
      $error("fourstate: %0d unknown control output samples", unknown_count);
    end
    if (irq_high != 0) begin
      $error("fourstate: irq was 1 in %0d fclk samples", irq_high);
    end
    if (reads_checked != 3 || read_faults != 0) begin
      $error("fourstate: %0d of 3 register reads checked, %0d unknown or not 0", reads_checked, read_faults);
    end
    if (gate_count != 0 && gates_armed == gate_count && gate_faults == 0 && unknown_count == 0
        && irq_high == 0 && reads_checked == 3 && read_faults == 0) begin
      $display("fourstate PASS: no unknown control output after reset, irq 0, INT_ENABLE and INT_STATUS 0 with JOB_DONE_ENABLE and JOB_DONE, every clock gate open in reset and known");
    end
    $finish;
  end

endmodule
