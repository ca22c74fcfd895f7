// Image pixel fetch

module fsc_image_fetch #(
    parameter LANES = 3
) (
    input clk,
    input rst_n,
    input scan_en,

    input band_start,
    input band_abort,
    input [1:0] band_ring_active,
    input [1:0] band_ring_half,

    input img_wr_valid,
    output img_wr_ready,
    input img_wr_ring,
    input [31:0] img_wr_pixel,

    input read_valid,
    input read_ring,
    input [8:0] read_slot,
    input read_half,
    input read_odd,
    output [LANES*32-1:0] read_pixels,

    output [15:0] ring0_written,
    output [15:0] ring1_written,

    input commit_advance,
    input commit_odd,
    input commit_last
);

    // Band settings
    reg [1:0] ring_active;
    reg [1:0] ring_half;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_active <= 2'b00;
            ring_half <= 2'b00;
        end else if (band_start) begin
            ring_active <= band_ring_active;
            ring_half <= band_ring_half;
        end
    end

    // Ring pointers
    reg [15:0] written0;
    reg [15:0] written1;
    reg [9:0] fill0;
    reg [9:0] fill1;

    wire write_fire;
    wire write0;
    wire write1;
    wire free0;
    wire free1;

    reg read_pending;

    assign img_wr_ready = !read_pending && !band_start && !band_abort && !(img_wr_ring ? fill1[9] : fill0[9]);
    assign write_fire = img_wr_valid && img_wr_ready;
    assign write0 = write_fire && !img_wr_ring;
    assign write1 = write_fire && img_wr_ring;

    // Free a pixel once its last page pixel is committed
    assign free0 = commit_advance && ring_active[0] && (!ring_half[0] || commit_odd || commit_last);
    assign free1 = commit_advance && ring_active[1] && (!ring_half[1] || commit_odd || commit_last);

    // Clock each write count at a band's start or abort and at its ring's writes
    wire written0_clock;
    wire written1_clock;

    fsc_clock_gate u_written0_gate (
        .clk(clk),
        .enable(band_start || band_abort || write0),
        .scan_en(scan_en),
        .gclk(written0_clock)
    );

    fsc_clock_gate u_written1_gate (
        .clk(clk),
        .enable(band_start || band_abort || write1),
        .scan_en(scan_en),
        .gclk(written1_clock)
    );

    always @(posedge written0_clock or negedge rst_n) begin
        if (!rst_n) begin
            written0 <= 16'd0;
        end else if (band_start || band_abort) begin
            written0 <= 16'd0;
        end else begin
            written0 <= written0 + 16'd1;
        end
    end

    always @(posedge written1_clock or negedge rst_n) begin
        if (!rst_n) begin
            written1 <= 16'd0;
        end else if (band_start || band_abort) begin
            written1 <= 16'd0;
        end else begin
            written1 <= written1 + 16'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill0 <= 10'd0;
            fill1 <= 10'd0;
        end else if (band_start || band_abort) begin
            fill0 <= 10'd0;
            fill1 <= 10'd0;
        end else begin
            if (write0 && !free0) begin
                fill0 <= fill0 + 10'd1;
            end else if (free0 && !write0) begin
                fill0 <= fill0 - 10'd1;
            end
            if (write1 && !free1) begin
                fill1 <= fill1 + 10'd1;
            end else if (free1 && !write1) begin
                fill1 <= fill1 - 10'd1;
            end
        end
    end

    assign ring0_written = written0;
    assign ring1_written = written1;

    // Write address
    wire [8:0] write_slot;
    wire [7:0] write_word;
    wire [7:0] write_address;
    wire [63:0] write_mask;

    assign write_slot = img_wr_ring ? written1[8:0] : written0[8:0];
    assign write_word = write_slot[8:1];
    assign write_address = {img_wr_ring, write_word[7:1]};
    assign write_mask = write_slot[0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

    // Read address stage
    wire [7:0] first_word;
    wire [7:0] next_word;
    wire [7:0] even_word;
    wire [7:0] odd_word;

    assign first_word = read_slot[8:1];
    assign next_word = first_word + 8'd1;
    assign even_word = first_word[0] ? next_word : first_word;
    assign odd_word = first_word[0] ? first_word : next_word;

    reg [6:0] bank0_address;
    reg [6:0] bank1_address;
    reg read_ring_a;
    reg swap_a;
    reg start_a;
    reg half_a;
    reg odd_a;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_valid && !band_abort;
        end
    end

    always @(posedge clk) begin
        bank0_address <= even_word[7:1];
        bank1_address <= odd_word[7:1];
        read_ring_a <= read_ring;
        swap_a <= first_word[0];
        start_a <= read_slot[0];
        half_a <= read_half;
        odd_a <= read_odd;
    end

    // Bank ports
    wire bank0_write;
    wire bank1_write;
    wire [63:0] bank0_data;
    wire [63:0] bank1_data;

    assign bank0_write = write_fire && !write_word[0];
    assign bank1_write = write_fire && write_word[0];

    fsc_sram_1p_256x64 u_image_ram0 (
        .clk(clk),
        .en(read_pending || bank0_write),
        .we(!read_pending),
        .addr(read_pending ? {read_ring_a, bank0_address} : write_address),
        .wdata({img_wr_pixel, img_wr_pixel}),
        .wmask(write_mask),
        .rdata(bank0_data)
    );

    fsc_sram_1p_256x64 u_image_ram1 (
        .clk(clk),
        .en(read_pending || bank1_write),
        .we(!read_pending),
        .addr(read_pending ? {read_ring_a, bank1_address} : write_address),
        .wdata({img_wr_pixel, img_wr_pixel}),
        .wmask(write_mask),
        .rdata(bank1_data)
    );

    // Select control through the macro cycle
    reg swap_b;
    reg start_b;
    reg half_b;
    reg odd_b;
    reg swap_c;
    reg start_c;
    reg half_c;
    reg odd_c;

    always @(posedge clk) begin
        swap_b <= swap_a;
        start_b <= start_a;
        half_b <= half_a;
        odd_b <= odd_a;
        swap_c <= swap_b;
        start_c <= start_b;
        half_c <= half_b;
        odd_c <= odd_b;
    end

    // Register the bank outputs
    reg [63:0] bank0_q;
    reg [63:0] bank1_q;

    always @(posedge clk) begin
        bank0_q <= bank0_data;
        bank1_q <= bank1_data;
    end

    // Pick each lane pixel from the two words
    wire [63:0] first_q;
    wire [63:0] next_q;
    wire [127:0] window;

    assign first_q = swap_c ? bank1_q : bank0_q;
    assign next_q = swap_c ? bank0_q : bank1_q;
    assign window = {next_q, first_q};

    reg [LANES*32-1:0] pixels_q;
    reg [LANES*32-1:0] pixels_next;
    reg [2:0] offset;
    integer lane;

    always @(*) begin
        pixels_next = {LANES*32{1'b0}};
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (half_c) begin
                offset = ({2'b00, odd_c} + lane[2:0]) >> 1;
            end else begin
                offset = lane[2:0];
            end
            offset = offset + {2'b00, start_c};
            pixels_next[lane*32 +: 32] = window[offset[1:0]*32 +: 32];
        end
    end

    always @(posedge clk) begin
        pixels_q <= pixels_next;
    end

    assign read_pixels = pixels_q;

endmodule
