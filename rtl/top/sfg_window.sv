// ============================================================================
// sfg_window.sv : segment window, generator grants and point admission
// ============================================================================
module sfg_window (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       run,
    input  logic       start,
    input  logic       stop,

    input  logic       window_clear,
    input  logic       window_commit,
    input  logic       boundary_crossed,

    output logic [1:0] write_slot,
    output logic [1:0] newest_slot,
    output logic [1:0] committed,
    output logic       readable,
    output logic       lagging,
    output logic       lag_next,
    output logic       lag_second,
    output logic [1:0] window_top,

    output logic       points_open,
    output logic       gen_go
);

    // ------------------------------------------------------------------------
    // Window state
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n || window_clear) begin
            write_slot  <= 2'd0;
            newest_slot <= 2'd0;
            committed   <= 2'd0;
            readable    <= 1'b0;
        end else if (window_commit) begin
            write_slot  <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
            newest_slot <= write_slot;
            committed   <= (committed == 2'd2) ? 2'd2 : committed + 2'd1;
            readable    <= committed != 2'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Readable window
    // ------------------------------------------------------------------------
    // lead counts commits less the segment boundaries that the drift row
    // position has crossed. At 3 the drift still lies in the oldest of the
    // three stored segments, whose slot is also the write slot, so the lanes
    // are given the two older segments and the write slot stays closed to
    // PATTERN and COMMIT until the drift moves on. The drift never enters the
    // write slot, so lead stays at 1 or more once the window is readable.
    logic [1:0] lead;

    always_ff @(posedge clk) begin
        if (!rst_n || window_clear) begin
            lead <= 2'd0;
        end else if (window_commit && !boundary_crossed) begin
            lead <= lead + 2'd1;
        end else if (boundary_crossed && !window_commit) begin
            lead <= lead - 2'd1;
        end
    end

    assign lagging    = lead == 2'd3;
    assign lag_next   = lead == 2'd2;
    assign lag_second = lead == 2'd1;
    assign window_top = !lagging ? newest_slot : (newest_slot == 2'd0) ? 2'd2 : newest_slot - 2'd1;

    // ------------------------------------------------------------------------
    // Settling after RUN
    // ------------------------------------------------------------------------
    // Points are refused and no grant is sent for 32 cycles after a start or
    // stop. This drops points that the generator sent before it saw the
    // request, and keeps grants behind the start in the generator's input
    // register. The generator's first point after a start follows its row
    // pass, thousands of cycles later.
    logic [4:0] settle;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            settle <= 5'd0;
        end else if (start || stop) begin
            settle <= 5'd31;
        end else if (settle != 5'd0) begin
            settle <= settle - 5'd1;
        end
    end

    assign points_open = run & (settle == 5'd0);

    // ------------------------------------------------------------------------
    // Grants
    // ------------------------------------------------------------------------
    // A start grants three segments, and each segment boundary that the drift
    // row position crosses grants one more. Grants leave one at a time with a
    // gap cycle between them. Boundaries are thousands of cycles apart, so the
    // count never passes 3.
    logic [2:0] credit;
    logic       grant;

    assign grant = points_open & (credit != 3'd0) & ~gen_go;

    always_ff @(posedge clk) begin
        if (!rst_n || !run) begin
            credit <= 3'd0;
        end else if (window_clear) begin
            credit <= 3'd3;
        end else begin
            credit <= credit + 3'(boundary_crossed) - 3'(grant);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gen_go <= 1'b0;
        end else begin
            gen_go <= grant;
        end
    end

endmodule
