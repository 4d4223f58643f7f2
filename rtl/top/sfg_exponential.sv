// ============================================================================
// sfg_exponential.sv : table-anchored hyperbolic exponential
// ============================================================================
// Anchors lie on the asymptote x = y, so the x and y channels of the
// hyperbolic microrotation are equal and only their sum is kept. Both CORDIC
// gains are folded into the anchors. The method follows Poczekajlo et al.,
// "A unified integer-only tanh and sigmoid kernel", ICCS 2026, sections 3.2
// to 3.4.
module sfg_exponential #(
    parameter int TAG_WIDTH = 1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 flush,

    input  logic                 in_valid,
    input  logic signed [15:0]   in_logamp,
    input  logic [TAG_WIDTH-1:0] in_tag,

    output logic                 out_valid,
    output logic [21:0]          out_magnitude,
    output logic [TAG_WIDTH-1:0] out_tag
);

    localparam logic signed [15:0] LOGAMP_MAX = 16'sd5678;

    // ------------------------------------------------------------------------
    // Anchor table, e^alpha / gain in Q2.20
    // ------------------------------------------------------------------------
    function automatic logic [21:0] anchor(input logic [5:0] index);
        case (index)
            6'd0   : anchor = 22'd243;
            6'd1   : anchor = 22'd312;
            6'd2   : anchor = 22'd400;
            6'd3   : anchor = 22'd514;
            6'd4   : anchor = 22'd660;
            6'd5   : anchor = 22'd847;
            6'd6   : anchor = 22'd1088;
            6'd7   : anchor = 22'd1397;
            6'd8   : anchor = 22'd1793;
            6'd9   : anchor = 22'd2302;
            6'd10  : anchor = 22'd2956;
            6'd11  : anchor = 22'd3796;
            6'd12  : anchor = 22'd4874;
            6'd13  : anchor = 22'd6259;
            6'd14  : anchor = 22'd8036;
            6'd15  : anchor = 22'd10319;
            6'd16  : anchor = 22'd13250;
            6'd17  : anchor = 22'd17013;
            6'd18  : anchor = 22'd21845;
            6'd19  : anchor = 22'd28050;
            6'd20  : anchor = 22'd36017;
            6'd21  : anchor = 22'd46247;
            6'd22  : anchor = 22'd59382;
            6'd23  : anchor = 22'd76248;
            6'd24  : anchor = 22'd97904;
            6'd25  : anchor = 22'd125711;
            6'd26  : anchor = 22'd161416;
            6'd27  : anchor = 22'd207263;
            6'd28  : anchor = 22'd266130;
            6'd29  : anchor = 22'd341718;
            6'd30  : anchor = 22'd438775;
            6'd31  : anchor = 22'd563398;
            6'd32  : anchor = 22'd723418;
            6'd33  : anchor = 22'd928887;
            6'd34  : anchor = 22'd1192714;
            6'd35  : anchor = 22'd1531475;
            6'd36  : anchor = 22'd1966453;
            default: anchor = 22'd2524976;
        endcase
    endfunction

    // atanh(2^-shift) in Q20 neper
    function automatic logic signed [18:0] hyperbolic_step(input int shift);
        case (shift)
            4      : hyperbolic_step = 19'sd65622;
            5      : hyperbolic_step = 19'sd32779;
            6      : hyperbolic_step = 19'sd16385;
            7      : hyperbolic_step = 19'sd8192;
            8      : hyperbolic_step = 19'sd4096;
            default: hyperbolic_step = 19'sd2048;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Anchor selection
    // ------------------------------------------------------------------------
    logic signed [15:0] clamped;
    logic [15:0]        offset;

    logic                 anchor_valid;
    logic [21:0]          anchor_total;
    logic signed [18:0]   anchor_angle;
    logic [TAG_WIDTH-1:0] anchor_tag;

    assign clamped = (in_logamp > LOGAMP_MAX) ? LOGAMP_MAX : in_logamp;
    assign offset  = clamped + 16'sh8000;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            anchor_valid <= 1'b0;
        end else begin
            anchor_valid <= in_valid & ~flush;
        end
    end

    // residual = offset mod 1024 - 512, so the anchor sits mid-interval
    always_ff @(posedge clk) begin
        anchor_total <= anchor(offset[15:10]);
        anchor_angle <= {~offset[9], ~offset[9], offset[8:0], 8'd0};
        anchor_tag   <= in_tag;
    end

    // ------------------------------------------------------------------------
    // Microrotations
    // ------------------------------------------------------------------------
    logic                 rotation_valid [1:6];
    logic [21:0]          rotation_total [1:6];
    logic signed [18:0]   rotation_angle [1:6];
    logic [TAG_WIDTH-1:0] rotation_tag   [1:6];

    for (genvar stage = 0; stage < 6; stage++) begin : g_rotation
        localparam int                 SHIFT     = 4 + stage;
        localparam logic signed [18:0] FULL_STEP = hyperbolic_step(SHIFT);

        // The residual angle after this step fits WIDTH bits for every input.
        localparam int WIDTH = 18 - stage;

        logic                    valid;
        logic [21:0]             total;
        logic signed [18:0]      full_angle;
        logic [TAG_WIDTH-1:0]    tag;
        logic [21:0]             next_total;
        logic signed [WIDTH-1:0] next_angle;
        logic signed [WIDTH-1:0] angle;
        logic signed [WIDTH-1:0] step;

        if (stage == 0) begin : g_first
            assign valid      = anchor_valid;
            assign total      = anchor_total;
            assign full_angle = anchor_angle;
            assign tag        = anchor_tag;
        end else begin : g_next
            assign valid      = rotation_valid[stage];
            assign total      = rotation_total[stage];
            assign full_angle = rotation_angle[stage];
            assign tag        = rotation_tag[stage];
        end

        assign angle = $signed(full_angle[WIDTH-1:0]);
        assign step  = $signed(FULL_STEP[WIDTH-1:0]);

        always_comb begin
            if (!full_angle[18]) begin
                next_total = total + (total >> SHIFT);
                next_angle = angle - step;
            end else begin
                next_total = total - (total >> SHIFT);
                next_angle = angle + step;
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                rotation_valid[stage+1] <= 1'b0;
            end else begin
                rotation_valid[stage+1] <= valid & ~flush;
            end
        end

        always_ff @(posedge clk) begin
            rotation_total[stage+1] <= next_total;
            rotation_angle[stage+1] <= 19'(next_angle);
            rotation_tag[stage+1]   <= tag;
        end
    end

    // ------------------------------------------------------------------------
    // Linear correction, multiplier over two stages
    // ------------------------------------------------------------------------
    // The residual angle is below 2,122 (Q20) for every input, so 13 bits hold
    // it. The low 8 bits of the total change the correction by under 2^-20,
    // so they are left out of the product.
    logic signed [12:0]   residual;
    logic [13:0]          coarse_total;
    logic                 product_valid;
    logic signed [20:0]   product_low;
    logic signed [20:0]   product_high;
    logic [21:0]          product_total;
    logic [TAG_WIDTH-1:0] product_tag;
    logic signed [27:0]   product;
    logic signed [27:0]   correction;

    assign residual     = rotation_angle[6][12:0];
    assign coarse_total = rotation_total[6][21:8];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            out_valid     <= 1'b0;
        end else begin
            product_valid <= rotation_valid[6] & ~flush;
            out_valid     <= product_valid & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        product_low   <= residual * $signed({1'b0, coarse_total[6:0]});
        product_high  <= residual * $signed({1'b0, coarse_total[13:7]});
        product_total <= rotation_total[6];
        product_tag   <= rotation_tag[6];
    end

    assign product    = (28'(product_high) <<< 7) + 28'(product_low);
    assign correction = product >>> 12;

    always_ff @(posedge clk) begin
        out_magnitude <= product_total + correction[21:0];
        out_tag       <= product_tag;
    end

endmodule
