// ============================================================================
// tuba_sfg_tb.sv : self-checking top-level testbench of the strip
// ============================================================================
`timescale 1ns/1ps

module tuba_sfg_tb;

    // ========================================================================
    // Constants
    // ========================================================================
    localparam int          INSTANCES      = 4;
    localparam int          SLOTS          = 3;
    localparam int          SEGMENT_ROWS   = 48;
    localparam int          WINDOW_ROWS    = 144;
    localparam int          COLUMNS        = 64;
    localparam int          SEGMENT_POINTS = 3072;
    localparam int          MODEL_SEGMENTS = 6;
    localparam int          ROW_SPAN       = 36864;
    localparam int          COLUMN_SPAN    = 16384;
    localparam longint      Y_SPAN         = 64'd144 << 24;
    localparam longint      X_SPAN         = 64'd1 << 30;
    localparam longint      ROW_UNIT       = 64'd1 << 24;
    localparam int          ROW_OFFSET_MAX = 11520;
    localparam int          ELEMENTS_MIN   = 12;
    localparam logic [31:0] ID_VALUE       = 32'h7553_0001;
    localparam longint      NEVER          = 64'h3fff_ffff_ffff_ffff;

    // opcodes
    localparam logic [7:0] OP_DRIFT_VEL    = 8'h01;
    localparam logic [7:0] OP_DRIFT_COL    = 8'h02;
    localparam logic [7:0] OP_TABLE_WRITE  = 8'h10;
    localparam logic [7:0] OP_SEED_WRITE   = 8'h11;
    localparam logic [7:0] OP_RUN          = 8'h12;
    localparam logic [7:0] OP_ELEM_WRITE   = 8'h20;
    localparam logic [7:0] OP_UNDERRUN_CLR = 8'h21;
    localparam logic [7:0] OP_PATTERN      = 8'h30;
    localparam logic [7:0] OP_COMMIT       = 8'h31;
    localparam logic [7:0] OP_READ         = 8'h40;

    // reply status
    localparam logic [7:0] STATUS_OK       = 8'h00;
    localparam logic [7:0] STATUS_UNKNOWN  = 8'h01;
    localparam logic [7:0] STATUS_BUSY     = 8'h02;
    localparam logic [7:0] STATUS_RANGE    = 8'h03;

    // registers
    localparam int REG_ID              = 8'h00;
    localparam int REG_STATUS          = 8'h01;
    localparam int REG_CYCLE           = 8'h02;
    localparam int REG_COMMITS         = 8'h03;
    localparam int REG_START_STAMP     = 8'h04;
    localparam int REG_SEGMENT_PERIOD  = 8'h05;
    localparam int REG_ROW_POSITION    = 8'h06;
    localparam int REG_COLUMN_POSITION = 8'h07;
    localparam int REG_ELEMENTS        = 8'h08;

    // cycle counts stated by the interface
    localparam int DRIFT_DEPTH       = 3;
    localparam int INGRESS_DEPTH     = 4;
    localparam int BROADCAST_DEPTH   = 3;
    localparam int LANE_DEPTH        = 8;
    localparam int MODEL_LAG         = INGRESS_DEPTH - DRIFT_DEPTH + BROADCAST_DEPTH + LANE_DEPTH;
    localparam int TILE_WRITE_DEPTH  = 3;   // broadcast register to the SRAM write
    localparam int PATTERN_DEPTH     = 2;   // PATTERN accepted to the broadcast register
    localparam int LANE_DRIFT_DEPTH  = 3;   // broadcast register to the lane's drift register
    localparam int BROADCAST_BOUND   = 6;   // broadcast register to SRAM write or lane, at most
    localparam int RESET_MIN         = 16;
    localparam int PARTITION_RESET   = 3;
    localparam int ELEMENT_PHASE     = PARTITION_RESET + LANE_DEPTH - 1;   // release to element 0 of the first turn

    // cycle counts of the top logic and interpolator chapters
    localparam int READY_AFTER_RESET = 3;   // first edge sampling rst_n high to scn_ready high
    localparam int COEF_RESET_DEPTH  = 3;   // rst_n sampled low to coefK_valid low
    localparam int REPLY_DEPTH       = 3;   // accepted to the earliest reply transfer
    localparam int ELEMENT_DEPTH     = 13;  // ELEM_WRITE accepted to the first coefficient with it
    localparam int COMMIT_DEPTH      = 3;   // COMMIT accepted to the window change
    localparam int START_DEPTH       = 3;   // RUN start accepted to the window clear
    localparam int CLEAR_DEPTH       = 6;   // UNDERRUN_CLR accepted to the bit clear of instance 0
    localparam int UNDERRUN_DEPTH    = 7;   // model edge of a clamped read to its bit set
    localparam int STATUS_DEPTH      = 2;   // underrun bit to STATUS
    localparam int RUN_FLAG_DEPTH    = 1;   // RUN accepted to the run flag
    localparam int GENERATOR_DEPTH   = 24;  // gsmp sampled to the broadcast register
    localparam int READ_DEPTH        = 3;   // drift register to the read inputs of the macros
    localparam int COLUMN_CYCLES     = 64;  // one column of a segment on gsmp
    localparam int SEGMENT_WORDS     = 768;
    localparam int SEGMENT_MACROS    = 12;

    // Depths that the specification leaves open. Each one is a bound that the
    // design must meet, and the bench accepts any cycle within it.
    localparam int SEGMENT_MIN       = 8192 - 64;   // grant or previous commit to commit
    localparam int GRANT_TO_COMMIT   = 8192 + 512;  // grant or previous commit to commit
    localparam int REPLY_QUEUE_MAX   = 64;          // packets taken while replies are held
    localparam int REPLY_WAIT_MAX    = 4000;
    localparam int READ_SLACK        = 2;           // reply to the evaluation of its value
    localparam int SETTLE_CYCLES     = 48;          // wait of the sequences after a write
    localparam int CYCLE_OFFSET_MAX  = 8;           // release to CYCLE = 0
    localparam int LAG_SLACK         = 4;           // crossing to the BUSY decision, either side
    localparam int WRITE_PAIR_LIMIT  = 16;          // one instance's write to the same word in the others
    localparam int STAMP_REACH       = 4096;        // segment start to its first word write, at most
    localparam int HISTORY           = 4096;
    localparam int ERROR_LIMIT       = 20;

    localparam int EVENT_NONE        = 0;
    localparam int EVENT_COMMIT      = 1;
    localparam int EVENT_CLEAR       = 2;

    // ========================================================================
    // Ports and design
    // ========================================================================
    logic        core_clk;
    logic        rst_n;
    logic        scn_valid;
    logic [63:0] scn_data;
    logic        scn_ready;
    logic        rpl_valid;
    logic [31:0] rpl_data;
    logic        rpl_ready;
    logic [15:0] coef0_i, coef1_i, coef2_i, coef3_i;
    logic [15:0] coef0_q, coef1_q, coef2_q, coef3_q;
    logic [4:0]  coef0_elem, coef1_elem, coef2_elem, coef3_elem;
    logic        coef0_valid, coef1_valid, coef2_valid, coef3_valid;
    logic        scan_en;
    logic [11:0] scan_in;
    logic [11:0] scan_out;

    tuba_sfg dut (
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .scn_valid   (scn_valid),
        .scn_data    (scn_data),
        .scn_ready   (scn_ready),
        .rpl_valid   (rpl_valid),
        .rpl_data    (rpl_data),
        .rpl_ready   (rpl_ready),
        .coef0_i     (coef0_i),
        .coef0_q     (coef0_q),
        .coef0_elem  (coef0_elem),
        .coef0_valid (coef0_valid),
        .coef1_i     (coef1_i),
        .coef1_q     (coef1_q),
        .coef1_elem  (coef1_elem),
        .coef1_valid (coef1_valid),
        .coef2_i     (coef2_i),
        .coef2_q     (coef2_q),
        .coef2_elem  (coef2_elem),
        .coef2_valid (coef2_valid),
        .coef3_i     (coef3_i),
        .coef3_q     (coef3_q),
        .coef3_elem  (coef3_elem),
        .coef3_valid (coef3_valid),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    logic [15:0] coef_i     [INSTANCES];
    logic [15:0] coef_q     [INSTANCES];
    logic [4:0]  coef_elem  [INSTANCES];
    logic        coef_valid [INSTANCES];

    assign coef_i[0]     = coef0_i;
    assign coef_i[1]     = coef1_i;
    assign coef_i[2]     = coef2_i;
    assign coef_i[3]     = coef3_i;
    assign coef_q[0]     = coef0_q;
    assign coef_q[1]     = coef1_q;
    assign coef_q[2]     = coef2_q;
    assign coef_q[3]     = coef3_q;
    assign coef_elem[0]  = coef0_elem;
    assign coef_elem[1]  = coef1_elem;
    assign coef_elem[2]  = coef2_elem;
    assign coef_elem[3]  = coef3_elem;
    assign coef_valid[0] = coef0_valid;
    assign coef_valid[1] = coef1_valid;
    assign coef_valid[2] = coef2_valid;
    assign coef_valid[3] = coef3_valid;

    // ========================================================================
    // Clock, edge count and watchdog
    // ========================================================================
    real     period_ns;
    realtime high_time;
    realtime low_time;
    longint  edge_count;
    longint  watchdog_edges;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.889;
        high_time = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
        low_time  = period_ns - high_time;
        core_clk  = 1'b0;
        forever begin
            #(low_time) core_clk = 1'b1;
            #(high_time) core_clk = 1'b0;
        end
    end

    initial edge_count = 0;

    always @(posedge core_clk)
        edge_count <= edge_count + 1;

    // ========================================================================
    // Random numbers
    // ========================================================================
    longint unsigned random_state;

    function automatic int unsigned random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[47:16];
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random_word() % (high - low + 1));
    endfunction

    // ========================================================================
    // Failure reporting
    // ========================================================================
    int error_count;

    // The broadcast checks at the end of a run are printed past the limit.
    function automatic void fail(string message, bit always_print = 0);
        error_count++;
        if (error_count <= ERROR_LIMIT || always_print)
            $display("ERROR edge %0d: %s", edge_count, message);
        if (error_count == ERROR_LIMIT)
            $display("ERROR limit reached, further errors are counted only");
    endfunction

    // ========================================================================
    // Model data
    // ========================================================================
    logic [31:0] model_points [MODEL_SEGMENTS * SEGMENT_POINTS];
    logic [31:0] table_words  [256];
    logic [31:0] seed_words   [1];
    bit          model_loaded;
    string       cases_path;

    function automatic bit file_exists(string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            return 0;
        $fclose(handle);
        return 1;
    endfunction

    task automatic load_model();
        string segments_file;
        string table_file;
        string seed_file;
        segments_file = {cases_path, "/segments.hex"};
        table_file    = {cases_path, "/power_law_table.hex"};
        seed_file     = {cases_path, "/seed.hex"};
        model_loaded  = 0;
        if (!file_exists(segments_file) || !file_exists(table_file) || !file_exists(seed_file)) begin
            fail($sformatf("model vectors missing in %s", cases_path));
            return;
        end
        for (int index = 0; index < MODEL_SEGMENTS * SEGMENT_POINTS; index++)
            model_points[index] = 'x;
        seed_words[0] = 'x;
        $readmemh(segments_file, model_points);
        $readmemh(table_file, table_words);
        $readmemh(seed_file, seed_words);
        if ($isunknown(model_points[MODEL_SEGMENTS * SEGMENT_POINTS - 1]) || $isunknown(seed_words[0]) ||
            $isunknown(table_words[255])) begin
            fail("model vectors incomplete");
            return;
        end
        model_loaded = 1;
    endtask

    // ========================================================================
    // Slot contents as the lanes see them
    // ========================================================================
    // One flat array, indexed slot x 3072 + row x 64 + column. Loops over it
    // run point by point, because nested loops are unrolled by Verilator and
    // make the bench slow to build.
    logic [31:0] shadow_point [SLOTS * SEGMENT_POINTS];
    bit          shadow_known [SLOTS * SEGMENT_POINTS];

    function automatic int point_index(int row, int column);
        return (row / SEGMENT_ROWS) * SEGMENT_POINTS + (row % SEGMENT_ROWS) * COLUMNS + column;
    endfunction

    function automatic void shadow_forget(int slot);
        for (int index = 0; index < SEGMENT_POINTS; index++)
            shadow_known[slot * SEGMENT_POINTS + index] = 0;
    endfunction

    function automatic void shadow_load_segment(int slot, int segment);
        if (segment >= MODEL_SEGMENTS || !model_loaded) begin
            shadow_forget(slot);
            return;
        end
        for (int index = 0; index < SEGMENT_POINTS; index++) begin
            shadow_point[slot * SEGMENT_POINTS + index] = model_points[segment * SEGMENT_POINTS + index];
            shadow_known[slot * SEGMENT_POINTS + index] = 1;
        end
    endfunction

    // word address and bank to the four points of a word
    function automatic void shadow_write_word(int slot, int bank, int address, logic [127:0] data, bit known);
        int row;
        int column;
        if (address >= 192)
            return;
        for (int point = 0; point < 4; point++) begin
            row    = 8 * (address % 6) + 2 * point + bank / 2;
            column = 2 * (address / 6) + bank % 2;
            shadow_point[slot * SEGMENT_POINTS + row * COLUMNS + column] = data[32 * point +: 32];
            shadow_known[slot * SEGMENT_POINTS + row * COLUMNS + column] = known;
        end
    endfunction

    // ========================================================================
    // Coefficient formula
    // ========================================================================
    function automatic bit row_committed(int row, int top);
        int slot;
        slot = row / SEGMENT_ROWS;
        return (slot == top) || (slot == (top + 2) % 3);
    endfunction

    // P00, P01, P10 and P11 after the clamp
    function automatic void corner_points(input int y8, input int x8, input int top,
                                          input int row_offset, input int column_offset,
                                          output int rows [4], output int columns [4],
                                          output int fraction_row, output int fraction_column,
                                          output bit clamp);
        int position_row;
        int position_column;
        int row;
        int row_next;
        int column;
        int column_next;

        position_row    = (y8 + row_offset) % ROW_SPAN;
        position_column = (x8 + column_offset) % COLUMN_SPAN;
        row             = position_row / 256;
        fraction_row    = position_row % 256;
        column          = position_column / 256;
        fraction_column = position_column % 256;
        column_next     = (column + 1) % COLUMNS;
        row_next        = (row + 1) % WINDOW_ROWS;
        clamp           = !(row_committed(row, top) && row_committed(row_next, top));
        if (clamp) begin
            row          = SEGMENT_ROWS * top + SEGMENT_ROWS - 2;
            row_next     = row + 1;
            fraction_row = 256;
        end

        rows[0]    = row;
        rows[1]    = row;
        rows[2]    = row_next;
        rows[3]    = row_next;
        columns[0] = column;
        columns[1] = column_next;
        columns[2] = column;
        columns[3] = column_next;
    endfunction

    function automatic void predict(input int y8, input int x8, input int top,
                                    input int row_offset, input int column_offset,
                                    output logic [15:0] value_i, output logic [15:0] value_q,
                                    output bit clamp, output bit known);
        int          fraction_row;
        int          fraction_column;
        int          rows    [4];
        int          columns [4];
        longint      weights [4];
        longint      sum_i;
        longint      sum_q;
        logic [31:0] point;

        corner_points(y8, x8, top, row_offset, column_offset, rows, columns, fraction_row, fraction_column, clamp);
        weights[0] = longint'(256 - fraction_row) * longint'(256 - fraction_column);
        weights[1] = longint'(256 - fraction_row) * longint'(fraction_column);
        weights[2] = longint'(fraction_row) * longint'(256 - fraction_column);
        weights[3] = longint'(fraction_row) * longint'(fraction_column);

        known = 1;
        sum_i = 32768;
        sum_q = 32768;
        for (int corner = 0; corner < 4; corner++) begin
            if (weights[corner] != 0) begin
                if (!shadow_known[point_index(rows[corner], columns[corner])])
                    known = 0;
                point = shadow_point[point_index(rows[corner], columns[corner])];
                sum_i += weights[corner] * longint'($signed(point[31:16]));
                sum_q += weights[corner] * longint'($signed(point[15:0]));
            end
        end
        value_i = 16'(sum_i >>> 16);
        value_q = 16'(sum_q >>> 16);
    endfunction

    // ========================================================================
    // Model state
    // ========================================================================
    typedef struct {
        int     count;
        int     newest;
        int     write_slot;
        bit     readable;
        longint total;
    } window_t;

    typedef struct {
        longint edge_number;
        int     row_velocity;
        int     column_velocity;
    } velocity_t;

    typedef struct {
        longint edge_number;
        longint position;
    } column_load_t;

    typedef struct {
        int     kind;
        longint accept;
        int     epoch;
        bit     model_data;
    } packet_event_t;

    typedef struct {
        longint edge_number;
        bit     run;
    } run_change_t;

    typedef struct {
        longint       accept;
        int           slot;
        int           bank;
        int           address;
        logic [127:0] data;
    } pattern_word_t;

    typedef struct {
        bit          valid;
        longint      edge_number;
        int          y8;
        int          x8;
        longint      crossings;
        logic [7:0]  status_low;
        logic [7:0]  status_high;
        longint      commits_low;
        longint      commits_high;
        bit          count_zero_low;
        bit          count_zero_high;
        bit          underrun         [INSTANCES];
        bit          underrun_unknown [INSTANCES];
        int          read_low;
        int          read_high;
    } snapshot_t;

    window_t         window;
    longint          y_position;
    longint          y_unwrapped;
    longint          x_position;
    int              row_velocity;
    int              column_velocity;
    velocity_t       velocity_queue [$];
    column_load_t    column_queue   [$];
    packet_event_t   packet_events  [$];
    longint          stop_queue     [$];
    run_change_t     run_queue      [$];
    pattern_word_t   pattern_words  [$];
    bit              run_at_model;

    // pending window event
    int              event_kind;
    longint          event_earliest;
    longint          event_latest;
    longint          event_accept;
    int              event_segment;
    int              event_epoch;
    longint          last_resolution;
    longint          last_commit;
    longint          last_commit_low;
    longint          high_streak;
    longint          held_open_edge;
    longint          boundary_edge [8];

    // generator as seen through the window
    bit              generator_running;
    int              generator_segment;
    longint          generator_grant;
    longint          generator_grant_low;
    longint          generator_start;
    longint          generator_start_low;
    int              start_epoch;
    int              stop_epoch;
    bit              generator_model_data;
    bit              event_model_data;
    bit              table_matches [256];
    logic [31:0]     seed_value;

    // element tables
    int              offset_row     [INSTANCES][32];
    int              offset_column  [INSTANCES][32];
    bit              pending_active [INSTANCES][32];
    int              pending_row    [INSTANCES][32];
    int              pending_column [INSTANCES][32];
    longint          pending_first  [INSTANCES][32];
    longint          pending_last   [INSTANCES][32];

    // underrun tracking in model edges
    longint          underrun_clear_accept;
    longint          underrun_definite_first [INSTANCES];
    longint          underrun_any_first      [INSTANCES];
    bit              underrun_bit            [INSTANCES];
    bit              underrun_unknown        [INSTANCES];
    longint          underrun_clears         [$];
    longint          clamp_count;

    // packet-order state
    bit              run_flag;
    bit              run_since_reset;
    longint          lag_refusals;
    longint          lag_accepts;
    int              elements;
    bit              elements_known;

    // snapshots for register reads
    snapshot_t       history [HISTORY];

    // model timing
    bit              model_active;
    longint          model_start;
    longint          model_edge_done;

    // counters
    longint          checked_coefficients;
    longint          checked_invalid;
    longint          unknown_coefficients;
    longint          checked_replies;
    longint          checked_registers;
    longint          error_replies;

    // ========================================================================
    // Window helpers
    // ========================================================================
    function automatic window_t window_commit(window_t state);
        window_t next;
        next            = state;
        next.newest     = state.write_slot;
        next.write_slot = (state.write_slot + 1) % 3;
        next.count      = state.count + 1;
        next.total      = state.total + 1;
        next.readable   = next.count >= 2;
        return next;
    endfunction

    function automatic window_t window_clear(window_t state);
        window_t next;
        next            = state;
        next.newest     = 0;
        next.write_slot = 0;
        next.count      = 0;
        next.readable   = 0;
        return next;
    endfunction

    function automatic window_t event_applied(window_t state);
        if (event_kind == EVENT_COMMIT)
            return window_commit(state);
        if (event_kind == EVENT_CLEAR)
            return window_clear(state);
        return state;
    endfunction

    // boundaries that Y has crossed since the last start or reset
    function automatic longint crossings_of(longint unwrapped);
        return unwrapped / (SEGMENT_ROWS * ROW_UNIT);
    endfunction

    function automatic bit window_lags(window_t state, longint crossings);
        return longint'(state.count) - crossings == 3;
    endfunction

    // upper slot of the readable window
    function automatic int window_top(window_t state, longint crossings);
        return window_lags(state, crossings) ? (state.newest + 2) % 3 : state.newest;
    endfunction

    // slots that the lanes read, one bit each
    function automatic int read_slots(window_t state, longint crossings);
        int top;
        if (!state.readable)
            return 0;
        top = window_top(state, crossings);
        return (1 << top) | (1 << ((top + 2) % 3));
    endfunction

    // Y waits in the last row of its segment while the next slot is the write slot
    function automatic bit row_hold(longint position, int write_slot);
        int row;
        row = int'(position >> 24);
        return (row % SEGMENT_ROWS == SEGMENT_ROWS - 1) && ((row / SEGMENT_ROWS + 1) % 3 == write_slot);
    endfunction

    function automatic logic [7:0] status_of(window_t state, bit run);
        logic [7:0] value;
        value      = '0;
        value[0]   = run;
        value[1]   = state.readable;
        value[3:2] = (state.count >= 2) ? 2'd2 : 2'(state.count);
        value[5:4] = 2'(state.newest);
        value[7:6] = 2'(state.write_slot);
        return value;
    endfunction

    // ========================================================================
    // Model reset
    // ========================================================================
    function automatic void model_reset(longint release_edge);
        window                = '{count: 0, newest: 0, write_slot: 0, readable: 0, total: 0};
        y_position            = 0;
        y_unwrapped           = 0;
        x_position            = 0;
        row_velocity          = 0;
        column_velocity       = 0;
        velocity_queue.delete();
        column_queue.delete();
        packet_events.delete();
        stop_queue.delete();
        run_queue.delete();
        run_at_model          = 0;
        event_kind            = EVENT_NONE;
        last_resolution       = release_edge;
        last_commit           = release_edge;
        last_commit_low       = release_edge;
        high_streak           = NEVER;
        held_open_edge        = NEVER;
        for (int index = 0; index < 8; index++)
            boundary_edge[index] = NEVER;
        generator_running     = 0;
        generator_segment     = 0;
        generator_grant       = NEVER;
        generator_grant_low   = NEVER;
        generator_start       = NEVER;
        generator_start_low   = NEVER;
        start_epoch           = 0;
        stop_epoch            = 0;
        for (int lane = 0; lane < INSTANCES; lane++) begin
            for (int element = 0; element < 32; element++) begin
                offset_row[lane][element]     = 0;
                offset_column[lane][element]  = 0;
                pending_active[lane][element] = 0;
            end
            underrun_definite_first[lane] = NEVER;
            underrun_any_first[lane]      = NEVER;
        end
        underrun_clear_accept = release_edge;
        underrun_clears.delete();
        for (int lane = 0; lane < INSTANCES; lane++) begin
            underrun_bit[lane]     = 0;
            underrun_unknown[lane] = 0;
        end
        first_run_accept      = NEVER;
        run_flag              = 0;
        run_since_reset       = 0;
        seed_value            = '0;
        pattern_words.delete();
        for (int index = 0; index < HISTORY; index++)
            history[index].valid = 0;
        model_start           = release_edge;
        model_edge_done       = release_edge - 1;
        model_active          = 1;
    endfunction

    // ========================================================================
    // Window events
    // ========================================================================
    function automatic void activate_event(longint model_edge);
        longint base;
        if (event_kind != EVENT_NONE)
            return;
        high_streak    = NEVER;
        held_open_edge = NEVER;
        if (packet_events.size() > 0) begin
            if (packet_events[0].accept >= model_edge)
                return;
            event_kind    = packet_events[0].kind;
            event_accept  = packet_events[0].accept;
            event_epoch   = packet_events[0].epoch;
            event_model_data = packet_events[0].model_data;
            event_segment = -1;
            void'(packet_events.pop_front());
            event_earliest = event_accept + (event_kind == EVENT_COMMIT ? COMMIT_DEPTH : START_DEPTH);
            event_latest   = event_earliest;
            return;
        end
        if (!generator_running || generator_grant == NEVER)
            return;
        // Bounds run from the earliest and the latest that the grant and the
        // previous commit can have been, since an unseen commit is taken late.
        base           = (generator_segment == 0) ? generator_grant_low
                       : (generator_grant_low > last_commit_low ? generator_grant_low : last_commit_low);
        event_earliest = base + SEGMENT_MIN;
        base           = (generator_segment == 0) ? generator_grant
                       : (generator_grant > last_commit ? generator_grant : last_commit);
        event_latest   = base + GRANT_TO_COMMIT;
        event_kind     = EVENT_COMMIT;
        event_segment  = generator_segment;
        event_accept   = -1;
        if (generator_model_data)
            shadow_load_segment(generator_segment % 3, generator_segment);
        else
            shadow_forget(generator_segment % 3);
    endfunction

    function automatic void resolve_event(longint model_edge, bit observed);
        longint low;
        low = (high_streak != NEVER) ? high_streak : model_edge;
        if (event_kind == EVENT_COMMIT) begin
            window          = window_commit(window);
            last_commit     = model_edge;
            last_commit_low = low;
            // The commit releases a held Y, and the bench takes a generator
            // commit only when the coefficients show it.
            if (event_segment >= 0 && held_open_edge < model_edge)
                fail($sformatf("bench: Y held from edge %0d while a generator commit was open, release edge unknown",
                               held_open_edge));
            if (event_segment >= 0) begin
                generator_segment++;
                generator_grant     = (generator_segment <= 2) ? generator_start : NEVER;
                generator_grant_low = (generator_segment <= 2) ? generator_start_low : NEVER;
            end
        end
        else if (event_kind == EVENT_CLEAR) begin
            window      = window_clear(window);
            y_position  = 0;
            y_unwrapped = 0;
            x_position  = 0;
            for (int index = 0; index < 8; index++)
                boundary_edge[index] = NEVER;
            if (stop_epoch < event_epoch) begin
                generator_running    = 1;
                generator_model_data = event_model_data;
                generator_segment    = 0;
                generator_start      = model_edge;
                generator_grant      = model_edge;
                generator_start_low  = low;
                generator_grant_low  = low;
            end
            else
                shadow_forget(window.write_slot);
        end
        last_resolution = model_edge;
        event_kind      = EVENT_NONE;
        held_open_edge  = NEVER;
    endfunction

    // ========================================================================
    // SRAM reads of one edge
    // ========================================================================
    // The read inputs of the macros are sampled READ_DEPTH edges after the
    // lane's drift register loads, so each lane's reads at edge t - 5 carry the
    // position and element of the coefficient that leaves at edge t. Every
    // readable cycle reads one macro of each parity bank.
    typedef struct {
        longint edge_number;
        int     slot;
        int     bank;
        int     address;
    } sram_read_t;

    sram_read_t instance_reads [INSTANCES][$];
    int         lane_read_count   [INSTANCES];
    bit         lane_read_double  [INSTANCES];
    int         lane_read_slot    [INSTANCES][4];
    int         lane_read_address [INSTANCES][4];
    longint     checked_reads;

    function automatic void take_reads(longint read_edge);
        sram_read_t entry;
        for (int lane = 0; lane < INSTANCES; lane++) begin
            lane_read_count[lane]  = 0;
            lane_read_double[lane] = 0;
            for (int bank = 0; bank < 4; bank++)
                lane_read_slot[lane][bank] = -1;
            while (instance_reads[lane].size() > 0 && instance_reads[lane][0].edge_number < read_edge)
                void'(instance_reads[lane].pop_front());
            while (instance_reads[lane].size() > 0 && instance_reads[lane][0].edge_number == read_edge) begin
                entry = instance_reads[lane].pop_front();
                lane_read_count[lane]++;
                if (lane_read_slot[lane][entry.bank] >= 0)
                    lane_read_double[lane] = 1;
                lane_read_slot[lane][entry.bank]    = entry.slot;
                lane_read_address[lane][entry.bank] = entry.address;
            end
        end
    endfunction

    // the lane's reads against one position, window top and element offsets
    function automatic bit reads_fit(int lane, bit readable, int y8, int x8, int top, int row_offset,
                                     int column_offset);
        int rows    [4];
        int columns [4];
        int fraction_row;
        int fraction_column;
        int bank;
        bit clamp;
        if (!readable)
            return lane_read_count[lane] == 0;
        if (lane_read_count[lane] != 4 || lane_read_double[lane])
            return 0;
        corner_points(y8, x8, top, row_offset, column_offset, rows, columns, fraction_row, fraction_column, clamp);
        for (int corner = 0; corner < 4; corner++) begin
            bank = 2 * (rows[corner] % 2) + columns[corner] % 2;
            if (lane_read_slot[lane][bank] != rows[corner] / SEGMENT_ROWS ||
                lane_read_address[lane][bank] != (columns[corner] / 2) * 6 + (rows[corner] % SEGMENT_ROWS) / 8)
                return 0;
        end
        return 1;
    endfunction

    function automatic string reads_text(int lane);
        string text;
        text = $sformatf("%0d reads", lane_read_count[lane]);
        for (int bank = 0; bank < 4; bank++)
            if (lane_read_slot[lane][bank] >= 0)
                text = {text, $sformatf(", bank %0d slot %0d address %0d", bank, lane_read_slot[lane][bank],
                                        lane_read_address[lane][bank])};
        return text;
    endfunction

    // ========================================================================
    // Coefficient check for one model edge
    // ========================================================================
    bit     measure_active;
    bit     measure_started;
    longint measure_accept;
    int     measure_x_old;
    int     measure_x_new;
    longint measure_first      [INSTANCES];
    longint measure_read_first [INSTANCES];

    task automatic model_step(longint model_edge, longint output_edge);
        window_t     low;
        window_t     high;
        bit          alternative;
        bit          readable_before;
        bit          row_held;
        bit          column_loaded;
        int          y8;
        int          x8;
        longint      crossings;
        int          element [INSTANCES];
        bit          pending [INSTANCES];
        bit          match   [INSTANCES][2][2];
        bit          clamp   [INSTANCES][2][2];
        bit          known   [INSTANCES][2][2];
        logic [15:0] value_i [INSTANCES][2][2];
        logic [15:0] value_q [INSTANCES][2][2];
        bit          low_fits;
        bit          high_fits;
        bit          high_valid;
        int          chosen;
        bit          use_low;
        bit          use_high;
        bit          fits_old;
        bit          fits_new;
        bit          any_clamp;
        bit          all_clamp;
        bit          any_known;
        bit          read_fits;
        int          row_offset;
        int          column_offset;
        window_t     state;
        snapshot_t   snapshot;

        // PATTERN words, which go only into a slot that the lanes do not read
        while (pattern_words.size() > 0 && pattern_words[0].accept <= model_edge) begin
            shadow_write_word(pattern_words[0].slot, pattern_words[0].bank, pattern_words[0].address,
                              pattern_words[0].data, 1);
            void'(pattern_words.pop_front());
        end

        // velocities and run flag due at this edge
        while (velocity_queue.size() > 0 && velocity_queue[0].edge_number <= model_edge) begin
            row_velocity    = velocity_queue[0].row_velocity;
            column_velocity = velocity_queue[0].column_velocity;
            void'(velocity_queue.pop_front());
        end
        while (run_queue.size() > 0 && run_queue[0].edge_number <= model_edge) begin
            run_at_model = run_queue[0].run;
            void'(run_queue.pop_front());
        end

        // drift
        readable_before = window.readable;
        column_loaded   = 0;
        row_held        = readable_before && row_hold(y_position, window.write_slot);
        if (row_held && event_kind == EVENT_COMMIT && event_segment >= 0 && model_edge >= event_earliest &&
            held_open_edge == NEVER)
            held_open_edge = model_edge;
        if (readable_before && !row_held) begin
            y_position  = (y_position + longint'(row_velocity)) % Y_SPAN;
            y_unwrapped = y_unwrapped + longint'(row_velocity);
        end
        while (column_queue.size() > 0 && column_queue[0].edge_number <= model_edge) begin
            x_position    = column_queue[0].position;
            column_loaded = 1;
            void'(column_queue.pop_front());
        end
        if (readable_before && !column_loaded)
            x_position = (x_position + longint'(column_velocity) + X_SPAN) % X_SPAN;

        // generator stop
        while (stop_queue.size() > 0 && stop_queue[0] <= model_edge) begin
            if (generator_running) begin
                generator_running = 0;
                shadow_forget(window.write_slot);
                if (event_kind == EVENT_COMMIT && event_segment >= 0) begin
                    event_kind     = EVENT_NONE;
                    held_open_edge = NEVER;
                end
            end
            void'(stop_queue.pop_front());
        end

        // grant of segment k once Y has crossed k - 2 boundaries
        if (generator_running && generator_segment >= 3 && generator_grant == NEVER &&
            y_unwrapped >= longint'(generator_segment - 2) * SEGMENT_ROWS * ROW_UNIT) begin
            generator_grant     = model_edge;
            generator_grant_low = model_edge;
        end

        // window candidates
        activate_event(model_edge);
        if (event_kind != EVENT_NONE && model_edge >= event_latest)
            resolve_event(model_edge, 0);
        alternative = (event_kind != EVENT_NONE) && (model_edge >= event_earliest);
        low         = window;
        high        = alternative ? event_applied(window) : window;
        y8          = int'(y_position >> 16);
        x8          = int'(x_position >> 16);
        crossings   = crossings_of(y_unwrapped);
        if (crossings > 0 && crossings < 8 && boundary_edge[crossings] == NEVER)
            boundary_edge[crossings] = model_edge;

        // predictions
        for (int lane = 0; lane < INSTANCES; lane++) begin
            element[lane] = elem_locked ? elem_expected : int'(coef_elem[lane]);
            pending[lane] = 0;
            if (pending_active[lane][element[lane]]) begin
                if (output_edge > pending_last[lane][element[lane]]) begin
                    offset_row[lane][element[lane]]     = pending_row[lane][element[lane]];
                    offset_column[lane][element[lane]]  = pending_column[lane][element[lane]];
                    pending_active[lane][element[lane]] = 0;
                end
                else if (output_edge >= pending_first[lane][element[lane]])
                    pending[lane] = 1;
            end
            for (int choice = 0; choice < 2; choice++) begin
                state = choice ? high : low;
                for (int version = 0; version < 2; version++) begin
                    row_offset    = version ? pending_row[lane][element[lane]]
                                            : offset_row[lane][element[lane]];
                    column_offset = version ? pending_column[lane][element[lane]]
                                            : offset_column[lane][element[lane]];
                    clamp[lane][choice][version] = 0;
                    known[lane][choice][version] = 0;
                    if (!state.readable)
                        match[lane][choice][version] = !coef_valid[lane];
                    else begin
                        predict(y8, x8, window_top(state, crossings), row_offset, column_offset,
                                value_i[lane][choice][version], value_q[lane][choice][version],
                                clamp[lane][choice][version], known[lane][choice][version]);
                        match[lane][choice][version] = coef_valid[lane] &&
                            (!known[lane][choice][version] ||
                             (coef_i[lane] === value_i[lane][choice][version] &&
                              coef_q[lane] === value_q[lane][choice][version]));
                    end
                    if (version == 1 && !pending[lane])
                        match[lane][choice][version] = 0;
                end
                if (choice == 1 && !alternative) begin
                    match[lane][1][0] = 0;
                    match[lane][1][1] = 0;
                end
            end
        end

        // window decision, common to every lane
        low_fits   = 1;
        high_fits  = alternative;
        high_valid = alternative;
        for (int lane = 0; lane < INSTANCES; lane++) begin
            if (!(match[lane][0][0] || match[lane][0][1]))
                low_fits = 0;
            if (!(match[lane][1][0] || match[lane][1][1]))
                high_fits = 0;
            if (coef_valid[lane] !== high.readable || coef_valid[lane] === low.readable)
                high_valid = 0;
        end
        if (alternative && (high_fits || high_valid)) begin
            if (high_streak == NEVER)
                high_streak = model_edge;
        end
        else
            high_streak = NEVER;
        use_low  = 1;
        use_high = 0;
        if (!low_fits && (high_fits || high_valid)) begin
            resolve_event(model_edge, 1);
            use_low  = 0;
            use_high = 1;
        end
        else if (low_fits && high_fits)
            use_high = 1;

        // A mismatch is reported against the window that the valid bits show.
        if (!low_fits && !high_fits) begin
            chosen = use_high ? 1 : 0;
            state  = use_high ? high : low;
            for (int lane = 0; lane < INSTANCES; lane++)
                if (!(match[lane][chosen][0] || match[lane][chosen][1]))
                    fail($sformatf("coef%0d edge %0d element %0d: expected valid %0d i %0d q %0d, seen valid %0d i %0d q %0d (Y %0d X %0d top %0d offsets %0d %0d%s)",
                                   lane, output_edge, element[lane], state.readable,
                                   $signed(value_i[lane][chosen][0]), $signed(value_q[lane][chosen][0]),
                                   coef_valid[lane], $signed(coef_i[lane]), $signed(coef_q[lane]),
                                   y8, x8, window_top(state, crossings), offset_row[lane][element[lane]],
                                   offset_column[lane][element[lane]],
                                   clamp[lane][chosen][0] ? ", clamped" : ""));
        end

        // SRAM reads, against the window and offsets that the coefficients allow
        take_reads(output_edge - (LANE_DEPTH - READ_DEPTH));
        for (int lane = 0; lane < INSTANCES; lane++) begin
            read_fits = 0;
            for (int choice = 0; choice < 2; choice++)
                for (int version = 0; version < 2; version++)
                    if (((choice == 0 && use_low) || (choice == 1 && use_high)) && (version == 0 || pending[lane])) begin
                        state         = choice ? high : low;
                        row_offset    = version ? pending_row[lane][element[lane]] : offset_row[lane][element[lane]];
                        column_offset = version ? pending_column[lane][element[lane]]
                                                : offset_column[lane][element[lane]];
                        if (reads_fit(lane, state.readable, y8, x8, window_top(state, crossings), row_offset,
                                      column_offset))
                            read_fits = 1;
                    end
            if (read_fits)
                checked_reads += lane_read_count[lane];
            else begin
                state = use_high ? high : low;
                fail($sformatf("instance %0d SRAM reads at edge %0d (%s) do not fit element %0d at Y %0d X %0d top %0d, readable %0d",
                               lane, output_edge - (LANE_DEPTH - READ_DEPTH), reads_text(lane), element[lane], y8, x8,
                               window_top(state, crossings), state.readable));
            end
        end

        // offsets, counts and underrun per lane
        for (int lane = 0; lane < INSTANCES; lane++) begin
            fits_old = (use_low && match[lane][0][0]) || (use_high && match[lane][1][0]);
            fits_new = (use_low && match[lane][0][1]) || (use_high && match[lane][1][1]);
            if (pending[lane] && !fits_old && fits_new) begin
                offset_row[lane][element[lane]]     = pending_row[lane][element[lane]];
                offset_column[lane][element[lane]]  = pending_column[lane][element[lane]];
                pending_active[lane][element[lane]] = 0;
            end
            any_clamp = 0;
            all_clamp = 1;
            any_known = 0;
            for (int choice = 0; choice < 2; choice++)
                for (int version = 0; version < 2; version++)
                    if (match[lane][choice][version] && ((choice == 0 && use_low) || (choice == 1 && use_high))) begin
                        state = choice ? high : low;
                        if (state.readable && clamp[lane][choice][version])
                            any_clamp = 1;
                        else
                            all_clamp = 0;
                        if (state.readable && known[lane][choice][version])
                            any_known = 1;
                    end
            if (coef_valid[lane] && any_known)
                checked_coefficients++;
            else if (coef_valid[lane])
                unknown_coefficients++;
            else
                checked_invalid++;
            if (any_clamp) begin
                clamp_count++;
                if (model_edge > underrun_clear_accept - 8 && underrun_any_first[lane] == NEVER) begin
                    underrun_any_first[lane] = model_edge;
                    $display("NOTE first clamped read of instance %0d at edge %0d: element %0d, Y %0d, offset %0d, top slot %0d",
                             lane, output_edge, element[lane], y8, offset_row[lane][element[lane]],
                             window_top(use_high ? high : low, crossings));
                end
                if (all_clamp && underrun_definite_first[lane] == NEVER)
                    underrun_definite_first[lane] = model_edge;
            end

            // The clear of instance k and a clamped read meet on the bit at model
            // edge accept - 1 + k, and the read wins.
            foreach (underrun_clears[index])
                if (underrun_clears[index] + CLEAR_DEPTH + lane - UNDERRUN_DEPTH == model_edge) begin
                    underrun_bit[lane]     = 0;
                    underrun_unknown[lane] = 0;
                end
            if (any_clamp && all_clamp)
                underrun_bit[lane] = 1;
            else if (any_clamp && !underrun_bit[lane])
                underrun_unknown[lane] = 1;
            snapshot.underrun[lane]         = underrun_bit[lane];
            snapshot.underrun_unknown[lane] = underrun_unknown[lane];
        end
        while (underrun_clears.size() > 0 && underrun_clears[0] + CLEAR_DEPTH + INSTANCES - UNDERRUN_DEPTH < model_edge)
            void'(underrun_clears.pop_front());

        // broadcast step measurement
        if (measure_active && output_edge > measure_accept)
            measure_step(output_edge, y8, element, window_top(low, crossings));

        // snapshot for register reads
        snapshot.valid           = 1;
        snapshot.edge_number     = model_edge;
        snapshot.y8              = int'(y_position >> 16);
        snapshot.x8              = int'(x_position >> 16);
        snapshot.crossings       = crossings;
        snapshot.status_low      = status_of(window, run_at_model);
        snapshot.commits_low     = window.total;
        snapshot.count_zero_low  = window.count == 0;
        state                    = (event_kind != EVENT_NONE && model_edge >= event_earliest) ? event_applied(window) : window;
        snapshot.status_high     = status_of(state, run_at_model);
        snapshot.commits_high    = state.total;
        snapshot.count_zero_high = state.count == 0;
        snapshot.read_low        = read_slots(window, crossings);
        snapshot.read_high       = read_slots(state, crossings);
        history[model_edge % HISTORY] = snapshot;
        model_edge_done               = model_edge;
        check_write_slots(model_edge);
    endtask

    // Timing of a column step from the scenario port to the SRAM reads and
    // the coefficient stream of each instance. Column velocity is zero during
    // the step, so only the load moves X.
    function automatic void measure_step(longint output_edge, int y8, int element [INSTANCES], int top);
        logic [15:0] old_i;
        logic [15:0] old_q;
        logic [15:0] new_i;
        logic [15:0] new_q;
        bit          clamp;
        bit          known_old;
        bit          known_new;
        for (int lane = 0; lane < INSTANCES; lane++) begin
            if (measure_read_first[lane] == NEVER &&
                reads_fit(lane, 1, y8, measure_x_new, top, offset_row[lane][element[lane]],
                          offset_column[lane][element[lane]]) &&
                !reads_fit(lane, 1, y8, measure_x_old, top, offset_row[lane][element[lane]],
                           offset_column[lane][element[lane]]))
                measure_read_first[lane] = output_edge - (LANE_DEPTH - READ_DEPTH);
            if (measure_first[lane] != NEVER)
                continue;
            predict(y8, measure_x_old, top, offset_row[lane][element[lane]],
                    offset_column[lane][element[lane]], old_i, old_q, clamp, known_old);
            predict(y8, measure_x_new, top, offset_row[lane][element[lane]],
                    offset_column[lane][element[lane]], new_i, new_q, clamp, known_new);
            if (known_old && known_new && {old_i, old_q} != {new_i, new_q} &&
                coef_valid[lane] && {coef_i[lane], coef_q[lane]} == {new_i, new_q})
                measure_first[lane] = output_edge;
        end
        if (output_edge > measure_accept + 64)
            measure_active = 0;
    endfunction

    // ========================================================================
    // Register reads
    // ========================================================================
    typedef struct {
        int          address;
        longint      accept;
        longint      reply;
        logic [31:0] value;
    } read_check_t;

    typedef struct {
        logic [31:0] word;
        bit          is_value;
        int          address;
        longint      accept;
    } reply_t;

    read_check_t read_checks  [$];
    read_check_t read_log     [$];
    reply_t      reply_queue  [$];
    longint      cycle_base_low;
    longint      cycle_base_high;
    longint      first_run_accept;
    longint      dropped_reads;

    function automatic void evaluate_read(read_check_t check);
        bit     found;
        longint first;
        longint last;
        longint low;
        longint high;
        int     index;
        bit     bit_value;

        checked_registers++;
        first = check.accept;
        last  = check.accept;
        found = 0;
        case (check.address)
            REG_ID: begin
                if (check.value !== ID_VALUE)
                    fail($sformatf("ID read %h, expected %h", check.value, ID_VALUE));
            end
            REG_ELEMENTS: begin
                if (check.value < 12 || check.value > 24 || check.value != elements)
                    fail($sformatf("ELEMENTS read %0d, expected one value from 12 to 24 (%0d)", check.value, elements));
            end
            REG_STATUS: begin
                for (longint edge_number = first; edge_number <= last; edge_number++) begin
                    index = int'(edge_number % HISTORY);
                    if (!history[index].valid || history[index].edge_number != edge_number)
                        continue;
                    if (check.value[7:0] == history[index].status_low ||
                        (history[index].count_zero_low && check.value[7:6] == history[index].status_low[7:6] &&
                         check.value[3:0] == history[index].status_low[3:0]))
                        found = 1;
                    if (check.value[7:0] == history[index].status_high ||
                        (history[index].count_zero_high && check.value[7:6] == history[index].status_high[7:6] &&
                         check.value[3:0] == history[index].status_high[3:0]))
                        found = 1;
                end
                if (!found)
                    fail($sformatf("STATUS read %h at edges %0d to %0d, window or run field not as modelled (expected %h)",
                                   check.value, check.accept, check.reply,
                                   history[int'(check.accept % HISTORY)].status_low));
                if (check.value[31:12] != 0)
                    fail($sformatf("STATUS read %h has unnamed bits set", check.value));
                // underrun bits as left by the reads of edge a - 9
                index = int'((check.accept - UNDERRUN_DEPTH - STATUS_DEPTH) % HISTORY);
                if (history[index].valid && history[index].edge_number == check.accept - UNDERRUN_DEPTH - STATUS_DEPTH)
                    for (int lane = 0; lane < INSTANCES; lane++) begin
                        bit_value = check.value[8 + lane];
                        if (!history[index].underrun_unknown[lane] && bit_value != history[index].underrun[lane])
                            fail($sformatf("STATUS underrun bit of instance %0d is %0d at edge %0d, expected %0d",
                                           lane, bit_value, check.accept, history[index].underrun[lane]));
                    end
            end
            REG_CYCLE: begin
                low  = check.accept - longint'(check.value);
                high = low;
                if (low > cycle_base_low)
                    cycle_base_low = low;
                if (high < cycle_base_high)
                    cycle_base_high = high;
                if (cycle_base_low > cycle_base_high)
                    fail($sformatf("CYCLE read %0d at edges %0d to %0d does not count edges since reset",
                                   check.value, check.accept, check.reply));
            end
            REG_COMMITS: begin
                for (longint edge_number = first; edge_number <= last; edge_number++) begin
                    index = int'(edge_number % HISTORY);
                    if (!history[index].valid || history[index].edge_number != edge_number)
                        continue;
                    if (check.value == history[index].commits_low || check.value == history[index].commits_high)
                        found = 1;
                end
                if (!found)
                    fail($sformatf("COMMITS read %0d, expected %0d", check.value,
                                   history[int'(check.accept % HISTORY)].commits_low));
            end
            REG_START_STAMP: begin
                // a start clears the stamp, so 0 is taken as no segment yet
                if (check.value != 0 && longint'(check.value) + cycle_base_low > check.reply)
                    fail($sformatf("START_STAMP %0d lies after the read", check.value));
                if (check.value != 0 && longint'(check.value) + cycle_base_high < first_run_accept)
                    fail($sformatf("START_STAMP %0d lies before the first start", check.value));
                if (!run_since_reset && check.value != 0)
                    fail($sformatf("START_STAMP %0d before any start", check.value));
            end
            REG_SEGMENT_PERIOD: begin
                if (!run_since_reset && check.value != 0)
                    fail($sformatf("SEGMENT_PERIOD %0d before any segment started", check.value));
            end
            // the broadcast register holds the position of the edge before
            REG_ROW_POSITION, REG_COLUMN_POSITION: begin
                for (longint edge_number = first - 1; edge_number <= last - 1; edge_number++) begin
                    index = int'(edge_number % HISTORY);
                    if (!history[index].valid || history[index].edge_number != edge_number)
                        continue;
                    if (check.value == longint'(check.address == REG_ROW_POSITION ? history[index].y8 : history[index].x8))
                        found = 1;
                end
                if (!found)
                    fail($sformatf("%s read %0d, expected %0d",
                                   check.address == REG_ROW_POSITION ? "ROW_POSITION" : "COLUMN_POSITION",
                                   check.value,
                                   check.address == REG_ROW_POSITION ? history[int'(check.accept % HISTORY)].y8
                                                                     : history[int'(check.accept % HISTORY)].x8));
            end
            default: fail($sformatf("read of address %0d answered with a value", check.address));
        endcase
    endfunction

    function automatic void evaluate_reads(longint model_edge);
        while (read_checks.size() > 0 && read_checks[0].reply + READ_SLACK <= model_edge) begin
            evaluate_read(read_checks[0]);
            void'(read_checks.pop_front());
        end
    endfunction

    // ========================================================================
    // SRAM write log
    // ========================================================================
    // Every fakeram_256x128 model logs its writes in sram_access_log. The
    // bench pairs the writes of the four instances, matches each word with
    // the PATTERN word or generator word that should have made it, and times
    // it from the edge at which that word was in the broadcast register.
    localparam int MACRO_GENERATOR = -1;
    localparam int MACRO_UNKNOWN   = -2;

    typedef struct {
        longint       edge_number;
        int           slot;
        int           bank;
        int           address;
        logic [127:0] data;
    } sram_write_t;

    typedef struct {
        longint       edges [INSTANCES];
        int           slot;
        int           bank;
        int           address;
        logic [127:0] data;
    } word_write_t;

    typedef struct {
        longint accept;
        longint last_write;
        bit     model_data;
        int     segment;
        int     word;
    } generator_run_t;

    typedef struct {
        longint first_edge;
        int     number;
    } generator_segment_t;

    typedef struct {
        longint edges [INSTANCES];
        int     offset;
        int     segment;
    } generator_word_t;

    typedef struct {
        longint first_edge;
        longint last_edge;
        int     slot;
    } slot_check_t;

    int                 macro_instance [$];
    int                 macro_slot     [$];
    int                 macro_bank     [$];
    sram_write_t        instance_writes [INSTANCES][$];
    pattern_word_t      expected_patterns [$];
    generator_run_t     write_runs [$];
    generator_segment_t generator_segments [$];
    generator_word_t    generator_words [$];
    slot_check_t        slot_checks [$];
    realtime            last_collect_time;
    bit                 write_check_active;
    longint             generator_internal_writes;
    longint             tile_words;
    longint             pattern_words_timed;
    longint             generator_words_seen;
    longint             generator_words_modelled;
    longint             generator_words_timed;
    longint             generator_words_untimed;
    int                 tile_latency_worst;
    int                 tile_skew_worst;
    int                 tile_latency_low  [INSTANCES];
    int                 tile_latency_high [INSTANCES];
    longint             segment_written [16];

    function automatic bit has_text(string text, string key);
        for (int index = 0; index + key.len() <= text.len(); index++)
            if (text.substr(index, index + key.len() - 1) == key)
                return 1;
        return 0;
    endfunction

    // Number written after key, or -1. Netlists escape the generate names,
    // so brackets, underscores, dots and backslashes may stand in between.
    function automatic int number_after(string text, string key);
        int position;
        int value;
        position = -1;
        for (int index = 0; index + key.len() <= text.len(); index++)
            if (position < 0 && text.substr(index, index + key.len() - 1) == key)
                position = index + key.len();
        if (position < 0)
            return -1;
        while (position < text.len() && (text[position] == "[" || text[position] == "_" ||
                                         text[position] == "." || text[position] == "\\"))
            position++;
        value = -1;
        while (position < text.len() && text[position] >= "0" && text[position] <= "9") begin
            value = (value < 0 ? 0 : 10 * value) + int'(text[position] - "0");
            position++;
        end
        return value;
    endfunction

    // instance, slot and bank of each macro from its own path
    function automatic void attribute_macros();
        string name;
        int    lane;
        int    macro;
        for (int identity = macro_instance.size(); identity < sram_access_log::macro_name.size(); identity++) begin
            name  = sram_access_log::macro_name[identity];
            lane  = number_after(name, "u_interp");
            macro = number_after(name, "bank_macro");
            if (lane >= 0 && lane < INSTANCES && macro >= 0 && macro < SEGMENT_MACROS) begin
                macro_instance.push_back(lane);
                macro_slot.push_back(macro / 4);
                macro_bank.push_back(macro % 4);
            end
            else begin
                macro_instance.push_back(lane < 0 && has_text(name, "u_gen") ? MACRO_GENERATOR : MACRO_UNKNOWN);
                macro_slot.push_back(-1);
                macro_bank.push_back(-1);
            end
        end
    endfunction

    function automatic void check_macro_map();
        int count [INSTANCES][SLOTS][4];
        int found;
        attribute_macros();
        found = 0;
        for (int lane = 0; lane < INSTANCES; lane++)
            for (int slot = 0; slot < SLOTS; slot++)
                for (int bank = 0; bank < 4; bank++)
                    count[lane][slot][bank] = 0;
        foreach (macro_instance[identity])
            if (macro_instance[identity] >= 0) begin
                count[macro_instance[identity]][macro_slot[identity]][macro_bank[identity]]++;
                found++;
            end
            else if (macro_instance[identity] == MACRO_UNKNOWN)
                fail($sformatf("SRAM macro %s cannot be attributed to an instance, slot and bank",
                               sram_access_log::macro_name[identity]));
        for (int lane = 0; lane < INSTANCES; lane++)
            for (int slot = 0; slot < SLOTS; slot++)
                for (int bank = 0; bank < 4; bank++)
                    if (count[lane][slot][bank] != 1)
                        fail($sformatf("%0d SRAM macros found for instance %0d slot %0d bank %0d", count[lane][slot][bank],
                                       lane, slot, bank));
        $display("SRAM macros: %0d segment banks in the four instances, %0d in all", found, macro_instance.size());
    endfunction

    // writes of the edge before this negative edge
    function automatic void collect_writes(longint t);
        int           identity;
        realtime      stamp;
        int           address;
        logic [127:0] data;
        sram_write_t  entry;
        attribute_macros();
        if (!write_check_active && reset_seen && t > reset_low_edge + PARTITION_RESET)
            write_check_active = 1;
        while (sram_access_log::write_macro.size() > 0) begin
            identity = sram_access_log::write_macro.pop_front();
            stamp    = sram_access_log::write_time.pop_front();
            address  = int'(sram_access_log::write_address.pop_front());
            data     = sram_access_log::write_data.pop_front();
            if (identity < 0 || identity >= macro_instance.size() || macro_instance[identity] == MACRO_UNKNOWN) begin
                fail($sformatf("SRAM write at %0t cannot be attributed: %s", stamp,
                               (identity >= 0 && identity < macro_instance.size()) ? sram_access_log::macro_name[identity]
                                                                                   : "no macro of that number"));
                continue;
            end
            if (macro_instance[identity] == MACRO_GENERATOR) begin
                generator_internal_writes++;
                continue;
            end
            if (!write_check_active)
                continue;
            if (stamp <= last_collect_time || stamp > $realtime)
                fail($sformatf("bench: SRAM write logged at %0t, outside the cycle before edge %0d ended", stamp, t));
            entry.edge_number = t;
            entry.slot        = macro_slot[identity];
            entry.bank        = macro_bank[identity];
            entry.address     = address;
            entry.data        = data;
            instance_writes[macro_instance[identity]].push_back(entry);
        end
        last_collect_time = $realtime;
        pair_writes(t);

        // reads of the segment banks, for the lanes' check
        while (sram_access_log::read_macro.size() > 0) begin
            identity = sram_access_log::read_macro.pop_front();
            address  = int'(sram_access_log::read_address.pop_front());
            if (identity < 0 || identity >= macro_instance.size() || macro_instance[identity] == MACRO_UNKNOWN) begin
                fail($sformatf("SRAM read before edge %0d cannot be attributed", t));
                continue;
            end
            if (macro_instance[identity] == MACRO_GENERATOR || !model_active)
                continue;
            instance_reads[macro_instance[identity]].push_back('{edge_number: t, slot: macro_slot[identity],
                                                                bank: macro_bank[identity], address: address});
        end
    endfunction

    // one word in all four instances, in the order of their writes
    function automatic void pair_writes(longint t);
        word_write_t word;
        sram_write_t entry;
        bit          complete;
        while (1) begin
            complete = 1;
            for (int lane = 0; lane < INSTANCES; lane++)
                if (instance_writes[lane].size() == 0)
                    complete = 0;
            if (!complete)
                break;
            word.slot    = instance_writes[0][0].slot;
            word.bank    = instance_writes[0][0].bank;
            word.address = instance_writes[0][0].address;
            word.data    = instance_writes[0][0].data;
            for (int lane = 0; lane < INSTANCES; lane++) begin
                entry            = instance_writes[lane].pop_front();
                word.edges[lane] = entry.edge_number;
                if (entry.slot != word.slot || entry.bank != word.bank || entry.address != word.address ||
                    entry.data !== word.data)
                    fail($sformatf("instance %0d wrote slot %0d bank %0d address %0d at edge %0d, instance 0 slot %0d bank %0d address %0d at edge %0d",
                                   lane, entry.slot, entry.bank, entry.address, entry.edge_number, word.slot, word.bank,
                                   word.address, word.edges[0]));
            end
            classify_write(word);
        end
        for (int lane = 0; lane < INSTANCES; lane++)
            while (instance_writes[lane].size() > 0 && instance_writes[lane][0].edge_number + WRITE_PAIR_LIMIT < t) begin
                entry = instance_writes[lane].pop_front();
                fail($sformatf("slot %0d bank %0d address %0d written at edge %0d in instance %0d and not in every other instance",
                               entry.slot, entry.bank, entry.address, entry.edge_number, lane));
            end
        while (expected_patterns.size() > 0 &&
               expected_patterns[0].accept + PATTERN_DEPTH + TILE_WRITE_DEPTH + WRITE_PAIR_LIMIT < t) begin
            fail($sformatf("PATTERN word accepted at edge %0d (slot %0d bank %0d address %0d) never written",
                           expected_patterns[0].accept, expected_patterns[0].slot, expected_patterns[0].bank,
                           expected_patterns[0].address));
            void'(expected_patterns.pop_front());
        end
    endfunction

    function automatic logic [127:0] generator_word_data(int segment, int column, int group, int parity);
        logic [127:0] data;
        for (int point = 0; point < 4; point++)
            data[32 * point +: 32] = model_points[segment * SEGMENT_POINTS +
                                                 (8 * group + 2 * point + parity) * COLUMNS + column];
        return data;
    endfunction

    // PATTERN words in packet order, else the next word of the generator
    function automatic void classify_write(word_write_t word);
        longint          first;
        longint          last;
        slot_check_t     check;
        generator_run_t  run;
        generator_word_t timed;
        int              column;
        int              group;
        int              parity;
        int              slot;
        int              bank;
        int              address;
        logic [127:0]    expected;

        first = NEVER;
        last  = -1;
        for (int lane = 0; lane < INSTANCES; lane++) begin
            if (word.edges[lane] < first)
                first = word.edges[lane];
            if (word.edges[lane] > last)
                last = word.edges[lane];
        end
        tile_words++;
        if (last - first != 0)
            fail($sformatf("slot %0d bank %0d address %0d written from edge %0d to edge %0d, a skew of %0d edges",
                           word.slot, word.bank, word.address, first, last, last - first));
        if (int'(last - first) > tile_skew_worst)
            tile_skew_worst = int'(last - first);
        check.first_edge = first;
        check.last_edge  = last;
        check.slot       = word.slot;
        slot_checks.push_back(check);

        if (expected_patterns.size() > 0 && expected_patterns[0].slot == word.slot &&
            expected_patterns[0].bank == word.bank && expected_patterns[0].address == word.address &&
            expected_patterns[0].data === word.data) begin
            time_word(word.edges, expected_patterns[0].accept + PATTERN_DEPTH, "PATTERN word");
            pattern_words_timed++;
            void'(expected_patterns.pop_front());
            return;
        end

        while (write_runs.size() > 0 && write_runs[0].last_write < first)
            void'(write_runs.pop_front());
        if (write_runs.size() == 0 || first <= write_runs[0].accept) begin
            if (expected_patterns.size() > 0)
                fail($sformatf("slot %0d bank %0d address %0d written at edge %0d, expected the PATTERN word accepted at edge %0d (slot %0d bank %0d address %0d)",
                               word.slot, word.bank, word.address, first, expected_patterns[0].accept,
                               expected_patterns[0].slot, expected_patterns[0].bank, expected_patterns[0].address));
            else
                fail($sformatf("slot %0d bank %0d address %0d written at edge %0d with no PATTERN or generator word due",
                               word.slot, word.bank, word.address, first));
            return;
        end

        // Words leave the gather in column order, and within a column by the
        // row that closes them (8m + 6 for the even rows, 8m + 7 for the odd).
        run = write_runs[0];
        if (run.word == SEGMENT_WORDS) begin
            run.segment++;
            run.word = 0;
        end
        if (run.word == 0) begin
            generator_segments.push_back('{first_edge: first, number: run.segment});
            if (run.segment < 16 && write_runs.size() == 1)
                segment_written[run.segment] = first;
        end
        column  = run.word / 12;
        group   = (run.word % 12) / 2;
        parity  = run.word % 2;
        slot    = run.segment % 3;
        bank    = 2 * parity + column % 2;
        address = (column / 2) * 6 + group;
        generator_words_seen++;
        if (word.slot != slot || word.bank != bank || word.address != address)
            fail($sformatf("slot %0d bank %0d address %0d written at edge %0d, expected generator word %0d of segment %0d (slot %0d bank %0d address %0d)",
                           word.slot, word.bank, word.address, first, run.word, run.segment, slot, bank, address));
        else if (run.model_data && run.segment < MODEL_SEGMENTS) begin
            generator_words_modelled++;
            expected = generator_word_data(run.segment, column, group, parity);
            if (word.data !== expected)
                fail($sformatf("generator word %0d of segment %0d written at edge %0d as %h, model %h", run.word,
                               run.segment, first, word.data, expected));
        end
        timed.edges   = word.edges;
        timed.offset  = COLUMN_CYCLES * column + 8 * group + 6 + parity;
        timed.segment = generator_segments.size() - 1;
        generator_words.push_back(timed);
        run.word++;
        write_runs[0] = run;
    endfunction

    function automatic void time_word(longint edges [INSTANCES], longint broadcast, string kind);
        int latency;
        for (int lane = 0; lane < INSTANCES; lane++) begin
            latency = int'(edges[lane] - broadcast);
            if (latency != TILE_WRITE_DEPTH)
                fail($sformatf("%s in the broadcast register at edge %0d written %0d edges later in instance %0d, expected %0d",
                               kind, broadcast, latency, lane, TILE_WRITE_DEPTH));
            if (latency > tile_latency_worst)
                tile_latency_worst = latency;
            if (tile_latency_low[lane] < 0 || latency < tile_latency_low[lane])
                tile_latency_low[lane] = latency;
            if (latency > tile_latency_high[lane])
                tile_latency_high[lane] = latency;
        end
    endfunction

    // A generator word enters the broadcast register GENERATOR_DEPTH edges
    // after its closing point is sampled on gsmp. The point of row r and
    // column x of a segment is sampled at edge START_STAMP + CYCLE base + 1 +
    // 64 x + r, so the segments whose START_STAMP was read are timed here.
    function automatic void time_generator_words();
        longint starts [$];
        longint start_of [$];
        longint base;
        longint start;
        if (generator_words.size() == 0)
            return;
        base = cycle_base_low;
        if (cycle_base_low == cycle_base_high)
            foreach (read_log[entry])
                if (read_log[entry].address == REG_START_STAMP && read_log[entry].value != 0 &&
                    read_log[entry].accept > reset_high_edge)
                    starts.push_back(longint'(read_log[entry].value) + base + 1);
        foreach (generator_segments[index]) begin
            start = NEVER;
            foreach (starts[entry])
                if (starts[entry] <= generator_segments[index].first_edge &&
                    generator_segments[index].first_edge - starts[entry] < STAMP_REACH &&
                    (start == NEVER || starts[entry] > start))
                    start = starts[entry];
            start_of.push_back(start);
        end
        foreach (generator_words[index]) begin
            start = start_of[generator_words[index].segment];
            if (start == NEVER)
                generator_words_untimed++;
            else begin
                time_word(generator_words[index].edges, start + generator_words[index].offset + GENERATOR_DEPTH,
                          "generator word");
                generator_words_timed++;
            end
        end
        generator_words.delete();
        generator_segments.delete();
    endfunction

    // A write at edge w meets the reads of the lanes whose drift registers
    // hold the windows of model edges w - 7 to w - 4. The macros sample the
    // reads of edge w itself from the drift register of edge w - 3, which
    // holds the window of model edge w - 7.
    function automatic void check_write_slots(longint model_edge);
        int index;
        int definite;
        while (slot_checks.size() > 0 && slot_checks[0].last_edge - 4 <= model_edge) begin
            for (longint edge_number = slot_checks[0].first_edge - 7; edge_number <= slot_checks[0].last_edge - 4;
                 edge_number++) begin
                index = int'(edge_number % HISTORY);
                if (edge_number < model_start || !history[index].valid || history[index].edge_number != edge_number)
                    continue;
                definite = history[index].read_low & history[index].read_high;
                if (definite[slot_checks[0].slot]) begin
                    fail($sformatf("SRAM write into slot %0d at edge %0d while the lanes read it (window of edge %0d)",
                                   slot_checks[0].slot, slot_checks[0].first_edge, edge_number));
                    break;
                end
            end
            void'(slot_checks.pop_front());
        end
    endfunction

    // ========================================================================
    // Packet semantics
    // ========================================================================
    typedef struct {
        logic [63:0] beat [3];
        int          beats;
        int          reset_delay;
    } packet_t;

    // Window after the commits and starts of every packet taken so far. A
    // generator commit that is still open is left out.
    function automatic window_t packet_window();
        window_t state;
        state = window;
        if (event_kind != EVENT_NONE && event_accept >= 0)
            state = event_applied(state);
        foreach (packet_events[index])
            state = packet_events[index].kind == EVENT_COMMIT ? window_commit(state) : window_clear(state);
        return state;
    endfunction

    // Crossings from LAG_SLACK edges before the header to LAG_SLACK after the
    // last beat: from the history up to the model edge, forecast beyond it.
    function automatic void packet_crossings(longint header, longint accept, output longint low,
                                             output longint high);
        longint        first;
        longint        last;
        longint        unwrapped;
        longint        crossings;
        int            velocity;
        int            index;
        window_t       state;
        packet_event_t active;
        packet_event_t events [$];
        first = header - LAG_SLACK;
        last  = accept + LAG_SLACK;
        low   = NEVER;
        high  = -1;
        for (longint edge_number = first; edge_number <= model_edge_done; edge_number++) begin
            index = int'(edge_number % HISTORY);
            if (edge_number < model_start || !history[index].valid || history[index].edge_number != edge_number)
                continue;
            if (history[index].crossings < low)
                low = history[index].crossings;
            if (history[index].crossings > high)
                high = history[index].crossings;
        end
        unwrapped = y_unwrapped;
        velocity  = row_velocity;
        state     = window;
        events    = packet_events;
        if (event_kind != EVENT_NONE && event_accept >= 0) begin
            active.kind   = event_kind;
            active.accept = event_accept;
            events.push_front(active);
        end
        for (longint edge_number = model_edge_done + 1; edge_number <= last; edge_number++) begin
            foreach (velocity_queue[entry])
                if (velocity_queue[entry].edge_number <= edge_number)
                    velocity = velocity_queue[entry].row_velocity;
            if (state.readable && !row_hold(unwrapped % Y_SPAN, state.write_slot))
                unwrapped += longint'(velocity);
            while (events.size() > 0 &&
                   events[0].accept + (events[0].kind == EVENT_COMMIT ? COMMIT_DEPTH : START_DEPTH) <= edge_number) begin
                if (events[0].kind == EVENT_COMMIT)
                    state = window_commit(state);
                else begin
                    state     = window_clear(state);
                    unwrapped = 0;
                end
                void'(events.pop_front());
            end
            crossings = crossings_of(unwrapped);
            if (edge_number >= first && crossings < low)
                low = crossings;
            if (edge_number >= first && crossings > high)
                high = crossings;
        end
    endfunction

    // PATTERN and COMMIT are refused while the window lags.
    function automatic bit packet_lags(longint header, longint accept);
        window_t state;
        longint  low;
        longint  high;
        longint  lagging;
        state   = packet_window();
        packet_crossings(header, accept, low, high);
        lagging = longint'(state.count) - 3;
        if (low != high && low <= lagging && lagging <= high)
            fail($sformatf("bench: packet accepted at edge %0d within %0d edges of a boundary crossing", accept,
                           LAG_SLACK));
        if (low == lagging) begin
            lag_refusals++;
            return 1;
        end
        if (state.count >= 3)
            lag_accepts++;
        return 0;
    endfunction

    function automatic void expect_reply(logic [7:0] opcode, logic [7:0] tag, logic [7:0] status, int words,
                                         int address, longint accept);
        reply_t reply;
        reply.word     = {opcode, tag, status, 8'(words)};
        reply.is_value = 0;
        reply.address  = address;
        reply.accept   = accept;
        reply_queue.push_back(reply);
        if (words == 1) begin
            reply.is_value = 1;
            reply_queue.push_back(reply);
        end
        if (status != STATUS_OK)
            error_replies++;
    endfunction

    function automatic void process_packet(packet_t packet, longint header_edge, longint accept);
        logic [63:0]     header;
        logic [7:0]      opcode;
        logic [7:0]      tag;
        logic [7:0]      status;
        int              words;
        int              lane;
        int              element;
        int              row;
        int              column;
        velocity_t       velocity;
        run_change_t     change;
        column_load_t    load;
        packet_event_t   window_event;
        pattern_word_t   word;
        generator_run_t  run;

        header = packet.beat[0];
        opcode = header[63:56];
        tag    = header[55:48];
        status = STATUS_OK;
        words  = 0;
        case (opcode)
            OP_DRIFT_VEL: begin
                velocity.edge_number     = accept + DRIFT_DEPTH;
                velocity.row_velocity    = int'({15'd0, header[40:24]});
                velocity.column_velocity = int'($signed(header[23:0]));
                velocity_queue.push_back(velocity);
            end
            OP_DRIFT_COL: begin
                load.edge_number = accept + DRIFT_DEPTH;
                load.position    = longint'(header[29:0]);
                column_queue.push_back(load);
            end
            OP_TABLE_WRITE: begin
                if (run_flag)
                    status = STATUS_BUSY;
                else
                    table_matches[header[39:32]] = model_loaded && header[31:0] == table_words[header[39:32]];
            end
            OP_SEED_WRITE: begin
                if (run_flag)
                    status = STATUS_BUSY;
                else
                    seed_value = header[31:0];
            end
            OP_RUN: begin
                if (header[0] && !run_flag) begin
                    slot_move_accepts.push_back(accept);
                    run_flag                = 1;
                    start_epoch++;
                    window_event.kind       = EVENT_CLEAR;
                    window_event.accept     = accept;
                    window_event.epoch      = start_epoch;
                    window_event.model_data = model_loaded && seed_value == seed_words[0];
                    for (int address = 0; address < 256; address++)
                        if (!table_matches[address])
                            window_event.model_data = 0;
                    packet_events.push_back(window_event);
                    run.accept     = accept;
                    run.last_write = NEVER;
                    run.model_data = window_event.model_data;
                    run.segment    = 0;
                    run.word       = 0;
                    write_runs.push_back(run);
                    for (int index = 0; index < 16; index++)
                        segment_written[index] = NEVER;
                    if (!run_since_reset)
                        first_run_accept = accept;
                    run_since_reset         = 1;
                    change.edge_number      = accept + 1;
                    change.run              = 1;
                    run_queue.push_back(change);
                end
                else if (!header[0] && run_flag) begin
                    slot_move_accepts.push_back(accept);
                    run_flag                = 0;
                    stop_epoch              = start_epoch;
                    stop_queue.push_back(accept);
                    last_stop_accept        = accept;
                    // no generator word enters the broadcast register after the run flag falls
                    if (write_runs.size() > 0 && write_runs[$].last_write == NEVER)
                        write_runs[$].last_write = accept + RUN_FLAG_DEPTH + TILE_WRITE_DEPTH;
                    change.edge_number      = accept + 1;
                    change.run              = 0;
                    run_queue.push_back(change);
                end
            end
            OP_ELEM_WRITE: begin
                lane = int'(header[41:40]);
                element  = int'(header[36:32]);
                row      = int'(header[27:14]);
                column   = int'(header[13:0]);
                if (!elements_known)
                    fail("ELEM_WRITE sent before ELEMENTS was read");
                if (element >= elements || row > ROW_OFFSET_MAX)
                    status = STATUS_RANGE;
                else begin
                    if (pending_active[lane][element]) begin
                        offset_row[lane][element]    = pending_row[lane][element];
                        offset_column[lane][element] = pending_column[lane][element];
                    end
                    pending_active[lane][element] = 1;
                    pending_row[lane][element]    = row;
                    pending_column[lane][element] = column;
                    pending_first[lane][element]  = accept + ELEMENT_DEPTH;
                    pending_last[lane][element]   = accept + ELEMENT_DEPTH - 1;
                end
            end
            OP_UNDERRUN_CLR: begin
                underrun_clear_accept = accept;
                underrun_clears.push_back(accept);
                for (int index = 0; index < INSTANCES; index++) begin
                    underrun_definite_first[index] = NEVER;
                    underrun_any_first[index]      = NEVER;
                end
            end
            OP_PATTERN: begin
                if (run_flag || packet_lags(header_edge, accept))
                    status = STATUS_BUSY;
                else begin
                    word.accept  = accept;
                    word.slot    = packet_window().write_slot;
                    word.bank    = int'(header[9:8]);
                    word.address = int'(header[7:0]);
                    word.data    = {packet.beat[2], packet.beat[1]};
                    pattern_words.push_back(word);
                    expected_patterns.push_back(word);
                    if (first_pattern_after_stop < last_stop_accept)
                        first_pattern_after_stop = accept;
                end
            end
            OP_COMMIT: begin
                if (run_flag || packet_lags(header_edge, accept))
                    status = STATUS_BUSY;
                else begin
                    slot_move_accepts.push_back(accept);
                    window_event.kind   = EVENT_COMMIT;
                    window_event.accept = accept;
                    window_event.epoch  = start_epoch;
                    window_event.model_data = 0;
                    packet_events.push_back(window_event);
                end
            end
            OP_READ: begin
                last_read_accept = accept;
                if (header[7:0] <= 8'h08)
                    words = 1;
                else
                    status = STATUS_RANGE;
            end
            default: status = STATUS_UNKNOWN;
        endcase
        expect_reply(opcode, tag, status, words, int'(header[7:0]), accept);
        if (record_traffic)
            packet_records.push_back('{opcode: opcode, tag: tag, header: header_edge, accept: accept});
    endfunction

    // ========================================================================
    // Stream drivers and monitors
    // ========================================================================
    packet_t     transmit_queue [$];
    int          transmit_beat;
    longint      header_edge;
    bit          scenario_taken;
    int          gap_percent;
    int          ready_percent;
    bit          reply_hold;
    bit          junk_bits;
    logic [7:0]  next_tag;

    int          reset_request;
    longint      reset_at_drive;
    int          reset_marked_cycles;
    bit          present_lost_beat;
    longint      lost_beats;
    longint      reset_low_edge;
    longint      reset_high_edge;
    bit          reset_seen;
    bit          replies_flushed;
    bit          reply_waiting;
    logic [31:0] reply_waiting_data;

    bit          ready_seen;
    int          ready_streak;
    longint      last_read_accept;
    longint      slot_move_accepts [$];
    longint      last_stop_accept;
    longint      first_pattern_after_stop;
    bit          elem_locked;
    logic [31:0] capture_value [INSTANCES][32];
    bit          capture_seen  [INSTANCES][32];
    int          capture_mode;
    longint      capture_checks;
    int          elem_expected;
    bit          all_valid;
    longint      accepted_packets;
    longint      last_accept_edge;

    // packets and reply words of a directed sequence, found by tag
    typedef struct {
        logic [7:0] opcode;
        logic [7:0] tag;
        longint     header;
        longint     accept;
    } packet_record_t;

    bit             record_traffic;
    packet_record_t packet_records [$];
    logic [31:0]    reply_records  [$];

    function automatic packet_record_t packet_record(logic [7:0] tag);
        packet_record_t missing;
        foreach (packet_records[index])
            if (packet_records[index].tag == tag)
                return packet_records[index];
        missing = '{opcode: 8'h00, tag: tag, header: NEVER, accept: NEVER};
        fail($sformatf("bench: no packet with tag %h recorded", tag));
        return missing;
    endfunction

    function automatic logic [31:0] reply_record(logic [7:0] opcode, logic [7:0] tag);
        foreach (reply_records[index])
            if (reply_records[index][31:16] == {opcode, tag})
                return reply_records[index];
        return 'x;
    endfunction

    function automatic void receive_reply(logic [31:0] word, longint reply_edge);
        reply_t      expected;
        read_check_t check;
        if (reply_queue.size() == 0) begin
            fail($sformatf("reply %h with no packet waiting for one", word));
            return;
        end
        expected = reply_queue.pop_front();
        checked_replies++;
        if (record_traffic && !expected.is_value)
            reply_records.push_back(word);
        if (reply_edge < expected.accept + REPLY_DEPTH)
            fail($sformatf("reply %h at edge %0d for a packet accepted at %0d", word, reply_edge, expected.accept));
        if (!expected.is_value) begin
            if (word !== expected.word)
                fail($sformatf("reply %h, expected %h (opcode, tag, status, words)", word, expected.word));
            return;
        end
        check.address = expected.address;
        check.accept  = expected.accept;
        check.reply   = reply_edge;
        check.value   = word;
        if (expected.address == REG_ELEMENTS && !elements_known) begin
            elements       = int'(word);
            elements_known = 1;
            if (elements < 12 || elements > 24) begin
                fail($sformatf("ELEMENTS read %0d, outside 12 to 24", elements));
                elements = 16;
            end
        end
        read_checks.push_back(check);
        read_log.push_back(check);
    endfunction

    // values after edge t, and the reset rules
    task automatic monitor_outputs(longint t);
        bit     quiet;
        bit     slot_hold;
        longint turn_count;
        if (!reset_seen)
            return;

        quiet = (t >= reset_low_edge) && (t <= reset_high_edge + PARTITION_RESET - 1);
        if (quiet) begin
            if (scn_ready !== 1'b0)
                fail("scn_ready high during reset");
            if (rpl_valid !== 1'b0)
                fail("rpl_valid high during reset");
            if (t >= reset_low_edge + COEF_RESET_DEPTH)
                for (int lane = 0; lane < INSTANCES; lane++)
                    if (coef_valid[lane] !== 1'b0)
                        fail($sformatf("coef%0d_valid high during reset", lane));
        end
        if (!replies_flushed && t >= reset_low_edge) begin
            dropped_reads += read_checks.size();
            reply_queue.delete();
            read_checks.delete();
            replies_flushed = 1;
        end
        // scn_ready must have risen by edge h + 8; it may fall again later
        if (t >= reset_high_edge && t <= reset_high_edge + READY_AFTER_RESET && scn_ready === 1'b1)
            ready_seen = 1;
        if (t == reset_high_edge + READY_AFTER_RESET && !ready_seen)
            fail($sformatf("scn_ready still low %0d edges after the first edge that sampled rst_n high (edge %0d)",
                           READY_AFTER_RESET, reset_high_edge));

        // A COMMIT carried out, or a RUN that starts or stops the generator,
        // accepted at edge a holds scn_ready low after edges a + 2 and a + 3.
        // Otherwise, with rpl_ready high, only a READ burst lowers it.
        while (slot_move_accepts.size() > 0 && slot_move_accepts[0] + 3 < t)
            void'(slot_move_accepts.pop_front());
        slot_hold = 0;
        foreach (slot_move_accepts[index])
            if (t >= slot_move_accepts[index] + 2 && t <= slot_move_accepts[index] + 3) begin
                slot_hold = 1;
                if (scn_ready !== 1'b0)
                    fail($sformatf("scn_ready high after edge %0d, within the hold of the packet accepted at edge %0d",
                                   t, slot_move_accepts[index]));
            end
        if (rst_n && ready_streak >= 8 && t >= reset_high_edge + READY_AFTER_RESET && t >= last_read_accept + 8 &&
            !slot_hold && scn_ready !== 1'b1)
            fail("scn_ready low while rpl_ready has been high for 8 cycles");

        // reply held by the bench must stay
        if (reply_waiting && rst_n && (rpl_valid !== 1'b1 || rpl_data !== reply_waiting_data))
            fail("reply word withdrawn or changed while rpl_ready was low");

        // Element order in every cycle from the release h. The partitions leave
        // reset at edge h + 3, where the turn steps from 0 to 1, and an element
        // leaves LANE_DEPTH edges after its turn. Up to edge h + 10 the outputs
        // carry turns cleared by the reset, and edge h + 10 + n carries element
        // n mod ELEMENTS, whose wrap is known once ELEMENTS has been read.
        if (rst_n && reset_seen && t >= reset_high_edge) begin
            turn_count    = t - reset_high_edge - ELEMENT_PHASE;
            elem_locked   = elements_known || turn_count < ELEMENTS_MIN;
            elem_expected = turn_count <= 0 ? 0 : int'(turn_count % elements);
            if (elem_locked)
                for (int lane = 0; lane < INSTANCES; lane++)
                    if (int'(coef_elem[lane]) != elem_expected)
                        fail($sformatf("coef%0d_elem %0d, expected %0d", lane, coef_elem[lane], elem_expected));
        end

        // coefficients
        all_valid = 1;
        for (int lane = 0; lane < INSTANCES; lane++)
            if (coef_valid[lane] !== 1'b1)
                all_valid = 0;
        // coefficients of a still pattern, recorded in one run and compared in another
        if (capture_mode != 0 && all_valid)
            for (int lane = 0; lane < INSTANCES; lane++) begin
                if (capture_mode == 1 && !capture_seen[lane][coef_elem[lane]]) begin
                    capture_value[lane][coef_elem[lane]] = {coef_i[lane], coef_q[lane]};
                    capture_seen[lane][coef_elem[lane]]  = 1;
                end
                else if (!capture_seen[lane][coef_elem[lane]])
                    fail($sformatf("coef%0d element %0d never seen in the recorded run", lane, coef_elem[lane]));
                else if (capture_value[lane][coef_elem[lane]] !== {coef_i[lane], coef_q[lane]})
                    fail($sformatf("coef%0d element %0d: %h, the recorded run gave %h", lane, coef_elem[lane],
                                   {coef_i[lane], coef_q[lane]}, capture_value[lane][coef_elem[lane]]));
                capture_checks++;
            end
        // The model runs MODEL_LAG edges behind the outputs, so a commit inside
        // the design is taken from the first coefficients that depend on it.
        if (model_active && rst_n && t - MODEL_LAG >= model_start) begin
            model_step(t - MODEL_LAG, t);
            evaluate_reads(t - MODEL_LAG);
        end
        else if (t >= reset_low_edge + COEF_RESET_DEPTH)
            for (int lane = 0; lane < INSTANCES; lane++)
                if (coef_valid[lane] !== 1'b0)
                    fail($sformatf("coef%0d_valid high before two segments are committed", lane));
    endtask

    // inputs for edge t + 1
    task automatic drive_inputs(longint t);
        // reset
        if (reset_request > 0 && rst_n && t >= reset_at_drive) begin
            time_generator_words();
            rst_n           = 1'b0;
            reset_low_edge  = t + 1;
            reset_high_edge = NEVER;
            reset_seen      = 1;
            replies_flushed = 0;
            model_active    = 0;
            reply_waiting   = 0;
            transmit_queue.delete();
            transmit_beat   = 0;
            scn_valid       = 1'b0;
            scenario_taken  = 0;
            reset_at_drive  = 0;
            // A word accepted at l - 2 is written and one accepted at l - 1 is
            // dropped. A generator word is written if it was in the broadcast
            // register by edge l, and may be dropped.
            while (expected_patterns.size() > 0 && expected_patterns[$].accept >= reset_low_edge - 1)
                void'(expected_patterns.pop_back());
            foreach (write_runs[index])
                if (write_runs[index].last_write > reset_low_edge + TILE_WRITE_DEPTH)
                    write_runs[index].last_write = reset_low_edge + TILE_WRITE_DEPTH;
            foreach (pattern_words[index])
                if (pattern_words[index].accept < reset_low_edge - 1)
                    shadow_write_word(pattern_words[index].slot, pattern_words[index].bank,
                                      pattern_words[index].address, pattern_words[index].data, 1);
            pattern_words.delete();
            if (generator_running)
                shadow_forget(window.write_slot);
        end
        else if (!rst_n && t == reset_low_edge + reset_request - 1) begin
            rst_n           = 1'b1;
            reset_high_edge = t + 1;
            reset_request   = 0;
            ready_seen      = 0;
            model_reset(reset_high_edge);
            elem_locked     = 0;
            cycle_base_low  = reset_high_edge - 1;
            cycle_base_high = reset_high_edge + CYCLE_OFFSET_MAX;
        end

        // scenario stream
        if (scenario_taken) begin
            scn_valid      = 1'b0;
            scenario_taken = 0;
        end
        if (!rst_n)
            scn_valid = 1'b0;
        else if (!scn_valid && transmit_queue.size() > 0 && random_range(0, 99) >= gap_percent) begin
            scn_valid = 1'b1;
            scn_data  = transmit_queue[0].beat[transmit_beat];
        end
        if (!scn_valid)
            scn_data = {random_word(), random_word()};
        if (!rst_n && present_lost_beat && t + 1 == reset_low_edge) begin
            scn_valid = 1'b1;
            scn_data  = {OP_READ, 8'hee, 48'h0};
        end

        // reply stream
        if (reply_hold)
            rpl_ready = 1'b0;
        else
            rpl_ready = random_range(0, 99) < ready_percent;
        ready_streak = rpl_ready ? ready_streak + 1 : 0;
    endtask

    // transfers at edge t + 1
    task automatic sample_transfers(longint t);
        if (scn_valid && scn_ready && !rst_n) begin
            // taken at the first edge that samples rst_n low, so lost
            scenario_taken = 1;
            lost_beats++;
        end
        else if (scn_valid && scn_ready) begin
            scenario_taken = 1;
            if (transmit_beat == 0)
                header_edge = t + 1;
            transmit_beat++;
            if (transmit_beat == transmit_queue[0].beats) begin
                accepted_packets++;
                last_accept_edge = t + 1;
                if (transmit_queue[0].reset_delay > 0) begin
                    reset_at_drive = t + transmit_queue[0].reset_delay;
                    reset_request  = reset_marked_cycles;
                end
                process_packet(transmit_queue[0], header_edge, t + 1);
                void'(transmit_queue.pop_front());
                transmit_beat = 0;
            end
        end
        // nothing is judged before the first reset has acted
        reply_waiting = 0;
        if (rst_n && reset_seen && rpl_valid === 1'b1) begin
            if (rpl_ready)
                receive_reply(rpl_data, t + 1);
            else begin
                reply_waiting      = 1;
                reply_waiting_data = rpl_data;
            end
        end
    endtask

    always @(negedge core_clk) begin
        collect_writes(edge_count);
        monitor_outputs(edge_count);
        drive_inputs(edge_count);
        #0.010;
        sample_transfers(edge_count);
        if (edge_count > watchdog_edges) begin
            fail($sformatf("watchdog: run exceeded %0d edges", watchdog_edges));
            $display("BENCH FAIL: %0d errors", error_count);
            $finish;
        end
    end

    // ========================================================================
    // Packet builders
    // ========================================================================
    function automatic logic [63:0] header_word(logic [7:0] opcode, logic [47:0] fields, logic [47:0] named);
        logic [47:0] junk;
        junk     = junk_bits ? {random_word(), random_word()} : '0;
        next_tag = next_tag + 1;
        return {opcode, next_tag, (fields & named) | (junk & ~named)};
    endfunction

    function automatic void send(logic [63:0] beat0, logic [63:0] beat1 = '0, logic [63:0] beat2 = '0,
                                 int beats = 1);
        packet_t packet;
        packet.beat[0] = beat0;
        packet.beat[1] = beat1;
        packet.beat[2] = beat2;
        packet.beats   = beats;
        packet.reset_delay = 0;
        transmit_queue.push_back(packet);
    endfunction

    function automatic void send_drift_velocity(int row, int column);
        send(header_word(OP_DRIFT_VEL, {7'd0, 17'(row), 24'(column)}, 48'h01ff_ffff_ffff));
    endfunction

    function automatic void send_drift_column(longint position);
        send(header_word(OP_DRIFT_COL, 48'(position), 48'h0000_3fff_ffff));
    endfunction

    function automatic void send_table(int address, logic [31:0] weights);
        send(header_word(OP_TABLE_WRITE, {8'd0, 8'(address), weights}, 48'h00ff_ffff_ffff));
    endfunction

    function automatic void send_seed(logic [31:0] seed);
        send(header_word(OP_SEED_WRITE, {16'd0, seed}, 48'h0000_ffff_ffff));
    endfunction

    function automatic void send_run(bit run);
        send(header_word(OP_RUN, {47'd0, run}, 48'h0000_0000_0001));
    endfunction

    function automatic void send_element(int lane, int element, int row, int column);
        send(header_word(OP_ELEM_WRITE, {6'd0, 2'(lane), 3'd0, 5'(element), 4'd0, 14'(row), 14'(column)},
                         48'h031f_0fff_ffff));
    endfunction

    function automatic void send_underrun_clear();
        send(header_word(OP_UNDERRUN_CLR, '0, '0));
    endfunction

    function automatic void send_pattern(int bank, int address, logic [127:0] data);
        send(header_word(OP_PATTERN, {38'd0, 2'(bank), 8'(address)}, 48'h0000_0000_03ff), data[63:0], data[127:64], 3);
    endfunction

    function automatic void send_commit();
        send(header_word(OP_COMMIT, '0, '0));
    endfunction

    function automatic void send_read(int address);
        send(header_word(OP_READ, {40'd0, 8'(address)}, 48'h0000_0000_00ff));
    endfunction

    function automatic void send_unknown(logic [7:0] opcode);
        send(header_word(opcode, {random_word(), random_word()}, '1));
    endfunction

    // ========================================================================
    // Sequence helpers
    // ========================================================================
    task automatic wait_cycles(int cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    task automatic wait_sent();
        int waited;
        waited = 0;
        while (transmit_queue.size() > 0) begin
            @(negedge core_clk);
            waited++;
            if (waited > 200000) begin
                fail("scenario stream stalled");
                finish_run();
            end
        end
    endtask

    task automatic wait_idle();
        int waited;
        wait_sent();
        waited = 0;
        while (reply_queue.size() > 0) begin
            @(negedge core_clk);
            waited++;
            if (waited > REPLY_WAIT_MAX) begin
                fail($sformatf("%0d reply words missing", reply_queue.size()));
                reply_queue.delete();
            end
        end
    endtask

    // packets sent between these two are offered from the first cycle after reset
    task automatic begin_reset(int cycles);
        reset_request = cycles;
        while (rst_n)
            @(negedge core_clk);
    endtask

    task automatic end_reset();
        while (!rst_n)
            @(negedge core_clk);
    endtask

    task automatic wait_valid(int limit);
        int waited;
        waited = 0;
        while (!all_valid) begin
            @(negedge core_clk);
            waited++;
            if (waited > limit) begin
                fail("coefficient streams never became valid");
                finish_run();
            end
        end
    endtask

    function automatic logic [31:0] random_point();
        logic [31:0] point;
        point = random_word();
        case (random_range(0, 15))
            0: point[31:16] = 16'h8000;
            1: point[31:16] = 16'h7fff;
            2: point[15:0]  = 16'h8000;
            3: point[15:0]  = 16'h7fff;
            default: ;
        endcase
        return point;
    endfunction

    function automatic logic [127:0] random_data();
        return {random_point(), random_point(), random_point(), random_point()};
    endfunction

    task automatic fill_slot();
        // bank 0 last, so the broadcast register is left holding a bank 0 word
        for (int bank = 3; bank >= 0; bank--)
            for (int address = 0; address < 192; address++)
                send_pattern(bank, address, random_data());
        wait_sent();
    endtask

    // commit and wait until the bench model has seen it
    task automatic commit_slot();
        send_commit();
        wait_sent();
        wait_cycles(SETTLE_CYCLES + MODEL_LAG + 8);
    endtask

    task automatic read_all_registers();
        for (int address = 0; address <= 8; address++)
            send_read(address);
    endtask

    task automatic start_run(int reset_cycles);
        begin_reset(reset_cycles);
        send_read(REG_ELEMENTS);
        send_read(REG_ID);
        end_reset();
        wait_idle();
        if (!elements_known) begin
            fail("ELEMENTS unknown after reset");
            finish_run();
        end
    endtask

    task automatic load_table(bit rewrite);
        if (rewrite)
            for (int address = 0; address < 256; address++)
                send_table(address, ~table_words[address]);
        for (int address = 0; address < 256; address++)
            send_table(address, table_words[address]);
        send_seed(seed_words[0]);
    endtask

    // row offsets spread from low to high, columns spread over the tile
    task automatic place_elements(int row_low, int row_high, int column_seed);
        int row;
        for (int lane = 0; lane < INSTANCES; lane++)
            for (int element = 0; element < elements; element++) begin
                row = row_low + ((row_high - row_low) * ((element * 7 + lane * 3) % elements)) / (elements - 1);
                send_element(lane, element, row, (column_seed + element * 1029 + lane * 4111) % COLUMN_SPAN);
            end
    endtask

    // one element of every lane on the point of its lane number in a word
    task automatic place_on_word(int element, int slot, int bank, int address);
        int row;
        int column;
        int offset;
        for (int lane = 0; lane < INSTANCES; lane++) begin
            row    = SEGMENT_ROWS * slot + 8 * (address % 6) + 2 * lane + bank / 2;
            column = 2 * (address / 6) + bank % 2;
            offset = (row * 256 - int'(y_position >> 16) + ROW_SPAN) % ROW_SPAN;
            if (offset > ROW_OFFSET_MAX)
                fail($sformatf("bench: row %0d out of reach from Y %0d", row, y_position >> 16));
            send_element(lane, element, offset, (column * 256 - int'(x_position >> 16) + COLUMN_SPAN) % COLUMN_SPAN);
        end
    endtask

    // drift stopped, and the model at rest
    task automatic hold_drift();
        send_drift_velocity(0, 0);
        wait_idle();
        wait_cycles(MODEL_LAG + 8);
    endtask

    // until Y has moved a number of rows since the start, counted without the modulo
    task automatic wait_rows(int rows, int limit);
        int waited;
        waited = 0;
        while (y_unwrapped < longint'(rows) * ROW_UNIT) begin
            @(negedge core_clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("drift position never reached %0d rows", rows));
                finish_run();
            end
        end
    endtask

    task automatic require(bit condition, string message);
        if (!condition)
            fail(message);
    endtask

    // ========================================================================
    // End of a run
    // ========================================================================
    longint minimum_checks;

    // The same latency in every instance and at most BROADCAST_BOUND edges
    function automatic void check_broadcast(string kind, int latency [INSTANCES], int depth);
        for (int lane = 0; lane < INSTANCES; lane++) begin
            if (latency[lane] > BROADCAST_BOUND)
                fail($sformatf("%s: %0d edges from the broadcast register in instance %0d, above the bound of %0d",
                               kind, latency[lane], lane, BROADCAST_BOUND), 1);
            if (latency[lane] != latency[0])
                fail($sformatf("%s: %0d edges in instance %0d, %0d in instance 0", kind, latency[lane], lane,
                               latency[0]), 1);
            if (latency[lane] != depth)
                fail($sformatf("%s: %0d edges in instance %0d, the interface states %0d", kind, latency[lane], lane,
                               depth), 1);
        end
    endfunction

    function automatic int worst_of(int latency [INSTANCES]);
        int worst;
        worst = latency[0];
        for (int lane = 1; lane < INSTANCES; lane++)
            if (latency[lane] > worst)
                worst = latency[lane];
        return worst;
    endfunction

    function automatic int spread_of(int latency [INSTANCES]);
        int best;
        best = latency[0];
        for (int lane = 1; lane < INSTANCES; lane++)
            if (latency[lane] < best)
                best = latency[lane];
        return worst_of(latency) - best;
    endfunction

    // A column step is timed at the SRAM read pins and at the coefficient
    // ports, and both give the edge at which each lane's drift register took it.
    function automatic void time_drift_step(output int latency_read [INSTANCES], output int latency_coef [INSTANCES],
                                            output bit read_complete, output bit coef_complete);
        longint broadcast;
        read_complete = 1;
        coef_complete = 1;
        broadcast     = measure_accept + INGRESS_DEPTH;
        $display("column step in the broadcast register at edge %0d", broadcast);
        for (int lane = 0; lane < INSTANCES; lane++) begin
            latency_read[lane] = -1;
            latency_coef[lane] = -1;
            if (measure_read_first[lane] == NEVER) begin
                fail($sformatf("column step never reached the SRAM reads of instance %0d", lane), 1);
                read_complete = 0;
            end
            else begin
                latency_read[lane] = int'(measure_read_first[lane] - READ_DEPTH - broadcast);
                $display("column step at the SRAM reads of instance %0d at edge %0d", lane, measure_read_first[lane]);
            end
            if (measure_first[lane] == NEVER) begin
                fail($sformatf("column step never reached coef%0d", lane), 1);
                coef_complete = 0;
            end
            else begin
                latency_coef[lane] = int'(measure_first[lane] - LANE_DEPTH - broadcast);
                $display("column step at coef%0d at edge %0d", lane, measure_first[lane]);
            end
        end
    endfunction

    // tile writes at the SRAM pins, the drift step at the SRAM reads and the ports
    function automatic void report_broadcast();
        int latency_tile [INSTANCES];
        int latency_read [INSTANCES];
        int latency_coef [INSTANCES];
        int latency_lane [INSTANCES];
        int latency;
        int skew;
        bit read_complete;
        bit coef_complete;
        time_generator_words();
        $display("SRAM writes: %0d words in all four instances, %0d PATTERN and %0d generator words timed, %0d generator words without a START_STAMP, %0d writes inside the generator",
                 tile_words, pattern_words_timed, generator_words_timed, generator_words_untimed,
                 generator_internal_writes);
        $display("SRAM reads: %0d checked against the lanes' positions", checked_reads);
        if (generator_words_seen != generator_words_timed + generator_words_untimed)
            fail($sformatf("bench: %0d generator words seen, %0d sorted", generator_words_seen,
                           generator_words_timed + generator_words_untimed));
        latency = -1;
        skew    = -1;

        // tile writes
        if (tile_latency_worst >= 0) begin
            for (int lane = 0; lane < INSTANCES; lane++) begin
                latency_tile[lane] = tile_latency_high[lane];
                $display("tile write: instance %0d written %0d to %0d edges after the broadcast register", lane,
                         tile_latency_low[lane], tile_latency_high[lane]);
                $display("FIGURE tile_write_latency_interp%0d_cycles %0d", lane, latency_tile[lane]);
                if (tile_latency_low[lane] != tile_latency_high[lane])
                    fail($sformatf("tile write: instance %0d written %0d to %0d edges after the broadcast register",
                                   lane, tile_latency_low[lane], tile_latency_high[lane]), 1);
            end
            check_broadcast("tile write", latency_tile, TILE_WRITE_DEPTH);
            latency = worst_of(latency_tile);
            skew    = spread_of(latency_tile) > tile_skew_worst ? spread_of(latency_tile) : tile_skew_worst;
            $display("FIGURE tile_write_latency_cycles %0d", latency);
            $display("FIGURE tile_write_skew_cycles %0d", skew);
        end
        else if (tile_words > 0)
            $display("tile write: no word timed, skew %0d", tile_skew_worst);

        // drift at the lanes
        if (measure_started) begin
            time_drift_step(latency_read, latency_coef, read_complete, coef_complete);
            if (read_complete)
                check_broadcast("drift at the SRAM reads", latency_read, LANE_DRIFT_DEPTH);
            if (coef_complete)
                check_broadcast("drift at the coefficient ports", latency_coef, LANE_DRIFT_DEPTH);
            if (read_complete || coef_complete) begin
                for (int lane = 0; lane < INSTANCES; lane++) begin
                    latency_lane[lane] = latency_read[lane] > latency_coef[lane] ? latency_read[lane] : latency_coef[lane];
                    $display("drift step: lane %0d drift register %0d edges after the broadcast register (SRAM reads %0d, coefficient port %0d)",
                             lane, latency_lane[lane], latency_read[lane], latency_coef[lane]);
                    $display("FIGURE drift_lane_latency_interp%0d_cycles %0d", lane, latency_lane[lane]);
                end
                $display("FIGURE drift_lane_latency_cycles %0d", worst_of(latency_lane));
                $display("FIGURE drift_lane_skew_cycles %0d", spread_of(latency_lane));
                if (worst_of(latency_lane) > latency)
                    latency = worst_of(latency_lane);
                if (spread_of(latency_lane) > skew)
                    skew = spread_of(latency_lane);
            end
        end

        if (latency >= 0) begin
            $display("FIGURE broadcast_latency_cycles %0d", latency);
            $display("FIGURE broadcast_skew_cycles %0d", skew);
        end
    endfunction

    task automatic finish_run();
        if (model_active)
            wait_cycles(MODEL_LAG + 2 * READ_SLACK + 4);
        $display("checked coefficients %0d, invalid cycles checked %0d, coefficients on unknown data %0d",
                 checked_coefficients, checked_invalid, unknown_coefficients);
        $display("checked reply words %0d (error replies %0d), register values %0d, clamped reads %0d, reads dropped by reset %0d, beats lost to reset %0d",
                 checked_replies, error_replies, checked_registers, clamp_count, dropped_reads, lost_beats);
        $display("PATTERN and COMMIT refused while the window lagged %0d, taken with three or more commits %0d",
                 lag_refusals, lag_accepts);
        report_broadcast();
        if (reply_queue.size() > 0)
            fail($sformatf("%0d reply words never arrived", reply_queue.size()));
        if (checked_coefficients < minimum_checks)
            fail($sformatf("only %0d coefficients checked, at least %0d expected", checked_coefficients, minimum_checks));
        if (checked_replies == 0)
            fail("no reply checked");
        if (error_count > 0)
            $display("BENCH FAIL: %0d errors", error_count);
        else
            $display("BENCH PASS");
        $finish;
    endtask

    // ========================================================================
    // Run: workload
    // ========================================================================
    task automatic run_workload();
        longint run_edge;
        longint valid_edge;
        longint idle_cycles;
        longint stamps [$];
        longint periods [$];
        longint last_stamp;
        longint segment_cycles;

        load_model();
        if (!model_loaded)
            finish_run();
        minimum_checks = 100000;
        start_run(20);
        send_read(REG_SEGMENT_PERIOD);
        send_read(REG_STATUS);
        send_read(REG_COMMITS);
        load_table(1);
        place_elements(0, ROW_OFFSET_MAX, 77);
        send_drift_velocity(98000, 0);
        send_run(1);
        wait_idle();

        run_edge    = last_accept_edge;
        valid_edge  = NEVER;
        idle_cycles = 0;
        while (y_unwrapped < 150 * ROW_UNIT) begin
            // status registers every 1024 cycles from the start
            if ((edge_count - run_edge) % 1024 == 0) begin
                send_read(REG_START_STAMP);
                send_read(REG_SEGMENT_PERIOD);
                send_read(REG_START_STAMP);
                send_read(REG_COMMITS);
                send_read(REG_STATUS);
                send_read(REG_ROW_POSITION);
                send_read(REG_COLUMN_POSITION);
                send_read(REG_CYCLE);
            end
            if (valid_edge == NEVER && all_valid) begin
                valid_edge = edge_count;
                $display("coefficients valid from edge %0d, %0d after the start", valid_edge, valid_edge - run_edge);
            end

            // column step for the broadcast latency
            if (valid_edge != NEVER && edge_count == valid_edge + 12000) begin
                wait_sent();
                measure_x_old  = int'(x_position >> 16);
                measure_x_new  = (measure_x_old + 17 * 256 + 77) % COLUMN_SPAN;
                for (int lane = 0; lane < INSTANCES; lane++) begin
                    measure_first[lane]      = NEVER;
                    measure_read_first[lane] = NEVER;
                end
                send_drift_column(longint'(measure_x_new) << 16);
                wait_sent();
                measure_accept  = last_accept_edge;
                measure_active  = 1;
                measure_started = 1;
            end

            @(negedge core_clk);
            if (valid_edge != NEVER && !all_valid)
                idle_cycles++;
            if (edge_count > run_edge + 80000) begin
                fail("drift position never reached 150 rows");
                break;
            end
        end
        send_read(REG_STATUS);
        wait_idle();
        wait_cycles(64);

        // greatest legal offset at the greatest legal drift
        for (int lane = 0; lane < INSTANCES; lane++)
            require(underrun_definite_first[lane] == NEVER,
                    $sformatf("instance %0d had a clamped read at a legal drift and offset", lane));
        require(read_log.size() > 0 && read_log[$].address == REG_STATUS && read_log[$].value[11:8] == 0,
                "underrun bits set at a legal drift and offset");

        // production period of the unheld segments
        last_stamp     = -1;
        segment_cycles = -1;
        foreach (read_log[entry]) begin
            if (read_log[entry].address == REG_START_STAMP && read_log[entry].accept > first_run_accept &&
                longint'(read_log[entry].value) + cycle_base_high >= first_run_accept &&
                longint'(read_log[entry].value) != last_stamp) begin
                if (entry >= 2 && read_log[entry - 2].address == REG_START_STAMP &&
                    read_log[entry - 2].value == read_log[entry].value &&
                    read_log[entry - 1].address == REG_SEGMENT_PERIOD) begin
                    stamps.push_back(longint'(read_log[entry].value));
                    periods.push_back(longint'(read_log[entry - 1].value));
                    last_stamp = longint'(read_log[entry].value);
                end
            end
        end
        for (int entry = 1; entry < stamps.size(); entry++)
            if (periods[entry] != stamps[entry] - stamps[entry - 1] && periods[entry] != 0)
                fail($sformatf("SEGMENT_PERIOD %0d, START_STAMP moved by %0d", periods[entry],
                               stamps[entry] - stamps[entry - 1]));
        // read after the third segment started and before the fourth was granted
        if (stamps.size() >= 3) begin
            segment_cycles = periods[2];
            $display("FIGURE segment_cycles %0d", segment_cycles);
        end
        else
            fail($sformatf("only %0d segment starts seen in START_STAMP", stamps.size()));

        $display("FIGURE coefficient_idle_cycles %0d", idle_cycles);

        require(generator_words_seen >= 3 * SEGMENT_WORDS, "fewer than three generator segments written");
        time_generator_words();
        require(generator_words_timed >= 3 * SEGMENT_WORDS, "fewer than three generator segments timed");
        finish_run();
    endtask

    // ========================================================================
    // Run: drift and configuration commands
    // ========================================================================
    task automatic run_drift();
        load_model();
        if (!model_loaded)
            finish_run();
        minimum_checks = 30000;
        junk_bits      = 1;
        start_run(20);
        load_table(0);
        place_elements(0, ROW_OFFSET_MAX, 301);
        send_drift_velocity(83886, 45000);
        send_run(1);
        send_read(REG_ROW_POSITION);
        wait_idle();
        wait_valid(40000);

        // At 1/200 row per cycle the third segment is committed with Y near 41
        // rows, and offsets 0 and 45 rows read until Y crosses 48 rows.
        wait_rows(SEGMENT_ROWS + 1, 12000);
        send_read(REG_COMMITS);
        send_read(REG_STATUS);
        wait_idle();
        require(window.total >= 3, "third segment not committed before Y crossed 48 rows");
        require(read_log.size() > 0 && read_log[$].address == REG_STATUS && read_log[$].value[11:8] == 0,
                "underrun bits set at 1/200 row per cycle");
        for (int lane = 0; lane < INSTANCES; lane++)
            require(underrun_any_first[lane] == NEVER,
                    $sformatf("clamped read in instance %0d at 1/200 row per cycle", lane));

        send_drift_velocity(96500, -70000);
        send_read(REG_ROW_POSITION);
        send_read(REG_COLUMN_POSITION);
        wait_cycles(600);
        send_drift_column(longint'(random_word() % 32'h4000_0000));
        wait_cycles(40);
        send_read(REG_COLUMN_POSITION);
        wait_cycles(1500);

        // element table rewritten from the lowest rows to the highest while running
        place_elements(11008, ROW_OFFSET_MAX, 907);
        wait_idle();
        wait_cycles(2000);
        send_drift_velocity(98000, 12345);
        send_read(REG_STATUS);
        send_read(REG_ROW_POSITION);
        wait_cycles(1500);
        send_drift_velocity(97000, -1);
        send_read(REG_STATUS);
        send_read(REG_COMMITS);
        wait_cycles(500);
        read_all_registers();
        wait_idle();
        require(window.total >= 3, "third segment never committed");

        // Y held inside segment 1: segment 3 is committed and segment 4 never granted
        send_drift_velocity(0, -1);
        wait_cycles(20000);
        send_read(REG_COMMITS);
        send_read(REG_STATUS);
        send_read(REG_ROW_POSITION);
        wait_idle();
        require(window.total == 4, "four commits expected with Y held in segment 1");
        finish_run();
    endtask

    // ========================================================================
    // Run: pattern writes and commits
    // ========================================================================
    task automatic run_pattern();
        logic [127:0] first;
        int           address [16];
        int           bank    [16];
        int           group;
        longint       commit_edge;
        longint       valid_edge;
        longint       refusals;
        longint       accepts;

        minimum_checks = 20000;
        start_run(20);
        read_all_registers();

        // slot 0, with sixteen words written twice
        fill_slot();
        for (int index = 0; index < 16; index++) begin
            bank[index]    = index % 4;
            address[index] = (index * 11) % 30 * 6 + index % 5;
            first          = random_data() | {4{32'h0f0f_5a5a}};
            send_pattern(bank[index], address[index], first);
            send_pattern(bank[index], address[index], ~first);
        end
        commit_slot();
        send_read(REG_STATUS);

        // slot 1, then the second commit makes the window readable
        fill_slot();
        send_commit();
        wait_sent();
        commit_edge = last_accept_edge;
        wait_valid(200);
        valid_edge = edge_count;
        $display("commit packet to first valid coefficient: %0d edges", valid_edge - commit_edge);

        // elements on the rewritten points, exactly on the grid
        for (int element = 0; element < elements; element++)
            place_on_word(element, 0, bank[element % 16], address[element % 16]);
        wait_idle();
        wait_cycles(SETTLE_CYCLES + 3 * elements);
        send_read(REG_STATUS);
        send_read(REG_COMMITS);
        wait_cycles(400);

        // Moving and interpolated while slot 2 is written. The third commit
        // leaves Y in slot 0, so the window lags and keeps rows 0 to 95.
        place_elements(0, ROW_OFFSET_MAX, 5);
        send_drift_velocity(131071, 52000);
        fill_slot();
        commit_slot();
        send_read(REG_STATUS);
        send_read(REG_COMMITS);
        wait_cycles(1500);
        wait_idle();
        require(window.total == 3, "three commits expected");
        for (int lane = 0; lane < INSTANCES; lane++)
            require(underrun_any_first[lane] == NEVER,
                    $sformatf("clamped read in instance %0d at offsets 0 to 45 rows with three segments", lane));

        // lagging: a PATTERN into slot 0 under element 0, and a COMMIT, are refused
        hold_drift();
        group = int'(y_position >> 24) / 8 + 1;
        require(group <= 5, "bench: Y too far into slot 0");
        place_on_word(0, 0, 1, 13 * 6 + group);
        wait_idle();
        wait_cycles(SETTLE_CYCLES + 3 * elements);
        refusals = lag_refusals;
        send_pattern(1, 13 * 6 + group, random_data());
        send_commit();
        send_read(REG_STATUS);
        send_read(REG_COMMITS);
        wait_idle();
        wait_cycles(SETTLE_CYCLES + 3 * elements);
        require(lag_refusals == refusals + 2, "PATTERN and COMMIT not refused with the window lagging");

        // Y crosses into slot 1, and slot 0 takes words again
        send_drift_velocity(131071, -20000);
        wait_rows(SEGMENT_ROWS + 1, 10000);
        accepts = lag_accepts;
        fill_slot();
        send_read(REG_STATUS);
        wait_idle();
        require(lag_accepts == accepts + 768, "PATTERN not taken after Y crossed 48 rows");

        // Past 96 rows the window is slots 1 and 2. Slot 0 gets sixteen words
        // with the commit right behind them, and the elements read them at once.
        wait_rows(2 * SEGMENT_ROWS + 12, 20000);
        hold_drift();
        for (int index = 0; index < 16; index++) begin
            bank[index]    = index % 4;
            address[index] = (index * 7) % 32 * 6;
        end
        place_on_word(0, 2, 2, 9);
        for (int element = 1; element < elements; element++)
            place_on_word(element, 0, bank[element % 16], address[element % 16]);
        wait_idle();
        wait_cycles(SETTLE_CYCLES + 3 * elements);
        accepts = lag_accepts;
        for (int index = 0; index < 16; index++)
            send_pattern(bank[index], address[index], random_data());
        send_commit();
        wait_sent();
        wait_cycles(SETTLE_CYCLES + MODEL_LAG + 8 * elements);
        send_read(REG_STATUS);
        send_read(REG_COMMITS);
        wait_idle();
        require(lag_accepts == accepts + 17, "PATTERN and COMMIT not taken with Y past 96 rows");
        require(window.total == 4, "four commits expected");

        // A fifth commit leaves Y in the oldest slot, which is then the write
        // slot: a PATTERN right behind the commit, on the word that element 0
        // reads, is refused.
        refusals = lag_refusals;
        send_commit();
        send_pattern(2, 9, random_data());
        send_read(REG_STATUS);
        send_read(REG_COMMITS);
        wait_idle();
        wait_cycles(SETTLE_CYCLES + MODEL_LAG + 3 * elements);
        require(lag_refusals == refusals + 1, "PATTERN right behind a lagging commit not refused");
        require(window.total == 5, "five commits expected");

        // the window sequences of commit_flight and start_hold
        commit_flight_sequence(0);
        commit_flight_sequence(1);
        start_hold_sequence();
        finish_run();
    endtask

    // ========================================================================
    // Run: error replies and the ELEMENTS bound
    // ========================================================================
    task automatic run_errors();
        logic [7:0] unknown_codes [10] = '{8'h00, 8'h03, 8'h0f, 8'h13, 8'h22, 8'h2f, 8'h32, 8'h41, 8'h80, 8'hff};
        longint     refusals;

        minimum_checks = 4000;
        junk_bits      = 1;
        start_run(20);

        // unknown opcodes are one beat long
        foreach (unknown_codes[index]) begin
            send_unknown(unknown_codes[index]);
            send_read(REG_ID);
        end
        send_read(8'h09);
        send_read(8'h7f);
        send_read(8'hff);

        // busy while the generator runs
        send_run(1);
        send_table(3, 32'h1234_5678);
        send_seed(32'h9abc_def0);
        send_pattern(1, 7, random_data());
        send_commit();
        send_run(1);
        send_read(REG_STATUS);
        wait_idle();
        wait_cycles(100);
        send_read(REG_STATUS);
        send_run(0);
        send_run(0);
        wait_idle();
        wait_cycles(100);
        send_read(REG_STATUS);
        send_read(REG_COMMITS);
        wait_idle();

        // readable window from patterns
        fill_slot();
        commit_slot();
        fill_slot();
        commit_slot();
        place_elements(0, ROW_OFFSET_MAX, 11);
        send_drift_velocity(20000, 61000);
        wait_idle();
        wait_cycles(200);

        // range: element at ELEMENTS and above, row offsets above 45 rows
        for (int lane = 0; lane < INSTANCES; lane++) begin
            send_element(lane, elements, 256, 256);
            send_element(lane, 31, 256, 256);
            send_element(lane, (lane * 5) % elements, ROW_OFFSET_MAX + 1, 0);
            send_element(lane, (lane * 5 + 1) % elements, 46 * 256, 0);
            send_element(lane, (lane * 5 + 2) % elements, 16383, 16383);
        end
        wait_idle();
        wait_cycles(200);

        // the last element and the greatest offset are taken
        for (int lane = 0; lane < INSTANCES; lane++)
            send_element(lane, elements - 1, ROW_OFFSET_MAX, 16383 - lane);
        send_read(REG_ELEMENTS);
        send_read(REG_STATUS);
        wait_idle();
        wait_cycles(3 * elements + SETTLE_CYCLES + 100);

        send_pattern(0, 0, random_data());
        read_all_registers();
        wait_idle();
        wait_cycles(1500);
        require(error_replies >= 10 + 3 + 4 + 5 * INSTANCES, "fewer error replies than sent");

        // the third commit leaves Y in slot 0: a COMMIT right behind it is refused
        fill_slot();
        refusals = lag_refusals;
        send_commit();
        send_commit();
        send_read(REG_STATUS);
        send_read(REG_COMMITS);
        wait_idle();
        wait_cycles(SETTLE_CYCLES + MODEL_LAG + 3 * elements);
        require(lag_refusals == refusals + 1, "COMMIT right behind a lagging commit not refused");
        finish_run();
    endtask

    // ========================================================================
    // Run: backpressure on both streams
    // ========================================================================
    task automatic run_backpressure();
        longint accepted_before;
        longint low_cycles;

        minimum_checks = 6000;
        junk_bits      = 1;
        start_run(20);
        gap_percent   = 30;
        ready_percent = 50;
        fill_slot();
        commit_slot();
        fill_slot();
        commit_slot();
        place_elements(0, ROW_OFFSET_MAX, 99);
        send_drift_velocity(25000, -33000);
        wait_idle();
        wait_valid(200);

        // reply stream held until the parser stops
        reply_hold      = 1;
        gap_percent     = 0;
        accepted_before = accepted_packets;
        for (int index = 0; index < 3 * REPLY_QUEUE_MAX; index++)
            send_read(index % 9);
        low_cycles = 0;
        for (int cycle = 0; cycle < 600; cycle++) begin
            @(negedge core_clk);
            if (!scn_ready)
                low_cycles++;
        end
        require(accepted_packets - accepted_before <= REPLY_QUEUE_MAX,
                $sformatf("%0d packets taken while replies were held", accepted_packets - accepted_before));
        require(accepted_packets > accepted_before, "no packet taken while replies were held");
        require(low_cycles > 400, "scn_ready did not fall while replies were held");
        reply_hold    = 0;
        ready_percent = 30;
        gap_percent   = 40;
        wait_idle();

        // mixed traffic with both streams throttled
        for (int round = 0; round < 6; round++) begin
            send_drift_velocity(random_range(0, 60000), random_range(-80000, 80000));
            send_read(REG_ROW_POSITION);
            for (int index = 0; index < 40; index++)
                send_pattern(random_range(0, 3), random_range(0, 191), random_data());
            send_element(round % INSTANCES, random_range(0, elements - 1), random_range(0, ROW_OFFSET_MAX),
                         random_range(0, 16383));
            send_read(REG_STATUS);
            send_drift_column(longint'(random_word() % 32'h4000_0000));
            send_read(REG_COLUMN_POSITION);
            wait_sent();
            wait_cycles(SETTLE_CYCLES + 2 * elements);
            if (round == 3) begin
                reply_hold = 1;
                read_all_registers();
                wait_cycles(300);
                reply_hold = 0;
            end
        end
        wait_idle();
        wait_cycles(200);
        finish_run();
    endtask

    // ========================================================================
    // Run: reset in mid-traffic
    // ========================================================================
    task automatic run_reset_traffic();
        minimum_checks = 6000;
        start_run(20);
        fill_slot();
        commit_slot();
        fill_slot();
        commit_slot();
        place_elements(0, ROW_OFFSET_MAX, 3);
        send_drift_velocity(131071, 20000);

        // slot 2 written while Y passes 48 rows, where offsets near 45 rows
        // reach past row 95 and clamp
        fill_slot();
        wait_rows(SEGMENT_ROWS + 8, 10000);
        send_read(REG_STATUS);
        wait_idle();
        for (int lane = 0; lane < INSTANCES; lane++)
            require(underrun_definite_first[lane] != NEVER,
                    $sformatf("no clamped read in instance %0d before reset", lane));

        // with Y past 48 rows the third commit does not lag, so slot 0 takes words
        send_drift_velocity(40000, 20000);
        commit_slot();
        send_read(REG_STATUS);
        wait_idle();

        // traffic, then reset at a random cycle within it
        gap_percent = 20;
        for (int index = 0; index < 60; index++) begin
            send_pattern(random_range(0, 3), random_range(96, 191), random_data());
            send_read(index % 9);
            send_element(index % INSTANCES, (index / INSTANCES) % elements, random_range(0, ROW_OFFSET_MAX),
                         random_range(0, 16383));
            send_drift_velocity(random_range(0, 90000), random_range(-9000, 9000));
        end
        // The last packet rewrites the word of point (0, 0) of slot 0. Reset
        // follows one edge after it (the word is dropped) for odd seeds and two
        // edges after it (the word is written) for even ones, and a READ beat is
        // offered at the first edge of reset, where it is lost.
        send_pattern(0, 0, random_data());
        transmit_queue[$].reset_delay = (seed % 2 == 1) ? 1 : 2;
        reset_marked_cycles = RESET_MIN + random_range(0, 6);
        present_lost_beat   = 1;
        while (rst_n)
            @(negedge core_clk);
        present_lost_beat   = 0;
        send_drift_velocity(61000, -47000);
        send_read(REG_STATUS);
        send_read(REG_ELEMENTS);
        end_reset();
        gap_percent = 0;
        wait_idle();

        require(lost_beats == 1, "no beat offered at the first edge of reset");

        // everything but the SRAM contents is cleared
        read_all_registers();
        send_read(REG_STATUS);
        wait_idle();
        commit_slot();
        send_read(REG_STATUS);
        commit_slot();
        wait_valid(200);
        wait_cycles(3000);
        read_all_registers();
        wait_idle();
        finish_run();
    endtask

    // ========================================================================
    // Run: underrun
    // ========================================================================
    task automatic run_underrun();
        load_model();
        if (!model_loaded)
            finish_run();
        minimum_checks = 6000;
        start_run(20);
        load_table(0);
        place_elements(0, ROW_OFFSET_MAX, 41);
        send_drift_velocity(110000, 7000);
        send_run(1);
        wait_idle();
        wait_valid(40000);

        // Above the greatest legal drift Y passes 48 rows before the third
        // segment is committed, and offsets near 45 rows reach past row 95.
        wait_rows(SEGMENT_ROWS + 4, 12000);
        send_read(REG_STATUS);
        send_read(REG_ROW_POSITION);
        wait_idle();
        for (int lane = 0; lane < INSTANCES; lane++)
            require(underrun_definite_first[lane] != NEVER,
                    $sformatf("no clamped read in instance %0d", lane));

        // Y held until the third segment is committed, then the elements
        // move and the bits are cleared
        send_drift_velocity(0, 7000);
        for (int cycle = 0; window.total < 3; cycle++) begin
            @(negedge core_clk);
            if (cycle > GRANT_TO_COMMIT) begin
                fail("third segment never committed");
                break;
            end
        end
        place_elements(0, ROW_OFFSET_MAX, 43);
        wait_idle();
        wait_cycles(SETTLE_CYCLES + 3 * elements);
        send_read(REG_STATUS);
        send_underrun_clear();
        wait_idle();
        wait_cycles(2 * SETTLE_CYCLES + 16);
        send_read(REG_STATUS);
        wait_cycles(500);
        send_read(REG_STATUS);
        wait_idle();
        require(read_log.size() > 0 && read_log[$].address == REG_STATUS && read_log[$].value[11:8] == 0,
                "underrun bits still set after UNDERRUN_CLR");
        for (int lane = 0; lane < INSTANCES; lane++)
            require(underrun_any_first[lane] == NEVER,
                    $sformatf("clamped read in instance %0d after the third segment", lane));
        finish_run();
    endtask

    // ========================================================================
    // Run: reset from a random point, then stop and start
    // ========================================================================
    task automatic run_restart();
        load_model();
        if (!model_loaded)
            finish_run();
        minimum_checks = 12000;
        start_run(RESET_MIN);
        load_table(0);
        place_elements(128, ROW_OFFSET_MAX, 5);
        send_run(1);
        wait_idle();
        wait_cycles(random_range(2000, 12000));

        // The even seeds start once with the seed that reset cleared and once with
        // seed 0 written, and compare the two on a still pattern.
        if (seed % 2 == 0) begin
            run_cleared_seed();
            return;
        end

        // minimum reset, with a drift command in the first cycle after it
        begin_reset(RESET_MIN);
        send_drift_velocity(98000, 20000);
        send_read(REG_ELEMENTS);
        end_reset();
        wait_idle();
        send_read(REG_STATUS);
        send_read(REG_SEGMENT_PERIOD);
        send_seed(seed_words[0]);
        place_elements(128, ROW_OFFSET_MAX, 505);
        send_run(1);
        wait_idle();
        wait_valid(40000);
        send_read(REG_ROW_POSITION);
        wait_cycles(2500);
        send_read(REG_STATUS);

        // stop during the third segment, then start again
        wait_cycles(random_range(1000, 4000));
        send_run(0);
        wait_idle();
        wait_cycles(random_range(50, 400));
        send_read(REG_STATUS);
        send_run(1);
        wait_idle();
        wait_cycles(100);
        require(!all_valid, "window still readable after a start");
        wait_valid(40000);
        wait_cycles(2500);
        read_all_registers();
        wait_idle();
        finish_run();
    endtask

    task automatic run_cleared_seed();
        minimum_checks = 8000;
        begin_reset(RESET_MIN);
        send_read(REG_ELEMENTS);
        end_reset();
        wait_idle();
        send_read(REG_STATUS);
        place_elements(0, ROW_OFFSET_MAX, 707);
        for (int mode = 1; mode <= 2; mode++) begin
            if (mode == 2)
                send_seed(32'h0);
            send_run(1);
            wait_idle();
            wait_cycles(100);
            require(!all_valid, "window readable right after a start");
            wait_valid(40000);
            capture_mode = mode;
            wait_cycles(8 * elements);
            capture_mode = 0;

            // at zero drift no segment after the third is granted
            if (mode == 1) begin
                wait_cycles(12000);
                send_read(REG_COMMITS);
                send_read(REG_STATUS);
                wait_idle();
                require(window.total == 3, "three commits expected at zero drift");
            end
            send_run(0);
            wait_idle();
            wait_cycles(200);
        end
        for (int lane = 0; lane < INSTANCES; lane++)
            for (int element = 0; element < elements; element++)
                require(capture_seen[lane][element], "element missing from the recorded run");

        // model seed, segments 0 and 1 after a restart
        send_seed(seed_words[0]);
        send_drift_velocity(98000, 20000);
        place_elements(128, ROW_OFFSET_MAX, 505);
        wait_idle();
        wait_cycles(SETTLE_CYCLES + 3 * elements);
        send_run(1);
        wait_idle();
        wait_cycles(100);
        require(!all_valid, "window readable right after a start");
        wait_valid(40000);
        wait_cycles(2500);
        read_all_registers();
        wait_idle();
        $display("coefficients compared between the cleared seed and seed 0: %0d", capture_checks);
        require(capture_checks >= 8 * elements * INSTANCES, "too few coefficients compared");
        finish_run();
    endtask

    // ========================================================================
    // Run: stop in mid-tile, the held drift and a quick restart
    // ========================================================================
    task automatic run_stop();
        longint run_accept;
        longint valid_edge;
        longint words_before;

        load_model();
        if (!model_loaded)
            finish_run();
        minimum_checks = 40000;
        start_run(20);
        load_table(0);
        place_elements(0, ROW_OFFSET_MAX, 613);
        send_drift_velocity(98000, 23000);
        send_run(1);
        wait_sent();
        run_accept = last_accept_edge;
        send_read(REG_CYCLE);
        wait_idle();
        wait_valid(40000);
        valid_edge = edge_count;

        // Stop at cycle 6,000 of the third tile, in its column pass. PATTERN
        // words, a TABLE_WRITE and a whole slot follow back to back.
        while (edge_count < run_accept + 2 * 8192 + 6000)
            @(negedge core_clk);
        words_before = generator_words_seen;
        send_run(0);
        for (int index = 0; index < 16; index++)
            send_pattern(index % 4, 6 * index + 1, random_data());
        send_table(5, table_words[5]);
        fill_slot();
        send_read(REG_COMMITS);
        send_read(REG_STATUS);
        wait_idle();
        $display("stop accepted at edge %0d, first PATTERN %0d edges later, %0d words of the third segment written before it",
                 last_stop_accept, first_pattern_after_stop - last_stop_accept, words_before - 2 * SEGMENT_WORDS);
        // The header and first beat follow the stop at once, and the last beat
        // waits out the stop's two cycles of scn_ready low.
        require(first_pattern_after_stop == last_stop_accept + 5, "PATTERN not accepted right behind the stop");
        require(words_before > 2 * SEGMENT_WORDS, "no word of the third segment written before the stop");
        require(window.total == 2, "the unfinished third segment was committed");

        // No third commit yet: Y holds in row 95 and every element clamps,
        // where without the hold it would have wrapped past 144 rows.
        while (edge_count < valid_edge + 146 * ROW_UNIT / 98000)
            @(negedge core_clk);
        send_read(REG_ROW_POSITION);
        send_read(REG_STATUS);
        wait_idle();
        require(int'(y_position >> 24) == 2 * SEGMENT_ROWS - 1,
                $sformatf("Y in row %0d, expected held in row 95", y_position >> 24));
        for (int lane = 0; lane < INSTANCES; lane++)
            require(underrun_definite_first[lane] != NEVER,
                    $sformatf("no clamped read in instance %0d with Y held", lane));
        require(read_log.size() > 0 && read_log[$].address == REG_STATUS && read_log[$].value[11:8] == 4'hf,
                "underrun bits not all set with Y held");

        // The third commit releases Y, and offsets up to 20 rows read the pattern.
        place_elements(0, 20 * 256, 617);
        wait_idle();
        wait_cycles(SETTLE_CYCLES + 3 * elements);
        send_commit();
        send_read(REG_COMMITS);
        wait_idle();
        wait_cycles(SETTLE_CYCLES + MODEL_LAG);
        send_underrun_clear();
        wait_idle();
        wait_cycles(2500);
        send_read(REG_ROW_POSITION);
        send_read(REG_STATUS);
        wait_idle();
        require(window.total == 3, "three commits expected");
        require(int'(y_position >> 24) >= 2 * SEGMENT_ROWS, "Y not released by the third commit");
        require(read_log.size() > 0 && read_log[$].address == REG_STATUS && read_log[$].value[11:8] == 0,
                "underrun bits set after the third commit and UNDERRUN_CLR");
        for (int lane = 0; lane < INSTANCES; lane++)
            require(underrun_any_first[lane] == NEVER,
                    $sformatf("clamped read in instance %0d after the third commit", lane));

        // A start, then a stop and a start back to back while segment 0 is
        // sent. Every word written after them must be one of the new segment 0.
        send_run(1);
        wait_sent();
        run_accept = last_accept_edge;
        while (edge_count < run_accept + 6000)
            @(negedge core_clk);
        send_run(0);
        send_run(1);
        wait_idle();
        words_before = generator_words_seen;
        wait_cycles(4204 + 1200);
        read_all_registers();
        wait_idle();
        require(generator_words_seen >= words_before + 100, "segment 0 not written after the restart");
        finish_run();
    endtask

    // ========================================================================
    // Run: grants at a quarter of the greatest drift, then slow drift
    // ========================================================================
    // until a generator segment of the current start has its first word written
    task automatic wait_segment(int number, int limit);
        int waited;
        waited = 0;
        while (segment_written[number] == NEVER) begin
            if (waited % 1024 == 0 && transmit_queue.size() == 0)
                send_read(REG_START_STAMP);
            @(negedge core_clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("segment %0d never written", number));
                finish_run();
            end
        end
    endtask

    task automatic run_grants();
        int waited;

        load_model();
        if (!model_loaded)
            finish_run();
        minimum_checks = 60000;
        start_run(20);
        load_table(0);
        place_elements(0, ROW_OFFSET_MAX, 1201);
        send_drift_velocity(24528, -9000);
        send_run(1);
        send_read(REG_CYCLE);
        wait_idle();
        wait_valid(40000);

        // segment 3 goes into slot 0, which the lanes read until Y crosses 48 rows
        wait_segment(3, 60000);
        $display("Y crossed 48 rows at edge %0d, segment 3 first written at edge %0d", boundary_edge[1],
                 segment_written[3]);
        require(boundary_edge[1] != NEVER && segment_written[3] > boundary_edge[1],
                "segment 3 written before Y crossed 48 rows");

        // At 1/400 row per cycle segment 4 is committed with Y near 117 rows.
        // The window then lags, and the lanes read slots 2 and 0.
        send_drift_velocity(41943, -9000);
        wait_segment(4, 30000);
        waited = 0;
        while (window.total < 5) begin
            @(negedge core_clk);
            waited++;
            if (waited > GRANT_TO_COMMIT) begin
                fail("segment 4 never committed");
                finish_run();
            end
        end
        $display("segment 4 committed with Y in row %0d", y_position >> 24);
        require(y_position >> 24 >= 110 && y_position >> 24 < 124, "segment 4 not committed with Y near 117 rows");
        require(window_lags(window, crossings_of(y_unwrapped)) && window_top(window, crossings_of(y_unwrapped)) == 0,
                "window not lagging on slots 2 and 0 after the fifth commit");
        wait_rows(3 * SEGMENT_ROWS - 20, 8000);
        send_read(REG_STATUS);
        send_read(REG_COMMITS);
        wait_idle();
        require(read_log.size() > 0 && read_log[$ - 1].address == REG_STATUS && read_log[$ - 1].value[11:8] == 0,
                "underrun bits set at slow drift");
        for (int lane = 0; lane < INSTANCES; lane++)
            require(underrun_any_first[lane] == NEVER,
                    $sformatf("clamped read in instance %0d at slow drift", lane));
        finish_run();
    endtask

    // ========================================================================
    // Run: a table that drives the transpose store to its limits
    // ========================================================================
    task automatic run_saturation();
        cases_path = {cases_path, "/saturation"};
        load_model();
        if (!model_loaded)
            finish_run();
        minimum_checks = 8000;
        start_run(20);
        load_table(0);
        place_elements(0, ROW_OFFSET_MAX, 2203);
        send_drift_velocity(0, 30000);
        send_run(1);
        wait_idle();

        // two committed segments make the window readable
        wait_valid(30000);
        wait_cycles(2500);
        read_all_registers();
        wait_idle();
        $display("generator words compared with the model: %0d", generator_words_modelled);
        require(generator_words_modelled >= 2 * SEGMENT_WORDS, "fewer than two generator segments compared with the model");
        finish_run();
    endtask

    // ========================================================================
    // Window sequences
    // ========================================================================
    // Each sequence starts from a reset and fills its own slots, so a run can
    // end with them.
    function automatic void record_start();
        packet_records.delete();
        reply_records.delete();
        record_traffic = 1;
    endfunction

    // A PATTERN or COMMIT behind two COMMITs in flight
    task automatic commit_flight_sequence(bit pattern_third);
        logic [7:0]     tags [3];
        logic [7:0]     third_opcode;
        string          third_name;
        packet_record_t commits [2];
        packet_record_t third;
        longint         refusals;
        longint         words_before;

        start_run(20);

        // every lane on rows 0 and 1 and columns 0 to 2 of slot 0
        for (int lane = 0; lane < INSTANCES; lane++)
            for (int element = 0; element < elements; element++)
                send_element(lane, element, 0, random_range(0, 511));
        fill_slot();
        commit_slot();
        fill_slot();
        wait_idle();
        wait_cycles(SETTLE_CYCLES);

        // The second COMMIT brings the count to 3 with Y in slot 0. The third
        // packet is decoded while neither COMMIT has reached the window yet.
        third_opcode = pattern_third ? OP_PATTERN : OP_COMMIT;
        third_name   = pattern_third ? "PATTERN" : "COMMIT";
        refusals     = lag_refusals;
        words_before = tile_words;
        record_start();
        send_commit();
        tags[0] = next_tag;
        send_commit();
        tags[1] = next_tag;
        if (pattern_third)
            send_pattern(0, 0, random_data());
        else
            send_commit();
        tags[2] = next_tag;
        send_read(REG_STATUS);
        send_read(REG_COMMITS);
        wait_idle();
        record_traffic = 0;
        wait_cycles(SETTLE_CYCLES + MODEL_LAG);

        commits[0] = packet_record(tags[0]);
        commits[1] = packet_record(tags[1]);
        third      = packet_record(tags[2]);
        $display("COMMIT accepted at edges %0d and %0d, %s header at edge %0d", commits[0].accept, commits[1].accept,
                 third_name, third.header);
        require(commits[1].accept == commits[0].accept + 1 && third.header == commits[0].accept + 2,
                "bench: the two COMMITs and the third header not accepted at three successive edges");
        require(reply_record(OP_COMMIT, tags[0]) === {OP_COMMIT, tags[0], STATUS_OK, 8'd0},
                $sformatf("first COMMIT answered %h", reply_record(OP_COMMIT, tags[0])));
        require(reply_record(OP_COMMIT, tags[1]) === {OP_COMMIT, tags[1], STATUS_OK, 8'd0},
                $sformatf("second COMMIT answered %h", reply_record(OP_COMMIT, tags[1])));
        require(reply_record(third_opcode, tags[2]) === {third_opcode, tags[2], STATUS_BUSY, 8'd0},
                $sformatf("%s behind two COMMITs in flight answered %h, expected BUSY", third_name,
                          reply_record(third_opcode, tags[2])));
        require(lag_refusals == refusals + 1, "third packet not refused by the bench's window");
        require(read_log.size() >= 2 && read_log[$ - 1].address == REG_STATUS && read_log[$ - 1].value === 32'h0000_002a,
                $sformatf("STATUS read %h, expected 0000002a (newest slot 2, write slot 0)", read_log[$ - 1].value));
        require(read_log[$].address == REG_COMMITS && read_log[$].value === 32'd3,
                $sformatf("COMMITS read %0d, expected 3", read_log[$].value));
        require(tile_words == words_before, $sformatf("%0d words written behind the COMMITs", tile_words - words_before));

        // the lagging window read from slots 0 and 1
        wait_cycles(1000);
        send_read(REG_STATUS);
        wait_idle();
        wait_cycles(MODEL_LAG + 2 * READ_SLACK + 4);
    endtask

    // A PATTERN right behind a RUN start and stop
    task automatic start_hold_sequence();
        logic [7:0]     tags [3];
        packet_record_t start;
        packet_record_t stop;
        packet_record_t pattern;
        longint         words_before;
        longint         timed_before;

        start_run(20);

        // every lane on rows 0 and 1 of slot 0, so all four banks are read
        for (int lane = 0; lane < INSTANCES; lane++)
            for (int element = 0; element < elements; element++)
                send_element(lane, element, 0, random_range(0, COLUMN_SPAN - 1));
        fill_slot();
        commit_slot();
        fill_slot();
        commit_slot();
        wait_valid(200);
        wait_cycles(1000);

        // The start clears the window three edges after it is accepted, and
        // the lanes read slot 0 with the old window for seven edges more.
        words_before = tile_words;
        timed_before = pattern_words_timed;
        record_start();
        send_run(1);
        tags[0] = next_tag;
        send_run(0);
        tags[1] = next_tag;
        send_pattern(random_range(0, 3), random_range(0, 191), random_data());
        tags[2] = next_tag;
        send_read(REG_STATUS);
        send_read(REG_COMMITS);
        wait_idle();
        record_traffic = 0;
        wait_cycles(SETTLE_CYCLES + MODEL_LAG);

        start   = packet_record(tags[0]);
        stop    = packet_record(tags[1]);
        pattern = packet_record(tags[2]);
        $display("RUN start accepted at edge %0d, stop at %0d, PATTERN header at %0d and last beat at %0d",
                 start.accept, stop.accept, pattern.header, pattern.accept);
        require(stop.accept == start.accept + 1 && pattern.header == start.accept + 2,
                "bench: start, stop and the PATTERN header not accepted at three successive edges");
        require(reply_record(OP_RUN, tags[0]) === {OP_RUN, tags[0], STATUS_OK, 8'd0},
                $sformatf("RUN start answered %h", reply_record(OP_RUN, tags[0])));
        require(reply_record(OP_RUN, tags[1]) === {OP_RUN, tags[1], STATUS_OK, 8'd0},
                $sformatf("RUN stop answered %h", reply_record(OP_RUN, tags[1])));
        require(reply_record(OP_PATTERN, tags[2]) === {OP_PATTERN, tags[2], STATUS_OK, 8'd0},
                $sformatf("PATTERN behind the start and stop answered %h", reply_record(OP_PATTERN, tags[2])));
        require(tile_words == words_before + 1 && pattern_words_timed == timed_before + 1,
                $sformatf("%0d words written after the start, expected the PATTERN word alone",
                          tile_words - words_before));
        require(read_log.size() >= 2 && read_log[$ - 1].address == REG_STATUS && read_log[$ - 1].value === 32'h0,
                $sformatf("STATUS read %h, expected 00000000 (stopped, window cleared)", read_log[$ - 1].value));
        require(read_log[$].address == REG_COMMITS && read_log[$].value === 32'd2,
                $sformatf("COMMITS read %0d, expected 2", read_log[$].value));
    endtask

    // ========================================================================
    // Runs: the window sequences alone
    // ========================================================================
    // Odd seeds send a COMMIT as the third packet, even seeds a PATTERN.
    task automatic run_commit_flight();
        minimum_checks = 4000;
        commit_flight_sequence(seed % 2 == 0);
        finish_run();
    endtask

    task automatic run_start_hold();
        minimum_checks = 4000;
        start_hold_sequence();
        finish_run();
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================
    string   test_name;
    int      seed;

    initial begin
        rst_n                = 1'b1;
        scn_valid            = 1'b0;
        scn_data             = '0;
        rpl_ready            = 1'b1;
        scan_en              = 1'b0;
        scan_in              = '0;
        error_count          = 0;
        transmit_beat        = 0;
        scenario_taken       = 0;
        gap_percent          = 0;
        ready_percent        = 100;
        reply_hold           = 0;
        junk_bits            = 0;
        next_tag             = 8'h00;
        reset_request        = 0;
        reset_at_drive       = 0;
        ready_streak         = 0;
        last_read_accept     = 0;
        record_traffic       = 0;
        reset_marked_cycles  = RESET_MIN;
        present_lost_beat    = 0;
        lost_beats           = 0;
        reset_low_edge       = NEVER;
        reset_high_edge      = NEVER;
        reset_seen           = 0;
        replies_flushed      = 1;
        reply_waiting        = 0;
        elem_locked          = 0;
        elements             = 16;
        elements_known       = 0;
        model_active         = 0;
        model_start          = NEVER;
        measure_active       = 0;
        measure_started      = 0;
        checked_reads        = 0;
        sram_access_log::read_enable = 1;
        capture_mode         = 0;
        capture_checks       = 0;
        for (int lane = 0; lane < INSTANCES; lane++)
            for (int element = 0; element < 32; element++)
                capture_seen[lane][element] = 0;
        checked_coefficients = 0;
        checked_invalid      = 0;
        unknown_coefficients = 0;
        checked_replies      = 0;
        checked_registers    = 0;
        error_replies        = 0;
        clamp_count          = 0;
        dropped_reads        = 0;
        accepted_packets     = 0;
        lag_refusals         = 0;
        lag_accepts          = 0;
        first_run_accept     = NEVER;
        minimum_checks       = 1;
        watchdog_edges       = 200000;
        for (int slot = 0; slot < SLOTS; slot++)
            shadow_forget(slot);
        for (int address = 0; address < 256; address++)
            table_matches[address] = 0;

        // write log
        last_stop_accept          = -1;
        first_pattern_after_stop  = -1;
        last_collect_time         = 0;
        write_check_active        = 0;
        generator_internal_writes = 0;
        tile_words                = 0;
        pattern_words_timed       = 0;
        generator_words_seen      = 0;
        generator_words_modelled  = 0;
        generator_words_timed     = 0;
        generator_words_untimed   = 0;
        tile_latency_worst        = -1;
        tile_skew_worst           = -1;
        for (int lane = 0; lane < INSTANCES; lane++) begin
            tile_latency_low[lane]  = -1;
            tile_latency_high[lane] = -1;
        end
        for (int index = 0; index < 16; index++)
            segment_written[index] = NEVER;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cases=%s", cases_path))
            cases_path = "tests/cases";
        random_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed) * 64'h1000_0000_01b3;
        void'(random_word());
        $display("run %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

        wait_cycles(3);
        check_macro_map();
        case (test_name)
            "workload":      run_workload();
            "drift":         run_drift();
            "pattern":       run_pattern();
            "errors":        run_errors();
            "backpressure":  run_backpressure();
            "reset_traffic": run_reset_traffic();
            "underrun":      run_underrun();
            "restart":       run_restart();
            "stop":          run_stop();
            "grants":        run_grants();
            "saturation":    run_saturation();
            "commit_flight": run_commit_flight();
            "start_hold":    run_start_hold();
            default: begin
                fail($sformatf("unknown test %s", test_name));
                finish_run();
            end
        endcase
    end

endmodule
