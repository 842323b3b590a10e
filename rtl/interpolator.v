// Interpolator: turns the pilot store into 1,024 samples of the even and odd grid-carrier lanes.
// A column is one even and one odd grid carrier, and a store word holds two columns. We make two passes
// over the store with one Catmull-Rom filter, lane E into the group-1 banks and then lane O into the
// group-2 banks, each at bitrev10(n), while the transform works on lane E. Column j is rotated by
// i^(j mod 4) on its way in, and one sample leaves every cycle.
// Store reads win the port and so have a fixed latency, which lets us read each word just in time and
// take its columns to the common instant straight from the store's output register.
module interpolator (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         start,
    input  wire [1:0]   run_fft,
    input  wire [2:0]   run_pattern,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  run_symbol,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          done,

    output reg          bank_write,
    output wire         bank_group,
    output reg  [9:0]   bank_address,
    output wire [31:0]  bank_data,

    output reg          read_request,
    output wire [8:0]   read_word,
    input  wire [255:0] read_data,
    output reg          interp_active,
    output reg  [9:0]   interp_words_done,
    output reg          odd_pending
);

    // Run constants
    reg [1:0] dx_shift;
    reg [2:0] dy_shift;

    always @(*) begin
        case (run_pattern)
            3'd0: {dx_shift, dy_shift} = {2'd0, 3'd2};
            3'd1: {dx_shift, dy_shift} = {2'd1, 3'd1};
            3'd2: {dx_shift, dy_shift} = {2'd1, 3'd2};
            3'd3: {dx_shift, dy_shift} = {2'd2, 3'd1};
            3'd4: {dx_shift, dy_shift} = {2'd2, 3'd2};
            3'd5: {dx_shift, dy_shift} = {2'd3, 3'd1};
            3'd6: {dx_shift, dy_shift} = {2'd3, 3'd2};
            default: {dx_shift, dy_shift} = {2'd1, 3'd4};
        endcase
    end

    wire [11:0] grid_max = (12'd568 << run_fft) >> dx_shift;
    wire        wide_window = run_fft == 2'd2 && run_pattern == 3'd0;
    wire [10:0] lane_length_start = wide_window ? 11'd1024 : grid_max[11:1] + {10'd0, grid_max[0]};
    wire        launch;

    reg [10:0] lane_length;
    reg [10:0] step_high;
    reg [2:0]  symbol_shift;
    reg [4:0]  symbol_low;

    always @(posedge clk) begin
        if (launch) begin
            lane_length <= lane_length_start;
            step_high <= lane_length_start - 11'd2;
            symbol_shift <= dy_shift;
            symbol_low <= run_symbol[4:0];
        end
    end

    // The step is 128 * lane_length - 192, whose low seven bits are always 1000000, so only the bits above are held.
    // A register loaded with a constant and never reset would start free in simulation but be a constant in the netlist.
    wire [17:0] step = {step_high, 1'b1, 6'd0};

    // Position and column schedule
    localparam STATE_IDLE = 2'd0;
    localparam STATE_FILL = 2'd1;
    localparam STATE_RUN = 2'd2;
    localparam STATE_DRAIN = 2'd3;

    reg [1:0]  state;
    reg        lane;
    reg [1:0]  fill_count;
    reg [9:0]  sample;
    reg [27:0] position;
    reg        base;
    reg [10:0] pulled;

    assign launch = start && state == STATE_IDLE;
    assign bank_group = lane;

    // Pass O starts at the edge that takes pass E's last bank write
    wire last_write = bank_write && bank_address == 10'h3FF;
    wire odd_launch = last_write && !lane;
    wire pass_launch = launch || odd_launch;

    // The fill shifts column 0 in twice, then columns 1 and 2, for the clamped taps of j = 0
    wire filling = state == STATE_FILL;
    wire running = state == STATE_RUN;
    wire advance = position[17] ^ base;
    wire fresh = pulled < lane_length;
    wire shift = filling || (running && advance);
    wire pull = (filling && fill_count != 2'd0) || (running && advance && fresh);
    wire word_start = (filling && fill_count == 2'd0) || (pull && !pulled[0] && pulled != 11'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            lane <= 1'b0;
            fill_count <= 2'd0;
            sample <= 10'd0;
            position <= 28'd0;
            base <= 1'b0;
            pulled <= 11'd0;
            interp_active <= 1'b0;
            odd_pending <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= odd_launch;
            if (last_write)
                interp_active <= 1'b0;
            if (launch)
                odd_pending <= 1'b1;
            else if (last_write && lane)
                odd_pending <= 1'b0;
            if (pull)
                pulled <= pulled + 11'd1;
            case (state)
                STATE_IDLE: begin
                    if (launch) begin
                        state <= STATE_FILL;
                        lane <= 1'b0;
                        interp_active <= 1'b1;
                        fill_count <= 2'd0;
                        pulled <= 11'd0;
                    end
                end
                STATE_FILL: begin
                    fill_count <= fill_count + 2'd1;
                    if (fill_count == 2'd3) begin
                        state <= STATE_RUN;
                        sample <= 10'd0;
                        position <= 28'h0010000;
                        base <= 1'b0;
                    end
                end
                STATE_RUN: begin
                    sample <= sample + 10'd1;
                    position <= position + {10'd0, step};
                    base <= position[17];
                    if (sample == 10'd1023)
                        state <= STATE_DRAIN;
                end
                default: begin
                    if (odd_launch) begin
                        state <= STATE_FILL;
                        lane <= 1'b1;
                        fill_count <= 2'd0;
                        pulled <= 11'd0;
                    end else if (last_write) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // Store reads, words in ascending order
    assign read_word = interp_words_done[8:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_request <= 1'b0;
            interp_words_done <= 10'd0;
        end else begin
            read_request <= word_start;
            if (pass_launch)
                interp_words_done <= 10'd0;
            else if (read_request)
                interp_words_done <= interp_words_done + 10'd1;
        end
    end

    // Schedule delay to the store data, three cycles, then three more to the window
    reg [2:0] column_delay [0:1];
    reg [1:0] column_low;
    reg [2:0] control_delay [0:5];
    reg [4:0] fraction_delay [0:5];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_delay[0] <= 3'd0;
            control_delay[1] <= 3'd0;
            control_delay[2] <= 3'd0;
            control_delay[3] <= 3'd0;
            control_delay[4] <= 3'd0;
            control_delay[5] <= 3'd0;
        end else begin
            control_delay[0] <= {running, shift, filling || fresh};
            control_delay[1] <= control_delay[0];
            control_delay[2] <= control_delay[1];
            control_delay[3] <= control_delay[2];
            control_delay[4] <= control_delay[3];
            control_delay[5] <= control_delay[4];
        end
    end

    always @(posedge clk) begin
        column_delay[0] <= pulled[2:0];
        column_delay[1] <= column_delay[0];
        column_low <= column_delay[1][1:0];
        fraction_delay[0] <= position[16:12];
        fraction_delay[1] <= fraction_delay[0];
        fraction_delay[2] <= fraction_delay[1];
        fraction_delay[3] <= fraction_delay[2];
        fraction_delay[4] <= fraction_delay[3];
        fraction_delay[5] <= fraction_delay[4];
    end

    // Time interpolation of the scheduled column, carrier i = 2 * column + lane
    // The second column of a word is taken some cycles after the word landed. This relies on the
    // store's output register holding a word until the next read lands, and the next read is only
    // requested once the second column has been scheduled.
    // Stored halves carry 12-bit values sign-extended to 16, so only the low 12 bits of each are used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] lane_word = column_low[0] ? (lane ? read_data[255:192] : read_data[191:128])
                                          : (lane ? read_data[127:64] : read_data[63:0]);
    /* verilator lint_on UNUSEDSIGNAL */

    wire [3:0] symbol_mask = (4'd1 << symbol_shift) - 4'd1;
    wire [3:0] symbol_mod = symbol_low[3:0] & symbol_mask;
    wire       symbol_half = symbol_low[symbol_shift];
    wire [3:0] weight_shift = 4'd4 - {1'b0, symbol_shift};

    // Weight and half are found a cycle ahead, from the column before it reaches the store data
    wire [2:0] column_ahead = column_delay[1];
    wire [3:0] age = (symbol_mod - {column_ahead, lane}) & symbol_mask;

    reg [3:0] weight;
    reg       latest_high;

    always @(posedge clk) begin
        weight <= (symbol_mask ^ age) << weight_shift;
        latest_high <= symbol_half ^ (symbol_mod < age);
    end

    // Column half, registered
    // We register the half select on its own because its select fans out to the outputs of all four
    // store macros, which leaves too little of the cycle for the time step behind it.
    reg [47:0] pilots;
    reg [3:0]  weight_selected;
    reg        latest_high_selected;
    reg [1:0]  quarter_selected;

    always @(posedge clk) begin
        pilots <= {lane_word[59:48], lane_word[43:32], lane_word[27:16], lane_word[11:0]};
        weight_selected <= weight;
        latest_high_selected <= latest_high;
        quarter_selected <= column_low[1:0];
    end

    // Latest pilot and change to the previous one, then the weighted sum in the next stage
    function [24:0] time_pair;
        input [11:0] low;
        input [11:0] high;
        input        latest_high_half;
        reg   [11:0] latest;
        reg   [11:0] previous;
        begin
            latest = latest_high_half ? high : low;
            previous = latest_high_half ? low : high;
            time_pair = {latest, {previous[11], previous} - {latest[11], latest}};
        end
    endfunction

    reg [49:0] pair;
    reg [3:0]  weight_held;
    reg [1:0]  quarter;

    always @(posedge clk) begin
        pair <= {time_pair(pilots[23:12], pilots[47:36], latest_high_selected),
                 time_pair(pilots[11:0], pilots[35:24], latest_high_selected)};
        weight_held <= weight_selected;
        quarter <= quarter_selected;
    end

    function [15:0] time_sample;
        input [24:0] latest_change;
        input [3:0]  sample_weight;
        reg   [15:0] product;
        begin
            product = $signed(latest_change[12:0]) * $signed({1'b0, sample_weight});
            time_sample = {latest_change[24:13], 4'd0} + product;
        end
    endfunction

    // Lane rotation by i^(j mod 4), exact in 17 bits
    function [33:0] rotate;
        input [15:0] re;
        input [15:0] im;
        input [1:0]  turn;
        reg   [16:0] real_part;
        reg   [16:0] imaginary_part;
        begin
            real_part = {re[15], re};
            imaginary_part = {im[15], im};
            case (turn)
                2'd0: rotate = {real_part, imaginary_part};
                2'd1: rotate = {17'd0 - imaginary_part, real_part};
                2'd2: rotate = {17'd0 - real_part, 17'd0 - imaginary_part};
                default: rotate = {imaginary_part, 17'd0 - real_part};
            endcase
        end
    endfunction

    reg [33:0] column;

    always @(posedge clk) begin
        column <= rotate(time_sample(pair[49:25], weight_held), time_sample(pair[24:0], weight_held), quarter);
    end

    // Tap window, entry 0 is column j - 1; beyond the last column the last one repeats
    wire       window_running = control_delay[5][2];
    wire       window_shift = control_delay[5][1];
    wire       window_fresh = control_delay[5][0];
    reg [33:0] window [0:3];
    reg [4:0]  fraction;

    always @(posedge clk) begin
        if (window_shift) begin
            window[0] <= window[1];
            window[1] <= window[2];
            window[2] <= window[3];
            window[3] <= window_fresh ? column : window[3];
        end
        fraction <= fraction_delay[5];
    end

    // Frequency filter, seven cycles from the window to the bank word
    reg [6:0] filter_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            filter_valid <= 7'd0;
        else
            filter_valid <= {filter_valid[5:0], window_running};
    end

    catmull_rom_filter filter (
        .clk      (clk),
        .tap0     (window[0]),
        .tap1     (window[1]),
        .tap2     (window[2]),
        .tap3     (window[3]),
        .fraction (fraction),
        .sample   (bank_data)
    );

    // Bank address
    reg [9:0] output_sample;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_write <= 1'b0;
            bank_address <= 10'd0;
            output_sample <= 10'd0;
        end else begin
            bank_write <= filter_valid[6];
            if (pass_launch)
                output_sample <= 10'd0;
            else if (filter_valid[6])
                output_sample <= output_sample + 10'd1;
            if (filter_valid[6])
                bank_address <= {output_sample[0], output_sample[1], output_sample[2], output_sample[3],
                                 output_sample[4], output_sample[5], output_sample[6], output_sample[7],
                                 output_sample[8], output_sample[9]};
        end
    end

    // A run starts only from idle, which the run engine guarantees by starting runs from its own idle state
    always @(posedge clk) begin
        assert (!(start && state != STATE_IDLE));
    end

endmodule
