// Written for partition_port_buffers.py: out_bus[0] also feeds a top cell.
module top (clk, out_bit, out_bus);
  input clk;
  output out_bit;
  output [1:0] out_bus;
  part u_part (.clk(clk),
    .q(out_bit),
    .bus({out_bus[1],
    out_bus[0]}));
  INVx1_ASAP7_75t_R u_extra (.A(out_bus[0]),
    .Y(unused));
endmodule
