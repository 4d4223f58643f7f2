// ============================================================================
// repeater.sv : buffer wrapper for one feedthrough lane
// ============================================================================
module repeater (
    input  logic in,
    output logic out
);

    // The instance keeps the name u_repeater, so that the flow can find
    // every feedthrough buffer by query.
    BUFx12f_ASAP7_75t_L u_repeater (
        .A (in),
        .Y (out)
    );

endmodule
