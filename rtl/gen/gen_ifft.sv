// ============================================================================
// gen_ifft.sv : 64-point radix-2^2 SDF inverse FFT, decimation in time
// ============================================================================
module gen_ifft (
    input  logic               clk,
    input  logic [5:0]         next_position,
    input  logic signed [15:0] in_real,
    input  logic signed [15:0] in_imaginary,
    output logic signed [19:0] out_real,
    output logic signed [19:0] out_imaginary
);

    // Input in bit-reversed order, output in natural order. Each stage is
    // told the position of the sample at the IFFT input and subtracts its
    // own distance from it. A frame's first output leaves 75 cycles after
    // its first input. The position arrives one cycle ahead of its sample,
    // so that the butterflies can register their control.
    logic [5:0]         position;
    logic signed [16:0] stage1_real;
    logic signed [16:0] stage1_imaginary;
    logic signed [17:0] stage2_real;
    logic signed [17:0] stage2_imaginary;
    logic signed [18:0] twiddle1_real;
    logic signed [18:0] twiddle1_imaginary;
    logic signed [19:0] stage3_real;
    logic signed [19:0] stage3_imaginary;
    logic signed [19:0] stage4_real;
    logic signed [19:0] stage4_imaginary;
    logic signed [19:0] twiddle2_real;
    logic signed [19:0] twiddle2_imaginary;
    logic signed [19:0] stage5_real;
    logic signed [19:0] stage5_imaginary;

    always_ff @(posedge clk) begin
        position <= next_position;
    end

    // first radix-4 block
    gen_ifft_butterfly #(
        .DELAY(1), .IN_WIDTH(16), .OUT_WIDTH(17), .ROTATE(1'b0), .SATURATE(1'b0), .OFFSET(0)
    ) u_stage1 (
        .clk           (clk),
        .next_position (next_position),
        .in_real       (in_real),
        .in_imaginary  (in_imaginary),
        .out_real      (stage1_real),
        .out_imaginary (stage1_imaginary)
    );

    gen_ifft_butterfly #(
        .DELAY(2), .IN_WIDTH(17), .OUT_WIDTH(18), .ROTATE(1'b1), .SATURATE(1'b0), .OFFSET(2)
    ) u_stage2 (
        .clk           (clk),
        .next_position (next_position),
        .in_real       (stage1_real),
        .in_imaginary  (stage1_imaginary),
        .out_real      (stage2_real),
        .out_imaginary (stage2_imaginary)
    );

    gen_ifft_twiddle #(
        .POINTS(16), .IN_WIDTH(18), .OUT_WIDTH(19), .SATURATE(1'b0), .OFFSET(5)
    ) u_twiddle1 (
        .clk           (clk),
        .in_position   (position),
        .in_real       (stage2_real),
        .in_imaginary  (stage2_imaginary),
        .out_real      (twiddle1_real),
        .out_imaginary (twiddle1_imaginary)
    );

    // second radix-4 block
    gen_ifft_butterfly #(
        .DELAY(4), .IN_WIDTH(19), .OUT_WIDTH(20), .ROTATE(1'b0), .SATURATE(1'b0), .OFFSET(8)
    ) u_stage3 (
        .clk           (clk),
        .next_position (next_position),
        .in_real       (twiddle1_real),
        .in_imaginary  (twiddle1_imaginary),
        .out_real      (stage3_real),
        .out_imaginary (stage3_imaginary)
    );

    gen_ifft_butterfly #(
        .DELAY(8), .IN_WIDTH(20), .OUT_WIDTH(20), .ROTATE(1'b1), .SATURATE(1'b1), .OFFSET(13)
    ) u_stage4 (
        .clk           (clk),
        .next_position (next_position),
        .in_real       (stage3_real),
        .in_imaginary  (stage3_imaginary),
        .out_real      (stage4_real),
        .out_imaginary (stage4_imaginary)
    );

    gen_ifft_twiddle #(
        .POINTS(64), .IN_WIDTH(20), .OUT_WIDTH(20), .SATURATE(1'b1), .OFFSET(22)
    ) u_twiddle2 (
        .clk           (clk),
        .in_position   (position),
        .in_real       (stage4_real),
        .in_imaginary  (stage4_imaginary),
        .out_real      (twiddle2_real),
        .out_imaginary (twiddle2_imaginary)
    );

    // third radix-4 block
    gen_ifft_butterfly #(
        .DELAY(16), .IN_WIDTH(20), .OUT_WIDTH(20), .ROTATE(1'b0), .SATURATE(1'b1), .OFFSET(25)
    ) u_stage5 (
        .clk           (clk),
        .next_position (next_position),
        .in_real       (twiddle2_real),
        .in_imaginary  (twiddle2_imaginary),
        .out_real      (stage5_real),
        .out_imaginary (stage5_imaginary)
    );

    gen_ifft_butterfly #(
        .DELAY(32), .IN_WIDTH(20), .OUT_WIDTH(20), .ROTATE(1'b1), .SATURATE(1'b1), .OFFSET(42)
    ) u_stage6 (
        .clk           (clk),
        .next_position (next_position),
        .in_real       (stage5_real),
        .in_imaginary  (stage5_imaginary),
        .out_real      (out_real),
        .out_imaginary (out_imaginary)
    );

endmodule
