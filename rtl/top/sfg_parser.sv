// ============================================================================
// sfg_parser.sv : scenario packet decoder and reply builder
// ============================================================================
module sfg_parser
    import tuba_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         beat_valid,
    input  logic [63:0]  beat_data,
    input  logic         lagging,
    input  logic         lag_next,
    input  logic         lag_second,
    input  logic         commit_in_flight,

    output logic         run,
    output logic         start,
    output logic         stop,

    output logic [63:0]  argument,
    output logic [63:0]  pattern_low,
    output logic         velocity_load,
    output logic         column_load,
    output logic         gcfg_request,
    output logic [8:0]   gcfg_address,
    output logic         element_write,
    output logic         underrun_clear,
    output logic         pattern_valid,
    output logic [1:0]   pattern_bank,
    output logic [7:0]   pattern_address,
    output logic         commit,

    output logic [7:0]   read_address,
    input  logic         read_known,
    input  logic [31:0]  read_data,

    output logic [1:0]   push_count,
    output logic [31:0]  push_first,
    output logic [31:0]  push_second
);

    // ------------------------------------------------------------------------
    // Opcodes and status codes
    // ------------------------------------------------------------------------
    localparam logic [7:0] DRIFT_VEL    = 8'h01;
    localparam logic [7:0] DRIFT_COL    = 8'h02;
    localparam logic [7:0] TABLE_WRITE  = 8'h10;
    localparam logic [7:0] SEED_WRITE   = 8'h11;
    localparam logic [7:0] RUN          = 8'h12;
    localparam logic [7:0] ELEM_WRITE   = 8'h20;
    localparam logic [7:0] UNDERRUN_CLR = 8'h21;
    localparam logic [7:0] PATTERN      = 8'h30;
    localparam logic [7:0] COMMIT       = 8'h31;
    localparam logic [7:0] READ         = 8'h40;

    localparam logic [7:0] OK      = 8'h00;
    localparam logic [7:0] UNKNOWN = 8'h01;
    localparam logic [7:0] BUSY    = 8'h02;
    localparam logic [7:0] RANGE   = 8'h03;

    localparam logic [13:0] ROW_OFFSET_MAX = 14'd11520;

    // ------------------------------------------------------------------------
    // Window check
    // ------------------------------------------------------------------------
    // A COMMIT reaches the window three edges after it is accepted: it stands
    // in the commit register, then as the token in the broadcast register
    // (commit_in_flight), which also carries a generator's commit token. A
    // PATTERN or COMMIT is checked against the window that every commit on
    // its way will leave: refused where the count of commits less crossings
    // stands at 3, or reaches 3 with the commits on their way.
    logic window_closed;

    assign window_closed = lagging
                         | (lag_next & (commit | commit_in_flight))
                         | (lag_second & commit & commit_in_flight);

    // ------------------------------------------------------------------------
    // Packet state
    // ------------------------------------------------------------------------
    // pattern_beat counts the PATTERN data beats still to come.
    logic [1:0] pattern_beat;
    logic [7:0] pattern_tag;
    logic       pattern_refused;
    logic       header;
    logic [7:0] opcode;
    logic [7:0] tag;

    assign header = beat_valid & (pattern_beat == 2'd0);
    assign opcode = beat_data[63:56];
    assign tag    = beat_data[55:48];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pattern_beat <= 2'd0;
        end else if (header && opcode == PATTERN) begin
            pattern_beat <= 2'd2;
        end else if (beat_valid && pattern_beat != 2'd0) begin
            pattern_beat <= pattern_beat - 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pattern_refused <= 1'b0;
        end else if (header && opcode == PATTERN) begin
            pattern_refused <= run | window_closed;
        end
    end

    always_ff @(posedge clk) begin
        if (header && opcode == PATTERN) begin
            pattern_tag     <= tag;
            pattern_bank    <= beat_data[9:8];
            pattern_address <= beat_data[7:0];
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    logic element_legal;
    logic run_request;

    assign element_legal = (beat_data[36:32] < 5'(ELEMENTS)) & (beat_data[27:14] <= ROW_OFFSET_MAX);
    assign run_request   = beat_data[0];
    assign read_address  = beat_data[7:0];

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------
    logic start_next;
    logic stop_next;

    assign start_next = header & (opcode == RUN) & run_request & ~run;
    assign stop_next  = header & (opcode == RUN) & ~run_request & run;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            run            <= 1'b0;
            start          <= 1'b0;
            stop           <= 1'b0;
            velocity_load  <= 1'b0;
            column_load    <= 1'b0;
            gcfg_request   <= 1'b0;
            element_write  <= 1'b0;
            underrun_clear <= 1'b0;
            pattern_valid  <= 1'b0;
            commit         <= 1'b0;
        end else begin
            run            <= (run | start_next) & ~stop_next;
            start          <= start_next;
            stop           <= stop_next;
            velocity_load  <= header & (opcode == DRIFT_VEL);
            column_load    <= header & (opcode == DRIFT_COL);
            gcfg_request   <= header & ((opcode == TABLE_WRITE || opcode == SEED_WRITE) ? ~run
                                                                                        : (start_next | stop_next));
            element_write  <= header & (opcode == ELEM_WRITE) & element_legal;
            underrun_clear <= header & (opcode == UNDERRUN_CLR);
            pattern_valid  <= beat_valid & (pattern_beat == 2'd1) & ~pattern_refused;
            commit         <= header & (opcode == COMMIT) & ~run & ~window_closed;
        end
    end

    logic argument_clock;
    logic pattern_clock;

    clock_gate u_argument_gate (
        .clk         (clk),
        .enable      (beat_valid),
        .scan_enable (scan_en),
        .gated_clk   (argument_clock)
    );

    clock_gate u_pattern_gate (
        .clk         (clk),
        .enable      (beat_valid & (pattern_beat == 2'd2)),
        .scan_enable (scan_en),
        .gated_clk   (pattern_clock)
    );

    always_ff @(posedge argument_clock) begin
        argument <= beat_data;
    end

    always_ff @(posedge pattern_clock) begin
        pattern_low <= beat_data;
    end

    always_ff @(posedge clk) begin
        if (header) begin
            case (opcode)
                TABLE_WRITE: gcfg_address <= {1'b0, beat_data[39:32]};
                SEED_WRITE : gcfg_address <= 9'h100;
                default    : gcfg_address <= 9'h101;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Replies
    // ------------------------------------------------------------------------
    logic [7:0] status;

    always_comb begin
        case (opcode)
            DRIFT_VEL, DRIFT_COL, RUN, UNDERRUN_CLR: status = OK;
            TABLE_WRITE, SEED_WRITE: status = run ? BUSY : OK;
            PATTERN, COMMIT        : status = (run | window_closed) ? BUSY : OK;
            ELEM_WRITE : status = element_legal ? OK : RANGE;
            READ       : status = read_known ? OK : RANGE;
            default    : status = UNKNOWN;
        endcase
    end

    always_comb begin
        push_count  = 2'd0;
        push_first  = {opcode, tag, status, 8'd0};
        push_second = read_data;

        if (beat_valid && pattern_beat == 2'd1) begin
            push_count = 2'd1;
            push_first = {PATTERN, pattern_tag, pattern_refused ? BUSY : OK, 8'd0};
        end else if (header && opcode == READ && read_known) begin
            push_count = 2'd2;
            push_first = {opcode, tag, OK, 8'd1};
        end else if (header && opcode != PATTERN) begin
            push_count = 2'd1;
        end
    end

endmodule
