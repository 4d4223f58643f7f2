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
    input  logic [5:0]                  in_position,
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

    logic [5:0] position;
    logic       second_half;
    logic       turn;

    assign position    = in_position - SHIFT;
    assign second_half = position[SPAN];

    if (ROTATE) begin : g_rotate
        assign turn = position[SPAN-1];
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

    // butterfly, with b multiplied by j where the stage rotates
    logic signed [SUM_WIDTH-1:0] a_real;
    logic signed [SUM_WIDTH-1:0] a_imaginary;
    logic signed [SUM_WIDTH-1:0] b_real;
    logic signed [SUM_WIDTH-1:0] b_imaginary;
    logic signed [SUM_WIDTH-1:0] sum_real;
    logic signed [SUM_WIDTH-1:0] sum_imaginary;
    logic signed [SUM_WIDTH-1:0] difference_real;
    logic signed [SUM_WIDTH-1:0] difference_imaginary;

    assign a_real      = SUM_WIDTH'(line_real[DELAY-1]);
    assign a_imaginary = SUM_WIDTH'(line_imaginary[DELAY-1]);
    assign b_real      = turn ? -SUM_WIDTH'(in_imaginary) : SUM_WIDTH'(in_real);
    assign b_imaginary = turn ?  SUM_WIDTH'(in_real)      : SUM_WIDTH'(in_imaginary);

    assign sum_real             = a_real + b_real;
    assign sum_imaginary        = a_imaginary + b_imaginary;
    assign difference_real      = a_real - b_real;
    assign difference_imaginary = a_imaginary - b_imaginary;

    function automatic logic signed [OUT_WIDTH-1:0] limit(input logic signed [SUM_WIDTH-1:0] value);
        if (!SATURATE)
            limit = OUT_WIDTH'(value);
        else if (value > HIGH)
            limit = HIGH[OUT_WIDTH-1:0];
        else if (value < LOW)
            limit = LOW[OUT_WIDTH-1:0];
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
