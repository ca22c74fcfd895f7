// Output reorder, page compositing and engine port

module fsc_output #(
    parameter LANES = 3,
    parameter TAG_W = 24,
    parameter FINISH_DEPTH = 8,
    parameter HIT_DEPTH = 4,
    parameter [8:0] START_LEVEL = 257 - LANES
) (
    input clk,
    input rst_n,
    input eng_clk,
    input eng_rst_n,
    input peer_eng_clear,
    input peer_core_clear,

    input band_start,
    input band_abort,
    input [11:0] band_lines,
    input [12:0] cfg_line_width,
    input [23:0] cfg_page_color,
    output band_busy,
    input walk_busy,

    input lookup_valid,
    input [8:0] lookup_stack,
    output lookup_done,
    output lookup_hit,
    output [23:0] lookup_rgb,

    input hit_valid,
    input [7:0] hit_position,
    input [1:0] hit_count,
    input hit_sol,
    input hit_eol,
    input [23:0] hit_rgb,
    output hit_credit,

    input lane_valid,
    input [TAG_W-1:0] lane_tag,
    input [LANES*32-1:0] lane_rgba,
    output lane_credit,

    output [8:0] commit_position,
    output [8:0] read_position,
    output commit_advance,
    output commit_odd,
    output commit_last,

    output status_band_busy,
    output [3:0] status_band_count,
    output status_underrun,
    input eng_clear_status,

    input eng_stall,
    output eng_valid,
    output eng_sol,
    output [23:0] eng_data
);

    localparam FINISH_BITS = $clog2(FINISH_DEPTH);
    localparam HIT_BITS = $clog2(HIT_DEPTH);
    localparam [FINISH_BITS-1:0] FINISH_LAST = FINISH_DEPTH - 1;
    localparam [HIT_BITS-1:0] HIT_LAST = HIT_DEPTH - 1;

    // Tag fields
    localparam TAG_POSITION = 0;
    localparam TAG_COUNT = 8;
    localparam TAG_SOL = 10;
    localparam TAG_EOL = 11;
    localparam TAG_FILL = 12;
    localparam TAG_STACK = 13;
    localparam TAG_EPOCH = 22;

    // Each FIFO side is reset by its own domain and cleared synchronously while the other domain is reset.
    // A cleared side holds its published Gray pointers and lets them fall to zero only after the clear ends,
    // when the other side is still in reset, so the other side never sees a pointer jump while it runs.
    wire write_clear;
    wire read_clear;

    assign write_clear = peer_eng_clear;
    assign read_clear = peer_core_clear;

    // Band settings
    reg [23:0] page_color;
    reg [12:0] width_minus_one;
    reg [11:0] lines_in_band;

    always @(posedge clk) begin
        if (band_start) begin
            page_color <= cfg_page_color;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            width_minus_one <= 13'd0;
            lines_in_band <= 12'd0;
        end else if (band_start) begin
            width_minus_one <= cfg_line_width - 13'd1;
            lines_in_band <= band_lines;
        end
    end

    // Cache sweep and port
    reg sweep_active;
    reg [7:0] sweep_index;
    reg fill_pending;
    reg [8:0] fill_stack;
    reg [23:0] fill_rgb;
    reg cache_en;
    reg cache_we;
    reg [7:0] cache_address;
    reg [31:0] cache_wdata;

    wire lookup_take;
    wire fill_take;

    assign lookup_take = lookup_valid && !band_abort && !sweep_active;
    assign fill_take = fill_pending && !sweep_active && !lookup_take;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active <= 1'b1;
            sweep_index <= 8'd0;
        end else if (band_start) begin
            sweep_active <= 1'b1;
            sweep_index <= 8'd0;
        end else if (sweep_active) begin
            sweep_index <= sweep_index + 8'd1;
            if (sweep_index == 8'd255) begin
                sweep_active <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cache_en <= 1'b0;
            cache_we <= 1'b0;
        end else begin
            cache_en <= sweep_active || lookup_take || fill_take;
            cache_we <= sweep_active || !lookup_take;
        end
    end

    always @(posedge clk) begin
        if (sweep_active) begin
            cache_address <= sweep_index;
            cache_wdata <= 32'd0;
        end else if (lookup_take) begin
            cache_address <= lookup_stack[7:0];
            cache_wdata <= 32'd0;
        end else begin
            cache_address <= fill_stack[7:0];
            cache_wdata <= {6'd0, fill_stack[8], 1'b1, fill_rgb};
        end
    end

    wire [31:0] cache_data;

    fsc_sram_1p_256x32 u_cache_ram (
        .clk(clk),
        .en(cache_en),
        .we(cache_we),
        .addr(cache_address),
        .wdata(cache_wdata),
        .wmask({32{1'b1}}),
        .rdata(cache_data)
    );

    // Lookup pipeline
    reg [2:0] lookup_stage_valid;
    reg [2:0] lookup_stage_forced;
    reg [2:0] lookup_stage_tag;
    reg [31:0] cache_q;
    reg lookup_done_q;
    reg lookup_hit_q;
    reg [23:0] lookup_rgb_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_stage_valid <= 3'd0;
            lookup_done_q <= 1'b0;
            lookup_hit_q <= 1'b0;
        end else if (band_abort) begin
            lookup_stage_valid <= 3'd0;
            lookup_done_q <= 1'b0;
            lookup_hit_q <= 1'b0;
        end else begin
            lookup_stage_valid <= {lookup_stage_valid[1:0], lookup_valid};
            lookup_done_q <= lookup_stage_valid[2];
            lookup_hit_q <= lookup_stage_valid[2] && !lookup_stage_forced[2] && cache_q[24] && (cache_q[25] == lookup_stage_tag[2]);
        end
    end

    always @(posedge clk) begin
        lookup_stage_forced <= {lookup_stage_forced[1:0], sweep_active};
        lookup_stage_tag <= {lookup_stage_tag[1:0], lookup_stack[8]};
        cache_q <= cache_data;
        lookup_rgb_q <= cache_q[23:0];
    end

    assign lookup_done = lookup_done_q;
    assign lookup_hit = lookup_hit_q;
    assign lookup_rgb = lookup_rgb_q;

    // Finish queue for lane groups
    reg [LANES*32-1:0] finish_rgba [0:FINISH_DEPTH-1];
    reg [21:0] finish_meta [0:FINISH_DEPTH-1];
    reg [FINISH_BITS-1:0] finish_write;
    reg [FINISH_BITS-1:0] finish_read;
    reg [FINISH_BITS:0] finish_count;

    wire finish_push;
    wire finish_pop;

    // Drop results of groups issued before the last abort
    reg epoch;
    reg abort_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch <= 1'b0;
            abort_q <= 1'b0;
        end else begin
            abort_q <= band_abort;
            if (band_abort && !abort_q) begin
                epoch <= !epoch;
            end
        end
    end

    assign finish_push = lane_valid && !band_abort && lane_tag[TAG_EPOCH] == epoch;

    always @(posedge clk) begin
        if (finish_push) begin
            finish_rgba[finish_write] <= lane_rgba;
            finish_meta[finish_write] <= lane_tag[21:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finish_write <= {FINISH_BITS{1'b0}};
            finish_read <= {FINISH_BITS{1'b0}};
            finish_count <= {(FINISH_BITS+1){1'b0}};
        end else if (band_abort) begin
            finish_write <= {FINISH_BITS{1'b0}};
            finish_read <= {FINISH_BITS{1'b0}};
            finish_count <= {(FINISH_BITS+1){1'b0}};
        end else begin
            if (finish_push) begin
                finish_write <= (finish_write == FINISH_LAST) ? {FINISH_BITS{1'b0}} : finish_write + 1'b1;
            end
            if (finish_pop) begin
                finish_read <= (finish_read == FINISH_LAST) ? {FINISH_BITS{1'b0}} : finish_read + 1'b1;
            end
            if (finish_push && !finish_pop) begin
                finish_count <= finish_count + 1'b1;
            end else if (finish_pop && !finish_push) begin
                finish_count <= finish_count - 1'b1;
            end
        end
    end

    // Finish queue for hit groups
    reg [23:0] hit_rgb_store [0:HIT_DEPTH-1];
    reg [11:0] hit_meta [0:HIT_DEPTH-1];
    reg [HIT_BITS-1:0] hit_write;
    reg [HIT_BITS-1:0] hit_read;
    reg [HIT_BITS:0] hit_queued;

    wire hit_push;
    wire hit_pop;

    assign hit_push = hit_valid && !band_abort;

    always @(posedge clk) begin
        if (hit_push) begin
            hit_rgb_store[hit_write] <= hit_rgb;
            hit_meta[hit_write] <= {hit_eol, hit_sol, hit_count, hit_position};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_write <= {HIT_BITS{1'b0}};
            hit_read <= {HIT_BITS{1'b0}};
            hit_queued <= {(HIT_BITS+1){1'b0}};
        end else if (band_abort) begin
            hit_write <= {HIT_BITS{1'b0}};
            hit_read <= {HIT_BITS{1'b0}};
            hit_queued <= {(HIT_BITS+1){1'b0}};
        end else begin
            if (hit_push) begin
                hit_write <= (hit_write == HIT_LAST) ? {HIT_BITS{1'b0}} : hit_write + 1'b1;
            end
            if (hit_pop) begin
                hit_read <= (hit_read == HIT_LAST) ? {HIT_BITS{1'b0}} : hit_read + 1'b1;
            end
            if (hit_push && !hit_pop) begin
                hit_queued <= hit_queued + 1'b1;
            end else if (hit_pop && !hit_push) begin
                hit_queued <= hit_queued - 1'b1;
            end
        end
    end

    // Drain one pixel a cycle from either queue
    reg drain_active;
    reg drain_hit;
    reg [1:0] drain_index;
    reg prefer_hit;

    wire finish_ready;
    wire hit_ready;
    wire pick_hit;
    wire emit;
    wire [21:0] finish_head;
    wire [11:0] hit_head;
    wire [LANES*32-1:0] finish_head_rgba;
    wire [1:0] head_count;
    wire [7:0] head_position;
    wire head_sol;
    wire head_eol;
    wire [1:0] pixel_index;
    wire pixel_last;

    assign finish_ready = finish_count != 0;
    assign hit_ready = hit_queued != 0;
    assign pick_hit = drain_active ? drain_hit : (hit_ready && (!finish_ready || prefer_hit));
    assign emit = (drain_active || finish_ready || hit_ready) && !band_abort;
    assign finish_head = finish_meta[finish_read];
    assign finish_head_rgba = finish_rgba[finish_read];
    assign hit_head = hit_meta[hit_read];
    assign head_count = pick_hit ? hit_head[9:8] : finish_head[TAG_COUNT +: 2];
    assign head_position = pick_hit ? hit_head[7:0] : finish_head[TAG_POSITION +: 8];
    assign head_sol = pick_hit ? hit_head[10] : finish_head[TAG_SOL];
    assign head_eol = pick_hit ? hit_head[11] : finish_head[TAG_EOL];
    assign pixel_index = drain_active ? drain_index : 2'd0;
    assign pixel_last = pixel_index == head_count - 2'd1;
    assign finish_pop = emit && !pick_hit && pixel_last;
    assign hit_pop = emit && pick_hit && pixel_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_active <= 1'b0;
            drain_hit <= 1'b0;
            drain_index <= 2'd0;
            prefer_hit <= 1'b0;
        end else if (band_abort) begin
            drain_active <= 1'b0;
            drain_index <= 2'd0;
        end else if (emit) begin
            drain_active <= !pixel_last;
            drain_hit <= pick_hit;
            drain_index <= pixel_index + 2'd1;
            if (pixel_last) begin
                prefer_hit <= !pick_hit;
            end
        end
    end

    // Return credits as groups leave the queues
    reg lane_credit_q;
    reg hit_credit_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_credit_q <= 1'b0;
            hit_credit_q <= 1'b0;
        end else begin
            lane_credit_q <= finish_pop;
            hit_credit_q <= hit_pop;
        end
    end

    assign lane_credit = lane_credit_q;
    assign hit_credit = hit_credit_q;

    // Select the pixel
    reg select_valid;
    reg select_hit;
    reg [7:0] select_address;
    reg [31:0] select_rgba;
    reg select_sol;
    reg select_eol;
    reg select_fill;
    reg [8:0] select_stack;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= emit;
        end
    end

    always @(posedge clk) begin
        select_hit <= pick_hit;
        select_address <= head_position + {6'd0, pixel_index};
        if (pick_hit) begin
            select_rgba <= {hit_rgb_store[hit_read], 8'hff};
        end else begin
            select_rgba <= finish_head_rgba[pixel_index*32 +: 32];
        end
        select_sol <= head_sol && pixel_index == 2'd0;
        select_eol <= head_eol && pixel_last;
        select_fill <= !pick_hit && finish_head[TAG_FILL] && pixel_index == 2'd0;
        select_stack <= finish_head[TAG_STACK +: 9];
    end

    // Multiply the page colour by the uncovered fraction
    reg blend_valid;
    reg blend_hit;
    reg [7:0] blend_address;
    reg [23:0] blend_color;
    reg [15:0] blend_red;
    reg [15:0] blend_green;
    reg [15:0] blend_blue;
    reg blend_sol;
    reg blend_eol;
    reg blend_fill;
    reg [8:0] blend_stack;

    wire [7:0] uncovered;

    assign uncovered = 8'd255 - select_rgba[7:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blend_valid <= 1'b0;
        end else begin
            blend_valid <= select_valid && !band_abort;
        end
    end

    always @(posedge clk) begin
        blend_hit <= select_hit;
        blend_address <= select_address;
        blend_color <= select_rgba[31:8];
        blend_red <= uncovered * page_color[23:16];
        blend_green <= uncovered * page_color[15:8];
        blend_blue <= uncovered * page_color[7:0];
        blend_sol <= select_sol;
        blend_eol <= select_eol;
        blend_fill <= select_fill;
        blend_stack <= select_stack;
    end

    // Round the products and add
    wire [15:0] round_red;
    wire [15:0] round_green;
    wire [15:0] round_blue;
    wire [15:0] scaled_red;
    wire [15:0] scaled_green;
    wire [15:0] scaled_blue;
    wire [8:0] sum_red;
    wire [8:0] sum_green;
    wire [8:0] sum_blue;
    wire [23:0] composed;
    wire [23:0] pixel_rgb;

    assign round_red = blend_red + 16'd128;
    assign round_green = blend_green + 16'd128;
    assign round_blue = blend_blue + 16'd128;
    assign scaled_red = round_red + {8'd0, round_red[15:8]};
    assign scaled_green = round_green + {8'd0, round_green[15:8]};
    assign scaled_blue = round_blue + {8'd0, round_blue[15:8]};
    assign sum_red = {1'b0, blend_color[23:16]} + {1'b0, scaled_red[15:8]};
    assign sum_green = {1'b0, blend_color[15:8]} + {1'b0, scaled_green[15:8]};
    assign sum_blue = {1'b0, blend_color[7:0]} + {1'b0, scaled_blue[15:8]};
    assign composed[23:16] = sum_red[8] ? 8'hff : sum_red[7:0];
    assign composed[15:8] = sum_green[8] ? 8'hff : sum_green[7:0];
    assign composed[7:0] = sum_blue[8] ? 8'hff : sum_blue[7:0];
    assign pixel_rgb = blend_hit ? blend_color : composed;

    // Write port registers
    reg fifo_we;
    reg [7:0] fifo_address;
    reg [31:0] fifo_wdata;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_we <= 1'b0;
        end else begin
            fifo_we <= blend_valid && !band_abort && !write_clear;
        end
    end

    always @(posedge clk) begin
        fifo_address <= blend_address;
        fifo_wdata <= {6'd0, blend_eol, blend_sol, pixel_rgb};
    end

    // Keep the newest fill until the cache port is free
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_pending <= 1'b0;
        end else if (band_start || band_abort) begin
            fill_pending <= 1'b0;
        end else if (blend_valid && blend_fill && !sweep_active) begin
            fill_pending <= 1'b1;
        end else if (fill_take) begin
            fill_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (blend_valid && blend_fill) begin
            fill_stack <= blend_stack;
            fill_rgb <= composed;
        end
    end

    // Output FIFO macro
    wire fifo_read;
    wire [7:0] fifo_read_address;
    wire [31:0] fifo_rdata;

    fsc_sram_2p_256x32 u_out_fifo (
        .a_clk(clk),
        .a_we(fifo_we),
        .a_addr(fifo_address),
        .a_wdata(fifo_wdata),
        .b_clk(eng_clk),
        .b_re(fifo_read),
        .b_addr(fifo_read_address),
        .b_rdata(fifo_rdata)
    );

    // Finished positions and commit pointer
    reg [255:0] written;
    reg [8:0] commit;
    reg [8:0] commit_next;
    reg head_done;

    wire advance;
    wire write_at_commit;
    wire write_at_next;

    assign advance = head_done && !band_abort && !write_clear;
    assign write_at_commit = fifo_we && fifo_address == commit[7:0];
    assign write_at_next = fifo_we && fifo_address == commit_next[7:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written <= 256'd0;
        end else if (band_abort || write_clear) begin
            written <= 256'd0;
        end else begin
            if (fifo_we) begin
                written[fifo_address] <= 1'b1;
            end
            if (advance) begin
                written[commit[7:0]] <= 1'b0;
            end
        end
    end

    // Look one position ahead so the bitmap read starts from a register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit <= 9'd0;
            commit_next <= 9'd1;
            head_done <= 1'b0;
        end else if (write_clear) begin
            commit <= 9'd0;
            commit_next <= 9'd1;
            head_done <= 1'b0;
        end else if (band_abort) begin
            head_done <= 1'b0;
        end else if (advance) begin
            commit <= commit_next;
            commit_next <= commit_next + 9'd1;
            head_done <= written[commit_next[7:0]] || write_at_next;
        end else begin
            head_done <= head_done || write_at_commit;
        end
    end

    assign commit_position = commit;

    // Line position of the commit pointer
    reg [12:0] commit_x;
    reg commit_advance_q;
    reg commit_odd_q;
    reg commit_last_q;

    wire x_last;

    assign x_last = commit_x == width_minus_one;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_x <= 13'd0;
            commit_advance_q <= 1'b0;
            commit_odd_q <= 1'b0;
            commit_last_q <= 1'b0;
        end else if (write_clear) begin
            commit_x <= 13'd0;
            commit_advance_q <= 1'b0;
            commit_odd_q <= 1'b0;
            commit_last_q <= 1'b0;
        end else begin
            if (band_start) begin
                commit_x <= 13'd0;
            end else if (advance) begin
                commit_x <= x_last ? 13'd0 : commit_x + 13'd1;
            end
            commit_advance_q <= advance;
            commit_odd_q <= commit_x[0];
            commit_last_q <= advance && x_last;
        end
    end

    assign commit_advance = commit_advance_q;
    assign commit_odd = commit_odd_q;
    assign commit_last = commit_last_q;

    // Publish the commit pointer in Gray code
    reg [8:0] commit_gray;
    reg [3:0] line_delay;
    reg [8:0] lines_committed;
    reg [8:0] lines_gray;

    // Count a line four clk cycles after its last pixel is committed. That is longer than one
    // eng_clk period, so the engine side never sees the line before the pointer that covers it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_gray <= 9'd0;
            line_delay <= 4'd0;
            lines_committed <= 9'd0;
            lines_gray <= 9'd0;
        end else if (write_clear) begin
            line_delay <= 4'd0;
            lines_committed <= 9'd0;
        end else begin
            commit_gray <= commit ^ (commit >> 1);
            line_delay <= {line_delay[2:0], commit_last_q};
            if (line_delay[3]) begin
                lines_committed <= lines_committed + 9'd1;
            end
            lines_gray <= lines_committed ^ (lines_committed >> 1);
        end
    end

    // Check that the published pointer changes one Gray bit per cycle at most
    // The return to zero after a clear is left out: the engine side is held in reset then.
    assert property (@(posedge clk) disable iff (!rst_n) !$past(write_clear, 2) |-> $onehot0(commit_gray ^ $past(commit_gray)));

    // Band progress
    // A band ends only when the edge walk is empty too, because the walk goes on over edges
    // that emit nothing after the last pixel has been committed.
    reg band_busy_q;
    reg [11:0] band_lines_done;
    reg [3:0] band_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            band_busy_q <= 1'b0;
            band_lines_done <= 12'd0;
            band_count <= 4'd0;
        end else if (band_abort) begin
            band_busy_q <= 1'b0;
        end else if (band_start) begin
            band_busy_q <= 1'b1;
            band_lines_done <= 12'd0;
        end else begin
            if (commit_last_q) begin
                band_lines_done <= band_lines_done + 12'd1;
            end
            if (band_busy_q && band_lines_done == lines_in_band && !walk_busy) begin
                band_busy_q <= 1'b0;
                band_count <= band_count + 4'd1;
            end
        end
    end

    assign band_busy = band_busy_q;
    assign status_band_busy = band_busy_q;
    assign status_band_count = band_count;

    // Read pointer into clk
    reg [8:0] read_gray;
    wire [8:0] read_gray_core;
    reg [8:0] read_binary;
    reg [8:0] read_position_q;
    integer read_bit;

    genvar sync_index;

    generate
        for (sync_index = 0; sync_index < 9; sync_index = sync_index + 1) begin : gen_read_sync
            fsc_sync u_sync (
                .clk(clk),
                .rst_n(rst_n),
                .d(read_gray[sync_index]),
                .q(read_gray_core[sync_index])
            );
        end
    endgenerate

    always @(*) begin
        read_binary[8] = read_gray_core[8];
        for (read_bit = 7; read_bit >= 0; read_bit = read_bit - 1) begin
            read_binary[read_bit] = read_binary[read_bit + 1] ^ read_gray_core[read_bit];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_position_q <= 9'd0;
        end else if (write_clear) begin
            read_position_q <= 9'd0;
        end else begin
            read_position_q <= read_binary;
        end
    end

    assign read_position = read_position_q;

    // Commit pointer and line count into eng_clk
    wire [8:0] commit_gray_eng;
    wire [8:0] lines_gray_eng;
    reg [8:0] commit_binary;
    reg [8:0] lines_binary;
    reg [8:0] commit_eng;
    reg [8:0] lines_eng;
    integer engine_bit;

    generate
        for (sync_index = 0; sync_index < 9; sync_index = sync_index + 1) begin : gen_commit_sync
            fsc_sync u_sync (
                .clk(eng_clk),
                .rst_n(eng_rst_n),
                .d(commit_gray[sync_index]),
                .q(commit_gray_eng[sync_index])
            );
        end
        for (sync_index = 0; sync_index < 9; sync_index = sync_index + 1) begin : gen_lines_sync
            fsc_sync u_sync (
                .clk(eng_clk),
                .rst_n(eng_rst_n),
                .d(lines_gray[sync_index]),
                .q(lines_gray_eng[sync_index])
            );
        end
    endgenerate

    always @(*) begin
        commit_binary[8] = commit_gray_eng[8];
        lines_binary[8] = lines_gray_eng[8];
        for (engine_bit = 7; engine_bit >= 0; engine_bit = engine_bit - 1) begin
            commit_binary[engine_bit] = commit_binary[engine_bit + 1] ^ commit_gray_eng[engine_bit];
            lines_binary[engine_bit] = lines_binary[engine_bit + 1] ^ lines_gray_eng[engine_bit];
        end
    end

    always @(posedge eng_clk or negedge eng_rst_n) begin
        if (!eng_rst_n) begin
            commit_eng <= 9'd0;
            lines_eng <= 9'd0;
        end else if (read_clear) begin
            commit_eng <= 9'd0;
            lines_eng <= 9'd0;
        end else begin
            commit_eng <= commit_binary;
            lines_eng <= lines_binary;
        end
    end

    // Prefetch behind the macro read
    reg [8:0] read_address;
    reg read_pending;
    reg [31:0] read_q;
    reg read_q_valid;
    reg [25:0] prefetch [0:3];
    reg [1:0] prefetch_write;
    reg [1:0] prefetch_read;
    reg [2:0] prefetch_count;

    wire [8:0] fifo_level;
    wire level_reached;
    wire [2:0] reserved;
    wire out_load;

    // Let a line start once START_LEVEL words past the read pointer are committed, even before
    // its last pixel. The level must stay within one group of the top, because the stack fetch
    // issues a group only when all of its pixels fit and the last few words may never be filled.
    assign fifo_level = commit_eng - read_address;
    assign level_reached = fifo_level >= START_LEVEL;

    // Count a word as held from its read request until it leaves the prefetch queue
    assign reserved = {2'd0, read_pending} + {2'd0, read_q_valid} + prefetch_count;
    assign fifo_read = !read_clear && fifo_level != 9'd0 && reserved < 3'd4;
    assign fifo_read_address = read_address[7:0];

    always @(posedge eng_clk or negedge eng_rst_n) begin
        if (!eng_rst_n) begin
            read_address <= 9'd0;
            read_gray <= 9'd0;
            read_pending <= 1'b0;
            read_q_valid <= 1'b0;
        end else if (read_clear) begin
            read_address <= 9'd0;
            read_pending <= 1'b0;
            read_q_valid <= 1'b0;
        end else begin
            if (fifo_read) begin
                read_address <= read_address + 9'd1;
            end
            read_gray <= read_address ^ (read_address >> 1);
            read_pending <= fifo_read;
            read_q_valid <= read_pending;
        end
    end

    always @(posedge eng_clk) begin
        read_q <= fifo_rdata;
    end

    always @(posedge eng_clk) begin
        if (read_q_valid) begin
            prefetch[prefetch_write] <= read_q[25:0];
        end
    end

    always @(posedge eng_clk or negedge eng_rst_n) begin
        if (!eng_rst_n) begin
            prefetch_write <= 2'd0;
            prefetch_read <= 2'd0;
            prefetch_count <= 3'd0;
        end else if (read_clear) begin
            prefetch_write <= 2'd0;
            prefetch_read <= 2'd0;
            prefetch_count <= 3'd0;
        end else begin
            if (read_q_valid) begin
                prefetch_write <= prefetch_write + 2'd1;
            end
            if (out_load) begin
                prefetch_read <= prefetch_read + 2'd1;
            end
            if (read_q_valid && !out_load) begin
                prefetch_count <= prefetch_count + 3'd1;
            end else if (out_load && !read_q_valid) begin
                prefetch_count <= prefetch_count - 3'd1;
            end
        end
    end

    // Engine output registers
    reg out_valid;
    reg out_sol;
    reg out_eol;
    reg [23:0] out_data;
    reg in_line;
    reg [8:0] lines_passed;

    wire [25:0] prefetch_head;
    wire transfer;
    wire out_free;
    wire start_allowed;
    wire underrun_event;

    assign prefetch_head = prefetch[prefetch_read];
    assign transfer = out_valid && !eng_stall;
    assign out_free = !out_valid || transfer;
    assign start_allowed = level_reached || lines_eng != lines_passed;
    assign out_load = out_free && prefetch_count != 3'd0 && (!prefetch_head[24] || start_allowed);
    assign underrun_event = transfer && !out_load && in_line;

    always @(posedge eng_clk or negedge eng_rst_n) begin
        if (!eng_rst_n) begin
            out_valid <= 1'b0;
            out_sol <= 1'b0;
            out_eol <= 1'b0;
            out_data <= 24'd0;
            in_line <= 1'b0;
            lines_passed <= 9'd0;
        end else if (read_clear) begin
            out_valid <= 1'b0;
            out_sol <= 1'b0;
            out_eol <= 1'b0;
            in_line <= 1'b0;
            lines_passed <= 9'd0;
        end else begin
            if (out_load) begin
                out_valid <= 1'b1;
                out_sol <= prefetch_head[24];
                out_eol <= prefetch_head[25];
                out_data <= prefetch_head[23:0];
                in_line <= (prefetch_head[24] || in_line) && !prefetch_head[25];
                if (prefetch_head[25]) begin
                    lines_passed <= lines_passed + 9'd1;
                end
            end else if (transfer) begin
                out_valid <= 1'b0;
            end
        end
    end

    assign eng_valid = out_valid;
    assign eng_sol = out_sol;
    assign eng_data = out_data;

    // Sticky underrun
    reg underrun;

    always @(posedge eng_clk or negedge eng_rst_n) begin
        if (!eng_rst_n) begin
            underrun <= 1'b0;
        end else if (eng_clear_status) begin
            underrun <= 1'b0;
        end else if (underrun_event) begin
            underrun <= 1'b1;
        end
    end

    assign status_underrun = underrun;

endmodule
