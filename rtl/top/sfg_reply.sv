// ============================================================================
// sfg_reply.sv : reply queue and reply stream register
// ============================================================================
module sfg_reply (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        top_rst_n,
    input  logic        scan_en,

    input  logic [1:0]  push_count,
    input  logic [31:0] push_first,
    input  logic [31:0] push_second,

    output logic        space,

    output logic        rpl_valid,
    output logic [31:0] rpl_data,
    input  logic        rpl_ready
);

    localparam int DEPTH = 8;

    logic [31:0] entry [0:DEPTH-1];
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [3:0]  count;
    logic        pop;

    // ------------------------------------------------------------------------
    // Space for the beats in flight
    // ------------------------------------------------------------------------
    // Each of the three beats that can still arrive after ready falls may
    // push two words, so ready needs six free entries.
    assign space = (count <= 4'd2);

    // ------------------------------------------------------------------------
    // Queue
    // ------------------------------------------------------------------------
    assign pop = (count != 4'd0) & (~rpl_valid | rpl_ready);

    always_ff @(posedge clk) begin
        if (!top_rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end else begin
            write_pointer <= write_pointer + 3'(push_count);
            read_pointer  <= read_pointer + 3'(pop);
            count         <= count + 4'(push_count) - 4'(pop);
        end
    end

    // entries hold for long stretches, so each has its own clock gate
    logic [2:0] second_pointer;

    assign second_pointer = write_pointer + 3'd1;

    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
        logic        first_write;
        logic        second_write;
        logic        entry_clock;
        logic [31:0] value;

        assign first_write  = (push_count != 2'd0) & (write_pointer == 3'(k));
        assign second_write = (push_count == 2'd2) & (second_pointer == 3'(k));

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (first_write | second_write),
            .scan_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            value <= first_write ? push_first : push_second;
        end

        assign entry[k] = value;
    end

    // ------------------------------------------------------------------------
    // Stream register
    // ------------------------------------------------------------------------
    // rpl_valid falls at the first edge that samples the pin low.
    always_ff @(posedge clk) begin
        if (!rst_n || !top_rst_n) begin
            rpl_valid <= 1'b0;
        end else if (pop) begin
            rpl_valid <= 1'b1;
        end else if (rpl_ready) begin
            rpl_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            rpl_data <= entry[read_pointer];
        end
    end

endmodule
