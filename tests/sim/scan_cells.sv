// ============================================================================
// scan_cells.sv : kit cells that Liberty leaves without a model
// ============================================================================
module ICGx1_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enabled;

    always_latch begin
        if (!CLK) begin
            enabled = ENA | SE;
        end
    end

    assign GCLK = CLK & enabled;

endmodule

module TAPCELL_ASAP7_75t_L;
endmodule
