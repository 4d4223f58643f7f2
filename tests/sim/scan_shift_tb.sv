// ============================================================================
// scan_shift_tb.sv : pattern flush through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

    parameter int    CHAINS     = 2;
    parameter string CHAIN_FILE = "chains.hex";

    localparam int MAX_LENGTH = 8192;
    localparam int EXTRA      = 256;

    logic              core_clk = 1'b0;
    logic              scan_en  = 1'b1;
    logic [CHAINS-1:0] scan_in  = '0;
    logic [CHAINS-1:0] scan_out;

    // 100 MHz shift clock
    always #5 core_clk = ~core_clk;

    `SCAN_DUT dut (
        .core_clk (core_clk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // ------------------------------------------------------------------------
    // Chains
    // ------------------------------------------------------------------------
    // Each word holds the traced length above the traced inversions.
    logic [63:0] chain_word [0:CHAINS-1];
    int          length     [0:CHAINS-1];
    int          inversions [0:CHAINS-1];
    bit          inverted   [0:CHAINS-1];
    int          longest;

    initial begin
        $readmemh(CHAIN_FILE, chain_word);
        longest = 0;
        for (int k = 0; k < CHAINS; k++) begin
            length[k]     = int'(chain_word[k][63:32]);
            inversions[k] = int'(chain_word[k][31:0]);
            inverted[k]   = chain_word[k][0];
            if (length[k] > longest) begin
                longest = length[k];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Flush
    // ------------------------------------------------------------------------
    // Bit t enters at edge t and leaves after edge t + length - 1, so every
    // chain shows at least EXTRA bits that crossed all of its flops.
    bit [31:0] state       [0:CHAINS-1];
    bit        sent        [0:CHAINS-1][0:MAX_LENGTH+EXTRA-1];
    int        compared    [0:CHAINS-1];
    int        wrong       [0:CHAINS-1];
    int        first_wrong [0:CHAINS-1];
    int        failures;
    int        cycles;

    initial begin
        #1;
        cycles = longest + EXTRA;
        for (int k = 0; k < CHAINS; k++) begin
            state[k]       = 32'h9e37_79b9 ^ (32'(k) * 32'h0101_0101) ^ 32'h1;
            compared[k]    = 0;
            wrong[k]       = 0;
            first_wrong[k] = -1;
        end
        if (longest > MAX_LENGTH) begin
            $display("SCAN FAIL: chain of %0d flops is longer than %0d", longest, MAX_LENGTH);
            $finish;
        end

        for (int edge_index = 0; edge_index < cycles; edge_index++) begin
            @(negedge core_clk);
            for (int k = 0; k < CHAINS; k++) begin
                state[k] ^= state[k] << 13;
                state[k] ^= state[k] >> 17;
                state[k] ^= state[k] << 5;
                sent[k][edge_index] = state[k][0];
                scan_in[k] = state[k][0];
            end

            @(posedge core_clk);
            #1;
            for (int k = 0; k < CHAINS; k++) begin
                int origin;
                origin = edge_index - length[k] + 1;
                if (length[k] > 0 && origin >= 0) begin
                    compared[k]++;
                    if (scan_out[k] !== (sent[k][origin] ^ inverted[k])) begin
                        wrong[k]++;
                        if (first_wrong[k] < 0) begin
                            first_wrong[k] = edge_index;
                        end
                    end
                end
            end
        end

        failures = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (length[k] == 0) begin
                failures++;
                $display("SCAN chain %0d: no traced chain, FAIL", k);
            end else if (wrong[k] != 0 || compared[k] < EXTRA) begin
                failures++;
                $display("SCAN chain %0d: length %0d, inversions %0d, %0d of %0d bits wrong (first at edge %0d), FAIL",
                         k, length[k], inversions[k], wrong[k], compared[k], first_wrong[k]);
            end else begin
                $display("SCAN chain %0d: length %0d, inversions %0d, %0d bits out after %0d edges, PASS",
                         k, length[k], inversions[k], compared[k], length[k]);
            end
        end
        $display("SCAN %s: %0d of %0d chains failed", failures == 0 ? "PASS" : "FAIL", failures, CHAINS);
        $finish;
    end

endmodule
