// Profile banks of both groups with their port owners, the reader port, and the transform that also
// runs the separation pass. Every bank has its own read and write registers beside the macro, loaded
// through a mux by the group's owner, and its own DOUT register. A sample address a lies in bank
// parity(a) at word a[9:1].
module profile_banks (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [1:0]  owner_g1,
    input  wire [1:0]  owner_g2,

    input  wire        interp_write,
    input  wire        interp_group,
    input  wire [9:0]  interp_address,
    input  wire [31:0] interp_data,

    input  wire [1:0]  run_fft,
    input  wire [2:0]  run_pattern,

    input  wire        fft_start,
    input  wire [1:0]  fft_mode,
    output wire        fft_done,

    output wire        separation_valid,
    output wire [9:0]  separation_delay,
    output wire        separation_in_band,
    output wire [31:0] separation_g1,
    output wire [31:0] separation_g2,

    input  wire        read_request,
    input  wire        read_group,
    input  wire [9:0]  read_address,
    output wire [31:0] read_data
);

    localparam [1:0] OWNER_INTERPOLATOR = 2'd0;
    localparam [1:0] OWNER_TRANSFORM = 2'd1;
    localparam [1:0] OWNER_READER = 2'd2;

    // Mode constants of the run
    wire [19:0] ratio;
    wire [9:0]  delay_offset;
    wire [9:0]  band;

    mode_constants constants (
        .fft          (run_fft),
        .pattern      (run_pattern),
        .lane_length  (),
        .step         (),
        .ratio        (ratio),
        .delay_offset (delay_offset),
        .band         (band)
    );

    // Transform, bank index {group, parity}
    wire [3:0]  transform_read_enable;
    wire [8:0]  transform_read_word_p0;
    wire [8:0]  transform_read_word_p1;
    wire [3:0]  transform_write_enable;
    wire [8:0]  transform_write_word_p0;
    wire [8:0]  transform_write_word_p1;
    wire [31:0] transform_write_data_g1_p0;
    wire [31:0] transform_write_data_g1_p1;
    wire [31:0] transform_write_data_g2_p0;
    wire [31:0] transform_write_data_g2_p1;

    reg  [31:0] dout_g1_p0;
    reg  [31:0] dout_g1_p1;
    reg  [31:0] dout_g2_p0;
    reg  [31:0] dout_g2_p1;

    transform inverse_transform (
        .clk                (clk),
        .rst_n              (rst_n),
        .start              (fft_start),
        .start_mode         (fft_mode),
        .start_ratio        (ratio),
        .start_delay_offset (delay_offset),
        .start_band         (band),
        .done               (fft_done),
        .read_enable        (transform_read_enable),
        .read_word_p0       (transform_read_word_p0),
        .read_word_p1       (transform_read_word_p1),
        .read_data_g1_p0    (dout_g1_p0),
        .read_data_g1_p1    (dout_g1_p1),
        .read_data_g2_p0    (dout_g2_p0),
        .read_data_g2_p1    (dout_g2_p1),
        .write_enable       (transform_write_enable),
        .write_word_p0      (transform_write_word_p0),
        .write_word_p1      (transform_write_word_p1),
        .write_data_g1_p0   (transform_write_data_g1_p0),
        .write_data_g1_p1   (transform_write_data_g1_p1),
        .write_data_g2_p0   (transform_write_data_g2_p0),
        .write_data_g2_p1   (transform_write_data_g2_p1),
        .separation_valid   (separation_valid),
        .separation_delay   (separation_delay),
        .separation_in_band (separation_in_band),
        .separation_g1      (separation_g1),
        .separation_g2      (separation_g2)
    );

    // Port owners, bank index {group, parity}
    wire interp_parity = ^interp_address;
    wire read_parity = ^read_address;

    wire [3:0] transform_owns;
    wire [3:0] reader_hit;
    wire [3:0] interp_hit;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : ownership
            localparam [1:0] INDEX = bank;
            wire [1:0] owner = INDEX[1] ? owner_g2 : owner_g1;
            assign transform_owns[bank] = owner == OWNER_TRANSFORM;
            assign reader_hit[bank] = owner == OWNER_READER && read_request && read_group == INDEX[1] && read_parity == INDEX[0];
            assign interp_hit[bank] = owner == OWNER_INTERPOLATOR && interp_write && interp_group == INDEX[1] &&
                                      interp_parity == INDEX[0];
        end
    endgenerate

    // Bank input registers
    reg  [3:0]  bank_read_enable;
    reg  [3:0]  bank_write_enable;
    reg  [8:0]  read_word_g1_p0;
    reg  [8:0]  read_word_g1_p1;
    reg  [8:0]  read_word_g2_p0;
    reg  [8:0]  read_word_g2_p1;
    reg  [8:0]  write_word_g1_p0;
    reg  [8:0]  write_word_g1_p1;
    reg  [8:0]  write_word_g2_p0;
    reg  [8:0]  write_word_g2_p1;
    reg  [31:0] write_data_g1_p0;
    reg  [31:0] write_data_g1_p1;
    reg  [31:0] write_data_g2_p0;
    reg  [31:0] write_data_g2_p1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read_enable <= 4'd0;
            bank_write_enable <= 4'd0;
        end else begin
            bank_read_enable <= (transform_owns & transform_read_enable) | reader_hit;
            bank_write_enable <= (transform_owns & transform_write_enable) | interp_hit;
        end
    end

    always @(posedge clk) begin
        read_word_g1_p0 <= transform_owns[0] ? transform_read_word_p0 : read_address[9:1];
        read_word_g1_p1 <= transform_owns[1] ? transform_read_word_p1 : read_address[9:1];
        read_word_g2_p0 <= transform_owns[2] ? transform_read_word_p0 : read_address[9:1];
        read_word_g2_p1 <= transform_owns[3] ? transform_read_word_p1 : read_address[9:1];

        write_word_g1_p0 <= transform_owns[0] ? transform_write_word_p0 : interp_address[9:1];
        write_word_g1_p1 <= transform_owns[1] ? transform_write_word_p1 : interp_address[9:1];
        write_word_g2_p0 <= transform_owns[2] ? transform_write_word_p0 : interp_address[9:1];
        write_word_g2_p1 <= transform_owns[3] ? transform_write_word_p1 : interp_address[9:1];

        write_data_g1_p0 <= transform_owns[0] ? transform_write_data_g1_p0 : interp_data;
        write_data_g1_p1 <= transform_owns[1] ? transform_write_data_g1_p1 : interp_data;
        write_data_g2_p0 <= transform_owns[2] ? transform_write_data_g2_p0 : interp_data;
        write_data_g2_p1 <= transform_owns[3] ? transform_write_data_g2_p1 : interp_data;
    end

    // Macros
    wire [31:0] macro_data_g1_p0;
    wire [31:0] macro_data_g1_p1;
    wire [31:0] macro_data_g2_p0;
    wire [31:0] macro_data_g2_p1;

    sram_tp_512x32 bank_g1_p0 (
        .clk           (clk),
        .read_enable   (bank_read_enable[0]),
        .read_address  (read_word_g1_p0),
        .read_data     (macro_data_g1_p0),
        .write_enable  (bank_write_enable[0]),
        .write_address (write_word_g1_p0),
        .write_data    (write_data_g1_p0)
    );

    sram_tp_512x32 bank_g1_p1 (
        .clk           (clk),
        .read_enable   (bank_read_enable[1]),
        .read_address  (read_word_g1_p1),
        .read_data     (macro_data_g1_p1),
        .write_enable  (bank_write_enable[1]),
        .write_address (write_word_g1_p1),
        .write_data    (write_data_g1_p1)
    );

    sram_tp_512x32 bank_g2_p0 (
        .clk           (clk),
        .read_enable   (bank_read_enable[2]),
        .read_address  (read_word_g2_p0),
        .read_data     (macro_data_g2_p0),
        .write_enable  (bank_write_enable[2]),
        .write_address (write_word_g2_p0),
        .write_data    (write_data_g2_p0)
    );

    sram_tp_512x32 bank_g2_p1 (
        .clk           (clk),
        .read_enable   (bank_read_enable[3]),
        .read_address  (read_word_g2_p1),
        .read_data     (macro_data_g2_p1),
        .write_enable  (bank_write_enable[3]),
        .write_address (write_word_g2_p1),
        .write_data    (write_data_g2_p1)
    );

    // DOUT registers at the macro pins
    always @(posedge clk) begin
        dout_g1_p0 <= macro_data_g1_p0;
        dout_g1_p1 <= macro_data_g1_p1;
        dout_g2_p0 <= macro_data_g2_p0;
        dout_g2_p1 <= macro_data_g2_p1;
    end

    // Reader port, data three cycles after the request
    reg [1:0] reader_bank_address;
    reg [1:0] reader_bank_read;
    reg [1:0] reader_bank_dout;

    always @(posedge clk) begin
        reader_bank_address <= {read_group, read_parity};
        reader_bank_read <= reader_bank_address;
        reader_bank_dout <= reader_bank_read;
    end

    assign read_data = reader_bank_dout == 2'd0 ? dout_g1_p0
                     : reader_bank_dout == 2'd1 ? dout_g1_p1
                     : reader_bank_dout == 2'd2 ? dout_g2_p0
                     : dout_g2_p1;

    // Butterfly loop check. A transform write sampled by a bank must follow the transform read of the
    // same butterfly by exactly 7 edges. Only the assertion uses these flags.
    reg       transform_read_held;
    reg       transform_write_held;
    reg [6:0] transform_read_history;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transform_read_held <= 1'b0;
            transform_write_held <= 1'b0;
            transform_read_history <= 7'd0;
        end else begin
            transform_read_held <= |(transform_owns & transform_read_enable);
            transform_write_held <= |(transform_owns & transform_write_enable);
            transform_read_history <= {transform_read_history[5:0], transform_read_held};
        end
    end

    // An interpolator write must find its group's banks still with the interpolator. Pass O ends
    // thousands of cycles before transform O takes the group 2 banks, and this would catch it if not.
    wire interp_owner = interp_group ? owner_g2 == OWNER_INTERPOLATOR : owner_g1 == OWNER_INTERPOLATOR;

    always @(posedge clk) begin
        assert (transform_write_held == transform_read_history[6]);
        assert (!(interp_write && !interp_owner));
    end

endmodule
