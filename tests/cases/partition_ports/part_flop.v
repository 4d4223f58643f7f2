// Written for partition_port_buffers.py: bus[1] straight from a flop.
module part (clk, q, bus);
  input clk;
  output q;
  output [1:0] bus;
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(d0), .QN(n0));
  BUFx2_ASAP7_75t_R out0 (.A(n0),
    .Y(q));
  BUFx2_ASAP7_75t_L out1 (.A(n0),
    .Y(bus[0]));
  DFFHQNx1_ASAP7_75t_R out2 (.CLK(clk), .D(n0),
    .QN(bus[1]));
endmodule
