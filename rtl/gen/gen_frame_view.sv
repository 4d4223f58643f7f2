// ============================================================================
// gen_frame_view.sv : sequencer state seen a fixed number of cycles later
// ============================================================================
module gen_frame_view #(
    parameter int DELAY = 1
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       run,
    input  logic [5:0] index,
    input  logic [7:0] frame_now,
    input  logic [7:0] frame_back1,
    input  logic [7:0] frame_back2,
    output logic       valid,
    output logic       pass,
    output logic [5:0] frame,
    output logic [5:0] position
);

    // A frame is {valid, pass, number}. The outputs are registered, so the
    // selection looks DELAY - 1 cycles back, which must stay below 128.
    localparam int         LAG   = DELAY - 1;
    localparam int         WHOLE = LAG / 64;
    localparam logic [5:0] PART  = 6'(LAG % 64);

    logic       crossed;
    logic [1:0] back;
    logic [7:0] selected;

    assign crossed = index < PART;
    assign back    = 2'(WHOLE) + {1'b0, crossed};

    always_comb begin
        case (back)
            2'd0:    selected = frame_now;
            2'd1:    selected = frame_back1;
            default: selected = frame_back2;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            valid <= 1'b0;
        else
            valid <= run & selected[7];
    end

    always_ff @(posedge clk) begin
        pass     <= selected[6];
        frame    <= selected[5:0];
        position <= index - PART;
    end

endmodule
