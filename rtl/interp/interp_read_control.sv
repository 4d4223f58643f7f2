// ============================================================================
// interp_read_control.sv : read address and enable of one bank pair
// ============================================================================

// The hierarchy is kept through synthesis, because the six pairs' copies of
// the request are equal registers and would otherwise be merged into one that
// drives every pair.
(* keep_hierarchy *)
module interp_read_control #(
    parameter int SLOT       = 0,
    parameter int ROW_PARITY = 0
) (
    input  logic            clk,
    input  logic            rst_n,

    input  logic            request_valid,
    input  logic [1:0]      request_newest,
    input  logic [1:0]      request_row_slot,
    input  logic [5:0]      request_row_segment,
    input  logic [1:0]      request_next_slot,
    input  logic [5:0]      request_next_segment,
    input  logic            request_column_parity,
    input  logic [7:0]      request_column_base,
    input  logic [7:0]      request_next_column_base,

    output logic            read_enable,
    output logic [1:0][7:0] read_address,
    output logic [1:0]      point
);

    // ------------------------------------------------------------------------
    // Request copy
    // ------------------------------------------------------------------------
    logic       valid;
    logic [1:0] newest;
    logic [1:0] row_slot;
    logic [5:0] row_segment;
    logic [1:0] next_slot;
    logic [5:1] next_segment;
    logic       column_parity;
    logic [7:1] column_base;
    logic [7:1] next_column_base;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= 1'b0;
        end
        else begin
            valid <= request_valid;
        end
    end

    // column bases are multiples of six, so bit 0 is not stored
    always_ff @(posedge clk) begin
        newest           <= request_newest;
        row_slot         <= request_row_slot;
        row_segment      <= request_row_segment;
        next_slot        <= request_next_slot;
        next_segment     <= request_next_segment[5:1];
        column_parity    <= request_column_parity;
        column_base      <= request_column_base[7:1];
        next_column_base <= request_next_column_base[7:1];
    end

    // ------------------------------------------------------------------------
    // Clamp
    // ------------------------------------------------------------------------
    // The pair repeats the window check on its copy, which keeps the check's
    // fan-out off the path into the copy. A clamped read takes rows 46 and 47
    // of the newest slot.
    logic [1:0] write_slot;
    logic       legal;
    logic [1:0] slot_r;
    logic [5:0] segment_r;
    logic [1:0] slot_r1;
    logic [5:1] segment_r1;

    always_comb begin
        case (newest)
            2'd0:    write_slot = 2'd1;
            2'd1:    write_slot = 2'd2;
            2'd2:    write_slot = 2'd0;
            default: write_slot = 2'd3;
        endcase
    end

    assign legal      = (row_slot != write_slot) & (next_slot != write_slot);
    assign slot_r     = legal ? row_slot     : newest;
    assign segment_r  = legal ? row_segment  : 6'd46;
    assign slot_r1    = legal ? next_slot    : newest;
    assign segment_r1 = legal ? next_segment : 5'd23;

    // ------------------------------------------------------------------------
    // Pair address
    // ------------------------------------------------------------------------
    // the pair holds row r or row r + 1 by its row parity
    logic       row_side;
    logic [1:0] slot;
    logic [5:1] segment;

    assign row_side = (ROW_PARITY == 1) ^ segment_r[0];
    assign slot     = row_side ? slot_r1    : slot_r;
    assign segment  = row_side ? segment_r1 : segment_r[5:1];

    assign read_enable = valid & (slot == 2'(SLOT));
    assign point       = segment[2:1];

    // the west macro holds even columns, the east macro odd columns
    assign read_address[0] = (column_parity ? {next_column_base, 1'b0} : {column_base, 1'b0})
                           + 8'(segment[5:3]);
    assign read_address[1] = (column_parity ? {column_base, 1'b0} : {next_column_base, 1'b0})
                           + 8'(segment[5:3]);

endmodule
