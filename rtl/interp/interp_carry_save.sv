// ============================================================================
// interp_carry_save.sv : carry-save reduction of rows by 3:2 compressors
// ============================================================================
module interp_carry_save #(
    parameter int WIDTH   = 32,
    parameter int INPUTS  = 3,
    parameter int OUTPUTS = 2
) (
    input  logic [WIDTH-1:0] in_rows  [INPUTS],
    output logic [WIDTH-1:0] out_rows [OUTPUTS]
);

    function automatic int rows_after(int rows, int levels);
        for (int level = 0; level < levels; level++)
            rows = 2 * (rows / 3) + rows % 3;
        return rows;
    endfunction

    function automatic int levels_to(int rows, int target);
        int levels = 0;
        while (rows > target) begin
            rows = 2 * (rows / 3) + rows % 3;
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = levels_to(INPUTS, OUTPUTS);

    // Each level sums rows in groups of three and passes the rest on. Arithmetic is modulo 2^WIDTH.
    for (genvar level = 0; level <= LEVELS; level++) begin : stage
        localparam int ROWS = rows_after(INPUTS, level);
        logic [WIDTH-1:0] rows [ROWS];

        if (level == 0) begin : first
            for (genvar row = 0; row < ROWS; row++) begin : copy
                assign rows[row] = in_rows[row];
            end
        end
        else begin : reduce
            localparam int PREVIOUS = rows_after(INPUTS, level - 1);
            localparam int GROUPS   = PREVIOUS / 3;

            for (genvar group = 0; group < GROUPS; group++) begin : compressor
                logic [WIDTH-1:0] a;
                logic [WIDTH-1:0] b;
                logic [WIDTH-1:0] c;

                assign a = stage[level - 1].rows[3 * group];
                assign b = stage[level - 1].rows[3 * group + 1];
                assign c = stage[level - 1].rows[3 * group + 2];

                assign rows[2 * group]     = a ^ b ^ c;
                assign rows[2 * group + 1] = WIDTH'(((a & b) | (a & c) | (b & c)) << 1);
            end

            for (genvar row = 3 * GROUPS; row < PREVIOUS; row++) begin : pass
                assign rows[2 * GROUPS + row - 3 * GROUPS] = stage[level - 1].rows[row];
            end
        end
    end

    for (genvar row = 0; row < OUTPUTS; row++) begin : result
        assign out_rows[row] = stage[LEVELS].rows[row];
    end

endmodule
