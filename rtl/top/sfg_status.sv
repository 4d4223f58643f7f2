// ============================================================================
// sfg_status.sv : cycle, commit and segment timing registers
// ============================================================================
module sfg_status
    import tuba_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        run,
    input  logic        readable,
    input  logic [1:0]  committed,
    input  logic [1:0]  newest_slot,
    input  logic [1:0]  write_slot,
    input  logic [3:0]  underrun,
    input  logic [15:0] row_position,
    input  logic [13:0] column_position,

    input  logic        window_clear,
    input  logic        window_commit,
    input  logic        segment_begin,

    input  logic [7:0]  read_address,
    output logic        read_known,
    output logic [31:0] read_data
);

    localparam logic [31:0] IDENTITY = 32'h7553_0001;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    logic [31:0] cycle;
    logic [31:0] commits;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cycle   <= '0;
            commits <= '0;
        end else begin
            cycle   <= cycle + 32'd1;
            commits <= commits + 32'(window_commit);
        end
    end

    // ------------------------------------------------------------------------
    // Segment start stamps
    // ------------------------------------------------------------------------
    logic        stamp_clock;
    logic        stamp_enable;
    logic        stamped;
    logic [31:0] start_stamp;
    logic [31:0] segment_period;

    assign stamp_enable = segment_begin | window_clear | ~rst_n;

    clock_gate u_stamp_gate (
        .clk         (clk),
        .enable      (stamp_enable),
        .scan_enable (scan_en),
        .gated_clk   (stamp_clock)
    );

    always_ff @(posedge stamp_clock) begin
        if (!rst_n || window_clear) begin
            stamped        <= 1'b0;
            start_stamp    <= '0;
            segment_period <= '0;
        end else begin
            stamped        <= 1'b1;
            start_stamp    <= cycle;
            segment_period <= stamped ? cycle - start_stamp : 32'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Register read
    // ------------------------------------------------------------------------
    always_comb begin
        read_known = 1'b1;
        case (read_address)
            8'h00  : read_data = IDENTITY;
            8'h01  : read_data = {20'd0, underrun, write_slot, newest_slot, committed, readable, run};
            8'h02  : read_data = cycle;
            8'h03  : read_data = commits;
            8'h04  : read_data = start_stamp;
            8'h05  : read_data = segment_period;
            8'h06  : read_data = {16'd0, row_position};
            8'h07  : read_data = {18'd0, column_position};
            8'h08  : read_data = 32'(ELEMENTS);
            default: begin
                read_known = 1'b0;
                read_data  = '0;
            end
        endcase
    end

endmodule
