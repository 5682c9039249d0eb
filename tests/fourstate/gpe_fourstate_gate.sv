// ============================================================================
// gpe_fourstate_gate.sv : clock gate open and known after reset
// ============================================================================

`timescale 1ns/1ps

module gpe_fourstate_gate (
  input logic clk,
  input logic latched_enable
);

  string gate_name;
  bit    on_clk        = 1'b1;
  bit    on_fclk       = 1'b1;
  int    clk_reset     = 0;
  int    fclk_reset    = 0;
  bit    in_long_reset = 1'b0;
  bit    armed         = 1'b0;

  // Own path less the testbench and checker scopes
  initial begin
    string path;
    int    first;
    int    last;

    path  = $sformatf("%m");
    first = 0;
    last  = path.len() - 1;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") begin
        if (first == 0) first = i + 1;
        last = i - 1;
      end
    end
    gate_name = path.substr(first, last);
    gpe_fourstate_tb.gate_count++;
  end

  // Each gate is taken to be on the top clock that its clock has matched at
  // every edge. The domain's reset port and minimum length follow from it.
  always @(clk) begin
    on_clk  &= (clk === gpe_fourstate_tb.clk);
    on_fclk &= (clk === gpe_fourstate_tb.fclk);

    if (clk === 1'b1) begin
      clk_reset  = (gpe_fourstate_tb.rst_n  === 1'b0) ? clk_reset  + 1 : 0;
      fclk_reset = (gpe_fourstate_tb.frst_n === 1'b0) ? fclk_reset + 1 : 0;

      if (on_clk && !on_fclk) begin
        in_long_reset = (clk_reset >= gpe_fourstate_tb.RESET_CLK_CYCLES);
      end else if (on_fclk && !on_clk) begin
        in_long_reset = (fclk_reset >= gpe_fourstate_tb.RESET_FCLK_CYCLES);
      end else begin
        in_long_reset = 1'b0;
      end

      if (in_long_reset && !armed) begin
        armed = 1'b1;
        gpe_fourstate_tb.gates_armed++;
      end

      // The latch is closed while clk is high, so its value at the rising
      // edge is the one that the gated clock carries until the falling edge.
      if (in_long_reset && latched_enable !== 1'b1) begin
        gpe_fourstate_tb.report_gate(gate_name, "closed in reset, latched enable", latched_enable);
      end else if (armed && $isunknown(latched_enable)) begin
        gpe_fourstate_tb.report_gate(gate_name, "latched enable", latched_enable);
      end
    end
  end

  always @(gpe_fourstate_tb.run_end) begin
    if (!armed) begin
      $display("fourstate: clock gate %s never checked, clock on clk %0b, on fclk %0b",
               gate_name, on_clk, on_fclk);
    end
  end

endmodule
