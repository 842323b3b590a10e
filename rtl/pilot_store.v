// Pilot store: four single-port macros holding the two latest pilots of every stored grid carrier.
// Grid carrier i lives in macro i mod 4, word i >> 2, and each pilot writes one half of the word
// through the bit mask. The interpolator's reads take the port whenever they come. A combiner write
// waits in the one pending register while the port is taken, while pass E has not yet read its word,
// or while it would overwrite a lane O pilot that pass O has not yet read, and the combiner sees that
// as back-pressure.
module pilot_store (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         write_valid,
    output wire         write_ready,
    input  wire         write_enable,
    input  wire         write_mark,
    input  wire [10:0]  write_index,
    input  wire         write_half,
    input  wire [31:0]  write_data,
    output reg          write_landed,

    input  wire         read_request,
    input  wire [8:0]   read_word,
    output reg  [255:0] read_data,
    input  wire         interp_active,
    input  wire [9:0]   interp_words_done,
    input  wire         odd_pending
);

    // Pending write
    reg        pending_valid;
    reg        pending_enable;
    reg        pending_mark;
    reg [10:0] pending_index;
    reg        pending_half;
    reg [31:0] pending_data;

    // Writes stop for three cycles after a marked write lands, which covers the gap between the
    // trigger and interp_active. The run engine must start the interpolator within two cycles of it.
    reg [1:0] hold_count;

    wire [8:0] pending_word = pending_index[10:2];
    wire       word_unread = interp_active && {1'b0, pending_word} >= interp_words_done;

    // Lane O reads odd indices only, and every odd index needs both halves, because l_L + 1 is even and
    // so only even indices have a previous pilot of weight 0. While pass E runs, lane O has read nothing.
    wire       odd_unread = odd_pending && pending_index[0] &&
                            (interp_active || {1'b0, pending_word} >= interp_words_done);
    wire       port_free = !read_request && hold_count == 2'd0 && !word_unread && !odd_unread;
    wire       issue = pending_valid && (!pending_enable || port_free);
    wire       issue_write = issue && pending_enable;

    assign write_ready = !pending_valid || issue;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            pending_enable <= 1'b0;
            pending_mark <= 1'b0;
        end else if (write_ready) begin
            pending_valid <= write_valid;
            pending_enable <= write_enable;
            pending_mark <= write_mark;
        end
    end

    always @(posedge clk) begin
        if (write_ready && write_valid) begin
            pending_index <= write_index;
            pending_half <= write_half;
            pending_data <= write_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_landed <= 1'b0;
            hold_count <= 2'd0;
        end else begin
            write_landed <= issue && pending_mark;
            if (issue && pending_mark)
                hold_count <= 2'd3;
            else if (hold_count != 2'd0)
                hold_count <= hold_count - 2'd1;
        end
    end

    // Macro ports
    wire [8:0]  address = read_request ? read_word : pending_word;
    wire [63:0] macro_data = {pending_data, pending_data};
    wire [63:0] macro_mask = pending_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    wire [3:0]  macro_write;
    wire [255:0] macro_read_data;

    assign macro_write[0] = issue_write && pending_index[1:0] == 2'd0;
    assign macro_write[1] = issue_write && pending_index[1:0] == 2'd1;
    assign macro_write[2] = issue_write && pending_index[1:0] == 2'd2;
    assign macro_write[3] = issue_write && pending_index[1:0] == 2'd3;

    sram_sp_512x64 store_0 (
        .clk        (clk),
        .enable     (read_request | macro_write[0]),
        .write      (macro_write[0]),
        .address    (address),
        .write_data (macro_data),
        .write_mask (macro_mask),
        .read_data  (macro_read_data[63:0])
    );

    sram_sp_512x64 store_1 (
        .clk        (clk),
        .enable     (read_request | macro_write[1]),
        .write      (macro_write[1]),
        .address    (address),
        .write_data (macro_data),
        .write_mask (macro_mask),
        .read_data  (macro_read_data[127:64])
    );

    sram_sp_512x64 store_2 (
        .clk        (clk),
        .enable     (read_request | macro_write[2]),
        .write      (macro_write[2]),
        .address    (address),
        .write_data (macro_data),
        .write_mask (macro_mask),
        .read_data  (macro_read_data[191:128])
    );

    sram_sp_512x64 store_3 (
        .clk        (clk),
        .enable     (read_request | macro_write[3]),
        .write      (macro_write[3]),
        .address    (address),
        .write_data (macro_data),
        .write_mask (macro_mask),
        .read_data  (macro_read_data[255:192])
    );

    // DOUT register
    reg read_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_pending <= 1'b0;
        else
            read_pending <= read_request;
    end

    always @(posedge clk) begin
        if (read_pending)
            read_data <= macro_read_data;
    end

    // Interlock check at the macro pins
    wire odd_macro_write = macro_write[1] || macro_write[3];

    always @(posedge clk) begin
        assert (!(interp_active && macro_write != 4'd0 && {1'b0, address} >= interp_words_done));
        assert (!(odd_pending && odd_macro_write && (interp_active || {1'b0, address} >= interp_words_done)));
    end

endmodule
