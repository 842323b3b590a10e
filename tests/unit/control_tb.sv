// Unit testbench of the register port, its crossing, the register bank and the run engine
`timescale 1ns/1ps

module control_tb;

    localparam PEAK_DEPTH = 12;
    localparam real DSP_HALF = 4.1665;
    localparam real CFG_HALF = 10.0;

    // Clocks and resets
    logic clk_dsp = 1'b0;
    logic clk_cfg = 1'b0;
    logic rst_dsp_n = 1'b0;
    logic rst_cfg_n = 1'b0;

    always #(DSP_HALF) clk_dsp = ~clk_dsp;
    always #(CFG_HALF) clk_cfg = ~clk_cfg;

    // Reset levels built as in the top
    wire  dsp_port_rst_n;
    wire  cfg_port_rst_n;
    logic dsp_core_stage;
    logic cfg_core_stage;

    reset_sync dsp_reset_sync (
        .clk         (clk_dsp),
        .reset_in_n  (rst_dsp_n),
        .scan_mode   (1'b0),
        .reset_out_n (dsp_port_rst_n)
    );

    reset_sync cfg_reset_sync (
        .clk         (clk_cfg),
        .reset_in_n  (rst_cfg_n),
        .scan_mode   (1'b0),
        .reset_out_n (cfg_port_rst_n)
    );

    always @(posedge clk_dsp or negedge dsp_port_rst_n) begin
        if (!dsp_port_rst_n) dsp_core_stage <= 1'b0;
        else dsp_core_stage <= 1'b1;
    end

    always @(posedge clk_cfg or negedge cfg_port_rst_n) begin
        if (!cfg_port_rst_n) cfg_core_stage <= 1'b0;
        else cfg_core_stage <= 1'b1;
    end

    // Processor side of the port
    logic        cfg_req = 1'b0;
    logic        cfg_we = 1'b0;
    logic [15:0] cfg_addr = 16'd0;
    logic [31:0] cfg_wdata = 32'd0;
    wire         cfg_ack;
    wire [31:0]  cfg_rdata;

    wire         request_level;
    wire         held_write;
    wire [15:2]  held_address;
    wire [31:0]  held_data;
    wire         acknowledge_level;
    wire         access;
    wire [31:0]  read_data;

    cfg_port port (
        .clk               (clk_cfg),
        .port_rst_n        (cfg_port_rst_n),
        .rst_n             (cfg_core_stage),
        .scan_en           (1'b0),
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
        .rst_n             (dsp_core_stage),
        .request_level     (request_level),
        .access            (access),
        .acknowledge_level (acknowledge_level)
    );

    // List and frame stand-ins with fixed patterns
    logic [PEAK_DEPTH-1:0]    list_valid_g1;
    logic [PEAK_DEPTH*10-1:0] list_delay_g1;
    logic [PEAK_DEPTH*32-1:0] list_level_g1;
    logic [PEAK_DEPTH-1:0]    list_confirmed_g1;
    logic [PEAK_DEPTH*4-1:0]  list_slot_g1;
    logic [PEAK_DEPTH-1:0]    list_valid_g2;
    logic [PEAK_DEPTH*10-1:0] list_delay_g2;
    logic [PEAK_DEPTH*32-1:0] list_level_g2;
    logic [PEAK_DEPTH-1:0]    list_confirmed_g2;
    logic [PEAK_DEPTH*4-1:0]  list_slot_g2;
    wire                      list_read;
    wire                      list_group;
    wire [3:0]                list_index;
    logic                     list_valid;
    logic                     list_confirmed;
    logic [3:0]               list_slot;
    logic [9:0]               list_delay;
    logic [31:0]              list_level;
    logic                     frame_valid = 1'b1;
    logic [1:0]               frame_fft = 2'd2;
    logic [2:0]               frame_pattern = 3'd5;

    function automatic logic [31:0] list_level_pattern(int group, int index);
        return 32'h1000_0000 * group + 32'h0013_5791 * (index + 1);
    endfunction

    function automatic logic [9:0] list_delay_pattern(int group, int index);
        return 10'(37 * index + 500 * group + 3);
    endfunction

    initial begin
        for (int i = 0; i < PEAK_DEPTH; i++) begin
            list_valid_g1[i] = i % 3 != 2;
            list_confirmed_g1[i] = i % 2 == 0;
            list_slot_g1[i*4 +: 4] = 4'(i + 1);
            list_delay_g1[i*10 +: 10] = list_delay_pattern(1, i);
            list_level_g1[i*32 +: 32] = list_level_pattern(1, i);
            list_valid_g2[i] = i % 3 != 1;
            list_confirmed_g2[i] = i % 2 == 1;
            list_slot_g2[i*4 +: 4] = 4'(i + 3);
            list_delay_g2[i*10 +: 10] = list_delay_pattern(2, i);
            list_level_g2[i*32 +: 32] = list_level_pattern(2, i);
        end
    end

    // Register bank and engine
    wire         control_enable;
    wire [1:0]   control_fft;
    wire [2:0]   control_pattern;
    wire [31:0]  level_threshold;
    wire [7:0]   txid_threshold;
    wire [271:0] table_g1;
    wire [271:0] table_g2;
    wire         busy;
    wire [15:0]  run_number;
    wire [15:0]  drop_count;
    wire [15:0]  overrun_count;
    wire         drop_clear;
    wire         overrun_clear;

    reg_bank #(
        .PEAK_DEPTH (PEAK_DEPTH)
    ) registers (
        .clk               (clk_dsp),
        .rst_n             (dsp_core_stage),
        .scan_en           (1'b0),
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
        .list_group        (list_group),
        .list_index        (list_index),
        .list_valid        (list_valid),
        .list_confirmed    (list_confirmed),
        .list_slot         (list_slot),
        .list_delay        (list_delay),
        .list_level        (list_level)
    );

    // Stand-in for the stream's entry selection: the pattern lists during a list read, and a word that
    // no list holds in any other cycle, so that a read taking the fields outside its cycle shows
    always @(*) begin
        if (list_read && list_index < PEAK_DEPTH) begin
            list_valid = list_group ? list_valid_g2[list_index] : list_valid_g1[list_index];
            list_confirmed = list_group ? list_confirmed_g2[list_index] : list_confirmed_g1[list_index];
            list_slot = list_group ? list_slot_g2[list_index*4 +: 4] : list_slot_g1[list_index*4 +: 4];
            list_delay = list_group ? list_delay_g2[list_index*10 +: 10] : list_delay_g1[list_index*10 +: 10];
            list_level = list_group ? list_level_g2[list_index*32 +: 32] : list_level_g1[list_index*32 +: 32];
        end else begin
            list_valid = 1'b1;
            list_confirmed = 1'b1;
            list_slot = 4'hF;
            list_delay = 10'h2AA;
            list_level = 32'hDEAD_BEEF;
        end
    end

    logic        trigger = 1'b0;
    logic [1:0]  trigger_fft = 2'd0;
    logic [2:0]  trigger_pattern = 3'd0;
    logic [11:0] trigger_symbol = 12'd0;
    wire  [1:0]  run_fft;
    wire  [2:0]  run_pattern;
    wire  [11:0] run_symbol;
    wire  [1:0]  owner_g1;
    wire  [1:0]  owner_g2;
    wire         interp_start;
    logic        interp_done = 1'b0;
    wire         fft_start;
    wire  [1:0]  fft_mode;
    logic        fft_done = 1'b0;
    wire         peak_start;
    logic        peak_done = 1'b0;
    wire         txid_start;
    wire         txid_group;
    logic        txid_done = 1'b0;
    wire         stream_start_g1;
    wire         stream_start_g2;
    logic        stream_holding = 1'b0;
    logic        stream_finished = 1'b0;

    run_engine engine (
        .clk             (clk_dsp),
        .rst_n           (dsp_core_stage),
        .trigger         (trigger),
        .trigger_fft     (trigger_fft),
        .trigger_pattern (trigger_pattern),
        .trigger_symbol  (trigger_symbol),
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

    // Check bookkeeping
    typedef enum int {
        CHECK_READ_VALUE, CHECK_SERVED_ONCE, CHECK_STABLE_DATA, CHECK_HANDSHAKE,
        CHECK_DSP_RESET, CHECK_CFG_RESET, CHECK_FIRST_CYCLE,
        CHECK_DROP, CHECK_OVERRUN, CHECK_COUNT_LIMITS, CHECK_SCHEDULE, CHECK_COUNT
    } check_t;

    int check_errors [CHECK_COUNT];
    int check_runs [CHECK_COUNT];
    string check_names [CHECK_COUNT] = '{"read_value", "served_once", "stable_data", "handshake",
                                         "dsp_reset", "cfg_reset", "first_cycle",
                                         "drop", "overrun", "count_limits", "schedule"};

    task automatic fail(check_t check, string message);
        check_errors[check]++;
        if (check_errors[check] <= 5) begin
            $display("%0t ns CHECK %s FAIL: %s", $realtime, check_names[check], message);
        end
    endtask

    task automatic expect_equal(check_t check, logic [31:0] actual, logic [31:0] expected, string what);
        check_runs[check]++;
        if (actual !== expected) begin
            fail(check, $sformatf("%s is %h, expected %h", what, actual, expected));
        end
    endtask

    // Register model, updated at each served access and cleared by the clk_dsp core reset
    logic [31:0] model_control;
    logic [31:0] model_level;
    logic [31:0] model_txid;
    logic [31:0] model_table [32];

    task automatic model_reset();
        model_control = 0;
        model_level = 0;
        model_txid = 32'h0000_000C;
        foreach (model_table[i]) model_table[i] = 0;
    endtask

    function automatic logic [31:0] model_read(logic [15:0] address);
        logic [5:0] word;
        int index;
        word = address[7:2];
        index = int'(address[7:3]);
        case (address[15:8])
            8'h00: begin
                case (word)
                    6'h00: return {16'h544C, 8'd1, 8'(PEAK_DEPTH)};
                    6'h01: return model_control;
                    6'h02: return {25'd0, frame_pattern, frame_fft, frame_valid, busy};
                    6'h03: return model_level;
                    6'h04: return model_txid;
                    6'h05: return {16'd0, run_number};
                    6'h06: return {16'd0, drop_count};
                    6'h07: return {16'd0, overrun_count};
                    default: return 0;
                endcase
            end
            8'h01: return address[7] ? 32'd0 : model_table[address[6:2]];
            8'h02, 8'h03: begin
                if (index >= PEAK_DEPTH) return 0;
                if (address[8] == 1'b0) begin
                    if (address[2]) return {list_valid_g1[index], list_confirmed_g1[index],
                                            list_slot_g1[index*4 +: 4], 16'd0, list_delay_g1[index*10 +: 10]};
                    return list_level_g1[index*32 +: 32];
                end
                if (address[2]) return {list_valid_g2[index], list_confirmed_g2[index],
                                        list_slot_g2[index*4 +: 4], 16'd0, list_delay_g2[index*10 +: 10]};
                return list_level_g2[index*32 +: 32];
            end
            default: return 0;
        endcase
    endfunction

    task automatic model_write(logic [15:0] address, logic [31:0] data);
        if (address[15:8] == 8'h00) begin
            case (address[7:2])
                6'h01: model_control = data & 32'h0000_0077;
                6'h03: model_level = data;
                6'h04: model_txid = data & 32'h0000_00FF;
                default: ;
            endcase
        end else if (address[15:7] == 9'b0000_0001_0) begin
            model_table[address[6:2]] = data & 32'h8000_FFFF;
        end
    endtask

    // Served accesses, seen at the clk_dsp side
    int          serve_count = 0;
    logic        served_write;
    logic [15:0] served_address;
    logic [31:0] served_data;
    logic [31:0] served_expected;
    realtime     served_time;

    always @(negedge dsp_core_stage) model_reset();

    always @(posedge clk_dsp) begin
        if (access) begin
            serve_count++;
            served_write = held_write;
            served_address = {held_address, 2'b00};
            served_data = held_data;
            served_time = $realtime;
            served_expected = held_write ? 32'd0 : model_read({held_address, 2'b00});
            if (held_write) model_write({held_address, 2'b00}, held_data);
            check_runs[CHECK_SERVED_ONCE]++;
            if (!dsp_core_stage) fail(CHECK_SERVED_ONCE, "access served while clk_dsp is in reset");
        end
    end

    // The list selection is requested exactly in the service cycle of a list read
    int list_reads_served = 0;

    always @(posedge clk_dsp) begin
        logic expected;
        expected = access && !held_write && held_address[15:9] == 7'b0000_001 && int'(held_address[7:3]) < PEAK_DEPTH;
        if (expected) list_reads_served++;
        if (expected || list_read) begin
            check_runs[CHECK_READ_VALUE]++;
            if (list_read !== expected) fail(CHECK_READ_VALUE, $sformatf("list_read %b outside a list read", list_read));
            else if (list_group !== held_address[8] || list_index !== held_address[6:3]) begin
                fail(CHECK_READ_VALUE, "list selection with another group or index");
            end
        end
    end

    // Pin rules of the four-phase port, seen at the falling clk_cfg edge
    logic previous_ack = 1'b0;
    logic previous_req = 1'b0;
    logic [31:0] previous_rdata;
    logic previous_port_rst_n = 1'b0;
    logic previous_rst_cfg_n = 1'b0;

    always @(negedge clk_cfg) begin
        if (previous_ack && cfg_ack) begin
            check_runs[CHECK_STABLE_DATA]++;
            if (cfg_rdata !== previous_rdata) fail(CHECK_STABLE_DATA, "cfg_rdata changed while cfg_ack is high");
        end
        // A processor in reset drops cfg_req at once, while the port still runs until its reset arrives
        if (!previous_ack && cfg_ack && previous_rst_cfg_n) begin
            check_runs[CHECK_HANDSHAKE]++;
            if (!previous_req) fail(CHECK_HANDSHAKE, "cfg_ack rose without cfg_req");
        end
        if (previous_ack && !cfg_ack && cfg_port_rst_n && previous_port_rst_n) begin
            check_runs[CHECK_HANDSHAKE]++;
            if (previous_req) fail(CHECK_HANDSHAKE, "cfg_ack fell while cfg_req is high");
        end
        previous_ack = cfg_ack;
        previous_req = cfg_req;
        previous_rdata = cfg_rdata;
        previous_port_rst_n = cfg_port_rst_n;
        previous_rst_cfg_n = rst_cfg_n && cfg_core_stage;
    end

    // Processor: one four-phase access, abandoned when its own reset comes
    int      access_timeout = 400;
    int      ack_hold_cycles = 0;
    logic    captured;
    realtime dsp_reset_time = 0;

    always @(negedge dsp_core_stage) dsp_reset_time = $realtime;

    always @(posedge clk_cfg) begin
        if (request_level) captured = 1'b1;
    end

    task automatic cfg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                              input check_t check, output logic [31:0] rdata, output logic completed);
        int start_serves;
        int cycles;
        start_serves = serve_count;
        captured = 1'b0;
        cfg_we = write;
        cfg_addr = address;
        cfg_wdata = data;
        cfg_req = 1'b1;
        completed = 1'b0;
        rdata = 'x;
        cycles = 0;
        while (!cfg_ack) begin
            @(posedge clk_cfg);
            #1;
            cycles++;
            if (!rst_cfg_n) begin
                cfg_req = 1'b0;
                return;
            end
            if (cycles > access_timeout) begin
                fail(check, $sformatf("no cfg_ack for access to %h", address));
                cfg_req = 1'b0;
                return;
            end
        end
        rdata = cfg_rdata;
        completed = 1'b1;
        check_runs[CHECK_SERVED_ONCE]++;
        if (serve_count - start_serves != 1) begin
            fail(CHECK_SERVED_ONCE, $sformatf("access to %h served %0d times", address, serve_count - start_serves));
        end else if (served_write !== write || served_address !== {address[15:2], 2'b00}
                     || (write && served_data !== data)) begin
            fail(CHECK_SERVED_ONCE, $sformatf("access to %h served with other fields", address));
        end
        expect_equal(check, rdata, served_expected, $sformatf("read data of %h", address));
        repeat (ack_hold_cycles) begin
            @(posedge clk_cfg);
            #1;
        end
        ack_hold_cycles = (ack_hold_cycles + 3) % 7;
        cfg_req = 1'b0;
        cycles = 0;
        while (cfg_ack) begin
            @(posedge clk_cfg);
            #1;
            cycles++;
            if (cycles > access_timeout) begin
                fail(CHECK_HANDSHAKE, "cfg_ack never fell");
                return;
            end
        end
    endtask

    task automatic cfg_write(logic [15:0] address, logic [31:0] data, check_t check = CHECK_READ_VALUE);
        logic [31:0] rdata;
        logic completed;
        cfg_access(1'b1, address, data, check, rdata, completed);
    endtask

    task automatic cfg_read(logic [15:0] address, output logic [31:0] rdata, input check_t check = CHECK_READ_VALUE);
        logic completed;
        cfg_access(1'b0, address, 32'd0, check, rdata, completed);
    endtask

    task automatic cfg_idle(int cycles);
        repeat (cycles) @(posedge clk_cfg);
        #1;
    endtask

    task automatic dsp_idle(int cycles);
        repeat (cycles) @(posedge clk_dsp);
        #1;
    endtask

    // Registers read and written in order
    task automatic test_registers();
        logic [31:0] value;
        cfg_read(16'h0000, value);
        expect_equal(CHECK_READ_VALUE, value, 32'h544C_010C, "ID");
        cfg_write(16'h0000, 32'hFFFF_FFFF);
        cfg_read(16'h0000, value);
        expect_equal(CHECK_READ_VALUE, value, 32'h544C_010C, "ID after a write");
        cfg_write(16'h0004, 32'hFFFF_FFFF);
        cfg_read(16'h0004, value);
        expect_equal(CHECK_READ_VALUE, value, 32'h0000_0077, "CONTROL");
        cfg_write(16'h0006, 32'h0000_0035);
        cfg_read(16'h0005, value);
        expect_equal(CHECK_READ_VALUE, value, 32'h0000_0035, "CONTROL by an unaligned address");
        expect_equal(CHECK_READ_VALUE, {25'd0, control_pattern, 1'b0, control_fft, control_enable},
                     32'h0000_0035, "CONTROL outputs");
        cfg_write(16'h000C, 32'hDEAD_BEEF);
        cfg_write(16'h0010, 32'hFFFF_FFFF);
        cfg_read(16'h000C, value);
        expect_equal(CHECK_READ_VALUE, value, 32'hDEAD_BEEF, "LEVEL_THRESHOLD");
        expect_equal(CHECK_READ_VALUE, level_threshold, 32'hDEAD_BEEF, "level_threshold output");
        cfg_read(16'h0010, value);
        expect_equal(CHECK_READ_VALUE, value, 32'h0000_00FF, "TXID_THRESHOLD");
        expect_equal(CHECK_READ_VALUE, txid_threshold, 8'hFF, "txid_threshold output");
        cfg_read(16'h0008, value);
        expect_equal(CHECK_READ_VALUE, value, 32'h0000_005A, "STATUS");
        for (int s = 0; s < 32; s++) begin
            cfg_write(16'h0100 + 16'(4 * s), 32'hA5A5_0000 ^ (32'h0101_0707 * s) ^ 32'hFFFF_FFFF * (s % 2));
        end
        for (int s = 0; s < 32; s++) begin
            logic [31:0] written;
            written = (32'hA5A5_0000 ^ (32'h0101_0707 * s) ^ 32'hFFFF_FFFF * (s % 2)) & 32'h8000_FFFF;
            cfg_read(16'h0100 + 16'(4 * s), value);
            expect_equal(CHECK_READ_VALUE, value, written, $sformatf("table entry %0d", s));
            if (s < 16) expect_equal(CHECK_READ_VALUE, table_g1[s*17 +: 17], {written[31], written[15:0]}, "table_g1 output");
            else expect_equal(CHECK_READ_VALUE, table_g2[(s-16)*17 +: 17], {written[31], written[15:0]}, "table_g2 output");
        end
        cfg_write(16'h0200, 32'hFFFF_FFFF);
        cfg_write(16'h0304 + 16'(8 * (PEAK_DEPTH - 1)), 32'hFFFF_FFFF);
        for (int i = 0; i < 16; i++) begin
            for (int group = 1; group <= 2; group++) begin
                logic [15:0] base;
                base = group == 1 ? 16'h0200 : 16'h0300;
                cfg_read(base + 16'(8 * i), value);
                if (i < PEAK_DEPTH) expect_equal(CHECK_READ_VALUE, value, list_level_pattern(group, i), "list level");
                else expect_equal(CHECK_READ_VALUE, value, 32'd0, "list level beyond the depth");
                cfg_read(base + 16'(8 * i + 4), value);
            end
        end
        for (int a = 16'h0020; a < 16'h0100; a += 16'h0024) begin
            cfg_read(16'(a), value);
            expect_equal(CHECK_READ_VALUE, value, 32'd0, "unmapped address");
        end
        cfg_read(16'h0180, value);
        expect_equal(CHECK_READ_VALUE, value, 32'd0, "unmapped table address");
        cfg_read(16'h8004, value);
        expect_equal(CHECK_READ_VALUE, value, 32'd0, "unmapped high address");
    endtask

    // Outcomes reached in the reset tests
    int dsp_reset_cases [2] = '{0, 0};
    int cfg_reset_cases [3] = '{0, 0, 0};

    // A clk_dsp reset that starts at a given offset into an access
    task automatic test_dsp_reset(logic write, int offset_dsp, int length_dsp);
        logic before_reset;
        logic [31:0] rdata;
        logic completed;
        logic [31:0] value;
        cfg_write(16'h000C, 32'h1234_5678 + offset_dsp);
        fork
            cfg_access(write, 16'h000C, 32'hCAFE_0000 + offset_dsp, CHECK_DSP_RESET, rdata, completed);
            begin
                dsp_idle(offset_dsp);
                rst_dsp_n = 1'b0;
                dsp_idle(length_dsp);
                rst_dsp_n = 1'b1;
            end
        join
        check_runs[CHECK_DSP_RESET]++;
        if (!completed) fail(CHECK_DSP_RESET, "access lost in a clk_dsp reset");
        before_reset = served_time <= dsp_reset_time;
        if (before_reset) dsp_reset_cases[0]++;
        else dsp_reset_cases[1]++;
        if (before_reset) begin
            if (!write) expect_equal(CHECK_DSP_RESET, rdata, 32'h1234_5678 + offset_dsp, "read served before the reset");
        end else if (!write) begin
            expect_equal(CHECK_DSP_RESET, rdata, 32'd0, "read served after the reset");
        end
        wait (dsp_core_stage);
        cfg_read(16'h000C, value, CHECK_DSP_RESET);
        if (write && before_reset) expect_equal(CHECK_DSP_RESET, value, 32'd0, "write cleared by the reset");
        if (write && !before_reset) expect_equal(CHECK_DSP_RESET, value, 32'hCAFE_0000 + offset_dsp, "write served after the reset");
    endtask

    // A clk_cfg reset that starts at a given offset into an access, or before it when negative
    task automatic test_cfg_reset(logic write, int offset_cfg);
        logic [31:0] rdata;
        logic completed;
        logic [31:0] value;
        int start_serves;
        logic was_captured;
        cfg_write(16'h000C, 32'h0000_0ABC);
        start_serves = serve_count;
        fork
            begin
                if (offset_cfg < 0) cfg_idle(-offset_cfg);
                cfg_access(write, 16'h000C, 32'h0001_0000 + offset_cfg, CHECK_CFG_RESET, rdata, completed);
            end
            begin
                if (offset_cfg > 0) cfg_idle(offset_cfg);
                rst_cfg_n = 1'b0;
                cfg_idle(4);
                rst_cfg_n = 1'b1;
            end
        join
        was_captured = captured;
        cfg_reset_cases[completed ? 2 : int'(was_captured)]++;
        if (completed) begin
            cfg_idle(8);
        end else begin
            // Abandoned access: the clk_dsp side must still finish its half
            wait (rst_cfg_n);
            cfg_idle(1);
            check_runs[CHECK_CFG_RESET]++;
            if (cfg_ack) fail(CHECK_CFG_RESET, "cfg_ack high after the clk_cfg reset");
            for (int i = 0; i < 12; i++) begin
                cfg_idle(1);
                if (cfg_ack) fail(CHECK_CFG_RESET, "cfg_ack rose after the clk_cfg reset");
            end
            if (acknowledge_level || request_level) fail(CHECK_CFG_RESET, "handshake left open after the clk_cfg reset");
            if (serve_count - start_serves != (was_captured ? 1 : 0)) begin
                fail(CHECK_CFG_RESET, $sformatf("abandoned access served %0d times, captured %0d",
                                                serve_count - start_serves, was_captured));
            end
            if (was_captured && write) begin
                cfg_read(16'h000C, value, CHECK_CFG_RESET);
                expect_equal(CHECK_CFG_RESET, value, 32'h0001_0000 + offset_cfg, "abandoned write");
            end
        end
    endtask

    // List reads cut by either reset: served once and with the list's value, or abandoned with the port
    task automatic test_list_reset(int offset, logic cfg_domain);
        logic [31:0] rdata;
        logic completed;
        fork
            cfg_access(1'b0, 16'h0304 + 16'(8 * (offset % PEAK_DEPTH)), 32'd0,
                       cfg_domain ? CHECK_CFG_RESET : CHECK_DSP_RESET, rdata, completed);
            begin
                if (cfg_domain) begin
                    cfg_idle(offset);
                    rst_cfg_n = 1'b0;
                    cfg_idle(4);
                    rst_cfg_n = 1'b1;
                end else begin
                    dsp_idle(offset);
                    rst_dsp_n = 1'b0;
                    dsp_idle(3 + offset % 3);
                    rst_dsp_n = 1'b1;
                end
            end
        join
        check_runs[cfg_domain ? CHECK_CFG_RESET : CHECK_DSP_RESET]++;
        if (!cfg_domain && !completed) fail(CHECK_DSP_RESET, "list read lost in a clk_dsp reset");
        wait (rst_cfg_n && dsp_core_stage);
        cfg_idle(16);
    endtask

    // An access in the first cycle after a reset ends
    task automatic test_first_cycle_cfg(logic write);
        logic [31:0] rdata;
        logic completed;
        logic [31:0] value;
        cfg_write(16'h000C, 32'h0F0F_0F0F);
        rst_cfg_n = 1'b0;
        cfg_idle(4);
        rst_cfg_n = 1'b1;
        cfg_access(write, 16'h000C, 32'h5555_AAAA, CHECK_FIRST_CYCLE, rdata, completed);
        check_runs[CHECK_FIRST_CYCLE]++;
        if (!completed) fail(CHECK_FIRST_CYCLE, "access after the clk_cfg reset not completed");
        cfg_read(16'h000C, value, CHECK_FIRST_CYCLE);
        expect_equal(CHECK_FIRST_CYCLE, value, write ? 32'h5555_AAAA : 32'h0F0F_0F0F, "register after the clk_cfg reset");
    endtask

    task automatic test_first_cycle_dsp(logic write, int delay_dsp);
        logic [31:0] rdata;
        logic completed;
        logic [31:0] value;
        @(posedge clk_dsp);
        #1;
        rst_dsp_n = 1'b0;
        dsp_idle(4);
        rst_dsp_n = 1'b1;
        dsp_idle(delay_dsp);
        cfg_access(write, 16'h000C, 32'h3333_CCCC, CHECK_FIRST_CYCLE, rdata, completed);
        check_runs[CHECK_FIRST_CYCLE]++;
        if (!completed) fail(CHECK_FIRST_CYCLE, "access after the clk_dsp reset not completed");
        if (!write) expect_equal(CHECK_FIRST_CYCLE, rdata, 32'd0, "read after the clk_dsp reset");
        cfg_read(16'h000C, value, CHECK_FIRST_CYCLE);
        expect_equal(CHECK_FIRST_CYCLE, value, write ? 32'h3333_CCCC : 32'd0, "register after the clk_dsp reset");
    endtask

    // Stand-ins for the units: each start is answered by a done pulse after a set time
    int interp_cycles = 40;
    int fft_cycles = 60;
    int pass_cycles = 30;
    int peak_cycles = 34;
    int txid_cycles = 30;
    int stream_cycles = 25;
    int interp_left = 0;
    int fft_left = 0;
    int peak_left = 0;
    int txid_left = 0;
    int stream_left = 0;
    int steps_done = 0;
    logic txid_running_group = 1'b0;

    // Steps in order: interpolation, lane E, lane O, pass, peak search, TxID group 1, TxID group 2
    localparam STEP_INTERP = 1;
    localparam STEP_LANE_E = 2;
    localparam STEP_LANE_O = 4;
    localparam STEP_PASS = 8;
    localparam STEP_PEAK = 16;
    localparam STEP_TXID_G1 = 32;
    localparam STEP_TXID_G2 = 64;

    task automatic expect_step(logic condition, string message);
        check_runs[CHECK_SCHEDULE]++;
        if (!condition) fail(CHECK_SCHEDULE, message);
    endtask

    always @(posedge clk_dsp) begin
        interp_done <= 1'b0;
        fft_done <= 1'b0;
        peak_done <= 1'b0;
        txid_done <= 1'b0;
        stream_finished <= 1'b0;
        if (interp_left == 1) begin
            interp_done <= 1'b1;
            steps_done <= steps_done | STEP_INTERP;
        end
        if (fft_left == 1) begin
            fft_done <= 1'b1;
            steps_done <= steps_done | (fft_mode == 2'd0 ? STEP_LANE_E : fft_mode == 2'd1 ? STEP_LANE_O : STEP_PASS);
        end
        if (peak_left == 1) begin
            peak_done <= 1'b1;
            steps_done <= steps_done | STEP_PEAK;
        end
        if (txid_left == 1) begin
            txid_done <= 1'b1;
            steps_done <= steps_done | (txid_running_group ? STEP_TXID_G2 : STEP_TXID_G1);
        end
        if (stream_left == 1) begin
            stream_finished <= 1'b1;
            stream_holding <= 1'b0;
        end
        if (interp_left > 0) interp_left <= interp_left - 1;
        if (fft_left > 0) fft_left <= fft_left - 1;
        if (peak_left > 0) peak_left <= peak_left - 1;
        if (txid_left > 0) txid_left <= txid_left - 1;
        if (stream_left > 0) stream_left <= stream_left - 1;

        if (interp_start) begin
            interp_left <= interp_cycles;
            steps_done <= 0;
            expect_step(owner_g1 == 2'd0 && owner_g2 == 2'd0, "interpolation started without the banks");
        end
        if (fft_start) begin
            fft_left <= fft_mode == 2'd2 ? pass_cycles : fft_cycles;
            case (fft_mode)
                2'd0: expect_step(steps_done == STEP_INTERP && owner_g1 == 2'd1, "lane E transform out of order");
                2'd1: expect_step(steps_done == (STEP_INTERP | STEP_LANE_E) && owner_g2 == 2'd1, "lane O transform out of order");
                2'd2: expect_step(steps_done == (STEP_INTERP | STEP_LANE_E | STEP_LANE_O) && owner_g1 == 2'd1
                                  && owner_g2 == 2'd1 && peak_start, "separation pass out of order");
                default: expect_step(1'b0, "unknown transform mode");
            endcase
        end
        if (peak_start) begin
            peak_left <= peak_cycles;
            expect_step(fft_start && fft_mode == 2'd2, "peak search not beside the separation pass");
        end
        if (txid_start) begin
            txid_left <= txid_cycles;
            txid_running_group <= txid_group;
            expect_step(owner_g1 == 2'd2 && owner_g2 == 2'd2, "TxID started without the banks");
            if (!txid_group) expect_step(steps_done == (STEP_INTERP | STEP_LANE_E | STEP_LANE_O | STEP_PASS | STEP_PEAK),
                                         "group 1 TxID started early");
            else expect_step(steps_done == (STEP_INTERP | STEP_LANE_E | STEP_LANE_O | STEP_PASS | STEP_PEAK | STEP_TXID_G1),
                             "group 2 TxID out of order");
        end
        if (stream_start_g1) begin
            stream_holding <= 1'b1;
            expect_step((steps_done & STEP_TXID_G1) != 0 && (steps_done & STEP_TXID_G2) == 0, "group 1 streamed out of order");
        end
        if (stream_start_g2) begin
            stream_left <= stream_cycles;
            stream_holding <= 1'b1;
            expect_step((steps_done & STEP_TXID_G2) != 0, "group 2 streamed before its TxID ended");
        end
    end

    // Expected counts, from the phase that each trigger meets
    int expected_drops = 0;
    int expected_overruns = 0;
    int expected_runs = 0;
    logic computing = 1'b0;
    logic streaming = 1'b0;

    // Computing ends with TxID group 2, in the cycle that starts the group 2 stream
    always @(posedge clk_dsp) begin
        if (stream_start_g2) begin
            computing = 1'b0;
            streaming = 1'b1;
        end
        if (trigger && dsp_core_stage) begin
            if (computing) expected_drops = expected_drops < 65535 ? expected_drops + 1 : 65535;
            else if (streaming || stream_holding) expected_overruns = expected_overruns < 65535 ? expected_overruns + 1 : 65535;
            else begin
                expected_runs++;
                computing = 1'b1;
            end
        end
        if (drop_clear) expected_drops = 0;
        if (overrun_clear) expected_overruns = 0;
        if (stream_finished) streaming = 1'b0;
    end

    // Count limits, seen every cycle
    logic [15:0] last_drop_count = 0;
    logic [15:0] last_overrun_count = 0;
    logic        last_drop_clear = 0;
    logic        last_overrun_clear = 0;

    always @(posedge clk_dsp) begin
        if (dsp_core_stage) begin
            if (last_drop_clear && drop_count != 0) fail(CHECK_COUNT_LIMITS, "DROP_COUNT not cleared by its write");
            if (last_overrun_clear && overrun_count != 0) fail(CHECK_COUNT_LIMITS, "OVERRUN_COUNT not cleared by its write");
            if (!last_drop_clear && drop_count < last_drop_count) fail(CHECK_COUNT_LIMITS, "DROP_COUNT wrapped");
            if (!last_overrun_clear && overrun_count < last_overrun_count) fail(CHECK_COUNT_LIMITS, "OVERRUN_COUNT wrapped");
        end
        last_drop_count <= drop_count;
        last_overrun_count <= overrun_count;
        last_drop_clear <= drop_clear;
        last_overrun_clear <= overrun_clear;
    end

    task automatic pulse_trigger(int symbol);
        @(posedge clk_dsp);
        #1;
        trigger = 1'b1;
        trigger_fft = 2'(symbol % 3);
        trigger_pattern = 3'(symbol % 8);
        trigger_symbol = 12'(symbol);
        @(posedge clk_dsp);
        #1;
        trigger = 1'b0;
    endtask

    task automatic wait_idle();
        int cycles;
        cycles = 0;
        while ((busy || stream_holding) && cycles < 200000) begin
            @(posedge clk_dsp);
            cycles++;
        end
        #1;
        if (busy) fail(CHECK_SCHEDULE, "run never ended");
    endtask

    task automatic check_counts(string when);
        logic [31:0] value;
        cfg_read(16'h0018, value, CHECK_DROP);
        expect_equal(CHECK_DROP, value, 32'(expected_drops), {"DROP_COUNT ", when});
        cfg_read(16'h001C, value, CHECK_OVERRUN);
        expect_equal(CHECK_OVERRUN, value, 32'(expected_overruns), {"OVERRUN_COUNT ", when});
        cfg_read(16'h0014, value, CHECK_SCHEDULE);
        expect_equal(CHECK_SCHEDULE, value, 32'(expected_runs), {"RUN_COUNT ", when});
    endtask

    task automatic test_engine();
        logic [31:0] value;
        int start_cycle;
        int step;

        // One run alone, its parameters and its length
        pulse_trigger(71);
        dsp_idle(1);
        expect_equal(CHECK_SCHEDULE, {run_fft, run_pattern, run_symbol}, {2'(71 % 3), 3'(71 % 8), 12'd71}, "run parameters");
        cfg_read(16'h0008, value, CHECK_SCHEDULE);
        expect_equal(CHECK_SCHEDULE, value[0], 1'b1, "STATUS busy during a run");
        wait_idle();
        check_counts("after one run");
        expect_equal(CHECK_SCHEDULE, {owner_g1, owner_g2}, 4'd0, "bank owners when idle");

        // Triggers in every cycle of a run, from start to finish
        for (step = 0; step < 320; step += 7) begin
            pulse_trigger(3);
            dsp_idle(step);
            pulse_trigger(5);
            wait_idle();
        end
        check_counts("after stepped triggers");

        // Trigger exactly in the cycle the last word is accepted
        pulse_trigger(9);
        wait (stream_left == 1);
        @(posedge clk_dsp);
        #1;
        trigger = 1'b1;
        @(posedge clk_dsp);
        #1;
        trigger = 1'b0;
        check_runs[CHECK_OVERRUN]++;
        wait_idle();
        check_counts("after a trigger with the last word");

        // Separation pass longer than the peak search
        pass_cycles = 50;
        pulse_trigger(11);
        wait_idle();
        pass_cycles = 30;
        check_counts("after a long separation pass");

        // Clearing by writes
        cfg_write(16'h0018, 32'd1, CHECK_DROP);
        cfg_write(16'h001C, 32'd1, CHECK_OVERRUN);
        check_counts("after clearing");

        // Saturation, with a trigger in every cycle of a long run, and clear against count
        interp_cycles = 70000;
        pulse_trigger(13);
        dsp_idle(2);
        trigger = 1'b1;
        dsp_idle(66000);
        cfg_read(16'h0018, value, CHECK_COUNT_LIMITS);
        expect_equal(CHECK_COUNT_LIMITS, value, 32'h0000_FFFF, "saturated DROP_COUNT");
        cfg_write(16'h0018, 32'd0, CHECK_COUNT_LIMITS);
        trigger = 1'b0;
        interp_cycles = 40;
        wait_idle();
        check_counts("after saturation");

        // Overruns in every cycle of a stalled stream, and clear against count
        stream_cycles = 400;
        pulse_trigger(15);
        wait (stream_left == 300);
        @(posedge clk_dsp);
        #1;
        trigger = 1'b1;
        cfg_write(16'h001C, 32'd0, CHECK_COUNT_LIMITS);
        dsp_idle(20);
        trigger = 1'b0;
        wait_idle();
        stream_cycles = 25;
        check_counts("after overruns");
    endtask

    // Sequence
    initial begin
        logic [31:0] value;
        model_reset();
        cfg_idle(5);
        rst_dsp_n = 1'b1;
        rst_cfg_n = 1'b1;
        cfg_idle(4);

        test_registers();

        for (int offset = 0; offset < 14; offset++) begin
            test_dsp_reset(1'b0, offset, 3 + offset % 3);
            test_dsp_reset(1'b1, offset, 3 + offset % 4);
        end

        for (int offset = -4; offset < 8; offset++) begin
            test_cfg_reset(1'b0, offset);
            test_cfg_reset(1'b1, offset);
        end

        for (int offset = 0; offset < 14; offset++) begin
            test_list_reset(offset, 1'b0);
            test_list_reset(offset % 8, 1'b1);
        end

        test_first_cycle_cfg(1'b0);
        test_first_cycle_cfg(1'b1);
        for (int delay = 0; delay < 6; delay++) begin
            test_first_cycle_dsp(1'b0, delay);
            test_first_cycle_dsp(1'b1, delay);
        end

        // Engine runs after a fresh clk_dsp reset
        expected_runs = 0;
        rst_dsp_n = 1'b0;
        dsp_idle(4);
        rst_dsp_n = 1'b1;
        dsp_idle(6);
        expected_drops = 0;
        expected_overruns = 0;
        test_engine();

        cfg_read(16'h0000, value);
        $display("list reads served: %0d", list_reads_served);
        if (list_reads_served < 2 * PEAK_DEPTH) fail(CHECK_READ_VALUE, "too few list reads served");
        $display("clk_dsp reset cases: %0d served before, %0d after", dsp_reset_cases[0], dsp_reset_cases[1]);
        $display("clk_cfg reset cases: %0d abandoned, %0d abandoned after capture, %0d completed",
                 cfg_reset_cases[0], cfg_reset_cases[1], cfg_reset_cases[2]);
        if (dsp_reset_cases[0] == 0 || dsp_reset_cases[1] == 0) fail(CHECK_DSP_RESET, "an outcome never reached");
        if (cfg_reset_cases[0] == 0 || cfg_reset_cases[1] == 0 || cfg_reset_cases[2] == 0) fail(CHECK_CFG_RESET, "an outcome never reached");
        foreach (check_names[i]) begin
            if (check_runs[i] == 0) fail(check_t'(i), "never exercised");
            $display("CHECK %-12s %0d runs, %0d errors", check_names[i], check_runs[i], check_errors[i]);
        end
        if (check_errors.sum() == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #5ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
