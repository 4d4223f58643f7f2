// ============================================================================
// interp_bank_write.sv : write enable of the addressed bank macro
// ============================================================================
module interp_bank_write (
    input  logic        tile_valid,
    input  logic [1:0]  tile_slot,
    input  logic [1:0]  tile_bank,
    output logic [11:0] write_enable
);

    // macro 4 x slot + bank, slot 3 selects nothing
    always_comb begin
        for (int macro = 0; macro < 12; macro++) begin
            write_enable[macro] = tile_valid
                                & (tile_slot == 2'(macro / 4))
                                & (tile_bank == 2'(macro % 4));
        end
    end

endmodule
