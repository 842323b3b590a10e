// DVB-T2 MISO per-transmitter level and delay estimator
module tlde #(
    parameter PEAK_DEPTH = 8
) (
    input  wire        clk_dsp,
    input  wire        rst_dsp_n,
    input  wire        clk_cfg,
    input  wire        rst_cfg_n,

    input  wire        dm_valid,
    output wire        dm_ready,
    input  wire [11:0] dm_re,
    input  wire [11:0] dm_im,
    input  wire [12:0] dm_carrier,
    input  wire        dm_symbol_first,
    input  wire        dm_symbol_last,
    input  wire        dm_frame_first,
    input  wire        dm_pn,

    output wire        res_valid,
    input  wire        res_ready,
    output wire [63:0] res_data,
    output wire        res_last,

    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [15:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire [31:0] cfg_rdata,

    input  wire        scan_en,
    input  wire        scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out
);

    // Chains are stitched after synthesis
    assign scan_out = 8'd0;

    // Resets
    wire dsp_port_rst_n;
    wire cfg_port_rst_n;
    reg  dsp_core_stage;
    reg  cfg_core_stage;
    wire dsp_rst_n;
    wire cfg_rst_n;

    reset_sync dsp_reset_sync (
        .clk         (clk_dsp),
        .reset_in_n  (rst_dsp_n),
        .scan_mode   (scan_mode),
        .reset_out_n (dsp_port_rst_n)
    );

    reset_sync cfg_reset_sync (
        .clk         (clk_cfg),
        .reset_in_n  (rst_cfg_n),
        .scan_mode   (scan_mode),
        .reset_out_n (cfg_port_rst_n)
    );

    // The core reset follows the port reset by one cycle, so each port closes first
    always @(posedge clk_dsp or negedge dsp_port_rst_n) begin
        if (!dsp_port_rst_n) begin
            dsp_core_stage <= 1'b0;
        end else begin
            dsp_core_stage <= 1'b1;
        end
    end

    always @(posedge clk_cfg or negedge cfg_port_rst_n) begin
        if (!cfg_port_rst_n) begin
            cfg_core_stage <= 1'b0;
        end else begin
            cfg_core_stage <= 1'b1;
        end
    end

    assign dsp_rst_n = scan_mode ? rst_dsp_n : dsp_core_stage;
    assign cfg_rst_n = scan_mode ? rst_cfg_n : cfg_core_stage;

    // Register port
    wire        request_level;
    wire        held_write;
    wire [15:2] held_address;
    wire [31:0] held_data;
    wire        acknowledge_level;
    wire        access;
    wire [31:0] read_data;

    cfg_port port (
        .clk               (clk_cfg),
        .port_rst_n        (cfg_port_rst_n),
        .rst_n             (cfg_rst_n),
        .scan_en           (scan_en),
        .cfg_req           (cfg_req),
        .cfg_we            (cfg_we),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_ack           (cfg_ack),
        .cfg_rdata         (cfg_rdata),
        .request_level     (request_level),
        .held_write        (held_write),
        .held_address      (held_address),
        .held_data         (held_data),
        .acknowledge_level (acknowledge_level),
        .read_data         (read_data)
    );

    cfg_target target (
        .clk               (clk_dsp),
        .rst_n             (dsp_rst_n),
        .request_level     (request_level),
        .access            (access),
        .acknowledge_level (acknowledge_level)
    );

    // Registers
    wire         control_enable;
    wire [1:0]   control_fft;
    wire [2:0]   control_pattern;
    wire [31:0]  level_threshold;
    wire [7:0]   txid_threshold;
    wire [271:0] table_g1;
    wire [271:0] table_g2;
    wire         frame_valid;
    wire [1:0]   frame_fft;
    wire [2:0]   frame_pattern;
    wire         busy;
    wire [15:0]  run_number;
    wire [15:0]  drop_count;
    wire [15:0]  overrun_count;
    wire         drop_clear;
    wire         overrun_clear;

    wire [PEAK_DEPTH-1:0]    list_valid_g1;
    wire [PEAK_DEPTH*10-1:0] list_delay_g1;
    wire [PEAK_DEPTH*32-1:0] list_level_g1;
    wire [PEAK_DEPTH-1:0]    list_confirmed_g1;
    wire [PEAK_DEPTH*4-1:0]  list_slot_g1;
    wire [PEAK_DEPTH-1:0]    list_valid_g2;
    wire [PEAK_DEPTH*10-1:0] list_delay_g2;
    wire [PEAK_DEPTH*32-1:0] list_level_g2;
    wire [PEAK_DEPTH-1:0]    list_confirmed_g2;
    wire [PEAK_DEPTH*4-1:0]  list_slot_g2;
    wire                     list_read;
    wire                     list_read_group;
    wire [3:0]               list_read_index;
    wire                     list_read_valid;
    wire                     list_read_confirmed;
    wire [3:0]               list_read_slot;
    wire [9:0]               list_read_delay;
    wire [31:0]              list_read_level;

    reg_bank #(
        .PEAK_DEPTH (PEAK_DEPTH)
    ) registers (
        .clk               (clk_dsp),
        .rst_n             (dsp_rst_n),
        .scan_en           (scan_en),
        .access            (access),
        .access_write      (held_write),
        .access_address    (held_address),
        .access_data       (held_data),
        .read_data         (read_data),
        .control_enable    (control_enable),
        .control_fft       (control_fft),
        .control_pattern   (control_pattern),
        .level_threshold   (level_threshold),
        .txid_threshold    (txid_threshold),
        .table_g1          (table_g1),
        .table_g2          (table_g2),
        .status_busy       (busy),
        .frame_valid       (frame_valid),
        .frame_fft         (frame_fft),
        .frame_pattern     (frame_pattern),
        .run_count         (run_number),
        .drop_count        (drop_count),
        .overrun_count     (overrun_count),
        .drop_clear        (drop_clear),
        .overrun_clear     (overrun_clear),
        .list_read         (list_read),
        .list_group        (list_read_group),
        .list_index        (list_read_index),
        .list_valid        (list_read_valid),
        .list_confirmed    (list_read_confirmed),
        .list_slot         (list_read_slot),
        .list_delay        (list_read_delay),
        .list_level        (list_read_level)
    );

    // Run sequence
    wire        trigger;
    wire [1:0]  trigger_fft;
    wire [2:0]  trigger_pattern;
    wire [11:0] trigger_symbol;
    wire [1:0]  run_fft;
    wire [2:0]  run_pattern;
    wire [11:0] run_symbol;
    wire [1:0]  owner_g1;
    wire [1:0]  owner_g2;
    wire        interp_start;
    wire        interp_done;
    wire        fft_start;
    wire [1:0]  fft_mode;
    wire        fft_done;
    wire        peak_start;
    wire        peak_done;
    wire        txid_start;
    wire        txid_group;
    wire        txid_done;
    wire        stream_start_g1;
    wire        stream_start_g2;
    wire        stream_holding;
    wire        stream_finished;

    run_engine engine (
        .clk             (clk_dsp),
        .rst_n           (dsp_rst_n),
        .trigger         (trigger),
        .trigger_fft     (trigger_fft),
        .trigger_pattern (trigger_pattern),
        .trigger_symbol     (trigger_symbol),
        .drop_clear      (drop_clear),
        .overrun_clear   (overrun_clear),
        .drop_count      (drop_count),
        .overrun_count   (overrun_count),
        .run_number      (run_number),
        .busy            (busy),
        .run_fft         (run_fft),
        .run_pattern     (run_pattern),
        .run_symbol      (run_symbol),
        .owner_g1        (owner_g1),
        .owner_g2        (owner_g2),
        .interp_start    (interp_start),
        .interp_done     (interp_done),
        .fft_start       (fft_start),
        .fft_mode        (fft_mode),
        .fft_done        (fft_done),
        .peak_start      (peak_start),
        .peak_done       (peak_done),
        .txid_start      (txid_start),
        .txid_group      (txid_group),
        .txid_done       (txid_done),
        .stream_start_g1 (stream_start_g1),
        .stream_start_g2 (stream_start_g2),
        .stream_holding  (stream_holding),
        .stream_finished (stream_finished)
    );

    // Pilot path
    wire         store_write_valid;
    wire         store_write_ready;
    wire         store_write_enable;
    wire         store_write_mark;
    wire [10:0]  store_write_index;
    wire         store_write_half;
    wire [31:0]  store_write_data;
    wire         store_write_landed;
    wire         store_read_request;
    wire [8:0]   store_read_word;
    wire [255:0] store_read_data;
    wire         interp_active;
    wire [9:0]   interp_words_done;
    wire         odd_pending;
    wire         bank_write;
    wire         bank_group;
    wire [9:0]   bank_address;
    wire [31:0]  bank_data;

    pilot_combiner combiner (
        .clk             (clk_dsp),
        .rst_n           (dsp_rst_n),
        .port_rst_n      (dsp_port_rst_n),
        .dm_valid        (dm_valid),
        .dm_ready        (dm_ready),
        .dm_re           (dm_re),
        .dm_im           (dm_im),
        .dm_carrier      (dm_carrier),
        .dm_symbol_first (dm_symbol_first),
        .dm_symbol_last  (dm_symbol_last),
        .dm_frame_first  (dm_frame_first),
        .dm_pn           (dm_pn),
        .control_enable  (control_enable),
        .control_fft     (control_fft),
        .control_pattern (control_pattern),
        .frame_valid     (frame_valid),
        .frame_fft       (frame_fft),
        .frame_pattern   (frame_pattern),
        .trigger         (trigger),
        .trigger_fft     (trigger_fft),
        .trigger_pattern (trigger_pattern),
        .trigger_symbol     (trigger_symbol),
        .store_write_valid  (store_write_valid),
        .store_write_ready  (store_write_ready),
        .store_write_enable (store_write_enable),
        .store_write_mark   (store_write_mark),
        .store_write_index  (store_write_index),
        .store_write_half   (store_write_half),
        .store_write_data   (store_write_data),
        .store_write_landed (store_write_landed)
    );

    pilot_store store (
        .clk               (clk_dsp),
        .rst_n             (dsp_rst_n),
        .write_valid       (store_write_valid),
        .write_ready       (store_write_ready),
        .write_enable      (store_write_enable),
        .write_mark        (store_write_mark),
        .write_index       (store_write_index),
        .write_half        (store_write_half),
        .write_data        (store_write_data),
        .write_landed      (store_write_landed),
        .read_request      (store_read_request),
        .read_word         (store_read_word),
        .read_data         (store_read_data),
        .interp_active     (interp_active),
        .interp_words_done (interp_words_done),
        .odd_pending       (odd_pending)
    );

    interpolator interp (
        .clk               (clk_dsp),
        .rst_n             (dsp_rst_n),
        .start             (interp_start),
        .run_fft           (run_fft),
        .run_pattern       (run_pattern),
        .run_symbol        (run_symbol),
        .done              (interp_done),
        .read_request      (store_read_request),
        .read_word         (store_read_word),
        .read_data         (store_read_data),
        .interp_active     (interp_active),
        .interp_words_done (interp_words_done),
        .odd_pending       (odd_pending),
        .bank_write        (bank_write),
        .bank_group        (bank_group),
        .bank_address      (bank_address),
        .bank_data         (bank_data)
    );

    // Profile banks, with the transform and the separation pass
    wire        separation_valid;
    wire [9:0]  separation_delay;
    wire        separation_in_band;
    wire [31:0] separation_g1;
    wire [31:0] separation_g2;
    wire        txid_read_request;
    wire        txid_read_group;
    wire [9:0]  txid_read_address;
    wire [31:0] profile_read_data;

    profile_banks banks (
        .clk                (clk_dsp),
        .rst_n              (dsp_rst_n),
        .owner_g1           (owner_g1),
        .owner_g2           (owner_g2),
        .interp_write       (bank_write),
        .interp_group       (bank_group),
        .interp_address     (bank_address),
        .interp_data        (bank_data),
        .run_fft            (run_fft),
        .run_pattern        (run_pattern),
        .fft_start          (fft_start),
        .fft_mode           (fft_mode),
        .fft_done           (fft_done),
        .separation_valid   (separation_valid),
        .separation_delay   (separation_delay),
        .separation_in_band (separation_in_band),
        .separation_g1      (separation_g1),
        .separation_g2      (separation_g2),
        .read_request       (txid_read_request),
        .read_group         (txid_read_group),
        .read_address       (txid_read_address),
        .read_data          (profile_read_data)
    );

    // Delay offset of the run's mode for TxID reads
    wire [9:0]  delay_offset;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] lane_length;
    wire [17:0] step;
    wire [19:0] ratio;
    wire [9:0]  band;
    /* verilator lint_on UNUSEDSIGNAL */

    mode_constants run_mode (
        .fft          (run_fft),
        .pattern      (run_pattern),
        .lane_length  (lane_length),
        .step         (step),
        .ratio        (ratio),
        .delay_offset (delay_offset),
        .band         (band)
    );

    // Lists
    wire       confirm_write;
    wire       confirm_group;
    wire [3:0] confirm_index;
    wire [3:0] confirm_slot;

    peak_search #(
        .PEAK_DEPTH (PEAK_DEPTH)
    ) peaks (
        .clk               (clk_dsp),
        .rst_n             (dsp_rst_n),
        .scan_en           (scan_en),
        .start             (peak_start),
        .level_threshold   (level_threshold),
        .done              (peak_done),
        .sample_valid      (separation_valid),
        .sample_delay      (separation_delay),
        .sample_in_band    (separation_in_band),
        .sample_g1         (separation_g1),
        .sample_g2         (separation_g2),
        .list_valid_g1     (list_valid_g1),
        .list_delay_g1     (list_delay_g1),
        .list_level_g1     (list_level_g1),
        .list_confirmed_g1 (list_confirmed_g1),
        .list_slot_g1      (list_slot_g1),
        .list_valid_g2     (list_valid_g2),
        .list_delay_g2     (list_delay_g2),
        .list_level_g2     (list_level_g2),
        .list_confirmed_g2 (list_confirmed_g2),
        .list_slot_g2      (list_slot_g2),
        .confirm_write     (confirm_write),
        .confirm_group     (confirm_group),
        .confirm_index     (confirm_index),
        .confirm_slot      (confirm_slot)
    );

    txid_check #(
        .PEAK_DEPTH (PEAK_DEPTH)
    ) txid (
        .clk               (clk_dsp),
        .rst_n             (dsp_rst_n),
        .scan_en           (scan_en),
        .start             (txid_start),
        .group             (txid_group),
        .done              (txid_done),
        .delay_offset      (delay_offset),
        .table_g1          (table_g1),
        .table_g2          (table_g2),
        .txid_threshold    (txid_threshold),
        .list_valid_g1     (list_valid_g1),
        .list_delay_g1     (list_delay_g1),
        .list_valid_g2     (list_valid_g2),
        .list_delay_g2     (list_delay_g2),
        .confirm_write     (confirm_write),
        .confirm_group     (confirm_group),
        .confirm_index     (confirm_index),
        .confirm_slot      (confirm_slot),
        .read_request      (txid_read_request),
        .read_group        (txid_read_group),
        .read_address      (txid_read_address),
        .read_data         (profile_read_data)
    );

    // Result stream
    result_stream #(
        .PEAK_DEPTH (PEAK_DEPTH)
    ) stream (
        .clk               (clk_dsp),
        .rst_n             (dsp_rst_n),
        .port_rst_n        (dsp_port_rst_n),
        .start_g1          (stream_start_g1),
        .start_g2          (stream_start_g2),
        .run_number        (run_number),
        .run_symbol        (run_symbol),
        .run_fft           (run_fft),
        .run_pattern       (run_pattern),
        .list_valid_g1     (list_valid_g1),
        .list_delay_g1     (list_delay_g1),
        .list_level_g1     (list_level_g1),
        .list_confirmed_g1 (list_confirmed_g1),
        .list_slot_g1      (list_slot_g1),
        .list_valid_g2     (list_valid_g2),
        .list_delay_g2     (list_delay_g2),
        .list_level_g2     (list_level_g2),
        .list_confirmed_g2 (list_confirmed_g2),
        .list_slot_g2      (list_slot_g2),
        .read_request      (list_read),
        .read_group        (list_read_group),
        .read_index        (list_read_index),
        .read_valid        (list_read_valid),
        .read_confirmed    (list_read_confirmed),
        .read_slot         (list_read_slot),
        .read_delay        (list_read_delay),
        .read_level        (list_read_level),
        .res_valid         (res_valid),
        .res_ready         (res_ready),
        .res_data          (res_data),
        .res_last          (res_last),
        .holding           (stream_holding),
        .finished          (stream_finished)
    );

endmodule
