// SLVT-heavy partition netlist
module dstt_port(clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output y;
  output z;
  wire n1;
  wire n2;
  wire n3;
  NAND2xp5_ASAP7_75t_SL u_nand (
    .A(a),
    .B(b),
    .Y(n1)
  );
  INVx1_ASAP7_75t_SL u_inv (
    .A(n1),
    .Y(n2)
  );
  BUFx2_ASAP7_75t_L u_buffer (
    .A(n2),
    .Y(y)
  );
  DFFHQNx1_ASAP7_75t_L u_flop (
    .CLK(clk),
    .D(n2),
    .QN(n3)
  );
  INVx1_ASAP7_75t_R u_out (
    .A(n3),
    .Y(z)
  );
  fakeram_256x64 u_macro (
    .clk(clk)
  );
endmodule
