// ============================================================================
// sfg_reset.sv : reset pipeline from the west edge pin
// ============================================================================
// The stages carry no reset of their own. They hold the pin's value after
// three edges, which every reset outlasts.
module sfg_reset (
    input  logic clk,
    input  logic rst_n,

    output logic middle_rst_n,
    output logic top_rst_n,
    output logic gen_rst_n
);

    logic west_rst_n;

    always_ff @(posedge clk) begin
        west_rst_n   <= rst_n;
        middle_rst_n <= west_rst_n;
        top_rst_n    <= middle_rst_n;
        gen_rst_n    <= middle_rst_n;
    end

endmodule
