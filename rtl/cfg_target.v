// Register port, clk_dsp half of the four-phase crossing.
// The request level is synchronized, and each request is served once with a one-cycle access
// pulse. The acknowledge level then stays high until the request level has fallen.
module cfg_target (
    input  wire clk,
    input  wire rst_n,
    input  wire request_level,
    output wire access,
    output reg  acknowledge_level
);

    wire request_sync;
    reg  running;

    // The request synchronizer and the acknowledge level have no reset, so they carry an access
    // through a clk_dsp reset. One not yet served is served after it, and one served just before
    // it is acknowledged and never served again. Both are cleared by the request level falling,
    // which a clk_cfg reset forces.
    sync_2ff request_synchronizer (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (request_level),
        .q     (request_sync)
    );

    // No access while the registers are in reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else begin
            running <= 1'b1;
        end
    end

    assign access = request_sync && !acknowledge_level && running;

    always @(posedge clk) begin
        if (!request_sync) begin
            acknowledge_level <= 1'b0;
        end else if (access) begin
            acknowledge_level <= 1'b1;
        end
    end

endmodule
