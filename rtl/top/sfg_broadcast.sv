// ============================================================================
// sfg_broadcast.sv : broadcast register for tile, drift and element buses
// ============================================================================
module sfg_broadcast (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         run,
    input  logic         gather_valid,
    input  logic [1:0]   gather_bank,
    input  logic [7:0]   gather_address,
    input  logic [127:0] gather_data,
    input  logic         gather_last,

    input  logic         pattern_valid,
    input  logic [1:0]   pattern_bank,
    input  logic [7:0]   pattern_address,
    input  logic [63:0]  argument,
    input  logic [63:0]  pattern_low,
    input  logic         commit,
    input  logic         start,

    input  logic [1:0]   write_slot,
    input  logic [1:0]   newest_slot,
    input  logic         readable,
    input  logic [15:0]  row_position,
    input  logic [13:0]  column_position,

    input  logic         icfg_in_valid,
    input  logic [1:0]   icfg_in_inst,
    input  logic [4:0]   icfg_in_elem,
    input  logic [13:0]  icfg_in_row,
    input  logic [13:0]  icfg_in_col,

    output logic         window_commit,
    output logic         window_clear,

    output logic         tw_valid,
    output logic [1:0]   tw_slot,
    output logic [1:0]   tw_bank,
    output logic [7:0]   tw_addr,
    output logic [127:0] tw_data,

    output logic         dr_valid,
    output logic [15:0]  dr_row,
    output logic [13:0]  dr_col,
    output logic [1:0]   dr_newest,

    output logic         icfg_valid,
    output logic [1:0]   icfg_inst,
    output logic [4:0]   icfg_elem,
    output logic [13:0]  icfg_row,
    output logic [13:0]  icfg_col
);

    // ------------------------------------------------------------------------
    // Tile words
    // ------------------------------------------------------------------------
    // PATTERN is refused while the generator runs, and generator words are
    // dropped while it is stopped, so the two sources never meet.
    logic generator_word;

    assign generator_word = gather_valid & run;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tw_valid      <= 1'b0;
            window_commit <= 1'b0;
            window_clear  <= 1'b0;
        end else begin
            tw_valid      <= generator_word | pattern_valid;
            window_commit <= (generator_word & gather_last) | commit;
            window_clear  <= start;
        end
    end

    always_ff @(posedge clk) begin
        tw_slot <= write_slot;
        if (pattern_valid) begin
            tw_bank <= pattern_bank;
            tw_addr <= pattern_address;
            tw_data <= {argument, pattern_low};
        end else begin
            tw_bank <= gather_bank;
            tw_addr <= gather_address;
            tw_data <= gather_data;
        end
    end

    // ------------------------------------------------------------------------
    // Drift and window
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dr_valid <= 1'b0;
        end else begin
            dr_valid <= readable;
        end
    end

    always_ff @(posedge clk) begin
        dr_row    <= row_position;
        dr_col    <= column_position;
        dr_newest <= newest_slot;
    end

    // ------------------------------------------------------------------------
    // Element table
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            icfg_valid <= 1'b0;
        end else begin
            icfg_valid <= icfg_in_valid;
        end
    end

    always_ff @(posedge clk) begin
        icfg_inst <= icfg_in_inst;
        icfg_elem <= icfg_in_elem;
        icfg_row  <= icfg_in_row;
        icfg_col  <= icfg_in_col;
    end

endmodule
