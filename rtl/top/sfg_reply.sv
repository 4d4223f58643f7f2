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

    // ------------------------------------------------------------------------
    // Space for the beats in flight
    // ------------------------------------------------------------------------
    // Each of the three beats that can still arrive after ready falls may
    // push two words, so ready needs six free entries.
    assign space = (count <= 4'd2);

    // ------------------------------------------------------------------------
    // Queue
    // ------------------------------------------------------------------------
    // rpl_ready comes from the west pins, across the generator, late in the
    // cycle. Every register that it reaches takes its next value from two
    // that are ready beforehand, one for each level of the pin, and the pin
    // only selects between them at the register (sfg_late_select). Laid out
    // as one enable, its path to the count took 315 ps of the 417 ps that the
    // west budget leaves inside the strip (route-16).
    logic       pop_ready;
    logic       pop_idle;
    logic [3:0] count_pushed;

    assign pop_ready    = (count != 4'd0);
    assign pop_idle     = (count != 4'd0) & ~rpl_valid;
    assign count_pushed = count + 4'(push_count);

    always_ff @(posedge clk) begin
        if (!top_rst_n) begin
            write_pointer <= '0;
        end else begin
            write_pointer <= write_pointer + 3'(push_count);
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
    // Stream register and late select
    // ------------------------------------------------------------------------
    // rpl_valid falls at the first edge that samples the pin low. The resets
    // are folded into both candidates, so that the select is the last gate
    // before each register.
    logic        running;
    logic [39:0] next_ready;
    logic [39:0] next_idle;
    logic [39:0] next_state;

    assign running = rst_n & top_rst_n;

    assign next_ready = {
        top_rst_n ? count_pushed - 4'(pop_ready)        : 4'd0,
        top_rst_n ? read_pointer + 3'(pop_ready)        : 3'd0,
        running & pop_ready,
        pop_ready ? entry[read_pointer] : rpl_data
    };
    assign next_idle = {
        top_rst_n ? count_pushed - 4'(pop_idle)         : 4'd0,
        top_rst_n ? read_pointer + 3'(pop_idle)         : 3'd0,
        running & (pop_idle | rpl_valid),
        pop_idle ? entry[read_pointer] : rpl_data
    };

    sfg_late_select #(
        .WIDTH (40)
    ) u_late (
        .select    (rpl_ready),
        .when_high (next_ready),
        .when_low  (next_idle),
        .result    (next_state)
    );

    always_ff @(posedge clk) begin
        {count, read_pointer, rpl_valid, rpl_data} <= next_state;
    end

endmodule
