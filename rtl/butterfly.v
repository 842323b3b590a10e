// Radix-2 butterfly of the inverse transform, with four register stages from operands to results.
// The first multiply stage reduces the radix-4 Booth rows of both real products of each part of P
// to a sum and a carry word, and the second adds them. We work modulo 2^32 throughout, since P
// always fits. The last stage forms sat16((top * 2^14 +/- P + 16384) >> 15) for both outputs.
module butterfly (
    input  wire        clk,
    input  wire [31:0] top_data,
    input  wire [31:0] bottom_data,
    input  wire [15:0] twiddle_cos,
    input  wire [15:0] twiddle_sin,
    output reg  [31:0] top_result,
    output reg  [31:0] bottom_result
);

    // Operand register
    reg signed [15:0] top_re;
    reg signed [15:0] top_im;
    reg signed [15:0] bottom_re;
    reg signed [15:0] bottom_im;

    always @(posedge clk) begin
        top_re <= top_data[31:16];
        top_im <= top_data[15:0];
        bottom_re <= bottom_data[31:16];
        bottom_im <= bottom_data[15:0];
    end

    // Booth row k of x times w, negated when flip is set. The row sign is inverted in place of a sign
    // extension, and SIGN_CORRECTION takes the extension back out for all 16 rows of an output part.
    // The +1 of a negative row is in booth_ones.
    localparam [31:0] SIGN_CORRECTION = 32'd0 - (32'h0000_5555 << 18);

    function automatic [31:0] booth_row;
        input [15:0] x;
        input [15:0] w;
        input integer k;
        input flip;
        reg   [2:0]  bits;
        reg          one;
        reg          two;
        reg          negative;
        reg   [17:0] magnitude;
        reg   [17:0] row;
        begin
            bits = {w[2 * k + 1], w[2 * k], k == 0 ? 1'b0 : w[2 * k - 1]};
            one = bits[1] ^ bits[0];
            two = bits == 3'b011 || bits == 3'b100;
            negative = bits[2] ^ flip;
            if (two)
                magnitude = {x[15], x, 1'b0};
            else if (one)
                magnitude = {{2{x[15]}}, x};
            else
                magnitude = 18'd0;
            row = negative ? ~magnitude : magnitude;
            booth_row = {14'd0, ~row[17], row[16:0]} << (2 * k);
        end
    endfunction

    function automatic [31:0] booth_ones;
        input [15:0] w;
        input flip;
        integer k;
        begin
            booth_ones = 32'd0;
            for (k = 0; k < 8; k = k + 1)
                booth_ones[2 * k] = w[2 * k + 1] ^ flip;
        end
    endfunction

    // Carry-save adder, {carry, sum}
    function automatic [63:0] carry_save;
        input [31:0] a;
        input [31:0] b;
        input [31:0] c;
        begin
            carry_save = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
        end
    endfunction

    // Six levels of 3:2 compression from 18 rows to a sum and a carry word
    function automatic [63:0] reduce_rows;
        input [18 * 32 - 1:0] rows;
        reg   [12 * 32 - 1:0] level1;
        reg   [8 * 32 - 1:0]  level2;
        reg   [6 * 32 - 1:0]  level3;
        reg   [4 * 32 - 1:0]  level4;
        reg   [3 * 32 - 1:0]  level5;
        integer i;
        begin
            for (i = 0; i < 6; i = i + 1)
                level1[i * 64 +: 64] = carry_save(rows[i * 96 +: 32], rows[i * 96 + 32 +: 32], rows[i * 96 + 64 +: 32]);
            for (i = 0; i < 4; i = i + 1)
                level2[i * 64 +: 64] = carry_save(level1[i * 96 +: 32], level1[i * 96 + 32 +: 32], level1[i * 96 + 64 +: 32]);
            for (i = 0; i < 2; i = i + 1)
                level3[i * 64 +: 64] = carry_save(level2[i * 96 +: 32], level2[i * 96 + 32 +: 32], level2[i * 96 + 64 +: 32]);
            level3[128 +: 64] = level2[192 +: 64];
            for (i = 0; i < 2; i = i + 1)
                level4[i * 64 +: 64] = carry_save(level3[i * 96 +: 32], level3[i * 96 + 32 +: 32], level3[i * 96 + 64 +: 32]);
            level5[0 +: 64] = carry_save(level4[0 +: 32], level4[32 +: 32], level4[64 +: 32]);
            level5[64 +: 32] = level4[96 +: 32];
            reduce_rows = carry_save(level5[0 +: 32], level5[32 +: 32], level5[64 +: 32]);
        end
    endfunction

    // Multiply, partial products
    reg [18 * 32 - 1:0] rows_re;
    reg [18 * 32 - 1:0] rows_im;
    integer k;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            rows_re[k * 32 +: 32] = booth_row(bottom_re, twiddle_cos, k, 1'b0);
            rows_re[(k + 8) * 32 +: 32] = booth_row(bottom_im, twiddle_sin, k, 1'b1);
            rows_im[k * 32 +: 32] = booth_row(bottom_re, twiddle_sin, k, 1'b0);
            rows_im[(k + 8) * 32 +: 32] = booth_row(bottom_im, twiddle_cos, k, 1'b0);
        end
        rows_re[16 * 32 +: 32] = booth_ones(twiddle_cos, 1'b0) | SIGN_CORRECTION;
        rows_re[17 * 32 +: 32] = booth_ones(twiddle_sin, 1'b1);
        rows_im[16 * 32 +: 32] = booth_ones(twiddle_sin, 1'b0) | SIGN_CORRECTION;
        rows_im[17 * 32 +: 32] = booth_ones(twiddle_cos, 1'b0);
    end

    reg [63:0] partial_re;
    reg [63:0] partial_im;
    reg signed [15:0] partial_top_re;
    reg signed [15:0] partial_top_im;

    always @(posedge clk) begin
        partial_re <= reduce_rows(rows_re);
        partial_im <= reduce_rows(rows_im);
        partial_top_re <= top_re;
        partial_top_im <= top_im;
    end

    // Multiply, final add
    reg signed [31:0] bottom_product_re;
    reg signed [31:0] bottom_product_im;
    reg signed [15:0] product_top_re;
    reg signed [15:0] product_top_im;

    always @(posedge clk) begin
        bottom_product_re <= partial_re[63:32] + partial_re[31:0];
        bottom_product_im <= partial_im[63:32] + partial_im[31:0];
        product_top_re <= partial_top_re;
        product_top_im <= partial_top_im;
    end

    // Add, subtract, scale, round, saturate
    function automatic [15:0] scale_round;
        input signed [15:0] top;
        input signed [31:0] product;
        input               subtract;
        reg signed [31:0] sum;
        reg signed [16:0] scaled;
        begin
            if (subtract)
                sum = ({{2{top[15]}}, top, 14'd0} - product) + 32'sd16384;
            else
                sum = ({{2{top[15]}}, top, 14'd0} + product) + 32'sd16384;
            scaled = sum[31:15];
            if (scaled > 17'sd32767)
                scale_round = 16'h7fff;
            else if (scaled < -17'sd32768)
                scale_round = 16'h8000;
            else
                scale_round = scaled[15:0];
        end
    endfunction

    always @(posedge clk) begin
        top_result <= {scale_round(product_top_re, bottom_product_re, 1'b0), scale_round(product_top_im, bottom_product_im, 1'b0)};
        bottom_result <= {scale_round(product_top_re, bottom_product_re, 1'b1), scale_round(product_top_im, bottom_product_im, 1'b1)};
    end

endmodule
