// ============================================================================
// gen_port_tb.sv : tuba_gen grant and stop timing at its ports
// ============================================================================
`timescale 1ns/1ps

module gen_port_tb;

    localparam int POINTS        = 3072;
    localparam int FIRST_POINT   = 4204;
    localparam int LAST_POINT    = 4079;
    localparam int FRAME_CYCLES  = 64;
    localparam int TILE_CYCLES   = 8192;
    localparam int STOP_REACH    = 2;
    localparam int WATCHDOG      = 100000;

    logic        core_clk   = 1'b0;
    logic        rst_n      = 1'b0;
    logic        gcfg_valid = 1'b0;
    logic [8:0]  gcfg_addr  = '0;
    logic [31:0] gcfg_data  = '0;
    logic        gen_go     = 1'b0;
    logic [1:0]  scan_out;
    logic        gsmp_valid;
    logic [15:0] gsmp_phase;
    logic [15:0] gsmp_logamp;
    logic [5:0]  gsmp_row;
    logic [5:0]  gsmp_col;
    logic        gsmp_last;

    tuba_gen dut (
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .scan_in     (2'b00),
        .scan_out    (scan_out),
        .gcfg_valid  (gcfg_valid),
        .gcfg_addr   (gcfg_addr),
        .gcfg_data   (gcfg_data),
        .gen_go      (gen_go),
        .gsmp_valid  (gsmp_valid),
        .gsmp_phase  (gsmp_phase),
        .gsmp_logamp (gsmp_logamp),
        .gsmp_row    (gsmp_row),
        .gsmp_col    (gsmp_col),
        .gsmp_last   (gsmp_last)
    );

    real period_ns;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.889;
        forever begin
            #(period_ns / 2.0) core_clk = 1'b1;
            #(period_ns / 2.0) core_clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------------------
    // Edge k is the k-th rising edge. A point counts at the edge that samples it.
    int edge_count = 0;
    int errors     = 0;
    int points     = 0;
    int first_edge = -1;
    int last_edge  = -1;
    int next_row   = 0;
    int next_col   = 0;

    task automatic fail(string message);
        errors++;
        if (errors <= 10)
            $display("ERROR edge %0d: %s", edge_count, message);
    endtask

    always @(posedge core_clk) begin
        edge_count = edge_count + 1;
        if (rst_n && gsmp_valid === 1'b1) begin
            if (first_edge < 0)
                first_edge = edge_count;
            last_edge = edge_count;
            if (int'(gsmp_row) != next_row || int'(gsmp_col) != next_col)
                fail($sformatf("point at row %0d column %0d, expected row %0d column %0d",
                               gsmp_row, gsmp_col, next_row, next_col));
            if (gsmp_last !== (next_row == 47 && next_col == 63))
                fail($sformatf("gsmp_last %b at row %0d column %0d", gsmp_last, gsmp_row, gsmp_col));
            points++;
            next_row = (next_row + 1) % 48;
            if (next_row == 0)
                next_col = (next_col + 1) % 64;
        end
        else if (rst_n && gsmp_last === 1'b1)
            fail("gsmp_last high without gsmp_valid");
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    // Each returns the edge that samples the request at the pins.
    function automatic int next_edge();
        return edge_count + 1;
    endfunction

    task automatic configure(input logic [8:0] address, input logic [31:0] data, input bit grant,
                             output int sample_edge);
        @(negedge core_clk);
        gcfg_valid  = 1'b1;
        gcfg_addr   = address;
        gcfg_data   = data;
        gen_go      = grant;
        sample_edge = next_edge();
        @(negedge core_clk);
        gcfg_valid = 1'b0;
        gen_go     = 1'b0;
    endtask

    task automatic grant(output int sample_edge);
        @(negedge core_clk);
        gen_go      = 1'b1;
        sample_edge = next_edge();
        @(negedge core_clk);
        gen_go = 1'b0;
    endtask

    task automatic wait_edges(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    // until a point of the given row has been sampled
    task automatic wait_row(input int row);
        int waited;
        waited = 0;
        while (!(rst_n && gsmp_valid === 1'b1 && int'(gsmp_row) == row)) begin
            @(negedge core_clk);
            waited++;
            if (waited > 2 * TILE_CYCLES) begin
                fail($sformatf("no point of row %0d", row));
                finish();
            end
        end
    endtask

    task automatic finish();
        $display("points %0d, errors %0d", points, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    endtask

    int run_edge;
    int grant_edge;
    int stop_edge;
    int unused_edge;
    int points_before;

    initial begin
        string test_name;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "stop";
        $display("run %s, period %0.3f ns", test_name, period_ns);

        // reset, then one segment for one grant
        wait_edges(20);
        if (gsmp_valid !== 1'b0 || gsmp_last !== 1'b0)
            fail("gsmp_valid or gsmp_last not low in reset");
        rst_n = 1'b1;
        wait_edges(4);
        configure(9'h101, 32'd1, 1'b1, run_edge);
        wait_edges(FIRST_POINT + LAST_POINT + FRAME_CYCLES);
        if (first_edge != run_edge + FIRST_POINT)
            fail($sformatf("first point at edge %0d, %0d edges after the run write with a grant",
                           first_edge, first_edge - run_edge));
        if (points != POINTS)
            fail($sformatf("%0d points for one grant", points));

        // no grant in hand: idle frames only
        wait_edges(TILE_CYCLES + FIRST_POINT);
        if (points != POINTS)
            fail($sformatf("%0d points without a second grant, %0d expected", points, POINTS));

        // a grant while idle frames run
        first_edge = -1;
        grant(grant_edge);
        wait_row(20);
        if (first_edge < grant_edge + FIRST_POINT || first_edge > grant_edge + FIRST_POINT + FRAME_CYCLES - 1)
            fail($sformatf("first point %0d edges after a grant while idle", first_edge - grant_edge));

        // stop in mid-column: the last point is sampled at most two edges later
        wait_edges(1000);
        wait_row(20);
        configure(9'h101, 32'd0, 1'b0, stop_edge);
        wait_edges(TILE_CYCLES);
        if (last_edge > stop_edge + STOP_REACH)
            fail($sformatf("point sampled at edge %0d, %0d edges after the stop write", last_edge,
                           last_edge - stop_edge));

        // grants while stopped are ignored
        points_before = points;
        repeat (4)
            grant(unused_edge);
        wait_edges(FIRST_POINT + FRAME_CYCLES);
        if (points != points_before)
            fail($sformatf("%0d points while stopped", points - points_before));

        // A start clears the credits, and the next segment is segment 0 again.
        next_row = 0;
        next_col = 0;
        first_edge = -1;
        configure(9'h101, 32'd1, 1'b0, run_edge);
        wait_edges(FIRST_POINT + FRAME_CYCLES);
        if (points != points_before)
            fail("points after a start without a grant");
        grant(grant_edge);
        wait_row(10);
        if (first_edge < grant_edge + FIRST_POINT || first_edge > grant_edge + FIRST_POINT + FRAME_CYCLES - 1)
            fail($sformatf("first point %0d edges after the first grant of a start", first_edge - grant_edge));
        finish();
    end

    // watchdog
    initial begin
        wait (edge_count == WATCHDOG);
        $display("watchdog at edge %0d", WATCHDOG);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
