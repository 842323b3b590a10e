// In-place radix-2 DIT inverse transform of one group's 1,024 samples, and the separation pass over
// both groups, on one shared butterfly. A transform issues one butterfly a cycle from the group's two
// banks (top and bottom always differ in parity), and a stage follows the one before without a gap.
// The pass reads tap d of both groups, turns the pair with the twiddle of a running phase, and sends
// h1 and h2 to the peak search as they go back to address d. Results land 7 edges after the banks
// sampled the reads, and done pulses in the cycle after the last write lands.
module transform (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        start,
    input  wire [1:0]  start_mode,
    input  wire [19:0] start_ratio,
    input  wire [9:0]  start_delay_offset,
    input  wire [9:0]  start_band,
    output reg         done,

    output reg  [3:0]  read_enable,
    output reg  [8:0]  read_word_p0,
    output reg  [8:0]  read_word_p1,
    input  wire [31:0] read_data_g1_p0,
    input  wire [31:0] read_data_g1_p1,
    input  wire [31:0] read_data_g2_p0,
    input  wire [31:0] read_data_g2_p1,

    output wire [3:0]  write_enable,
    output wire [8:0]  write_word_p0,
    output wire [8:0]  write_word_p1,
    output wire [31:0] write_data_g1_p0,
    output wire [31:0] write_data_g1_p1,
    output wire [31:0] write_data_g2_p0,
    output wire [31:0] write_data_g2_p1,

    output wire        separation_valid,
    output reg  [9:0]  separation_delay,
    output wire        separation_in_band,
    output wire [31:0] separation_g1,
    output wire [31:0] separation_g2
);

    localparam [1:0] MODE_GROUP_2 = 2'd1;
    localparam [1:0] MODE_SEPARATION = 2'd2;
    localparam [8:0] LAST_BUTTERFLY = 9'd511;

    // Phase accumulator start values, (d * R + 2^15 + 128 * 2^16) mod 2^26 at d = 0
    localparam [25:0] PHASE_START = 26'h080_8000;

    // Bank words of butterfly b in stage s: the top sample has a 0 inserted at bit s, the bottom a 1
    function automatic [8:0] top_word;
        input [3:0] stage;
        input [8:0] butterfly;
        reg   [8:0] low_mask;
        begin
            low_mask = (9'd1 << stage) - 9'd1;
            top_word = (butterfly & ~low_mask) | ((butterfly & low_mask) >> 1);
        end
    endfunction

    function automatic [8:0] bottom_word;
        input [3:0] stage;
        input [8:0] butterfly;
        reg   [8:0] stage_bit;
        begin
            stage_bit = stage == 4'd0 ? 9'd0 : 9'd1 << (stage - 4'd1);
            bottom_word = top_word(stage, butterfly) | stage_bit;
        end
    endfunction

    // Run parameters
    reg         running;
    reg  [3:0]  stage;
    reg  [8:0]  butterfly;
    reg  [1:0]  mode;
    reg  [19:0] ratio;
    reg  [9:0]  band;

    wire separation = mode == MODE_SEPARATION;
    wire [3:0] last_stage = separation ? 4'd1 : 4'd9;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode <= 2'd0;
            ratio <= 20'd0;
            band <= 10'd0;
        end else if (start && !running) begin
            mode <= start_mode;
            ratio <= start_ratio;
            band <= start_band;
        end
    end

    // Sequencer. The pass runs as two stages of 512 taps, tap d = {stage[0], butterfly}.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            stage <= 4'd0;
            butterfly <= 9'd0;
        end else if (start && !running) begin
            running <= 1'b1;
            stage <= 4'd0;
            butterfly <= 9'd0;
        end else if (running) begin
            butterfly <= butterfly + 9'd1;
            if (butterfly == LAST_BUTTERFLY) begin
                stage <= stage + 4'd1;
                if (stage == last_stage) begin
                    running <= 1'b0;
                end
            end
        end
    end

    // Pass phase, bits [25:16] are the twiddle exponent of tap d. Taps from 512 up stand for d - 1024,
    // so the accumulator restarts there at -512 * R instead of carrying on from 511 * R.
    reg  [25:0] phase;
    wire [25:0] phase_negative_start = PHASE_START - {ratio[16:0], 9'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_START;
        end else if (start && !running) begin
            phase <= PHASE_START;
        end else if (running && separation) begin
            if (butterfly == LAST_BUTTERFLY && stage == 4'd0)
                phase <= phase_negative_start;
            else
                phase <= phase + {6'd0, ratio};
        end
    end

    // Read issue
    wire [8:0] issue_top = top_word(stage, butterfly);
    wire [8:0] issue_bottom = bottom_word(stage, butterfly);
    wire       issue_parity = separation ? stage[0] ^ (^butterfly) : ^butterfly;
    wire [9:0] issue_exponent = separation ? phase[25:16] : {1'b0, butterfly << (4'd9 - stage)};

    wire [3:0] issue_banks = separation ? {issue_parity, !issue_parity, issue_parity, !issue_parity}
                           : mode == MODE_GROUP_2 ? 4'b1100
                           : 4'b0011;

    // In the pass both words are the tap's own word, and only the banks of its parity read
    wire [8:0] issue_word = {stage[0], butterfly[8:1]};

    reg       read_parity;
    reg [9:0] read_exponent;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 4'd0;
        end else begin
            read_enable <= running ? issue_banks : 4'd0;
        end
    end

    always @(posedge clk) begin
        read_word_p0 <= separation ? issue_word : issue_parity ? issue_bottom : issue_top;
        read_word_p1 <= separation ? issue_word : issue_parity ? issue_top : issue_bottom;
        read_parity <= issue_parity;
        read_exponent <= issue_exponent;
    end

    // Loop valid flags, one per edge after the read issue: bank address register, bank read,
    // DOUT register, operand register, multiply 1, multiply 2, result register
    reg [6:0] loop_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_valid <= 7'd0;
        end else begin
            loop_valid <= {loop_valid[5:0], |read_enable};
        end
    end

    // Operand alignment. In a transform the top sample sits in the bank of the read parity and the
    // bottom in the other one. In the pass the top is lane E in g1 and the bottom lane O in g2, both
    // of the tap's parity.
    reg [2:0] parity_delay;
    reg [9:0] exponent_delay;
    reg [9:0] twiddle_exponent;

    always @(posedge clk) begin
        parity_delay <= {parity_delay[1:0], read_parity};
        exponent_delay <= read_exponent;
        twiddle_exponent <= exponent_delay;
    end

    wire operand_parity = parity_delay[2];
    wire top_in_g2 = mode == MODE_GROUP_2;
    wire bottom_in_g2 = mode != 2'd0;
    wire bottom_parity = separation ? operand_parity : !operand_parity;

    wire [31:0] top_g1 = operand_parity ? read_data_g1_p1 : read_data_g1_p0;
    wire [31:0] top_g2 = operand_parity ? read_data_g2_p1 : read_data_g2_p0;
    wire [31:0] bottom_g1 = bottom_parity ? read_data_g1_p1 : read_data_g1_p0;
    wire [31:0] bottom_g2 = bottom_parity ? read_data_g2_p1 : read_data_g2_p0;

    // Twiddles and butterfly
    wire [15:0] twiddle_cos;
    wire [15:0] twiddle_sin;
    wire [31:0] top_result;
    wire [31:0] bottom_result;

    twiddle_rom twiddles (
        .clk       (clk),
        .exponent  (twiddle_exponent),
        .cos_value (twiddle_cos),
        .sin_value (twiddle_sin)
    );

    butterfly datapath (
        .clk           (clk),
        .top_data      (top_in_g2 ? top_g2 : top_g1),
        .bottom_data   (bottom_in_g2 ? bottom_g2 : bottom_g1),
        .twiddle_cos   (twiddle_cos),
        .twiddle_sin   (twiddle_sin),
        .top_result    (top_result),
        .bottom_result (bottom_result)
    );

    // Write-back addresses come from their own counter, so a loop of any other length writes wrong words
    reg [3:0] write_stage;
    reg [8:0] write_butterfly;

    wire write_valid = loop_valid[6];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_stage <= 4'd0;
            write_butterfly <= 9'd0;
        end else if (start && !running) begin
            write_stage <= 4'd0;
            write_butterfly <= 9'd0;
        end else if (write_valid) begin
            write_butterfly <= write_butterfly + 9'd1;
            if (write_butterfly == LAST_BUTTERFLY) begin
                write_stage <= write_stage + 4'd1;
            end
        end
    end

    wire [8:0] write_top = separation ? {write_stage[0], write_butterfly[8:1]} : top_word(write_stage, write_butterfly);
    wire [8:0] write_bottom = separation ? write_top : bottom_word(write_stage, write_butterfly);
    wire       write_parity = separation ? write_stage[0] ^ (^write_butterfly) : ^write_butterfly;

    wire [3:0] write_banks = separation ? {write_parity, !write_parity, write_parity, !write_parity}
                           : mode == MODE_GROUP_2 ? 4'b1100
                           : 4'b0011;

    assign write_enable = write_valid ? write_banks : 4'd0;
    assign write_word_p0 = write_parity ? write_bottom : write_top;
    assign write_word_p1 = write_parity ? write_top : write_bottom;

    // A transform writes the same pair to either group, the pass writes h1 to g1 and h2 to g2
    assign write_data_g1_p0 = separation || !write_parity ? top_result : bottom_result;
    assign write_data_g1_p1 = separation || write_parity ? top_result : bottom_result;
    assign write_data_g2_p0 = separation || write_parity ? bottom_result : top_result;
    assign write_data_g2_p1 = separation || !write_parity ? bottom_result : top_result;

    // Pass stream, tap d = {write_stage[0], write_butterfly}. A tap is in band when |d_signed| is
    // below B, with -B included, which for d >= 512 is 1023 - d < B.
    wire [8:0] band_distance = write_butterfly ^ {9{write_stage[0]}};

    assign separation_valid = write_valid && separation;
    assign separation_in_band = {1'b0, band_distance} < band;
    assign separation_g1 = top_result;
    assign separation_g2 = bottom_result;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            separation_delay <= 10'd0;
        end else if (start && !running) begin
            separation_delay <= start_delay_offset;
        end else if (separation_valid) begin
            separation_delay <= separation_delay + 10'd1;
        end
    end

    // Done when the bank has sampled the last write
    wire last_write = write_valid && write_stage == last_stage && write_butterfly == LAST_BUTTERFLY;
    reg  last_write_held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_write_held <= 1'b0;
            done <= 1'b0;
        end else begin
            last_write_held <= last_write;
            done <= last_write_held;
        end
    end

endmodule
