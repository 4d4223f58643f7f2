// ============================================================================
// tuba_gen.sv : scintillation pattern generator partition
// ============================================================================
module tuba_gen (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out,
    input  logic        gcfg_valid,
    input  logic [8:0]  gcfg_addr,
    input  logic [31:0] gcfg_data,
    input  logic        gen_go,
    output logic        gsmp_valid,
    output logic [15:0] gsmp_phase,
    output logic [15:0] gsmp_logamp,
    output logic [5:0]  gsmp_row,
    output logic [5:0]  gsmp_col,
    output logic        gsmp_last
);

    // Cycles after the head of the pipeline at which each unit looks at
    // the sequencer state. The IFFT input register holds head cycle 0 at
    // cycle 24 and the IFFT output register at cycle 24 + 75.
    localparam int TABLE_VIEW  = 16;
    localparam int FLAG_VIEW   = 19;
    localparam int READ_VIEW   = 21;
    localparam int INPUT_VIEW  = 23;
    localparam int RESULT_VIEW = 99;

    // chains are stitched after synthesis
    assign scan_out = 2'b00;

    // -------------------------------------------------------------------------
    // Input registers
    // -------------------------------------------------------------------------
    logic        config_valid;
    logic [8:0]  config_address;
    logic [31:0] config_data;
    logic        grant;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            config_valid <= 1'b0;
            grant        <= 1'b0;
        end
        else begin
            config_valid <= gcfg_valid;
            grant        <= gen_go;
        end
    end

    always_ff @(posedge core_clk) begin
        config_address <= gcfg_addr;
        config_data    <= gcfg_data;
    end

    // -------------------------------------------------------------------------
    // Configuration and sequencer
    // -------------------------------------------------------------------------
    logic [31:0] seed;
    logic        run;
    logic        start;
    logic        run_next;
    logic        table_write;
    logic [7:0]  table_address;
    logic [31:0] table_data;

    gen_config u_config (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write_valid   (config_valid),
        .write_address (config_address),
        .write_data    (config_data),
        .seed          (seed),
        .run           (run),
        .start         (start),
        .run_next      (run_next),
        .table_write   (table_write),
        .table_address (table_address),
        .table_data    (table_data)
    );

    logic [5:0]  index;
    logic [7:0]  frame_now;
    logic [7:0]  frame_back1;
    logic [7:0]  frame_back2;
    logic [31:0] tile;
    logic [31:0] key_parity;
    logic [31:0] key_parity_plus1;
    logic [31:0] seed_plus2;
    logic [31:0] tile_plus3;

    gen_sequencer u_sequencer (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .run              (run),
        .run_next         (run_next),
        .start            (start),
        .grant            (grant),
        .seed             (seed),
        .index            (index),
        .frame_now        (frame_now),
        .frame_back1      (frame_back1),
        .frame_back2      (frame_back2),
        .tile             (tile),
        .key_parity       (key_parity),
        .key_parity_plus1 (key_parity_plus1),
        .seed_plus2       (seed_plus2),
        .tile_plus3       (tile_plus3)
    );

    // -------------------------------------------------------------------------
    // Views of the sequencer along the pipeline
    // -------------------------------------------------------------------------
    logic       table_valid;
    logic       table_pass;
    logic [5:0] table_row;
    logic [5:0] table_position;
    logic       flag_valid;
    logic       flag_pass;
    logic [5:0] flag_row;
    logic [5:0] flag_position;
    logic       read_valid;
    logic       read_pass;
    logic [5:0] read_column;
    logic [5:0] read_position;
    logic       input_valid;
    logic       input_pass;
    logic [5:0] input_frame;
    logic [5:0] input_position;
    logic       result_valid;
    logic       result_pass;
    logic [5:0] result_frame;
    logic [5:0] result_position;

    gen_frame_view #(.DELAY(TABLE_VIEW)) u_table_view (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .run         (run),
        .index       (index),
        .frame_now   (frame_now),
        .frame_back1 (frame_back1),
        .frame_back2 (frame_back2),
        .valid       (table_valid),
        .pass        (table_pass),
        .frame       (table_row),
        .position    (table_position)
    );

    gen_frame_view #(.DELAY(FLAG_VIEW)) u_flag_view (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .run         (run),
        .index       (index),
        .frame_now   (frame_now),
        .frame_back1 (frame_back1),
        .frame_back2 (frame_back2),
        .valid       (flag_valid),
        .pass        (flag_pass),
        .frame       (flag_row),
        .position    (flag_position)
    );

    gen_frame_view #(.DELAY(READ_VIEW)) u_read_view (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .run         (run),
        .index       (index),
        .frame_now   (frame_now),
        .frame_back1 (frame_back1),
        .frame_back2 (frame_back2),
        .valid       (read_valid),
        .pass        (read_pass),
        .frame       (read_column),
        .position    (read_position)
    );

    gen_frame_view #(.DELAY(INPUT_VIEW)) u_input_view (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .run         (run),
        .index       (index),
        .frame_now   (frame_now),
        .frame_back1 (frame_back1),
        .frame_back2 (frame_back2),
        .valid       (input_valid),
        .pass        (input_pass),
        .frame       (input_frame),
        .position    (input_position)
    );

    gen_frame_view #(.DELAY(RESULT_VIEW)) u_result_view (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .run         (run),
        .index       (index),
        .frame_now   (frame_now),
        .frame_back1 (frame_back1),
        .frame_back2 (frame_back2),
        .valid       (result_valid),
        .pass        (result_pass),
        .frame       (result_frame),
        .position    (result_position)
    );

    // -------------------------------------------------------------------------
    // Noise, table and shaper
    // -------------------------------------------------------------------------
    logic signed [10:0] noise_real;
    logic signed [10:0] noise_imaginary;
    logic signed [15:0] weight_phase;
    logic signed [15:0] weight_logamp;
    logic signed [15:0] shaped_real;
    logic signed [15:0] shaped_imaginary;

    gen_noise u_noise (
        .clk              (core_clk),
        .index            (index),
        .row              (frame_now[5:0]),
        .flag_position    (flag_position),
        .flag_row         (flag_row),
        .seed             (seed),
        .tile             (tile),
        .key_parity       (key_parity),
        .key_parity_plus1 (key_parity_plus1),
        .seed_plus2       (seed_plus2),
        .tile_plus3       (tile_plus3),
        .noise_real       (noise_real),
        .noise_imaginary  (noise_imaginary)
    );

    gen_table u_table (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .run           (run),
        .view_valid    (table_valid),
        .view_pass     (table_pass),
        .view_row      (table_row),
        .view_position (table_position),
        .write_enable  (table_write),
        .write_address (table_address),
        .write_data    (table_data),
        .weight_phase  (weight_phase),
        .weight_logamp (weight_logamp)
    );

    gen_shaper u_shaper (
        .clk              (core_clk),
        .weight_phase     (weight_phase),
        .weight_logamp    (weight_logamp),
        .noise_real       (noise_real),
        .noise_imaginary  (noise_imaginary),
        .shaped_real      (shaped_real),
        .shaped_imaginary (shaped_imaginary)
    );

    // -------------------------------------------------------------------------
    // IFFT input: row pass from the shaper, column pass from the store
    // -------------------------------------------------------------------------
    logic signed [15:0] stored_real;
    logic signed [15:0] stored_imaginary;
    logic signed [15:0] ifft_real;
    logic signed [15:0] ifft_imaginary;
    logic signed [19:0] result_real;
    logic signed [19:0] result_imaginary;

    always_ff @(posedge core_clk) begin
        if (input_valid && !input_pass) begin
            ifft_real      <= shaped_real;
            ifft_imaginary <= shaped_imaginary;
        end
        else if (input_valid) begin
            ifft_real      <= stored_real;
            ifft_imaginary <= stored_imaginary;
        end
        else begin
            ifft_real      <= 16'sd0;
            ifft_imaginary <= 16'sd0;
        end
    end

    gen_ifft u_ifft (
        .clk           (core_clk),
        .next_position (input_position),
        .in_real       (ifft_real),
        .in_imaginary  (ifft_imaginary),
        .out_real      (result_real),
        .out_imaginary (result_imaginary)
    );

    // -------------------------------------------------------------------------
    // Transpose store and crossfade
    // -------------------------------------------------------------------------
    gen_transpose u_transpose (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .run              (run),
        .read_valid       (read_valid),
        .read_pass        (read_pass),
        .read_column      (read_column),
        .read_position    (read_position),
        .result_valid     (result_valid),
        .result_pass      (result_pass),
        .result_row       (result_frame),
        .result_column    (result_position),
        .result_real      (result_real),
        .result_imaginary (result_imaginary),
        .point_real       (stored_real),
        .point_imaginary  (stored_imaginary)
    );

    logic               point_valid;
    logic [5:0]         point_row;
    logic [5:0]         point_column;
    logic signed [17:0] point_phase;
    logic signed [13:0] point_logamp;

    gen_crossfade u_crossfade (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .run              (run),
        .start            (start),
        .result_valid     (result_valid),
        .result_pass      (result_pass),
        .result_column    (result_frame),
        .result_row       (result_position),
        .result_real      (result_real),
        .result_imaginary (result_imaginary),
        .point_valid      (point_valid),
        .point_row        (point_row),
        .point_column     (point_column),
        .point_phase      (point_phase),
        .point_logamp     (point_logamp)
    );

    // -------------------------------------------------------------------------
    // Output registers
    // -------------------------------------------------------------------------
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            gsmp_valid <= 1'b0;
            gsmp_last  <= 1'b0;
        end
        else begin
            gsmp_valid <= run & point_valid & (point_row < 6'd48);
            gsmp_last  <= run & point_valid & (point_row == 6'd47) & (point_column == 6'd63);
        end
    end

    always_ff @(posedge core_clk) begin
        gsmp_phase  <= point_phase[15:0];
        gsmp_logamp <= 16'(point_logamp);
        gsmp_row    <= point_row;
        gsmp_col    <= point_column;
    end

endmodule
