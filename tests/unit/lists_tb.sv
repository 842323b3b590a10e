// Unit testbench of peak_search, txid_check and result_stream against the reference model's vectors
`timescale 1ns / 1ps

module lists_tb;

    parameter PEAK_DEPTH = 12;

    localparam real PERIOD_NS = 8.333;
    localparam PEAK_LATENCY = 4;
    localparam TXID_CYCLES = 618;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg port_rst_n = 1'b0;

    always #(PERIOD_NS / 2.0) clk = !clk;

    // Stimulus registers
    reg         peak_start = 1'b0;
    reg [31:0]  level_threshold = 32'd0;
    reg         sample_valid = 1'b0;
    reg [9:0]   sample_delay = 10'd0;
    reg         sample_in_band = 1'b0;
    reg [31:0]  sample_g1 = 32'd0;
    reg [31:0]  sample_g2 = 32'd0;
    reg [9:0]   delay_offset = 10'd0;
    reg         txid_start = 1'b0;
    reg         txid_group = 1'b0;
    reg [271:0] table_g1 = 272'd0;
    reg [271:0] table_g2 = 272'd0;
    reg [7:0]   txid_threshold = 8'd0;
    reg         start_g1 = 1'b0;
    reg         start_g2 = 1'b0;
    reg [15:0]  run_number = 16'd0;
    reg [11:0]  run_symbol = 12'd0;
    reg [1:0]   run_fft = 2'd0;
    reg [2:0]   run_pattern = 3'd0;
    reg         res_ready = 1'b0;

    // Units under test
    wire                     peak_done;
    wire                     txid_done;
    wire                     txid_read_request;
    wire                     txid_read_group;
    wire [9:0]               txid_read_address;
    reg  [31:0]              read_data;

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

    wire       confirm_write;
    wire       confirm_group;
    wire [3:0] confirm_index;
    wire [3:0] confirm_slot;

    reg         read_request = 1'b0;
    reg         read_group = 1'b0;
    reg  [3:0]  read_index = 4'd0;
    wire        read_valid;
    wire        read_confirmed;
    wire [3:0]  read_slot;
    wire [9:0]  read_delay;
    wire [31:0] read_level;

    wire        res_valid;
    wire [63:0] res_data;
    wire        res_last;
    wire        holding;
    wire        finished;

    peak_search #(
        .PEAK_DEPTH (PEAK_DEPTH)
    ) peak (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .start             (peak_start),
        .level_threshold   (level_threshold),
        .done              (peak_done),
        .sample_valid      (sample_valid),
        .sample_delay      (sample_delay),
        .sample_in_band    (sample_in_band),
        .sample_g1         (sample_g1),
        .sample_g2         (sample_g2),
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
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .start             (txid_start),
        .group             (txid_group),
        .done              (txid_done),
        .table_g1          (table_g1),
        .table_g2          (table_g2),
        .txid_threshold    (txid_threshold),
        .delay_offset      (delay_offset),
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
        .read_data         (read_data)
    );

    result_stream #(
        .PEAK_DEPTH (PEAK_DEPTH)
    ) stream (
        .clk               (clk),
        .rst_n             (rst_n),
        .port_rst_n        (port_rst_n),
        .start_g1          (start_g1),
        .start_g2          (start_g2),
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
        .read_request      (read_request),
        .read_group        (read_group),
        .read_index        (read_index),
        .read_valid        (read_valid),
        .read_confirmed    (read_confirmed),
        .read_slot         (read_slot),
        .read_delay        (read_delay),
        .read_level        (read_level),
        .res_valid         (res_valid),
        .res_data          (res_data),
        .res_last          (res_last),
        .res_ready         (res_ready),
        .holding           (holding),
        .finished          (finished)
    );

    // Vectors: a count word, then per case two parameter words, the header, 1,024 profile words (h1, h2),
    // 16 table words (group 1, group 2) and the lists after the peak search and after the TxID check
    localparam RECORD = 3 + 1024 + 16 + 4 * PEAK_DEPTH;

    reg [63:0] vectors [0:40 * RECORD];
    integer    base = 0;
    integer    errors = 0;

    function automatic [63:0] vector(input int index);
        vector = vectors[base + index];
    endfunction

    // Profile banks with a read latency of three cycles
    reg        read_pipe_request [0:1];
    reg        read_pipe_group [0:1];
    reg [9:0]  read_pipe_address [0:1];

    always @(posedge clk) begin
        read_pipe_request[0] <= txid_read_request;
        read_pipe_group[0] <= txid_read_group;
        read_pipe_address[0] <= txid_read_address;
        read_pipe_request[1] <= read_pipe_request[0];
        read_pipe_group[1] <= read_pipe_group[0];
        read_pipe_address[1] <= read_pipe_address[0];
        if (read_pipe_request[1]) begin
            read_data <= read_pipe_group[1] ? vector(3 + read_pipe_address[1])[31:0]
                                            : vector(3 + read_pipe_address[1])[63:32];
        end else begin
            read_data <= $urandom;
        end
    end

    int confirms_checked = 0;

    task automatic check_list(input int g, input int first, input string what);
        for (int i = 0; i < PEAK_DEPTH; i++) begin
            reg [63:0] got;
            reg [63:0] expected;
            expected = vector(first + g * PEAK_DEPTH + i);
            got = g ? {4'h2, list_valid_g2[i], list_confirmed_g2[i], list_slot_g2[i*4 +: 4], 12'd0,
                       list_delay_g2[i*10 +: 10], list_level_g2[i*32 +: 32]}
                    : {4'h1, list_valid_g1[i], list_confirmed_g1[i], list_slot_g1[i*4 +: 4], 12'd0,
                       list_delay_g1[i*10 +: 10], list_level_g1[i*32 +: 32]};
            if (got !== expected) begin
                $display("ERROR: %s, group %0d entry %0d is %h, expected %h", what, g + 1, i, got, expected);
                errors = errors + 1;
            end
            if (expected[58]) begin
                confirms_checked++;
            end
        end
    endtask

    // Unit runs with their cycle counts, inputs change 1 ns after the edge
    int txid_cycles_seen = 0;

    task automatic next_cycle;
        @(posedge clk);
        #1;
    endtask

    int last_sample_cycle = 0;
    int peak_latency_seen = 0;
    reg [9:0] band = 10'd0;

    // The pass starts with the search and streams its taps from the next cycle, with gaps if asked
    task automatic run_peak(input int gaps);
        int cycles;
        int d;
        peak_start = 1'b1;
        cycles = 0;
        d = 0;
        do begin
            next_cycle;
            peak_start = 1'b0;
            cycles++;
            sample_valid = 1'b0;
            if (d < 1024 && (gaps == 0 || $urandom_range(3) != 0)) begin
                int signed_index;
                signed_index = d >= 512 ? d - 1024 : d;
                sample_valid = 1'b1;
                sample_delay = 10'(d + delay_offset);
                sample_in_band = signed_index >= -int'(band) && signed_index < int'(band);
                sample_g1 = vector(3 + d)[63:32];
                sample_g2 = vector(3 + d)[31:0];
                d++;
                last_sample_cycle = cycles;
            end
        end while (!peak_done && cycles < 5000);
        peak_latency_seen = cycles - last_sample_cycle;
        if (peak_latency_seen != PEAK_LATENCY) begin
            $display("ERROR: peak search done %0d cycles after the last tap", cycles - last_sample_cycle);
            errors = errors + 1;
        end
        next_cycle;
        if (peak_done) begin
            $display("ERROR: peak search done longer than a cycle");
            errors = errors + 1;
        end
    endtask

    task automatic run_txid(input int g);
        int cycles;
        txid_group = g[0];
        txid_start = 1'b1;
        cycles = 0;
        do begin
            next_cycle;
            txid_start = 1'b0;
            cycles++;
        end while (!txid_done && cycles < 5000);
        if (cycles != TXID_CYCLES) begin
            $display("ERROR: TxID check took %0d cycles", cycles);
            errors = errors + 1;
        end
        next_cycle;
        if (txid_done || confirm_write) begin
            $display("ERROR: TxID check active after done");
            errors = errors + 1;
        end
        txid_cycles_seen = cycles;
    endtask

    // TxID schedule monitor
    // Cycle t of a check is 38 s + c for count c of step s, and step 16 is the tail. A valid entry is read in
    // counts 1 to 37 of its step, and its confirm comes in count 9 of the next step.
    int txid_cycle = 0;
    int txid_confirms = 0;
    reg txid_monitor_group = 1'b0;

    always @(posedge clk) begin
        if (rst_n) begin
            int       s;
            int       c;
            reg       expect_read;
            reg [9:0] entry_address;
            reg [9:0] expect_address;
            s = txid_cycle / 38;
            c = txid_cycle % 38;
            expect_read = 1'b0;
            expect_address = 10'd0;
            if (txid_cycle > 0 && s < PEAK_DEPTH && c >= 1) begin
                expect_read = txid_monitor_group ? list_valid_g2[s] : list_valid_g1[s];
                entry_address = (txid_monitor_group ? list_delay_g2[s*10 +: 10] : list_delay_g1[s*10 +: 10])
                                - delay_offset;
                if (c <= 16) begin
                    expect_address = entry_address + 10'(c + 7);
                end else if (c == 17) begin
                    expect_address = entry_address;
                end else if (c == 18) begin
                    expect_address = entry_address - 10'd2;
                end else if (c == 19) begin
                    expect_address = entry_address - 10'd1;
                end else if (c <= 35) begin
                    expect_address = entry_address + 10'(c - 12);
                end else begin
                    expect_address = entry_address + 10'(c - 35);
                end
            end
            if (txid_read_request !== expect_read
                || (expect_read && (txid_read_address !== expect_address || txid_read_group !== txid_monitor_group))) begin
                $display("ERROR: TxID cycle %0d, read %b at %0d of group %0d, expected %b at %0d", txid_cycle,
                         txid_read_request, txid_read_address, txid_read_group + 1, expect_read, expect_address);
                errors = errors + 1;
            end
            if (confirm_write) begin
                if (txid_cycle == 0 || s < 1 || c != 9 || confirm_index !== 4'(s - 1)
                    || confirm_group !== txid_monitor_group) begin
                    $display("ERROR: TxID cycle %0d, confirm of group %0d entry %0d", txid_cycle, confirm_group + 1,
                             confirm_index);
                    errors = errors + 1;
                end
                txid_confirms++;
            end
            if (txid_start) begin
                txid_cycle <= 1;
                txid_monitor_group <= txid_group;
            end else if (txid_cycle != 0 && txid_cycle < TXID_CYCLES) begin
                txid_cycle <= txid_cycle + 1;
            end else begin
                txid_cycle <= 0;
            end
        end
    end

    task automatic check_confirms(input int g, input int first);
        int expected;
        expected = 0;
        for (int i = 0; i < PEAK_DEPTH; i++) begin
            expected += int'(vector(first + g * PEAK_DEPTH + i)[58]);
        end
        if (txid_confirms != expected) begin
            $display("ERROR: group %0d had %0d confirm writes, expected %0d", g + 1, txid_confirms, expected);
            errors = errors + 1;
        end
        txid_confirms = 0;
    endtask

    // Stream monitor
    reg [63:0] expected_words [$];
    reg        expected_last [$];
    int        ready_mode = 0;
    int        words_seen = 0;
    int        finished_seen = 0;
    reg        stalled = 1'b0;
    reg [63:0] stalled_data = 64'd0;
    reg        stalled_last = 1'b0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (stalled && (!res_valid || res_data !== stalled_data || res_last !== stalled_last)) begin
                $display("ERROR: a stalled word changed or was withdrawn");
                errors = errors + 1;
            end
            stalled <= res_valid && !res_ready;
            stalled_data <= res_data;
            stalled_last <= res_last;
            if (res_valid && res_ready) begin
                if (expected_words.size() == 0) begin
                    $display("ERROR: unexpected word %h", res_data);
                    errors = errors + 1;
                end else begin
                    reg [63:0] word;
                    reg        last;
                    word = expected_words.pop_front();
                    last = expected_last.pop_front();
                    if (res_data !== word || res_last !== last) begin
                        $display("ERROR: word %0d is %h last %0d, expected %h last %0d", words_seen, res_data, res_last,
                                 word, last);
                        errors = errors + 1;
                    end
                end
                words_seen++;
            end
            if (finished !== (res_valid && res_ready && res_last)) begin
                $display("ERROR: finished pulse out of place");
                errors = errors + 1;
            end
            if (finished) begin
                finished_seen++;
            end
        end
    end

    task automatic expect_word(input [63:0] word, input last);
        expected_words.push_back(word);
        expected_last.push_back(last);
    endtask

    // Back-pressure patterns: always ready, half, one in ten, long bursts, closed until released
    reg ready_closed = 1'b0;
    int burst_left = 0;

    always @(posedge clk) begin
        #1;
        case (ready_mode)
            0: res_ready = 1'b1;
            1: res_ready = $urandom_range(1) == 1;
            2: res_ready = $urandom_range(9) == 0;
            3: begin
                if (burst_left == 0) begin
                    burst_left = $urandom_range(40, 1);
                    res_ready = !res_ready;
                end
                burst_left--;
            end
            default: res_ready = !ready_closed && $urandom_range(3) != 0;
        endcase
    end

    // Register reads of the lists through the stream's entry selection, one in read_rate cycles at random
    int read_rate = 0;
    int reads_checked = 0;

    always @(posedge clk) begin
        if (rst_n && read_request) begin
            reg [47:0] got;
            reg [47:0] expected;
            int i;
            i = int'(read_index);
            got = {read_valid, read_confirmed, read_slot, read_delay, read_level};
            expected = read_group ? {list_valid_g2[i], list_confirmed_g2[i], list_slot_g2[i*4 +: 4],
                                     list_delay_g2[i*10 +: 10], list_level_g2[i*32 +: 32]}
                                  : {list_valid_g1[i], list_confirmed_g1[i], list_slot_g1[i*4 +: 4],
                                     list_delay_g1[i*10 +: 10], list_level_g1[i*32 +: 32]};
            if (got !== expected) begin
                $display("ERROR: read of group %0d entry %0d is %h, expected %h", read_group + 1, i, got, expected);
                errors = errors + 1;
            end
            reads_checked++;
        end
        #1;
        if (read_rate != 0) begin
            read_request = $urandom_range(read_rate - 1) == 0;
            read_group = 1'($urandom_range(1));
            read_index = 4'($urandom_range(PEAK_DEPTH - 1));
        end
    end

    // One case: both searches, then the TxID check of each group, streamed as the engine orders them
    task automatic run_case;
        int peak_lists;
        int txid_lists;
        level_threshold = vector(0)[31:0];
        txid_threshold = vector(0)[39:32];
        delay_offset = vector(1)[9:0];
        band = vector(1)[25:16];
        ready_mode = int'(vector(1)[35:32]);
        ready_closed = vector(1)[63:40] != 0;
        {run_number, run_symbol, run_fft, run_pattern} = vector(2)[59:27];
        for (int s = 0; s < 16; s++) begin
            table_g1[s*17 +: 17] = {vector(3 + 1024 + s)[63], vector(3 + 1024 + s)[47:32]};
            table_g2[s*17 +: 17] = {vector(3 + 1024 + s)[31], vector(3 + 1024 + s)[15:0]};
        end
        peak_lists = 3 + 1024 + 16;
        txid_lists = peak_lists + 2 * PEAK_DEPTH;

        run_peak(int'(vector(1)[39:36]));
        check_list(0, peak_lists, "peak list");
        check_list(1, peak_lists, "peak list");

        txid_confirms = 0;
        run_txid(0);
        check_list(0, txid_lists, "TxID marks");
        check_confirms(0, txid_lists);
        expect_word(vector(2), 1'b0);
        for (int i = 0; i < PEAK_DEPTH; i++) begin
            expect_word(vector(txid_lists + i), 1'b0);
        end
        start_g1 = 1'b1;
        next_cycle;
        start_g1 = 1'b0;
        if (!holding) begin
            $display("ERROR: holding low after start_g1");
            errors = errors + 1;
        end

        run_txid(1);
        check_list(1, txid_lists, "TxID marks");
        check_confirms(1, txid_lists);
        for (int i = 0; i < PEAK_DEPTH; i++) begin
            expect_word(vector(txid_lists + PEAK_DEPTH + i), i == PEAK_DEPTH - 1);
        end
        start_g2 = 1'b1;
        next_cycle;
        start_g2 = 1'b0;
        repeat (int'(vector(1)[63:40])) next_cycle;
        ready_closed = 1'b0;
        for (int wait_cycles = 0; holding && wait_cycles < 100000; wait_cycles++) begin
            next_cycle;
        end
        if (holding || expected_words.size() != 0) begin
            $display("ERROR: stream stuck with %0d words left", expected_words.size());
            errors = errors + 1;
            expected_words.delete();
            expected_last.delete();
        end
        repeat (5) next_cycle;
        if (res_valid) begin
            $display("ERROR: res_valid after the last word");
            errors = errors + 1;
        end
    endtask

    // The stream with res_ready high and list reads in the start cycle and in three cycles in which the
    // source has a word: each of the three holds the source for one cycle, the one in the start cycle costs
    // nothing
    task automatic measure_stream_reads;
        int cycles;
        ready_mode = 0;
        read_rate = 0;
        expect_word(vector(2), 1'b0);
        for (int i = 0; i < 2 * PEAK_DEPTH; i++) begin
            expect_word(vector(3 + 1024 + 16 + 2 * PEAK_DEPTH + i), i == 2 * PEAK_DEPTH - 1);
        end
        start_g1 = 1'b1;
        read_request = 1'b1;
        read_group = 1'b1;
        read_index = 4'(PEAK_DEPTH - 1);
        cycles = 0;
        do begin
            next_cycle;
            start_g1 = 1'b0;
            start_g2 = cycles == 0;
            read_request = cycles == 0 || cycles == 3 || cycles == 2 * PEAK_DEPTH - 2;
            read_group = cycles[0];
            read_index = 4'(cycles % PEAK_DEPTH);
            cycles++;
        end while (!finished && cycles < 1000);
        start_g2 = 1'b0;
        read_request = 1'b0;
        $display("FIGURE stream_read_cycles %0d", cycles);
        if (cycles != 2 * PEAK_DEPTH + 5) begin
            $display("ERROR: stream with three list reads took %0d cycles from start_g1 to the last word", cycles);
            errors = errors + 1;
        end
        repeat (3) next_cycle;
    endtask

    // Whole stream with res_ready high: 1 + 2 * PEAK_DEPTH words, the last in cycle 2 * PEAK_DEPTH + 2
    task automatic measure_stream;
        int cycles;
        ready_mode = 0;
        expect_word(vector(2), 1'b0);
        for (int i = 0; i < 2 * PEAK_DEPTH; i++) begin
            expect_word(vector(3 + 1024 + 16 + 2 * PEAK_DEPTH + i), i == 2 * PEAK_DEPTH - 1);
        end
        start_g1 = 1'b1;
        cycles = 0;
        do begin
            next_cycle;
            start_g1 = 1'b0;
            start_g2 = cycles == 0;
            cycles++;
        end while (!finished && cycles < 1000);
        start_g2 = 1'b0;
        $display("FIGURE stream_cycles %0d", cycles);
        if (cycles != 2 * PEAK_DEPTH + 2) begin
            $display("ERROR: stream took %0d cycles from start_g1 to the last word", cycles);
            errors = errors + 1;
        end
        repeat (3) next_cycle;
    endtask

    string vector_file;
    int    cases;

    initial begin
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            vector_file = "build/unit_lists/vectors_12/lists.mem";
        end
        for (int i = 0; i < 40 * RECORD; i++) begin
            vectors[i] = 64'hx;
        end
        $readmemh(vector_file, vectors);
        cases = int'(vectors[0][15:0]);
        if (vectors[0][23:16] != PEAK_DEPTH || cases == 0 || cases > 39) begin
            $display("BENCH FAIL (vectors for depth %0d with %0d cases)", vectors[0][23:16], cases);
            $finish;
        end

        repeat (3) next_cycle;
        port_rst_n = 1'b1;
        next_cycle;
        rst_n = 1'b1;
        repeat (2) next_cycle;

        for (int c = 0; c < cases; c++) begin
            base = 1 + c * RECORD;
            read_rate = c % 4 == 0 ? 0 : c % 4 == 1 ? 2 : c % 4 == 2 ? 3 : 7;
            if (read_rate == 0) begin
                read_request = 1'b0;
            end
            run_case;
        end
        read_rate = 0;
        read_request = 1'b0;
        measure_stream;
        measure_stream_reads;

        $display("FIGURE peak_latency %0d", peak_latency_seen);
        $display("FIGURE txid_cycles %0d", txid_cycles_seen);
        $display("checked %0d cases, %0d words, %0d runs streamed, %0d confirmed entries, %0d list reads", cases,
                 words_seen, finished_seen, confirms_checked, reads_checked);
        if (errors == 0 && words_seen == (cases + 2) * (1 + 2 * PEAK_DEPTH) && confirms_checked > 0
            && reads_checked > 1000) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #50ms;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
