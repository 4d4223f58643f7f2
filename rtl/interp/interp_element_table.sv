// ============================================================================
// interp_element_table.sv : row and column offsets of each element
// ============================================================================
module interp_element_table
    import tuba_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [1:0]  instance_id,
    input  logic        config_valid,
    input  logic [1:0]  config_instance,
    input  logic [4:0]  config_element,
    input  logic [13:0] config_row,
    input  logic [13:0] config_column,

    input  logic [ELEMENTS-1:0] read_select,
    output logic [13:0] read_row,
    output logic [13:0] read_column,

    output logic        underrun_clear
);

    logic        selected;
    logic [13:0] row_offset    [ELEMENTS];
    logic [13:0] column_offset [ELEMENTS];

    assign selected       = config_valid & (config_instance == instance_id);
    assign underrun_clear = selected & (config_element == 5'd31);

    // entries
    for (genvar element = 0; element < ELEMENTS; element++) begin : entry
        logic        write;
        logic        entry_clk;
        logic [13:0] row_value;
        logic [13:0] column_value;

        assign write = selected & (config_element == 5'(element));

        // The gate is held open during reset so that the synchronous clear reaches every entry.
        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (write | ~rst_n),
            .scan_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (!rst_n) begin
                row_value    <= '0;
                column_value <= '0;
            end
            else begin
                row_value    <= config_row;
                column_value <= config_column;
            end
        end

        assign row_offset[element]    = row_value;
        assign column_offset[element] = column_value;
    end

    // lane read
    always_comb begin
        read_row    = '0;
        read_column = '0;
        for (int element = 0; element < ELEMENTS; element++) begin
            read_row    = read_row    | (row_offset[element]    & {14{read_select[element]}});
            read_column = read_column | (column_offset[element] & {14{read_select[element]}});
        end
    end

endmodule
