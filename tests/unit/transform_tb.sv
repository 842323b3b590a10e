// Unit testbench of profile_banks: a run's bank sequence against the reference model, and every mode's pass
`timescale 1ns / 1ps

module transform_tb;

    localparam int POINTS = 1024;
    localparam int CASES = 6;
    localparam int MODES = 24;
    localparam int CYCLE_LIMIT = 5200;

    // From fft_start to fft_done: three cycles to the first bank read, the reads, and 7 edges to the
    // last write. Stages follow each other without a gap, which the hazard monitor below has to allow.
    localparam int TRANSFORM_CYCLES = 3 + 10 * 512 + 7;
    localparam int PASS_CYCLES = 3 + 1024 + 7;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [1:0]  owner_g1 = 2'd0;
    logic [1:0]  owner_g2 = 2'd0;
    logic        interp_write = 1'b0;
    logic        interp_group = 1'b0;
    logic [9:0]  interp_address = 10'd0;
    logic [31:0] interp_data = 32'd0;
    logic [1:0]  run_fft = 2'd0;
    logic [2:0]  run_pattern = 3'd0;
    logic        fft_start = 1'b0;
    logic [1:0]  fft_mode = 2'd0;
    wire         fft_done;
    wire         separation_valid;
    wire  [9:0]  separation_delay;
    wire         separation_in_band;
    wire  [31:0] separation_g1;
    wire  [31:0] separation_g2;
    logic        read_request = 1'b0;
    logic        read_group = 1'b0;
    logic [9:0]  read_address = 10'd0;
    wire  [31:0] read_data;

    profile_banks dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .owner_g1           (owner_g1),
        .owner_g2           (owner_g2),
        .interp_write       (interp_write),
        .interp_group       (interp_group),
        .interp_address     (interp_address),
        .interp_data        (interp_data),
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
        .read_request       (read_request),
        .read_group         (read_group),
        .read_address       (read_address),
        .read_data          (read_data)
    );

    always #4.1665 clk = ~clk;

    logic [7:0]  case_mode [0:CASES-1];
    logic [63:0] case_input [0:CASES*POINTS-1];
    logic [63:0] case_transformed [0:CASES*POINTS-1];
    logic [74:0] case_pass [0:CASES*POINTS-1];
    logic [68:0] mode_constants [0:31];
    logic [23:0] mode_taps [0:MODES*POINTS-1];
    logic [31:0] twiddles [0:POINTS-1];

    int cycle = 0;
    int errors = 0;
    int read_checked = 0;
    int pass_checked = 0;
    int taps_checked = 0;
    int hazard_reads = 0;
    int pass_overlaps = 0;
    int cycles_transform_min = 1 << 30;
    int cycles_transform_max = 0;
    int cycles_pass_min = 1 << 30;
    int cycles_pass_max = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string message);
        errors++;
        if (errors <= 12)
            $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    // Watchdog
    initial begin
        #4ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

    // Inputs are driven and outputs sampled at the falling edge, away from the DUT's own edge.

    // Reader port: compare every word three cycles after its request
    logic [31:0] pending_expected [$];
    logic [10:0] pending_address [$];
    int          pending_due [$];

    always @(negedge clk) begin
        if (pending_due.size() > 0 && pending_due[0] == cycle) begin
            read_checked++;
            if (read_data !== pending_expected[0])
                fail($sformatf("reader group %0d address %0d: got %08x, expected %08x", pending_address[0][10] + 1,
                               pending_address[0][9:0], read_data, pending_expected[0]));
            void'(pending_expected.pop_front());
            void'(pending_address.pop_front());
            void'(pending_due.pop_front());
        end
    end

    // Hazard monitor on the macro ports, per group and sample address. A transform-owned read must see
    // every earlier read of its address written back at an earlier edge, and a write must follow its
    // own read. The port values seen here are the ones the macros sample at the next rising edge.
    int reads [2][POINTS];
    int writes [2][POINTS];

    function automatic int sample_address(input logic [8:0] word, input int parity);
        return {word, parity[0] ^ (^word)};
    endfunction

    task automatic clear_hazard_counts();
        for (int g = 0; g < 2; g++)
            for (int a = 0; a < POINTS; a++) begin
                reads[g][a] = 0;
                writes[g][a] = 0;
            end
    endtask

    task automatic hazard_read(input int group, input int parity, input logic enable, input logic [8:0] word);
        int a;
        if (!enable) return;
        a = sample_address(word, parity);
        hazard_reads++;
        if (reads[group][a] != writes[group][a])
            fail($sformatf("group %0d address %0d read before its last result landed", group + 1, a));
        reads[group][a]++;
    endtask

    task automatic hazard_write(input int group, input int parity, input logic enable, input logic [8:0] word);
        int a;
        if (!enable) return;
        a = sample_address(word, parity);
        if (writes[group][a] + 1 != reads[group][a])
            fail($sformatf("group %0d address %0d written without a read", group + 1, a));
        writes[group][a]++;
    endtask

    // Owners as the bank input registers saw them when they loaded
    logic [1:0] loaded_owner_g1 = 2'd0;
    logic [1:0] loaded_owner_g2 = 2'd0;

    always @(posedge clk) begin
        loaded_owner_g1 <= owner_g1;
        loaded_owner_g2 <= owner_g2;
    end

    always @(negedge clk) begin
        if (loaded_owner_g1 == 2'd1) begin
            hazard_read(0, 0, dut.bank_g1_p0.read_enable, dut.bank_g1_p0.read_address);
            hazard_read(0, 1, dut.bank_g1_p1.read_enable, dut.bank_g1_p1.read_address);
            hazard_write(0, 0, dut.bank_g1_p0.write_enable, dut.bank_g1_p0.write_address);
            hazard_write(0, 1, dut.bank_g1_p1.write_enable, dut.bank_g1_p1.write_address);
        end
        if (loaded_owner_g2 == 2'd1) begin
            hazard_read(1, 0, dut.bank_g2_p0.read_enable, dut.bank_g2_p0.read_address);
            hazard_read(1, 1, dut.bank_g2_p1.read_enable, dut.bank_g2_p1.read_address);
            hazard_write(1, 0, dut.bank_g2_p0.write_enable, dut.bank_g2_p0.write_address);
            hazard_write(1, 1, dut.bank_g2_p1.write_enable, dut.bank_g2_p1.write_address);
        end
        if (fft_mode == 2'd2 && loaded_owner_g1 == 2'd1) begin
            if (dut.bank_g1_p0.read_enable && dut.bank_g1_p0.write_enable) begin
                pass_overlaps++;
                if (dut.bank_g1_p0.read_address == dut.bank_g1_p0.write_address) fail("pass reads and writes one word");
            end
            if (dut.bank_g1_p1.read_enable && dut.bank_g1_p1.write_enable) begin
                pass_overlaps++;
                if (dut.bank_g1_p1.read_address == dut.bank_g1_p1.write_address) fail("pass reads and writes one word");
            end
        end
    end

    task automatic expect_counts(input int group, input int count);
        for (int a = 0; a < POINTS; a++)
            if (reads[group][a] != count || writes[group][a] != count)
                fail($sformatf("group %0d address %0d read %0d and written %0d times, expected %0d",
                               group + 1, a, reads[group][a], writes[group][a], count));
    endtask

    // Pass stream and phase monitors. expected_pass is the case's stream, or a mode sweep's taps.
    int   pass_case = -1;
    int   pass_mode = 0;
    int   pass_index = 0;
    int   phase_index = 0;
    int   twiddle_index = 0;
    logic [9:0] twiddle_expected [$];

    always @(negedge clk) begin
        if (separation_valid) begin
            if (pass_case >= 0) begin
                logic [74:0] expected;
                expected = case_pass[pass_case * POINTS + pass_index];
                if ({separation_delay, separation_in_band, separation_g1, separation_g2} !== expected)
                    fail($sformatf("pass tap %0d: got delay %0d band %0d %08x %08x, expected delay %0d band %0d %08x %08x",
                                   pass_index, separation_delay, separation_in_band, separation_g1, separation_g2,
                                   expected[74:65], expected[64], expected[63:32], expected[31:0]));
            end else begin
                logic [23:0] expected;
                expected = mode_taps[pass_mode * POINTS + pass_index];
                if ({separation_delay, separation_in_band} !== expected[10:0])
                    fail($sformatf("mode %0d tap %0d: got delay %0d band %0d, expected delay %0d band %0d", pass_mode,
                                   pass_index, separation_delay, separation_in_band, expected[10:1], expected[0]));
            end
            pass_checked++;
            pass_index++;
        end

        // Exponent of every issued tap, and the twiddle it gives two edges later
        if (fft_mode == 2'd2 && |dut.inverse_transform.read_enable) begin
            logic [9:0] expected;
            expected = mode_taps[pass_mode * POINTS + phase_index][21:12];
            if (dut.inverse_transform.read_exponent !== expected)
                fail($sformatf("mode %0d tap %0d: exponent %0d, expected %0d", pass_mode, phase_index,
                               dut.inverse_transform.read_exponent, expected));
            twiddle_expected.push_back(expected);
            phase_index++;
        end
        if (fft_mode == 2'd2 && dut.inverse_transform.loop_valid[3]) begin
            logic [9:0] exponent;
            exponent = twiddle_expected.pop_front();
            taps_checked++;
            if ({dut.inverse_transform.twiddle_cos, dut.inverse_transform.twiddle_sin} !== twiddles[exponent])
                fail($sformatf("exponent %0d: twiddle %08x, expected %08x", exponent,
                               {dut.inverse_transform.twiddle_cos, dut.inverse_transform.twiddle_sin}, twiddles[exponent]));
        end
    end

    // Steps of a run
    // The interpolator writes lane E to group 1, then lane O to group 2, each in bit-reversed order
    task automatic write_lanes(input int index);
        owner_g1 <= 2'd0;
        owner_g2 <= 2'd0;
        for (int group = 0; group < 2; group++) begin
            for (int n = 0; n < POINTS; n++) begin
                logic [9:0] address;
                for (int bit_index = 0; bit_index < 10; bit_index++)
                    address[bit_index] = n[9 - bit_index];
                @(negedge clk);
                interp_write <= 1'b1;
                interp_group <= group[0];
                interp_address <= address;
                interp_data <= group == 0 ? case_input[index * POINTS + n][63:32] : case_input[index * POINTS + n][31:0];
            end
        end
        @(negedge clk);
        interp_write <= 1'b0;
    endtask

    task automatic read_banks(input int index, input logic final_images);
        owner_g1 <= 2'd2;
        owner_g2 <= 2'd2;
        for (int group = 0; group < 2; group++)
            for (int d = 0; d < POINTS; d++) begin
                @(negedge clk);
                read_request <= 1'b1;
                read_group <= group[0];
                read_address <= d[9:0];
                if (final_images)
                    pending_expected.push_back(group == 0 ? case_pass[index * POINTS + d][63:32] : case_pass[index * POINTS + d][31:0]);
                else
                    pending_expected.push_back(group == 0 ? case_transformed[index * POINTS + d][63:32] : case_transformed[index * POINTS + d][31:0]);
                pending_address.push_back({group[0], d[9:0]});
                pending_due.push_back(cycle + 3);
            end
        @(negedge clk);
        read_request <= 1'b0;
        repeat (4) @(negedge clk);
    endtask

    task automatic run_mode(input int mode);
        int start_cycle;
        int cycles;
        clear_hazard_counts();
        owner_g1 <= 2'd1;
        owner_g2 <= 2'd1;
        pass_index = 0;
        phase_index = 0;
        @(negedge clk);
        fft_start <= 1'b1;
        fft_mode <= mode[1:0];
        start_cycle = cycle;
        @(negedge clk);
        fft_start <= 1'b0;
        forever begin
            @(negedge clk);
            if (fft_done) break;
        end
        cycles = cycle - start_cycle;
        @(negedge clk);
        if (fft_done) fail("fft_done longer than one cycle");
        if (mode == 2) begin
            expect_counts(0, 1);
            expect_counts(1, 1);
            if (pass_index != POINTS || phase_index != POINTS) fail($sformatf("pass gave %0d taps", pass_index));
            cycles_pass_min = cycles < cycles_pass_min ? cycles : cycles_pass_min;
            cycles_pass_max = cycles > cycles_pass_max ? cycles : cycles_pass_max;
        end else begin
            expect_counts(mode, 10);
            cycles_transform_min = cycles < cycles_transform_min ? cycles : cycles_transform_min;
            cycles_transform_max = cycles > cycles_transform_max ? cycles : cycles_transform_max;
        end
        fft_mode <= 2'd0;
    endtask

    initial begin
        string vectors;

        if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/unit_transform/vectors";
        $readmemh({vectors, "/case_mode.mem"}, case_mode);
        $readmemh({vectors, "/case_input.mem"}, case_input);
        $readmemh({vectors, "/case_transformed.mem"}, case_transformed);
        $readmemh({vectors, "/case_pass.mem"}, case_pass);
        $readmemh({vectors, "/mode_constants.mem"}, mode_constants);
        $readmemh({vectors, "/mode_taps.mem"}, mode_taps);
        $readmemh({vectors, "/twiddles.mem"}, twiddles);
        if (^case_pass[CASES*POINTS-1] === 1'bx || ^mode_taps[MODES*POINTS-1] === 1'bx || ^twiddles[POINTS-1] === 1'bx
            || ^mode_constants[31] === 1'bx || ^case_mode[CASES-1] === 1'bx) begin
            $display("BENCH FAIL vectors missing under %s", vectors);
            $finish;
        end

        repeat (3) @(negedge clk);
        rst_n <= 1'b1;

        // Whole run per case: lanes in, transform of g1 and of g2, pass, banks read back
        for (int index = 0; index < CASES; index++) begin
            {run_fft, run_pattern} <= case_mode[index][4:0];
            pass_mode = case_mode[index][4:3] * 8 + case_mode[index][2:0];
            write_lanes(index);
            run_mode(0);
            run_mode(1);
            read_banks(index, 1'b0);
            pass_case = index;
            run_mode(2);
            read_banks(index, 1'b1);
            $display("case %0d: fft %0d pattern %0d checked", index, case_mode[index][4:3], case_mode[index][2:0]);
        end

        // Every mode: constants, then a pass over whatever the banks hold for its phase, delay and band
        pass_case = -1;
        for (int mode = 0; mode < 32; mode++) begin
            {run_fft, run_pattern} <= mode[4:0];
            @(negedge clk);
            if ({dut.constants.lane_length, dut.constants.step, dut.constants.ratio, dut.constants.delay_offset,
                 dut.constants.band} !== mode_constants[mode])
                fail($sformatf("mode constants of fft %0d pattern %0d", mode / 8, mode % 8));
            if (mode < MODES) begin
                pass_mode = mode;
                run_mode(2);
            end
        end

        $display("%0d reader words, %0d pass taps, %0d twiddles, %0d hazard-checked reads, %0d pass cycles with a read and a write in one bank",
                 read_checked, pass_checked, taps_checked, hazard_reads, pass_overlaps);
        $display("FIGURE transform_cycles %0d", cycles_transform_max);
        $display("FIGURE separation_cycles %0d", cycles_pass_max);
        if (read_checked != CASES * 4 * POINTS || pass_checked != (CASES + MODES) * POINTS
            || taps_checked != (CASES + MODES) * POINTS || pass_overlaps == 0) begin
            $display("BENCH FAIL incomplete: %0d errors", errors);
        end else if (errors != 0) begin
            $display("BENCH FAIL %0d errors", errors);
        end else if (cycles_transform_max > CYCLE_LIMIT) begin
            $display("BENCH FAIL transform takes %0d cycles, over %0d", cycles_transform_max, CYCLE_LIMIT);
        end else if (cycles_transform_min != TRANSFORM_CYCLES || cycles_transform_max != TRANSFORM_CYCLES
                     || cycles_pass_min != PASS_CYCLES || cycles_pass_max != PASS_CYCLES) begin
            $display("BENCH FAIL transform %0d to %0d cycles, pass %0d to %0d, expected %0d and %0d", cycles_transform_min,
                     cycles_transform_max, cycles_pass_min, cycles_pass_max, TRANSFORM_CYCLES, PASS_CYCLES);
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
