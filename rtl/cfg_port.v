// Register port, clk_cfg half of the four-phase crossing.
// A request seen at the pins is captured into held fields, and a request level goes to clk_dsp.
// When the synchronized acknowledge comes back, cfg_ack rises with the read data and the request
// level falls at once. cfg_ack falls after the processor drops cfg_req, and the next request is
// only captured once the clk_dsp side has dropped its acknowledge.
module cfg_port (
    input  wire        clk,
    input  wire        port_rst_n,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        cfg_req,
    input  wire        cfg_we,
    // Byte address, the two low bits are not decoded
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] cfg_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0] cfg_wdata,
    output reg         cfg_ack,
    output reg  [31:0] cfg_rdata,

    output reg         request_level,
    output reg         held_write,
    output reg  [15:2] held_address,
    output reg  [31:0] held_data,
    input  wire        acknowledge_level,
    input  wire [31:0] read_data
);

    reg        request_pin;
    reg        write_pin;
    reg [15:2] address_pin;
    reg [31:0] data_pin;
    wire       acknowledge_sync;
    wire       capture;
    wire       complete;
    wire       held_clk;

    // Pin registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_pin <= 1'b0;
        end else begin
            request_pin <= cfg_req;
        end
    end

    always @(posedge clk) begin
        write_pin <= cfg_we;
        address_pin <= cfg_addr[15:2];
        data_pin <= cfg_wdata;
    end

    // Acknowledge from clk_dsp
    sync_2ff acknowledge_synchronizer (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (acknowledge_level),
        .q     (acknowledge_sync)
    );

    // A clk_dsp acknowledge left over from an access cut short by our own reset keeps
    // acknowledge_sync high, so waiting for it low also covers the first access after a reset.
    assign capture = request_pin && !request_level && !cfg_ack && !acknowledge_sync;
    assign complete = request_level && acknowledge_sync;

    // Held fields
    clock_gate held_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_write <= write_pin;
        held_address <= address_pin;
        held_data <= data_pin;
    end

    // Request level
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_level <= 1'b0;
        end else if (capture) begin
            request_level <= 1'b1;
        end else if (complete) begin
            request_level <= 1'b0;
        end
    end

    // Acknowledge and read data at the pins
    always @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            cfg_ack <= 1'b0;
        end else if (complete) begin
            cfg_ack <= 1'b1;
        end else if (!request_pin) begin
            cfg_ack <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (complete) begin
            cfg_rdata <= read_data;
        end
    end

endmodule
