// Timing figures of the tlde pins: carrier latency to processing and to the trigger, dm_ready stalls,
// and register accesses across a clk_cfg reset
`timescale 1ns/1ps

module measure_interface;

    localparam real DSP_PERIOD_NS = 8.333;
    localparam real CFG_PERIOD_NS = 20.0;
    localparam real CFG_PHASE_NS = 3.217;
    localparam int MAX_FRAMES = 256;
    localparam int LATENCY_BINS = 64;

    localparam logic [15:0] ADDR_CONTROL = 16'h0004;
    localparam logic [15:0] ADDR_LEVEL_THRESHOLD = 16'h000C;

    // Ports
    logic        clk_dsp = 0;
    logic        rst_dsp_n = 0;
    logic        clk_cfg = 0;
    logic        rst_cfg_n = 0;
    logic        dm_valid = 0;
    wire         dm_ready;
    logic [11:0] dm_re = 0;
    logic [11:0] dm_im = 0;
    logic [12:0] dm_carrier = 0;
    logic        dm_symbol_first = 0;
    logic        dm_symbol_last = 0;
    logic        dm_frame_first = 0;
    logic        dm_pn = 0;
    wire         res_valid;
    logic        res_ready = 1;
    wire  [63:0] res_data;
    wire         res_last;
    logic        cfg_req = 0;
    logic        cfg_we = 0;
    logic [15:0] cfg_addr = 0;
    logic [31:0] cfg_wdata = 0;
    wire         cfg_ack;
    wire  [31:0] cfg_rdata;
    wire  [7:0]  scan_out;

    tlde dut (
        .clk_dsp         (clk_dsp),
        .rst_dsp_n       (rst_dsp_n),
        .clk_cfg         (clk_cfg),
        .rst_cfg_n       (rst_cfg_n),
        .dm_valid        (dm_valid),
        .dm_ready        (dm_ready),
        .dm_re           (dm_re),
        .dm_im           (dm_im),
        .dm_carrier      (dm_carrier),
        .dm_symbol_first (dm_symbol_first),
        .dm_symbol_last  (dm_symbol_last),
        .dm_frame_first  (dm_frame_first),
        .dm_pn           (dm_pn),
        .res_valid       (res_valid),
        .res_ready       (res_ready),
        .res_data        (res_data),
        .res_last        (res_last),
        .cfg_req         (cfg_req),
        .cfg_we          (cfg_we),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (8'd0),
        .scan_out        (scan_out)
    );

    // Clocks
    longint dsp_edge = 0;

    initial begin
        forever begin
            #(DSP_PERIOD_NS / 2);
            clk_dsp = 1;
            dsp_edge++;
            #(DSP_PERIOD_NS / 2);
            clk_dsp = 0;
        end
    end

    initial begin
        #(CFG_PHASE_NS);
        forever begin
            #(CFG_PERIOD_NS / 2);
            clk_cfg = 1;
            #(CFG_PERIOD_NS / 2);
            clk_cfg = 0;
        end
    end

    // Mode tables
    function automatic int kmax_of(input int fft);
        return 1704 << fft;
    endfunction

    function automatic string mode_name(input int fft, input int pattern);
        return $sformatf("%0dK PP%0d", 2 << fft, pattern + 1);
    endfunction

    // Frame list, "+frames=0:6:8,0:0:2" gives fft:pattern:symbols, and a leading w waits for the block to
    // be idle before that frame
    int frame_count = 0;
    int frame_fft [MAX_FRAMES];
    int frame_pattern [MAX_FRAMES];
    int frame_symbols [MAX_FRAMES];
    bit frame_wait [MAX_FRAMES];

    function automatic void parse_frames(input string text);
        int position;
        int field;
        int value [3];
        bit wait_idle;
        position = 0;
        while (position < text.len()) begin
            wait_idle = 0;
            if (text.getc(position) == "w") begin
                wait_idle = 1;
                position++;
            end
            for (field = 0; field < 3; field++) begin
                value[field] = 0;
                while (position < text.len() && text.getc(position) >= "0" && text.getc(position) <= "9") begin
                    value[field] = value[field] * 10 + (text.getc(position) - "0");
                    position++;
                end
                position++;
            end
            frame_fft[frame_count] = value[0];
            frame_pattern[frame_count] = value[1];
            frame_symbols[frame_count] = value[2];
            frame_wait[frame_count] = wait_idle;
            frame_count++;
        end
    endfunction

    // Register port, four-phase, driven 2 ns after clk_cfg rises
    task automatic cfg_step();
        @(posedge clk_cfg);
        #2;
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
        cfg_addr = address;
        cfg_we = 1;
        cfg_wdata = data;
        cfg_step();
        cfg_req = 1;
        do cfg_step(); while (!cfg_ack);
        cfg_req = 0;
        do cfg_step(); while (cfg_ack);
    endtask

    function automatic logic [31:0] control_word(input int fft, input int pattern);
        return 32'(1 | (fft << 1) | (pattern << 4));
    endfunction

    // Measurement state, sampled at the falling edge of clk_dsp for the rising edge that follows
    bit took;
    bit measuring = 0;
    longint accepted [$];
    longint accepted_stalls [$];
    longint head_stalls = 0;
    longint mark_waits = 0;
    int latency_count [LATENCY_BINS];
    int latency_min = 1 << 30;
    int latency_max = 0;
    int latency_frame_max = 0;
    int latency_free_min = 1 << 30;
    int latency_free_max = 0;
    longint marked_accept = -1;
    longint marked_pop = 0;
    int marked_free = 0;
    longint marked_waits = 0;
    int marked_latency = 0;
    int trigger_count = 0;
    int trigger_min = 1 << 30;
    int trigger_max = 0;
    int trigger_free_min = 1 << 30;
    int trigger_free_max = 0;
    int run_count = 0;
    int stall = 0;
    longint stall_start;
    int stall_pass_e;
    int stall_pass_o;
    int stall_port;
    int stretch_count = 0;
    int stretch_min = 1 << 30;
    int stretch_max = 0;
    int stretch_pass_o_max = 0;
    int report_min = 10;
    string scenario = "";
    string worst_scenario = "";
    int scenario_count = 0;
    int scenario_min = 1 << 30;
    int scenario_max = 0;
    int scenario_pass_e = 0;
    int scenario_pass_o = 0;

    function automatic void close_scenario();
        if (scenario != "" && scenario_count > 0) begin
            $display("STALLS %s: %0d stretches of %0d to %0d cycles", scenario, scenario_count, scenario_min,
                     scenario_max);
        end
        if (scenario != "" && scenario_pass_e + scenario_pass_o > 0) begin
            $display("HOLDS %s: store write held %0d cycles for pass E, %0d for pass O", scenario, scenario_pass_e,
                     scenario_pass_o);
        end
        scenario_count = 0;
        scenario_min = 1 << 30;
        scenario_max = 0;
        scenario_pass_e = 0;
        scenario_pass_o = 0;
    endfunction

    always @(negedge clk_dsp) begin
        took = dm_valid && dm_ready;

        // Carrier latency from acceptance to the edge that pops it from the buffer, and the same less the
        // cycles in which the buffer head waited for the store meanwhile
        if (dut.combiner.head_pop) begin
            int latency;
            int free;
            latency = int'(dsp_edge + 1 - accepted.pop_front());
            free = latency - int'(head_stalls - accepted_stalls.pop_front());
            latency_count[latency < LATENCY_BINS ? latency : LATENCY_BINS - 1]++;
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            if (dut.combiner.head_frame_first && latency > latency_frame_max) latency_frame_max = latency;
            if (free < latency_free_min) latency_free_min = free;
            if (free > latency_free_max) latency_free_max = free;
            if (dut.combiner.store_write_valid && dut.combiner.run_pair) begin
                marked_accept = dsp_edge + 1 - latency;
                marked_pop = dsp_edge + 1;
                marked_free = free;
                marked_waits = mark_waits;
                marked_latency = latency;
            end
        end
        if (took && measuring) begin
            accepted.push_back(dsp_edge + 1);
            accepted_stalls.push_back(head_stalls);
        end
        if (dut.combiner.head_valid && !dut.combiner.head_pop) head_stalls++;
        if (dut.store.pending_valid && dut.store.pending_mark && !dut.store.issue) mark_waits++;

        // Trigger edge, where the run starts or a count rises
        if (dut.engine.trigger) begin
            int latency;
            int free;
            latency = int'(dsp_edge + 1 - marked_accept);
            trigger_count++;
            if (dut.engine.start) run_count++;
            if (latency < trigger_min) trigger_min = latency;
            if (latency > trigger_max) trigger_max = latency;
            free = marked_free + int'(dsp_edge + 1 - marked_pop) - int'(mark_waits - marked_waits);
            if (free < trigger_free_min) trigger_free_min = free;
            if (free > trigger_free_max) trigger_free_max = free;
            $display("TRIGGER at edge %0d: %0d cycles after acceptance, processed after %0d, %0d without store waits, %s",
                     dsp_edge + 1, latency, marked_latency, free,
                     dut.engine.start ? "run" : dut.engine.drop ? "drop" : "overrun");
        end

        if (dut.store.pending_valid && !dut.store.issue && measuring) begin
            if (dut.store.word_unread) scenario_pass_e++;
            else if (dut.store.odd_unread) scenario_pass_o++;
        end

        // dm_ready low with a carrier on offer, and what holds the pending store write meanwhile
        if (dm_valid && !dm_ready && rst_dsp_n && measuring) begin
            if (stall == 0) begin
                stall_start = dsp_edge + 1;
                stall_pass_e = 0;
                stall_pass_o = 0;
                stall_port = 0;
            end
            stall++;
            if (dut.store.pending_valid && !dut.store.issue) begin
                if (dut.store.word_unread) stall_pass_e++;
                else if (dut.store.odd_unread) stall_pass_o++;
                else stall_port++;
            end
        end else if (stall > 0) begin
            if (stall >= report_min) begin
                $display("STALL at edge %0d: %0d cycles, write held for pass E %0d, pass O %0d, port %0d [%s]",
                         stall_start, stall, stall_pass_e, stall_pass_o, stall_port, scenario);
                stretch_count++;
                scenario_count++;
                if (stall < scenario_min) scenario_min = stall;
                if (stall > scenario_max) scenario_max = stall;
                if (stall < stretch_min) stretch_min = stall;
                if (stall > stretch_max) begin
                    stretch_max = stall;
                    worst_scenario = scenario;
                end
                if (stall_pass_o > 0 && stall > stretch_pass_o_max) stretch_pass_o_max = stall;
            end
            stall = 0;
        end
    end

    // Carriers, driven 1 ns after clk_dsp rises and held until taken
    task automatic dsp_step();
        @(posedge clk_dsp);
        #1;
    endtask

    task automatic send_symbol(input int fft, input bit frame_first, input int gap);
        int k;
        dm_valid = 0;
        repeat (gap) dsp_step();
        dm_pn = 1'($urandom);
        for (k = 0; k <= kmax_of(fft); k++) begin
            dm_valid = 1;
            dm_carrier = 13'(k);
            dm_re = 12'($urandom);
            dm_im = 12'($urandom);
            dm_symbol_first = k == 0;
            dm_symbol_last = k == kmax_of(fft);
            dm_frame_first = frame_first && k == 0;
            do dsp_step(); while (!took);
        end
        dm_valid = 0;
    endtask

    // Access counts on the clk_dsp side of the port
    int accesses = 0;

    always @(posedge clk_dsp) begin
        if (dut.target.access) accesses++;
    end

    // One write held or dropped through a clk_cfg reset that falls a given number of cycles after the request
    task automatic cfg_reset_case(input int delay, input bit hold);
        int first;
        int served_before;
        first = accesses;
        cfg_addr = ADDR_LEVEL_THRESHOLD;
        cfg_we = 1;
        cfg_wdata = 32'(delay);
        cfg_step();
        cfg_req = 1;
        repeat (delay) cfg_step();
        rst_cfg_n = 0;
        if (!hold) cfg_req = 0;
        repeat (4) cfg_step();
        served_before = accesses - first;
        rst_cfg_n = 1;
        if (hold) begin
            do cfg_step(); while (!cfg_ack);
            cfg_req = 0;
            do cfg_step(); while (cfg_ack);
        end
        repeat (20) cfg_step();
        $display("CFG RESET %s cfg_req, reset %0d cycles after the request: served %0d before the reset end, %0d in all",
                 hold ? "held" : "dropped", delay, served_before, accesses - first);
    endtask

    // Frames of the +frames list
    task automatic run_frames(input string text, input int gap);
        int index;
        int d;

        parse_frames(text);
        reg_write(ADDR_CONTROL, control_word(frame_fft[0], frame_pattern[0]));
        dsp_step();
        measuring = 1;

        // The next frame's mode is written during the last symbol of each frame, and its first carrier
        // follows the last one of the frame after +gap idle cycles
        for (index = 0; index < frame_count; index++) begin
            if (frame_wait[index]) begin
                while (dut.engine.busy) dsp_step();
            end
            if (index == 0 || frame_wait[index]) begin
                close_scenario();
                scenario = index + 1 < frame_count && !frame_wait[index + 1]
                           ? $sformatf("%s then %s", mode_name(frame_fft[index], frame_pattern[index]),
                                       mode_name(frame_fft[index + 1], frame_pattern[index + 1]))
                           : $sformatf("%s then its own symbols", mode_name(frame_fft[index], frame_pattern[index]));
            end
            for (d = 0; d < frame_symbols[index]; d++) begin
                if (d == frame_symbols[index] - 1 && index + 1 < frame_count) begin
                    fork
                        reg_write(ADDR_CONTROL, control_word(frame_fft[index + 1], frame_pattern[index + 1]));
                    join_none
                end
                send_symbol(frame_fft[index], d == 0, d == 0 && index > 0 && !frame_wait[index] ? gap : 0);
            end
        end
        while (dut.engine.busy) dsp_step();
        close_scenario();

        $display("FIGURE processing_latency %0d to %0d, without store waits %0d to %0d, frame first at most %0d",
                 latency_min, latency_max, latency_free_min, latency_free_max, latency_frame_max);
        for (index = 0; index < LATENCY_BINS; index++) begin
            if (latency_count[index] > 0) $display("- processing latency %0d: %0d carriers", index, latency_count[index]);
        end
        $display("FIGURE trigger_latency %0d to %0d, without store waits %0d to %0d (%0d triggers, %0d runs)",
                 trigger_min, trigger_max, trigger_free_min, trigger_free_max, trigger_count, run_count);
        $display("FIGURE dm_ready_stretches %0d of %0d to %0d cycles (at least %0d), longest in %s",
                 stretch_count, stretch_count > 0 ? stretch_min : 0, stretch_max, report_min, worst_scenario);
        $display("FIGURE dm_ready_stretch_pass_o_max %0d", stretch_pass_o_max);
    endtask

    // Scenario
    initial begin
        string text;
        string test;
        int index;
        int gap;

        if (!$value$plusargs("test=%s", test)) test = "frames";
        if (!$value$plusargs("gap=%d", gap)) gap = 0;
        void'($value$plusargs("report_min=%d", report_min));

        repeat (4) @(posedge clk_cfg);
        rst_dsp_n = 1;
        rst_cfg_n = 1;
        repeat (4) @(posedge clk_cfg);

        if (test == "cfg_reset") begin
            for (index = 0; index < 10; index++) begin
                cfg_reset_case(index, 1);
            end
            for (index = 0; index < 10; index++) begin
                cfg_reset_case(index, 0);
            end
        end else if (!$value$plusargs("frames=%s", text)) begin
            $display("MEASURE FAIL: no +frames");
        end else begin
            run_frames(text, gap);
        end
        $finish;
    end

endmodule
