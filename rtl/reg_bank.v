// Register bank on clk_dsp, written and read by the accesses that the port crossing serves.
// Each access is one cycle. A read loads the read data register, which keeps its value until
// the next access, and a write loads it with 0. The transmitter tables sit on gated clocks.
module reg_bank #(
    parameter PEAK_DEPTH = 12
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       scan_en,

    input  wire                       access,
    input  wire                       access_write,
    input  wire [15:2]                access_address,
    input  wire [31:0]                access_data,
    output reg  [31:0]                read_data,

    output reg                        control_enable,
    output reg  [1:0]                 control_fft,
    output reg  [2:0]                 control_pattern,
    output reg  [31:0]                level_threshold,
    output reg  [7:0]                 txid_threshold,
    output wire [271:0]               table_g1,
    output wire [271:0]               table_g2,

    input  wire                       status_busy,
    input  wire                       frame_valid,
    input  wire [1:0]                 frame_fft,
    input  wire [2:0]                 frame_pattern,
    input  wire [15:0]                run_count,
    input  wire [15:0]                drop_count,
    input  wire [15:0]                overrun_count,
    output wire                       drop_clear,
    output wire                       overrun_clear,

    output wire                       list_read,
    output wire                       list_group,
    output wire [3:0]                 list_index,
    input  wire                       list_valid,
    input  wire                       list_confirmed,
    input  wire [3:0]                 list_slot,
    input  wire [9:0]                 list_delay,
    input  wire [31:0]                list_level
);

    localparam [7:0] VERSION = 8'd1;
    localparam [7:0] DEPTH = PEAK_DEPTH;

    wire        write = access && access_write;
    wire        page_common = access_address[15:8] == 8'h00;
    wire        page_table = access_address[15:7] == 9'b0000_0001_0;
    reg  [31:0] read_value;

    // Common registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_enable <= 1'b0;
            control_fft <= 2'd0;
            control_pattern <= 3'd0;
            level_threshold <= 32'd0;
            txid_threshold <= 8'd12;
        end else if (write && page_common) begin
            case (access_address[7:2])
                6'h01: begin
                    control_enable <= access_data[0];
                    control_fft <= access_data[2:1];
                    control_pattern <= access_data[6:4];
                end
                6'h03: level_threshold <= access_data;
                6'h04: txid_threshold <= access_data[7:0];
                default: ;
            endcase
        end
    end

    assign drop_clear = write && page_common && access_address[7:2] == 6'h06;
    assign overrun_clear = write && page_common && access_address[7:2] == 6'h07;

    // Transmitter tables, 32 entries of enable and chips
    genvar entry;
    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : table_entry
            wire        entry_clk;
            reg         enable;
            reg  [15:0] chips;

            clock_gate gate (
                .clk         (clk),
                .enable      (write && page_table && access_address[6:2] == entry),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    enable <= 1'b0;
                    chips <= 16'd0;
                end else begin
                    enable <= access_data[31];
                    chips <= access_data[15:0];
                end
            end

            if (entry < 16) begin : group_1
                assign table_g1[entry*17 +: 17] = {enable, chips};
            end else begin : group_2
                assign table_g2[(entry-16)*17 +: 17] = {enable, chips};
            end
        end
    endgenerate

    // List read-back through the result stream's entry selection
    wire        list_hit = access_address[15:9] == 7'b0000_001 && access_address[7:3] < PEAK_DEPTH;
    wire [31:0] list_word = access_address[2] ? {list_valid, list_confirmed, list_slot, 16'd0, list_delay}
                                              : list_level;

    assign list_read = access && !access_write && list_hit;
    assign list_group = access_address[8];
    assign list_index = access_address[6:3];

    genvar index;

    // Read selection, an AND-OR over every mapped word
    wire [31:0] common_word [0:7];
    wire [31:0] table_word [0:31];

    assign common_word[0] = {16'h544C, VERSION, DEPTH};
    assign common_word[1] = {25'd0, control_pattern, 1'b0, control_fft, control_enable};
    assign common_word[2] = {25'd0, frame_pattern, frame_fft, frame_valid, status_busy};
    assign common_word[3] = level_threshold;
    assign common_word[4] = {24'd0, txid_threshold};
    assign common_word[5] = {16'd0, run_count};
    assign common_word[6] = {16'd0, drop_count};
    assign common_word[7] = {16'd0, overrun_count};

    generate
        for (index = 0; index < 16; index = index + 1) begin : table_word_split
            assign table_word[index] = {table_g1[index*17 + 16], 15'd0, table_g1[index*17 +: 16]};
            assign table_word[index + 16] = {table_g2[index*17 + 16], 15'd0, table_g2[index*17 +: 16]};
        end
    endgenerate

    integer word;

    always @(*) begin
        read_value = 32'd0;
        for (word = 0; word < 8; word = word + 1) begin
            if (access_address[15:2] == word[13:0]) begin
                read_value = read_value | common_word[word];
            end
        end
        for (word = 0; word < 32; word = word + 1) begin
            if (access_address[15:2] == 14'h040 + word[13:0]) begin
                read_value = read_value | table_word[word];
            end
        end
        if (list_hit) begin
            read_value = read_value | list_word;
        end
    end

    always @(posedge clk) begin
        if (access) begin
            read_data <= access_write ? 32'd0 : read_value;
        end
    end

endmodule
