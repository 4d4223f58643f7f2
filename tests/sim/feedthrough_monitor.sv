// ============================================================================
// feedthrough_monitor.sv : through lanes and tied lanes of one copy
// ============================================================================
`timescale 1ns/1ps

module feedthrough_monitor #(
    parameter int             COPY      = 0,
    parameter logic [217:0]   EAST_TIED = '0,
    parameter logic [8:0]     WEST_TIED = '0
) (
    input  logic           clock,
    input  logic [217:0]   east_in,
    input  logic [217:0]   east_out,
    input  logic [8:0]     west_in,
    input  logic [8:0]     west_out
);

    localparam int EAST_LANES = 218;
    localparam int WEST_LANES = 9;

    // A copy is judged once all its lanes have held still this long, which is
    // more than the 89 ps budget of a through path. A buffer output that
    // follows its input within budget is then never judged halfway, with or
    // without cell delays.
    localparam realtime SETTLE_NS = 0.2;

    longint  edges;
    longint  judged;
    longint  lane_samples;
    longint  tied_samples;
    longint  mismatch_samples;
    realtime last_change;
    bit      late_reported;

    bit   [EAST_LANES-1:0] east_failed;
    bit   [WEST_LANES-1:0] west_failed;
    bit   [EAST_LANES-1:0] east_tie_failed;
    bit   [WEST_LANES-1:0] west_tie_failed;
    bit   [EAST_LANES-1:0] east_toggled;
    bit   [WEST_LANES-1:0] west_toggled;
    logic [EAST_LANES-1:0] east_first;
    logic [WEST_LANES-1:0] west_first;

    initial begin
        edges            = 0;
        judged           = 0;
        lane_samples     = 0;
        tied_samples     = 0;
        mismatch_samples = 0;
        last_change      = 0;
        east_failed      = '0;
        west_failed      = '0;
        east_tie_failed  = '0;
        west_tie_failed  = '0;
        east_toggled     = '0;
        west_toggled     = '0;
        late_reported    = 0;
    end

    always @(east_in or east_out or west_in or west_out)
        last_change = $realtime;

    // A copy that never holds still between two edges misses a judgement,
    // which fails the run.
    always @(posedge clock) begin
        edges++;
        if (edges - judged > 2 && !late_reported) begin
            late_reported = 1;
            feedthrough_tb.bench.fail($sformatf("feedthrough: u_interp%0d lanes did not hold still for %0.1f ns in a cycle",
                                                COPY, SETTLE_NS), 1);
        end
    end

    // ------------------------------------------------------------------------
    // Judgement
    // ------------------------------------------------------------------------
    // Each lane is reported once, at the first cycle that shows its fault,
    // and every later faulty sample is counted. The reports are printed past
    // the bench's error limit, because a faulty bus lane also fails many of
    // the bench's own checks.
    function automatic void judge();
        logic [EAST_LANES-1:0] east_bad;
        logic [WEST_LANES-1:0] west_bad;
        logic [EAST_LANES-1:0] east_tie_bad;
        logic [WEST_LANES-1:0] west_tie_bad;

        for (int lane = 0; lane < EAST_LANES; lane++) begin
            east_bad[lane]     = east_out[lane] !== east_in[lane];
            east_tie_bad[lane] = EAST_TIED[lane] && east_in[lane] !== 1'b0;
        end
        for (int lane = 0; lane < WEST_LANES; lane++) begin
            west_bad[lane]     = west_out[lane] !== west_in[lane];
            west_tie_bad[lane] = WEST_TIED[lane] && west_in[lane] !== 1'b0;
        end

        if (judged == 0) begin
            east_first = east_in;
            west_first = west_in;
        end
        east_toggled |= east_in ^ east_first;
        west_toggled |= west_in ^ west_first;

        judged++;
        lane_samples     += EAST_LANES + WEST_LANES;
        tied_samples     += $countones(EAST_TIED) + $countones(WEST_TIED);
        mismatch_samples += $countones(east_bad) + $countones(west_bad)
                            + $countones(east_tie_bad) + $countones(west_tie_bad);

        for (int lane = 0; lane < EAST_LANES; lane++) begin
            if (east_bad[lane] && !east_failed[lane]) begin
                east_failed[lane] = 1;
                feedthrough_tb.bench.fail($sformatf("feedthrough: u_interp%0d ft_east_out[%0d] is %b, ft_east_in[%0d] is %b",
                                                    COPY, lane, east_out[lane], lane, east_in[lane]), 1);
            end
            if (east_tie_bad[lane] && !east_tie_failed[lane]) begin
                east_tie_failed[lane] = 1;
                feedthrough_tb.bench.fail($sformatf("feedthrough: u_interp%0d tied ft_east_in[%0d] is %b",
                                                    COPY, lane, east_in[lane]), 1);
            end
        end
        for (int lane = 0; lane < WEST_LANES; lane++) begin
            if (west_bad[lane] && !west_failed[lane]) begin
                west_failed[lane] = 1;
                feedthrough_tb.bench.fail($sformatf("feedthrough: u_interp%0d ft_west_out[%0d] is %b, ft_west_in[%0d] is %b",
                                                    COPY, lane, west_out[lane], lane, west_in[lane]), 1);
            end
            if (west_tie_bad[lane] && !west_tie_failed[lane]) begin
                west_tie_failed[lane] = 1;
                feedthrough_tb.bench.fail($sformatf("feedthrough: u_interp%0d tied ft_west_in[%0d] is %b",
                                                    COPY, lane, west_in[lane]), 1);
            end
        end
    endfunction

    // The values at a rising edge are those of the cycle that ends there. A
    // copy whose lanes are still moving is judged as soon as they hold still.
    always @(posedge clock) begin
        while ($realtime - last_change < SETTLE_NS)
            #(SETTLE_NS - ($realtime - last_change));
        judge();
    end

    function automatic int toggled_lanes();
        return $countones(east_toggled) + $countones(west_toggled);
    endfunction

endmodule
