// Scan shift through every chain of the tlde netlist
`timescale 1ns/1ps

module scan_shift_sim;

    localparam integer CHAINS = 8;
    localparam integer WINDOW = 512;
    localparam integer MAXIMUM = 8192;

    reg        clk = 1'b0;
    reg        scan_en = 1'b1;
    reg        scan_mode = 1'b1;
    reg  [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    integer length [0:CHAINS-1];
    reg     pattern [0:CHAINS-1][0:MAXIMUM-1];
    integer longest;
    integer checked;
    integer errors;
    reg [31:0] state;

    tlde dut (
        .clk_dsp         (clk),
        .rst_dsp_n       (1'b1),
        .clk_cfg         (clk),
        .rst_cfg_n       (1'b1),
        .dm_valid        (1'b0),
        .dm_ready        (),
        .dm_re           (12'd0),
        .dm_im           (12'd0),
        .dm_carrier      (13'd0),
        .dm_symbol_first (1'b0),
        .dm_symbol_last  (1'b0),
        .dm_frame_first  (1'b0),
        .dm_pn           (1'b0),
        .res_valid       (),
        .res_ready       (1'b0),
        .res_data        (),
        .res_last        (),
        .cfg_req         (1'b0),
        .cfg_we          (1'b0),
        .cfg_addr        (16'd0),
        .cfg_wdata       (32'd0),
        .cfg_ack         (),
        .cfg_rdata       (),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // Shift clock, 25 MHz on both roots
    always #20 clk = ~clk;

    initial begin
        longest = 0;
        for (int i = 0; i < CHAINS; i++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i])) begin
                $display("SCAN SHIFT FAIL: no length for chain %0d", i);
                $finish;
            end
            if (length[i] < 1 || length[i] + WINDOW > MAXIMUM) begin
                $display("SCAN SHIFT FAIL: chain %0d length %0d out of range", i, length[i]);
                $finish;
            end
            if (length[i] > longest) longest = length[i];
        end

        // Own pseudo-random pattern for each chain
        state = 32'h1d872b41;
        for (int i = 0; i < CHAINS; i++) begin
            for (int k = 0; k < MAXIMUM; k++) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
                pattern[i][k] = state[7];
            end
        end

        // In functional mode the outputs stay low whatever the chains hold
        scan_en = 1'b0;
        scan_mode = 1'b0;
        #1;
        errors = 0;
        if (scan_out !== 8'd0) begin
            $display("scan_out is %b with scan_en low", scan_out);
            errors = errors + 1;
        end
        scan_en = 1'b1;
        scan_mode = 1'b1;

        // Shift: the bit that enters before edge t must leave before edge t + length
        checked = 0;
        for (int t = 0; t < longest + WINDOW; t++) begin
            @(negedge clk);
            for (int i = 0; i < CHAINS; i++) begin
                if (t >= length[i] && t < length[i] + WINDOW) begin
                    checked = checked + 1;
                    if (scan_out[i] !== pattern[i][t - length[i]]) begin
                        if (errors < 10) begin
                            $display("chain %0d: bit %0d left at cycle %0d as %b, expected %b",
                                     i, t - length[i], t, scan_out[i], pattern[i][t - length[i]]);
                        end
                        errors = errors + 1;
                    end
                end
                scan_in[i] = pattern[i][t];
            end
        end

        if (errors == 0) begin
            $display("SCAN SHIFT PASS: %0d chains, lengths %0d %0d %0d %0d %0d %0d %0d %0d, %0d bits checked",
                     CHAINS, length[0], length[1], length[2], length[3], length[4], length[5], length[6], length[7],
                     checked);
        end else begin
            $display("SCAN SHIFT FAIL: %0d of %0d bits wrong", errors, checked);
        end
        $finish;
    end

endmodule

// Integrated clock gate of the kit, which the Liberty reader leaves out
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always_latch begin
        if (!CLK) enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule
