// ============================================================================
// generator_path_tb.sv : generator partition through the top logic
// ============================================================================
`timescale 1ns / 1ps

module generator_path_tb;

    localparam int SEGMENTS = 3;

    logic        core_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        scn_valid = 1'b0;
    logic [63:0] scn_data = '0;
    logic        scn_ready;
    logic        rpl_valid;
    logic [31:0] rpl_data;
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
        .rpl_ready   (1'b1),
        .coef0_i     (),
        .coef0_q     (),
        .coef0_elem  (),
        .coef0_valid (),
        .coef1_i     (),
        .coef1_q     (),
        .coef1_elem  (),
        .coef1_valid (),
        .coef2_i     (),
        .coef2_q     (),
        .coef2_elem  (),
        .coef2_valid (),
        .coef3_i     (),
        .coef3_q     (),
        .coef3_elem  (),
        .coef3_valid (),
        .scan_en     (1'b0),
        .scan_in     (12'd0),
        .scan_out    (scan_out)
    );

    logic [31:0]  table_words [0:255];
    logic [31:0]  seed [0:0];
    logic [31:0]  points [0:6*3072-1];
    logic [31:0]  replies [$];
    int           words;
    int           mismatches;
    int           passed;
    int           failed;
    logic [127:0] expected;

    always @(posedge core_clk) begin
        if (rpl_valid) replies.push_back(rpl_data);
    end

    task automatic send(input logic [63:0] beat);
        @(negedge core_clk);
        scn_valid = 1'b1;
        scn_data  = beat;
        while (!scn_ready) @(negedge core_clk);
        @(posedge core_clk);
        @(negedge core_clk);
        scn_valid = 1'b0;
    endtask

    // word k of a segment in broadcast order
    function automatic logic [127:0] word_of(input int segment, input int k, output logic [1:0] bank,
                                             output logic [7:0] address);
        int column;
        int group;
        int parity;
        logic [127:0] data;
        column  = k / 12;
        group   = (k % 12) / 2;
        parity  = k % 2;
        bank    = 2'(2 * parity + column % 2);
        address = 8'((column / 2) * 6 + group);
        for (int p = 0; p < 4; p++) begin
            data[32*p +: 32] = points[segment * 3072 + (8 * group + 2 * p + parity) * 64 + column];
        end
        return data;
    endfunction

    // ------------------------------------------------------------------------
    // Word check at station 0
    // ------------------------------------------------------------------------
    always @(negedge core_clk) begin
        logic [1:0] bank;
        logic [7:0] address;
        if (rst_n && dut.g_lane[0].station_tw_valid && words < SEGMENTS * 768) begin
            expected = word_of(words / 768, words % 768, bank, address);
            if (dut.g_lane[0].station_tw_data != expected || dut.g_lane[0].station_tw_bank != bank
                || dut.g_lane[0].station_tw_addr != address || dut.g_lane[0].station_tw_slot != 2'(words / 768)) begin
                mismatches++;
                if (mismatches <= 5) begin
                    $display("word %0d of segment %0d: bank %0d addr %h data %h, expected bank %0d addr %h data %h",
                             words % 768, words / 768, dut.g_lane[0].station_tw_bank, dut.g_lane[0].station_tw_addr,
                             dut.g_lane[0].station_tw_data, bank, address, expected);
                end
            end
            words++;
        end
    end

    initial begin
        string directory;
        if (!$value$plusargs("cases=%s", directory)) directory = "tests/cases";
        $readmemh({directory, "/power_law_table.hex"}, table_words);
        $readmemh({directory, "/seed.hex"}, seed);
        $readmemh({directory, "/segments.hex"}, points);
        words = 0;
        mismatches = 0;
        passed = 0;
        failed = 0;

        repeat (20) @(negedge core_clk);
        rst_n = 1'b1;
        for (int k = 0; k < 256; k++) begin
            send({8'h10, 8'h00, 8'h00, 8'(k), table_words[k]});
        end
        send({8'h11, 8'h00, 16'h0, seed[0]});
        send({8'h12, 8'h00, 48'h1});

        fork
            wait (words == SEGMENTS * 768);
            repeat (40000) @(negedge core_clk);
        join_any
        repeat (20) @(negedge core_clk);

        if (words == SEGMENTS * 768) begin
            passed++;
        end else begin
            $display("%0d words of %0d received", words, SEGMENTS * 768);
            failed++;
        end
        if (mismatches == 0) passed++;
        else failed++;

        replies.delete();
        send({8'h40, 8'h00, 48'h05});
        send({8'h40, 8'h00, 48'h03});
        repeat (10) @(negedge core_clk);
        if (replies.size() == 4) begin
            $display("SEGMENT_PERIOD %0d, COMMITS %0d", replies[1], replies[3]);
            if (replies[3] == SEGMENTS) passed++;
            else failed++;
            if (replies[1] == 8192) passed++;
            else failed++;
        end else begin
            failed++;
        end

        $display("%0d words checked, %0d differ", words, mismatches);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) $display("GENERATOR PATH TEST PASS");
        else $display("GENERATOR PATH TEST FAIL");
        $finish;
    end

endmodule
