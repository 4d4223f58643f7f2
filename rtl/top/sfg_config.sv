// ============================================================================
// sfg_config.sv : generator configuration and element table writes
// ============================================================================
module sfg_config (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [63:0]  argument,
    input  logic         gcfg_request,
    input  logic [8:0]   gcfg_address,
    input  logic         element_write,
    input  logic         underrun_clear,

    output logic         gcfg_valid,
    output logic [8:0]   gcfg_addr,
    output logic [31:0]  gcfg_data,

    output logic         icfg_valid,
    output logic [1:0]   icfg_inst,
    output logic [4:0]   icfg_elem,
    output logic [13:0]  icfg_row,
    output logic [13:0]  icfg_col
);

    localparam logic [4:0] CLEAR_ELEMENT = 5'd31;

    // ------------------------------------------------------------------------
    // Generator configuration register
    // ------------------------------------------------------------------------
    logic gcfg_clock;

    clock_gate u_gcfg_gate (
        .clk         (clk),
        .enable      (gcfg_request),
        .scan_enable (scan_en),
        .gated_clk   (gcfg_clock)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gcfg_valid <= 1'b0;
        end else begin
            gcfg_valid <= gcfg_request;
        end
    end

    // RUN carries its request in bit 0 alone
    always_ff @(posedge gcfg_clock) begin
        gcfg_addr <= gcfg_address;
        gcfg_data <= (gcfg_address == 9'h101) ? {31'd0, argument[0]} : argument[31:0];
    end

    // ------------------------------------------------------------------------
    // Underrun clears
    // ------------------------------------------------------------------------
    // The four clears go out in cycles without an element write. They touch
    // only the underrun bits, so their order against element writes is free.
    logic [3:0] clear_pending;
    logic [3:0] clear_grant;
    logic [1:0] clear_instance;

    always_comb begin
        clear_grant    = 4'd0;
        clear_instance = 2'd0;
        if (clear_pending[0]) begin
            clear_grant[0] = 1'b1;
        end else if (clear_pending[1]) begin
            clear_grant[1] = 1'b1;
            clear_instance = 2'd1;
        end else if (clear_pending[2]) begin
            clear_grant[2] = 1'b1;
            clear_instance = 2'd2;
        end else if (clear_pending[3]) begin
            clear_grant[3] = 1'b1;
            clear_instance = 2'd3;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_pending <= 4'd0;
        end else if (underrun_clear) begin
            clear_pending <= 4'b1111;
        end else if (!element_write) begin
            clear_pending <= clear_pending & ~clear_grant;
        end
    end

    // ------------------------------------------------------------------------
    // Element table writes
    // ------------------------------------------------------------------------
    always_comb begin
        if (element_write) begin
            icfg_valid = 1'b1;
            icfg_inst  = argument[41:40];
            icfg_elem  = argument[36:32];
            icfg_row   = argument[27:14];
            icfg_col   = argument[13:0];
        end else begin
            icfg_valid = clear_pending != 4'd0;
            icfg_inst  = clear_instance;
            icfg_elem  = CLEAR_ELEMENT;
            icfg_row   = 14'd0;
            icfg_col   = 14'd0;
        end
    end

endmodule
