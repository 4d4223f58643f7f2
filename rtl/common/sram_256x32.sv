// ============================================================================
// sram_256x32.sv : single-port 256x32 SRAM bank wrapper
// ============================================================================
module sram_256x32 (
    input  logic         clk,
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

    // single port: a read and a write in one cycle would lose one of them
    always_ff @(posedge clk) begin
        assert (!(read_enable && write_enable));
    end

endmodule
