// ============================================================================
// interp_tb.sv : port-level test of tuba_interp against the model
// ============================================================================
`timescale 1ns / 1ps

module interp_tb;

    logic         core_clk = 1'b0;
    logic         rst_n;
    logic [1:0]   inst_id;
    logic         tw_valid;
    logic [1:0]   tw_slot;
    logic [1:0]   tw_bank;
    logic [7:0]   tw_addr;
    logic [127:0] tw_data;
    logic         dr_valid;
    logic [15:0]  dr_row;
    logic [13:0]  dr_col;
    logic [1:0]   dr_newest;
    logic         icfg_valid;
    logic [1:0]   icfg_inst;
    logic [4:0]   icfg_elem;
    logic [13:0]  icfg_row;
    logic [13:0]  icfg_col;
    logic [15:0]  coef_i;
    logic [15:0]  coef_q;
    logic [4:0]   coef_elem;
    logic         coef_valid;
    logic         ist_underrun;
    logic [1:0]   scan_out;
    logic [217:0] ft_east_out;
    logic [8:0]   ft_west_out;

    tuba_interp dut (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .scan_in      (2'b00),
        .scan_out     (scan_out),
        .inst_id      (inst_id),
        .tw_valid     (tw_valid),
        .tw_slot      (tw_slot),
        .tw_bank      (tw_bank),
        .tw_addr      (tw_addr),
        .tw_data      (tw_data),
        .dr_valid     (dr_valid),
        .dr_row       (dr_row),
        .dr_col       (dr_col),
        .dr_newest    (dr_newest),
        .icfg_valid   (icfg_valid),
        .icfg_inst    (icfg_inst),
        .icfg_elem    (icfg_elem),
        .icfg_row     (icfg_row),
        .icfg_col     (icfg_col),
        .coef_i       (coef_i),
        .coef_q       (coef_q),
        .coef_elem    (coef_elem),
        .coef_valid   (coef_valid),
        .ist_underrun (ist_underrun),
        .ft_east_in   ('0),
        .ft_east_out  (ft_east_out),
        .ft_west_in   ('0),
        .ft_west_out  (ft_west_out)
    );

    always #0.4445 core_clk = ~core_clk;

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------
    string  stimulus_path;
    string  expected_path;
    integer stimulus_file;
    integer expected_file;
    integer fields;

    logic [3:0]   in_rst_n;
    logic [3:0]   in_inst_id;
    logic [3:0]   in_tw_valid;
    logic [3:0]   in_tw_slot;
    logic [3:0]   in_tw_bank;
    logic [7:0]   in_tw_addr;
    logic [127:0] in_tw_data;
    logic [3:0]   in_dr_valid;
    logic [15:0]  in_dr_row;
    logic [15:0]  in_dr_col;
    logic [3:0]   in_dr_newest;
    logic [3:0]   in_icfg_valid;
    logic [3:0]   in_icfg_inst;
    logic [7:0]   in_icfg_elem;
    logic [15:0]  in_icfg_row;
    logic [15:0]  in_icfg_col;

    logic [3:0]   out_valid;
    logic [7:0]   out_elem;
    logic [3:0]   out_known;
    logic [15:0]  out_i;
    logic [15:0]  out_q;
    logic [3:0]   out_underrun;

    function automatic bit read_stimulus();
        fields = $fscanf(stimulus_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                         in_rst_n, in_inst_id, in_tw_valid, in_tw_slot, in_tw_bank, in_tw_addr, in_tw_data,
                         in_dr_valid, in_dr_row, in_dr_col, in_dr_newest,
                         in_icfg_valid, in_icfg_inst, in_icfg_elem, in_icfg_row, in_icfg_col);
        if (fields != 16)
            return 1'b0;
        rst_n      = in_rst_n[0];
        inst_id    = in_inst_id[1:0];
        tw_valid   = in_tw_valid[0];
        tw_slot    = in_tw_slot[1:0];
        tw_bank    = in_tw_bank[1:0];
        tw_addr    = in_tw_addr;
        tw_data    = in_tw_data;
        dr_valid   = in_dr_valid[0];
        dr_row     = in_dr_row;
        dr_col     = in_dr_col[13:0];
        dr_newest  = in_dr_newest[1:0];
        icfg_valid = in_icfg_valid[0];
        icfg_inst  = in_icfg_inst[1:0];
        icfg_elem  = in_icfg_elem[4:0];
        icfg_row   = in_icfg_row[13:0];
        icfg_col   = in_icfg_col[13:0];
        return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Drive before each edge, compare after it
    // ------------------------------------------------------------------------
    int     cycle;
    int     errors;
    int     compared;
    bit     more;
    bit     finished = 1'b0;

    initial begin
        if (!$value$plusargs("stim=%s", stimulus_path))
            stimulus_path = "tests/cases/interp_mixed.stim";
        if (!$value$plusargs("expect=%s", expected_path))
            expected_path = "tests/cases/interp_mixed.expect";
        stimulus_file = $fopen(stimulus_path, "r");
        expected_file = $fopen(expected_path, "r");
        if (stimulus_file == 0 || expected_file == 0) begin
            $display("TEST FAIL cannot open %s or %s", stimulus_path, expected_path);
            $finish;
        end

        cycle    = 0;
        errors   = 0;
        compared = 0;
        more = read_stimulus();
        while (more) begin
            @(posedge core_clk);
            #0.1;
            fields = $fscanf(expected_file, "%h %h %h %h %h %h\n",
                             out_valid, out_elem, out_known, out_i, out_q, out_underrun);
            if (fields != 6) begin
                $display("TEST FAIL expected file ends at cycle %0d", cycle);
                $finish;
            end
            if (coef_valid !== out_valid[0] || coef_elem !== out_elem[4:0] || ist_underrun !== out_underrun[0]
                || (out_known[0] && (coef_i !== out_i || coef_q !== out_q))) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("cycle %0d: got valid %0d elem %0d i %04h q %04h underrun %0d, expected %0d %0d %04h %04h %0d",
                             cycle, coef_valid, coef_elem, coef_i, coef_q, ist_underrun,
                             out_valid[0], out_elem, out_i, out_q, out_underrun[0]);
            end
            if (out_valid[0] && out_known[0])
                compared = compared + 1;
            cycle = cycle + 1;
            #0.2;
            more = read_stimulus();
        end

        finished = 1'b1;
        $finish;
    end

    // The summary is printed from a final block because Verilator 5.046 loses
    // the loop's counts in statements after a timed while loop.
    final begin
        $display("cycles %0d, valid coefficients compared %0d, mismatches %0d", cycle, compared, errors);
        if (finished && errors == 0 && compared > 0)
            $display("TEST PASS");
        else
            $display("TEST FAIL");
    end

    // watchdog
    initial begin
        #1000000;
        $display("TEST FAIL watchdog");
        $finish;
    end

endmodule
