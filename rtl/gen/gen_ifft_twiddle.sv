// ============================================================================
// gen_ifft_twiddle.sv : twiddle multiplier between radix-2^2 stages
// ============================================================================
module gen_ifft_twiddle #(
    parameter int POINTS    = 16,
    parameter int IN_WIDTH  = 18,
    parameter int OUT_WIDTH = 19,
    parameter bit SATURATE  = 1'b0,
    parameter int OFFSET    = 0
) (
    input  logic                        clk,
    input  logic [5:0]                  in_position,
    input  logic signed [IN_WIDTH-1:0]  in_real,
    input  logic signed [IN_WIDTH-1:0]  in_imaginary,
    output logic signed [OUT_WIDTH-1:0] out_real,
    output logic signed [OUT_WIDTH-1:0] out_imaginary
);

    localparam int         PART_WIDTH    = IN_WIDTH + 8;
    localparam int         PRODUCT_WIDTH = IN_WIDTH + 16;
    localparam int         SUM_WIDTH     = PRODUCT_WIDTH + 1;
    localparam logic [5:0] SHIFT         = 6'(OFFSET - 1);

    localparam logic signed [SUM_WIDTH-15:0] HIGH = (SUM_WIDTH-14)'((2 ** (OUT_WIDTH - 1)) - 1);
    localparam logic signed [SUM_WIDTH-15:0] LOW  = -(SUM_WIDTH-14)'(2 ** (OUT_WIDTH - 1));

    // Coefficients are looked up one sample ahead and registered, so they
    // meet their sample at the multiplier inputs. Values are cos and sin of
    // the inverse-transform angle, scaled by 2^14.
    logic [5:0]         next_position;
    logic signed [31:0] coefficient;

    assign next_position = in_position - SHIFT;

    if (POINTS == 16) begin : g_sixteen
        always_comb begin
            case (next_position[3:0])
                4'd0:    coefficient = {16'sd16384,    16'sd0};
                4'd1:    coefficient = {16'sd16384,    16'sd0};
                4'd2:    coefficient = {16'sd16384,    16'sd0};
                4'd3:    coefficient = {16'sd16384,    16'sd0};
                4'd4:    coefficient = {16'sd16384,    16'sd0};
                4'd5:    coefficient = {16'sd11585, 16'sd11585};
                4'd6:    coefficient = {   16'sd0, 16'sd16384};
                4'd7:    coefficient = {-16'sd11585, 16'sd11585};
                4'd8:    coefficient = {16'sd16384,    16'sd0};
                4'd9:    coefficient = {16'sd15137, 16'sd6270};
                4'd10:   coefficient = {16'sd11585, 16'sd11585};
                4'd11:   coefficient = {16'sd6270, 16'sd15137};
                4'd12:   coefficient = {16'sd16384,    16'sd0};
                4'd13:   coefficient = {16'sd6270, 16'sd15137};
                4'd14:   coefficient = {-16'sd11585, 16'sd11585};
                4'd15:   coefficient = {-16'sd15137, -16'sd6270};
            endcase
        end
    end
    else begin : g_sixty_four
        always_comb begin
            case (next_position)
                6'd0:    coefficient = {16'sd16384,    16'sd0};
                6'd1:    coefficient = {16'sd16384,    16'sd0};
                6'd2:    coefficient = {16'sd16384,    16'sd0};
                6'd3:    coefficient = {16'sd16384,    16'sd0};
                6'd4:    coefficient = {16'sd16384,    16'sd0};
                6'd5:    coefficient = {16'sd16384,    16'sd0};
                6'd6:    coefficient = {16'sd16384,    16'sd0};
                6'd7:    coefficient = {16'sd16384,    16'sd0};
                6'd8:    coefficient = {16'sd16384,    16'sd0};
                6'd9:    coefficient = {16'sd16384,    16'sd0};
                6'd10:   coefficient = {16'sd16384,    16'sd0};
                6'd11:   coefficient = {16'sd16384,    16'sd0};
                6'd12:   coefficient = {16'sd16384,    16'sd0};
                6'd13:   coefficient = {16'sd16384,    16'sd0};
                6'd14:   coefficient = {16'sd16384,    16'sd0};
                6'd15:   coefficient = {16'sd16384,    16'sd0};
                6'd16:   coefficient = {16'sd16384,    16'sd0};
                6'd17:   coefficient = {16'sd16069, 16'sd3196};
                6'd18:   coefficient = {16'sd15137, 16'sd6270};
                6'd19:   coefficient = {16'sd13623, 16'sd9102};
                6'd20:   coefficient = {16'sd11585, 16'sd11585};
                6'd21:   coefficient = {16'sd9102, 16'sd13623};
                6'd22:   coefficient = {16'sd6270, 16'sd15137};
                6'd23:   coefficient = {16'sd3196, 16'sd16069};
                6'd24:   coefficient = {   16'sd0, 16'sd16384};
                6'd25:   coefficient = {-16'sd3196, 16'sd16069};
                6'd26:   coefficient = {-16'sd6270, 16'sd15137};
                6'd27:   coefficient = {-16'sd9102, 16'sd13623};
                6'd28:   coefficient = {-16'sd11585, 16'sd11585};
                6'd29:   coefficient = {-16'sd13623, 16'sd9102};
                6'd30:   coefficient = {-16'sd15137, 16'sd6270};
                6'd31:   coefficient = {-16'sd16069, 16'sd3196};
                6'd32:   coefficient = {16'sd16384,    16'sd0};
                6'd33:   coefficient = {16'sd16305, 16'sd1606};
                6'd34:   coefficient = {16'sd16069, 16'sd3196};
                6'd35:   coefficient = {16'sd15679, 16'sd4756};
                6'd36:   coefficient = {16'sd15137, 16'sd6270};
                6'd37:   coefficient = {16'sd14449, 16'sd7723};
                6'd38:   coefficient = {16'sd13623, 16'sd9102};
                6'd39:   coefficient = {16'sd12665, 16'sd10394};
                6'd40:   coefficient = {16'sd11585, 16'sd11585};
                6'd41:   coefficient = {16'sd10394, 16'sd12665};
                6'd42:   coefficient = {16'sd9102, 16'sd13623};
                6'd43:   coefficient = {16'sd7723, 16'sd14449};
                6'd44:   coefficient = {16'sd6270, 16'sd15137};
                6'd45:   coefficient = {16'sd4756, 16'sd15679};
                6'd46:   coefficient = {16'sd3196, 16'sd16069};
                6'd47:   coefficient = {16'sd1606, 16'sd16305};
                6'd48:   coefficient = {16'sd16384,    16'sd0};
                6'd49:   coefficient = {16'sd15679, 16'sd4756};
                6'd50:   coefficient = {16'sd13623, 16'sd9102};
                6'd51:   coefficient = {16'sd10394, 16'sd12665};
                6'd52:   coefficient = {16'sd6270, 16'sd15137};
                6'd53:   coefficient = {16'sd1606, 16'sd16305};
                6'd54:   coefficient = {-16'sd3196, 16'sd16069};
                6'd55:   coefficient = {-16'sd7723, 16'sd14449};
                6'd56:   coefficient = {-16'sd11585, 16'sd11585};
                6'd57:   coefficient = {-16'sd14449, 16'sd7723};
                6'd58:   coefficient = {-16'sd16069, 16'sd3196};
                6'd59:   coefficient = {-16'sd16305, -16'sd1606};
                6'd60:   coefficient = {-16'sd15137, -16'sd6270};
                6'd61:   coefficient = {-16'sd12665, -16'sd10394};
                6'd62:   coefficient = {-16'sd9102, -16'sd13623};
                6'd63:   coefficient = {-16'sd4756, -16'sd15679};
            endcase
        end
    end

    // Booth radix-4 code of the coefficients, registered. Digit k is
    // {negative, two, one}, worth -2 to 2 times 4^k.
    function automatic logic [23:0] booth_code(input logic signed [15:0] value);
        logic [16:0] bits;
        logic        high;
        logic        middle;
        logic        low;
        bits = {value, 1'b0};
        for (int digit = 0; digit < 8; digit++) begin
            high   = bits[2*digit+2];
            middle = bits[2*digit+1];
            low    = bits[2*digit];
            booth_code[3*digit+2] = high & ~(middle & low);
            booth_code[3*digit+1] = high ? (~middle & ~low) : (middle & low);
            booth_code[3*digit]   = middle ^ low;
        end
    endfunction

    logic [23:0] cosine;
    logic [23:0] sine;

    always_ff @(posedge clk) begin
        cosine <= booth_code(coefficient[31:16]);
        sine   <= booth_code(coefficient[15:0]);
    end

    // Products over two stages: the low four digits and the high four
    // digits first, then their sum. The carry in of a negative digit sits in
    // the free low bits of the next digit's row; that of the fourth digit is
    // added in the second stage, so that each part is a sum of four rows.
    function automatic logic signed [PART_WIDTH-1:0] part(input logic signed [IN_WIDTH-1:0] value,
                                                          input logic [11:0]                code);
        logic [PART_WIDTH-1:0] single;
        logic [PART_WIDTH-1:0] chosen;
        logic [PART_WIDTH-1:0] row;
        single = PART_WIDTH'(value);
        part   = '0;
        for (int digit = 0; digit < 4; digit++) begin
            chosen = ({PART_WIDTH{code[3*digit]}} & single)
                   | ({PART_WIDTH{code[3*digit+1]}} & (single << 1));
            chosen = chosen ^ {PART_WIDTH{code[3*digit+2]}};
            row    = chosen << (2 * digit);
            if (digit > 0)
                row = row | (PART_WIDTH'(code[3*digit-1]) << (2 * digit - 2));
            part = part + row;
        end
    endfunction

    function automatic logic signed [PRODUCT_WIDTH-1:0] whole(input logic signed [PART_WIDTH-1:0] high,
                                                              input logic signed [PART_WIDTH-1:0] low,
                                                              input logic [1:0]                   carry);
        whole = ((PRODUCT_WIDTH'(high) <<< 8) | (PRODUCT_WIDTH'(carry[0]) << 6))
              + PRODUCT_WIDTH'(low) + (PRODUCT_WIDTH'(carry[1]) << 14);
    endfunction

    logic signed [PART_WIDTH-1:0] real_cosine_low;
    logic signed [PART_WIDTH-1:0] real_cosine_high;
    logic signed [PART_WIDTH-1:0] imaginary_sine_low;
    logic signed [PART_WIDTH-1:0] imaginary_sine_high;
    logic signed [PART_WIDTH-1:0] real_sine_low;
    logic signed [PART_WIDTH-1:0] real_sine_high;
    logic signed [PART_WIDTH-1:0] imaginary_cosine_low;
    logic signed [PART_WIDTH-1:0] imaginary_cosine_high;
    logic [1:0]                   cosine_carry;
    logic [1:0]                   sine_carry;

    always_ff @(posedge clk) begin
        real_cosine_low       <= part(in_real, cosine[11:0]);
        real_cosine_high      <= part(in_real, cosine[23:12]);
        imaginary_sine_low    <= part(in_imaginary, sine[11:0]);
        imaginary_sine_high   <= part(in_imaginary, sine[23:12]);
        real_sine_low         <= part(in_real, sine[11:0]);
        real_sine_high        <= part(in_real, sine[23:12]);
        imaginary_cosine_low  <= part(in_imaginary, cosine[11:0]);
        imaginary_cosine_high <= part(in_imaginary, cosine[23:12]);
        cosine_carry          <= {cosine[23], cosine[11]};
        sine_carry            <= {sine[23], sine[11]};
    end

    logic signed [PRODUCT_WIDTH-1:0] real_cosine;
    logic signed [PRODUCT_WIDTH-1:0] imaginary_sine;
    logic signed [PRODUCT_WIDTH-1:0] real_sine;
    logic signed [PRODUCT_WIDTH-1:0] imaginary_cosine;

    always_ff @(posedge clk) begin
        real_cosine      <= whole(real_cosine_high, real_cosine_low, cosine_carry);
        imaginary_sine   <= whole(imaginary_sine_high, imaginary_sine_low, sine_carry);
        real_sine        <= whole(real_sine_high, real_sine_low, sine_carry);
        imaginary_cosine <= whole(imaginary_cosine_high, imaginary_cosine_low, cosine_carry);
    end

    // sum, round by 2^-14, saturate
    logic signed [SUM_WIDTH-1:0]  sum_real;
    logic signed [SUM_WIDTH-1:0]  sum_imaginary;
    logic signed [SUM_WIDTH-15:0] rounded_real;
    logic signed [SUM_WIDTH-15:0] rounded_imaginary;

    assign sum_real          = SUM_WIDTH'(real_cosine) - SUM_WIDTH'(imaginary_sine) + SUM_WIDTH'(8192);
    assign sum_imaginary     = SUM_WIDTH'(real_sine) + SUM_WIDTH'(imaginary_cosine) + SUM_WIDTH'(8192);
    assign rounded_real      = sum_real[SUM_WIDTH-1:14];
    assign rounded_imaginary = sum_imaginary[SUM_WIDTH-1:14];

    function automatic logic signed [OUT_WIDTH-1:0] limit(input logic signed [SUM_WIDTH-15:0] value);
        if (SATURATE && value > HIGH)
            limit = HIGH[OUT_WIDTH-1:0];
        else if (SATURATE && value < LOW)
            limit = LOW[OUT_WIDTH-1:0];
        else
            limit = OUT_WIDTH'(value);
    endfunction

    always_ff @(posedge clk) begin
        out_real      <= limit(rounded_real);
        out_imaginary <= limit(rounded_imaginary);
    end

endmodule
