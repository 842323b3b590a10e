// Four-state reset check of tlde: no control output may be X or Z once the resets have acted
`timescale 1ns/1ps

module reset_tb;

    localparam RESET_CFG_CYCLES = 5;
    localparam RESET_ACT_EDGES = 4;
    localparam CHECK_DSP_CYCLES = 48;
    localparam CHECK_CFG_CYCLES = 20;
    localparam REPORT_LIMIT = 10;

    reg clk_dsp = 1'b0;
    reg clk_cfg = 1'b0;
    reg rst_dsp_n = 1'b0;
    reg rst_cfg_n = 1'b0;

    wire        dm_ready;
    wire        res_valid;
    wire [63:0] res_data;
    wire        res_last;
    wire        cfg_ack;
    wire [31:0] cfg_rdata;
    wire [7:0]  scan_out;

    tlde dut (
        .clk_dsp         (clk_dsp),
        .rst_dsp_n       (rst_dsp_n),
        .clk_cfg         (clk_cfg),
        .rst_cfg_n       (rst_cfg_n),
        .dm_valid        (1'b0),
        .dm_ready        (dm_ready),
        .dm_re           (12'd0),
        .dm_im           (12'd0),
        .dm_carrier      (13'd0),
        .dm_symbol_first (1'b0),
        .dm_symbol_last  (1'b0),
        .dm_frame_first  (1'b0),
        .dm_pn           (1'b0),
        .res_valid       (res_valid),
        .res_ready       (1'b1),
        .res_data        (res_data),
        .res_last        (res_last),
        .cfg_req         (1'b0),
        .cfg_we          (1'b0),
        .cfg_addr        (16'd0),
        .cfg_wdata       (32'd0),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (8'd0),
        .scan_out        (scan_out)
    );

    // Clocks
    // The 8.333 ns period is split 4.166 + 4.167 to stay exact at 1 ps. clk_cfg starts 3.7 ns late so
    // that the edges of the two clocks never line up in the window.
    always begin
        #4.166 clk_dsp = 1'b1;
        #4.167 clk_dsp = 1'b0;
    end

    initial begin
        #3.7;
        forever begin
            #10 clk_cfg = ~clk_cfg;
        end
    end

    // Reset sequence
    integer dsp_edges = 0;
    integer cfg_edges = 0;
    integer dsp_release_edge = -1;
    integer cfg_release_edge = -1;

    always @(posedge clk_dsp) dsp_edges <= dsp_edges + 1;
    always @(posedge clk_cfg) cfg_edges <= cfg_edges + 1;

    initial begin
        repeat (RESET_CFG_CYCLES) @(posedge clk_cfg);
        @(negedge clk_dsp);
        rst_dsp_n = 1'b1;
        dsp_release_edge = dsp_edges;
        $display("rst_dsp_n released at %0.3f ns after %0d clk_dsp cycles", $realtime, dsp_edges);
    end

    initial begin
        repeat (RESET_CFG_CYCLES) @(posedge clk_cfg);
        @(negedge clk_cfg);
        @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
        cfg_release_edge = cfg_edges;
        $display("rst_cfg_n released at %0.3f ns after %0d clk_cfg cycles", $realtime, cfg_edges);
    end

    // Sampling windows
    // A window opens once the reset pin has been low for the three synchroniser edges and the core
    // stage, and closes CHECK cycles after the release.
    wire dsp_window = dsp_edges >= RESET_ACT_EDGES
                   && (dsp_release_edge < 0 || dsp_edges < dsp_release_edge + CHECK_DSP_CYCLES);
    wire cfg_window = cfg_edges >= RESET_ACT_EDGES
                   && (cfg_release_edge < 0 || cfg_edges < cfg_release_edge + CHECK_CFG_CYCLES);
    wire dsp_in_reset = dsp_release_edge < 0;

    // Assertions in the RTL see X until the core reset lands, so the make target fails only on those
    // that fire after this time.
    initial begin
        wait (dsp_edges == RESET_ACT_EDGES);
        $display("checks open at %0d ps", $rtoi($realtime * 1000.0));
    end
    wire cfg_in_reset = cfg_release_edge < 0;

    integer errors = 0;
    integer dsp_samples = 0;
    integer cfg_samples = 0;

    task report_error(input string message);
        begin
            errors = errors + 1;
            if (errors <= REPORT_LIMIT) begin
                $display("ERROR %0.3f ns: %0s", $realtime, message);
            end
        end
    endtask

    // Control outputs on clk_dsp
    always @(negedge clk_dsp) begin
        if (dsp_window) begin
            dsp_samples = dsp_samples + 1;
            if ($isunknown(dm_ready)) begin
                report_error($sformatf("dm_ready = %b", dm_ready));
            end
            if ($isunknown(res_valid)) begin
                report_error($sformatf("res_valid = %b", res_valid));
            end
            if ($isunknown(res_last)) begin
                report_error($sformatf("res_last = %b", res_last));
            end
            if ($isunknown(scan_out)) begin
                report_error($sformatf("scan_out = %b", scan_out));
            end
            if (dsp_in_reset && (dm_ready === 1'b1 || res_valid === 1'b1)) begin
                report_error($sformatf("port open in reset, dm_ready %b res_valid %b", dm_ready, res_valid));
            end
        end
    end

    // Control outputs on clk_cfg
    always @(negedge clk_cfg) begin
        if (cfg_window) begin
            cfg_samples = cfg_samples + 1;
            if ($isunknown(cfg_ack)) begin
                report_error($sformatf("cfg_ack = %b", cfg_ack));
            end
            if (cfg_in_reset && cfg_ack === 1'b1) begin
                report_error($sformatf("cfg_ack = %b in reset", cfg_ack));
            end
        end
    end

    // Data outputs, reported only
    // cfg_rdata has no reset and loads only when an access completes, so it stays X here.
    integer res_data_unknown = 0;
    integer cfg_rdata_unknown = 0;

    always @(negedge clk_dsp) begin
        if (dsp_window && $isunknown(res_data)) begin
            res_data_unknown = res_data_unknown + 1;
        end
    end

    always @(negedge clk_cfg) begin
        if (cfg_window && $isunknown(cfg_rdata)) begin
            cfg_rdata_unknown = cfg_rdata_unknown + 1;
        end
    end

    // Verdict
    initial begin
        wait (dsp_release_edge >= 0 && cfg_release_edge >= 0);
        wait (dsp_edges >= dsp_release_edge + CHECK_DSP_CYCLES && cfg_edges >= cfg_release_edge + CHECK_CFG_CYCLES);
        #1;

        $display("control outputs checked on %0d clk_dsp and %0d clk_cfg samples", dsp_samples, cfg_samples);
        $display("final dm_ready %b res_valid %b res_last %b cfg_ack %b scan_out %b",
                 dm_ready, res_valid, res_last, cfg_ack, scan_out);
        $display("info: res_data unknown in %0d of %0d samples, final %h", res_data_unknown, dsp_samples, res_data);
        $display("info: cfg_rdata unknown in %0d of %0d samples, final %h (no reset, loads on the first access)",
                 cfg_rdata_unknown, cfg_samples, cfg_rdata);

        if (dsp_samples == 0 || cfg_samples == 0) begin
            report_error("no samples taken");
        end

        if (errors == 0) begin
            $display("FOUR-STATE PASS");
        end else begin
            $display("FOUR-STATE FAIL %0d errors", errors);
        end
        $finish(0);
    end

    // Watchdog
    initial begin
        #5000;
        $display("FOUR-STATE FAIL watchdog at %0.3f ns", $realtime);
        $finish(0);
    end

endmodule
