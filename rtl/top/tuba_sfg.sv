// ============================================================================
// tuba_sfg.sv : scintillation fading generator strip
// ============================================================================
module tuba_sfg (
    input  logic        core_clk,
    input  logic        rst_n,

    input  logic        scn_valid,
    input  logic [63:0] scn_data,
    output logic        scn_ready,

    output logic        rpl_valid,
    output logic [31:0] rpl_data,
    input  logic        rpl_ready,

    output logic [15:0] coef0_i,
    output logic [15:0] coef0_q,
    output logic [4:0]  coef0_elem,
    output logic        coef0_valid,
    output logic [15:0] coef1_i,
    output logic [15:0] coef1_q,
    output logic [4:0]  coef1_elem,
    output logic        coef1_valid,
    output logic [15:0] coef2_i,
    output logic [15:0] coef2_q,
    output logic [4:0]  coef2_elem,
    output logic        coef2_valid,
    output logic [15:0] coef3_i,
    output logic [15:0] coef3_q,
    output logic [4:0]  coef3_elem,
    output logic        coef3_valid,

    input  logic        scan_en,
    input  logic [11:0] scan_in,
    output logic [11:0] scan_out
);

    // ------------------------------------------------------------------------
    // Reset pipeline
    // ------------------------------------------------------------------------
    logic middle_rst_n;
    logic top_rst_n;
    logic gen_rst_n;

    sfg_reset u_reset (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .middle_rst_n (middle_rst_n),
        .top_rst_n    (top_rst_n),
        .gen_rst_n    (gen_rst_n)
    );

    // ------------------------------------------------------------------------
    // Ingress and replies
    // ------------------------------------------------------------------------
    logic        reply_space;
    logic        commit;
    logic        start;
    logic        stop;
    logic        lagging;
    logic        lag_next;
    logic        lag_second;
    logic        window_commit;
    logic [1:0]  window_top;
    logic        beat_valid;
    logic [63:0] beat_data;
    logic [1:0]  push_count;
    logic [31:0] push_first;
    logic [31:0] push_second;

    sfg_ingress u_ingress (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .top_rst_n   (top_rst_n),
        .scn_valid   (scn_valid),
        .scn_data    (scn_data),
        .scn_ready   (scn_ready),
        .reply_space (reply_space),
        .commit      (commit),
        .start       (start),
        .stop        (stop),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data)
    );

    sfg_reply u_reply (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .top_rst_n   (top_rst_n),
        .scan_en     (scan_en),
        .push_count  (push_count),
        .push_first  (push_first),
        .push_second (push_second),
        .space       (reply_space),
        .rpl_valid   (rpl_valid),
        .rpl_data    (rpl_data),
        .rpl_ready   (rpl_ready)
    );

    // ------------------------------------------------------------------------
    // Parser
    // ------------------------------------------------------------------------
    logic        run;
    logic [63:0] argument;
    logic [63:0] pattern_low;
    logic        velocity_load;
    logic        column_load;
    logic        gcfg_request;
    logic [8:0]  gcfg_address;
    logic        element_write;
    logic        underrun_clear;
    logic        pattern_valid;
    logic [1:0]  pattern_bank;
    logic [7:0]  pattern_address;
    logic [7:0]  read_address;
    logic        read_known;
    logic [31:0] read_data;

    sfg_parser u_parser (
        .clk             (core_clk),
        .rst_n           (top_rst_n),
        .scan_en         (scan_en),
        .beat_valid      (beat_valid),
        .beat_data       (beat_data),
        .lagging         (lagging),
        .lag_next        (lag_next),
        .lag_second      (lag_second),
        .commit_in_flight (window_commit),
        .run             (run),
        .start           (start),
        .stop            (stop),
        .argument        (argument),
        .pattern_low     (pattern_low),
        .velocity_load   (velocity_load),
        .column_load     (column_load),
        .gcfg_request    (gcfg_request),
        .gcfg_address    (gcfg_address),
        .element_write   (element_write),
        .underrun_clear  (underrun_clear),
        .pattern_valid   (pattern_valid),
        .pattern_bank    (pattern_bank),
        .pattern_address (pattern_address),
        .commit          (commit),
        .read_address    (read_address),
        .read_known      (read_known),
        .read_data       (read_data),
        .push_count      (push_count),
        .push_first      (push_first),
        .push_second     (push_second)
    );

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------
    logic        gcfg_valid;
    logic [8:0]  gcfg_addr;
    logic [31:0] gcfg_data;
    logic        icfg_next_valid;
    logic [1:0]  icfg_next_inst;
    logic [4:0]  icfg_next_elem;
    logic [13:0] icfg_next_row;
    logic [13:0] icfg_next_col;

    sfg_config u_config (
        .clk            (core_clk),
        .rst_n          (top_rst_n),
        .scan_en        (scan_en),
        .argument       (argument),
        .gcfg_request   (gcfg_request),
        .gcfg_address   (gcfg_address),
        .element_write  (element_write),
        .underrun_clear (underrun_clear),
        .gcfg_valid     (gcfg_valid),
        .gcfg_addr      (gcfg_addr),
        .gcfg_data      (gcfg_data),
        .icfg_valid     (icfg_next_valid),
        .icfg_inst      (icfg_next_inst),
        .icfg_elem      (icfg_next_elem),
        .icfg_row       (icfg_next_row),
        .icfg_col       (icfg_next_col)
    );

    // ------------------------------------------------------------------------
    // Window and drift
    // ------------------------------------------------------------------------
    logic        window_clear;
    logic        boundary_crossed;
    logic [1:0]  write_slot;
    logic [1:0]  newest_slot;
    logic [1:0]  committed;
    logic        readable;
    logic        points_open;
    logic        gen_go;
    logic [15:0] row_position;
    logic [13:0] column_position;

    sfg_window u_window (
        .clk              (core_clk),
        .rst_n            (top_rst_n),
        .run              (run),
        .start            (start),
        .stop             (stop),
        .window_clear     (window_clear),
        .window_commit    (window_commit),
        .boundary_crossed (boundary_crossed),
        .write_slot       (write_slot),
        .newest_slot      (newest_slot),
        .committed        (committed),
        .readable         (readable),
        .lagging          (lagging),
        .lag_next         (lag_next),
        .lag_second       (lag_second),
        .window_top       (window_top),
        .points_open      (points_open),
        .gen_go           (gen_go)
    );

    sfg_drift u_drift (
        .clk              (core_clk),
        .rst_n            (top_rst_n),
        .scan_en          (scan_en),
        .argument         (argument),
        .velocity_load    (velocity_load),
        .column_load      (column_load),
        .clear            (window_clear),
        .readable         (readable),
        .write_slot       (write_slot),
        .row_position     (row_position),
        .column_position  (column_position),
        .boundary_crossed (boundary_crossed)
    );

    // ------------------------------------------------------------------------
    // Generator
    // ------------------------------------------------------------------------
    logic        gsmp_valid;
    logic [15:0] gsmp_phase;
    logic [15:0] gsmp_logamp;
    logic [5:0]  gsmp_row;
    logic [5:0]  gsmp_col;
    logic        gsmp_last;

    tuba_gen u_gen (
        .core_clk    (core_clk),
        .rst_n       (gen_rst_n),
        .scan_en     (scan_en),
        .scan_in     (scan_in[1:0]),
        .scan_out    (scan_out[1:0]),
        .gcfg_valid  (gcfg_valid),
        .gcfg_addr   (gcfg_addr),
        .gcfg_data   (gcfg_data),
        .gen_go      (gen_go),
        .gsmp_valid  (gsmp_valid),
        .gsmp_phase  (gsmp_phase),
        .gsmp_logamp (gsmp_logamp),
        .gsmp_row    (gsmp_row),
        .gsmp_col    (gsmp_col),
        .gsmp_last   (gsmp_last)
    );

    // ------------------------------------------------------------------------
    // Gain converter and word gather
    // ------------------------------------------------------------------------
    logic               point_accept;
    logic               segment_begin;
    logic               gain_valid;
    logic signed [15:0] gain_i;
    logic signed [15:0] gain_q;
    logic [5:0]         gain_row;
    logic [5:0]         gain_column;
    logic               gain_last;
    logic               gather_valid;
    logic [1:0]         gather_bank;
    logic [7:0]         gather_address;
    logic [127:0]       gather_data;
    logic               gather_last;

    assign point_accept  = gsmp_valid & points_open;
    assign segment_begin = point_accept & (gsmp_row == 6'd0) & (gsmp_col == 6'd0);

    sfg_gain u_gain (
        .clk        (core_clk),
        .rst_n      (top_rst_n),
        .flush      (~run),
        .in_valid   (point_accept),
        .in_phase   (gsmp_phase),
        .in_logamp  (gsmp_logamp),
        .in_row     (gsmp_row),
        .in_column  (gsmp_col),
        .in_last    (gsmp_last),
        .out_valid  (gain_valid),
        .out_i      (gain_i),
        .out_q      (gain_q),
        .out_row    (gain_row),
        .out_column (gain_column),
        .out_last   (gain_last)
    );

    sfg_gather u_gather (
        .clk          (core_clk),
        .scan_en      (scan_en),
        .point_valid  (gain_valid),
        .point_i      (gain_i),
        .point_q      (gain_q),
        .point_row    (gain_row),
        .point_column (gain_column),
        .point_last   (gain_last),
        .word_valid   (gather_valid),
        .word_bank    (gather_bank),
        .word_address (gather_address),
        .word_data    (gather_data),
        .word_last    (gather_last)
    );

    // ------------------------------------------------------------------------
    // Broadcast register
    // ------------------------------------------------------------------------
    logic         tw_valid;
    logic [1:0]   tw_slot;
    logic [1:0]   tw_bank;
    logic [7:0]   tw_addr;
    logic [127:0] tw_data;
    logic         dr_valid;
    logic [15:0]  dr_row;
    logic [13:0]  dr_col;
    logic [1:0]   dr_newest;
    logic         icfg_valid;
    logic [1:0]   icfg_inst;
    logic [4:0]   icfg_elem;
    logic [13:0]  icfg_row;
    logic [13:0]  icfg_col;

    sfg_broadcast u_broadcast (
        .clk             (core_clk),
        .rst_n           (top_rst_n),
        .run             (run),
        .gather_valid    (gather_valid),
        .gather_bank     (gather_bank),
        .gather_address  (gather_address),
        .gather_data     (gather_data),
        .gather_last     (gather_last),
        .pattern_valid   (pattern_valid),
        .pattern_bank    (pattern_bank),
        .pattern_address (pattern_address),
        .argument        (argument),
        .pattern_low     (pattern_low),
        .commit          (commit),
        .start           (start),
        .write_slot      (write_slot),
        .newest_slot     (window_top),
        .readable        (readable),
        .row_position    (row_position),
        .column_position (column_position),
        .icfg_in_valid   (icfg_next_valid),
        .icfg_in_inst    (icfg_next_inst),
        .icfg_in_elem    (icfg_next_elem),
        .icfg_in_row     (icfg_next_row),
        .icfg_in_col     (icfg_next_col),
        .window_commit   (window_commit),
        .window_clear    (window_clear),
        .tw_valid        (tw_valid),
        .tw_slot         (tw_slot),
        .tw_bank         (tw_bank),
        .tw_addr         (tw_addr),
        .tw_data         (tw_data),
        .dr_valid        (dr_valid),
        .dr_row          (dr_row),
        .dr_col          (dr_col),
        .dr_newest       (dr_newest),
        .icfg_valid      (icfg_valid),
        .icfg_inst       (icfg_inst),
        .icfg_elem       (icfg_elem),
        .icfg_row        (icfg_row),
        .icfg_col        (icfg_col)
    );

    // ------------------------------------------------------------------------
    // Feedthrough lanes
    // ------------------------------------------------------------------------
    // east_lane[k] and west_lane[k] are the lanes in the channel west of
    // u_interp k, indexed as the partition's ft_ ports, and east_crossing[k]
    // and west_crossing[k] are the lanes that enter u_interp k. Channel 0 is
    // the top logic region, and each later channel takes its lanes from the
    // feedthrough outputs of the copy west of it.
    logic [3:0]   underrun;
    logic [3:0]   ist_underrun;
    logic [3:0]   lane_status [5];
    logic [1:0]   interp_scan_out [1:3];
    logic [217:0] east_lane [4];
    logic [8:0]   west_lane [3];
    logic [217:0] east_crossing [4];
    logic [8:0]   west_crossing [4];

    assign lane_status[4] = 4'd0;
    assign underrun       = lane_status[0];

    assign east_lane[0] = {scan_in[9:4], scan_en, middle_rst_n,
                           icfg_col, icfg_row, icfg_elem, icfg_inst, icfg_valid,
                           dr_newest, dr_col, dr_row, dr_valid,
                           tw_data, tw_addr, tw_bank, tw_slot, tw_valid};

    // Every feedthrough input that its crossing does not use is tied low: the
    // scan links that end further west, the status bits that are constant
    // (bit 2 of station 2, bits 2 and 1 of station 3), and all of u_interp3's.
    assign east_crossing[0] = east_lane[0];
    assign east_crossing[1] = {east_lane[1][217:214], 2'b00, east_lane[1][211:0]};
    assign east_crossing[2] = {east_lane[2][217:216], 4'b0000, east_lane[2][211:0]};
    assign east_crossing[3] = '0;

    assign west_crossing[0] = {west_lane[1][8:5], interp_scan_out[1], lane_status[1][2:0]};
    assign west_crossing[1] = {west_lane[2][8:7], interp_scan_out[2], 3'b000, lane_status[2][1:0]};
    assign west_crossing[2] = {interp_scan_out[3], 6'b000000, lane_status[3][0]};
    assign west_crossing[3] = '0;

    // scan outputs of u_interp1 to u_interp3
    assign scan_out[9:4] = west_lane[0][8:3];

    // ------------------------------------------------------------------------
    // Stations and interpolators
    // ------------------------------------------------------------------------
    for (genvar k = 0; k < 4; k++) begin : g_lane
        logic [5:0]   channel_scan_in;
        logic         channel_scan_en;
        logic         channel_rst_n;
        logic         channel_tw_valid;
        logic [1:0]   channel_tw_slot;
        logic [1:0]   channel_tw_bank;
        logic [7:0]   channel_tw_addr;
        logic [127:0] channel_tw_data;
        logic         channel_dr_valid;
        logic [15:0]  channel_dr_row;
        logic [13:0]  channel_dr_col;
        logic [1:0]   channel_dr_newest;
        logic         channel_icfg_valid;
        logic [1:0]   channel_icfg_inst;
        logic [4:0]   channel_icfg_elem;
        logic [13:0]  channel_icfg_row;
        logic [13:0]  channel_icfg_col;
        logic [3:0]   status_in;
        logic         inst_rst_n;
        logic         station_tw_valid;
        logic [1:0]   station_tw_slot;
        logic [1:0]   station_tw_bank;
        logic [7:0]   station_tw_addr;
        logic [127:0] station_tw_data;
        logic         station_dr_valid;
        logic [15:0]  station_dr_row;
        logic [13:0]  station_dr_col;
        logic [1:0]   station_dr_newest;
        logic         station_icfg_valid;
        logic [1:0]   station_icfg_inst;
        logic [4:0]   station_icfg_elem;
        logic [13:0]  station_icfg_row;
        logic [13:0]  station_icfg_col;

        assign {channel_scan_in, channel_scan_en, channel_rst_n,
                channel_icfg_col, channel_icfg_row, channel_icfg_elem, channel_icfg_inst, channel_icfg_valid,
                channel_dr_newest, channel_dr_col, channel_dr_row, channel_dr_valid,
                channel_tw_data, channel_tw_addr, channel_tw_bank, channel_tw_slot, channel_tw_valid} = east_lane[k];

        // station 3 has no link from the east
        if (k < 3) begin : status_link
            assign status_in = {lane_status[k + 1][3], west_lane[k][2:0]};
        end else begin : status_end
            assign status_in = lane_status[k + 1];
        end

        sfg_station u_station (
            .clk             (core_clk),
            .middle_rst_n    (channel_rst_n),
            .scan_en         (channel_scan_en),
            .tw_in_valid     (channel_tw_valid),
            .tw_in_slot      (channel_tw_slot),
            .tw_in_bank      (channel_tw_bank),
            .tw_in_addr      (channel_tw_addr),
            .tw_in_data      (channel_tw_data),
            .dr_in_valid     (channel_dr_valid),
            .dr_in_row       (channel_dr_row),
            .dr_in_col       (channel_dr_col),
            .dr_in_newest    (channel_dr_newest),
            .icfg_in_valid   (channel_icfg_valid),
            .icfg_in_inst    (channel_icfg_inst),
            .icfg_in_elem    (channel_icfg_elem),
            .icfg_in_row     (channel_icfg_row),
            .icfg_in_col     (channel_icfg_col),
            .ist_in_underrun (ist_underrun[k]),
            .status_in       (status_in),
            .inst_rst_n      (inst_rst_n),
            .tw_valid        (station_tw_valid),
            .tw_slot         (station_tw_slot),
            .tw_bank         (station_tw_bank),
            .tw_addr         (station_tw_addr),
            .tw_data         (station_tw_data),
            .dr_valid        (station_dr_valid),
            .dr_row          (station_dr_row),
            .dr_col          (station_dr_col),
            .dr_newest       (station_dr_newest),
            .icfg_valid      (station_icfg_valid),
            .icfg_inst       (station_icfg_inst),
            .icfg_elem       (station_icfg_elem),
            .icfg_row        (station_icfg_row),
            .icfg_col        (station_icfg_col),
            .status          (lane_status[k])
        );
    end

    tuba_interp u_interp0 (
        .core_clk     (core_clk),
        .rst_n        (g_lane[0].inst_rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3:2]),
        .scan_out     (scan_out[3:2]),
        .inst_id      (2'd0),
        .tw_valid     (g_lane[0].station_tw_valid),
        .tw_slot      (g_lane[0].station_tw_slot),
        .tw_bank      (g_lane[0].station_tw_bank),
        .tw_addr      (g_lane[0].station_tw_addr),
        .tw_data      (g_lane[0].station_tw_data),
        .dr_valid     (g_lane[0].station_dr_valid),
        .dr_row       (g_lane[0].station_dr_row),
        .dr_col       (g_lane[0].station_dr_col),
        .dr_newest    (g_lane[0].station_dr_newest),
        .icfg_valid   (g_lane[0].station_icfg_valid),
        .icfg_inst    (g_lane[0].station_icfg_inst),
        .icfg_elem    (g_lane[0].station_icfg_elem),
        .icfg_row     (g_lane[0].station_icfg_row),
        .icfg_col     (g_lane[0].station_icfg_col),
        .coef_i       (coef0_i),
        .coef_q       (coef0_q),
        .coef_elem    (coef0_elem),
        .coef_valid   (coef0_valid),
        .ist_underrun (ist_underrun[0]),
        .ft_east_in   (east_crossing[0]),
        .ft_east_out  (east_lane[1]),
        .ft_west_in   (west_crossing[0]),
        .ft_west_out  (west_lane[0])
    );

    tuba_interp u_interp1 (
        .core_clk     (core_clk),
        .rst_n        (g_lane[1].inst_rst_n),
        .scan_en      (g_lane[1].channel_scan_en),
        .scan_in      (g_lane[1].channel_scan_in[1:0]),
        .scan_out     (interp_scan_out[1]),
        .inst_id      (2'd1),
        .tw_valid     (g_lane[1].station_tw_valid),
        .tw_slot      (g_lane[1].station_tw_slot),
        .tw_bank      (g_lane[1].station_tw_bank),
        .tw_addr      (g_lane[1].station_tw_addr),
        .tw_data      (g_lane[1].station_tw_data),
        .dr_valid     (g_lane[1].station_dr_valid),
        .dr_row       (g_lane[1].station_dr_row),
        .dr_col       (g_lane[1].station_dr_col),
        .dr_newest    (g_lane[1].station_dr_newest),
        .icfg_valid   (g_lane[1].station_icfg_valid),
        .icfg_inst    (g_lane[1].station_icfg_inst),
        .icfg_elem    (g_lane[1].station_icfg_elem),
        .icfg_row     (g_lane[1].station_icfg_row),
        .icfg_col     (g_lane[1].station_icfg_col),
        .coef_i       (coef1_i),
        .coef_q       (coef1_q),
        .coef_elem    (coef1_elem),
        .coef_valid   (coef1_valid),
        .ist_underrun (ist_underrun[1]),
        .ft_east_in   (east_crossing[1]),
        .ft_east_out  (east_lane[2]),
        .ft_west_in   (west_crossing[1]),
        .ft_west_out  (west_lane[1])
    );

    tuba_interp u_interp2 (
        .core_clk     (core_clk),
        .rst_n        (g_lane[2].inst_rst_n),
        .scan_en      (g_lane[2].channel_scan_en),
        .scan_in      (g_lane[2].channel_scan_in[3:2]),
        .scan_out     (interp_scan_out[2]),
        .inst_id      (2'd2),
        .tw_valid     (g_lane[2].station_tw_valid),
        .tw_slot      (g_lane[2].station_tw_slot),
        .tw_bank      (g_lane[2].station_tw_bank),
        .tw_addr      (g_lane[2].station_tw_addr),
        .tw_data      (g_lane[2].station_tw_data),
        .dr_valid     (g_lane[2].station_dr_valid),
        .dr_row       (g_lane[2].station_dr_row),
        .dr_col       (g_lane[2].station_dr_col),
        .dr_newest    (g_lane[2].station_dr_newest),
        .icfg_valid   (g_lane[2].station_icfg_valid),
        .icfg_inst    (g_lane[2].station_icfg_inst),
        .icfg_elem    (g_lane[2].station_icfg_elem),
        .icfg_row     (g_lane[2].station_icfg_row),
        .icfg_col     (g_lane[2].station_icfg_col),
        .coef_i       (coef2_i),
        .coef_q       (coef2_q),
        .coef_elem    (coef2_elem),
        .coef_valid   (coef2_valid),
        .ist_underrun (ist_underrun[2]),
        .ft_east_in   (east_crossing[2]),
        .ft_east_out  (east_lane[3]),
        .ft_west_in   (west_crossing[2]),
        .ft_west_out  (west_lane[2])
    );

    tuba_interp u_interp3 (
        .core_clk     (core_clk),
        .rst_n        (g_lane[3].inst_rst_n),
        .scan_en      (g_lane[3].channel_scan_en),
        .scan_in      (g_lane[3].channel_scan_in[5:4]),
        .scan_out     (interp_scan_out[3]),
        .inst_id      (2'd3),
        .tw_valid     (g_lane[3].station_tw_valid),
        .tw_slot      (g_lane[3].station_tw_slot),
        .tw_bank      (g_lane[3].station_tw_bank),
        .tw_addr      (g_lane[3].station_tw_addr),
        .tw_data      (g_lane[3].station_tw_data),
        .dr_valid     (g_lane[3].station_dr_valid),
        .dr_row       (g_lane[3].station_dr_row),
        .dr_col       (g_lane[3].station_dr_col),
        .dr_newest    (g_lane[3].station_dr_newest),
        .icfg_valid   (g_lane[3].station_icfg_valid),
        .icfg_inst    (g_lane[3].station_icfg_inst),
        .icfg_elem    (g_lane[3].station_icfg_elem),
        .icfg_row     (g_lane[3].station_icfg_row),
        .icfg_col     (g_lane[3].station_icfg_col),
        .coef_i       (coef3_i),
        .coef_q       (coef3_q),
        .coef_elem    (coef3_elem),
        .coef_valid   (coef3_valid),
        .ist_underrun (ist_underrun[3]),
        .ft_east_in   (east_crossing[3]),
        .ft_east_out  (),
        .ft_west_in   (west_crossing[3]),
        .ft_west_out  ()
    );

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    sfg_status u_status (
        .clk             (core_clk),
        .rst_n           (top_rst_n),
        .scan_en         (scan_en),
        .run             (run),
        .readable        (readable),
        .committed       (committed),
        .newest_slot     (newest_slot),
        .write_slot      (write_slot),
        .underrun        (underrun),
        .row_position    (dr_row),
        .column_position (dr_col),
        .window_clear    (window_clear),
        .window_commit   (window_commit),
        .segment_begin   (segment_begin),
        .read_address    (read_address),
        .read_known      (read_known),
        .read_data       (read_data)
    );

    // top logic chains are stitched at scan insertion
    assign scan_out[11:10] = 2'b00;

endmodule
