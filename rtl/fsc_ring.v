// Configuration ring

module fsc_ring (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        scan_en,
    input  wire        ring_en,
    input  wire        ring_in,
    output wire        ring_out,

    input  wire        clk,
    input  wire        core_hard_rst_n,
    input  wire        host_clk,
    input  wire        host_hard_rst_n,
    input  wire        eng_clk,
    input  wire        eng_hard_rst_n,
    input  wire        core_rst_n,
    input  wire        host_rst_n,
    input  wire        eng_rst_n,

    output wire        soft_rst_core,
    output wire        soft_rst_host,
    output wire        soft_rst_eng,
    output wire        peer_host_clear,
    output wire        peer_eng_clear,
    output wire        host_peer_core_clear,
    output wire        eng_peer_core_clear,
    output wire [12:0] cfg_line_width,
    output wire [23:0] cfg_page_color,
    output wire        cfg_resume,
    output wire        cfg_clear_status,
    output wire        host_clear_status,
    output wire        eng_clear_status,

    input  wire        status_resync,
    input  wire        status_band_busy,
    input  wire [3:0]  status_band_count,
    input  wire        status_overflow,
    input  wire        status_underrun
);

    // Hold off the STATUS load for four ring cycles after the last acknowledge, so a clear or resume sent in
    // the same update has passed the status synchronizers first.
    localparam STATUS_WAIT = 2'd3;

    reg  [55:0] frame;
    reg         ring_out_q;
    reg         shifted;
    reg         busy;
    reg         request;
    reg         load_phase;
    reg  [1:0]  status_wait;

    wire [4:0]  frame_ctrl;
    wire [12:0] frame_line_width;
    wire [23:0] frame_page_color;
    wire        update_start;
    wire        shift;
    wire        status_load;
    wire        frame_clock;
    wire        ack_core_sync;
    wire        ack_host_sync;
    wire        ack_eng_sync;
    wire        all_acked;
    wire [7:0]  status_word;

    wire        core_request;
    wire        core_load;
    reg         core_ack;
    reg         core_host_clear;
    reg         core_eng_clear;
    reg         core_soft_reset;
    reg  [12:0] core_line_width;
    reg  [23:0] core_page_color;
    reg         core_resume;
    reg         core_clear_status;

    wire        host_request;
    wire        host_load;
    reg         host_ack;
    reg         host_core_clear;
    reg         host_soft_reset;
    reg         host_clear;

    wire        eng_request;
    wire        eng_load;
    reg         eng_ack;
    reg         eng_core_clear;
    reg         eng_soft_reset;
    reg         eng_clear;

    reg         resync_q;
    reg         band_busy_q;
    reg  [3:0]  band_count_gray;
    reg         overflow_q;
    reg         underrun_q;

    wire        resync_sync;
    wire        band_busy_sync;
    wire [3:0]  band_count_gray_sync;
    wire [3:0]  band_count_sync;
    wire        overflow_sync;
    wire        underrun_sync;

    assign frame_ctrl = frame[4:0];
    assign frame_line_width = frame[20:8];
    assign frame_page_color = frame[47:24];

    // Shift and run updates in two phases
    // A shift request that arrives while an update is in flight is dropped, so the fields stay stable for the shadows.
    // The first phase sets the peer clears and the second loads the soft resets and the other fields, so a FIFO side
    // stops reading a domain's pointers before that domain's reset asserts, and resumes while that domain is still held.
    assign update_start = !busy && !ring_en && shifted;
    assign shift = !busy && ring_en;
    assign status_load = busy && all_acked && load_phase && status_wait == STATUS_WAIT;

    // Clock the frame only while it shifts or takes the status
    fsc_clock_gate u_frame_gate (
        .clk     (ring_clk),
        .enable  (shift || status_load),
        .scan_en (scan_en),
        .gclk    (frame_clock)
    );

    always @(posedge frame_clock or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            frame <= {8'h01, 48'd0};
        end else if (shift) begin
            frame <= {frame[54:0], ring_in};
        end else begin
            frame[55:48] <= status_word;
        end
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_q <= 1'b0;
            shifted <= 1'b0;
            busy <= 1'b0;
            request <= 1'b0;
            load_phase <= 1'b0;
            status_wait <= 2'd0;
        end else begin
            ring_out_q <= frame[55];
            if (shift) begin
                shifted <= 1'b1;
            end
            if (update_start) begin
                busy <= 1'b1;
                shifted <= 1'b0;
                request <= ~request;
                load_phase <= 1'b0;
                status_wait <= 2'd0;
            end
            if (busy && all_acked && !load_phase) begin
                request <= ~request;
                load_phase <= 1'b1;
            end
            if (busy && all_acked && load_phase) begin
                status_wait <= status_wait + 2'd1;
                if (status_wait == STATUS_WAIT) begin
                    busy <= 1'b0;
                end
            end
        end
    end

    assign ring_out = ring_out_q;

    // Collect acknowledges
    fsc_sync u_ack_core_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_ack),
        .q     (ack_core_sync)
    );

    fsc_sync u_ack_host_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (host_ack),
        .q     (ack_host_sync)
    );

    fsc_sync u_ack_eng_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (eng_ack),
        .q     (ack_eng_sync)
    );

    assign all_acked = (ack_core_sync == request) && (ack_host_sync == request) && (ack_eng_sync == request);

    // Load core shadow

    fsc_sync u_req_core_sync (
        .clk   (clk),
        .rst_n (core_hard_rst_n),
        .d     (request),
        .q     (core_request)
    );

    assign core_load = core_request != core_ack;

    always @(posedge clk or negedge core_hard_rst_n) begin
        if (!core_hard_rst_n) begin
            core_ack <= 1'b0;
            core_soft_reset <= 1'b0;
            core_host_clear <= 1'b0;
            core_eng_clear <= 1'b0;
            core_resume <= 1'b0;
            core_clear_status <= 1'b0;
        end else begin
            core_ack <= core_request;
            core_resume <= core_load & load_phase & frame_ctrl[3];
            core_clear_status <= core_load & load_phase & frame_ctrl[4];
            if (core_load && !load_phase) begin
                core_host_clear <= frame_ctrl[1];
                core_eng_clear <= frame_ctrl[2];
            end
            if (core_load && load_phase) begin
                core_soft_reset <= frame_ctrl[0];
            end
        end
    end

    // Clock the core fields only in the load phase of an update
    // The soft reset stays on the free clock, so that it clears at the first edge in reset
    // even where a simulation starts the reset low without an edge.
    wire core_field_clock;

    fsc_clock_gate u_core_field_gate (
        .clk     (clk),
        .enable  (core_load && load_phase),
        .scan_en (scan_en),
        .gclk    (core_field_clock)
    );

    always @(posedge core_field_clock or negedge core_hard_rst_n) begin
        if (!core_hard_rst_n) begin
            core_line_width <= 13'd0;
            core_page_color <= 24'd0;
        end else begin
            core_line_width <= frame_line_width;
            core_page_color <= frame_page_color;
        end
    end

    assign soft_rst_core = core_soft_reset;
    assign peer_host_clear = core_host_clear;
    assign peer_eng_clear = core_eng_clear;
    assign cfg_line_width = core_line_width;
    assign cfg_page_color = core_page_color;
    assign cfg_resume = core_resume;
    assign cfg_clear_status = core_clear_status;

    // Load host shadow

    fsc_sync u_req_host_sync (
        .clk   (host_clk),
        .rst_n (host_hard_rst_n),
        .d     (request),
        .q     (host_request)
    );

    assign host_load = host_request != host_ack;

    always @(posedge host_clk or negedge host_hard_rst_n) begin
        if (!host_hard_rst_n) begin
            host_ack <= 1'b0;
            host_core_clear <= 1'b0;
            host_soft_reset <= 1'b0;
            host_clear <= 1'b0;
        end else begin
            host_ack <= host_request;
            host_clear <= host_load & load_phase & frame_ctrl[4];
            if (host_load && !load_phase) begin
                host_core_clear <= frame_ctrl[0];
            end
            if (host_load && load_phase) begin
                host_soft_reset <= frame_ctrl[1];
            end
        end
    end

    assign soft_rst_host = host_soft_reset;
    assign host_peer_core_clear = host_core_clear;
    assign host_clear_status = host_clear;

    // Load engine shadow

    fsc_sync u_req_eng_sync (
        .clk   (eng_clk),
        .rst_n (eng_hard_rst_n),
        .d     (request),
        .q     (eng_request)
    );

    assign eng_load = eng_request != eng_ack;

    always @(posedge eng_clk or negedge eng_hard_rst_n) begin
        if (!eng_hard_rst_n) begin
            eng_ack <= 1'b0;
            eng_core_clear <= 1'b0;
            eng_soft_reset <= 1'b0;
            eng_clear <= 1'b0;
        end else begin
            eng_ack <= eng_request;
            eng_clear <= eng_load & load_phase & frame_ctrl[4];
            if (eng_load && !load_phase) begin
                eng_core_clear <= frame_ctrl[0];
            end
            if (eng_load && load_phase) begin
                eng_soft_reset <= frame_ctrl[2];
            end
        end
    end

    assign soft_rst_eng = eng_soft_reset;
    assign eng_peer_core_clear = eng_core_clear;
    assign eng_clear_status = eng_clear;

    // Register status at its source
    // Each register shares its source's domain reset, so it never samples a flop that a soft reset is clearing.

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            resync_q <= 1'b1;
            band_busy_q <= 1'b0;
            band_count_gray <= 4'd0;
        end else begin
            resync_q <= status_resync;
            band_busy_q <= status_band_busy;
            band_count_gray <= status_band_count ^ {1'b0, status_band_count[3:1]};
        end
    end

    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            overflow_q <= 1'b0;
        end else begin
            overflow_q <= status_overflow;
        end
    end

    always @(posedge eng_clk or negedge eng_rst_n) begin
        if (!eng_rst_n) begin
            underrun_q <= 1'b0;
        end else begin
            underrun_q <= status_underrun;
        end
    end

    // Bring status into the ring clock

    fsc_sync #(
        .RESET_VALUE (1)
    ) u_resync_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (resync_q),
        .q     (resync_sync)
    );

    fsc_sync u_band_busy_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (band_busy_q),
        .q     (band_busy_sync)
    );

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : gen_band_count
            fsc_sync u_sync (
                .clk   (ring_clk),
                .rst_n (ring_rst_n),
                .d     (band_count_gray[bit_index]),
                .q     (band_count_gray_sync[bit_index])
            );
        end
    endgenerate

    fsc_sync u_overflow_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (overflow_q),
        .q     (overflow_sync)
    );

    fsc_sync u_underrun_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (underrun_q),
        .q     (underrun_sync)
    );

    // Decode band count
    assign band_count_sync[3] = band_count_gray_sync[3];
    assign band_count_sync[2] = band_count_sync[3] ^ band_count_gray_sync[2];
    assign band_count_sync[1] = band_count_sync[2] ^ band_count_gray_sync[1];
    assign band_count_sync[0] = band_count_sync[1] ^ band_count_gray_sync[0];

    assign status_word = {band_count_sync, band_busy_sync, underrun_sync, overflow_sync, resync_sync};

endmodule
