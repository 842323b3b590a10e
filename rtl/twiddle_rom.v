// Twiddle W = (cos, sin) of 2 pi e / 1024 in Q14 for e = 0..1023, two cycles after the exponent
module twiddle_rom (
    input  wire               clk,
    input  wire [9:0]         exponent,
    output reg  signed [15:0] cos_value,
    output reg  signed [15:0] sin_value
);

    // Quadrant fold, the second half circle negates both parts of the first
    wire       second_half = exponent[9];
    wire       second_quadrant = exponent[8] && (exponent[7:0] != 8'd0);
    wire [8:0] angle_index = second_quadrant ? {1'b0, exponent[7:0]} : exponent[8:0];
    wire [8:0] complement_index = 9'd256 - angle_index;

    reg  [8:0] cos_index;
    reg  [8:0] sin_index;
    reg        cos_negate;
    reg        sin_negate;

    always @(posedge clk) begin
        cos_index <= second_quadrant ? angle_index : complement_index;
        sin_index <= second_quadrant ? complement_index : angle_index;
        cos_negate <= second_quadrant ^ second_half;
        sin_negate <= second_half;
    end

    // Table lookup
    wire [14:0] cos_magnitude;
    wire [14:0] sin_magnitude;

    twiddle_table cos_table (
        .index (cos_index),
        .value (cos_magnitude)
    );

    twiddle_table sin_table (
        .index (sin_index),
        .value (sin_magnitude)
    );

    always @(posedge clk) begin
        cos_value <= cos_negate ? -$signed({1'b0, cos_magnitude}) : $signed({1'b0, cos_magnitude});
        sin_value <= sin_negate ? -$signed({1'b0, sin_magnitude}) : $signed({1'b0, sin_magnitude});
    end

endmodule
