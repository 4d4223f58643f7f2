// ============================================================================
// gain_tb.sv : gain converter against the bit-accurate model
// ============================================================================
module gain_tb;

    localparam int MAX_POINTS = 1 << 18;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic flush = 1'b0;

    always #1 clk = ~clk;

    logic               in_valid;
    logic [15:0]        in_phase;
    logic signed [15:0] in_logamp;
    logic [5:0]         in_row;
    logic [5:0]         in_column;
    logic               in_last;
    logic               out_valid;
    logic signed [15:0] out_i;
    logic signed [15:0] out_q;
    logic [5:0]         out_row;
    logic [5:0]         out_column;
    logic               out_last;

    sfg_gain dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .flush      (flush),
        .in_valid   (in_valid),
        .in_phase   (in_phase),
        .in_logamp  (in_logamp),
        .in_row     (in_row),
        .in_column  (in_column),
        .in_last    (in_last),
        .out_valid  (out_valid),
        .out_i      (out_i),
        .out_q      (out_q),
        .out_row    (out_row),
        .out_column (out_column),
        .out_last   (out_last)
    );

    logic [63:0] vectors [0:MAX_POINTS-1];
    int          count;
    int          sent;
    int          received;
    int          passed;
    int          failed;
    int          first_cycle;
    int          first_output;
    int          cycle;
    string       path;

    // ------------------------------------------------------------------------
    // Stimulus, with random idle cycles
    // ------------------------------------------------------------------------
    initial begin
        if (!$value$plusargs("vectors=%s", path)) path = "gain_vectors.hex";
        if (!$value$plusargs("count=%d", count)) count = 0;
        $readmemh(path, vectors, 0, count - 1);

        in_valid = 1'b0;
        sent = 0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);

        while (sent < count) begin
            @(negedge clk);
            if ($urandom_range(0, 7) != 0) begin
                in_valid  = 1'b1;
                in_phase  = vectors[sent][63:48];
                in_logamp = vectors[sent][47:32];
                in_row    = 6'(sent % 48);
                in_column = 6'((sent / 48) % 64);
                in_last   = (sent % 3072) == 3071;
                if (sent == 0) first_cycle = cycle;
                sent++;
            end else begin
                in_valid = 1'b0;
            end
        end
        @(negedge clk);
        in_valid = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Checker
    // ------------------------------------------------------------------------
    initial begin
        cycle = 0;
        received = 0;
        passed = 0;
        failed = 0;
        first_output = -1;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && out_valid) begin
            if (received == 0) first_output = cycle;
            if (out_i == vectors[received][31:16] && out_q == vectors[received][15:0]
                && out_row == 6'(received % 48) && out_column == 6'((received / 48) % 64)
                && out_last == ((received % 3072) == 3071)) begin
                passed++;
            end else begin
                failed++;
                if (failed <= 10) begin
                    $display("mismatch at point %0d: phase %h logamp %h got (%0d, %0d) expected (%0d, %0d)",
                             received, vectors[received][63:48], vectors[received][47:32],
                             out_i, out_q, $signed(vectors[received][31:16]), $signed(vectors[received][15:0]));
                end
            end
            received++;
        end
    end

    // ------------------------------------------------------------------------
    // End and watchdog
    // ------------------------------------------------------------------------
    initial begin
        wait (count > 0 && received == count);
        repeat (4) @(posedge clk);
        $display("latency %0d cycles from in_valid to out_valid", first_output - first_cycle);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0 && passed == count) $display("GAIN TEST PASS");
        else $display("GAIN TEST FAIL");
        $finish;
    end

    initial begin
        #(40 * MAX_POINTS);
        $display("watchdog: %0d of %0d points received", received, count);
        $display("GAIN TEST FAIL");
        $finish;
    end

endmodule
