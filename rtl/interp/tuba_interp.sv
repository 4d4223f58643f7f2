// ============================================================================
// tuba_interp.sv : segment store and bilinear interpolator partition
// ============================================================================
module tuba_interp (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [1:0]   scan_in,
    output logic [1:0]   scan_out,
    input  logic [1:0]   inst_id,
    input  logic         tw_valid,
    input  logic [1:0]   tw_slot,
    input  logic [1:0]   tw_bank,
    input  logic [7:0]   tw_addr,
    input  logic [127:0] tw_data,
    input  logic         dr_valid,
    input  logic [15:0]  dr_row,
    input  logic [13:0]  dr_col,
    input  logic [1:0]   dr_newest,
    input  logic         icfg_valid,
    input  logic [1:0]   icfg_inst,
    input  logic [4:0]   icfg_elem,
    input  logic [13:0]  icfg_row,
    input  logic [13:0]  icfg_col,
    output logic [15:0]  coef_i,
    output logic [15:0]  coef_q,
    output logic [4:0]   coef_elem,
    output logic         coef_valid,
    output logic         ist_underrun,
    input  logic [217:0] ft_east_in,
    output logic [217:0] ft_east_out,
    input  logic [8:0]   ft_west_in,
    output logic [8:0]   ft_west_out
);

    // chains are stitched after placement
    assign scan_out = 2'b00;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------
    logic [1:0]   instance_id;
    logic         tile_valid;
    logic [1:0]   tile_slot;
    logic [1:0]   tile_bank;
    logic [7:0]   tile_address;
    logic [127:0] tile_data;
    logic         position_valid;
    logic [15:0]  position_row;
    logic [13:0]  position_column;
    logic [1:0]   position_newest;
    logic         config_valid;
    logic [1:0]   config_instance;
    logic [4:0]   config_element;
    logic [13:0]  config_row;
    logic [13:0]  config_column;

    interp_input u_input (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .inst_id         (inst_id),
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
        .icfg_col        (icfg_col),
        .instance_id     (instance_id),
        .tile_valid      (tile_valid),
        .tile_slot       (tile_slot),
        .tile_bank       (tile_bank),
        .tile_address    (tile_address),
        .tile_data       (tile_data),
        .position_valid  (position_valid),
        .position_row    (position_row),
        .position_column (position_column),
        .position_newest (position_newest),
        .config_valid    (config_valid),
        .config_instance (config_instance),
        .config_element  (config_element),
        .config_row      (config_row),
        .config_column   (config_column)
    );

    // ------------------------------------------------------------------------
    // Bank write
    // ------------------------------------------------------------------------
    logic [11:0] write_enable;

    interp_bank_write u_bank_write (
        .tile_valid   (tile_valid),
        .tile_slot    (tile_slot),
        .tile_bank    (tile_bank),
        .write_enable (write_enable)
    );

    // ------------------------------------------------------------------------
    // Element table
    // ------------------------------------------------------------------------
    logic [tuba_pkg::ELEMENTS-1:0] read_select;
    logic [13:0] read_row;
    logic [13:0] read_column;
    logic        underrun_clear;

    interp_element_table u_element_table (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .instance_id     (instance_id),
        .config_valid    (config_valid),
        .config_instance (config_instance),
        .config_element  (config_element),
        .config_row      (config_row),
        .config_column   (config_column),
        .read_select     (read_select),
        .read_row        (read_row),
        .read_column     (read_column),
        .underrun_clear  (underrun_clear)
    );

    // ------------------------------------------------------------------------
    // Address
    // ------------------------------------------------------------------------
    logic        request_valid;
    logic [1:0]  request_newest;
    logic [1:0]  request_row_slot;
    logic [5:0]  request_row_segment;
    logic [1:0]  request_next_slot;
    logic [5:0]  request_next_segment;
    logic        request_column_parity;
    logic [7:0]  request_column_base;
    logic [7:0]  request_next_column_base;
    logic        lane_valid;
    logic [4:0]  lane_element;
    logic [8:0]  lane_row_weight    [2];
    logic [8:0]  lane_column_weight [2];
    logic        underrun_set;

    interp_address u_address (
        .clk                      (core_clk),
        .rst_n                    (rst_n),
        .position_valid           (position_valid),
        .position_row             (position_row),
        .position_column          (position_column),
        .position_newest          (position_newest),
        .read_select              (read_select),
        .read_row                 (read_row),
        .read_column              (read_column),
        .request_valid            (request_valid),
        .request_newest           (request_newest),
        .request_row_slot         (request_row_slot),
        .request_row_segment      (request_row_segment),
        .request_next_slot        (request_next_slot),
        .request_next_segment     (request_next_segment),
        .request_column_parity    (request_column_parity),
        .request_column_base      (request_column_base),
        .request_next_column_base (request_next_column_base),
        .lane_valid               (lane_valid),
        .lane_element             (lane_element),
        .lane_row_weight          (lane_row_weight),
        .lane_column_weight       (lane_column_weight),
        .underrun_set             (underrun_set)
    );

    // ------------------------------------------------------------------------
    // Segment banks, macro 4 x slot + bank
    // ------------------------------------------------------------------------
    // Pair 2 x slot + bank / 2 holds macros 2 x pair (west) and 2 x pair + 1
    // (east). Its read control sits in the west macro's scope, so that the
    // floorplan keeps it at the mouth of the pair's pin channel.
    logic            pair_read_enable  [6];
    logic [1:0][7:0] pair_read_address [6];
    logic [1:0]      pair_point        [6];
    logic [31:0]     read_point        [12];

    for (genvar macro = 0; macro < 12; macro++) begin : bank_macro
        logic [127:0] read_data;

        if (macro % 2 == 0) begin : pair
            interp_read_control #(
                .SLOT       (macro / 4),
                .ROW_PARITY ((macro / 2) % 2)
            ) u_read_control (
                .clk                      (core_clk),
                .rst_n                    (rst_n),
                .request_valid            (request_valid),
                .request_newest           (request_newest),
                .request_row_slot         (request_row_slot),
                .request_row_segment      (request_row_segment),
                .request_next_slot        (request_next_slot),
                .request_next_segment     (request_next_segment),
                .request_column_parity    (request_column_parity),
                .request_column_base      (request_column_base),
                .request_next_column_base (request_next_column_base),
                .read_enable              (pair_read_enable[macro / 2]),
                .read_address             (pair_read_address[macro / 2]),
                .point                    (pair_point[macro / 2])
            );
        end

        sram_256x128 u_sram (
            .clk           (core_clk),
            .rst_n         (rst_n),
            .read_enable   (pair_read_enable[macro / 2]),
            .read_address  (pair_read_address[macro / 2][macro % 2]),
            .write_enable  (write_enable[macro]),
            .write_address (tile_address),
            .write_data    (tile_data),
            .read_data     (read_data)
        );

        interp_read_select u_read_select (
            .clk         (core_clk),
            .rst_n       (rst_n),
            .read_enable (pair_read_enable[macro / 2]),
            .point       (pair_point[macro / 2]),
            .read_data   (read_data),
            .read_point  (read_point[macro])
        );
    end

    // ------------------------------------------------------------------------
    // Bilinear lane
    // ------------------------------------------------------------------------
    logic        result_valid;
    logic [4:0]  result_element;
    logic [15:0] result_i;
    logic [15:0] result_q;

    interp_lane u_lane (
        .clk                  (core_clk),
        .rst_n                (rst_n),
        .lane_valid           (lane_valid),
        .lane_element         (lane_element),
        .lane_row_weight      (lane_row_weight),
        .lane_column_weight   (lane_column_weight),
        .read_point           (read_point),
        .result_valid         (result_valid),
        .result_element       (result_element),
        .result_i             (result_i),
        .result_q             (result_q)
    );

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------
    interp_output u_output (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .result_valid   (result_valid),
        .result_element (result_element),
        .result_i       (result_i),
        .result_q       (result_q),
        .underrun_set   (underrun_set),
        .underrun_clear (underrun_clear),
        .coef_i         (coef_i),
        .coef_q         (coef_q),
        .coef_elem      (coef_elem),
        .coef_valid     (coef_valid),
        .ist_underrun   (ist_underrun)
    );

    // ------------------------------------------------------------------------
    // Feedthroughs
    // ------------------------------------------------------------------------
    // The top's buses, status and scan links cross the partition here, each
    // lane through one buffer halfway along its hop. No lane is registered,
    // so the broadcast latency does not change.
    for (genvar lane = 0; lane < 218; lane++) begin : east_lane
        repeater u_feedthrough (
            .in  (ft_east_in[lane]),
            .out (ft_east_out[lane])
        );
    end

    for (genvar lane = 0; lane < 9; lane++) begin : west_lane
        repeater u_feedthrough (
            .in  (ft_west_in[lane]),
            .out (ft_west_out[lane])
        );
    end

endmodule
