// ============================================================================
// gen_multiplier.sv : signed multiplier split over two stages
// ============================================================================
module gen_multiplier #(
    parameter int A_WIDTH = 16,
    parameter int B_WIDTH = 16,
    parameter int SPLIT   = 8
) (
    input  logic                                clk,
    input  logic signed [A_WIDTH-1:0]           a,
    input  logic signed [B_WIDTH-1:0]           b,
    output logic signed [A_WIDTH+B_WIDTH-1:0]   product
);

    localparam int HIGH_WIDTH = B_WIDTH - SPLIT;

    logic signed [SPLIT:0]                   b_low;
    logic signed [HIGH_WIDTH-1:0]            b_high;
    logic signed [A_WIDTH+SPLIT:0]           partial_low;
    logic signed [A_WIDTH+HIGH_WIDTH-1:0]    partial_high;

    assign b_low  = signed'({1'b0, b[SPLIT-1:0]});
    assign b_high = b[B_WIDTH-1:SPLIT];

    // partial products
    always_ff @(posedge clk) begin
        partial_low  <= a * b_low;
        partial_high <= a * b_high;
    end

    // recombine
    always_ff @(posedge clk) begin
        product <= ((A_WIDTH+B_WIDTH)'(partial_high) <<< SPLIT) + (A_WIDTH+B_WIDTH)'(partial_low);
    end

endmodule
