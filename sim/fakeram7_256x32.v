// ============================================================================
// fakeram7_256x32.v : simulation model of the fakeram7_256x32 macro
// ============================================================================

// Plain overwriting write and a registered read of the old word. The read
// goes unknown when ce_in is low, as the macro's output register does.
module fakeram7_256x32 (
  output reg  [32-1:0] rd_out,
  input  wire [7:0]    addr_in,
  input  wire          we_in,
  input  wire [32-1:0] wd_in,
  input  wire          clk,
  input  wire          ce_in
);

  reg [32-1:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
