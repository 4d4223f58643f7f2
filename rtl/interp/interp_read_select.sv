// ============================================================================
// interp_read_select.sv : point select and read register of one macro
// ============================================================================
module interp_read_select (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         read_enable,
    input  logic [1:0]   point,
    input  logic [127:0] read_data,

    output logic [31:0]  read_point
);

    logic       pending;
    logic [1:0] pending_point;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end
        else begin
            pending <= read_enable;
        end
    end

    always_ff @(posedge clk) begin
        pending_point <= point;
    end

    // An idle macro loads zero, so the lane can merge the three slots of a bank with an OR.
    always_ff @(posedge clk) begin
        read_point <= pending ? read_data[32 * pending_point +: 32] : 32'd0;
    end

endmodule
