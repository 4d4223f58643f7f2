// ============================================================================
// gen_ifft_butterfly.sv : single-delay-feedback radix-2 butterfly stage
// ============================================================================
module gen_ifft_butterfly #(
    parameter int DELAY     = 1,
    parameter int IN_WIDTH  = 16,
    parameter int OUT_WIDTH = 17,
    parameter bit ROTATE    = 1'b0,
    parameter bit SATURATE  = 1'b0,
    parameter int OFFSET    = 0
) (
    input  logic                        clk,
    input  logic [5:0]                  next_position,
    input  logic signed [IN_WIDTH-1:0]  in_real,
    input  logic signed [IN_WIDTH-1:0]  in_imaginary,
    output logic signed [OUT_WIDTH-1:0] out_real,
    output logic signed [OUT_WIDTH-1:0] out_imaginary
);

    function automatic int span_of(input int delay);
        span_of = 0;
        while ((1 << span_of) < delay)
            span_of++;
    endfunction

    localparam int         SPAN      = span_of(DELAY);
    localparam int         SUM_WIDTH = IN_WIDTH + 1;
    localparam logic [5:0] SHIFT     = 6'(OFFSET);

    localparam logic signed [SUM_WIDTH-1:0] HIGH = SUM_WIDTH'((2 ** (OUT_WIDTH - 1)) - 1);
    localparam logic signed [SUM_WIDTH-1:0] LOW  = -SUM_WIDTH'(2 ** (OUT_WIDTH - 1));

    // control, decoded from the position one cycle ahead
    logic [5:0] position_ahead;
    logic       second_half;
    logic       turn;

    assign position_ahead = next_position - SHIFT;

    always_ff @(posedge clk) begin
        second_half <= position_ahead[SPAN];
    end

    if (ROTATE) begin : g_rotate
        always_ff @(posedge clk) begin
            turn <= position_ahead[SPAN-1];
        end
    end
    else begin : g_plain
        assign turn = 1'b0;
    end

    // delay line
    logic signed [OUT_WIDTH-1:0] line_real      [DELAY];
    logic signed [OUT_WIDTH-1:0] line_imaginary [DELAY];
    logic signed [OUT_WIDTH-1:0] feed_real;
    logic signed [OUT_WIDTH-1:0] feed_imaginary;

    always_ff @(posedge clk) begin
        line_real[0]      <= feed_real;
        line_imaginary[0] <= feed_imaginary;
        for (int tap = 1; tap < DELAY; tap++) begin
            line_real[tap]      <= line_real[tap-1];
            line_imaginary[tap] <= line_imaginary[tap-1];
        end
    end

    // Butterfly, with b multiplied by j where the stage rotates. The negation
    // of the -j turn and of the differences is an inversion plus a carry in.
    logic signed [SUM_WIDTH-1:0] a_real;
    logic signed [SUM_WIDTH-1:0] a_imaginary;
    logic signed [SUM_WIDTH-1:0] wide_real;
    logic signed [SUM_WIDTH-1:0] wide_imaginary;
    logic signed [SUM_WIDTH-1:0] operand_real;
    logic signed [SUM_WIDTH-1:0] operand_imaginary;
    logic signed [SUM_WIDTH-1:0] sum_real;
    logic signed [SUM_WIDTH-1:0] sum_imaginary;
    logic signed [SUM_WIDTH-1:0] difference_real;
    logic signed [SUM_WIDTH-1:0] difference_imaginary;

    assign a_real         = SUM_WIDTH'(line_real[DELAY-1]);
    assign a_imaginary    = SUM_WIDTH'(line_imaginary[DELAY-1]);
    assign wide_real      = SUM_WIDTH'(in_real);
    assign wide_imaginary = SUM_WIDTH'(in_imaginary);

    // b_real is -in_imaginary on a turn, so its operand is ~in_imaginary
    assign operand_real      = turn ? ~wide_imaginary : wide_real;
    assign operand_imaginary = turn ?  wide_real      : wide_imaginary;

    assign sum_real             = a_real + operand_real + SUM_WIDTH'(turn);
    assign sum_imaginary        = a_imaginary + operand_imaginary;
    assign difference_real      = a_real + ~operand_real + SUM_WIDTH'(!turn);
    assign difference_imaginary = a_imaginary + ~operand_imaginary + SUM_WIDTH'(1);

    // out of range exactly when the bits above the output sign differ from it
    function automatic logic signed [OUT_WIDTH-1:0] limit(input logic signed [SUM_WIDTH-1:0] value);
        logic [SUM_WIDTH-OUT_WIDTH:0] top;
        top = value[SUM_WIDTH-1:OUT_WIDTH-1];
        if (SATURATE && top != '0 && top != '1)
            limit = value[SUM_WIDTH-1] ? LOW[OUT_WIDTH-1:0] : HIGH[OUT_WIDTH-1:0];
        else
            limit = OUT_WIDTH'(value);
    endfunction

    // First half: store the input and send out the held differences.
    // Second half: send out the sums and store the differences.
    always_comb begin
        if (second_half) begin
            feed_real      = limit(difference_real);
            feed_imaginary = limit(difference_imaginary);
        end
        else begin
            feed_real      = OUT_WIDTH'(in_real);
            feed_imaginary = OUT_WIDTH'(in_imaginary);
        end
    end

    always_ff @(posedge clk) begin
        if (second_half) begin
            out_real      <= limit(sum_real);
            out_imaginary <= limit(sum_imaginary);
        end
        else begin
            out_real      <= line_real[DELAY-1];
            out_imaginary <= line_imaginary[DELAY-1];
        end
    end

endmodule
