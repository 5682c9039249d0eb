// ============================================================================
// ICGx2_ASAP7_75t_R.v : behavioural clock gate for the project's simulations
// ============================================================================

// Latch open while the clock is low, AND on the clock high phase. Used by
// the project's own simulations only; sign-off brings its own cell model.
module ICGx2_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  always @(*) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
