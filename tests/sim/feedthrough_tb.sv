// ============================================================================
// feedthrough_tb.sv : strip testbench with the feedthrough monitors
// ============================================================================
`timescale 1ns/1ps

module feedthrough_tb;

    tuba_sfg_tb bench ();

    // ------------------------------------------------------------------------
    // Tied inputs per copy
    // ------------------------------------------------------------------------
    // u_interp1 carries no scan_in[4:5] east, and neither status bit 2 nor
    // scan_out[4:5] west. u_interp2 carries scan_in[8:9] east and status
    // bit 0 and scan_out[8:9] west. u_interp3 carries nothing.
    localparam logic [217:0] EAST_TIED_1 = 218'h3 << 212;
    localparam logic [217:0] EAST_TIED_2 = 218'hf << 212;
    localparam logic [8:0]   WEST_TIED_1 = 9'b0_0001_1100;
    localparam logic [8:0]   WEST_TIED_2 = 9'b0_0111_1110;

    feedthrough_monitor #(.COPY(0)) u_copy0 (
        .clock    (bench.core_clk),
        .east_in  (bench.dut.u_interp0.ft_east_in),
        .east_out (bench.dut.u_interp0.ft_east_out),
        .west_in  (bench.dut.u_interp0.ft_west_in),
        .west_out (bench.dut.u_interp0.ft_west_out)
    );

    feedthrough_monitor #(.COPY(1), .EAST_TIED(EAST_TIED_1), .WEST_TIED(WEST_TIED_1)) u_copy1 (
        .clock    (bench.core_clk),
        .east_in  (bench.dut.u_interp1.ft_east_in),
        .east_out (bench.dut.u_interp1.ft_east_out),
        .west_in  (bench.dut.u_interp1.ft_west_in),
        .west_out (bench.dut.u_interp1.ft_west_out)
    );

    feedthrough_monitor #(.COPY(2), .EAST_TIED(EAST_TIED_2), .WEST_TIED(WEST_TIED_2)) u_copy2 (
        .clock    (bench.core_clk),
        .east_in  (bench.dut.u_interp2.ft_east_in),
        .east_out (bench.dut.u_interp2.ft_east_out),
        .west_in  (bench.dut.u_interp2.ft_west_in),
        .west_out (bench.dut.u_interp2.ft_west_out)
    );

    feedthrough_monitor #(.COPY(3), .EAST_TIED('1), .WEST_TIED('1)) u_copy3 (
        .clock    (bench.core_clk),
        .east_in  (bench.dut.u_interp3.ft_east_in),
        .east_out (bench.dut.u_interp3.ft_east_out),
        .west_in  (bench.dut.u_interp3.ft_west_in),
        .west_out (bench.dut.u_interp3.ft_west_out)
    );

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------
    final begin
        $display("feedthrough: cycles judged %0d %0d %0d %0d of %0d, lane samples %0d, tied samples %0d, lanes toggled %0d %0d %0d %0d, faulty samples %0d",
                 u_copy0.judged, u_copy1.judged, u_copy2.judged, u_copy3.judged, u_copy0.edges,
                 u_copy0.lane_samples + u_copy1.lane_samples + u_copy2.lane_samples + u_copy3.lane_samples,
                 u_copy0.tied_samples + u_copy1.tied_samples + u_copy2.tied_samples + u_copy3.tied_samples,
                 u_copy0.toggled_lanes(), u_copy1.toggled_lanes(), u_copy2.toggled_lanes(), u_copy3.toggled_lanes(),
                 u_copy0.mismatch_samples + u_copy1.mismatch_samples + u_copy2.mismatch_samples + u_copy3.mismatch_samples);
    end

endmodule
