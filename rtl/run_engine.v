// Run sequencer. A trigger starts a run when the block is idle, and the run steps through
// interpolation, the transforms of lane E and lane O, the separation pass with the peak search
// beside it, then TxID of group 1 and of group 2, each group being streamed once its TxID has ended.
// Triggers that meet a run are dropped, and counted as drops while computing and as overruns while
// the stream still holds words.
module run_engine (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        trigger,
    input  wire [1:0]  trigger_fft,
    input  wire [2:0]  trigger_pattern,
    input  wire [11:0] trigger_symbol,

    input  wire        drop_clear,
    input  wire        overrun_clear,
    output reg  [15:0] drop_count,
    output reg  [15:0] overrun_count,
    output reg  [15:0] run_number,
    output wire        busy,

    output reg  [1:0]  run_fft,
    output reg  [2:0]  run_pattern,
    output reg  [11:0] run_symbol,
    output reg  [1:0]  owner_g1,
    output reg  [1:0]  owner_g2,

    output reg         interp_start,
    input  wire        interp_done,
    output reg         fft_start,
    output reg  [1:0]  fft_mode,
    input  wire        fft_done,
    output reg         peak_start,
    input  wire        peak_done,
    output reg         txid_start,
    output reg         txid_group,
    input  wire        txid_done,
    output reg         stream_start_g1,
    output reg         stream_start_g2,
    input  wire        stream_holding,
    input  wire        stream_finished
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] INTERPOLATE = 3'd1;
    localparam [2:0] TRANSFORM_E = 3'd2;
    localparam [2:0] TRANSFORM_O = 3'd3;
    localparam [2:0] SEPARATE = 3'd4;
    localparam [2:0] TXID_G1 = 3'd5;
    localparam [2:0] TXID_G2 = 3'd6;
    localparam [2:0] STREAM = 3'd7;

    localparam [1:0] OWNER_INTERP = 2'd0;
    localparam [1:0] OWNER_TRANSFORM = 2'd1;
    localparam [1:0] OWNER_READER = 2'd2;

    localparam [1:0] MODE_LANE_E = 2'd0;
    localparam [1:0] MODE_LANE_O = 2'd1;
    localparam [1:0] MODE_SEPARATE = 2'd2;

    reg  [2:0] state;
    reg        separation_done;
    reg        peak_search_done;

    wire start = trigger && state == IDLE && !stream_holding;
    wire computing = state != IDLE && state != STREAM;
    wire drop = trigger && computing;
    wire overrun = trigger && !start && !computing;

    assign busy = state != IDLE;

    // Sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            separation_done <= 1'b0;
            peak_search_done <= 1'b0;
            owner_g1 <= OWNER_INTERP;
            owner_g2 <= OWNER_INTERP;
            interp_start <= 1'b0;
            fft_start <= 1'b0;
            fft_mode <= MODE_LANE_E;
            peak_start <= 1'b0;
            txid_start <= 1'b0;
            txid_group <= 1'b0;
            stream_start_g1 <= 1'b0;
            stream_start_g2 <= 1'b0;
        end else begin
            interp_start <= 1'b0;
            fft_start <= 1'b0;
            peak_start <= 1'b0;
            txid_start <= 1'b0;
            stream_start_g1 <= 1'b0;
            stream_start_g2 <= 1'b0;

            case (state)
                IDLE: begin
                    if (start) begin
                        interp_start <= 1'b1;
                        state <= INTERPOLATE;
                    end
                end

                INTERPOLATE: begin
                    if (interp_done) begin
                        owner_g1 <= OWNER_TRANSFORM;
                        fft_start <= 1'b1;
                        fft_mode <= MODE_LANE_E;
                        state <= TRANSFORM_E;
                    end
                end

                TRANSFORM_E: begin
                    if (fft_done) begin
                        owner_g2 <= OWNER_TRANSFORM;
                        fft_start <= 1'b1;
                        fft_mode <= MODE_LANE_O;
                        state <= TRANSFORM_O;
                    end
                end

                TRANSFORM_O: begin
                    if (fft_done) begin
                        fft_start <= 1'b1;
                        fft_mode <= MODE_SEPARATE;
                        peak_start <= 1'b1;
                        separation_done <= 1'b0;
                        peak_search_done <= 1'b0;
                        state <= SEPARATE;
                    end
                end

                // TxID reads the banks, so it waits for the last write-back of the pass as well
                SEPARATE: begin
                    if (fft_done) begin
                        separation_done <= 1'b1;
                    end
                    if (peak_done) begin
                        peak_search_done <= 1'b1;
                    end
                    if (separation_done && peak_search_done) begin
                        owner_g1 <= OWNER_READER;
                        owner_g2 <= OWNER_READER;
                        txid_start <= 1'b1;
                        txid_group <= 1'b0;
                        state <= TXID_G1;
                    end
                end

                TXID_G1: begin
                    if (txid_done) begin
                        stream_start_g1 <= 1'b1;
                        txid_start <= 1'b1;
                        txid_group <= 1'b1;
                        state <= TXID_G2;
                    end
                end

                TXID_G2: begin
                    if (txid_done) begin
                        stream_start_g2 <= 1'b1;
                        state <= STREAM;
                    end
                end

                STREAM: begin
                    if (stream_finished) begin
                        owner_g1 <= OWNER_INTERP;
                        owner_g2 <= OWNER_INTERP;
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Run number and parameters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_number <= 16'd0;
            run_fft <= 2'd0;
            run_pattern <= 3'd0;
            run_symbol <= 12'd0;
        end else if (start) begin
            run_number <= run_number + 16'd1;
            run_fft <= trigger_fft;
            run_pattern <= trigger_pattern;
            run_symbol <= trigger_symbol;
        end
    end

    // Drop and overrun counts, a write clear wins over a count
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= 16'd0;
        end else if (drop_clear) begin
            drop_count <= 16'd0;
        end else if (drop && drop_count != 16'hFFFF) begin
            drop_count <= drop_count + 16'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_count <= 16'd0;
        end else if (overrun_clear) begin
            overrun_count <= 16'd0;
        end else if (overrun && overrun_count != 16'hFFFF) begin
            overrun_count <= overrun_count + 16'd1;
        end
    end

endmodule
