// Reset synchronizer, asserted and released on its own clock
module reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    input  wire scan_mode,
    output wire reset_out_n
);

    reg [2:0] stages;

    // Assertion also waits for the clock, so a glitch on the pin never reaches the ports mid-transfer
    always @(posedge clk) begin
        stages <= {stages[1:0], reset_in_n};
    end

    assign reset_out_n = scan_mode ? reset_in_n : stages[2];

endmodule
