// Unit testbench of profile_banks and the transform against the Python reference images
`timescale 1ns / 1ps

module transform_tb;

    localparam int POINTS = 1024;
    localparam int CASES = 3;
    localparam int CYCLE_LIMIT = 5200;

    // Three cycles to the first bank read, then 10 stages of 512 reads and a 7-cycle drain. The drain
    // guards no data hazard that this bench could see, so its length is checked here.
    localparam int CYCLES_EXPECTED = 3 + 10 * (512 + 7);

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [1:0]  owner_g1 = 2'd0;
    logic [1:0]  owner_g2 = 2'd0;
    logic        interp_write = 1'b0;
    logic [9:0]  interp_address = 10'd0;
    logic [31:0] interp_data_g1 = 32'd0;
    logic [31:0] interp_data_g2 = 32'd0;
    logic        fft_start = 1'b0;
    logic        fft_group = 1'b0;
    wire         fft_done;
    logic        read_request = 1'b0;
    logic        read_group = 1'b0;
    logic [9:0]  read_address = 10'd0;
    wire  [31:0] read_data;

    profile_banks dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .owner_g1       (owner_g1),
        .owner_g2       (owner_g2),
        .interp_write   (interp_write),
        .interp_address (interp_address),
        .interp_data_g1 (interp_data_g1),
        .interp_data_g2 (interp_data_g2),
        .fft_start      (fft_start),
        .fft_group      (fft_group),
        .fft_done       (fft_done),
        .read_request   (read_request),
        .read_group     (read_group),
        .read_address   (read_address),
        .read_data      (read_data)
    );

    always #4.1665 clk = ~clk;

    logic [31:0] input_image [0:CASES*2*POINTS-1];
    logic [31:0] expected_image [0:CASES*2*POINTS-1];

    int cycle = 0;
    int errors = 0;
    int checked = 0;
    int worst_cycles = 0;
    int cycles_min = 1 << 30;

    always @(posedge clk) cycle <= cycle + 1;

    // Watchdog
    initial begin
        #2ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

    // Inputs are driven and outputs sampled at the falling edge, away from the DUT's own edge.
    // Reader port: compare every word three cycles after its request
    logic [31:0] pending_expected [$];
    logic [9:0]  pending_address [$];
    int          pending_due [$];

    always @(negedge clk) begin
        if (pending_due.size() > 0 && pending_due[0] == cycle) begin
            checked++;
            if (read_data !== pending_expected[0]) begin
                errors++;
                if (errors <= 10)
                    $display("mismatch at address %0d: got %08x, expected %08x", pending_address[0], read_data, pending_expected[0]);
            end
            void'(pending_expected.pop_front());
            void'(pending_address.pop_front());
            void'(pending_due.pop_front());
        end
    end

    task automatic load_case(input int index);
        owner_g1 <= 2'd0;
        owner_g2 <= 2'd0;
        for (int a = 0; a < POINTS; a++) begin
            @(negedge clk);
            interp_write <= 1'b1;
            interp_address <= a[9:0];
            interp_data_g1 <= input_image[(index * 2) * POINTS + a];
            interp_data_g2 <= input_image[(index * 2 + 1) * POINTS + a];
        end
        @(negedge clk);
        interp_write <= 1'b0;
    endtask

    task automatic read_group_out(input int index, input int group);
        for (int d = 0; d < POINTS; d++) begin
            @(negedge clk);
            read_request <= 1'b1;
            read_group <= group[0];
            read_address <= d[9:0];
            pending_expected.push_back(expected_image[(index * 2 + group) * POINTS + d]);
            pending_address.push_back(d[9:0]);
            pending_due.push_back(cycle + 3);
        end
        @(negedge clk);
        read_request <= 1'b0;
    endtask

    task automatic run_transform(input int group, output int cycles);
        int start_cycle;
        @(negedge clk);
        fft_start <= 1'b1;
        fft_group <= group[0];
        start_cycle = cycle;
        @(negedge clk);
        fft_start <= 1'b0;
        forever begin
            @(negedge clk);
            if (fft_done) break;
        end
        cycles = cycle - start_cycle;
        @(negedge clk);
        if (fft_done) begin
            errors++;
            $display("fft_done longer than one cycle");
        end
    endtask

    initial begin
        string vectors;
        int cycles_g1;
        int cycles_g2;

        if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/unit_transform/vectors";
        $readmemh({vectors, "/transform_input.mem"}, input_image);
        $readmemh({vectors, "/transform_expected.mem"}, expected_image);
        if (^input_image[CASES*2*POINTS-1] === 1'bx || ^expected_image[CASES*2*POINTS-1] === 1'bx) begin
            $display("BENCH FAIL vectors missing under %s", vectors);
            $finish;
        end

        repeat (3) @(negedge clk);
        rst_n <= 1'b1;

        for (int index = 0; index < CASES; index++) begin
            load_case(index);

            owner_g1 <= 2'd1;
            run_transform(0, cycles_g1);

            // Group 1 is read out while group 2 is transformed, as in a run
            owner_g1 <= 2'd2;
            owner_g2 <= 2'd1;
            fork
                run_transform(1, cycles_g2);
                read_group_out(index, 0);
            join

            owner_g2 <= 2'd2;
            read_group_out(index, 1);
            repeat (4) @(negedge clk);

            $display("case %0d: group 1 %0d cycles, group 2 %0d cycles from fft_start to fft_done", index, cycles_g1, cycles_g2);
            worst_cycles = cycles_g1 > worst_cycles ? cycles_g1 : worst_cycles;
            worst_cycles = cycles_g2 > worst_cycles ? cycles_g2 : worst_cycles;
            cycles_min = cycles_g1 < cycles_min ? cycles_g1 : cycles_min;
            cycles_min = cycles_g2 < cycles_min ? cycles_g2 : cycles_min;
        end

        $display("%0d words checked, %0d mismatches", checked, errors);
        $display("FIGURE transform_cycles %0d", worst_cycles);
        if (checked != CASES * 2 * POINTS) begin
            $display("BENCH FAIL %0d words checked of %0d", checked, CASES * 2 * POINTS);
        end else if (errors != 0) begin
            $display("BENCH FAIL");
        end else if (worst_cycles > CYCLE_LIMIT) begin
            $display("BENCH FAIL transform takes %0d cycles, over %0d", worst_cycles, CYCLE_LIMIT);
        end else if (cycles_min != CYCLES_EXPECTED || worst_cycles != CYCLES_EXPECTED) begin
            $display("BENCH FAIL transform takes %0d to %0d cycles, expected %0d", cycles_min, worst_cycles, CYCLES_EXPECTED);
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
