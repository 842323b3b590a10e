// TxID check of one group's peak list, 16 slots of exactly 36 cycles.
// In its first cycle a slot picks the first unconfirmed entry whose delay falls in the 16-tap window
// of its table entry, then reads the 16 profile samples from that delay less the delay offset. The 16 lag accumulators form
// a ring that moves one place a cycle, so each place adds its sample with a fixed chip and no chip
// rotation is needed. The ring then moves 16 more times past one scoring unit, lags 15 down to 0,
// while zeros enter behind, and the best lag confirms the entry in the first cycle of the next slot.
module txid_check #(
    parameter PEAK_DEPTH = 12
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,

    input  wire                     start,
    input  wire                     group,
    output reg                      done,

    input  wire [511:0]             table_g1,
    input  wire [511:0]             table_g2,
    input  wire [20:0]              txid_threshold,
    input  wire [9:0]               delay_offset,

    input  wire [PEAK_DEPTH-1:0]    list_valid_g1,
    input  wire [PEAK_DEPTH*10-1:0] list_delay_g1,
    input  wire [PEAK_DEPTH-1:0]    list_confirmed_g1,
    input  wire [PEAK_DEPTH-1:0]    list_valid_g2,
    input  wire [PEAK_DEPTH*10-1:0] list_delay_g2,
    input  wire [PEAK_DEPTH-1:0]    list_confirmed_g2,

    output reg                      confirm_write,
    output reg                      confirm_group,
    output reg  [3:0]               confirm_index,
    output reg  [3:0]               confirm_slot,
    output reg  [3:0]               confirm_lag,

    output reg                      read_request,
    output reg                      read_group,
    output reg  [9:0]               read_address,
    input  wire [31:0]              read_data
);

    // Slot sequencer
    reg       running;
    reg       run_group;
    reg [3:0] slot;
    reg [5:0] count;

    wire slot_start = start || (running && count == 6'd0);
    wire slot_end = running && count == 6'd35;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            run_group <= 1'b0;
            slot <= 4'd0;
            count <= 6'd0;
            done <= 1'b0;
        end else begin
            done <= slot_end && slot == 4'd15;
            if (start) begin
                running <= 1'b1;
                run_group <= group;
                slot <= 4'd0;
                count <= 6'd1;
            end else if (slot_end) begin
                running <= slot != 4'd15;
                slot <= slot + 4'd1;
                count <= 6'd0;
            end else if (running) begin
                count <= count + 6'd1;
            end
        end
    end

    // Table entries of the coming slot
    // The entry is taken from the table a cycle before its slot starts, to keep the 16:1 table
    // selection out of the window compare. A table write landing in that cycle takes effect in the next run.
    wire [3:0] next_slot = slot_end ? slot + 4'd1 : 4'd0;

    reg [26:0] next_entry_g1;
    reg [26:0] next_entry_g2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_entry_g1 <= 27'd0;
            next_entry_g2 <= 27'd0;
        end else begin
            next_entry_g1 <= {table_g1[next_slot*32 + 31], table_g1[next_slot*32 +: 26]};
            next_entry_g2 <= {table_g2[next_slot*32 + 31], table_g2[next_slot*32 +: 26]};
        end
    end

    // Entry selection
    wire                     current_group = start ? group : run_group;
    wire [26:0]              table_entry = current_group ? next_entry_g2 : next_entry_g1;
    wire                     table_enable = table_entry[26];
    wire [9:0]               base_delay = table_entry[25:16];
    wire [15:0]              table_chips = table_entry[15:0];
    wire [PEAK_DEPTH-1:0]    list_valid = current_group ? list_valid_g2 : list_valid_g1;
    wire [PEAK_DEPTH*10-1:0] list_delay = current_group ? list_delay_g2 : list_delay_g1;
    wire [PEAK_DEPTH-1:0]    list_confirmed = current_group ? list_confirmed_g2 : list_confirmed_g1;

    // The previous slot's confirm lands at the end of this cycle, so its entry is masked here
    wire [PEAK_DEPTH-1:0]    candidate;
    wire [PEAK_DEPTH*10-1:0] list_address;

    genvar i;
    generate
        for (i = 0; i < PEAK_DEPTH; i = i + 1) begin : window
            wire [9:0] offset = list_delay[i*10 +: 10] - base_delay;
            wire       marked = list_confirmed[i] || (confirm_write && confirm_index == i);
            assign candidate[i] = list_valid[i] && !marked && offset < 10'd16;
            assign list_address[i*10 +: 10] = list_delay[i*10 +: 10] - delay_offset;
        end
    endgenerate

    reg       selected_found;
    reg [3:0] selected_index;
    reg [9:0] selected_address;

    integer n;

    always @* begin
        selected_found = 1'b0;
        selected_index = 4'd0;
        selected_address = 10'd0;
        for (n = PEAK_DEPTH - 1; n >= 0; n = n - 1) begin
            if (candidate[n]) begin
                selected_found = 1'b1;
                selected_index = n[3:0];
                selected_address = list_address[n*10 +: 10];
            end
        end
        selected_found = selected_found && table_enable;
    end

    reg        slot_found;
    reg [3:0]  entry_index;
    reg [15:0] chips;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_found <= 1'b0;
            entry_index <= 4'd0;
            chips <= 16'd0;
        end else if (slot_start) begin
            slot_found <= selected_found;
            entry_index <= selected_index;
            chips <= table_chips;
        end
    end

    // Window reads
    reg [2:0] request_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_request <= 1'b0;
            read_group <= 1'b0;
            read_address <= 10'd0;
            request_delay <= 3'd0;
        end else begin
            request_delay <= {request_delay[1:0], read_request};
            if (slot_start) begin
                read_request <= selected_found;
                read_group <= current_group;
                read_address <= selected_address;
            end else if (read_request) begin
                read_request <= count != 6'd16;
                read_address <= read_address + 10'd1;
            end
        end
    end

    // Sample with sign extension, zero outside the window
    wire        sample_valid = request_delay[2];
    wire [20:0] sample_re = sample_valid ? {{5{read_data[31]}}, read_data[31:16]} : 21'd0;
    wire [20:0] sample_im = sample_valid ? {{5{read_data[15]}}, read_data[15:0]} : 21'd0;

    // Lag accumulator ring
    wire accumulating = count >= 6'd4 && count <= 6'd19;

    wire ring_clk;
    clock_gate ring_gate (
        .clk         (clk),
        .enable      (running),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
    );

    reg [20:0] ring_re [0:15];
    reg [20:0] ring_im [0:15];

    // A chip of 1 subtracts: the sample is inverted and the carry enters below an extra low bit
    wire [20:0] feed_re [0:15];
    wire [20:0] feed_im [0:15];
    wire [21:0] sum_re [0:15];
    wire [21:0] sum_im [0:15];

    genvar p;
    generate
        for (p = 0; p < 16; p = p + 1) begin : place
            wire chip = chips[(p + 15) % 16];
            assign feed_re[p] = p == 0 && !accumulating ? 21'd0 : ring_re[(p + 15) % 16];
            assign feed_im[p] = p == 0 && !accumulating ? 21'd0 : ring_im[(p + 15) % 16];
            assign sum_re[p] = {feed_re[p], 1'b1} + {sample_re ^ {21{chip}}, chip};
            assign sum_im[p] = {feed_im[p], 1'b1} + {sample_im ^ {21{chip}}, chip};
        end
    endgenerate

    integer q;

    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (q = 0; q < 16; q = q + 1) begin
                ring_re[q] <= 21'd0;
                ring_im[q] <= 21'd0;
            end
        end else begin
            for (q = 0; q < 16; q = q + 1) begin
                ring_re[q] <= sum_re[q][21:1];
                ring_im[q] <= sum_im[q][21:1];
            end
        end
    end

    // Scoring, lag 15 first, so ties go to the smaller lag
    wire [20:0] score_re = ring_re[15][20] ? 21'd0 - ring_re[15] : ring_re[15];
    wire [20:0] score_im = ring_im[15][20] ? 21'd0 - ring_im[15] : ring_im[15];
    wire [20:0] score = score_re + score_im;
    wire [3:0]  score_lag = 4'd3 - count[3:0];
    wire        scoring = count >= 6'd20;

    reg [20:0] best_score;
    reg [3:0]  best_lag;
    reg        best_pass;

    wire       take = count == 6'd20 || score >= best_score;
    wire       next_pass = take ? score >= txid_threshold : best_pass;
    wire [3:0] next_lag = take ? score_lag : best_lag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_score <= 21'd0;
            best_lag <= 4'd0;
            best_pass <= 1'b0;
        end else if (running && scoring && take) begin
            best_score <= score;
            best_lag <= score_lag;
            best_pass <= score >= txid_threshold;
        end
    end

    // Confirm
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            confirm_write <= 1'b0;
            confirm_group <= 1'b0;
            confirm_index <= 4'd0;
            confirm_slot <= 4'd0;
            confirm_lag <= 4'd0;
        end else begin
            confirm_write <= slot_end && slot_found && next_pass;
            if (slot_end) begin
                confirm_group <= run_group;
                confirm_index <= entry_index;
                confirm_slot <= slot;
                confirm_lag <= next_lag;
            end
        end
    end

endmodule
