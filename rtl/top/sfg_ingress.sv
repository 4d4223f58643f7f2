// ============================================================================
// sfg_ingress.sv : scenario stream register at the west edge
// ============================================================================
module sfg_ingress (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        top_rst_n,

    input  logic        scn_valid,
    input  logic [63:0] scn_data,
    output logic        scn_ready,

    input  logic        reply_space,

    output logic        beat_valid,
    output logic [63:0] beat_data
);

    logic transfer;

    assign transfer = scn_valid & scn_ready;

    // Ready falls at the first edge that samples the pin low, three cycles
    // before the pipelined reset reaches the logic behind it.
    always_ff @(posedge clk) begin
        scn_ready <= rst_n & top_rst_n & reply_space;
    end

    always_ff @(posedge clk) begin
        if (!top_rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= transfer;
        end
    end

    // beat_data is read only with beat_valid, so it needs no enable
    always_ff @(posedge clk) begin
        beat_data <= scn_data;
    end

endmodule
