// ============================================================================
// sfg_gain.sv : phase and log-amplitude to I/Q gain
// ============================================================================
module sfg_gain (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               flush,

    input  logic               in_valid,
    input  logic [15:0]        in_phase,
    input  logic signed [15:0] in_logamp,
    input  logic [5:0]         in_row,
    input  logic [5:0]         in_column,
    input  logic               in_last,

    output logic               out_valid,
    output logic signed [15:0] out_i,
    output logic signed [15:0] out_q,
    output logic [5:0]         out_row,
    output logic [5:0]         out_column,
    output logic               out_last
);

    localparam int PLACE_WIDTH = 13;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    logic                   point_valid;
    logic [15:0]            point_phase;
    logic signed [15:0]     point_logamp;
    logic [PLACE_WIDTH-1:0] point_place;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            point_valid <= 1'b0;
        end else begin
            point_valid <= in_valid & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        point_phase  <= in_phase;
        point_logamp <= in_logamp;
        point_place  <= {in_last, in_row, in_column};
    end

    // ------------------------------------------------------------------------
    // Exponential
    // ------------------------------------------------------------------------
    logic                         magnitude_valid;
    logic [21:0]                  magnitude;
    logic [16+PLACE_WIDTH-1:0]    magnitude_tag;

    sfg_exponential #(
        .TAG_WIDTH (16 + PLACE_WIDTH)
    ) u_exponential (
        .clk           (clk),
        .rst_n         (rst_n),
        .flush         (flush),
        .in_valid      (point_valid),
        .in_logamp     (point_logamp),
        .in_tag        ({point_phase, point_place}),
        .out_valid     (magnitude_valid),
        .out_magnitude (magnitude),
        .out_tag       (magnitude_tag)
    );

    // ------------------------------------------------------------------------
    // Rotation
    // ------------------------------------------------------------------------
    logic [PLACE_WIDTH-1:0] out_place;

    sfg_rotator #(
        .TAG_WIDTH (PLACE_WIDTH)
    ) u_rotator (
        .clk          (clk),
        .rst_n        (rst_n),
        .flush        (flush),
        .in_valid     (magnitude_valid),
        .in_magnitude (magnitude),
        .in_phase     (magnitude_tag[16+PLACE_WIDTH-1:PLACE_WIDTH]),
        .in_tag       (magnitude_tag[PLACE_WIDTH-1:0]),
        .out_valid    (out_valid),
        .out_i        (out_i),
        .out_q        (out_q),
        .out_tag      (out_place)
    );

    assign out_last   = out_place[12];
    assign out_row    = out_place[11:6];
    assign out_column = out_place[5:0];

endmodule
