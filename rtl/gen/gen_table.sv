// ============================================================================
// gen_table.sv : power-law weight table and its index function
// ============================================================================
module gen_table (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               run,
    input  logic               view_valid,
    input  logic               view_pass,
    input  logic [5:0]         view_row,
    input  logic [5:0]         view_position,
    input  logic               write_enable,
    input  logic [7:0]         write_address,
    input  logic [31:0]        write_data,
    output logic signed [15:0] weight_phase,
    output logic signed [15:0] weight_logamp
);

    function automatic logic [5:0] reverse6(input logic [5:0] value);
        for (int bit_index = 0; bit_index < 6; bit_index++)
            reverse6[bit_index] = value[5 - bit_index];
    endfunction

    function automatic logic [5:0] magnitude(input logic [5:0] value);
        magnitude = value[5] ? 6'd0 - value : value;
    endfunction

    // radius squared
    logic [5:0]  column;
    logic [5:0]  size_x;
    logic [5:0]  size_y;
    logic [11:0] square;
    logic        square_valid;

    assign column = reverse6(view_position);
    assign size_x = magnitude(column);
    assign size_y = magnitude(view_row);

    always_ff @(posedge clk) begin
        if (!rst_n)
            square_valid <= 1'b0;
        else
            square_valid <= run & view_valid & ~view_pass;
    end

    always_ff @(posedge clk) begin
        square <= 12'(size_x * size_x) + 12'(size_y * size_y);
    end

    // index: exact below 64, then 32 steps per octave
    logic [7:0] index;

    always_comb begin
        if (square[11])
            index = {3'd7, square[10:6]};
        else if (square[10])
            index = {3'd6, square[9:5]};
        else if (square[9])
            index = {3'd5, square[8:4]};
        else if (square[8])
            index = {3'd4, square[7:3]};
        else if (square[7])
            index = {3'd3, square[6:2]};
        else if (square[6])
            index = {3'd2, square[5:1]};
        else
            index = {2'd0, square[5:0]};
    end

    logic       read_enable;
    logic [7:0] read_address;

    always_ff @(posedge clk) begin
        if (!rst_n)
            read_enable <= 1'b0;
        else
            read_enable <= run & square_valid;
    end

    always_ff @(posedge clk) begin
        read_address <= index;
    end

    // weights
    logic [31:0] read_data;

    // Enables are held off during reset, so an access in flight when reset
    // arrives is dropped.
    sram_256x32 u_table (
        .clk           (clk),
        .rst_n         (rst_n),
        .read_enable   (read_enable & rst_n),
        .read_address  (read_address),
        .write_enable  (write_enable & rst_n),
        .write_address (write_address),
        .write_data    (write_data),
        .read_data     (read_data)
    );

    always_ff @(posedge clk) begin
        weight_phase  <= read_data[31:16];
        weight_logamp <= read_data[15:0];
    end

endmodule
