// ============================================================================
// four_state_reset_tb.sv : unknown control outputs around reset
// ============================================================================
`timescale 1ns/1ps

module four_state_reset_tb;

    localparam int RESET_CYCLES = 16;
    localparam int AFTER_CYCLES = 400;
    localparam int READY_DELAY  = 3;
    localparam int LANE_DELAY   = 4;
    localparam int READ_CYCLE   = 40;
    localparam int REGISTERS    = 9;

    logic        core_clk = 1'b0;
    logic        rst_n;
    logic        scn_valid;
    logic [63:0] scn_data;
    logic        scn_ready;
    logic        rpl_valid;
    logic [31:0] rpl_data;
    logic        rpl_ready;
    logic [15:0] coef_i [0:3];
    logic [15:0] coef_q [0:3];
    logic [4:0]  coef_elem [0:3];
    logic [3:0]  coef_valid;
    logic        scan_en;
    logic [11:0] scan_in;
    logic [11:0] scan_out;

    always #0.5 core_clk = ~core_clk;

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
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    int   edges;
    int   errors;
    int   replies;
    int   reads;
    logic ready_before;

    task automatic expect_low(input string name, input logic value);
        if (value !== 1'b0) begin
            errors++;
            $display("FOUR_STATE ERROR edge %0d: %s is %b in reset, expected 0", edges, name, value);
        end
    endtask

    task automatic expect_known(input string name, input logic value);
        if ($isunknown(value)) begin
            errors++;
            $display("FOUR_STATE ERROR edge %0d: %s is %b after reset", edges, name, value);
        end
    endtask

    // Outputs are sampled a quarter cycle after each edge, so they show the
    // state after edge number edges.
    task automatic check_outputs;
        int first_high;
        first_high = RESET_CYCLES + 1;

        // stream outputs
        if (edges >= 1 && edges < first_high + READY_DELAY) begin
            expect_low("scn_ready", scn_ready);
        end
        if (edges >= 1 && edges < first_high) begin
            expect_low("rpl_valid", rpl_valid);
        end
        if (edges >= first_high) begin
            expect_known("rpl_valid", rpl_valid);
        end
        if (edges >= first_high + READY_DELAY) begin
            expect_known("scn_ready", scn_ready);
        end
        if (edges == first_high + READY_DELAY && scn_ready !== 1'b1) begin
            errors++;
            $display("FOUR_STATE ERROR edge %0d: scn_ready is %b, expected to rise", edges, scn_ready);
        end

        // coefficient streams
        for (int k = 0; k < 4; k++) begin
            string name;
            name = $sformatf("coef%0d_valid", k);
            if (edges >= LANE_DELAY && edges < first_high) begin
                expect_low(name, coef_valid[k]);
            end
            if (edges >= first_high) begin
                expect_known(name, coef_valid[k]);
            end
        end

        // reply words
        if (edges >= first_high && rpl_valid === 1'b1) begin
            replies++;
            if ($isunknown(rpl_data)) begin
                errors++;
                $display("FOUR_STATE ERROR edge %0d: rpl_data is %h with rpl_valid", edges, rpl_data);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Partition ports
    // ------------------------------------------------------------------------
    // Control outputs of the partitions are judged from LANE_DELAY on, when
    // the partitions' own reset has acted. The control inputs that the top
    // logic drives into them are judged once rst_n is released, because the
    // station payload registers take the cleared values only after reset.
    logic [3:0] interp_coef_valid;
    logic [4:0] interp_coef_elem [0:3];
    logic [3:0] interp_underrun;
    logic [3:0] interp_tw_valid;
    logic [3:0] interp_dr_valid;
    logic [1:0] interp_dr_newest [0:3];
    logic [3:0] interp_icfg_valid;

    assign interp_coef_valid   = {dut.u_interp3.coef_valid, dut.u_interp2.coef_valid,
                                  dut.u_interp1.coef_valid, dut.u_interp0.coef_valid};
    assign interp_coef_elem[0] = dut.u_interp0.coef_elem;
    assign interp_coef_elem[1] = dut.u_interp1.coef_elem;
    assign interp_coef_elem[2] = dut.u_interp2.coef_elem;
    assign interp_coef_elem[3] = dut.u_interp3.coef_elem;
    assign interp_underrun     = {dut.u_interp3.ist_underrun, dut.u_interp2.ist_underrun,
                                  dut.u_interp1.ist_underrun, dut.u_interp0.ist_underrun};
    assign interp_tw_valid     = {dut.u_interp3.tw_valid, dut.u_interp2.tw_valid,
                                  dut.u_interp1.tw_valid, dut.u_interp0.tw_valid};
    assign interp_dr_valid     = {dut.u_interp3.dr_valid, dut.u_interp2.dr_valid,
                                  dut.u_interp1.dr_valid, dut.u_interp0.dr_valid};
    assign interp_dr_newest[0] = dut.u_interp0.dr_newest;
    assign interp_dr_newest[1] = dut.u_interp1.dr_newest;
    assign interp_dr_newest[2] = dut.u_interp2.dr_newest;
    assign interp_dr_newest[3] = dut.u_interp3.dr_newest;
    assign interp_icfg_valid   = {dut.u_interp3.icfg_valid, dut.u_interp2.icfg_valid,
                                  dut.u_interp1.icfg_valid, dut.u_interp0.icfg_valid};

    task automatic expect_known_bits(input string name, input logic [4:0] value);
        if ($isunknown(value)) begin
            errors++;
            $display("FOUR_STATE ERROR edge %0d: %s is %b after reset", edges, name, value);
        end
    endtask

    task automatic check_partitions;
        if (edges < LANE_DELAY)
            return;

        // generator outputs and inputs
        expect_known("u_gen.gsmp_valid", dut.u_gen.gsmp_valid);
        expect_known("u_gen.gsmp_last", dut.u_gen.gsmp_last);
        if (dut.u_gen.gsmp_valid === 1'b1) begin
            expect_known_bits("u_gen.gsmp_row", 5'(dut.u_gen.gsmp_row));
            expect_known_bits("u_gen.gsmp_col", 5'(dut.u_gen.gsmp_col));
        end
        if (edges > RESET_CYCLES) begin
            expect_known("u_gen.gen_go", dut.u_gen.gen_go);
            expect_known("u_gen.gcfg_valid", dut.u_gen.gcfg_valid);
        end

        // interpolator outputs and inputs
        for (int k = 0; k < 4; k++) begin
            expect_known($sformatf("u_interp%0d.coef_valid", k), interp_coef_valid[k]);
            expect_known_bits($sformatf("u_interp%0d.coef_elem", k), interp_coef_elem[k]);
            expect_known($sformatf("u_interp%0d.ist_underrun", k), interp_underrun[k]);
            if (edges > RESET_CYCLES) begin
                expect_known($sformatf("u_interp%0d.tw_valid", k), interp_tw_valid[k]);
                expect_known($sformatf("u_interp%0d.dr_valid", k), interp_dr_valid[k]);
                expect_known_bits($sformatf("u_interp%0d.dr_newest", k), 5'(interp_dr_newest[k]));
                expect_known($sformatf("u_interp%0d.icfg_valid", k), interp_icfg_valid[k]);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    initial begin
        rst_n        = 1'b0;
        scn_valid    = 1'b0;
        scn_data     = '0;
        rpl_ready    = 1'b1;
        scan_en      = 1'b0;
        scan_in      = '0;
        edges        = 0;
        errors       = 0;
        replies      = 0;
        reads        = 0;
        ready_before = 1'b0;

        repeat (RESET_CYCLES + AFTER_CYCLES) begin
            @(posedge core_clk);
            edges++;
            #0.25;
            check_outputs();
            check_partitions();

            // SRAM wrapper assertions up to here saw enables not yet reset
            if (edges == LANE_DELAY) begin
                $display("FOUR_STATE RESET_ACTED %0d ps", longint'($realtime * 1000.0));
            end

            // rst_n is sampled low at edges 1 to RESET_CYCLES
            if (edges == RESET_CYCLES) begin
                rst_n = 1'b1;
            end

            // a READ of every register, so that the state that reset
            // clears crosses the reply stream
            if (scn_valid && ready_before) begin
                scn_valid = 1'b0;
                scn_data  = '0;
                reads++;
            end
            if (edges >= RESET_CYCLES + READ_CYCLE && reads < REGISTERS && !scn_valid) begin
                scn_valid = 1'b1;
                scn_data  = {8'h40, 8'(reads), 40'h0, 8'(reads)};
            end
            ready_before = scn_ready;
        end

        if (replies != 2 * REGISTERS) begin
            errors++;
            $display("FOUR_STATE ERROR: %0d reply words for %0d READ packets, expected %0d",
                     replies, REGISTERS, 2 * REGISTERS);
        end

        if (errors == 0) begin
            $display("FOUR_STATE PASS: control outputs known after reset of %0d cycles, %0d cycles checked",
                     RESET_CYCLES, edges);
        end else begin
            $display("FOUR_STATE FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
