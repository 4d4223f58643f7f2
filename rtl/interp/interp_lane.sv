// ============================================================================
// interp_lane.sv : bilinear interpolation of I and Q
// ============================================================================
module interp_lane (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        lane_valid,
    input  logic [4:0]  lane_element,
    input  logic [8:0]  lane_row_weight    [2],
    input  logic [8:0]  lane_column_weight [2],

    input  logic [31:0] read_point [12],

    output logic        result_valid,
    output logic [4:0]  result_element,
    output logic [15:0] result_i,
    output logic [15:0] result_q
);

    localparam int BANKS        = 4;
    localparam int DIGITS       = 9;
    localparam int PRODUCT_ROWS = BANKS * (DIGITS + 1) + 1;
    localparam int SAVED_ROWS   = 6;

    // Each Booth row carries its sign as an inverted bit 16, worth 2^16 too much.
    // The constant row removes those 36 terms and adds the rounding term 2^15, modulo 2^32.
    localparam logic [31:0] CONSTANT_ROW = 32'hAAAC_8000;

    // ------------------------------------------------------------------------
    // Valid and element pipeline
    // ------------------------------------------------------------------------
    logic [3:0] valid_pipe;
    logic [4:0] element_pipe [4];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_pipe <= '0;
            for (int stage = 0; stage < 4; stage++)
                element_pipe[stage] <= '0;
        end
        else begin
            valid_pipe      <= {valid_pipe[2:0], lane_valid};
            element_pipe[0] <= lane_element;
            for (int stage = 1; stage < 4; stage++)
                element_pipe[stage] <= element_pipe[stage - 1];
        end
    end

    assign result_valid   = valid_pipe[3];
    assign result_element = element_pipe[3];

    // ------------------------------------------------------------------------
    // Stage 4: bank weight partial products, three column weight bits each
    // ------------------------------------------------------------------------
    logic [11:0] weight_part_4 [BANKS][3];

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int part = 0; part < 3; part++) begin
                weight_part_4[bank][part] <= lane_row_weight[bank / 2] * lane_column_weight[bank % 2][3 * part +: 3];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: bank weights in radix-4 Booth digits, and slot merge
    // ------------------------------------------------------------------------
    logic [16:0] weight [BANKS];
    logic        digit_one_5  [BANKS][DIGITS];
    logic        digit_two_5  [BANKS][DIGITS];
    logic        digit_neg_5  [BANKS][DIGITS];
    logic [31:0] point_5      [BANKS];

    for (genvar bank = 0; bank < BANKS; bank++) begin : bank_weight
        assign weight[bank] = 17'(weight_part_4[bank][0])
                            + {2'b0, weight_part_4[bank][1], 3'b0}
                            + {weight_part_4[bank][2][10:0], 6'b0};
    end

    // digit k is -2 w[2k+1] + w[2k] + w[2k-1], with w[-1] and w[17] zero
    always_ff @(posedge clk) begin
        for (int bank = 0; bank < BANKS; bank++) begin
            logic [19:0] bits;

            bits = {2'b0, weight[bank], 1'b0};
            for (int digit = 0; digit < DIGITS; digit++) begin
                digit_one_5[bank][digit] <= bits[2 * digit + 1] ^ bits[2 * digit];
                digit_two_5[bank][digit] <= (bits[2 * digit + 2] & ~bits[2 * digit + 1] & ~bits[2 * digit])
                                          | (~bits[2 * digit + 2] & bits[2 * digit + 1] & bits[2 * digit]);
                digit_neg_5[bank][digit] <= bits[2 * digit + 2];
            end
            point_5[bank] <= read_point[bank] | read_point[bank + 4] | read_point[bank + 8];
        end
    end

    // ------------------------------------------------------------------------
    // Stages 6 and 7: partial products in carry-save form
    // ------------------------------------------------------------------------
    logic [31:0] total [2];

    for (genvar part = 0; part < 2; part++) begin : component
        logic [31:0] product_rows [PRODUCT_ROWS];
        logic [31:0] saved_rows   [SAVED_ROWS];
        logic [31:0] saved_6      [SAVED_ROWS];
        logic [31:0] final_rows   [2];
        logic [31:0] saved_7      [2];

        for (genvar bank = 0; bank < BANKS; bank++) begin : bank_rows
            logic [16:0] value;
            logic [16:0] negate_bits;

            assign value = {point_5[bank][16 * (1 - part) + 15], point_5[bank][16 * (1 - part) +: 16]};

            for (genvar digit = 0; digit < DIGITS; digit++) begin : booth_digit
                logic [16:0] magnitude;
                logic [16:0] selected;

                assign magnitude = ({17{digit_one_5[bank][digit]}} & value)
                                 | ({17{digit_two_5[bank][digit]}} & {value[15:0], 1'b0});
                assign selected  = magnitude ^ {17{digit_neg_5[bank][digit]}};

                assign product_rows[(DIGITS + 1) * bank + digit] = 32'({~selected[16], selected[15:0]}) << (2 * digit);
            end

            // the +1 of each negated digit, one bit per even position
            for (genvar digit = 0; digit < DIGITS; digit++) begin : negate
                assign negate_bits[2 * digit] = digit_neg_5[bank][digit];
                if (digit < DIGITS - 1) begin : gap
                    assign negate_bits[2 * digit + 1] = 1'b0;
                end
            end

            assign product_rows[(DIGITS + 1) * bank + DIGITS] = 32'(negate_bits);
        end

        assign product_rows[PRODUCT_ROWS - 1] = CONSTANT_ROW;

        interp_carry_save #(
            .WIDTH   (32),
            .INPUTS  (PRODUCT_ROWS),
            .OUTPUTS (SAVED_ROWS)
        ) u_first (
            .in_rows  (product_rows),
            .out_rows (saved_rows)
        );

        always_ff @(posedge clk) begin
            for (int row = 0; row < SAVED_ROWS; row++)
                saved_6[row] <= saved_rows[row];
        end

        interp_carry_save #(
            .WIDTH   (32),
            .INPUTS  (SAVED_ROWS),
            .OUTPUTS (2)
        ) u_second (
            .in_rows  (saved_6),
            .out_rows (final_rows)
        );

        always_ff @(posedge clk) begin
            for (int row = 0; row < 2; row++)
                saved_7[row] <= final_rows[row];
        end

        assign total[part] = saved_7[0] + saved_7[1];
    end

    // ------------------------------------------------------------------------
    // Final carry-propagate add, loaded by the output register
    // ------------------------------------------------------------------------
    assign result_i = total[0][31:16];
    assign result_q = total[1][31:16];

endmodule
