// Unit testbench of pilot_combiner, pilot_store and interpolator against generated bank images
`timescale 1ns / 1ps

module front_tb;

    localparam MAX_CARRIERS = 140000;
    localparam MAX_RUNS = 12;
    localparam RUN_BUDGET = 1160;
    localparam TRANSFORM_CYCLES = 5130;
    localparam PRELOAD_SYMBOL = 12'd4092;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg port_rst_n = 1'b0;

    always #4.1665 clk = ~clk;

    // Demodulator side
    reg        dm_valid = 1'b0;
    wire       dm_ready;
    reg [11:0] dm_re = 12'd0;
    reg [11:0] dm_im = 12'd0;
    reg [12:0] dm_carrier = 13'd0;
    reg        dm_symbol_first = 1'b0;
    reg        dm_symbol_last = 1'b0;
    reg        dm_frame_first = 1'b0;
    reg        dm_pn = 1'b0;
    reg        control_enable = 1'b0;
    reg [1:0]  control_fft = 2'd0;
    reg [2:0]  control_pattern = 3'd0;

    wire        frame_valid;
    wire [1:0]  frame_fft;
    wire [2:0]  frame_pattern;
    wire        trigger;
    wire [1:0]  trigger_fft;
    wire [2:0]  trigger_pattern;
    wire [11:0] trigger_symbol;

    wire        store_write_valid;
    wire        store_write_ready;
    wire        store_write_enable;
    wire        store_write_mark;
    wire [10:0] store_write_index;
    wire        store_write_half;
    wire [31:0] store_write_data;
    wire        store_write_landed;

    wire         read_request;
    wire [8:0]   read_word;
    wire [255:0] read_data;
    wire         interp_active;
    wire [9:0]   interp_words_done;
    wire         odd_pending;

    wire        done;
    wire        bank_write;
    wire        bank_group;
    wire [9:0]  bank_address;
    wire [31:0] bank_data;

    // Stand-in for the run engine, starting two cycles after the trigger (the latest it may), and only
    // once both passes of the last run are over
    reg [1:0] trigger_delay = 2'd0;
    wire      start = trigger_delay[1];
    wire      interp_busy = interp_active || odd_pending;

    always @(posedge clk)
        trigger_delay <= {trigger_delay[0], trigger && !interp_busy};

    pilot_combiner combiner (
        .clk                (clk),
        .rst_n              (rst_n),
        .port_rst_n         (port_rst_n),
        .dm_valid           (dm_valid),
        .dm_ready           (dm_ready),
        .dm_re              (dm_re),
        .dm_im              (dm_im),
        .dm_carrier         (dm_carrier),
        .dm_symbol_first    (dm_symbol_first),
        .dm_symbol_last     (dm_symbol_last),
        .dm_frame_first     (dm_frame_first),
        .dm_pn              (dm_pn),
        .control_enable     (control_enable),
        .control_fft        (control_fft),
        .control_pattern    (control_pattern),
        .frame_valid        (frame_valid),
        .frame_fft          (frame_fft),
        .frame_pattern      (frame_pattern),
        .trigger            (trigger),
        .trigger_fft        (trigger_fft),
        .trigger_pattern    (trigger_pattern),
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
        .clk               (clk),
        .rst_n             (rst_n),
        .write_valid       (store_write_valid),
        .write_ready       (store_write_ready),
        .write_enable      (store_write_enable),
        .write_mark        (store_write_mark),
        .write_index       (store_write_index),
        .write_half        (store_write_half),
        .write_data        (store_write_data),
        .write_landed      (store_write_landed),
        .read_request      (read_request),
        .read_word         (read_word),
        .read_data         (read_data),
        .interp_active     (interp_active),
        .interp_words_done (interp_words_done),
        .odd_pending       (odd_pending)
    );

    interpolator interp (
        .clk               (clk),
        .rst_n             (rst_n),
        .start             (start),
        .run_fft           (trigger_fft),
        .run_pattern       (trigger_pattern),
        .run_symbol        (trigger_symbol),
        .done              (done),
        .bank_write        (bank_write),
        .bank_group        (bank_group),
        .bank_address      (bank_address),
        .bank_data         (bank_data),
        .read_request      (read_request),
        .read_word         (read_word),
        .read_data         (read_data),
        .interp_active     (interp_active),
        .interp_words_done (interp_words_done),
        .odd_pending       (odd_pending)
    );

    // Vectors
    reg [63:0] stimulus [0:MAX_CARRIERS];
    reg [63:0] expected [0:MAX_RUNS * 1025];
    integer carrier_total;
    integer run_total;
    integer errors = 0;

    initial begin
        $readmemh("build/unit_front/front_stimulus.hex", stimulus);
        $readmemh("build/unit_front/front_expected.hex", expected);
        carrier_total = stimulus[0][31:0];
        run_total = expected[0][31:0];
        if (carrier_total < 1 || carrier_total > MAX_CARRIERS || run_total < 1 || run_total > MAX_RUNS) begin
            $display("BENCH FAIL vectors missing or out of range (%0d carriers, %0d runs)", carrier_total, run_total);
            $finish;
        end
    end

    // Carrier driver, changes on the falling edge and counts a transfer when ready was high
    integer line;
    integer gap;
    reg     ready_seen;

    initial begin
        repeat (4) @(negedge clk);
        port_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        for (line = 1; line <= carrier_total; line = line + 1) begin
            for (gap = 0; gap < stimulus[line][63:56]; gap = gap + 1) begin
                dm_valid = 1'b0;
                @(negedge clk);
            end

            // A frame longer than 4,096 data symbols would take millions of carriers, so the count is
            // set close to saturation while the combiner is empty between two symbols
            if (stimulus[line][45]) begin
                while (combiner.buffer_count != 3'd0 || combiner.pin_valid)
                    @(negedge clk);
                force combiner.data_symbol = PRELOAD_SYMBOL;
                @(negedge clk);
                release combiner.data_symbol;
            end
            dm_valid = 1'b1;
            {control_enable, control_fft, control_pattern, dm_pn, dm_frame_first, dm_symbol_last,
             dm_symbol_first} = stimulus[line][55:46];
            dm_carrier = stimulus[line][44:32];
            dm_re = stimulus[line][23:12];
            dm_im = stimulus[line][11:0];
            ready_seen = 1'b0;
            while (!ready_seen) begin
                ready_seen = dm_ready;
                @(negedge clk);
            end
        end
        dm_valid = 1'b0;
    end

    // Runs
    // Lane E must be in the group 1 image when pass E is done, lane O in the group 2 image when pass O is
    // done, and pass O must start right after pass E and end before transform E would.
    reg [31:0] image_g1 [0:1023];
    reg [31:0] image_g2 [0:1023];
    integer run_count = 0;
    integer run_cycles = 0;
    integer odd_cycles = 0;
    integer worst_cycles = 0;
    integer worst_odd_cycles = 0;
    integer stalled_writes = 0;
    integer address;
    integer base;
    reg     odd_pending_before = 1'b0;
    reg     lane_e_done = 1'b0;
    reg     bank_write_before = 1'b0;
    reg     bank_group_before = 1'b0;
    integer first_odd_write = 0;
    integer last_even_write = 0;
    integer cycle = 0;

    always @(posedge clk) begin
        odd_pending_before <= odd_pending;
        bank_write_before <= bank_write;
        bank_group_before <= bank_group;
        if (interp_active)
            run_cycles <= run_cycles + 1;
        if (odd_pending && !interp_active)
            odd_cycles <= odd_cycles + 1;
        if (store.pending_valid && store.pending_enable && !store.issue)
            stalled_writes <= stalled_writes + 1;
        if (bank_write) begin
            if (!bank_group) begin
                image_g1[bank_address] <= bank_data;
                last_even_write <= cycle;
                if (lane_e_done) begin
                    $display("BENCH FAIL run %0d group 1 write after pass E was done", run_count);
                    errors = errors + 1;
                end
            end else begin
                image_g2[bank_address] <= bank_data;
                if (!lane_e_done) begin
                    $display("BENCH FAIL run %0d group 2 write before pass E was done", run_count);
                    errors = errors + 1;
                end
                if (!bank_write_before || !bank_group_before)
                    first_odd_write <= cycle;
            end
        end
        if (trigger) begin
            if (interp_busy || trigger_delay != 2'd0 || run_count >= run_total) begin
                $display("BENCH FAIL unexpected or dropped trigger at l_L %0d", trigger_symbol);
                errors = errors + 1;
            end else begin
                base = run_count * 1025 + 1;
                if ({trigger_fft, trigger_pattern, trigger_symbol} != expected[base][16:0]) begin
                    $display("BENCH FAIL run %0d parameters %0d %0d %0d, expected %h", run_count,
                             trigger_fft, trigger_pattern, trigger_symbol, expected[base][16:0]);
                    errors = errors + 1;
                end
            end
        end
        if (start)
            run_cycles <= 1;
        if (bank_write && !bank_group && bank_address == 10'h3FF)
            odd_cycles <= 1;
        if (done) begin
            lane_e_done <= 1'b1;
            base = run_count * 1025 + 1;
            for (address = 0; address < 1024; address = address + 1) begin
                if (image_g1[address] != expected[base + 1 + address][63:32]) begin
                    if (errors < 10)
                        $display("BENCH FAIL run %0d lane E address %0d got %h expected %h", run_count, address,
                                 image_g1[address], expected[base + 1 + address][63:32]);
                    errors = errors + 1;
                end
            end
            $display("run %0d l_L %0d: pass E %0d cycles from start to done", run_count, trigger_symbol, run_cycles);
            if (run_cycles > RUN_BUDGET) begin
                $display("BENCH FAIL run %0d took %0d cycles", run_count, run_cycles);
                errors = errors + 1;
            end
            if (run_cycles > worst_cycles)
                worst_cycles = run_cycles;
        end
        if (odd_pending_before && !odd_pending) begin
            lane_e_done <= 1'b0;
            base = run_count * 1025 + 1;
            for (address = 0; address < 1024; address = address + 1) begin
                if (image_g2[address] != expected[base + 1 + address][31:0]) begin
                    if (errors < 10)
                        $display("BENCH FAIL run %0d lane O address %0d got %h expected %h", run_count, address,
                                 image_g2[address], expected[base + 1 + address][31:0]);
                    errors = errors + 1;
                end
            end
            $display("run %0d l_L %0d: pass O %0d cycles from pass E's last write to done, first write %0d cycles after it",
                     run_count, trigger_symbol, odd_cycles, first_odd_write - last_even_write);
            if (!lane_e_done || first_odd_write <= last_even_write) begin
                $display("BENCH FAIL run %0d pass O did not follow pass E", run_count);
                errors = errors + 1;
            end
            if (odd_cycles != run_cycles) begin
                $display("BENCH FAIL run %0d pass O took %0d cycles, pass E %0d", run_count, odd_cycles, run_cycles);
                errors = errors + 1;
            end
            if (odd_cycles > TRANSFORM_CYCLES) begin
                $display("BENCH FAIL run %0d pass O would meet transform O", run_count);
                errors = errors + 1;
            end
            if (odd_cycles > worst_odd_cycles)
                worst_odd_cycles = odd_cycles;
            run_count = run_count + 1;
            for (address = 0; address < 1024; address = address + 1) begin
                image_g1[address] <= 32'hDEAD_BEEF;
                image_g2[address] <= 32'hDEAD_BEEF;
            end
        end
    end

    // Interlock monitor on the macro pins, with the rule recomputed from the trigger. From the trigger
    // until pass E ends, no word may be written before pass E has read it. From the trigger until pass O
    // ends, no odd index of a column below J may be written before pass O has read its word. A write
    // that the store holds back while no read takes the port, the three-cycle hold is over and pass E's
    // rule does not apply must be one that would destroy such a pilot. The store itself leaves out the
    // test against J, because no odd index of 2J or above can be written while pass O is pending.
    function integer lane_columns(input [1:0] fft, input [2:0] pattern);
        integer dx;
        integer grid;
        begin
            case (pattern)
                3'd0: dx = 3;
                3'd1, 3'd2, 3'd7: dx = 6;
                3'd3, 3'd4: dx = 12;
                default: dx = 24;
            endcase
            grid = (1704 << fft) / dx + 1;
            if (fft == 2'd2 && pattern == 3'd0)
                grid = 2048;
            lane_columns = grid / 2;
        end
    endfunction

    reg     run_claim = 1'b0;
    reg     odd_claim = 1'b0;
    integer run_columns = 0;
    integer gap_writes = 0;
    integer odd_held = 0;
    integer odd_passed = 0;
    integer even_passed = 0;
    integer dm_stall = 0;
    integer dm_stall_longest = 0;
    wire [3:0] macro_write = {store.store_3.enable & store.store_3.write, store.store_2.enable & store.store_2.write,
                              store.store_1.enable & store.store_1.write, store.store_0.enable & store.store_0.write};
    wire [8:0] macro_word = store.store_0.address;
    wire [9:0] words_read = (interp_active && !start) ? interp_words_done : 10'd0;
    wire [9:0] odd_words_read = (odd_pending && !interp_active && !done) ? interp_words_done : 10'd0;
    wire [8:0] held_word = store.pending_index[10:2];
    wire       held_odd = store.pending_index[0] && {22'd0, store.pending_index[10:1]} < run_columns;
    wire       held_for_e = interp_active && {1'b0, held_word} >= interp_words_done;
    wire       held_for_o = odd_claim && held_odd && {1'b0, held_word} >= odd_words_read;
    wire       writes_odd_needed = odd_claim && (macro_write[1] || macro_write[3]) &&
                                   {22'd0, macro_word, macro_write[3]} < run_columns && {1'b0, macro_word} >= odd_words_read;

    always @(posedge clk) begin
        if (trigger) begin
            run_claim <= 1'b1;
            odd_claim <= 1'b1;
            run_columns <= lane_columns(trigger_fft, trigger_pattern);
        end else begin
            if (done)
                run_claim <= 1'b0;
            if (odd_pending_before && !odd_pending)
                odd_claim <= 1'b0;
        end
        if ((trigger || (run_claim && !done)) && !interp_active && store.pending_valid && store.pending_enable)
            gap_writes <= gap_writes + 1;
        if ((trigger || (run_claim && !done) || interp_active) && macro_write != 4'd0 &&
            {1'b0, macro_word} >= words_read) begin
            $display("BENCH FAIL word %0d written before pass E read it", macro_word);
            errors = errors + 1;
        end
        if (writes_odd_needed) begin
            $display("BENCH FAIL odd index of word %0d written before pass O read it", macro_word);
            errors = errors + 1;
        end
        if (store.pending_valid && store.pending_enable && !store.issue && !read_request &&
            store.hold_count == 2'd0 && !held_for_e) begin
            if (held_for_o) begin
                odd_held <= odd_held + 1;
            end else begin
                $display("BENCH FAIL write to index %0d held back for no rule", store.pending_index);
                errors = errors + 1;
            end
        end
        if (dm_valid && !dm_ready) begin
            dm_stall <= dm_stall + 1;
            if (dm_stall + 1 > dm_stall_longest)
                dm_stall_longest <= dm_stall + 1;
        end else begin
            dm_stall <= 0;
        end
        if (odd_claim && !run_claim && macro_write != 4'd0) begin
            if (macro_write[1] || macro_write[3])
                odd_passed <= odd_passed + 1;
            else
                even_passed <= even_passed + 1;
        end
    end

    // End of test and watchdog

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && line > carrier_total && !interp_busy && !odd_pending_before && !trigger && trigger_delay == 2'd0 && !done &&
            cycle > 100) begin
            if (run_count != run_total) begin
                $display("BENCH FAIL %0d runs, expected %0d", run_count, run_total);
                errors = errors + 1;
            end
            if (!frame_valid || frame_fft != 2'd2 || frame_pattern != 3'd0) begin
                $display("BENCH FAIL frame status %b %0d %0d", frame_valid, frame_fft, frame_pattern);
                errors = errors + 1;
            end
            $display("FIGURE interp_cycles %0d", worst_cycles);
            $display("FIGURE odd_pass_cycles %0d", worst_odd_cycles);
            $display("store writes held back in %0d cycles", stalled_writes);
            if (stalled_writes == 0) begin
                $display("BENCH FAIL the store never held a write back");
                errors = errors + 1;
            end
            $display("store writes pending between a trigger and interp_active in %0d cycles", gap_writes);
            if (gap_writes == 0) begin
                $display("BENCH FAIL no store write fell between a trigger and interp_active");
                errors = errors + 1;
            end
            $display("store writes held back for lane O in %0d cycles, odd writes let through %0d, even %0d",
                     odd_held, odd_passed, even_passed);
            $display("FIGURE dm_stall_longest %0d", dm_stall_longest);
            if (odd_held == 0 || odd_passed == 0 || even_passed == 0) begin
                $display("BENCH FAIL the lane O interlock was not exercised");
                errors = errors + 1;
            end
            if (errors == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL %0d errors", errors);
            $finish;
        end
        if (cycle > 400000) begin
            $display("BENCH FAIL watchdog after %0d cycles", cycle);
            $finish;
        end
    end

endmodule
