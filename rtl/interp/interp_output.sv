// ============================================================================
// interp_output.sv : coefficient and underrun port registers
// ============================================================================
module interp_output (
    input  logic               clk,
    input  logic               rst_n,

    input  logic        result_valid,
    input  logic [4:0]  result_element,
    input  logic [15:0] result_i,
    input  logic [15:0] result_q,

    input  logic        underrun_set,
    input  logic        underrun_clear,

    output logic [15:0] coef_i,
    output logic [15:0] coef_q,
    output logic [4:0]  coef_elem,
    output logic        coef_valid,
    output logic        ist_underrun
);

    logic underrun;

    // coefficient
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            coef_valid <= 1'b0;
            coef_elem  <= '0;
        end
        else begin
            coef_valid <= result_valid;
            coef_elem  <= result_element;
        end
    end

    always_ff @(posedge clk) begin
        coef_i <= result_i;
        coef_q <= result_q;
    end

    // A clamped read in the cycle of a clear leaves the bit set, because it is the newer event.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            underrun     <= 1'b0;
            ist_underrun <= 1'b0;
        end
        else begin
            underrun     <= underrun_set | (underrun & ~underrun_clear);
            ist_underrun <= underrun;
        end
    end

endmodule
