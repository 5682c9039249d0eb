// ============================================================================
// scan_tb.sv : scan shift through every chain of a netlist
// ============================================================================

module scan_tb;

  `include "scan_config.svh"

  // Shift schedule
  localparam int FLUSH   = FLOPS + 16;
  localparam int PATTERN = 2 * FLOPS + 64;
  localparam int CYCLES  = 2 * FLUSH + PATTERN;

  // Shift protocol: scan_en changes with the clocks low, one shift period
  // ahead of the next rising edge. The layout lets scan_en settle for five
  // clk periods (4.715 ns) at clk flops and for 4.0 ns at fclk flops, so a
  // rising edge sooner than that after a change fails the run.
  localparam real SHIFT_NS        = 5.0;
  localparam real SCAN_EN_LEAD_NS = SHIFT_NS;
  localparam real CLK_SETTLE_NS   = 4.715;
  localparam real FCLK_SETTLE_NS  = 4.0;

  bit                clk       = 1'b0;
  bit                fclk      = 1'b0;
  bit                clocks_on = 1'b0;
  bit                scan_en   = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // Shift clocks
  // Both run at 5.0 ns in phase. They stop low while scan_en changes, and
  // the first rising edge comes at once when they start again.
  always begin
    wait (clocks_on);
    clk  = 1'b1;
    fclk = 1'b1;
    #(SHIFT_NS / 2.0);
    clk  = 1'b0;
    fclk = 1'b0;
    #(SHIFT_NS / 2.0);
  end

  // scan_en settling
  realtime scan_en_change = -1.0e6;
  realtime clk_closest    = 1.0e6;
  realtime fclk_closest   = 1.0e6;
  int      early_edges    = 0;

  // Edge events: the simulator may take a bare @(scan_en) for logic and
  // record the change late
  always @(posedge scan_en or negedge scan_en) begin
    scan_en_change = $realtime;
  end

  always @(posedge clk) begin
    if ($realtime - scan_en_change < clk_closest) begin
      clk_closest = $realtime - scan_en_change;
    end
    if ($realtime - scan_en_change < CLK_SETTLE_NS) begin
      early_edges++;
      $display("scan_en FAIL: clk rises %0.3f ns after scan_en changed, at least %0.3f needed",
               $realtime - scan_en_change, CLK_SETTLE_NS);
    end
  end

  always @(posedge fclk) begin
    if ($realtime - scan_en_change < fclk_closest) begin
      fclk_closest = $realtime - scan_en_change;
    end
    if ($realtime - scan_en_change < FCLK_SETTLE_NS) begin
      early_edges++;
      $display("scan_en FAIL: fclk rises %0.3f ns after scan_en changed, at least %0.3f needed",
               $realtime - scan_en_change, FCLK_SETTLE_NS);
    end
  end

  // scan_en changes with the clocks stopped low, then the clocks restart
  task automatic set_scan_en(input bit value);
    clocks_on = 1'b0;
    wait (!clk);
    #(SHIFT_NS);
    scan_en = value;
    #(SCAN_EN_LEAD_NS);
    clocks_on = 1'b1;
  endtask

  bit stimulus [CHAINS][CYCLES];
  bit response [CHAINS][CYCLES];

  // Stimulus per chain
  // Zeros until every chain is flushed, a single one as the marker, a
  // pseudo-random pattern from an own xorshift per chain, then zeros again.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state;
      state = 32'h2545_F491 ^ (32'h9E37_79B9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        if (cycle < FLUSH || cycle > FLUSH + PATTERN) begin
          stimulus[chain][cycle] = 1'b0;
        end else if (cycle == FLUSH) begin
          stimulus[chain][cycle] = 1'b1;
        end else begin
          stimulus[chain][cycle] = state[0];
        end
      end
    end
  end

  // Shift
  // Inputs change on the falling edge and outputs are read 1 ns later, well
  // before the next rising edge, so out[t] = in[t - length] ^ parity.
  // A capture edge follows, so that the fall of scan_en is checked too.
  initial begin
    int failures;
    failures = 0;
    set_scan_en(1'b1);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus[chain][cycle];
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
      end
    end
    set_scan_en(1'b0);
    @(negedge clk);
    clocks_on = 1'b0;

    // Length and parity from the marker, then every later bit
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit    settled;
      int    length;
      int    mismatches;
      int    first_mismatch;
      string reason;
      settled = response[chain][FLUSH-1];
      length = -1;
      mismatches = 0;
      first_mismatch = -1;
      reason = "";

      for (int cycle = FLOPS; cycle < FLUSH; cycle++) begin
        if (response[chain][cycle] != settled && reason == "") begin
          reason = $sformatf("output not settled after %0d zeros", FLOPS);
        end
      end

      for (int cycle = FLUSH; cycle < CYCLES; cycle++) begin
        if (response[chain][cycle] != settled && length < 0) begin
          length = cycle - FLUSH;
        end
      end
      if (length < 0 && reason == "") begin
        reason = "marker never arrives";
      end else if (length == 0 && reason == "") begin
        reason = "no flop between scan_in and scan_out";
      end

      if (length > 0) begin
        for (int cycle = FLUSH + length; cycle < CYCLES; cycle++) begin
          if (response[chain][cycle] != (stimulus[chain][cycle-length] ^ settled)) begin
            if (first_mismatch < 0) begin
              first_mismatch = cycle - FLUSH - length;
            end
            mismatches++;
          end
        end
        if (mismatches > 0 && reason == "") begin
          reason = $sformatf("%0d of %0d bits wrong, first at bit %0d", mismatches,
                             CYCLES - FLUSH - length, first_mismatch);
        end
      end

      if (reason == "" && TRACED_LENGTH[chain] < 0) begin
        reason = "not traced in the netlist";
      end else if (reason == "" && TRACED_LENGTH[chain] != length) begin
        reason = $sformatf("netlist has %0d flops", TRACED_LENGTH[chain]);
      end else if (reason == "" && TRACED_PARITY[chain] != int'(settled)) begin
        reason = $sformatf("netlist parity is %0d", TRACED_PARITY[chain]);
      end

      if (reason == "") begin
        $display("chain %2d  length %5d  parity %0d  PASS", chain, length, settled);
      end else begin
        $display("chain %2d  length %5d  parity %0d  FAIL  %s", chain, length, settled, reason);
        failures++;
      end
    end

    if (early_edges != 0) begin
      $fatal(1, "scan FAIL: %0d clock edges within the scan_en settling time", early_edges);
    end
    $display("scan_en PASS: clk and fclk rise at least %0.3f and %0.3f ns after a change",
             clk_closest, fclk_closest);
    if (failures == 0) begin
      $display("scan PASS: %0d chains, %0d shift cycles", CHAINS, CYCLES);
      $finish;
    end else begin
      $fatal(1, "scan FAIL: %0d of %0d chains", failures, CHAINS);
    end
  end

endmodule
