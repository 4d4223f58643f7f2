// ============================================================================
// gen_crossfade.sv : 16-row crossfade between consecutive tiles
// ============================================================================
module gen_crossfade (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               run,
    input  logic               start,
    input  logic               result_valid,
    input  logic               result_pass,
    input  logic [5:0]         result_column,
    input  logic [5:0]         result_row,
    input  logic signed [19:0] result_real,
    input  logic signed [19:0] result_imaginary,
    output logic               point_valid,
    output logic [5:0]         point_row,
    output logic [5:0]         point_column,
    output logic signed [17:0] point_phase,
    output logic signed [13:0] point_logamp
);

    function automatic logic signed [17:0] limit_phase(input logic signed [19:0] value);
        if (value > 20'sd131071)
            limit_phase = 18'sd131071;
        else if (value < -20'sd131072)
            limit_phase = -18'sd131072;
        else
            limit_phase = value[17:0];
    endfunction

    function automatic logic signed [13:0] limit_logamp(input logic signed [19:0] value);
        if (value > 20'sd8191)
            limit_logamp = 14'sd8191;
        else if (value < -20'sd8192)
            limit_logamp = -14'sd8192;
        else
            limit_logamp = value[13:0];
    endfunction

    // -------------------------------------------------------------------------
    // Field format and delay to the blend multipliers
    // -------------------------------------------------------------------------
    logic               blend_valid;
    logic               column_valid;
    logic               fade_row;
    logic [2:0]         valid_line;
    logic [2:0]         blend_line;
    logic [5:0]         row_line    [3];
    logic [5:0]         column_line [3];
    logic signed [17:0] phase_line  [3];
    logic signed [13:0] logamp_line [3];

    assign column_valid = run & result_valid & result_pass;
    assign fade_row     = blend_valid & (result_row < 6'd16);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_line <= 3'd0;
        end
        else begin
            valid_line <= {valid_line[1:0] & {2{run}}, column_valid};
        end
    end

    always_ff @(posedge clk) begin
        blend_line     <= {blend_line[1:0], fade_row};
        row_line[0]    <= result_row;
        column_line[0] <= result_column;
        phase_line[0]  <= limit_phase(result_real);
        logamp_line[0] <= limit_logamp(result_imaginary);
        for (int stage = 1; stage < 3; stage++) begin
            row_line[stage]    <= row_line[stage-1];
            column_line[stage] <= column_line[stage-1];
            phase_line[stage]  <= phase_line[stage-1];
            logamp_line[stage] <= logamp_line[stage-1];
        end
    end

    // -------------------------------------------------------------------------
    // Crossfade store
    // -------------------------------------------------------------------------
    // Word x*4 + w holds rows 48+4w to 51+4w of column x. Reads start at rows
    // 0, 4, 8 and 12 and writes at rows 51, 55, 59 and 63 of the result, so
    // the two never meet in one cycle.
    logic         read_enable;
    logic         write_enable;
    logic [7:0]   read_address;
    logic [7:0]   write_address;
    logic [31:0]  pack [3];
    logic [127:0] write_word;
    logic [127:0] read_data;
    logic         hold_load;
    logic [127:0] hold;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_enable  <= 1'b0;
            write_enable <= 1'b0;
            hold_load    <= 1'b0;
        end
        else begin
            read_enable  <= column_valid & fade_row & (result_row[1:0] == 2'd0);
            write_enable <= column_valid & (result_row >= 6'd48) & (result_row[1:0] == 2'd3);
            hold_load    <= read_enable;
        end
    end

    always_ff @(posedge clk) begin
        read_address  <= {result_column, result_row[3:2]};
        write_address <= {result_column, result_row[3:2]};
    end

    always_ff @(posedge clk) begin
        if (row_line[0][1:0] != 2'd3)
            pack[row_line[0][1:0]] <= {phase_line[0], logamp_line[0]};
    end

    assign write_word = {phase_line[0], logamp_line[0], pack[2], pack[1], pack[0]};

    // enables held off during reset, as for the table
    sram_256x128 u_store (
        .clk           (clk),
        .rst_n         (rst_n),
        .read_enable   (read_enable & rst_n),
        .read_address  (read_address),
        .write_enable  (write_enable & rst_n),
        .write_address (write_address),
        .write_data    (write_word),
        .read_data     (read_data)
    );

    always_ff @(posedge clk) begin
        if (hold_load)
            hold <= read_data;
    end

    // blend-valid flag, set by the last word of a tile
    always_ff @(posedge clk) begin
        if (!rst_n || start)
            blend_valid <= 1'b0;
        else if (write_enable && write_address == 8'd255)
            blend_valid <= 1'b1;
    end

    // -------------------------------------------------------------------------
    // Blend
    // -------------------------------------------------------------------------
    logic [31:0]        weights;
    logic [15:0]        weight_new;
    logic [15:0]        weight_old;
    logic [31:0]        old_point;
    logic signed [17:0] old_phase;
    logic signed [13:0] old_logamp;

    // sin and cos of (2r+1) pi/64, scaled by 2^16
    always_comb begin
        case (row_line[1][3:0])
            4'd0:    weights = {16'd3216,  16'd65457};
            4'd1:    weights = {16'd9616,  16'd64827};
            4'd2:    weights = {16'd15924, 16'd63572};
            4'd3:    weights = {16'd22078, 16'd61705};
            4'd4:    weights = {16'd28020, 16'd59244};
            4'd5:    weights = {16'd33692, 16'd56212};
            4'd6:    weights = {16'd39040, 16'd52639};
            4'd7:    weights = {16'd44011, 16'd48559};
            4'd8:    weights = {16'd48559, 16'd44011};
            4'd9:    weights = {16'd52639, 16'd39040};
            4'd10:   weights = {16'd56212, 16'd33692};
            4'd11:   weights = {16'd59244, 16'd28020};
            4'd12:   weights = {16'd61705, 16'd22078};
            4'd13:   weights = {16'd63572, 16'd15924};
            4'd14:   weights = {16'd64827, 16'd9616};
            4'd15:   weights = {16'd65457, 16'd3216};
        endcase
    end

    always_ff @(posedge clk) begin
        weight_new <= weights[31:16];
        weight_old <= weights[15:0];
    end

    // The old point is selected a cycle ahead. The hold register loads only
    // while row_line[1] holds the first row of the four, so that point comes
    // straight from the store.
    always_ff @(posedge clk) begin
        if (hold_load)
            old_point <= read_data[31:0];
        else
            old_point <= hold[32 * row_line[1][1:0] +: 32];
    end

    assign old_phase  = old_point[31:14];
    assign old_logamp = old_point[13:0];

    logic signed [34:0] phase_new_product;
    logic signed [34:0] phase_old_product;
    logic signed [30:0] logamp_new_product;
    logic signed [30:0] logamp_old_product;

    gen_multiplier #(.A_WIDTH(18), .B_WIDTH(17), .SPLIT(8)) u_phase_new (
        .clk     (clk),
        .a       (phase_line[2]),
        .b       ({1'b0, weight_new}),
        .product (phase_new_product)
    );

    gen_multiplier #(.A_WIDTH(18), .B_WIDTH(17), .SPLIT(8)) u_phase_old (
        .clk     (clk),
        .a       (old_phase),
        .b       ({1'b0, weight_old}),
        .product (phase_old_product)
    );

    gen_multiplier #(.A_WIDTH(14), .B_WIDTH(17), .SPLIT(8)) u_logamp_new (
        .clk     (clk),
        .a       (logamp_line[2]),
        .b       ({1'b0, weight_new}),
        .product (logamp_new_product)
    );

    gen_multiplier #(.A_WIDTH(14), .B_WIDTH(17), .SPLIT(8)) u_logamp_old (
        .clk     (clk),
        .a       (old_logamp),
        .b       ({1'b0, weight_old}),
        .product (logamp_old_product)
    );

    // new point alongside the multipliers
    logic [1:0]         product_valid;
    logic [1:0]         product_blend;
    logic [5:0]         product_row    [2];
    logic [5:0]         product_column [2];
    logic signed [17:0] product_phase  [2];
    logic signed [13:0] product_logamp [2];

    always_ff @(posedge clk) begin
        if (!rst_n)
            product_valid <= 2'd0;
        else
            product_valid <= {product_valid[0] & run, valid_line[2] & run};
    end

    always_ff @(posedge clk) begin
        product_blend     <= {product_blend[0], blend_line[2]};
        product_row[0]    <= row_line[2];
        product_column[0] <= column_line[2];
        product_phase[0]  <= phase_line[2];
        product_logamp[0] <= logamp_line[2];
        product_row[1]    <= product_row[0];
        product_column[1] <= product_column[0];
        product_phase[1]  <= product_phase[0];
        product_logamp[1] <= product_logamp[0];
    end

    // sum, round by 2^-16, saturate
    logic signed [35:0] phase_sum;
    logic signed [31:0] logamp_sum;
    logic signed [19:0] phase_mixed;
    logic signed [19:0] logamp_mixed;

    assign phase_sum    = 36'(phase_new_product) + 36'(phase_old_product) + 36'sd32768;
    assign logamp_sum   = 32'(logamp_new_product) + 32'(logamp_old_product) + 32'sd32768;
    assign phase_mixed  = phase_sum[35:16];
    assign logamp_mixed = 20'(signed'(logamp_sum[31:16]));

    always_ff @(posedge clk) begin
        if (!rst_n)
            point_valid <= 1'b0;
        else
            point_valid <= run & product_valid[1];
    end

    always_ff @(posedge clk) begin
        point_row    <= product_row[1];
        point_column <= product_column[1];
        if (product_blend[1]) begin
            point_phase  <= limit_phase(phase_mixed);
            point_logamp <= limit_logamp(logamp_mixed);
        end
        else begin
            point_phase  <= product_phase[1];
            point_logamp <= product_logamp[1];
        end
    end

endmodule
