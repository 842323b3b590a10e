// In-place radix-2 DIT inverse transform of one group's 1,024 samples in its two profile banks.
// The sequencer issues one butterfly a cycle, reading the top and bottom sample from the two banks
// (they always differ in parity), and both results go back to the same words 7 edges after the banks
// sampled the reads. Between stages it idles 7 cycles, so the first read of a stage comes one edge
// after the last write of the one before, and done pulses in the cycle after the last write lands.
module transform (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        start,
    input  wire        start_group,
    output reg         done,
    output reg         group,

    output reg         read_enable,
    output reg  [8:0]  read_word_p0,
    output reg  [8:0]  read_word_p1,
    input  wire [31:0] read_data_p0,
    input  wire [31:0] read_data_p1,

    output wire        write_enable,
    output wire [8:0]  write_word_p0,
    output wire [8:0]  write_word_p1,
    output wire [31:0] write_data_p0,
    output wire [31:0] write_data_p1
);

    localparam [3:0] LAST_STAGE = 4'd9;
    localparam [8:0] LAST_BUTTERFLY = 9'd511;
    localparam [2:0] LAST_DRAIN = 3'd6;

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

    // Sequencer
    reg       running;
    reg       draining;
    reg [3:0] stage;
    reg [8:0] butterfly;
    reg [2:0] drain_count;

    wire issuing = running && !draining;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            draining <= 1'b0;
            stage <= 4'd0;
            butterfly <= 9'd0;
            drain_count <= 3'd0;
            group <= 1'b0;
        end else if (start && !running) begin
            running <= 1'b1;
            draining <= 1'b0;
            stage <= 4'd0;
            butterfly <= 9'd0;
            group <= start_group;
        end else if (issuing) begin
            butterfly <= butterfly + 9'd1;
            if (butterfly == LAST_BUTTERFLY) begin
                if (stage == LAST_STAGE) begin
                    running <= 1'b0;
                end else begin
                    draining <= 1'b1;
                    drain_count <= 3'd0;
                end
            end
        end else if (draining) begin
            drain_count <= drain_count + 3'd1;
            if (drain_count == LAST_DRAIN) begin
                draining <= 1'b0;
                stage <= stage + 4'd1;
            end
        end
    end

    // Read issue
    wire [8:0] issue_top = top_word(stage, butterfly);
    wire [8:0] issue_bottom = bottom_word(stage, butterfly);
    wire       issue_swap = ^butterfly;
    wire [8:0] issue_exponent = butterfly << (4'd9 - stage);

    reg       read_swap;
    reg [8:0] read_exponent;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
        end else begin
            read_enable <= issuing;
        end
    end

    always @(posedge clk) begin
        read_word_p0 <= issue_swap ? issue_bottom : issue_top;
        read_word_p1 <= issue_swap ? issue_top : issue_bottom;
        read_swap <= issue_swap;
        read_exponent <= issue_exponent;
    end

    // Loop valid flags, one per edge after the read issue: bank address register, bank read,
    // DOUT register, operand register, multiply 1, multiply 2, result register
    reg [6:0] loop_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_valid <= 7'd0;
        end else begin
            loop_valid <= {loop_valid[5:0], read_enable};
        end
    end

    // Operand alignment
    reg [2:0] swap_delay;
    reg [8:0] exponent_delay;
    reg [8:0] twiddle_exponent;

    always @(posedge clk) begin
        swap_delay <= {swap_delay[1:0], read_swap};
        exponent_delay <= read_exponent;
        twiddle_exponent <= exponent_delay;
    end

    wire operand_swap = swap_delay[2];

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
        .top_data      (operand_swap ? read_data_p1 : read_data_p0),
        .bottom_data   (operand_swap ? read_data_p0 : read_data_p1),
        .twiddle_cos   (twiddle_cos),
        .twiddle_sin   (twiddle_sin),
        .top_result    (top_result),
        .bottom_result (bottom_result)
    );

    // Write-back addresses come from their own counter, so a loop of any other length writes wrong words
    reg [3:0] write_stage;
    reg [8:0] write_butterfly;

    assign write_enable = loop_valid[6];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_stage <= 4'd0;
            write_butterfly <= 9'd0;
        end else if (start && !running) begin
            write_stage <= 4'd0;
            write_butterfly <= 9'd0;
        end else if (write_enable) begin
            write_butterfly <= write_butterfly + 9'd1;
            if (write_butterfly == LAST_BUTTERFLY) begin
                write_stage <= write_stage + 4'd1;
            end
        end
    end

    wire [8:0] write_top = top_word(write_stage, write_butterfly);
    wire [8:0] write_bottom = bottom_word(write_stage, write_butterfly);
    wire       write_swap = ^write_butterfly;

    assign write_word_p0 = write_swap ? write_bottom : write_top;
    assign write_word_p1 = write_swap ? write_top : write_bottom;
    assign write_data_p0 = write_swap ? bottom_result : top_result;
    assign write_data_p1 = write_swap ? top_result : bottom_result;

    // Done when the bank has sampled the last write
    wire last_write = write_enable && write_stage == LAST_STAGE && write_butterfly == LAST_BUTTERFLY;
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
