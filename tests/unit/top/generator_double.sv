// ============================================================================
// generator_double.sv : port-level generator for top logic tests
// ============================================================================
// Each granted segment is a known point pattern, with an idle cycle in every
// four.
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

    logic        running;
    logic        producing;
    int          grants;
    int          segment;
    int          row;
    int          column;
    int          tick;
    int          go_count;
    int          gcfg_count;
    logic [8:0]  last_gcfg_addr;
    logic [31:0] last_gcfg_data;

    assign scan_out = scan_in & {2{scan_en}};

    always_ff @(posedge core_clk) begin
        tick       <= tick + 1;
        gsmp_valid <= 1'b0;
        if (!rst_n) begin
            running    <= 1'b0;
            producing  <= 1'b0;
            grants     <= 0;
            segment    <= 0;
            go_count   <= 0;
            gcfg_count <= 0;
        end else begin
            if (gcfg_valid) begin
                gcfg_count     <= gcfg_count + 1;
                last_gcfg_addr <= gcfg_addr;
                last_gcfg_data <= gcfg_data;
            end
            if (gen_go) go_count <= go_count + 1;

            if (gcfg_valid && gcfg_addr == 9'h101) begin
                running   <= gcfg_data[0];
                producing <= 1'b0;
                grants    <= 0;
                segment   <= 0;
            end else if (running) begin
                if (!producing) begin
                    if (grants + (gen_go ? 1 : 0) > 0) begin
                        producing <= 1'b1;
                        row       <= 0;
                        column    <= 0;
                        grants    <= grants + (gen_go ? 1 : 0) - 1;
                    end
                end else begin
                    grants <= grants + (gen_go ? 1 : 0);
                    if (tick % 4 != 3) begin
                        gsmp_valid  <= 1'b1;
                        gsmp_phase  <= 16'((row * 1103 + column * 4817 + segment * 9973) & 32'hFFFF);
                        gsmp_logamp <= 16'(((row * 613 + column * 2729 + segment * 131) % 40000) - 32768);
                        gsmp_row    <= 6'(row);
                        gsmp_col    <= 6'(column);
                        gsmp_last   <= (row == 47) && (column == 63);
                        if (row == 47) begin
                            row <= 0;
                            if (column == 63) begin
                                producing <= 1'b0;
                                segment   <= segment + 1;
                            end else begin
                                column <= column + 1;
                            end
                        end else begin
                            row <= row + 1;
                        end
                    end
                end
            end
        end
    end

endmodule
