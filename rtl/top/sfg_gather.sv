// ============================================================================
// sfg_gather.sv : four points of one column and row parity per word
// ============================================================================
module sfg_gather (
    input  logic               clk,
    input  logic               scan_en,

    input  logic               point_valid,
    input  logic signed [15:0] point_i,
    input  logic signed [15:0] point_q,
    input  logic [5:0]         point_row,
    input  logic [5:0]         point_column,
    input  logic               point_last,

    output logic               word_valid,
    output logic [1:0]         word_bank,
    output logic [7:0]         word_address,
    output logic [127:0]       word_data,
    output logic               word_last
);

    // ------------------------------------------------------------------------
    // Point buffers
    // ------------------------------------------------------------------------
    // Rows arrive in order within a column, so a word closes on rows 6 and 7
    // of each group of eight and only points 0 to 2 are held.
    logic [31:0] even_point [0:2];
    logic [31:0] odd_point  [0:2];
    logic [31:0] point;
    logic [1:0]  place;

    assign point = {point_i, point_q};
    assign place = point_row[2:1];

    for (genvar k = 0; k < 3; k++) begin : g_buffer
        logic        even_write;
        logic        odd_write;
        logic        even_clock;
        logic        odd_clock;
        logic [31:0] even_value;
        logic [31:0] odd_value;

        assign even_write = point_valid & (place == 2'(k)) & ~point_row[0];
        assign odd_write  = point_valid & (place == 2'(k)) & point_row[0];

        clock_gate u_even_gate (
            .clk         (clk),
            .enable      (even_write),
            .scan_enable (scan_en),
            .gated_clk   (even_clock)
        );

        clock_gate u_odd_gate (
            .clk         (clk),
            .enable      (odd_write),
            .scan_enable (scan_en),
            .gated_clk   (odd_clock)
        );

        always_ff @(posedge even_clock) begin
            even_value <= point;
        end

        always_ff @(posedge odd_clock) begin
            odd_value <= point;
        end

        assign even_point[k] = even_value;
        assign odd_point[k]  = odd_value;
    end

    // ------------------------------------------------------------------------
    // Word
    // ------------------------------------------------------------------------
    logic [7:0] column_base;

    assign column_base = {point_column[5:1], 2'b00} + {1'b0, point_column[5:1], 1'b0};

    assign word_valid   = point_valid & (place == 2'd3);
    assign word_bank    = {point_row[0], point_column[0]};
    assign word_address = column_base + {5'd0, point_row[5:3]};
    assign word_last    = point_last;
    assign word_data    = point_row[0] ? {point, odd_point[2], odd_point[1], odd_point[0]}
                                       : {point, even_point[2], even_point[1], even_point[0]};

endmodule
