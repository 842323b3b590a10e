// Result words of one run on the 64-bit valid/ready port.
// start_g1 releases the header and group 1's list, start_g2 group 2's list, whose last word carries
// res_last. A word source walks the lists into an output register with a one-word skid buffer behind it.
// res_ready comes straight from the pin into the load enables of those two registers, while the source
// only sees whether the skid buffer is free, which is a register. The entry selection also serves the
// register bank's list reads, and a read takes it for its one cycle while the source waits.
module result_stream #(
    parameter PEAK_DEPTH = 12
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     port_rst_n,

    input  wire                     start_g1,
    input  wire                     start_g2,
    input  wire [15:0]              run_number,
    input  wire [11:0]              run_symbol,
    input  wire [1:0]               run_fft,
    input  wire [2:0]               run_pattern,

    input  wire [PEAK_DEPTH-1:0]    list_valid_g1,
    input  wire [PEAK_DEPTH*10-1:0] list_delay_g1,
    input  wire [PEAK_DEPTH*32-1:0] list_level_g1,
    input  wire [PEAK_DEPTH-1:0]    list_confirmed_g1,
    input  wire [PEAK_DEPTH*4-1:0]  list_slot_g1,
    input  wire [PEAK_DEPTH-1:0]    list_valid_g2,
    input  wire [PEAK_DEPTH*10-1:0] list_delay_g2,
    input  wire [PEAK_DEPTH*32-1:0] list_level_g2,
    input  wire [PEAK_DEPTH-1:0]    list_confirmed_g2,
    input  wire [PEAK_DEPTH*4-1:0]  list_slot_g2,

    input  wire                     read_request,
    input  wire                     read_group,
    input  wire [3:0]               read_index,
    output reg                      read_valid,
    output reg                      read_confirmed,
    output reg  [3:0]               read_slot,
    output reg  [9:0]               read_delay,
    output reg  [31:0]              read_level,

    output reg                      res_valid,
    output reg  [63:0]              res_data,
    output reg                      res_last,
    input  wire                     res_ready,

    output reg                      holding,
    output wire                     finished
);

    // Word source
    reg       sending_header;
    reg       sending_group2;
    reg       group2_released;
    reg       source_open;
    reg [3:0] entry;
    reg       skid_valid;

    wire source_valid = source_open && (!sending_group2 || group2_released);
    // A register read of a list owns the entry selection in its cycle, so the source waits
    wire source_fire = source_valid && !skid_valid && !read_request;
    wire source_last = sending_group2 && entry == PEAK_DEPTH - 1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending_header <= 1'b0;
            sending_group2 <= 1'b0;
            group2_released <= 1'b0;
            source_open <= 1'b0;
            entry <= 4'd0;
        end else begin
            if (start_g1) begin
                sending_header <= 1'b1;
                sending_group2 <= 1'b0;
                source_open <= 1'b1;
                entry <= 4'd0;
            end else if (source_fire) begin
                if (sending_header) begin
                    sending_header <= 1'b0;
                end else if (entry == PEAK_DEPTH - 1) begin
                    sending_group2 <= 1'b1;
                    source_open <= !sending_group2;
                    entry <= 4'd0;
                end else begin
                    entry <= entry + 4'd1;
                end
            end

            if (start_g1) begin
                group2_released <= 1'b0;
            end else if (start_g2) begin
                group2_released <= 1'b1;
            end
        end
    end

    // Source word
    localparam [4:0] DEPTH_FIELD = PEAK_DEPTH;

    wire [63:0] header_word = {4'hA, run_number, run_symbol, run_fft, run_pattern, DEPTH_FIELD, 22'd0};

    // Entry selection, shared with the register bank's list reads
    wire       select_group = read_request ? read_group : sending_group2;
    wire [3:0] select_index = read_request ? read_index : entry;

    integer n;

    // An AND-OR over both lists maps to fewer cells than an indexed select
    always @(*) begin
        read_valid = 1'b0;
        read_confirmed = 1'b0;
        read_slot = 4'd0;
        read_delay = 10'd0;
        read_level = 32'd0;
        for (n = 0; n < PEAK_DEPTH; n = n + 1) begin
            if (!select_group && select_index == n[3:0]) begin
                read_valid = read_valid | list_valid_g1[n];
                read_confirmed = read_confirmed | list_confirmed_g1[n];
                read_slot = read_slot | list_slot_g1[n*4 +: 4];
                read_delay = read_delay | list_delay_g1[n*10 +: 10];
                read_level = read_level | list_level_g1[n*32 +: 32];
            end
            if (select_group && select_index == n[3:0]) begin
                read_valid = read_valid | list_valid_g2[n];
                read_confirmed = read_confirmed | list_confirmed_g2[n];
                read_slot = read_slot | list_slot_g2[n*4 +: 4];
                read_delay = read_delay | list_delay_g2[n*10 +: 10];
                read_level = read_level | list_level_g2[n*32 +: 32];
            end
        end
    end

    wire [3:0]  group_field = sending_group2 ? 4'h2 : 4'h1;
    wire [63:0] entry_word = {group_field, read_valid, read_confirmed, read_slot, 12'd0, read_delay, read_level};

    wire [63:0] source_word = sending_header ? header_word : entry_word;

    // Output register and skid buffer
    wire output_load = res_ready || !res_valid;

    reg [63:0] skid_data;
    reg        skid_last;

    always @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            res_valid <= 1'b0;
        end else if (output_load) begin
            res_valid <= skid_valid || source_fire;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_data <= 64'd0;
            res_last <= 1'b0;
            skid_valid <= 1'b0;
            skid_data <= 64'd0;
            skid_last <= 1'b0;
        end else if (output_load) begin
            skid_valid <= 1'b0;
            res_last <= skid_valid ? skid_last : source_fire && source_last;
            if (skid_valid) begin
                res_data <= skid_data;
            end else if (source_fire) begin
                res_data <= source_word;
            end
        end else if (source_fire) begin
            skid_valid <= 1'b1;
            skid_data <= source_word;
            skid_last <= source_last;
        end
    end

    // Run status
    assign finished = res_valid && res_ready && res_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holding <= 1'b0;
        end else if (start_g1) begin
            holding <= 1'b1;
        end else if (finished) begin
            holding <= 1'b0;
        end
    end

endmodule
