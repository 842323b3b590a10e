// Power per tap and the two sorted peak lists.
// The separation pass streams (delay, h1, h2) one tap a cycle in pass order. We register each tap, square
// both groups in two register stages and insert every in-band tap above the threshold into its group's
// list in the next cycle. Start clears both lists and samples the threshold. Done follows the cycle in
// which the 1,024th tap since start was inserted. The TxID check marks entries through the confirm port.
module peak_search #(
    parameter PEAK_DEPTH = 12
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,

    input  wire                     start,
    input  wire [31:0]              level_threshold,
    output reg                      done,

    input  wire                     sample_valid,
    input  wire [9:0]               sample_delay,
    input  wire                     sample_in_band,
    input  wire [31:0]              sample_g1,
    input  wire [31:0]              sample_g2,

    output wire [PEAK_DEPTH-1:0]    list_valid_g1,
    output wire [PEAK_DEPTH*10-1:0] list_delay_g1,
    output wire [PEAK_DEPTH*32-1:0] list_level_g1,
    output wire [PEAK_DEPTH-1:0]    list_confirmed_g1,
    output wire [PEAK_DEPTH*4-1:0]  list_slot_g1,
    output wire [PEAK_DEPTH-1:0]    list_valid_g2,
    output wire [PEAK_DEPTH*10-1:0] list_delay_g2,
    output wire [PEAK_DEPTH*32-1:0] list_level_g2,
    output wire [PEAK_DEPTH-1:0]    list_confirmed_g2,
    output wire [PEAK_DEPTH*4-1:0]  list_slot_g2,

    input  wire                     confirm_write,
    input  wire                     confirm_group,
    input  wire [3:0]               confirm_index,
    input  wire [3:0]               confirm_slot
);

    // Tap valid and delay along the input, square and sum registers
    reg [2:0] tap_valid;
    reg [9:0] tap_delay [0:2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_valid <= 3'd0;
            tap_delay[0] <= 10'd0;
            tap_delay[1] <= 10'd0;
            tap_delay[2] <= 10'd0;
        end else begin
            tap_valid <= {tap_valid[1:0], sample_valid && sample_in_band};
            tap_delay[0] <= sample_delay;
            tap_delay[1] <= tap_delay[0];
            tap_delay[2] <= tap_delay[1];
        end
    end

    // Taps counted in their insertion cycle, in band or not
    reg [2:0]  pass_valid;
    reg [10:0] taps_passed;
    reg [31:0] threshold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_valid <= 3'd0;
            taps_passed <= 11'd0;
            threshold <= 32'd0;
            done <= 1'b0;
        end else begin
            pass_valid <= {pass_valid[1:0], sample_valid};
            done <= pass_valid[2] && taps_passed == 11'd1023;
            if (start) begin
                taps_passed <= 11'd0;
                threshold <= level_threshold;
            end else if (pass_valid[2] && taps_passed != 11'd1024) begin
                taps_passed <= taps_passed + 11'd1;
            end
        end
    end

    // Power of both groups
    wire [31:0] level [0:1];

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : power
            reg [15:0] sample_re;
            reg [15:0] sample_im;

            always @(posedge clk) begin
                sample_re <= g ? sample_g2[31:16] : sample_g1[31:16];
                sample_im <= g ? sample_g2[15:0] : sample_g1[15:0];
            end

            // Stage 1: byte products of the magnitudes
            wire [15:0] magnitude_re = sample_re[15] ? 16'd0 - sample_re : sample_re;
            wire [15:0] magnitude_im = sample_im[15] ? 16'd0 - sample_im : sample_im;
            wire [15:0] re_cross = magnitude_re[15:8] * magnitude_re[7:0];
            wire [15:0] im_cross = magnitude_im[15:8] * magnitude_im[7:0];

            reg [15:0] re_high;
            reg [15:0] re_middle;
            reg [15:0] re_low;
            reg [15:0] im_high;
            reg [15:0] im_middle;
            reg [15:0] im_low;

            always @(posedge clk) begin
                re_high <= square_byte(magnitude_re[15:8]);
                re_middle <= re_cross;
                re_low <= square_byte(magnitude_re[7:0]);
                im_high <= square_byte(magnitude_im[15:8]);
                im_middle <= im_cross;
                im_low <= square_byte(magnitude_im[7:0]);
            end

            // Stage 2: I^2 + Q^2
            reg [31:0] sum;

            always @(posedge clk) begin
                sum <= {re_high, 16'd0} + {7'd0, re_middle, 9'd0} + {16'd0, re_low}
                     + {im_high, 16'd0} + {7'd0, im_middle, 9'd0} + {16'd0, im_low};
            end

            assign level[g] = sum;
        end
    endgenerate

    // Square of a byte from its 36 distinct partial products
    function automatic [15:0] square_byte;
        input [7:0] value;
        integer i;
        reg [15:0] row;
        begin
            square_byte = 16'd0;
            for (i = 0; i < 8; i = i + 1) begin
                row = {8'd0, value} >> (i + 1);
                row = {row[13:0], 2'b01} << (2 * i);
                square_byte = square_byte + (value[i] ? row : 16'd0);
            end
        end
    endfunction

    // Insertion
    wire       tap_ready = tap_valid[2];
    wire [9:0] tap_ready_delay = tap_delay[2];

    peak_list #(
        .PEAK_DEPTH (PEAK_DEPTH)
    ) list_g1 (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .clear          (start),
        .insert         (tap_ready && level[0] > threshold),
        .insert_delay   (tap_ready_delay),
        .insert_level   (level[0]),
        .confirm_write  (confirm_write && !confirm_group),
        .confirm_index  (confirm_index),
        .confirm_slot   (confirm_slot),
        .list_valid     (list_valid_g1),
        .list_delay     (list_delay_g1),
        .list_level     (list_level_g1),
        .list_confirmed (list_confirmed_g1),
        .list_slot      (list_slot_g1)
    );

    peak_list #(
        .PEAK_DEPTH (PEAK_DEPTH)
    ) list_g2 (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .clear          (start),
        .insert         (tap_ready && level[1] > threshold),
        .insert_delay   (tap_ready_delay),
        .insert_level   (level[1]),
        .confirm_write  (confirm_write && confirm_group),
        .confirm_index  (confirm_index),
        .confirm_slot   (confirm_slot),
        .list_valid     (list_valid_g2),
        .list_delay     (list_delay_g2),
        .list_level     (list_level_g2),
        .list_confirmed (list_confirmed_g2),
        .list_slot      (list_slot_g2)
    );

endmodule
