// ============================================================================
// buffer_cell.sv : feedthrough buffer for the RTL simulations
// ============================================================================
// The kit ships Verilog models for its RVT cells only, and the feedthrough
// repeater is the LVT BUFx12f.
module BUFx12f_ASAP7_75t_L (
    output logic Y,
    input  logic A
);

    assign Y = A;

endmodule
