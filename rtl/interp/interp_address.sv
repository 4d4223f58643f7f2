// ============================================================================
// interp_address.sv : element positions, window check and bank reads
// ============================================================================
module interp_address
    import tuba_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic        position_valid,
    input  logic [15:0] position_row,
    input  logic [13:0] position_column,
    input  logic [1:0]  position_newest,

    output logic [ELEMENTS-1:0] read_select,
    input  logic [13:0] read_row,
    input  logic [13:0] read_column,

    output logic        request_valid,
    output logic [1:0]  request_newest,
    output logic [1:0]  request_row_slot,
    output logic [5:0]  request_row_segment,
    output logic [1:0]  request_next_slot,
    output logic [5:0]  request_next_segment,
    output logic        request_column_parity,
    output logic [7:0]  request_column_base,
    output logic [7:0]  request_next_column_base,

    output logic        lane_valid,
    output logic [4:0]  lane_element,
    output logic [8:0]  lane_row_weight    [2],
    output logic [8:0]  lane_column_weight [2],

    output logic        underrun_set
);

    // ------------------------------------------------------------------------
    // Drift register and element turn
    // ------------------------------------------------------------------------
    logic        drift_valid;
    logic [15:0] drift_row;
    logic [13:0] drift_column;
    logic [1:0]  drift_newest;
    logic [4:0]  turn;
    logic [ELEMENTS-1:0] turn_select;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drift_valid  <= 1'b0;
            drift_row    <= '0;
            drift_column <= '0;
            drift_newest <= '0;
            turn         <= '0;
            turn_select  <= ELEMENTS'(1);
        end
        else begin
            drift_valid  <= position_valid;
            drift_row    <= position_row;
            drift_column <= position_column;
            drift_newest <= position_newest;
            turn         <= (turn == 5'(ELEMENTS - 1)) ? 5'd0 : turn + 5'd1;
            turn_select  <= {turn_select[ELEMENTS-2:0], turn_select[ELEMENTS-1]};
        end
    end

    // A one-hot copy of the turn selects the table entry, to keep the decoder out of the offset add.
    assign read_select = turn_select;

    // ------------------------------------------------------------------------
    // Stage 1: offset add
    // ------------------------------------------------------------------------
    logic        valid_1;
    logic [4:0]  element_1;
    logic [1:0]  newest_1;
    logic [16:0] row_sum_1;
    logic [13:0] column_1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_1   <= 1'b0;
            element_1 <= '0;
        end
        else begin
            valid_1   <= drift_valid;
            element_1 <= turn;
        end
    end

    // column position wraps modulo 64 columns by truncation
    always_ff @(posedge clk) begin
        newest_1  <= drift_newest;
        row_sum_1 <= {1'b0, drift_row} + {3'b0, read_row};
        column_1  <= drift_column + read_column;
    end

    // ------------------------------------------------------------------------
    // Stage 2: row wrap, slots and clamp
    // ------------------------------------------------------------------------
    logic [8:0]  row_whole;
    logic [7:0]  row;
    logic [1:0]  row_slot;
    logic [5:0]  row_segment;
    logic [1:0]  next_slot;
    logic [5:0]  next_segment;
    logic [1:0]  write_slot;
    logic        legal;
    logic [5:0]  column;
    logic [5:0]  next_column;

    assign row_whole = row_sum_1[16:8];
    assign row       = (row_whole >= 9'd144) ? 8'(row_whole - 9'd144) : row_whole[7:0];

    always_comb begin
        if (row < 8'd48) begin
            row_slot    = 2'd0;
            row_segment = 6'(row);
        end
        else if (row < 8'd96) begin
            row_slot    = 2'd1;
            row_segment = 6'(row - 8'd48);
        end
        else begin
            row_slot    = 2'd2;
            row_segment = 6'(row - 8'd96);
        end
    end

    // row r + 1, into the next slot after the last row of a segment
    always_comb begin
        if (row_segment == 6'd47) begin
            next_slot    = (row_slot == 2'd2) ? 2'd0 : row_slot + 2'd1;
            next_segment = 6'd0;
        end
        else begin
            next_slot    = row_slot;
            next_segment = row_segment + 6'd1;
        end
    end

    // The write slot follows the newest slot. A newest value of 3 never comes with a readable window.
    always_comb begin
        case (newest_1)
            2'd0:    write_slot = 2'd1;
            2'd1:    write_slot = 2'd2;
            2'd2:    write_slot = 2'd0;
            default: write_slot = 2'd3;
        endcase
    end

    assign legal       = (row_slot != write_slot) & (next_slot != write_slot);
    assign column      = column_1[13:8];
    assign next_column = column + 6'd1;

    // The bank pairs register the read request in their own channels and
    // check and clamp it there, which keeps the clamp off this path.
    assign request_valid            = valid_1;
    assign request_newest           = newest_1;
    assign request_row_slot         = row_slot;
    assign request_row_segment      = row_segment;
    assign request_next_slot        = next_slot;
    assign request_next_segment     = next_segment;
    assign request_column_parity    = column[0];
    assign request_column_base      = 8'(column[5:1]) * 8'd6;
    assign request_next_column_base = 8'(next_column[5:1]) * 8'd6;

    logic        valid_2;
    logic [4:0]  element_2;
    logic        clamped_2;
    logic        row_parity_2;
    logic [8:0]  row_fraction_2;
    logic        column_parity_2;
    logic [7:0]  column_fraction_2;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_2   <= 1'b0;
            element_2 <= '0;
            clamped_2 <= 1'b0;
        end
        else begin
            valid_2   <= valid_1;
            element_2 <= element_1;
            clamped_2 <= valid_1 & ~legal;
        end
    end

    // clamped reads take rows 46 and 47 of the newest slot with the whole weight on 47
    always_ff @(posedge clk) begin
        row_parity_2      <= legal & row_segment[0];
        row_fraction_2    <= legal ? {1'b0, row_sum_1[7:0]} : 9'd256;
        column_parity_2   <= column[0];
        column_fraction_2 <= column_1[7:0];
    end

    assign underrun_set = clamped_2;

    // ------------------------------------------------------------------------
    // Stage 3: lane weights
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_valid   <= 1'b0;
            lane_element <= '0;
        end
        else begin
            lane_valid   <= valid_2;
            lane_element <= element_2;
        end
    end

    // banks of row r and column c take 256 - fraction, those of r + 1 and c + 1 the fraction
    always_ff @(posedge clk) begin
        for (int side = 0; side < 2; side++) begin
            if ((side == 1) == row_parity_2)
                lane_row_weight[side] <= 9'd256 - row_fraction_2;
            else
                lane_row_weight[side] <= row_fraction_2;

            if ((side == 1) == column_parity_2)
                lane_column_weight[side] <= 9'd256 - 9'(column_fraction_2);
            else
                lane_column_weight[side] <= 9'(column_fraction_2);
        end
    end

endmodule
