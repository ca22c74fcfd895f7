// Compositor core

module fsc_core #(
    parameter LANES = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        host_clk,
    input  wire        host_valid,
    input  wire [15:0] host_data,
    output wire        host_ready,
    input  wire        eng_clk,
    input  wire        eng_stall,
    output wire        eng_valid,
    output wire        eng_sol,
    output wire [23:0] eng_data,
    input  wire        ring_clk,
    input  wire        ring_en,
    input  wire        ring_in,
    output wire        ring_out
);

    localparam TAG_W = 24;
    localparam FINISH_DEPTH = 8;
    localparam HIT_DEPTH = 4;

    // Start an engine line at 200 committed words
    // The core outruns the engine held to the bar, so about 16 reserved words are always in flight
    // and the committed level settles near 228. 200 stays below that and still covers the longest
    // stall of the commit pointer behind a depth-7 group.
    localparam START_LEVEL = 200;

    // Clocks after the test muxes
    wire        host_clock;
    wire        eng_clock;
    wire        ring_clock;

    // Domain resets
    wire        core_rst_n;
    wire        core_hard_rst_n;
    wire        host_rst_n;
    wire        host_hard_rst_n;
    wire        eng_rst_n;
    wire        eng_hard_rst_n;
    wire        ring_rst_n;
    wire        soft_rst_core;
    wire        soft_rst_host;
    wire        soft_rst_eng;
    wire        core_arst_n;
    wire        host_arst_n;
    wire        eng_arst_n;

    // FIFO side clears while the other domain is reset
    wire        peer_host_clear;
    wire        peer_eng_clear;
    wire        host_peer_core_clear;
    wire        eng_peer_core_clear;

    // Ring fields and status
    wire [12:0] cfg_line_width;
    wire [23:0] cfg_page_color;
    wire        cfg_resume;
    wire        cfg_clear_status;
    wire        host_clear_status;
    wire        eng_clear_status;
    wire        status_resync;
    wire        status_overflow;
    wire        status_band_busy;
    wire [3:0]  status_band_count;
    wire        status_underrun;

    // Host FIFO read side
    wire        rd_valid;
    wire        rd_ready;
    wire [31:0] rd_data;
    wire        rx_enable;

    // Band control
    wire        band_busy;
    wire        walk_busy;
    wire        band_start;
    wire [11:0] band_lines;
    wire [9:0]  band_edges;
    wire [1:0]  band_ring_active;
    wire [1:0]  band_ring_half;
    wire        band_abort;

    // Table and image writes
    wire        edge_wr_valid;
    wire        edge_wr_ready;
    wire [8:0]  edge_wr_addr;
    wire [47:0] edge_wr_data;
    wire        rec_wr_valid;
    wire        rec_wr_ready;
    wire [8:0]  rec_wr_addr;
    wire [47:0] rec_wr_data;
    wire        img_wr_valid;
    wire        img_wr_ready;
    wire        img_wr_ring;
    wire [31:0] img_wr_pixel;

    // Spans
    wire        span_valid;
    wire        span_ready;
    wire [12:0] span_x;
    wire [13:0] span_len;
    wire [8:0]  span_stack;
    wire        span_sol;
    wire        span_eol;

    // Cache lookup and hit groups
    wire        lookup_valid;
    wire [8:0]  lookup_stack;
    wire        lookup_done;
    wire        lookup_hit;
    wire [23:0] lookup_rgb;
    wire        hit_valid;
    wire [7:0]  hit_position;
    wire [1:0]  hit_count;
    wire        hit_sol;
    wire        hit_eol;
    wire [23:0] hit_rgb;
    wire        hit_credit;
    wire        lane_credit;

    // Output positions and image release
    wire [8:0]  commit_position;
    wire [8:0]  read_position;
    wire        commit_advance;
    wire        commit_odd;
    wire        commit_last;

    // Image reads
    wire        image_read_valid;
    wire        image_read_ring;
    wire [8:0]  image_read_slot;
    wire        image_read_half;
    wire        image_read_odd;
    wire [LANES*32-1:0] image_pixels;
    wire [15:0] ring0_written;
    wire [15:0] ring1_written;

    // Lane inputs and results
    wire        lane_in_valid;
    wire        lane_in_first;
    wire        lane_in_last;
    wire [4:0]  lane_in_op;
    wire [7:0]  lane_in_opacity;
    wire [TAG_W-1:0] lane_in_tag;
    wire [LANES*32-1:0] lane_in_src;
    wire [LANES-1:0] lane_out_valid;
    wire [LANES*TAG_W-1:0] lane_out_tag;
    wire [LANES*32-1:0] lane_out_rgba;

    // Engine data before the scan mux
    wire [23:0] eng_data_func;

    // Select the test clock in test mode
    fsc_clock_mux u_host_clk_mux (
        .clk0    (host_clk),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (host_clock)
    );

    fsc_clock_mux u_eng_clk_mux (
        .clk0    (eng_clk),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (eng_clock)
    );

    fsc_clock_mux u_ring_clk_mux (
        .clk0    (ring_clk),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (ring_clock)
    );

    // Combine hard and soft resets
    // The soft reset registers are scan flops, so test mode masks them: a one shifting
    // through them must not clear the synchronizers, which are chain members too.
    assign core_arst_n = rst_n & (test_mode | ~soft_rst_core);
    assign host_arst_n = rst_n & (test_mode | ~soft_rst_host);
    assign eng_arst_n = rst_n & (test_mode | ~soft_rst_eng);

    // Synchronize domain resets
    fsc_reset_sync u_rst_core (
        .clk        (clk),
        .arst_n     (core_arst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_n      (core_rst_n)
    );

    fsc_reset_sync u_rst_core_hard (
        .clk        (clk),
        .arst_n     (rst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_n      (core_hard_rst_n)
    );

    fsc_reset_sync u_rst_host (
        .clk        (host_clock),
        .arst_n     (host_arst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_n      (host_rst_n)
    );

    fsc_reset_sync u_rst_host_hard (
        .clk        (host_clock),
        .arst_n     (rst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_n      (host_hard_rst_n)
    );

    fsc_reset_sync u_rst_eng (
        .clk        (eng_clock),
        .arst_n     (eng_arst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_n      (eng_rst_n)
    );

    fsc_reset_sync u_rst_eng_hard (
        .clk        (eng_clock),
        .arst_n     (rst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_n      (eng_hard_rst_n)
    );

    fsc_reset_sync u_rst_ring (
        .clk        (ring_clock),
        .arst_n     (rst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_n      (ring_rst_n)
    );

    // Receive the host link
    fsc_host_rx u_host_rx (
        .host_clk          (host_clock),
        .host_rst_n        (host_rst_n),
        .clk               (clk),
        .core_rst_n        (core_rst_n),
        .peer_core_clear   (host_peer_core_clear),
        .peer_host_clear   (peer_host_clear),
        .host_valid        (host_valid),
        .host_data         (host_data),
        .host_ready        (host_ready),
        .status_overflow   (status_overflow),
        .host_clear_status (host_clear_status),
        .rx_enable         (rx_enable),
        .rd_valid          (rd_valid),
        .rd_ready          (rd_ready),
        .rd_data           (rd_data)
    );

    // Decode commands
    fsc_host_parser u_parser (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .rd_valid         (rd_valid),
        .rd_ready         (rd_ready),
        .rd_data          (rd_data),
        .rx_enable        (rx_enable),
        .peer_host_clear  (peer_host_clear),
        .peer_eng_clear   (peer_eng_clear),
        .cfg_resume       (cfg_resume),
        .status_resync    (status_resync),
        .band_busy        (band_busy),
        .band_start       (band_start),
        .band_lines       (band_lines),
        .band_edges       (band_edges),
        .band_ring_active (band_ring_active),
        .band_ring_half   (band_ring_half),
        .band_abort       (band_abort),
        .edge_wr_valid    (edge_wr_valid),
        .edge_wr_ready    (edge_wr_ready),
        .edge_wr_addr     (edge_wr_addr),
        .edge_wr_data     (edge_wr_data),
        .rec_wr_valid     (rec_wr_valid),
        .rec_wr_ready     (rec_wr_ready),
        .rec_wr_addr      (rec_wr_addr),
        .rec_wr_data      (rec_wr_data),
        .img_wr_valid     (img_wr_valid),
        .img_wr_ready     (img_wr_ready),
        .img_wr_ring      (img_wr_ring),
        .img_wr_pixel     (img_wr_pixel)
    );

    // Walk edges into spans
    fsc_edge_decoder u_edge_decoder (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .band_start     (band_start),
        .band_abort     (band_abort),
        .band_lines     (band_lines),
        .band_edges     (band_edges),
        .cfg_line_width (cfg_line_width),
        .edge_wr_valid  (edge_wr_valid),
        .edge_wr_ready  (edge_wr_ready),
        .edge_wr_addr   (edge_wr_addr),
        .edge_wr_data   (edge_wr_data),
        .span_valid     (span_valid),
        .span_ready     (span_ready),
        .span_x         (span_x),
        .span_len       (span_len),
        .span_stack     (span_stack),
        .span_sol       (span_sol),
        .span_eol       (span_eol),
        .walk_busy      (walk_busy)
    );

    // Fetch stacks and schedule groups
    fsc_stack_fetch #(
        .LANES        (LANES),
        .TAG_W        (TAG_W),
        .FINISH_DEPTH (FINISH_DEPTH),
        .HIT_DEPTH    (HIT_DEPTH)
    ) u_stack_fetch (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .band_start       (band_start),
        .band_abort       (band_abort),
        .band_ring_active (band_ring_active),
        .band_ring_half   (band_ring_half),
        .cfg_line_width   (cfg_line_width),
        .rec_wr_valid     (rec_wr_valid),
        .rec_wr_ready     (rec_wr_ready),
        .rec_wr_addr      (rec_wr_addr),
        .rec_wr_data      (rec_wr_data),
        .span_valid       (span_valid),
        .span_ready       (span_ready),
        .span_x           (span_x),
        .span_len         (span_len),
        .span_stack       (span_stack),
        .span_sol         (span_sol),
        .span_eol         (span_eol),
        .lookup_valid     (lookup_valid),
        .lookup_stack     (lookup_stack),
        .lookup_done      (lookup_done),
        .lookup_hit       (lookup_hit),
        .lookup_rgb       (lookup_rgb),
        .hit_valid        (hit_valid),
        .hit_position     (hit_position),
        .hit_count        (hit_count),
        .hit_sol          (hit_sol),
        .hit_eol          (hit_eol),
        .hit_rgb          (hit_rgb),
        .hit_credit       (hit_credit),
        .lane_credit      (lane_credit),
        .commit_position  (commit_position),
        .read_position    (read_position),
        .image_read_valid (image_read_valid),
        .image_read_ring  (image_read_ring),
        .image_read_slot  (image_read_slot),
        .image_read_half  (image_read_half),
        .image_read_odd   (image_read_odd),
        .image_pixels     (image_pixels),
        .ring0_written    (ring0_written),
        .ring1_written    (ring1_written),
        .lane_in_valid    (lane_in_valid),
        .lane_in_first    (lane_in_first),
        .lane_in_last     (lane_in_last),
        .lane_in_op       (lane_in_op),
        .lane_in_opacity  (lane_in_opacity),
        .lane_in_tag      (lane_in_tag),
        .lane_in_src      (lane_in_src)
    );

    // Hold image rings
    fsc_image_fetch #(
        .LANES (LANES)
    ) u_image_fetch (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .band_start       (band_start),
        .band_abort       (band_abort),
        .band_ring_active (band_ring_active),
        .band_ring_half   (band_ring_half),
        .img_wr_valid     (img_wr_valid),
        .img_wr_ready     (img_wr_ready),
        .img_wr_ring      (img_wr_ring),
        .img_wr_pixel     (img_wr_pixel),
        .read_valid       (image_read_valid),
        .read_ring        (image_read_ring),
        .read_slot        (image_read_slot),
        .read_half        (image_read_half),
        .read_odd         (image_read_odd),
        .read_pixels      (image_pixels),
        .ring0_written    (ring0_written),
        .ring1_written    (ring1_written),
        .commit_advance   (commit_advance),
        .commit_odd       (commit_odd),
        .commit_last      (commit_last)
    );

    // Composite one pixel of each group per lane
    // Only lane 0 carries the group tag and finish flag; the other lanes run in
    // lockstep, so a one-bit tag keeps their unread delay lines out of the design.
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            localparam LANE_TAG_W = (lane == 0) ? TAG_W : 1;

            fsc_lane #(
                .TAG_W (LANE_TAG_W)
            ) u_lane (
                .clk        (clk),
                .rst_n      (core_rst_n),
                .in_valid   (lane_in_valid),
                .in_first   (lane_in_first),
                .in_last    (lane_in_last),
                .in_op      (lane_in_op),
                .in_opacity (lane_in_opacity),
                .in_src     (lane_in_src[lane*32 +: 32]),
                .in_tag     (lane_in_tag[LANE_TAG_W-1:0]),
                .out_valid  (lane_out_valid[lane]),
                .out_rgba   (lane_out_rgba[lane*32 +: 32]),
                .out_tag    (lane_out_tag[lane*TAG_W +: LANE_TAG_W])
            );
        end
    endgenerate

    // Write the output FIFO and drive the engine
    // Every lane sees the same valid and tag stream, so lane 0 stands for the group.
    fsc_output #(
        .LANES        (LANES),
        .TAG_W        (TAG_W),
        .FINISH_DEPTH (FINISH_DEPTH),
        .HIT_DEPTH    (HIT_DEPTH),
        .START_LEVEL  (START_LEVEL)
    ) u_output (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .eng_clk           (eng_clock),
        .eng_rst_n         (eng_rst_n),
        .peer_eng_clear    (peer_eng_clear),
        .peer_core_clear   (eng_peer_core_clear),
        .band_start        (band_start),
        .band_abort        (band_abort),
        .band_lines        (band_lines),
        .cfg_line_width    (cfg_line_width),
        .cfg_page_color    (cfg_page_color),
        .band_busy         (band_busy),
        .walk_busy         (walk_busy),
        .lookup_valid      (lookup_valid),
        .lookup_stack      (lookup_stack),
        .lookup_done       (lookup_done),
        .lookup_hit        (lookup_hit),
        .lookup_rgb        (lookup_rgb),
        .hit_valid         (hit_valid),
        .hit_position      (hit_position),
        .hit_count         (hit_count),
        .hit_sol           (hit_sol),
        .hit_eol           (hit_eol),
        .hit_rgb           (hit_rgb),
        .hit_credit        (hit_credit),
        .lane_valid        (lane_out_valid[0]),
        .lane_tag          (lane_out_tag[TAG_W-1:0]),
        .lane_rgba         (lane_out_rgba),
        .lane_credit       (lane_credit),
        .commit_position   (commit_position),
        .read_position     (read_position),
        .commit_advance    (commit_advance),
        .commit_odd        (commit_odd),
        .commit_last       (commit_last),
        .status_band_busy  (status_band_busy),
        .status_band_count (status_band_count),
        .status_underrun   (status_underrun),
        .eng_clear_status  (eng_clear_status),
        .eng_stall         (eng_stall),
        .eng_valid         (eng_valid),
        .eng_sol           (eng_sol),
        .eng_data          (eng_data_func)
    );

    // Run the configuration ring
    fsc_ring u_ring (
        .ring_clk          (ring_clock),
        .ring_rst_n        (ring_rst_n),
        .scan_en           (scan_en),
        .ring_en           (ring_en),
        .ring_in           (ring_in),
        .ring_out          (ring_out),
        .clk               (clk),
        .core_hard_rst_n   (core_hard_rst_n),
        .host_clk          (host_clock),
        .host_hard_rst_n   (host_hard_rst_n),
        .eng_clk           (eng_clock),
        .eng_hard_rst_n    (eng_hard_rst_n),
        .core_rst_n        (core_rst_n),
        .host_rst_n        (host_rst_n),
        .eng_rst_n         (eng_rst_n),
        .soft_rst_core     (soft_rst_core),
        .soft_rst_host     (soft_rst_host),
        .soft_rst_eng      (soft_rst_eng),
        .peer_host_clear   (peer_host_clear),
        .peer_eng_clear    (peer_eng_clear),
        .host_peer_core_clear (host_peer_core_clear),
        .eng_peer_core_clear  (eng_peer_core_clear),
        .cfg_line_width    (cfg_line_width),
        .cfg_page_color    (cfg_page_color),
        .cfg_resume        (cfg_resume),
        .cfg_clear_status  (cfg_clear_status),
        .host_clear_status (host_clear_status),
        .eng_clear_status  (eng_clear_status),
        .status_resync     (status_resync),
        .status_band_busy  (status_band_busy),
        .status_band_count (status_band_count),
        .status_overflow   (status_overflow),
        .status_underrun   (status_underrun)
    );

    // Put chain tails on the engine pins in test mode
    assign eng_data[23:8] = eng_data_func[23:8];

    fsc_scan_out u_scan_out (
        .test_mode (test_mode),
        .func_data (eng_data_func[7:0]),
        .port_data (eng_data[7:0])
    );

endmodule
