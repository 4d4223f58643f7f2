// ============================================================================
// sfg_station.sv : bus pipeline station west of one interpolator
// ============================================================================
module sfg_station (
    input  logic         clk,
    input  logic         middle_rst_n,
    input  logic         scan_en,

    input  logic         tw_in_valid,
    input  logic [1:0]   tw_in_slot,
    input  logic [1:0]   tw_in_bank,
    input  logic [7:0]   tw_in_addr,
    input  logic [127:0] tw_in_data,

    input  logic         dr_in_valid,
    input  logic [15:0]  dr_in_row,
    input  logic [13:0]  dr_in_col,
    input  logic [1:0]   dr_in_newest,

    input  logic         icfg_in_valid,
    input  logic [1:0]   icfg_in_inst,
    input  logic [4:0]   icfg_in_elem,
    input  logic [13:0]  icfg_in_row,
    input  logic [13:0]  icfg_in_col,

    input  logic         ist_in_underrun,
    input  logic [3:0]   status_in,

    output logic         inst_rst_n,

    output logic         tw_valid,
    output logic [1:0]   tw_slot,
    output logic [1:0]   tw_bank,
    output logic [7:0]   tw_addr,
    output logic [127:0] tw_data,

    output logic         dr_valid,
    output logic [15:0]  dr_row,
    output logic [13:0]  dr_col,
    output logic [1:0]   dr_newest,

    output logic         icfg_valid,
    output logic [1:0]   icfg_inst,
    output logic [4:0]   icfg_elem,
    output logic [13:0]  icfg_row,
    output logic [13:0]  icfg_col,

    output logic [3:0]   status
);

    // ------------------------------------------------------------------------
    // Reset stage
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        inst_rst_n <= middle_rst_n;
    end

    // ------------------------------------------------------------------------
    // Eastbound buses
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!inst_rst_n) begin
            tw_valid   <= 1'b0;
            dr_valid   <= 1'b0;
            icfg_valid <= 1'b0;
        end else begin
            tw_valid   <= tw_in_valid;
            dr_valid   <= dr_in_valid;
            icfg_valid <= icfg_in_valid;
        end
    end

    // A tile word holds for most cycles, so its register is clock gated.
    logic tile_clock;

    clock_gate u_tile_gate (
        .clk         (clk),
        .enable      (tw_in_valid),
        .scan_enable (scan_en),
        .gated_clk   (tile_clock)
    );

    always_ff @(posedge tile_clock) begin
        tw_slot <= tw_in_slot;
        tw_bank <= tw_in_bank;
        tw_addr <= tw_in_addr;
        tw_data <= tw_in_data;
    end

    always_ff @(posedge clk) begin
        dr_row    <= dr_in_row;
        dr_col    <= dr_in_col;
        dr_newest <= dr_in_newest;
    end

    always_ff @(posedge clk) begin
        icfg_inst <= icfg_in_inst;
        icfg_elem <= icfg_in_elem;
        icfg_row  <= icfg_in_row;
        icfg_col  <= icfg_in_col;
    end

    // ------------------------------------------------------------------------
    // Westbound status
    // ------------------------------------------------------------------------
    // The underrun bits pass west one station a cycle, each station shifting
    // its own bit in below those from the east. A single hop from the east
    // end to the top logic region ran against the clock trunk, which clocks
    // the far stations about 340 ps after the region.
    always_ff @(posedge clk) begin
        if (!inst_rst_n) begin
            status <= 4'd0;
        end else begin
            status <= {status_in[2:0], ist_in_underrun};
        end
    end

endmodule
