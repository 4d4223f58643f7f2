// ============================================================================
// sfg_drift.sv : drift position integrator
// ============================================================================
module sfg_drift (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [63:0]  argument,
    input  logic         velocity_load,
    input  logic         column_load,

    input  logic         clear,
    input  logic         readable,
    input  logic [1:0]   write_slot,

    output logic [15:0]  row_position,
    output logic [13:0]  column_position,
    output logic         boundary_crossed
);

    // 144 rows in 8.24 format
    localparam logic [32:0] ROW_SPAN = 33'd2415919104;

    // ------------------------------------------------------------------------
    // Velocities
    // ------------------------------------------------------------------------
    // The row velocity is kept together with its value less the row span, so
    // the wrap needs no compare after the add.
    logic               velocity_clock;
    logic               velocity_enable;
    logic [16:0]        row_velocity;
    logic signed [32:0] row_velocity_wrapped;
    logic [23:0]        column_velocity;

    assign velocity_enable = velocity_load | ~rst_n;

    clock_gate u_velocity_gate (
        .clk         (clk),
        .enable      (velocity_enable),
        .scan_enable (scan_en),
        .gated_clk   (velocity_clock)
    );

    always_ff @(posedge velocity_clock) begin
        if (!rst_n) begin
            row_velocity         <= '0;
            row_velocity_wrapped <= -$signed(ROW_SPAN);
            column_velocity      <= '0;
        end else begin
            row_velocity         <= argument[40:24];
            row_velocity_wrapped <= $signed({16'd0, argument[40:24]}) - $signed(ROW_SPAN);
            column_velocity      <= argument[23:0];
        end
    end

    // ------------------------------------------------------------------------
    // Column load
    // ------------------------------------------------------------------------
    logic        column_pending;
    logic [29:0] column_value;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            column_pending <= 1'b0;
        end else begin
            column_pending <= column_load;
        end
    end

    always_ff @(posedge clk) begin
        if (column_load) begin
            column_value <= argument[29:0];
        end
    end

    // ------------------------------------------------------------------------
    // Positions
    // ------------------------------------------------------------------------
    // Y holds in the last row of its segment while the next slot is the write
    // slot. Otherwise a drift that outruns the commits would carry Y into rows
    // that are not written yet, or around to a slot with older rows of the
    // same number, and the lanes could not tell those from committed ones.
    logic [31:0]        row;
    logic [1:0]         segment;
    logic [1:0]         segment_next;
    logic               last_row;
    logic               row_hold;
    logic [29:0]        column;
    logic [32:0]        row_sum;
    logic signed [33:0] row_wrapped;

    assign segment      = (row[31:24] >= 8'd96) ? 2'd2 : (row[31:24] >= 8'd48) ? 2'd1 : 2'd0;
    assign segment_next = (segment == 2'd2) ? 2'd0 : segment + 2'd1;
    assign last_row     = (row[31:24] == 8'd47) | (row[31:24] == 8'd95) | (row[31:24] == 8'd143);
    assign row_hold     = last_row & (segment_next == write_slot);

    assign row_sum     = {1'b0, row} + {16'd0, row_velocity};
    assign row_wrapped = $signed({2'b00, row}) + 34'(row_velocity_wrapped);

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            row <= '0;
        end else if (readable && !row_hold) begin
            row <= row_wrapped[33] ? row_sum[31:0] : row_wrapped[31:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            column <= '0;
        end else if (column_pending) begin
            column <= column_value;
        end else if (readable) begin
            column <= column + {{6{column_velocity[23]}}, column_velocity};
        end
    end

    assign row_position    = row[31:16];
    assign column_position = column[29:16];

    // ------------------------------------------------------------------------
    // Segment boundaries
    // ------------------------------------------------------------------------
    logic [1:0] segment_before;

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            segment_before <= 2'd0;
        end else begin
            segment_before <= segment;
        end
    end

    assign boundary_crossed = segment != segment_before;

endmodule
