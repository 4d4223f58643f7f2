// ============================================================================
// sfg_rotator.sv : circular CORDIC rotating the gain by the phase
// ============================================================================
module sfg_rotator #(
    parameter int TAG_WIDTH = 1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 flush,

    input  logic                 in_valid,
    input  logic [21:0]          in_magnitude,
    input  logic [15:0]          in_phase,
    input  logic [TAG_WIDTH-1:0] in_tag,

    output logic                 out_valid,
    output logic signed [15:0]   out_i,
    output logic signed [15:0]   out_q,
    output logic [TAG_WIDTH-1:0] out_tag
);

    localparam int STAGES = 10;

    // pi / 4 in Q16, so that angle x QUARTER_PI is in 2^-36 radian
    localparam logic signed [16:0] QUARTER_PI = 17'sd51472;

    // atan(2^-i) in 2^-23 turn
    function automatic logic signed [21:0] circular_step(input int i);
        case (i)
            0      : circular_step = 22'sd1048576;
            1      : circular_step = 22'sd619011;
            2      : circular_step = 22'sd327068;
            3      : circular_step = 22'sd166025;
            4      : circular_step = 22'sd83335;
            5      : circular_step = 22'sd41708;
            6      : circular_step = 22'sd20859;
            7      : circular_step = 22'sd10430;
            8      : circular_step = 22'sd5215;
            default: circular_step = 22'sd2608;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Quarter turn split
    // ------------------------------------------------------------------------
    // The quadrant is applied after rounding, so the CORDIC sees +-45 degrees.
    logic [15:0] centred;

    assign centred = in_phase + 16'h2000;

    // ------------------------------------------------------------------------
    // Microrotations
    // ------------------------------------------------------------------------
    logic                 stage_valid    [1:STAGES];
    logic signed [20:0]   stage_x        [1:STAGES];
    logic signed [20:0]   stage_y        [1:STAGES];
    logic signed [21:0]   stage_angle    [1:STAGES];
    logic [1:0]           stage_quadrant [1:STAGES];
    logic [TAG_WIDTH-1:0] stage_tag      [1:STAGES];

    for (genvar i = 0; i < STAGES; i++) begin : g_iteration
        // The angle loses about one bit per microrotation. WIDTH holds it
        // for every phase, so the upper bits are not computed.
        localparam int                 WIDTH     = (i == 0) ? 22 : 22 - i;
        localparam logic signed [21:0] FULL_STEP = circular_step(i);

        logic                    valid;
        logic signed [20:0]      x;
        logic signed [20:0]      y;
        logic signed [21:0]      full_angle;
        logic [1:0]              quadrant;
        logic [TAG_WIDTH-1:0]    tag;
        logic signed [20:0]      next_x;
        logic signed [20:0]      next_y;
        logic signed [WIDTH-1:0] next_angle;
        logic signed [WIDTH-1:0] angle;
        logic signed [WIDTH-1:0] step;

        if (i == 0) begin : g_first
            assign valid      = in_valid;
            assign x          = {2'b00, in_magnitude[21:3]};
            assign y          = '0;
            assign full_angle = {~centred[13], ~centred[13], centred[12:0], 7'd0};
            assign quadrant   = centred[15:14];
            assign tag        = in_tag;
        end else begin : g_next
            assign valid      = stage_valid[i];
            assign x          = stage_x[i];
            assign y          = stage_y[i];
            assign full_angle = stage_angle[i];
            assign quadrant   = stage_quadrant[i];
            assign tag        = stage_tag[i];
        end

        assign angle = $signed(full_angle[WIDTH-1:0]);
        assign step  = $signed(FULL_STEP[WIDTH-1:0]);

        always_comb begin
            if (!full_angle[21]) begin
                next_x     = x - (y >>> i);
                next_y     = y + (x >>> i);
                next_angle = angle - step;
            end else begin
                next_x     = x + (y >>> i);
                next_y     = y - (x >>> i);
                next_angle = angle + step;
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                stage_valid[i+1] <= 1'b0;
            end else begin
                stage_valid[i+1] <= valid & ~flush;
            end
        end

        always_ff @(posedge clk) begin
            stage_x[i+1]        <= next_x;
            stage_y[i+1]        <= next_y;
            stage_angle[i+1]    <= 22'(next_angle);
            stage_quadrant[i+1] <= quadrant;
            stage_tag[i+1]      <= tag;
        end
    end

    // ------------------------------------------------------------------------
    // Linear correction
    // ------------------------------------------------------------------------
    // The residual angle is below atan(2^-9), so the last rotation is taken
    // as x - r y and y + r x, with r in Q18 radian. The products use x and y
    // without their low 6 bits, which moves the result by under 2^-20.
    logic                 radian_valid;
    logic signed [10:0]   radian;
    logic signed [20:0]   radian_x;
    logic signed [20:0]   radian_y;
    logic [1:0]           radian_quadrant;
    logic [TAG_WIDTH-1:0] radian_tag;
    logic signed [29:0]   radian_product;

    assign radian_product = $signed(stage_angle[STAGES][12:0]) * QUARTER_PI;

    always_ff @(posedge clk) begin
        radian          <= radian_product[28:18];
        radian_x        <= stage_x[STAGES];
        radian_y        <= stage_y[STAGES];
        radian_quadrant <= stage_quadrant[STAGES];
        radian_tag      <= stage_tag[STAGES];
    end

    // multiplier over two stages, split on the low 7 bits of the vector
    logic                 product_valid;
    logic signed [18:0]   product_x_low;
    logic signed [17:0]   product_x_high;
    logic signed [18:0]   product_y_low;
    logic signed [17:0]   product_y_high;
    logic signed [20:0]   product_x;
    logic signed [20:0]   product_y;
    logic [1:0]           product_quadrant;
    logic [TAG_WIDTH-1:0] product_tag;
    logic signed [13:0]   coarse_x;
    logic signed [13:0]   coarse_y;

    assign coarse_x = radian_x[19:6];
    assign coarse_y = radian_y[19:6];

    always_ff @(posedge clk) begin
        product_x_low    <= radian * $signed({1'b0, coarse_x[6:0]});
        product_x_high   <= radian * $signed(coarse_x[13:7]);
        product_y_low    <= radian * $signed({1'b0, coarse_y[6:0]});
        product_y_high   <= radian * $signed(coarse_y[13:7]);
        product_x        <= radian_x;
        product_y        <= radian_y;
        product_quadrant <= radian_quadrant;
        product_tag      <= radian_tag;
    end

    // correction and rounding to 13 fraction bits in one sum
    logic signed [24:0]   cross_x;
    logic signed [24:0]   cross_y;
    logic signed [20:0]   corrected_x;
    logic signed [20:0]   corrected_y;
    logic                 rounded_valid;
    logic signed [15:0]   rounded_x;
    logic signed [15:0]   rounded_y;
    logic [1:0]           rounded_quadrant;
    logic [TAG_WIDTH-1:0] rounded_tag;

    assign cross_x     = (25'(product_x_high) <<< 7) + 25'(product_x_low);
    assign cross_y     = (25'(product_y_high) <<< 7) + 25'(product_y_low);
    assign corrected_x = product_x - 21'(cross_y >>> 12) + 21'sd8;
    assign corrected_y = product_y + 21'(cross_x >>> 12) + 21'sd8;

    always_ff @(posedge clk) begin
        rounded_x        <= 16'(corrected_x >>> 4);
        rounded_y        <= 16'(corrected_y >>> 4);
        rounded_quadrant <= product_quadrant;
        rounded_tag      <= product_tag;
    end

    // ------------------------------------------------------------------------
    // Quadrant
    // ------------------------------------------------------------------------
    // The clamp keeps every rounded value within +-32,766, so no saturation
    // is needed before the 16-bit outputs.
    logic signed [15:0] real_part;
    logic signed [15:0] imaginary_part;

    assign real_part      = rounded_x[15:0];
    assign imaginary_part = rounded_y[15:0];

    always_ff @(posedge clk) begin
        case (rounded_quadrant)
            2'd0: begin
                out_i <= real_part;
                out_q <= imaginary_part;
            end
            2'd1: begin
                out_i <= -imaginary_part;
                out_q <= real_part;
            end
            2'd2: begin
                out_i <= -real_part;
                out_q <= -imaginary_part;
            end
            default: begin
                out_i <= imaginary_part;
                out_q <= -real_part;
            end
        endcase
        out_tag <= rounded_tag;
    end

    // ------------------------------------------------------------------------
    // Valid
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            radian_valid  <= 1'b0;
            product_valid <= 1'b0;
            rounded_valid <= 1'b0;
            out_valid     <= 1'b0;
        end else begin
            radian_valid  <= stage_valid[STAGES] & ~flush;
            product_valid <= radian_valid & ~flush;
            rounded_valid <= product_valid & ~flush;
            out_valid     <= rounded_valid & ~flush;
        end
    end

endmodule
