// ============================================================================
// sram_256x32.sv : single-port 256x32 SRAM bank wrapper
// ============================================================================
module sram_256x32 (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         read_enable,
    input  logic [7:0]   read_address,
    input  logic         write_enable,
    input  logic [7:0]   write_address,
    input  logic [31:0]  write_data,
    output logic [31:0]  read_data
);

    logic       chip_enable;
    logic [7:0] address;

    assign chip_enable = read_enable | write_enable;
    assign address     = write_enable ? write_address : read_address;

    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

    // Single port: a read and a write in one cycle would lose one of them.
    // The check starts once rst_n has been seen low, because the enables come
    // from registers that hold power-up values until the reset pipeline
    // reaches this level, and rst_n itself is one of them.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    always_ff @(posedge clk) begin
        if (reset_seen && rst_n)
            assert (!(read_enable && write_enable));
    end

endmodule
