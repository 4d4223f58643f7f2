// ============================================================================
// gen_sequencer.sv : tile frames, grant credits and tile number
// ============================================================================
module gen_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        run,
    input  logic        run_next,
    input  logic        start,
    input  logic        grant,
    input  logic [31:0] seed,
    output logic [5:0]  index,
    output logic [7:0]  frame_now,
    output logic [7:0]  frame_back1,
    output logic [7:0]  frame_back2,
    output logic [31:0] tile,
    output logic [31:0] key_parity,
    output logic [31:0] key_parity_plus1,
    output logic [31:0] seed_plus2,
    output logic [31:0] tile_plus3
);

    localparam logic [31:0] KEY_PARITY = 32'h1BD1_1BDA;
    localparam logic [7:0]  IDLE       = 8'h00;
    localparam logic [7:0]  FIRST      = 8'h80;

    logic       frame_end;
    logic       tile_end;
    logic       boundary;
    logic       take;
    logic [2:0] credit_sum;
    logic [2:0] credit_left;
    logic [1:0] credits;
    logic [7:0] frame_following;

    // frame boundaries
    assign frame_end = run & (index == 6'd63);
    assign tile_end  = frame_end & frame_now[7] & frame_now[6] & (frame_now[5:0] == 6'd63);
    assign boundary  = start | (frame_end & (~frame_now[7] | tile_end));

    // credits
    assign credit_sum  = (start ? 3'd0 : {1'b0, credits}) + {2'b00, grant};
    assign take        = boundary & (credit_sum != 3'd0);
    assign credit_left = credit_sum - {2'b00, take};

    always_ff @(posedge clk) begin
        if (!rst_n || !run_next)
            credits <= 2'd0;
        else if (credit_left > 3'd3)
            credits <= 2'd3;
        else
            credits <= credit_left[1:0];
    end

    // frame counter
    always_ff @(posedge clk) begin
        if (!rst_n || !run || start)
            index <= 6'd0;
        else
            index <= index + 6'd1;
    end

    // frame history
    always_comb begin
        if (boundary)
            frame_following = take ? FIRST : IDLE;
        else
            frame_following = {1'b1, frame_now[6] | (frame_now[5:0] == 6'd63), frame_now[5:0] + 6'd1};
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !run_next) begin
            frame_now   <= IDLE;
            frame_back1 <= IDLE;
            frame_back2 <= IDLE;
        end
        else if (start) begin
            frame_now   <= frame_following;
            frame_back1 <= IDLE;
            frame_back2 <= IDLE;
        end
        else if (frame_end) begin
            frame_now   <= frame_following;
            frame_back1 <= frame_now;
            frame_back2 <= frame_back1;
        end
    end

    // Tile number and hash keys change only at a start or a tile end. The
    // noise of a tile has left the hash long before its column pass ends.
    logic        key_enable;
    logic        key_clk;
    logic        clear;
    logic [31:0] tile_next;
    logic [31:0] parity_base;
    logic [31:0] parity_next;

    assign clear       = start | ~rst_n;
    assign key_enable  = clear | tile_end;
    assign tile_next   = tile + 32'd1;
    assign parity_base = KEY_PARITY ^ seed;
    assign parity_next = parity_base ^ tile_next;

    clock_gate u_key_gate (
        .clk         (clk),
        .enable      (key_enable),
        .scan_enable (scan_en),
        .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
        if (clear) begin
            tile             <= 32'd0;
            key_parity       <= parity_base;
            key_parity_plus1 <= parity_base + 32'd1;
            tile_plus3       <= 32'd3;
        end
        else begin
            tile             <= tile_next;
            key_parity       <= parity_next;
            key_parity_plus1 <= parity_next + 32'd1;
            tile_plus3       <= tile + 32'd4;
        end
        seed_plus2 <= seed + 32'd2;
    end

endmodule
