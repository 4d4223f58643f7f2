// ============================================================================
// interp_input.sv : port registers of the broadcast inputs
// ============================================================================
module interp_input (
    input  logic         clk,
    input  logic         rst_n,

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

    output logic [1:0]   instance_id,
    output logic         tile_valid,
    output logic [1:0]   tile_slot,
    output logic [1:0]   tile_bank,
    output logic [7:0]   tile_address,
    output logic [127:0] tile_data,
    output logic         position_valid,
    output logic [15:0]  position_row,
    output logic [13:0]  position_column,
    output logic [1:0]   position_newest,
    output logic         config_valid,
    output logic [1:0]   config_instance,
    output logic [4:0]   config_element,
    output logic [13:0]  config_row,
    output logic [13:0]  config_column
);

    // valids and window
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            instance_id     <= '0;
            tile_valid      <= 1'b0;
            position_valid  <= 1'b0;
            position_row    <= '0;
            position_column <= '0;
            position_newest <= '0;
            config_valid    <= 1'b0;
        end
        else begin
            instance_id     <= inst_id;
            tile_valid      <= tw_valid;
            position_valid  <= dr_valid;
            position_row    <= dr_row;
            position_column <= dr_col;
            position_newest <= dr_newest;
            config_valid    <= icfg_valid;
        end
    end

    // payloads
    always_ff @(posedge clk) begin
        tile_slot       <= tw_slot;
        tile_bank       <= tw_bank;
        tile_address    <= tw_addr;
        tile_data       <= tw_data;
        config_instance <= icfg_inst;
        config_element  <= icfg_elem;
        config_row      <= icfg_row;
        config_column   <= icfg_col;
    end

endmodule
