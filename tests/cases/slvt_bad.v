// Netlist with one SLVT cell among RVT and LVT cells

module slvt_bad (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;

  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_L u_nand (.A(n1), .B(b), .Y(n2));
  (* src = "slvt_bad.v:12" *)
  BUFx2_ASAP7_75t_SL \u_buf[0]  (.A(n2), .Y(y));
endmodule
