// Sorted list of the strongest taps of one group, levels descending.
// A tap is compared with every entry at once and lands below all entries whose level is at least its
// own, so equal levels keep delay order. The entries from that place down move one step, the last one
// falls off. Each entry sits behind two clock gates, one for the tap fields and one for the TxID mark,
// so an entry that neither moves nor gets confirmed holds without a feedback mux.
module peak_list #(
    parameter PEAK_DEPTH = 12
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,
    input  wire                     clear,
    input  wire                     insert,
    input  wire [9:0]               insert_delay,
    input  wire [31:0]              insert_level,
    input  wire                     confirm_write,
    input  wire [3:0]               confirm_index,
    input  wire [3:0]               confirm_slot,
    output wire [PEAK_DEPTH-1:0]    list_valid,
    output wire [PEAK_DEPTH*10-1:0] list_delay,
    output wire [PEAK_DEPTH*32-1:0] list_level,
    output wire [PEAK_DEPTH-1:0]    list_confirmed,
    output wire [PEAK_DEPTH*4-1:0]  list_slot
);

    // Entries at or above the tap
    wire [PEAK_DEPTH-1:0] keeps_place;

    genvar i;
    generate
        for (i = 0; i < PEAK_DEPTH; i = i + 1) begin : compare
            assign keeps_place[i] = list_valid[i] && list_level[i*32 +: 32] >= insert_level;
        end
    endgenerate

    generate
        for (i = 0; i < PEAK_DEPTH; i = i + 1) begin : entry
            wire        move = insert && !keeps_place[i];
            wire        take_tap;
            wire        above_valid;
            wire [9:0]  above_delay;
            wire [31:0] above_level;
            wire        above_confirmed;
            wire [3:0]  above_slot;

            if (i == 0) begin : head
                assign take_tap = 1'b1;
                assign above_valid = 1'b0;
                assign above_delay = 10'd0;
                assign above_level = 32'd0;
                assign above_confirmed = 1'b0;
                assign above_slot = 4'd0;
            end else begin : body
                assign take_tap = keeps_place[i-1];
                assign above_valid = list_valid[i-1];
                assign above_delay = list_delay[(i-1)*10 +: 10];
                assign above_level = list_level[(i-1)*32 +: 32];
                assign above_confirmed = list_confirmed[i-1];
                assign above_slot = list_slot[(i-1)*4 +: 4];
            end

            wire mark_here = confirm_write && confirm_index == i;

            // Tap fields
            wire tap_clk;
            clock_gate tap_gate (
                .clk         (clk),
                .enable      (clear || move),
                .test_enable (scan_en),
                .gated_clk   (tap_clk)
            );

            reg        valid;
            reg [9:0]  delay;
            reg [31:0] level;

            always @(posedge tap_clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                    delay <= 10'd0;
                    level <= 32'd0;
                end else if (clear) begin
                    valid <= 1'b0;
                    delay <= 10'd0;
                    level <= 32'd0;
                end else if (take_tap) begin
                    valid <= 1'b1;
                    delay <= insert_delay;
                    level <= insert_level;
                end else begin
                    valid <= above_valid;
                    delay <= above_delay;
                    level <= above_level;
                end
            end

            // TxID mark
            wire mark_clk;
            clock_gate mark_gate (
                .clk         (clk),
                .enable      (clear || move || mark_here),
                .test_enable (scan_en),
                .gated_clk   (mark_clk)
            );

            reg       confirmed;
            reg [3:0] slot;

            always @(posedge mark_clk or negedge rst_n) begin
                if (!rst_n) begin
                    confirmed <= 1'b0;
                    slot <= 4'd0;
                end else if (clear || (move && take_tap)) begin
                    confirmed <= 1'b0;
                    slot <= 4'd0;
                end else if (move) begin
                    confirmed <= above_confirmed;
                    slot <= above_slot;
                end else begin
                    confirmed <= 1'b1;
                    slot <= confirm_slot;
                end
            end

            assign list_valid[i] = valid;
            assign list_delay[i*10 +: 10] = delay;
            assign list_level[i*32 +: 32] = level;
            assign list_confirmed[i] = confirmed;
            assign list_slot[i*4 +: 4] = slot;
        end
    endgenerate

endmodule
