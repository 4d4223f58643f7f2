// ============================================================================
// gen_shaper.sv : complex spectrum shaping X = (w_phase + j w_logamp) S
// ============================================================================
module gen_shaper (
    input  logic               clk,
    input  logic signed [15:0] weight_phase,
    input  logic signed [15:0] weight_logamp,
    input  logic signed [10:0] noise_real,
    input  logic signed [10:0] noise_imaginary,
    output logic signed [15:0] shaped_real,
    output logic signed [15:0] shaped_imaginary
);

    logic signed [26:0] phase_real;
    logic signed [26:0] phase_imaginary;
    logic signed [26:0] logamp_real;
    logic signed [26:0] logamp_imaginary;

    // products
    gen_multiplier #(.A_WIDTH(16), .B_WIDTH(11), .SPLIT(6)) u_phase_real (
        .clk     (clk),
        .a       (weight_phase),
        .b       (noise_real),
        .product (phase_real)
    );

    gen_multiplier #(.A_WIDTH(16), .B_WIDTH(11), .SPLIT(6)) u_phase_imaginary (
        .clk     (clk),
        .a       (weight_phase),
        .b       (noise_imaginary),
        .product (phase_imaginary)
    );

    gen_multiplier #(.A_WIDTH(16), .B_WIDTH(11), .SPLIT(6)) u_logamp_real (
        .clk     (clk),
        .a       (weight_logamp),
        .b       (noise_real),
        .product (logamp_real)
    );

    gen_multiplier #(.A_WIDTH(16), .B_WIDTH(11), .SPLIT(6)) u_logamp_imaginary (
        .clk     (clk),
        .a       (weight_logamp),
        .b       (noise_imaginary),
        .product (logamp_imaginary)
    );

    // Sum and round by 2^-10. The magnitude is at most 2 x 2^15 x 510, so
    // the result always fits 16 bits.
    logic signed [27:0] sum_real;
    logic signed [27:0] sum_imaginary;

    assign sum_real      = 28'(phase_real) - 28'(logamp_imaginary) + 28'sd512;
    assign sum_imaginary = 28'(phase_imaginary) + 28'(logamp_real) + 28'sd512;

    always_ff @(posedge clk) begin
        shaped_real      <= sum_real[25:10];
        shaped_imaginary <= sum_imaginary[25:10];
    end

endmodule
