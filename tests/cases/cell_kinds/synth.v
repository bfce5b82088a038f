/* synth.v : three cells and a tile, synthesized */
module cdeq_top(clk, d, q);
  input clk;
  input d;
  output q;
  wire _1_;
  wire _2_;
  DFFHQNx1_ASAP7_75t_R \u_unit.value$_DFF_P_  (
    .CLK(clk),
    .D(_1_),
    .QN(_2_)
  );
  INVx1_ASAP7_75t_R _3_ (
    .A(d),
    .Y(_1_)
  );
  INVx1_ASAP7_75t_R _4_ (
    .A(_2_),
    .Y(q)
  );
  cdeq_tile u_tile_0 (
    .clk(clk)
  );
endmodule
