// ============================================================================
// interpolator_double.sv : port-level interpolator for top logic tests
// ============================================================================
// Only the underrun bit and the feedthroughs behave. The bit is set on each
// rise of dr_valid and cleared by element 31.
module tuba_interp (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [1:0]   scan_in,
    output logic [1:0]   scan_out,
    input  logic [1:0]   inst_id,
    input  logic         tw_valid,
    input  logic [1:0]   tw_slot,
    input  logic [1:0]   tw_bank,
    input  logic [7:0]   tw_addr,
    input  logic [127:0] tw_data,
    input  logic         dr_valid,
    input  logic [15:0]  dr_row,
    input  logic [13:0]  dr_col,
    input  logic [1:0]   dr_newest,
    input  logic         icfg_valid,
    input  logic [1:0]   icfg_inst,
    input  logic [4:0]   icfg_elem,
    input  logic [13:0]  icfg_row,
    input  logic [13:0]  icfg_col,
    output logic [15:0]  coef_i,
    output logic [15:0]  coef_q,
    output logic [4:0]   coef_elem,
    output logic         coef_valid,
    output logic         ist_underrun,
    input  logic [217:0] ft_east_in,
    output logic [217:0] ft_east_out,
    input  logic [8:0]   ft_west_in,
    output logic [8:0]   ft_west_out
);

    logic readable_before;

    assign scan_out   = scan_in & {2{scan_en}};
    assign coef_i     = '0;
    assign coef_q     = '0;
    assign coef_elem  = '0;
    assign coef_valid = 1'b0;

    assign ft_east_out = ft_east_in;
    assign ft_west_out = ft_west_in;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            readable_before <= 1'b0;
            ist_underrun    <= 1'b0;
        end else begin
            readable_before <= dr_valid;
            if (icfg_valid && icfg_inst == inst_id && icfg_elem == 5'd31) begin
                ist_underrun <= 1'b0;
            end else if (dr_valid && !readable_before) begin
                ist_underrun <= 1'b1;
            end
        end
    end

endmodule
