// Partition netlist with a statement the reader does not know
module dstt_port(a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_L u_inv (
    .A(a),
    .Y(y)
  );
  always @(a) $display("not a gate netlist");
endmodule
