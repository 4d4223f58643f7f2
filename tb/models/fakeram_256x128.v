// ============================================================================
// fakeram_256x128.v : plain-write model with the kit macro's pins
// ============================================================================
// Each macro enters its own path in macro_name at time 0, and each write
// pushes one entry into the write queues. Reads are queued only while
// read_enable is set. The testbench empties the queues.
package sram_access_log;
    string        macro_name    [$];
    int           write_macro   [$];
    realtime      write_time    [$];
    logic [7:0]   write_address [$];
    logic [127:0] write_data    [$];
    bit           read_enable;
    int           read_macro    [$];
    logic [7:0]   read_address  [$];
endpackage

module fakeram_256x128 (
    output reg  [128-1:0] rd_out,
    input  wire [7:0]    addr_in,
    input  wire          we_in,
    input  wire [128-1:0] wd_in,
    input  wire          clk,
    input  wire          ce_in
);
    import sram_access_log::*;

    reg [128-1:0] mem [0:255];
    integer       identity;

    initial begin
        identity = macro_name.size();
        macro_name.push_back($sformatf("%m"));
    end

    // a write replaces the word, and a read returns the old word
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
                write_macro.push_back(identity);
                write_time.push_back($realtime);
                write_address.push_back(addr_in);
                write_data.push_back(wd_in);
            end
            else if (read_enable) begin
                read_macro.push_back(identity);
                read_address.push_back(addr_in);
            end
            rd_out <= mem[addr_in];
        end
        else begin
            rd_out <= {128{1'bx}};
        end
    end

endmodule
