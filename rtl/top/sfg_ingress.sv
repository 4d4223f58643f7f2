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
    input  logic        start,
    input  logic        stop,

    output logic        beat_valid,
    output logic [63:0] beat_data
);

    logic transfer;
    logic slot_move;
    logic slot_hold;

    assign transfer = scn_valid & scn_ready;

    // Every event that moves the write slot holds ready low for two cycles,
    // so that the first PATTERN word of the new write slot is written after
    // the lanes' last read of that slot, whose window is three edges old. A
    // COMMIT or a RUN start moves the slot two edges after the parser's
    // register. A stop may let a last generator commit token through, which
    // moves the slot one edge after the parser's register.
    assign slot_move = commit | start | stop;

    always_ff @(posedge clk) begin
        if (!top_rst_n) begin
            slot_hold <= 1'b0;
        end else begin
            slot_hold <= slot_move;
        end
    end

    // Ready falls at the first edge that samples the pin low, three cycles
    // before the pipelined reset reaches the logic behind it.
    always_ff @(posedge clk) begin
        scn_ready <= rst_n & top_rst_n & reply_space & ~slot_move & ~slot_hold;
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
