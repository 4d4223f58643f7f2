// ============================================================================
// fakeram7_256x32.v : plain-write model with the kit macro's pins
// ============================================================================
module fakeram7_256x32 (
    output reg  [32-1:0] rd_out,
    input  wire [7:0]    addr_in,
    input  wire          we_in,
    input  wire [32-1:0] wd_in,
    input  wire          clk,
    input  wire          ce_in
);

    reg [32-1:0] mem [0:255];

    // a write replaces the word, and a read returns the old word
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end
        else begin
            rd_out <= {32{1'bx}};
        end
    end

endmodule
