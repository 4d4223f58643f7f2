// Written for partition_port_buffers.py: a top whose outputs a partition drives.
module top (clk, out_bit, out_bus);
  input clk;
  output out_bit;
  output [1:0] out_bus;
  part u_part (.clk(clk),
    .q(out_bit),
    .bus({out_bus[1],
    out_bus[0]}));
endmodule
