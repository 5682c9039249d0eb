// ============================================================================
// slvt_over_limit.v : netlist with 3 SLVT cells of 8 (37.5%)
// ============================================================================

module slvt_stage (
  input  wire clk,
  input  wire a,
  input  wire b,
  output wire q
);

  wire sum;
  wire held;

  XOR2xp5_ASAP7_75t_SL u_xor (.A(a), .B(b), .Y(sum));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(sum), .QN(held));
  INVx1_ASAP7_75t_L u_inv (.A(held), .Y(q));

endmodule

module slvt_over_limit (
  input  wire clk,
  input  wire a,
  input  wire b,
  output wire q
);

  wire first;

  slvt_stage u_first (.clk(clk), .a(a), .b(b), .q(first));
  slvt_stage u_second (.clk(clk), .a(first), .b(b), .q(q));
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLERxp5_ASAP7_75t_R u_fill ();
  NAND2xp33_ASAP7_75t_SL u_spare (.A(a), .B(b), .Y());
  BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y());

endmodule
