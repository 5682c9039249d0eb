// ============================================================================
// slvt_spares.v : 3 SLVT cells of 10 (30%) beside 10 RVT spares
// ============================================================================

module slvt_spares (
  input  wire a,
  input  wire b,
  output wire q
);

  wire [8:0] stage;
  wire       low;
  wire       high;

  XOR2xp5_ASAP7_75t_SL u_xor (.A(a), .B(b), .Y(stage[0]));
  INVx1_ASAP7_75t_SL   u_inv0 (.A(stage[0]), .Y(stage[1]));
  INVx1_ASAP7_75t_SL   u_inv1 (.A(stage[1]), .Y(stage[2]));
  INVx1_ASAP7_75t_R    u_inv2 (.A(stage[2]), .Y(stage[3]));
  INVx1_ASAP7_75t_R    u_inv3 (.A(stage[3]), .Y(stage[4]));
  INVx1_ASAP7_75t_R    u_inv4 (.A(stage[4]), .Y(stage[5]));
  INVx1_ASAP7_75t_R    u_inv5 (.A(stage[5]), .Y(stage[6]));
  INVx1_ASAP7_75t_R    u_inv6 (.A(stage[6]), .Y(stage[7]));
  INVx1_ASAP7_75t_R    u_inv7 (.A(stage[7]), .Y(stage[8]));
  INVx1_ASAP7_75t_R    u_inv8 (.A(stage[8]), .Y(q));

  TIELOx1_ASAP7_75t_R  spare_t00_tielo (.L(low));
  TIEHIx1_ASAP7_75t_R  spare_t00_tiehi (.H(high));
  SDFHx1_ASAP7_75t_R   spare_t00_sdff0 (.CLK(low), .D(low), .SE(low), .SI(low), .QN());
  SDFHx1_ASAP7_75t_R   spare_t00_sdff1 (.CLK(low), .D(low), .SE(low), .SI(low), .QN());
  INVxp67_ASAP7_75t_R  spare_t00_inv0 (.A(high), .Y());
  INVxp67_ASAP7_75t_R  spare_t00_inv1 (.A(high), .Y());
  NAND2xp5_ASAP7_75t_R spare_t00_nand0 (.A(high), .B(high), .Y());
  NAND2xp5_ASAP7_75t_R spare_t00_nand1 (.A(high), .B(high), .Y());
  NOR2xp67_ASAP7_75t_R spare_t00_nor0 (.A(high), .B(high), .Y());
  BUFx2_ASAP7_75t_R    spare_t00_buf0 (.A(high), .Y());

endmodule
