// Host command parser

module fsc_host_parser (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        rd_valid,
    output wire        rd_ready,
    input  wire [31:0] rd_data,
    output reg         rx_enable,
    input  wire        peer_host_clear,
    input  wire        peer_eng_clear,

    input  wire        cfg_resume,
    output wire        status_resync,

    input  wire        band_busy,
    output reg         band_start,
    output reg  [11:0] band_lines,
    output reg  [9:0]  band_edges,
    output reg  [1:0]  band_ring_active,
    output reg  [1:0]  band_ring_half,
    output reg         band_abort,

    output reg         edge_wr_valid,
    input  wire        edge_wr_ready,
    output reg  [8:0]  edge_wr_addr,
    output reg  [47:0] edge_wr_data,

    output reg         rec_wr_valid,
    input  wire        rec_wr_ready,
    output reg  [8:0]  rec_wr_addr,
    output reg  [47:0] rec_wr_data,

    output reg         img_wr_valid,
    input  wire        img_wr_ready,
    output reg         img_wr_ring,
    output reg  [31:0] img_wr_pixel
);

    localparam [3:0] OPCODE_BAND_START = 4'd1;
    localparam [3:0] OPCODE_EDGE_WRITE = 4'd2;
    localparam [3:0] OPCODE_RECORD_WRITE = 4'd3;
    localparam [3:0] OPCODE_IMAGE = 4'd4;
    localparam [3:0] OPCODE_BAND_END = 4'd5;

    localparam [2:0] STATE_COMMAND = 3'd0;
    localparam [2:0] STATE_EDGE_X = 3'd1;
    localparam [2:0] STATE_EDGE_DX = 3'd2;
    localparam [2:0] STATE_RECORD_COLOUR = 3'd3;
    localparam [2:0] STATE_RECORD_FLAGS = 3'd4;
    localparam [2:0] STATE_IMAGE = 3'd5;

    // Abort the band while a FIFO side is cleared and after reset
    // The clear from the previous cycle also holds the abort for one cycle after a reset ends.
    reg peer_clear_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peer_clear_q <= 1'b1;
            band_abort <= 1'b1;
        end else begin
            peer_clear_q <= peer_host_clear | peer_eng_clear;
            band_abort <= peer_host_clear | peer_eng_clear | peer_clear_q;
        end
    end

    // Word register
    reg        word_valid;
    reg [31:0] word;
    wire       word_take;
    wire [3:0] opcode;

    assign rd_ready = ~word_valid | word_take;
    assign opcode = word[31:28];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            word_valid <= 1'b0;
        else if (band_abort)
            word_valid <= 1'b0;
        else if (rd_ready)
            word_valid <= rd_valid;
    end

    always @(posedge clk) begin
        if (rd_ready & rd_valid)
            word <= rd_data;
    end

    // Command state
    reg        discard;
    reg        resume_pending;
    reg [2:0]  state;
    reg [9:0]  remaining;
    reg [8:0]  address;
    reg [31:0] first_word;
    reg        image_ring;
    reg        image_packed;
    reg [1:0]  pixel_phase;
    reg [15:0] carry;
    wire       last_item;
    wire       leave_discard;

    assign status_resync = discard;
    assign last_item = (remaining == 10'd1);
    assign leave_discard = discard & ~band_abort & (resume_pending | cfg_resume) & ~rd_valid & ~word_valid;

    // Buffer space
    reg  edge_spare_valid;
    reg  record_spare_valid;
    reg  image_spare_valid;
    wire tables_idle;
    wire start_allowed;
    wire end_allowed;

    assign tables_idle = ~edge_wr_valid & ~edge_spare_valid & ~rec_wr_valid & ~record_spare_valid & ~img_wr_valid & ~image_spare_valid;
    assign start_allowed = ~band_busy & ~band_start & tables_idle;
    assign end_allowed = ~band_busy & ~band_start;

    // Decode the word in front
    reg  command_take;
    wire in_command;
    wire edge_push;
    wire record_push;
    wire image_push;
    wire image_word_done;

    assign in_command = word_valid & ~discard & (state == STATE_COMMAND);
    assign edge_push = word_valid & ~discard & (state == STATE_EDGE_DX) & ~edge_spare_valid;
    assign record_push = word_valid & ~discard & (state == STATE_RECORD_FLAGS) & ~record_spare_valid;
    assign image_push = word_valid & ~discard & (state == STATE_IMAGE) & ~image_spare_valid;
    assign image_word_done = ~image_packed | (pixel_phase != 2'd2) | last_item;

    always @(*) begin
        case (opcode)
            OPCODE_BAND_START: command_take = start_allowed;
            OPCODE_BAND_END: command_take = end_allowed;
            default: command_take = 1'b1;
        endcase
    end

    assign word_take = discard | (state == STATE_COMMAND & command_take) | (state == STATE_EDGE_X) | (state == STATE_RECORD_COLOUR) | edge_push | record_push | (image_push & image_word_done);

    // Enter and leave discard
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discard <= 1'b1;
            resume_pending <= 1'b0;
            rx_enable <= 1'b0;
        end else begin
            if (band_abort)
                discard <= 1'b1;
            else if (leave_discard)
                discard <= 1'b0;
            if (band_abort | leave_discard)
                resume_pending <= 1'b0;
            else if (discard & cfg_resume)
                resume_pending <= 1'b1;
            rx_enable <= ~peer_host_clear & ~band_abort & (~discard | leave_discard);
        end
    end

    // Step through command payloads
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_COMMAND;
            pixel_phase <= 2'd0;
        end else if (band_abort | discard) begin
            state <= STATE_COMMAND;
            pixel_phase <= 2'd0;
        end else begin
            case (state)
                STATE_COMMAND: begin
                    if (word_valid & (opcode == OPCODE_EDGE_WRITE) & (word[9:0] != 10'd0))
                        state <= STATE_EDGE_X;
                    if (word_valid & (opcode == OPCODE_RECORD_WRITE) & (word[9:0] != 10'd0))
                        state <= STATE_RECORD_COLOUR;
                    if (word_valid & (opcode == OPCODE_IMAGE) & (word[8:0] != 9'd0))
                        state <= STATE_IMAGE;
                    pixel_phase <= 2'd0;
                end
                STATE_EDGE_X: begin
                    if (word_valid)
                        state <= STATE_EDGE_DX;
                end
                STATE_EDGE_DX: begin
                    if (edge_push)
                        state <= last_item ? STATE_COMMAND : STATE_EDGE_X;
                end
                STATE_RECORD_COLOUR: begin
                    if (word_valid)
                        state <= STATE_RECORD_FLAGS;
                end
                STATE_RECORD_FLAGS: begin
                    if (record_push)
                        state <= last_item ? STATE_COMMAND : STATE_RECORD_COLOUR;
                end
                STATE_IMAGE: begin
                    if (image_push & last_item)
                        state <= STATE_COMMAND;
                    if (image_push & image_packed)
                        pixel_phase <= last_item ? 2'd0 : pixel_phase + 2'd1;
                end
                default: begin
                    state <= STATE_COMMAND;
                end
            endcase
        end
    end

    // Hold counts, addresses and partial words
    always @(posedge clk) begin
        if (in_command) begin
            remaining <= (opcode == OPCODE_IMAGE) ? {1'b0, word[8:0]} : word[9:0];
            address <= word[24:16];
            image_ring <= word[27];
            image_packed <= word[26];
        end
        if (word_valid & ~discard & ((state == STATE_EDGE_X) | (state == STATE_RECORD_COLOUR)))
            first_word <= word;
        if (edge_push | record_push | image_push) begin
            remaining <= remaining - 10'd1;
            address <= address + 9'd1;
        end
        if (image_push & ~pixel_phase[1])
            carry <= word[15:0];
    end

    // Start a band
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            band_start <= 1'b0;
        else
            band_start <= in_command & ~band_abort & (opcode == OPCODE_BAND_START) & start_allowed;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            band_lines <= 12'd0;
            band_edges <= 10'd0;
            band_ring_active <= 2'd0;
            band_ring_half <= 2'd0;
        end else if (in_command & (opcode == OPCODE_BAND_START) & start_allowed) begin
            band_lines <= word[11:0];
            band_edges <= word[23:14];
            band_ring_active <= word[25:24];
            band_ring_half <= word[27:26];
        end
    end

    // Assemble table entries and pixels
    wire [47:0] edge_entry;
    wire [47:0] record_entry;
    reg  [31:0] pixel;

    assign edge_entry = {first_word[17:0], word[31:16], 5'd0, word[8:0]};
    assign record_entry = {first_word, word[15:0]};

    always @(*) begin
        if (!image_packed)
            pixel = word;
        else begin
            case (pixel_phase)
                2'd0: pixel = {word[31:8], 8'hff};
                2'd1: pixel = {carry[7:0], word[31:16], 8'hff};
                2'd2: pixel = {carry[15:0], word[31:24], 8'hff};
                default: pixel = {word[23:0], 8'hff};
            endcase
        end
    end

    // Edge write buffer
    reg [8:0]  edge_spare_addr;
    reg [47:0] edge_spare_data;
    wire       edge_out_free;

    assign edge_out_free = ~edge_wr_valid | edge_wr_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_wr_valid <= 1'b0;
            edge_spare_valid <= 1'b0;
        end else if (band_abort) begin
            edge_wr_valid <= 1'b0;
            edge_spare_valid <= 1'b0;
        end else if (edge_out_free) begin
            edge_wr_valid <= edge_spare_valid | edge_push;
            edge_spare_valid <= 1'b0;
        end else if (edge_push) begin
            edge_spare_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (edge_out_free & edge_spare_valid) begin
            edge_wr_addr <= edge_spare_addr;
            edge_wr_data <= edge_spare_data;
        end else if (edge_out_free & edge_push) begin
            edge_wr_addr <= address;
            edge_wr_data <= edge_entry;
        end
        if (~edge_out_free & edge_push) begin
            edge_spare_addr <= address;
            edge_spare_data <= edge_entry;
        end
    end

    // Record write buffer
    reg [8:0]  record_spare_addr;
    reg [47:0] record_spare_data;
    wire       record_out_free;

    assign record_out_free = ~rec_wr_valid | rec_wr_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_wr_valid <= 1'b0;
            record_spare_valid <= 1'b0;
        end else if (band_abort) begin
            rec_wr_valid <= 1'b0;
            record_spare_valid <= 1'b0;
        end else if (record_out_free) begin
            rec_wr_valid <= record_spare_valid | record_push;
            record_spare_valid <= 1'b0;
        end else if (record_push) begin
            record_spare_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (record_out_free & record_spare_valid) begin
            rec_wr_addr <= record_spare_addr;
            rec_wr_data <= record_spare_data;
        end else if (record_out_free & record_push) begin
            rec_wr_addr <= address;
            rec_wr_data <= record_entry;
        end
        if (~record_out_free & record_push) begin
            record_spare_addr <= address;
            record_spare_data <= record_entry;
        end
    end

    // Image pixel buffer
    reg        image_spare_ring;
    reg [31:0] image_spare_pixel;
    wire       image_out_free;

    assign image_out_free = ~img_wr_valid | img_wr_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            img_wr_valid <= 1'b0;
            image_spare_valid <= 1'b0;
        end else if (band_abort) begin
            img_wr_valid <= 1'b0;
            image_spare_valid <= 1'b0;
        end else if (image_out_free) begin
            img_wr_valid <= image_spare_valid | image_push;
            image_spare_valid <= 1'b0;
        end else if (image_push) begin
            image_spare_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (image_out_free & image_spare_valid) begin
            img_wr_ring <= image_spare_ring;
            img_wr_pixel <= image_spare_pixel;
        end else if (image_out_free & image_push) begin
            img_wr_ring <= image_ring;
            img_wr_pixel <= pixel;
        end
        if (~image_out_free & image_push) begin
            image_spare_ring <= image_ring;
            image_spare_pixel <= pixel;
        end
    end

endmodule
