// ============================================================================
// top_tb.sv : parser, window, drift and broadcast test of the top logic
// ============================================================================
`timescale 1ns / 1ps

module top_tb;

    logic        core_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        scn_valid = 1'b0;
    logic [63:0] scn_data = '0;
    logic        scn_ready;
    logic        rpl_valid;
    logic [31:0] rpl_data;
    logic        rpl_ready = 1'b1;
    logic [15:0] coef_i [0:3];
    logic [15:0] coef_q [0:3];
    logic [4:0]  coef_elem [0:3];
    logic [3:0]  coef_valid;
    logic [11:0] scan_out;

    always #1 core_clk = ~core_clk;

    tuba_sfg dut (
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .scn_valid   (scn_valid),
        .scn_data    (scn_data),
        .scn_ready   (scn_ready),
        .rpl_valid   (rpl_valid),
        .rpl_data    (rpl_data),
        .rpl_ready   (rpl_ready),
        .coef0_i     (coef_i[0]),
        .coef0_q     (coef_q[0]),
        .coef0_elem  (coef_elem[0]),
        .coef0_valid (coef_valid[0]),
        .coef1_i     (coef_i[1]),
        .coef1_q     (coef_q[1]),
        .coef1_elem  (coef_elem[1]),
        .coef1_valid (coef_valid[1]),
        .coef2_i     (coef_i[2]),
        .coef2_q     (coef_q[2]),
        .coef2_elem  (coef_elem[2]),
        .coef2_valid (coef_valid[2]),
        .coef3_i     (coef_i[3]),
        .coef3_q     (coef_q[3]),
        .coef3_elem  (coef_elem[3]),
        .coef3_valid (coef_valid[3]),
        .scan_en     (1'b0),
        .scan_in     (12'd0),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------
    // Edge k is at time 2k + 1. A negedge monitor sees the values after edge
    // $time / 2 - 1.
    int passed = 0;
    int failed = 0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL at %0t: %s", $time, what);
        end
    endtask

    function automatic int edge_after();
        return int'($time / 2) - 1;
    endfunction

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------
    typedef struct {
        int           at;
        logic [1:0]   slot;
        logic [1:0]   bank;
        logic [7:0]   addr;
        logic [127:0] data;
    } tile_event_t;

    typedef struct {
        int          at;
        logic [1:0]  inst;
        logic [4:0]  elem;
        logic [13:0] row;
        logic [13:0] col;
    } element_event_t;

    logic [31:0]    replies [$];
    tile_event_t    tiles [$];
    element_event_t elements [$];
    int             lane_mismatches = 0;
    int             segment_begins [$];
    int             segment_ends [$];

    always @(posedge core_clk) begin
        if (rpl_valid && rpl_ready) replies.push_back(rpl_data);
    end

    always @(negedge core_clk) begin
        if (dut.g_lane[0].station_tw_valid) begin
            tiles.push_back('{edge_after(), dut.g_lane[0].station_tw_slot, dut.g_lane[0].station_tw_bank,
                              dut.g_lane[0].station_tw_addr, dut.g_lane[0].station_tw_data});
        end
        if (dut.g_lane[0].station_icfg_valid) begin
            elements.push_back('{edge_after(), dut.g_lane[0].station_icfg_inst, dut.g_lane[0].station_icfg_elem,
                                 dut.g_lane[0].station_icfg_row, dut.g_lane[0].station_icfg_col});
        end
        if (dut.u_gen.gsmp_valid && dut.u_gen.gsmp_row == 6'd0 && dut.u_gen.gsmp_col == 6'd0) begin
            segment_begins.push_back(edge_after());
        end
        if (dut.u_gen.gsmp_valid && dut.u_gen.gsmp_last) begin
            segment_ends.push_back(edge_after());
        end
    end

    // every station carries the same buses in the same cycle
    logic [210:0] lane_bus [0:3];

    assign lane_bus[0] = {dut.g_lane[0].station_tw_valid, dut.g_lane[0].station_tw_slot, dut.g_lane[0].station_tw_bank,
                          dut.g_lane[0].station_tw_addr, dut.g_lane[0].station_tw_data, dut.g_lane[0].station_dr_valid,
                          dut.g_lane[0].station_dr_row, dut.g_lane[0].station_dr_col, dut.g_lane[0].station_dr_newest,
                          dut.g_lane[0].station_icfg_valid, dut.g_lane[0].station_icfg_inst,
                          dut.g_lane[0].station_icfg_elem, dut.g_lane[0].station_icfg_row,
                          dut.g_lane[0].station_icfg_col};
    assign lane_bus[1] = {dut.g_lane[1].station_tw_valid, dut.g_lane[1].station_tw_slot, dut.g_lane[1].station_tw_bank,
                          dut.g_lane[1].station_tw_addr, dut.g_lane[1].station_tw_data, dut.g_lane[1].station_dr_valid,
                          dut.g_lane[1].station_dr_row, dut.g_lane[1].station_dr_col, dut.g_lane[1].station_dr_newest,
                          dut.g_lane[1].station_icfg_valid, dut.g_lane[1].station_icfg_inst,
                          dut.g_lane[1].station_icfg_elem, dut.g_lane[1].station_icfg_row,
                          dut.g_lane[1].station_icfg_col};
    assign lane_bus[2] = {dut.g_lane[2].station_tw_valid, dut.g_lane[2].station_tw_slot, dut.g_lane[2].station_tw_bank,
                          dut.g_lane[2].station_tw_addr, dut.g_lane[2].station_tw_data, dut.g_lane[2].station_dr_valid,
                          dut.g_lane[2].station_dr_row, dut.g_lane[2].station_dr_col, dut.g_lane[2].station_dr_newest,
                          dut.g_lane[2].station_icfg_valid, dut.g_lane[2].station_icfg_inst,
                          dut.g_lane[2].station_icfg_elem, dut.g_lane[2].station_icfg_row,
                          dut.g_lane[2].station_icfg_col};
    assign lane_bus[3] = {dut.g_lane[3].station_tw_valid, dut.g_lane[3].station_tw_slot, dut.g_lane[3].station_tw_bank,
                          dut.g_lane[3].station_tw_addr, dut.g_lane[3].station_tw_data, dut.g_lane[3].station_dr_valid,
                          dut.g_lane[3].station_dr_row, dut.g_lane[3].station_dr_col, dut.g_lane[3].station_dr_newest,
                          dut.g_lane[3].station_icfg_valid, dut.g_lane[3].station_icfg_inst,
                          dut.g_lane[3].station_icfg_elem, dut.g_lane[3].station_icfg_row,
                          dut.g_lane[3].station_icfg_col};

    always @(negedge core_clk) begin
        if (rst_n && (lane_bus[1] != lane_bus[0] || lane_bus[2] != lane_bus[0] || lane_bus[3] != lane_bus[0])) begin
            lane_mismatches++;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus helpers
    // ------------------------------------------------------------------------
    int accepted [$];

    task automatic send(input logic [63:0] beats [$]);
        accepted.delete();
        foreach (beats[k]) begin
            @(negedge core_clk);
            scn_valid = 1'b1;
            scn_data  = beats[k];
            while (!scn_ready) @(negedge core_clk);
            @(posedge core_clk);
            accepted.push_back(int'(($time - 1) / 2));
        end
        @(negedge core_clk);
        scn_valid = 1'b0;
    endtask

    function automatic logic [63:0] header(input logic [7:0] opcode, input logic [7:0] tag, input logic [47:0] fields);
        return {opcode, tag, fields};
    endfunction

    task automatic expect_replies(input logic [31:0] words [$], input string what);
        int waited = 0;
        while (replies.size() < words.size() && waited < 200) begin
            @(negedge core_clk);
            waited++;
        end
        check(replies.size() >= words.size(), {what, ": replies missing"});
        foreach (words[k]) begin
            if (replies.size() == 0) break;
            check(replies[0] === words[k], $sformatf("%s: reply %0d is %h, expected %h", what, k, replies[0], words[k]));
            void'(replies.pop_front());
        end
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] value);
        send('{header(8'h40, 8'h77, {40'd0, address})});
        expect_replies('{32'h4077_0001}, "READ header");
        while (replies.size() == 0) @(negedge core_clk);
        value = replies.pop_front();
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    // ------------------------------------------------------------------------
    // Drift expectation
    // ------------------------------------------------------------------------
    localparam longint ROW_SPAN = 64'd144 << 24;

    function automatic logic [31:0] row_after(input longint start, input longint velocity, input longint steps);
        return 32'((start + velocity * steps) % ROW_SPAN);
    endfunction

    // Y holds once it reaches the last row of a segment whose next slot is the
    // write slot; here that is row 95, with slot 2 being written.
    function automatic logic [31:0] held_row_after(input longint start, input longint velocity,
                                                   input longint steps, input longint hold_row);
        longint hold_steps;
        hold_steps = ((hold_row << 24) - start + velocity - 1) / velocity;
        return row_after(start, velocity, (steps < hold_steps) ? steps : hold_steps);
    endfunction

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    logic [139:0] expected_words [0:3071+3*3072];
    logic [31:0]  value;
    string        path;

    initial begin
        int reset_edge;
        int ready_edge;
        int a;
        int b;
        longint row_velocity;
        longint column_velocity;
        logic [29:0] column_load;
        logic [63:0] low;
        logic [63:0] high;
        int mismatches;

        if (!$value$plusargs("words=%s", path)) path = "top_words.hex";
        $readmemh(path, expected_words);

        // --------------------------------------------------------------------
        // Reset
        // --------------------------------------------------------------------
        repeat (20) begin
            @(negedge core_clk);
            check(!scn_ready && !rpl_valid, "scn_ready or rpl_valid high in reset");
        end
        rst_n = 1'b1;
        reset_edge = edge_after() + 1;
        while (!scn_ready) @(negedge core_clk);
        ready_edge = edge_after();
        $display("scn_ready rises %0d cycles after the first edge that samples rst_n high", ready_edge - reset_edge);
        check(ready_edge - reset_edge <= 8, "scn_ready later than 8 cycles after reset");

        // --------------------------------------------------------------------
        // Reads and errors
        // --------------------------------------------------------------------
        send('{header(8'h40, 8'h11, 48'h00)});
        expect_replies('{32'h4011_0001, 32'h7553_0001}, "READ ID");
        send('{header(8'h40, 8'h12, 48'h08), header(8'h40, 8'h13, 48'h09), header(8'h55, 8'h14, 48'h0)});
        expect_replies('{32'h4012_0001, 32'(tuba_pkg::ELEMENTS), 32'h4013_0300, 32'h5514_0100}, "READ ELEMENTS, bad address, unknown");

        // --------------------------------------------------------------------
        // Element writes
        // --------------------------------------------------------------------
        elements.delete();
        send('{header(8'h20, 8'h21, {6'd0, 2'd2, 3'd0, 5'd5, 4'd0, 14'd11520, 14'h1234})});
        a = accepted[0];
        send('{header(8'h20, 8'h22, {6'd0, 2'd1, 3'd0, 5'd5, 4'd0, 14'd11521, 14'h0})});
        send('{header(8'h20, 8'h23, {6'd0, 2'd1, 3'd0, 5'(tuba_pkg::ELEMENTS), 4'd0, 14'd0, 14'h0})});
        expect_replies('{32'h2021_0000, 32'h2022_0300, 32'h2023_0300}, "ELEM_WRITE");
        check(elements.size() == 1, $sformatf("%0d element writes seen, 1 expected", elements.size()));
        if (elements.size() > 0) begin
            check(elements[0].at == a + 3, $sformatf("icfg at the station after edge %0d, expected a + 3", elements[0].at - a));
            check(elements[0].inst == 2'd2 && elements[0].elem == 5'd5 && elements[0].row == 14'd11520
                  && elements[0].col == 14'h1234, "icfg fields");
        end

        // --------------------------------------------------------------------
        // Pattern words and commits
        // --------------------------------------------------------------------
        tiles.delete();
        low  = 64'h0123_4567_89AB_CDEF;
        high = 64'hFEDC_BA98_7654_3210;
        send('{header(8'h30, 8'h31, {38'd0, 2'd1, 8'h37}), low, high});
        a = accepted[2];
        expect_replies('{32'h3031_0000}, "PATTERN");
        idle(5);
        check(tiles.size() == 1, "one tile word from PATTERN");
        if (tiles.size() > 0) begin
            $display("PATTERN last beat at edge a reaches the station after edge a + %0d", tiles[0].at - a);
            check(tiles[0].at == a + 3, "PATTERN depth to the station");
            check(tiles[0].slot == 2'd0 && tiles[0].bank == 2'd1 && tiles[0].addr == 8'h37
                  && tiles[0].data == {high, low}, "PATTERN word fields");
        end

        send('{header(8'h31, 8'h32, 48'h0)});
        expect_replies('{32'h3132_0000}, "COMMIT");
        read_register(8'h01, value);
        check(value[7:0] == {2'd1, 2'd0, 2'd1, 1'b0, 1'b0}, $sformatf("STATUS after one commit %h", value));

        tiles.delete();
        send('{header(8'h30, 8'h33, {38'd0, 2'd2, 8'h05}), high, low, header(8'h31, 8'h34, 48'h0)});
        expect_replies('{32'h3033_0000, 32'h3134_0000}, "PATTERN and COMMIT");
        idle(5);
        check(tiles.size() == 1 && tiles[0].slot == 2'd1, "second PATTERN word in slot 1");
        read_register(8'h01, value);
        check(value[7:0] == {2'd2, 2'd1, 2'd2, 1'b1, 1'b0}, $sformatf("STATUS after two commits %h", value));
        read_register(8'h03, value);
        check(value == 32'd2, "COMMITS is 2");

        // --------------------------------------------------------------------
        // Underrun bits and their clear
        // --------------------------------------------------------------------
        idle(10);
        read_register(8'h01, value);
        check(value[11:8] == 4'hF, $sformatf("underrun bits %h, expected f", value[11:8]));
        elements.delete();
        send('{header(8'h21, 8'h41, 48'h0)});
        a = accepted[0];
        expect_replies('{32'h2141_0000}, "UNDERRUN_CLR");
        idle(10);
        check(elements.size() == 4, $sformatf("%0d clears, 4 expected", elements.size()));
        for (int k = 0; k < elements.size() && k < 4; k++) begin
            check(elements[k].inst == 2'(k) && elements[k].elem == 5'd31 && elements[k].at == a + 4 + k,
                  $sformatf("clear %0d: instance %0d element %0d at a + %0d", k, elements[k].inst,
                            elements[k].elem, elements[k].at - a));
        end
        read_register(8'h01, value);
        check(value[11:8] == 4'h0, $sformatf("underrun bits %h after clear", value[11:8]));

        // --------------------------------------------------------------------
        // Drift
        // --------------------------------------------------------------------
        row_velocity    = 98000;
        column_velocity = -1234567;
        send('{header(8'h01, 8'h51, {7'd0, 17'(row_velocity), 24'(column_velocity)})});
        a = accepted[0];
        expect_replies('{32'h0151_0000}, "DRIFT_VEL");
        while (edge_after() < a + 4) @(negedge core_clk);
        check(dut.g_lane[0].station_dr_row == 16'd0, "row still 0 at the station after a + 4");
        mismatches = 0;
        repeat (30000) begin
            @(negedge core_clk);
            if (dut.g_lane[0].station_dr_row != held_row_after(0, row_velocity, edge_after() - a - 4, 95)[31:16]) mismatches++;
            if (dut.g_lane[0].station_dr_col != 14'(((column_velocity * (edge_after() - a - 4)) >>> 16))) mismatches++;
        end
        check(mismatches == 0, $sformatf("%0d drift mismatches at the station over 30,000 cycles", mismatches));

        column_load = 30'h2ABC_DEF1;
        send('{header(8'h02, 8'h52, {18'd0, column_load})});
        b = accepted[0];
        expect_replies('{32'h0252_0000}, "DRIFT_COL");
        mismatches = 0;
        repeat (100) begin
            @(negedge core_clk);
            if (edge_after() >= b + 5
                && dut.g_lane[0].station_dr_col != 14'((longint'(column_load) + column_velocity * (edge_after() - b - 5)) >>> 16)) begin
                mismatches++;
            end
        end
        check(mismatches == 0, $sformatf("%0d column mismatches after DRIFT_COL", mismatches));

        send('{header(8'h40, 8'h53, 48'h06)});
        b = accepted[0];
        expect_replies('{32'h4053_0001}, "READ ROW_POSITION");
        while (replies.size() == 0) @(negedge core_clk);
        value = replies.pop_front();
        check(value == {16'd0, held_row_after(0, row_velocity, b - 1 - a - 2, 95)[31:16]},
              $sformatf("ROW_POSITION %h", value));

        send('{header(8'h01, 8'h54, 48'h0)});
        idle(10);
        expect_replies('{32'h0154_0000}, "DRIFT_VEL zero");

        // --------------------------------------------------------------------
        // Run, refusals and generator words
        // --------------------------------------------------------------------
        tiles.delete();
        segment_begins.delete();
        send('{header(8'h12, 8'h61, 48'h1)});
        a = accepted[0];
        send('{header(8'h10, 8'h62, 48'h0), header(8'h11, 8'h63, 48'h0), header(8'h31, 8'h64, 48'h0),
               header(8'h30, 8'h65, 48'h0), low, high, header(8'h12, 8'h66, 48'h1)});
        expect_replies('{32'h1261_0000, 32'h1062_0200, 32'h1163_0200, 32'h3164_0200, 32'h3065_0200, 32'h1266_0000},
                       "refusals while running");
        check(dut.u_gen.gcfg_count == 1 && dut.u_gen.last_gcfg_addr == 9'h101 && dut.u_gen.last_gcfg_data == 32'd1,
              "one RUN write to the generator");
        read_register(8'h01, value);
        check(value[7:0] == 8'h01, $sformatf("STATUS after start %h", value));

        wait (dut.u_gen.segment == 3);
        idle(40);
        check(dut.u_gen.go_count == 3, $sformatf("%0d grants without drift, 3 expected", dut.u_gen.go_count));
        check(tiles.size() == 3 * 768, $sformatf("%0d generator words, %0d expected", tiles.size(), 3 * 768));
        mismatches = 0;
        foreach (tiles[k]) begin
            if (k < 3 * 768 && ({tiles[k].bank, tiles[k].addr, tiles[k].data} != {expected_words[k][137:136],
                expected_words[k][135:128], expected_words[k][127:0]} || tiles[k].slot != 2'(k / 768))) begin
                mismatches++;
                if (mismatches < 4) $display("word %0d: slot %0d bank %0d addr %h data %h expected %h", k,
                                             tiles[k].slot, tiles[k].bank, tiles[k].addr, tiles[k].data, expected_words[k]);
            end
        end
        check(mismatches == 0, $sformatf("%0d generator words differ from the model", mismatches));
        if (segment_ends.size() > 0 && tiles.size() >= 768) begin
            $display("last point sampled at gsmp at edge g reaches the station after edge g + %0d",
                     tiles[767].at - segment_ends[0] - 1);
            check(tiles[767].at - segment_ends[0] - 1 == 25, "gsmp to station depth");
        end
        read_register(8'h01, value);
        check(value[7:0] == {2'd0, 2'd2, 2'd2, 1'b1, 1'b1}, $sformatf("STATUS after three segments %h", value));
        read_register(8'h05, value);
        check(segment_begins.size() >= 3 && value == 32'(segment_begins[2] - segment_begins[1]),
              $sformatf("SEGMENT_PERIOD %0d", value));
        $display("SEGMENT_PERIOD reads %0d cycles", value);

        // a drift past 48 rows grants segment 3
        send('{header(8'h01, 8'h67, {7'd0, 17'(row_velocity), 24'd0})});
        expect_replies('{32'h0167_0000}, "DRIFT_VEL");
        wait (dut.u_gen.segment == 4);
        idle(40);
        check(dut.u_gen.go_count == 4, $sformatf("%0d grants after crossing 48 rows, 4 expected", dut.u_gen.go_count));
        mismatches = 0;
        for (int k = 3 * 768; k < tiles.size(); k++) begin
            if ({tiles[k].bank, tiles[k].addr, tiles[k].data} != {expected_words[k][137:136], expected_words[k][135:128],
                expected_words[k][127:0]} || tiles[k].slot != 2'd0) mismatches++;
        end
        check(tiles.size() == 4 * 768 && mismatches == 0, $sformatf("segment 3: %0d words, %0d differ",
                                                                     tiles.size() - 3 * 768, mismatches));

        // stop in mid-segment: words cease and nothing commits
        wait (dut.u_gen.go_count == 5 && dut.u_gen.producing);
        send('{header(8'h01, 8'h68, 48'h0)});
        expect_replies('{32'h0168_0000}, "DRIFT_VEL zero");
        idle(500);
        read_register(8'h03, value);
        b = value;
        send('{header(8'h12, 8'h69, 48'h0)});
        a = accepted[0];
        expect_replies('{32'h1269_0000}, "RUN 0");
        idle(60);
        check(tiles.size() > 4 * 768 && tiles[tiles.size() - 1].at <= a + 6, "words stop after RUN 0");
        read_register(8'h03, value);
        check(value == b, "no commit after RUN 0");
        read_register(8'h01, value);
        check(value[0] == 1'b0 && value[1] == 1'b1, $sformatf("STATUS after stop %h", value));

        // --------------------------------------------------------------------
        // Reply stream held
        // --------------------------------------------------------------------
        replies.delete();
        @(negedge core_clk);
        rpl_ready = 1'b0;
        fork
            send('{header(8'h40, 8'h70, 48'h0), header(8'h40, 8'h71, 48'h0), header(8'h40, 8'h72, 48'h0),
                   header(8'h40, 8'h73, 48'h0), header(8'h40, 8'h74, 48'h0), header(8'h40, 8'h75, 48'h0),
                   header(8'h40, 8'h76, 48'h0), header(8'h40, 8'h77, 48'h0)});
            begin
                idle(60);
                check(!scn_ready && replies.size() == 0, "scn_ready low while replies are held");
                rpl_ready = 1'b1;
            end
        join
        idle(40);
        check(replies.size() == 16, $sformatf("%0d reply words after release, 16 expected", replies.size()));
        for (int k = 0; k < 8 && replies.size() >= 2; k++) begin
            check(replies[0] == {8'h40, 8'(8'h70 + k), 16'h0001} && replies[1] == 32'h7553_0001,
                  $sformatf("held reply %0d", k));
            void'(replies.pop_front());
            void'(replies.pop_front());
        end

        // --------------------------------------------------------------------
        // Reset in mid-traffic
        // --------------------------------------------------------------------
        fork
            send('{header(8'h40, 8'h78, 48'h0), header(8'h40, 8'h79, 48'h0), header(8'h40, 8'h7A, 48'h0)});
            begin
                @(negedge core_clk);
                rst_n = 1'b0;
                repeat (2) begin
                    @(negedge core_clk);
                    check(!scn_ready && !rpl_valid, "ports idle once rst_n is sampled low");
                end
                repeat (14) @(negedge core_clk);
                rst_n = 1'b1;
                reset_edge = edge_after() + 1;
                while (!scn_ready) @(negedge core_clk);
                check(edge_after() - reset_edge <= 8, "scn_ready after the second reset");
            end
        join
        idle(20);
        replies.delete();
        send('{header(8'h40, 8'h7B, 48'h1)});
        expect_replies('{32'h407B_0001, 32'h0000_0000}, "STATUS after reset");

        check(lane_mismatches == 0, $sformatf("%0d cycles with unequal stations", lane_mismatches));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) $display("TOP TEST PASS");
        else $display("TOP TEST FAIL");
        $finish;
    end

    initial begin
        #2000000;
        $display("watchdog expired");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $display("TOP TEST FAIL");
        $finish;
    end

endmodule
