// ============================================================================
// gen_noise.sv : counter-based Hermitian Gaussian noise source
// ============================================================================
module gen_noise (
    input  logic               clk,
    input  logic [5:0]         index,
    input  logic [5:0]         row,
    input  logic [5:0]         flag_position,
    input  logic [5:0]         flag_row,
    input  logic [31:0]        seed,
    input  logic [31:0]        tile,
    input  logic [31:0]        key_parity,
    input  logic [31:0]        key_parity_plus1,
    input  logic [31:0]        seed_plus2,
    input  logic [31:0]        tile_plus3,
    output logic signed [10:0] noise_real,
    output logic signed [10:0] noise_imaginary
);

    // Stage n holds the sample that was at the head n cycles earlier. The
    // flag inputs describe the sample at stage 19.
    localparam int LAST = 18;

    function automatic logic [5:0] reverse6(input logic [5:0] value);
        for (int bit_index = 0; bit_index < 6; bit_index++)
            reverse6[bit_index] = value[5 - bit_index];
    endfunction

    function automatic int rotation(input int round_number);
        case (round_number % 8)
            0:       rotation = 13;
            1:       rotation = 15;
            2:       rotation = 26;
            3:       rotation = 6;
            4:       rotation = 17;
            5:       rotation = 29;
            6:       rotation = 16;
            default: rotation = 24;
        endcase
    endfunction

    // canonical member of the conjugate pair
    logic [5:0]  column;
    logic [11:0] point;
    logic [11:0] mirror;
    logic [11:0] canonical;

    assign column = reverse6(index);
    assign point  = {row, column};
    assign mirror = {6'd0 - row, 6'd0 - column};

    always_ff @(posedge clk) begin
        canonical <= (mirror < point) ? mirror : point;
    end

    // hash
    logic [31:0] word_low  [2:LAST];
    logic [31:0] word_high [2:LAST];

    always_ff @(posedge clk) begin
        word_low[2]  <= {20'd0, canonical} + seed;
        word_high[2] <= tile;
    end

    for (genvar round_number = 0; round_number < 13; round_number++) begin : g_round
        localparam int STAGE = 3 + round_number + round_number / 4;
        localparam int R     = rotation(round_number);

        logic [31:0] sum;
        logic [31:0] turned;

        assign sum    = word_low[STAGE-1] + word_high[STAGE-1];
        assign turned = {word_high[STAGE-1][31-R:0], word_high[STAGE-1][31:32-R]};

        always_ff @(posedge clk) begin
            word_low[STAGE]  <= sum;
            word_high[STAGE] <= turned ^ sum;
        end

        if (round_number % 4 == 3) begin : g_inject
            localparam int INJECTION = round_number / 4 + 1;

            logic [31:0] key_low;
            logic [31:0] key_high;

            if (INJECTION == 1) begin : g_first
                assign key_low  = tile;
                assign key_high = key_parity_plus1;
            end
            else if (INJECTION == 2) begin : g_second
                assign key_low  = key_parity;
                assign key_high = seed_plus2;
            end
            else begin : g_third
                assign key_low  = seed;
                assign key_high = tile_plus3;
            end

            always_ff @(posedge clk) begin
                word_low[STAGE+1]  <= word_low[STAGE] + key_low;
                word_high[STAGE+1] <= word_high[STAGE] + key_high;
            end
        end
    end

    // sums of four bytes
    logic [9:0] sum_low;
    logic [9:0] sum_high;

    always_ff @(posedge clk) begin
        sum_low  <= 10'(word_low[LAST][7:0])   + 10'(word_low[LAST][15:8])
                  + 10'(word_low[LAST][23:16]) + 10'(word_low[LAST][31:24]);
        sum_high <= 10'(word_high[LAST][7:0])   + 10'(word_high[LAST][15:8])
                  + 10'(word_high[LAST][23:16]) + 10'(word_high[LAST][31:24]);
    end

    // Gaussian, conjugated for the mirror member, real at the four
    // self-conjugate points
    logic [5:0]  flag_column;
    logic [11:0] flag_point;
    logic [11:0] flag_mirror;
    logic        conjugate;
    logic        self_conjugate;

    assign flag_column    = reverse6(flag_position);
    assign flag_point     = {flag_row, flag_column};
    assign flag_mirror    = {6'd0 - flag_row, 6'd0 - flag_column};
    assign conjugate      = flag_mirror < flag_point;
    assign self_conjugate = (flag_row[4:0] == 5'd0) & (flag_column[4:0] == 5'd0);

    always_ff @(posedge clk) begin
        noise_real <= signed'({1'b0, sum_low}) - 11'sd510;
        if (self_conjugate)
            noise_imaginary <= 11'sd0;
        else if (conjugate)
            noise_imaginary <= 11'sd510 - signed'({1'b0, sum_high});
        else
            noise_imaginary <= signed'({1'b0, sum_high}) - 11'sd510;
    end

endmodule
