// TxID check of one group's peak list in 16 steps of exactly 36 cycles, step i on list entry i.
// A step reads the 16 window samples p(n + 8 + j) of the entry at profile address n, then p(n) and its four
// neighbours, and adds every window sample into all 16 slot accumulators at once, each with its own chip and
// the alternating sign. The accumulators then move past two scoring units, one for each half of the slots.
// The best enabled slot confirms the entry when the tap is a local peak and 16 * score reaches amplitude
// times the threshold copied at start.
module txid_check #(
    parameter PEAK_DEPTH = 12
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,

    input  wire                     start,
    input  wire                     group,
    output reg                      done,

    input  wire [271:0]             table_g1,
    input  wire [271:0]             table_g2,
    input  wire [7:0]               txid_threshold,
    input  wire [9:0]               delay_offset,

    input  wire [PEAK_DEPTH-1:0]    list_valid_g1,
    input  wire [PEAK_DEPTH*10-1:0] list_delay_g1,
    input  wire [PEAK_DEPTH-1:0]    list_valid_g2,
    input  wire [PEAK_DEPTH*10-1:0] list_delay_g2,

    output reg                      confirm_write,
    output reg                      confirm_group,
    output reg  [3:0]               confirm_index,
    output reg  [3:0]               confirm_slot,

    output reg                      read_request,
    output reg                      read_group,
    output reg  [9:0]               read_address,
    input  wire [31:0]              read_data
);

    // Step sequencer
    reg       running;
    reg       run_group;
    reg [3:0] step;
    reg [5:0] count;

    wire step_start = start || (running && count == 6'd0);
    wire step_end = running && count == 6'd35;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            run_group <= 1'b0;
            step <= 4'd0;
            count <= 6'd0;
            done <= 1'b0;
        end else begin
            done <= step_end && step == 4'd15;
            if (start) begin
                running <= 1'b1;
                run_group <= group;
                step <= 4'd0;
                count <= 6'd1;
            end else if (step_end) begin
                running <= step != 4'd15;
                step <= step + 4'd1;
                count <= 6'd0;
            end else if (running) begin
                count <= count + 6'd1;
            end
        end
    end

    // Copy of the group's table and threshold, taken at start
    // Chips are stored by ring place. Bit j of place p is the chip j of the slot that place p holds at window
    // sample j, which is slot p + j + 1 (see the ring below).
    wire copy_clk;
    clock_gate copy_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    wire [271:0] group_table = group ? table_g2 : table_g1;

    reg [15:0] slot_enable;
    reg [15:0] place_chips [0:15];
    reg [7:0]  threshold;

    integer c;
    integer k;

    always @(posedge copy_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_enable <= 16'd0;
            for (c = 0; c < 16; c = c + 1) begin
                place_chips[c] <= 16'd0;
            end
            threshold <= 8'd0;
        end else begin
            for (c = 0; c < 16; c = c + 1) begin
                slot_enable[c] <= group_table[c*17 + 16];
                for (k = 0; k < 16; k = k + 1) begin
                    place_chips[c][k] <= group_table[((c + k + 1) % 16)*17 + k];
                end
            end
            threshold <= txid_threshold;
        end
    end

    // Entry of the step
    wire                     current_group = start ? group : run_group;
    wire [PEAK_DEPTH-1:0]    list_valid = current_group ? list_valid_g2 : list_valid_g1;
    wire [PEAK_DEPTH*10-1:0] list_delay = current_group ? list_delay_g2 : list_delay_g1;

    reg       selected_valid;
    reg [9:0] selected_delay;

    integer n;

    always @* begin
        selected_valid = 1'b0;
        selected_delay = 10'd0;
        for (n = 0; n < PEAK_DEPTH; n = n + 1) begin
            if (step == n[3:0]) begin
                selected_valid = list_valid[n];
                selected_delay = list_delay[n*10 +: 10];
            end
        end
    end

    wire [9:0] selected_address = selected_delay - delay_offset;

    reg       entry_valid;
    reg [9:0] entry_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            entry_address <= 10'd0;
        end else if (step_start) begin
            entry_valid <= selected_valid;
            entry_address <= selected_address;
        end
    end

    // Reads: the window in cycles 1 to 16, then n, n - 2, n - 1, n + 1 and n + 2
    reg [9:0] neighbour_step;

    always @* begin
        case (count)
            6'd16: neighbour_step = 10'd0;
            6'd17: neighbour_step = 10'h3FE;
            6'd18: neighbour_step = 10'h3FF;
            6'd19: neighbour_step = 10'd1;
            default: neighbour_step = 10'd2;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_request <= 1'b0;
            read_group <= 1'b0;
            read_address <= 10'd0;
        end else begin
            if (step_start) begin
                read_request <= selected_valid;
                read_group <= current_group;
                read_address <= selected_address + 10'd8;
            end else if (read_request) begin
                read_request <= count != 6'd21;
                if (count < 6'd16) begin
                    read_address <= read_address + 10'd1;
                end else begin
                    read_address <= entry_address + neighbour_step;
                end
            end
        end
    end

    // Window sample signs, one cycle ahead of the sample
    wire [3:0] sign_index = count[3:0] - 4'd3;

    reg        window_sample;
    reg [15:0] sample_sign;

    integer w;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_sample <= 1'b0;
            sample_sign <= 16'd0;
        end else begin
            window_sample <= entry_valid && count >= 6'd3 && count <= 6'd18;
            for (w = 0; w < 16; w = w + 1) begin
                sample_sign[w] <= place_chips[w][sign_index] ^ sign_index[0];
            end
        end
    end

    // Slot accumulator ring
    // The ring moves one place down every cycle from 4 to 35, so no accumulator needs a mux of its own. Place p
    // holds slot p after the last window sample, and the zeros that enter at place 15 from cycle 20 bring slots
    // k and k + 8 to places 0 and 8 in cycle 20 + k and leave the ring clear for the next step.
    wire moving = entry_valid && count >= 6'd4 && count <= 6'd35;

    wire ring_clk;
    clock_gate ring_gate (
        .clk         (clk),
        .enable      (moving),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
    );

    reg  [20:0] ring_re [0:15];
    reg  [20:0] ring_im [0:15];

    wire [20:0] sample_re = window_sample ? {{5{read_data[31]}}, read_data[31:16]} : 21'd0;
    wire [20:0] sample_im = window_sample ? {{5{read_data[15]}}, read_data[15:0]} : 21'd0;

    // A negative sign inverts the sample, and its carry enters below an extra low bit
    wire [20:0] feed_re [0:15];
    wire [20:0] feed_im [0:15];
    wire [21:0] sum_re [0:15];
    wire [21:0] sum_im [0:15];

    genvar p;
    generate
        for (p = 0; p < 16; p = p + 1) begin : place
            wire negative = window_sample && sample_sign[p];
            if (p < 15) begin : inner
                assign feed_re[p] = ring_re[p + 1];
                assign feed_im[p] = ring_im[p + 1];
            end else begin : top
                assign feed_re[p] = window_sample ? ring_re[0] : 21'd0;
                assign feed_im[p] = window_sample ? ring_im[0] : 21'd0;
            end
            assign sum_re[p] = {feed_re[p], 1'b1} + {sample_re ^ {21{negative}}, negative};
            assign sum_im[p] = {feed_im[p], 1'b1} + {sample_im ^ {21{negative}}, negative};
        end
    endgenerate

    integer b;

    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (b = 0; b < 16; b = b + 1) begin
                ring_re[b] <= 21'd0;
                ring_im[b] <= 21'd0;
            end
        end else begin
            for (b = 0; b < 16; b = b + 1) begin
                ring_re[b] <= sum_re[b][21:1];
                ring_im[b] <= sum_im[b][21:1];
            end
        end
    end

    // Scoring at places 0 and 8, magnitudes then |Re| + |Im|
    wire [2:0] head_index = count[2:0] - 3'd4;

    reg [19:0] magnitude_re [0:1];
    reg [19:0] magnitude_im [0:1];
    reg [1:0]  magnitude_enable;
    reg [2:0]  magnitude_index;
    reg [20:0] score [0:1];
    reg [1:0]  score_enable;
    reg [2:0]  score_index;

    integer h;

    always @(posedge clk) begin
        for (h = 0; h < 2; h = h + 1) begin
            magnitude_re[h] <= ring_re[8*h][20] ? 20'd0 - ring_re[8*h][19:0] : ring_re[8*h][19:0];
            magnitude_im[h] <= ring_im[8*h][20] ? 20'd0 - ring_im[8*h][19:0] : ring_im[8*h][19:0];
            score[h] <= {1'b0, magnitude_re[h]} + {1'b0, magnitude_im[h]};
        end
        magnitude_enable <= {slot_enable[{1'b1, head_index}], slot_enable[{1'b0, head_index}]};
        magnitude_index <= head_index;
        score_enable <= magnitude_enable;
        score_index <= magnitude_index;
    end

    // Best enabled slot of each half in cycles 22 to 29, ties to the smaller slot
    wire comparing = count >= 6'd22 && count <= 6'd29;

    reg [1:0]  half_found;
    reg [20:0] half_score [0:1];
    reg [3:0]  half_slot [0:1];

    wire [1:0] earlier;
    wire [1:0] beats;

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : half_compare
            assign earlier[half] = half_found[half] && score_index != 3'd0;
            assign beats[half] = score_enable[half] && (!earlier[half] || score[half] > half_score[half]);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_found <= 2'd0;
            for (h = 0; h < 2; h = h + 1) begin
                half_score[h] <= 21'd0;
                half_slot[h] <= 4'd0;
            end
        end else if (comparing) begin
            half_found <= earlier | score_enable;
            for (h = 0; h < 2; h = h + 1) begin
                if (beats[h]) begin
                    half_score[h] <= score[h];
                    half_slot[h] <= {h == 1, score_index};
                end
            end
        end
    end

    // Merge of the halves in cycle 30
    reg        best_found;
    reg [20:0] best_score;
    reg [3:0]  best_slot;

    wire upper_wins = half_found[1] && (!half_found[0] || half_score[1] > half_score[0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_found <= 1'b0;
            best_score <= 21'd0;
            best_slot <= 4'd0;
        end else if (count == 6'd30) begin
            best_found <= half_found[0] || half_found[1];
            best_score <= upper_wins ? half_score[1] : half_score[0];
            best_slot <= upper_wins ? half_slot[1] : half_slot[0];
        end
    end

    // Path amplitude |Re p| + |Im p|, p(n) in cycle 22 and its neighbours in cycles 23 to 26
    reg [15:0] amplitude_re;
    reg [15:0] amplitude_im;
    reg [16:0] amplitude;

    always @(posedge clk) begin
        amplitude_re <= read_data[31] ? 16'd0 - read_data[31:16] : read_data[31:16];
        amplitude_im <= read_data[15] ? 16'd0 - read_data[15:0] : read_data[15:0];
        amplitude <= {1'b0, amplitude_re} + {1'b0, amplitude_im};
    end

    reg [16:0] path_amplitude;
    reg        local_peak;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            path_amplitude <= 17'd0;
            local_peak <= 1'b0;
        end else begin
            if (count == 6'd22) begin
                path_amplitude <= amplitude;
            end
            if (count == 6'd23) begin
                local_peak <= path_amplitude >= amplitude;
            end else if (count >= 6'd24 && count <= 6'd26) begin
                local_peak <= local_peak && path_amplitude >= amplitude;
            end
        end
    end

    // Amplitude times threshold, two 4-bit halves in cycle 23 and their sum in cycle 24
    reg [20:0] product_low;
    reg [20:0] product_high;
    reg [24:0] product;

    always @(posedge clk) begin
        product_low <= path_amplitude * threshold[3:0];
        product_high <= path_amplitude * threshold[7:4];
        product <= {4'd0, product_low} + {product_high, 4'd0};
    end

    // Confirm in cycle 31
    wire passes = {best_score, 4'd0} >= product;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            confirm_write <= 1'b0;
            confirm_group <= 1'b0;
            confirm_index <= 4'd0;
            confirm_slot <= 4'd0;
        end else begin
            confirm_write <= count == 6'd31 && entry_valid && local_peak && best_found && passes;
            if (count == 6'd31) begin
                confirm_group <= run_group;
                confirm_index <= step;
                confirm_slot <= best_slot;
            end
        end
    end

endmodule
