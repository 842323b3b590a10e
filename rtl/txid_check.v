// TxID check of one group's peak list in 16 steps of 38 cycles, step i on list entry i.
// The 16 slots are accumulated in two passes over a ring of 8 complex accumulators, slots 0 to 3 and 8 to 11
// first, then 4 to 7 and 12 to 15, and each pass reads the entry's 16 window samples p(n + 8 + j) again.
// The second pass is scored in the first counts of the next step, so a tail of 10 cycles follows step 15.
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

    // Step sequencer, then the tail that finishes step 15
    reg       running;
    reg       tail;
    reg       run_group;
    reg [3:0] step;
    reg [5:0] count;

    wire step_start = start || (running && !tail && count == 6'd0);
    wire step_end = running && !tail && count == 6'd37;
    wire tail_end = tail && count == 6'd9;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            tail <= 1'b0;
            run_group <= 1'b0;
            step <= 4'd0;
            count <= 6'd0;
            done <= 1'b0;
        end else begin
            done <= tail_end;
            if (start) begin
                running <= 1'b1;
                tail <= 1'b0;
                run_group <= group;
                step <= 4'd0;
                count <= 6'd1;
            end else if (tail_end) begin
                running <= 1'b0;
                tail <= 1'b0;
                count <= 6'd0;
            end else if (step_end) begin
                tail <= step == 4'd15;
                step <= step + 4'd1;
                count <= 6'd0;
            end else if (running) begin
                count <= count + 6'd1;
            end
        end
    end

    // Copy of the group's table and threshold, taken at start
    // Chips are stored by ring place and pass. Bit {q, j} of place p is chip j of the slot that place p holds
    // at window sample j of pass q, the ring's slot l = (p + j + 1) mod 8, which is slot {l[2], q, l[1:0]}.
    wire copy_clk;
    clock_gate copy_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    wire [271:0] group_table = group ? table_g2 : table_g1;

    reg [15:0] slot_enable;
    reg [31:0] place_chips [0:7];
    reg [7:0]  threshold;

    function automatic integer ring_slot(input integer place, input integer pass, input integer sample);
        integer local_slot;
        begin
            local_slot = (place + sample + 1) % 8;
            ring_slot = (local_slot / 4) * 8 + pass * 4 + local_slot % 4;
        end
    endfunction

    integer c;
    integer k;

    always @(posedge copy_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_enable <= 16'd0;
            for (c = 0; c < 8; c = c + 1) begin
                place_chips[c] <= 32'd0;
            end
            threshold <= 8'd0;
        end else begin
            for (c = 0; c < 16; c = c + 1) begin
                slot_enable[c] <= group_table[c*17 + 16];
            end
            for (c = 0; c < 8; c = c + 1) begin
                for (k = 0; k < 32; k = k + 1) begin
                    place_chips[c][k] <= group_table[ring_slot(c, k / 16, k % 16)*17 + k % 16];
                end
            end
            threshold <= txid_threshold;
        end
    end

    // Entry of the step, and the entry of the step before, whose second pass and confirm are still running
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
    reg       previous_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            entry_address <= 10'd0;
            previous_valid <= 1'b0;
        end else if (start) begin
            entry_valid <= selected_valid;
            entry_address <= selected_address;
            previous_valid <= 1'b0;
        end else if (running && count == 6'd0) begin
            entry_valid <= selected_valid && !tail;
            entry_address <= selected_address;
            previous_valid <= entry_valid;
        end else if (tail_end) begin
            previous_valid <= 1'b0;
        end
    end

    // Reads: pass 1 window in counts 1 to 16, n, n - 2 and n - 1, pass 2 window in 20 to 35, n + 1 and n + 2
    wire window_read = count <= 6'd15 || (count >= 6'd20 && count <= 6'd34);

    reg [9:0] neighbour_step;

    always @* begin
        case (count)
            6'd16: neighbour_step = 10'd0;
            6'd17: neighbour_step = 10'h3FE;
            6'd18: neighbour_step = 10'h3FF;
            6'd19: neighbour_step = 10'd8;
            6'd35: neighbour_step = 10'd1;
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
                read_request <= count != 6'd37;
                if (window_read) begin
                    read_address <= read_address + 10'd1;
                end else begin
                    read_address <= entry_address + neighbour_step;
                end
            end
        end
    end

    // Window sample signs and the pass load, one cycle ahead of the sample
    // Samples of pass 1 arrive in counts 4 to 19 and those of pass 2 in 23 to 37 and the next step's count 0.
    wire       sign_pass = count >= 6'd22;
    wire [3:0] sign_index = sign_pass ? count[3:0] - 4'd6 : count[3:0] - 4'd3;

    reg       window_sample;
    reg       first_sample;
    reg [7:0] sample_sign;

    integer w;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_sample <= 1'b0;
            first_sample <= 1'b0;
            sample_sign <= 8'd0;
        end else begin
            window_sample <= entry_valid && ((count >= 6'd3 && count <= 6'd18) || count >= 6'd22);
            first_sample <= count == 6'd3 || count == 6'd22;
            for (w = 0; w < 8; w = w + 1) begin
                sample_sign[w] <= place_chips[w][{sign_pass, sign_index}] ^ sign_index[0];
            end
        end
    end

    // Slot accumulator ring
    // The ring moves one place down in every sample cycle and in the three cycles after each pass, so place p
    // holds slot p of the pass after its last sample and places 0 and 4 then show slots m and m + 4 in the
    // m-th cycle after it. The first sample of a pass loads the ring instead of adding, so nothing needs to be
    // cleared between passes.
    wire moving = window_sample || (entry_valid && count >= 6'd20 && count <= 6'd22)
                  || (previous_valid && count >= 6'd1 && count <= 6'd3);

    wire ring_clk;
    clock_gate ring_gate (
        .clk         (clk),
        .enable      (moving),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
    );

    reg  [20:0] ring_re [0:7];
    reg  [20:0] ring_im [0:7];

    wire [20:0] sample_re = window_sample ? {{5{read_data[31]}}, read_data[31:16]} : 21'd0;
    wire [20:0] sample_im = window_sample ? {{5{read_data[15]}}, read_data[15:0]} : 21'd0;

    // A negative sign inverts the sample, and its carry enters below an extra low bit
    wire [20:0] feed_re [0:7];
    wire [20:0] feed_im [0:7];
    wire [21:0] sum_re [0:7];
    wire [21:0] sum_im [0:7];

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : place
            wire negative = window_sample && sample_sign[p];
            assign feed_re[p] = first_sample ? 21'd0 : ring_re[(p + 1) % 8];
            assign feed_im[p] = first_sample ? 21'd0 : ring_im[(p + 1) % 8];
            assign sum_re[p] = {feed_re[p], 1'b1} + {sample_re ^ {21{negative}}, negative};
            assign sum_im[p] = {feed_im[p], 1'b1} + {sample_im ^ {21{negative}}, negative};
        end
    endgenerate

    integer b;

    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (b = 0; b < 8; b = b + 1) begin
                ring_re[b] <= 21'd0;
                ring_im[b] <= 21'd0;
            end
        end else begin
            for (b = 0; b < 8; b = b + 1) begin
                ring_re[b] <= sum_re[b][21:1];
                ring_im[b] <= sum_im[b][21:1];
            end
        end
    end

    // Scoring at places 0 and 4, magnitudes then |Re| + |Im|
    // Pass 1 is taken in counts 20 to 23, pass 2 in the next step's counts 1 to 4. The index {pass, m} is the
    // slot's place within its half.
    wire [2:0] head_index = count >= 6'd20 ? {1'b0, count[1:0]} : {1'b1, count[1:0] - 2'd1};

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
            magnitude_re[h] <= ring_re[4*h][20] ? 20'd0 - ring_re[4*h][19:0] : ring_re[4*h][19:0];
            magnitude_im[h] <= ring_im[4*h][20] ? 20'd0 - ring_im[4*h][19:0] : ring_im[4*h][19:0];
            score[h] <= {1'b0, magnitude_re[h]} + {1'b0, magnitude_im[h]};
        end
        magnitude_enable <= {slot_enable[{1'b1, head_index}], slot_enable[{1'b0, head_index}]};
        magnitude_index <= head_index;
        score_enable <= magnitude_enable;
        score_index <= magnitude_index;
    end

    // Best enabled slot of each half, pass 1 in counts 22 to 25 and pass 2 in the next 3 to 6, ties to the
    // smaller slot
    wire comparing = (count >= 6'd22 && count <= 6'd25) || (count >= 6'd3 && count <= 6'd6);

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

    integer e;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_found <= 2'd0;
            for (e = 0; e < 2; e = e + 1) begin
                half_score[e] <= 21'd0;
                half_slot[e] <= 4'd0;
            end
        end else if (comparing) begin
            half_found <= earlier | score_enable;
            for (e = 0; e < 2; e = e + 1) begin
                if (beats[e]) begin
                    half_score[e] <= score[e];
                    half_slot[e] <= {e == 1, score_index};
                end
            end
        end
    end

    // Merge of the halves in count 7 of the next step
    reg        best_found;
    reg [20:0] best_score;
    reg [3:0]  best_slot;

    wire upper_wins = half_found[1] && (!half_found[0] || half_score[1] > half_score[0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_found <= 1'b0;
            best_score <= 21'd0;
            best_slot <= 4'd0;
        end else if (count == 6'd7) begin
            best_found <= half_found[0] || half_found[1];
            best_score <= upper_wins ? half_score[1] : half_score[0];
            best_slot <= upper_wins ? half_slot[1] : half_slot[0];
        end
    end

    // Path amplitude |Re p| + |Im p|, p(n) in count 22, p(n - 2) and p(n - 1) in 23 and 24, p(n + 1) and
    // p(n + 2) in the next step's counts 3 and 4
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
            end else if (count == 6'd24 || count == 6'd3 || count == 6'd4) begin
                local_peak <= local_peak && path_amplitude >= amplitude;
            end
        end
    end

    // Amplitude times threshold, two 4-bit halves in count 23 and their sum in count 24
    reg [20:0] product_low;
    reg [20:0] product_high;
    reg [24:0] product;

    always @(posedge clk) begin
        product_low <= path_amplitude * threshold[3:0];
        product_high <= path_amplitude * threshold[7:4];
        product <= {4'd0, product_low} + {product_high, 4'd0};
    end

    // Confirm of the step before in count 8
    wire passes = {best_score, 4'd0} >= product;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            confirm_write <= 1'b0;
            confirm_group <= 1'b0;
            confirm_index <= 4'd0;
            confirm_slot <= 4'd0;
        end else begin
            confirm_write <= count == 6'd8 && previous_valid && local_peak && best_found && passes;
            if (count == 6'd8) begin
                confirm_group <= run_group;
                confirm_index <= step - 4'd1;
                confirm_slot <= best_slot;
            end
        end
    end

endmodule
