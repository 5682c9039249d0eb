// ============================================================================
// scan_tb.sv : scan shift through every chain of a netlist
// ============================================================================

module scan_tb;

  `include "scan_config.svh"

  // Shift schedule
  localparam int FLUSH   = FLOPS + 16;
  localparam int PATTERN = 2 * FLOPS + 64;
  localparam int CYCLES  = 2 * FLUSH + PATTERN;

  bit                clock   = 1'b0;
  bit                scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // Shift clock, 5.0 ns
  always #2.5 clock = ~clock;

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
  initial begin
    int failures;
    failures = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus[chain][cycle];
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
      end
    end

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

    if (failures == 0) begin
      $display("scan PASS: %0d chains, %0d shift cycles", CHAINS, CYCLES);
      $finish;
    end else begin
      $fatal(1, "scan FAIL: %0d of %0d chains", failures, CHAINS);
    end
  end

endmodule
