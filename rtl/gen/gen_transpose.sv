// ============================================================================
// gen_transpose.sv : four-bank transpose store between the two passes
// ============================================================================
module gen_transpose (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               run,
    input  logic               read_valid,
    input  logic               read_pass,
    input  logic [5:0]         read_column,
    input  logic [5:0]         read_position,
    input  logic               result_valid,
    input  logic               result_pass,
    input  logic [5:0]         result_row,
    input  logic [5:0]         result_column,
    input  logic signed [19:0] result_real,
    input  logic signed [19:0] result_imaginary,
    output logic signed [15:0] point_real,
    output logic signed [15:0] point_imaginary
);

    function automatic logic [5:0] reverse6(input logic [5:0] value);
        for (int bit_index = 0; bit_index < 6; bit_index++)
            reverse6[bit_index] = value[5 - bit_index];
    endfunction

    function automatic logic signed [15:0] round_half(input logic signed [19:0] value);
        logic signed [20:0] sum;
        logic signed [19:0] half;
        sum  = 21'(value) + 21'sd1;
        half = signed'(sum[20:1]);
        if (half > 20'sd32767)
            round_half = 16'sd32767;
        else if (half < -20'sd32768)
            round_half = -16'sd32768;
        else
            round_half = half[15:0];
    endfunction

    // -------------------------------------------------------------------------
    // Row pass: round, pack four columns, queue
    // -------------------------------------------------------------------------
    logic        store_valid;
    logic [5:0]  store_row;
    logic [5:0]  store_column;
    logic [31:0] store_point;
    logic [31:0] pack [3];

    always_ff @(posedge clk) begin
        if (!rst_n)
            store_valid <= 1'b0;
        else
            store_valid <= run & result_valid & ~result_pass;
    end

    always_ff @(posedge clk) begin
        store_row    <= result_row;
        store_column <= result_column;
        store_point  <= {round_half(result_real), round_half(result_imaginary)};
    end

    always_ff @(posedge clk) begin
        if (store_column[1:0] != 2'd3)
            pack[store_column[1:0]] <= store_point;
    end

    logic         push;
    logic [137:0] push_data;
    logic         pop;
    logic         head_valid;
    logic [137:0] head_data;

    assign push      = store_valid & (store_column[1:0] == 2'd3);
    assign push_data = {store_row[5:4], store_row[3:0], store_column[5:2],
                        store_point, pack[2], pack[1], pack[0]};

    gen_write_queue #(.WIDTH(138)) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .flush      (~run),
        .push       (push),
        .push_data  (push_data),
        .pop        (pop),
        .head_valid (head_valid),
        .head_data  (head_data)
    );

    // -------------------------------------------------------------------------
    // Column pass: read in bit-reversed row order
    // -------------------------------------------------------------------------
    logic [5:0] read_row;
    logic [3:0] read_enable;
    logic [7:0] read_address;
    logic [1:0] read_bank;
    logic [1:0] read_point;
    logic [1:0] select_bank;
    logic [1:0] select_point;

    assign read_row = reverse6(read_position);

    always_ff @(posedge clk) begin
        if (!rst_n)
            read_enable <= 4'd0;
        else if (run && read_valid && read_pass)
            read_enable <= 4'd1 << read_row[5:4];
        else
            read_enable <= 4'd0;
    end

    always_ff @(posedge clk) begin
        read_address <= {read_row[3:0], read_column[5:2]};
        read_bank    <= read_row[5:4];
        read_point   <= read_column[1:0];
        select_bank  <= read_bank;
        select_point <= read_point;
    end

    // -------------------------------------------------------------------------
    // Banks
    // -------------------------------------------------------------------------
    // The queue head waits while its bank is read, so no bank sees a read and
    // a write in one cycle. Enables are held off during reset.
    logic [1:0]   head_bank;
    logic [7:0]   head_address;
    logic [127:0] head_word;
    logic [3:0]   write_enable;
    logic [127:0] read_data [4];

    assign head_bank    = head_data[137:136];
    assign head_address = head_data[135:128];
    assign head_word    = head_data[127:0];

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        assign write_enable[bank] = rst_n & head_valid & (head_bank == 2'(bank)) & ~read_enable[bank];

        sram_256x128 u_bank (
            .clk           (clk),
            .rst_n         (rst_n),
            .read_enable   (read_enable[bank] & rst_n),
            .read_address  (read_address),
            .write_enable  (write_enable[bank]),
            .write_address (head_address),
            .write_data    (head_word),
            .read_data     (read_data[bank])
        );
    end

    assign pop = |write_enable;

    // point select
    logic [127:0] selected_word;
    logic [31:0]  selected_point;

    assign selected_word  = read_data[select_bank];
    assign selected_point = selected_word[32 * select_point +: 32];

    assign point_real      = selected_point[31:16];
    assign point_imaginary = selected_point[15:0];

endmodule
