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
    input  logic        commit,

    output logic        beat_valid,
    output logic [63:0] beat_data
);

    logic transfer;
    logic commit_hold;

    assign transfer = scn_valid & scn_ready;

    // Ready drops for two cycles after a COMMIT is decoded. The lanes act on
    // a window that is three edges old, so the first PATTERN word of the new
    // write slot must reach the broadcast register three cycles after the
    // commit does, or a lane may still read that slot in the cycle it is
    // written.
    always_ff @(posedge clk) begin
        if (!top_rst_n) begin
            commit_hold <= 1'b0;
        end else begin
            commit_hold <= commit;
        end
    end

    // Ready falls at the first edge that samples the pin low, three cycles
    // before the pipelined reset reaches the logic behind it.
    always_ff @(posedge clk) begin
        scn_ready <= rst_n & top_rst_n & reply_space & ~commit & ~commit_hold;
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
