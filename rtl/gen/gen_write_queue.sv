// ============================================================================
// gen_write_queue.sv : four-word transpose write queue
// ============================================================================
module gen_write_queue #(
    parameter int WIDTH = 138
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             flush,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data
);

    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic [2:0] count;

    assign head_valid = count != 3'd0;

    // pointers
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 3'd0;
        end
        else begin
            if (push)
                write_pointer <= write_pointer + 2'd1;
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            count <= count + {2'd0, push} - {2'd0, pop};
        end
    end

    // storage, each word on its own gated clock
    logic [WIDTH-1:0] storage [4];

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
        logic             load;
        logic             slot_clk;
        logic [WIDTH-1:0] word;

        assign load = push & (write_pointer == 2'(slot));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .scan_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            word <= push_data;
        end

        assign storage[slot] = word;
    end

    assign head_data = storage[read_pointer];

endmodule
