// ============================================================================
// sfg_late_select.sv : select between two next values by a late input
// ============================================================================

// The hierarchy is kept through synthesis, so that the select stays the last
// gate before the registers and the late input reaches nothing else on the
// way; flattened, the mapper would be free to fold the input into the logic
// ahead of it.
(* keep_hierarchy *)
module sfg_late_select #(
    parameter int WIDTH = 1
) (
    input  logic             select,
    input  logic [WIDTH-1:0] when_high,
    input  logic [WIDTH-1:0] when_low,
    output logic [WIDTH-1:0] result
);

    assign result = select ? when_high : when_low;

endmodule
