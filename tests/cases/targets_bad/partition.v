module mcx_partition (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;

  BUFx2_ASAP7_75t_SL u_buffer1 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_SL u_buffer2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R u_inverter1 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_inverter2 (.A(n3), .Y(y));
endmodule
