// ============================================================================
// gen_unit_tb.sv : tuba_gen unit harness against model data
// ============================================================================
`timescale 1ps/1ps

module gen_unit_tb;

    localparam int POINTS   = 3072;
    localparam int SEGMENTS = 5;
    localparam int EXPECTED = POINTS * SEGMENTS;

    logic        core_clk = 1'b0;
    logic        rst_n    = 1'b0;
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

    always begin
        #444 core_clk = 1'b1;
        #445 core_clk = 1'b0;
    end

    // -------------------------------------------------------------------------
    // Data
    // -------------------------------------------------------------------------
    logic [31:0] setup    [257];
    logic [47:0] expected [EXPECTED];
    string       setup_file;
    string       expected_file;

    initial begin
        if (!$value$plusargs("setup=%s", setup_file))
            setup_file = "tests/cases/gen_setup.hex";
        if (!$value$plusargs("expected=%s", expected_file))
            expected_file = "tests/cases/gen_expected.hex";
        $readmemh(setup_file, setup);
        $readmemh(expected_file, expected);
    end

    // -------------------------------------------------------------------------
    // Monitor
    // -------------------------------------------------------------------------
    int cycle;
    int point;
    int errors;
    int received;
    int first_point_cycle;
    int segment_start [16];
    int segment_count;
    int last_valid_cycle;

    initial begin
        cycle            = 0;
        point            = 0;
        errors           = 0;
        received         = 0;
        segment_count    = 0;
        last_valid_cycle = -1;
    end

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        if (rst_n && gsmp_valid) begin
            logic [47:0] seen;
            seen = {gsmp_phase, gsmp_logamp, gsmp_last, 1'b0, gsmp_row, 2'b00, gsmp_col};
            if (point >= EXPECTED) begin
                errors++;
                $display("point %0d beyond the expected data", point);
            end
            else if (seen !== expected[point]) begin
                errors++;
                if (errors <= 10)
                    $display("mismatch at point %0d (segment %0d): got %012h expected %012h",
                             point, point / POINTS, seen, expected[point]);
            end
            if (gsmp_row == 6'd0 && gsmp_col == 6'd0) begin
                segment_start[segment_count] = cycle;
                segment_count++;
            end
            point++;
            received++;
            last_valid_cycle = cycle;
        end
    end

    // transpose write queue occupancy and held writes
    int queue_peak;
    int held_writes;

    initial begin
        queue_peak  = 0;
        held_writes = 0;
    end

    always @(posedge core_clk) begin
        if (int'(dut.u_transpose.u_queue.count) > queue_peak)
            queue_peak = int'(dut.u_transpose.u_queue.count);
        if (dut.u_transpose.head_valid && !dut.u_transpose.pop)
            held_writes++;
    end

    // -------------------------------------------------------------------------
    // Stimulus
    // -------------------------------------------------------------------------
    task automatic step(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    task automatic configure(input logic [8:0] address, input logic [31:0] data);
        @(negedge core_clk);
        gcfg_valid = 1'b1;
        gcfg_addr  = address;
        gcfg_data  = data;
        @(negedge core_clk);
        gcfg_valid = 1'b0;
    endtask

    task automatic grant();
        @(negedge core_clk);
        gen_go = 1'b1;
        @(negedge core_clk);
        gen_go = 1'b0;
    endtask

    task automatic wait_points(input int target);
        while (point < target)
            @(negedge core_clk);
    endtask

    int run_cycle;
    int go_cycle;
    int stop_cycle;
    int start_latency;
    int go_latency;
    int restart_latency;
    int stop_latency;
    int idle_points;
    int period;

    initial begin
        step(20);
        if (gsmp_valid !== 1'b0 || gsmp_last !== 1'b0 || scan_out !== 2'b00) begin
            errors++;
            $display("control outputs not low in reset");
        end
        rst_n = 1'b1;
        step(2);

        for (int address = 0; address < 256; address++)
            configure(9'(address), setup[address + 1]);
        configure(9'h100, setup[0]);
        step(4);

        // start with a grant in the same cycle, two more just after
        @(negedge core_clk);
        gcfg_valid = 1'b1;
        gcfg_addr  = 9'h101;
        gcfg_data  = 32'd1;
        gen_go     = 1'b1;
        @(posedge core_clk);
        run_cycle = cycle;
        @(negedge core_clk);
        gcfg_valid = 1'b0;
        gen_go     = 1'b0;
        grant();
        grant();

        // writes while running must be ignored
        wait_points(1000);
        configure(9'h005, 32'h7FFF_7FFF);
        configure(9'h100, 32'hDEAD_BEEF);

        // the fourth grant comes late, so the generator idles in between
        wait_points(3 * POINTS);
        step(3000);
        @(negedge core_clk);
        gen_go = 1'b1;
        @(posedge core_clk);
        go_cycle = cycle;
        @(negedge core_clk);
        gen_go = 1'b0;
        grant();

        // stop in the middle of segment 4
        wait_points(4 * POINTS + 1000);
        @(negedge core_clk);
        gcfg_valid = 1'b1;
        gcfg_addr  = 9'h101;
        gcfg_data  = 32'd0;
        @(posedge core_clk);
        stop_cycle = cycle;
        @(negedge core_clk);
        gcfg_valid = 1'b0;
        step(200);

        // grants while stopped are ignored
        repeat (4)
            grant();
        step(12000);
        idle_points  = received;
        stop_latency = last_valid_cycle - stop_cycle + 1;

        // restart: tile number and blend flag start again, grants come later
        // and saturate at three credits
        point         = 0;
        segment_count = 0;
        configure(9'h101, 32'd1);
        run_cycle = cycle - 1;
        step(100);
        repeat (5)
            grant();
        wait_points(3 * POINTS);
        step(9000);

        // report
        start_latency = 0;
        if (received != idle_points + 3 * POINTS) begin
            errors++;
            $display("received %0d points after the restart, expected %0d",
                     received - idle_points, 3 * POINTS);
        end
        period = segment_start[2] - segment_start[1];
        restart_latency = segment_start[0] - run_cycle;
        $display("points compared          %0d", received);
        $display("mismatches               %0d", errors);
        $display("restart to first point   %0d cycles (grants 100 cycles after the run write)", restart_latency);
        $display("segment period           %0d cycles", period);
        $display("stop to last valid point %0d cycles", stop_latency);
        $display("write queue peak         %0d words, %0d cycles of held writes", queue_peak, held_writes);
        if (period != 8192)
            errors++;
        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL");
        $finish;
    end

    // first run figures
    initial begin
        wait (segment_count == 1);
        first_point_cycle = segment_start[0];
        $display("run write to first point %0d cycles (grant in the same cycle)", first_point_cycle - run_cycle);
        wait (segment_count == 2);
        $display("segment 0 to 1           %0d cycles", segment_start[1] - segment_start[0]);
        wait (segment_count == 3);
        $display("segment 1 to 2           %0d cycles", segment_start[2] - segment_start[1]);
        wait (segment_count == 4);
        $display("late grant to point 0    %0d cycles (segment 3)", segment_start[3] - go_cycle);
    end

    // watchdog
    initial begin
        #200ms;
        $display("watchdog expired at cycle %0d", cycle);
        $display("UNIT FAIL");
        $finish;
    end

endmodule
