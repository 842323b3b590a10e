// Catmull-Rom cubic of one lane, re and im side by side, evaluated in Horner form on the 5-bit phase
module catmull_rom_filter (
    input  wire        clk,
    input  wire [33:0] tap0,
    input  wire [33:0] tap1,
    input  wire [33:0] tap2,
    input  wire [33:0] tap3,
    input  wire [4:0]  fraction,
    output wire [31:0] sample
);

    // Each Horner step takes two stages, Booth rows and carry-save compression, then the carry
    // propagate add, so that no stage holds a multiply and a long add in series.
    reg [4:0] fraction_delay [0:4];

    always @(posedge clk) begin
        fraction_delay[0] <= fraction;
        fraction_delay[1] <= fraction_delay[0];
        fraction_delay[2] <= fraction_delay[1];
        fraction_delay[3] <= fraction_delay[2];
        fraction_delay[4] <= fraction_delay[3];
    end

    // Radix-4 Booth digits of the phase, {two, one} per row
    function [5:0] booth_digits;
        input [4:0] phase;
        reg   [6:0] bits;
        integer k;
        begin
            bits = {1'b0, phase, 1'b0};
            for (k = 0; k < 3; k = k + 1) begin
                booth_digits[2 * k] = bits[2 * k + 1] ^ bits[2 * k];
                booth_digits[2 * k + 1] = (bits[2 * k + 2] & ~bits[2 * k + 1] & ~bits[2 * k]) |
                                          (~bits[2 * k + 2] & bits[2 * k + 1] & bits[2 * k]);
            end
        end
    endfunction

    function [20:0] booth_row_20;
        input          one;
        input          two;
        input          negative;
        input [19:0] value;
        begin
            booth_row_20 = (one ? {1'b0, value} : two ? {value, 1'b0} : 21'd0) ^ {21{negative}};
        end
    endfunction

    function [26:0] booth_row_26;
        input          one;
        input          two;
        input          negative;
        input [25:0] value;
        begin
            booth_row_26 = (one ? {1'b0, value} : two ? {value, 1'b0} : 27'd0) ^ {27{negative}};
        end
    endfunction

    function [31:0] booth_row_31;
        input          one;
        input          two;
        input          negative;
        input [30:0] value;
        begin
            booth_row_31 = (one ? {1'b0, value} : two ? {value, 1'b0} : 32'd0) ^ {32{negative}};
        end
    endfunction

    function [51:0] compress_26;
        input [25:0] a;
        input [25:0] b;
        input [25:0] c;
        reg   [24:0] majority;
        begin
            majority = (a[24:0] & b[24:0]) | (a[24:0] & c[24:0]) | (b[24:0] & c[24:0]);
            compress_26 = {majority, 1'b0, a ^ b ^ c};
        end
    endfunction

    function [61:0] compress_31;
        input [30:0] a;
        input [30:0] b;
        input [30:0] c;
        reg   [29:0] majority;
        begin
            majority = (a[29:0] & b[29:0]) | (a[29:0] & c[29:0]) | (b[29:0] & c[29:0]);
            compress_31 = {majority, 1'b0, a ^ b ^ c};
        end
    endfunction

    function [71:0] compress_36;
        input [35:0] a;
        input [35:0] b;
        input [35:0] c;
        reg   [34:0] majority;
        begin
            majority = (a[34:0] & b[34:0]) | (a[34:0] & c[34:0]) | (b[34:0] & c[34:0]);
            compress_36 = {majority, 1'b0, a ^ b ^ c};
        end
    endfunction

    // Sign offsets
    // Every signed operand enters the sums with its sign bit inverted (value + 2^(w-1)), and a negative
    // Booth row enters as its one's complement without sign extension. The correction row puts back
    // the missing +1 of each negative row and takes away the offsets, so it depends on the phase alone
    // and is shared by re and im.
    wire [4:0]  phase_first = fraction_delay[0];
    wire [4:0]  phase_second = fraction_delay[2];
    wire [4:0]  phase_third = fraction_delay[4];
    wire [5:0]  digits_first = booth_digits(phase_first);
    wire [5:0]  digits_second = booth_digits(phase_second);
    wire [5:0]  digits_third = booth_digits(phase_third);
    wire [25:0] correction_first = {23'd0, phase_first[3], 1'b0, phase_first[1]}
                                 - {2'd0, phase_first[3], 1'b0, phase_first[1], 21'd0}
                                 - {2'd0, phase_first, 19'd0}
                                 - 26'h1000000;
    wire [30:0] correction_second = {28'd0, phase_second[3], 1'b0, phase_second[1]}
                                  - {1'd0, phase_second[3], 1'b0, phase_second[1], 27'd0}
                                  - {1'd0, phase_second, 25'd0}
                                  - 31'h8000000;
    wire [35:0] correction_third = {33'd0, phase_third[3], 1'b0, phase_third[1]}
                                 - {1'd0, phase_third[3], 1'b0, phase_third[1], 32'd0}
                                 - {1'd0, phase_third, 30'd0}
                                 - 36'h100000000;

    // Taps are 17 bits because the lane rotation can turn -32768 into +32768.
    // Component 1 is re (tap bits 33:17, sample bits 31:16), component 0 is im.
    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : component
            wire [16:0] p0 = tap0[c * 17 +: 17];
            wire [16:0] p1 = tap1[c * 17 +: 17];
            wire [16:0] p2 = tap2[c * 17 +: 17];
            wire [16:0] p3 = tap3[c * 17 +: 17];

            // Polynomial coefficients from tap differences
            wire [17:0] inner = {p1[16], p1} - {p2[16], p2};
            wire [17:0] outer = {p3[16], p3} - {p0[16], p0};
            wire [17:0] left = {p0[16], p0} - {p1[16], p1};

            reg [17:0] b1_stage1;
            reg [19:0] b2_stage1;
            reg [19:0] b3_stage1;
            reg [16:0] p1_stage1;

            always @(posedge clk) begin
                b1_stage1 <= 18'd0 - left - inner;
                b2_stage1 <= {{2{left[17]}}, left} - {{2{outer[17]}}, outer} - {inner[17:0], 2'd0};
                b3_stage1 <= {{2{outer[17]}}, outer} + {{2{inner[17]}}, inner} + {inner[17], inner, 1'b0};
                p1_stage1 <= p1;
            end

            // First step, t1 = 32 * b2 + m * b3
            wire [19:0] b3_offset = {~b3_stage1[19], b3_stage1[18:0]};
            wire [25:0] first_addend = {1'b0, ~b2_stage1[19], b2_stage1[18:0], 5'd0};
            wire [25:0] first_row0 = {5'd0, booth_row_20(digits_first[0], digits_first[1], phase_first[1], b3_offset)};
            wire [25:0] first_row1 = {3'd0, booth_row_20(digits_first[2], digits_first[3], phase_first[3], b3_offset), 2'd0};
            wire [25:0] first_row2 = {1'd0, booth_row_20(digits_first[4], digits_first[5], 1'b0, b3_offset), 4'd0};
            wire [51:0] first_level1 = compress_26(first_addend, first_row0, first_row1);
            wire [51:0] first_level2 = compress_26(first_level1[25:0], first_level1[51:26], first_row2);
            wire [51:0] first_level3 = compress_26(first_level2[25:0], first_level2[51:26], correction_first);

            reg [51:0] t1_stage2;
            reg [17:0] b1_stage2;
            reg [16:0] p1_stage2;
            reg [25:0] t1_stage3;
            reg [17:0] b1_stage3;
            reg [16:0] p1_stage3;

            always @(posedge clk) begin
                t1_stage2 <= first_level3;
                b1_stage2 <= b1_stage1;
                p1_stage2 <= p1_stage1;
                t1_stage3 <= t1_stage2[25:0] + t1_stage2[51:26];
                b1_stage3 <= b1_stage2;
                p1_stage3 <= p1_stage2;
            end

            // Second step, t2 = 1024 * b1 + m * t1
            wire [25:0] t1_offset = {~t1_stage3[25], t1_stage3[24:0]};
            wire [30:0] second_addend = {3'd0, ~b1_stage3[17], b1_stage3[16:0], 10'd0};
            wire [30:0] second_row0 = {4'd0, booth_row_26(digits_second[0], digits_second[1], phase_second[1], t1_offset)};
            wire [30:0] second_row1 = {2'd0, booth_row_26(digits_second[2], digits_second[3], phase_second[3], t1_offset), 2'd0};
            wire [30:0] second_row2 = {booth_row_26(digits_second[4], digits_second[5], 1'b0, t1_offset), 4'd0};
            wire [61:0] second_level1 = compress_31(second_addend, second_row0, second_row1);
            wire [61:0] second_level2 = compress_31(second_level1[30:0], second_level1[61:31], second_row2);
            wire [61:0] second_level3 = compress_31(second_level2[30:0], second_level2[61:31], correction_second);

            reg [61:0] t2_stage4;
            reg [16:0] p1_stage4;
            reg [30:0] t2_stage5;
            reg [16:0] p1_stage5;

            always @(posedge clk) begin
                t2_stage4 <= second_level3;
                p1_stage4 <= p1_stage3;
                t2_stage5 <= t2_stage4[30:0] + t2_stage4[61:31];
                p1_stage5 <= p1_stage4;
            end

            // Third step, Y = 65536 * p1 + m * t2, with the rounding constant folded into the p1 term
            wire [30:0] t2_offset = {~t2_stage5[30], t2_stage5[29:0]};
            wire [35:0] third_addend = {3'd0, ~p1_stage5[16], p1_stage5[15:0], 16'h8000};
            wire [35:0] third_row0 = {4'd0, booth_row_31(digits_third[0], digits_third[1], phase_third[1], t2_offset)};
            wire [35:0] third_row1 = {2'd0, booth_row_31(digits_third[2], digits_third[3], phase_third[3], t2_offset), 2'd0};
            wire [35:0] third_row2 = {booth_row_31(digits_third[4], digits_third[5], 1'b0, t2_offset), 4'd0};
            wire [71:0] third_level1 = compress_36(third_addend, third_row0, third_row1);
            wire [71:0] third_level2 = compress_36(third_level1[35:0], third_level1[71:36], third_row2);
            wire [71:0] third_level3 = compress_36(third_level2[35:0], third_level2[71:36], correction_third);

            // Only the carry out of the low 16 bits is kept, the bank word is Y[35:16]
            /* verilator lint_off UNUSEDSIGNAL */
            wire [16:0] third_low = {1'b0, third_level3[15:0]} + {1'b0, third_level3[51:36]};
            /* verilator lint_on UNUSEDSIGNAL */

            reg [19:0] sum_stage6;
            reg [19:0] carry_stage6;
            reg        low_carry_stage6;

            always @(posedge clk) begin
                sum_stage6 <= third_level3[35:16];
                carry_stage6 <= third_level3[71:52];
                low_carry_stage6 <= third_low[16];
            end

            // Final add and clamp
            wire signed [19:0] rounded = sum_stage6 + carry_stage6 + {19'd0, low_carry_stage6};
            reg         [15:0] result;

            always @(posedge clk) begin
                if (rounded > 20'sd32767)
                    result <= 16'h7FFF;
                else if (rounded < -20'sd32768)
                    result <= 16'h8000;
                else
                    result <= rounded[15:0];
            end

            assign sample[c * 16 +: 16] = result;
        end
    endgenerate

endmodule
