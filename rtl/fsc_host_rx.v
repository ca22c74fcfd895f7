// Host link receiver

module fsc_host_rx (
    input  wire        host_clk,
    input  wire        host_rst_n,
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        peer_core_clear,
    input  wire        peer_host_clear,

    input  wire        host_valid,
    input  wire [15:0] host_data,
    output reg         host_ready,

    output reg         status_overflow,
    input  wire        host_clear_status,

    input  wire        rx_enable,
    output reg         rd_valid,
    input  wire        rd_ready,
    output reg  [31:0] rd_data
);

    localparam [8:0] READY_LIMIT = 9'd240;

    function [8:0] binary_to_gray;
        input [8:0] value;
        begin
            binary_to_gray = value ^ (value >> 1);
        end
    endfunction

    function [8:0] gray_to_binary;
        input [8:0] value;
        integer bit_index;
        begin
            gray_to_binary[8] = value[8];
            for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1)
                gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ value[bit_index];
        end
    endfunction

    // Each side is reset by its own domain and cleared synchronously while the other domain is reset.
    // A cleared side holds its published Gray pointer and lets it fall to zero only after the clear ends, when
    // the other side is still in reset, so the other side never sees the pointer jump while it runs.
    wire write_clear;
    wire read_clear;

    assign write_clear = peer_core_clear;
    assign read_clear = peer_host_clear;

    // Receive enable into host_clk
    reg  enable_core;
    wire enable_host;
    wire hold;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            enable_core <= 1'b0;
        else
            enable_core <= rx_enable & ~read_clear;
    end

    fsc_sync u_enable_sync (
        .clk   (host_clk),
        .rst_n (host_rst_n),
        .d     (enable_core),
        .q     (enable_host)
    );

    assign hold = ~enable_host | write_clear;

    // Capture the link at the pad
    // A beat counts only on an edge at which host_ready already showed the hold's end, because
    // after a reset the host may present beats while host_ready is still low.
    reg        hold_shown;
    reg        beat_valid;
    reg [15:0] beat_data;

    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            hold_shown <= 1'b1;
            beat_valid <= 1'b0;
        end else begin
            hold_shown <= hold;
            beat_valid <= host_valid & ~hold_shown;
        end
    end

    always @(posedge host_clk) begin
        beat_data <= host_data;
    end

    // Pack two beats into a word
    reg        upper_valid;
    reg [15:0] upper_data;
    wire       word_complete;

    assign word_complete = beat_valid & upper_valid & ~hold;

    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n)
            upper_valid <= 1'b0;
        else if (hold)
            upper_valid <= 1'b0;
        else if (beat_valid)
            upper_valid <= ~upper_valid;
    end

    always @(posedge host_clk) begin
        if (beat_valid & ~upper_valid)
            upper_data <= beat_data;
    end

    // Read pointer into host_clk
    reg  [8:0] read_gray;
    wire [8:0] read_gray_host;
    reg  [8:0] read_count_host;

    genvar sync_index;
    generate
        for (sync_index = 0; sync_index < 9; sync_index = sync_index + 1) begin : gen_read_sync
            fsc_sync u_sync (
                .clk   (host_clk),
                .rst_n (host_rst_n),
                .d     (read_gray[sync_index]),
                .q     (read_gray_host[sync_index])
            );
        end
    endgenerate

    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n)
            read_count_host <= 9'd0;
        else if (write_clear)
            read_count_host <= 9'd0;
        else
            read_count_host <= gray_to_binary(read_gray_host);
    end

    // Fill level and write decision
    reg  [8:0] write_count;
    wire [8:0] fill;
    wire       full;
    wire       write_word;
    wire       drop_word;

    assign fill = write_count - read_count_host;
    assign full = fill[8];
    assign write_word = word_complete & ~full;
    assign drop_word = word_complete & full;

    // Register the FIFO write
    reg        write_enable;
    reg [7:0]  write_address;
    reg [31:0] write_data;
    reg [8:0]  write_gray;

    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            write_enable <= 1'b0;
            write_count <= 9'd0;
            write_gray <= 9'd0;
        end else if (write_clear) begin
            write_enable <= 1'b0;
            write_count <= 9'd0;
        end else begin
            write_enable <= write_word;
            if (write_word)
                write_count <= write_count + 9'd1;
            write_gray <= binary_to_gray(write_count);
        end
    end

    always @(posedge host_clk) begin
        if (write_word) begin
            write_address <= write_count[7:0];
            write_data <= {upper_data, beat_data};
        end
    end

    // Drive ready from the fill level
    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n)
            host_ready <= 1'b0;
        else
            host_ready <= ~hold & ~write_clear & (fill <= READY_LIMIT);
    end

    // Record dropped words
    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n)
            status_overflow <= 1'b0;
        else if (drop_word)
            status_overflow <= 1'b1;
        else if (host_clear_status)
            status_overflow <= 1'b0;
    end

    // Write pointer into clk
    wire [8:0] write_gray_core;

    generate
        for (sync_index = 0; sync_index < 9; sync_index = sync_index + 1) begin : gen_write_sync
            fsc_sync u_sync (
                .clk   (clk),
                .rst_n (core_rst_n),
                .d     (write_gray[sync_index]),
                .q     (write_gray_core[sync_index])
            );
        end
    endgenerate

    // Read pipeline: issue, macro output, capture register, output queue
    reg  [8:0]  read_count;
    reg  [8:0]  read_count_gray;
    reg         read_pending;
    reg         capture_valid;
    reg  [31:0] capture_data;
    reg         queue1_valid;
    reg  [31:0] queue1_data;
    reg         queue2_valid;
    reg  [31:0] queue2_data;
    wire        fifo_empty;
    wire        read_issue;
    wire        pop;
    wire [8:0]  read_count_next;
    wire [31:0] read_word;
    wire [2:0]  queue_load;

    assign fifo_empty = (read_count_gray == write_gray_core);
    assign pop = rd_valid & rd_ready;
    assign read_count_next = read_count + 9'd1;

    // Issue a read only if the queue still has room when its word arrives two cycles later.
    assign queue_load = {2'd0, rd_valid} + {2'd0, queue1_valid} + {2'd0, queue2_valid} + {2'd0, capture_valid} + {2'd0, read_pending} - {2'd0, pop};
    assign read_issue = ~read_clear & ~fifo_empty & (queue_load < 3'd3);

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_count <= 9'd0;
            read_count_gray <= 9'd0;
            read_gray <= 9'd0;
            read_pending <= 1'b0;
            capture_valid <= 1'b0;
        end else if (read_clear) begin
            read_count <= 9'd0;
            read_count_gray <= 9'd0;
            read_pending <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            if (read_issue) begin
                read_count <= read_count_next;
                read_count_gray <= binary_to_gray(read_count_next);
            end
            read_gray <= read_count_gray;
            read_pending <= read_issue;
            capture_valid <= read_pending;
        end
    end

    // Register the macro output with no logic in front
    always @(posedge clk) begin
        capture_data <= read_word;
    end

    // Shift the queue on a pop, then append the captured word
    wire        shift0_valid;
    wire        shift1_valid;
    wire        shift2_valid;
    wire [31:0] shift0_data;
    wire [31:0] shift1_data;

    assign shift0_valid = pop ? queue1_valid : rd_valid;
    assign shift1_valid = pop ? queue2_valid : queue1_valid;
    assign shift2_valid = ~pop & queue2_valid;
    assign shift0_data = pop ? queue1_data : rd_data;
    assign shift1_data = pop ? queue2_data : queue1_data;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rd_valid <= 1'b0;
            queue1_valid <= 1'b0;
            queue2_valid <= 1'b0;
        end else if (read_clear) begin
            rd_valid <= 1'b0;
            queue1_valid <= 1'b0;
            queue2_valid <= 1'b0;
        end else begin
            rd_valid <= shift0_valid | capture_valid;
            queue1_valid <= shift1_valid | (capture_valid & shift0_valid);
            queue2_valid <= shift2_valid | (capture_valid & shift0_valid & shift1_valid);
        end
    end

    always @(posedge clk) begin
        rd_data <= shift0_valid ? shift0_data : capture_data;
        queue1_data <= shift1_valid ? shift1_data : capture_data;
        queue2_data <= shift2_valid ? queue2_data : capture_data;
    end

    // Host FIFO
    fsc_sram_2p_256x32 u_host_fifo (
        .a_clk   (host_clk),
        .a_we    (write_enable),
        .a_addr  (write_address),
        .a_wdata (write_data),
        .b_clk   (clk),
        .b_re    (read_issue),
        .b_addr  (read_count[7:0]),
        .b_rdata (read_word)
    );

endmodule
