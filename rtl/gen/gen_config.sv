// ============================================================================
// gen_config.sv : seed, run flag and table writes
// ============================================================================
module gen_config (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        write_valid,
    input  logic [8:0]  write_address,
    input  logic [31:0] write_data,
    output logic [31:0] seed,
    output logic        run,
    output logic        start,
    output logic        run_next,
    output logic        table_write,
    output logic [7:0]  table_address,
    output logic [31:0] table_data
);

    logic seed_write;
    logic run_write;
    logic seed_enable;
    logic seed_clk;

    // decode
    assign seed_write = write_valid & (write_address == 9'h100) & ~run;
    assign run_write  = write_valid & (write_address == 9'h101);

    assign start    = run_write & write_data[0] & ~run;
    assign run_next = run_write ? write_data[0] : run;

    // seed
    assign seed_enable = seed_write | ~rst_n;

    clock_gate u_seed_gate (
        .clk         (clk),
        .enable      (seed_enable),
        .scan_enable (scan_en),
        .gated_clk   (seed_clk)
    );

    always_ff @(posedge seed_clk) begin
        if (!rst_n)
            seed <= '0;
        else
            seed <= write_data;
    end

    // run flag
    always_ff @(posedge clk) begin
        if (!rst_n)
            run <= 1'b0;
        else
            run <= run_next;
    end

    // Table writes are taken only while stopped, because the table is read
    // on every row-pass cycle and has a single port.
    always_ff @(posedge clk) begin
        if (!rst_n)
            table_write <= 1'b0;
        else
            table_write <= write_valid & ~write_address[8] & ~run;
    end

    always_ff @(posedge clk) begin
        table_address <= write_address[7:0];
        table_data    <= write_data;
    end

endmodule
