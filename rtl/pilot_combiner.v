// Scattered-pilot combiner between the demodulator port and the pilot store.
// Carriers are registered at the pins and queued in a four-entry buffer, so dm_ready can be a plain
// register and the carrier that arrives in the cycle after it falls still has a place. The head of
// the buffer is judged against running phase and grid counters of the frame's mode and pattern, its
// reference sign is stripped, and every pilot inside the store window is handed to the store as one
// half-word write. The last pilot of a triggering symbol is marked, and the store reports when its
// write has landed, which becomes the trigger.
module pilot_combiner (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        port_rst_n,

    input  wire        dm_valid,
    output reg         dm_ready,
    input  wire [11:0] dm_re,
    input  wire [11:0] dm_im,
    input  wire [12:0] dm_carrier,
    input  wire        dm_symbol_first,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        dm_symbol_last,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        dm_frame_first,
    input  wire        dm_pn,

    input  wire        control_enable,
    input  wire [1:0]  control_fft,
    input  wire [2:0]  control_pattern,

    output reg         frame_valid,
    output reg  [1:0]  frame_fft,
    output reg  [2:0]  frame_pattern,

    output wire        trigger,
    output reg  [1:0]  trigger_fft,
    output reg  [2:0]  trigger_pattern,
    output reg  [11:0] trigger_symbol,

    output wire        store_write_valid,
    input  wire        store_write_ready,
    output wire        store_write_enable,
    output wire        store_write_mark,
    output wire [10:0] store_write_index,
    output wire        store_write_half,
    output wire [31:0] store_write_data,
    input  wire        store_write_landed
);

    // Pin registers
    reg        pin_valid;
    reg [11:0] pin_re;
    reg [11:0] pin_im;
    reg [12:0] pin_carrier;
    reg        pin_symbol_first;
    reg        pin_frame_first;
    reg        pin_pn;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= dm_valid & dm_ready;
        end
    end

    always @(posedge clk) begin
        pin_re <= dm_re;
        pin_im <= dm_im;
        pin_carrier <= dm_carrier;
        pin_symbol_first <= dm_symbol_first;
        pin_frame_first <= dm_frame_first;
        pin_pn <= dm_pn;
    end

    // Carrier buffer
    localparam BUFFER_DEPTH = 4;

    reg [39:0] buffer_entry [0:BUFFER_DEPTH-1];
    reg [1:0]  buffer_write_pointer;
    reg [1:0]  buffer_read_pointer;
    reg [2:0]  buffer_count;
    wire       head_valid = (buffer_count != 3'd0);
    wire [39:0] head = buffer_entry[buffer_read_pointer];
    wire       head_pop;

    always @(posedge clk) begin
        if (pin_valid)
            buffer_entry[buffer_write_pointer] <= {pin_pn, pin_frame_first, pin_symbol_first,
                                                   pin_carrier, pin_re, pin_im};
    end

    wire [2:0] buffer_count_next = buffer_count + {2'd0, pin_valid} - {2'd0, head_pop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_write_pointer <= 2'd0;
            buffer_read_pointer <= 2'd0;
            buffer_count <= 3'd0;
        end else begin
            if (pin_valid)
                buffer_write_pointer <= buffer_write_pointer + 2'd1;
            if (head_pop)
                buffer_read_pointer <= buffer_read_pointer + 2'd1;
            buffer_count <= buffer_count_next;
        end
    end

    // Ready is decided without the dm_valid pin, so we count the carrier that may land at this edge
    // (dm_ready high now) and the one that may land at the next edge if ready stays high.
    wire [3:0] buffer_claim = {1'b0, buffer_count_next} + {3'd0, dm_ready} + 4'd1;

    always @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n)
            dm_ready <= 1'b0;
        else
            dm_ready <= (buffer_claim <= BUFFER_DEPTH);
    end

    // Head fields
    wire [11:0] head_im = head[11:0];
    wire [11:0] head_re = head[23:12];
    wire [12:0] head_carrier = head[36:24];
    wire        head_symbol_first = head[37] | head[38];
    wire        head_frame_first = head[38];
    wire        head_pn = head[39];

    // Frame state seen by the head
    reg  [11:0] data_symbol;
    reg  [4:0]  phase;
    reg  [11:0] grid;
    reg  [10:0] prbs;

    wire        active_valid = head_frame_first | frame_valid;
    wire [1:0]  active_fft = head_frame_first ? control_fft : frame_fft;
    wire [2:0]  active_pattern = head_frame_first ? control_pattern : frame_pattern;
    wire [11:0] active_symbol = head_frame_first ? 12'd0 :
                                (head_symbol_first && data_symbol != 12'hFFF) ? data_symbol + 12'd1 :
                                data_symbol;
    wire [4:0]  active_phase = head_symbol_first ? 5'd0 : phase;
    wire [11:0] active_grid = head_symbol_first ? 12'd0 : grid;
    wire [10:0] active_prbs = head_symbol_first ? 11'h7FF : prbs;

    // Pattern and mode constants, Dx = 3 << dx_shift, Dy = 1 << dy_shift
    reg [1:0] dx_shift;
    reg [2:0] dy_shift;

    always @(*) begin
        case (active_pattern)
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

    wire [4:0]  dx_last = (5'd3 << dx_shift) - 5'd1;
    wire [4:0]  dy = 5'd1 << dy_shift;
    wire [3:0]  dy_mask = dy[3:0] - 4'd1;
    wire [12:0] carrier_max = 13'd1704 << active_fft;
    wire [11:0] grid_max = (12'd568 << active_fft) >> dx_shift;

    reg [3:0] p2_symbols;

    always @(*) begin
        case (active_fft)
            2'd0: p2_symbols = 4'd8;
            2'd1: p2_symbols = 4'd4;
            default: p2_symbols = 4'd2;
        endcase
    end

    wire [12:0] symbol_index = {1'b0, active_symbol} + {9'd0, p2_symbols};
    wire        store_half = symbol_index[{1'b0, dy_shift}];

    // Scattered-pilot test
    wire storing = active_valid && active_fft != 2'd3;
    wire pilot = storing && active_phase == 5'd0 &&
                 ((active_grid[3:0] ^ symbol_index[3:0]) & dy_mask) == 4'd0 &&
                 head_carrier <= carrier_max;
    wire last_pilot = ({1'b0, active_grid} + {8'd0, dy}) > {1'b0, grid_max};

    // Store window, 8K PP1 keeps the middle 2048 grid carriers
    wire        wide_window = active_fft == 2'd2 && active_pattern == 3'd0;
    wire [12:0] store_index = {1'b0, active_grid} - (wide_window ? 13'd112 : 13'd0);
    wire        in_window = store_index[12:11] == 2'b00;

    // Reference sign strip
    wire reference_sign = active_prbs[0] ^ head_pn;

    function [15:0] strip;
        input [11:0] value;
        input        negate;
        begin
            if (!negate)
                strip = {{4{value[11]}}, value};
            else if (value == 12'h800)
                strip = 16'd2047;
            else
                strip = 16'd0 - {{4{value[11]}}, value};
        end
    endfunction

    // Run trigger
    wire [4:0] first_pair_symbol = {dy[3:0], 1'b0} - 5'd1;
    wire run_pair = pilot && last_pilot && control_enable && active_symbol[0] &&
                    active_symbol >= {7'd0, first_pair_symbol};

    assign store_write_valid = head_valid && pilot && (in_window || run_pair);
    assign store_write_enable = in_window;
    assign store_write_mark = run_pair;
    assign store_write_index = store_index[10:0];
    assign store_write_half = store_half;
    assign store_write_data = {strip(head_re, reference_sign), strip(head_im, reference_sign)};
    assign head_pop = head_valid && (!store_write_valid || store_write_ready);
    assign trigger = store_write_landed;

    // Counters and frame registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_valid <= 1'b0;
            frame_fft <= 2'd0;
            frame_pattern <= 3'd0;
            data_symbol <= 12'd0;
            phase <= 5'd0;
            grid <= 12'd0;
            prbs <= 11'h7FF;
        end else if (head_pop) begin
            frame_valid <= active_valid;
            frame_fft <= active_fft;
            frame_pattern <= active_pattern;
            data_symbol <= active_symbol;
            prbs <= {active_prbs[2] ^ active_prbs[0], active_prbs[10:1]};
            if (active_phase == dx_last) begin
                phase <= 5'd0;
                grid <= active_grid + 12'd1;
            end else begin
                phase <= active_phase + 5'd1;
                grid <= active_grid;
            end
        end
    end

    // Trigger parameters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trigger_fft <= 2'd0;
            trigger_pattern <= 3'd0;
            trigger_symbol <= 12'd0;
        end else if (head_pop && store_write_valid && run_pair) begin
            trigger_fft <= active_fft;
            trigger_pattern <= active_pattern;
            trigger_symbol <= symbol_index[11:0];
        end
    end

endmodule
