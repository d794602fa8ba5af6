// Hand-written netlist with 4 SLVT cells of 10, over the 35% share
module slvt_bad (input a, output y);
  BUFx2_ASAP7_75t_SL u_0 (.A(a), .Y());
  BUFx2_ASAP7_75t_SL u_1 (.A(a), .Y());
  BUFx2_ASAP7_75t_SL u_2 (.A(a), .Y());
  BUFx2_ASAP7_75t_SL u_3 (.A(a), .Y());
  BUFx2_ASAP7_75t_R u_4 (.A(a), .Y());
  BUFx2_ASAP7_75t_R u_5 (.A(a), .Y());
  BUFx2_ASAP7_75t_R u_6 (.A(a), .Y());
  BUFx2_ASAP7_75t_L u_7 (.A(a), .Y());
  BUFx2_ASAP7_75t_L u_8 (.A(a), .Y());
  BUFx2_ASAP7_75t_L u_9 (.A(a), .Y());
endmodule
