module mcx_top (a, y);
  input a;
  output y;
  wire n1;
  wire n2;

  BUFx2_ASAP7_75t_R u_buffer1 (.A(a), .Y(n1));
  mcx_partition u_partition0 (.a(n1), .y(n2));
  BUFx2_ASAP7_75t_SL u_buffer2 (.A(n2), .Y(y));
endmodule
