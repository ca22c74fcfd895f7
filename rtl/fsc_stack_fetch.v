// Stack fetch and lane scheduler

module fsc_stack_fetch #(
    parameter LANES = 3,
    parameter TAG_W = 24,
    parameter FINISH_DEPTH = 8,
    parameter HIT_DEPTH = 4,
    parameter IMAGE_LATENCY = 4
) (
    input clk,
    input rst_n,
    input scan_en,

    input band_start,
    input band_abort,
    input [1:0] band_ring_active,
    input [1:0] band_ring_half,
    input [12:0] cfg_line_width,

    input rec_wr_valid,
    output rec_wr_ready,
    input [8:0] rec_wr_addr,
    input [47:0] rec_wr_data,

    input span_valid,
    output span_ready,
    input [12:0] span_x,
    input [13:0] span_len,
    input [8:0] span_stack,
    input span_sol,
    input span_eol,

    output lookup_valid,
    output [8:0] lookup_stack,
    input lookup_done,
    input lookup_hit,
    input [23:0] lookup_rgb,

    output hit_valid,
    output [7:0] hit_position,
    output [1:0] hit_count,
    output hit_sol,
    output hit_eol,
    output [23:0] hit_rgb,
    input hit_credit,
    input lane_credit,

    input [8:0] commit_position,
    input [8:0] read_position,

    output image_read_valid,
    output image_read_ring,
    output [8:0] image_read_slot,
    output image_read_half,
    output image_read_odd,
    input [LANES*32-1:0] image_pixels,
    input [15:0] ring0_written,
    input [15:0] ring1_written,

    output lane_in_valid,
    output lane_in_first,
    output lane_in_last,
    output [4:0] lane_in_op,
    output [7:0] lane_in_opacity,
    output [TAG_W-1:0] lane_in_tag,
    output [LANES*32-1:0] lane_in_src
);

    localparam [1:0] GROUP = LANES;
    localparam FINISH_BITS = $clog2(FINISH_DEPTH + 1);
    localparam HIT_BITS = $clog2(HIT_DEPTH + 1);

    // Band settings
    reg [1:0] ring_active;
    reg [1:0] ring_half;
    reg [15:0] row0;
    reg [15:0] row1;
    wire band_clock;

    fsc_clock_gate u_band_gate (
        .clk(clk),
        .enable(band_start),
        .scan_en(scan_en),
        .gclk(band_clock)
    );

    always @(posedge band_clock or negedge rst_n) begin
        if (!rst_n) begin
            ring_active <= 2'b00;
            ring_half <= 2'b00;
            row0 <= 16'd0;
            row1 <= 16'd0;
        end else begin
            ring_active <= band_ring_active;
            ring_half <= band_ring_half;
            row0 <= band_ring_half[0] ? ({3'd0, cfg_line_width} + 16'd1) >> 1 : {3'd0, cfg_line_width};
            row1 <= band_ring_half[1] ? ({3'd0, cfg_line_width} + 16'd1) >> 1 : {3'd0, cfg_line_width};
        end
    end

    // Span queue, entries allocated at accept and completed by the lookup
    wire [12:0] queue_x [0:3];
    wire [13:0] queue_length [0:3];
    wire [8:0] queue_stack [0:3];
    wire [3:0] queue_sol;
    wire [3:0] queue_eol;
    wire [3:0] queue_hit;
    wire [23:0] queue_rgb [0:3];
    reg [2:0] queue_write;
    reg [2:0] queue_result;
    reg [2:0] queue_read;
    reg lookup_valid_q;
    reg [8:0] lookup_stack_q;

    wire [2:0] queue_used;
    wire span_accept;
    wire queue_ready;
    wire queue_pop;

    assign queue_used = queue_write - queue_read;
    assign span_ready = queue_used != 3'd4 && !band_abort;
    assign span_accept = span_valid && span_ready;
    assign queue_ready = queue_result != queue_read;

    // Clock each entry's span fields at its accept and its result at its lookup
    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : gen_queue
            reg [12:0] span_x_q;
            reg [13:0] span_len_q;
            reg [8:0] span_stack_q;
            reg span_sol_q;
            reg span_eol_q;
            reg hit_q;
            reg [23:0] rgb_q;
            wire span_clock;
            wire result_clock;

            fsc_clock_gate u_span_gate (
                .clk(clk),
                .enable(span_accept && queue_write[1:0] == entry),
                .scan_en(scan_en),
                .gclk(span_clock)
            );

            always @(posedge span_clock) begin
                span_x_q <= span_x;
                span_len_q <= span_len;
                span_stack_q <= span_stack;
                span_sol_q <= span_sol;
                span_eol_q <= span_eol;
            end

            fsc_clock_gate u_result_gate (
                .clk(clk),
                .enable(lookup_done && queue_result[1:0] == entry),
                .scan_en(scan_en),
                .gclk(result_clock)
            );

            always @(posedge result_clock) begin
                hit_q <= lookup_hit;
                rgb_q <= lookup_rgb;
            end

            assign queue_x[entry] = span_x_q;
            assign queue_length[entry] = span_len_q;
            assign queue_stack[entry] = span_stack_q;
            assign queue_sol[entry] = span_sol_q;
            assign queue_eol[entry] = span_eol_q;
            assign queue_hit[entry] = hit_q;
            assign queue_rgb[entry] = rgb_q;
        end
    endgenerate

    always @(posedge clk) begin
        lookup_stack_q <= span_stack;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 3'd0;
            queue_result <= 3'd0;
            queue_read <= 3'd0;
            lookup_valid_q <= 1'b0;
        end else if (band_abort) begin
            queue_write <= 3'd0;
            queue_result <= 3'd0;
            queue_read <= 3'd0;
            lookup_valid_q <= 1'b0;
        end else begin
            if (span_accept) begin
                queue_write <= queue_write + 3'd1;
            end
            if (lookup_done) begin
                queue_result <= queue_result + 3'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 3'd1;
            end
            lookup_valid_q <= span_accept;
        end
    end

    assign lookup_valid = lookup_valid_q;
    assign lookup_stack = lookup_stack_q;

    // Group cutter
    reg cut_valid;
    reg [12:0] cut_x;
    reg [13:0] cut_remaining;
    reg [8:0] cut_stack;
    reg cut_sol;
    reg cut_eol;
    reg cut_hit;
    reg [23:0] cut_rgb;
    reg [8:0] position;
    reg [15:0] base0;
    reg [15:0] base1;

    reg head_valid;
    reg [8:0] head_position;
    reg [8:0] head_end;
    reg [1:0] head_count;
    reg head_sol;
    reg head_eol;
    reg head_hit;
    reg [23:0] head_rgb;
    reg [8:0] head_stack;
    reg [8:0] head_image0;
    reg [8:0] head_image1;
    reg head_odd;
    reg [15:0] head_need0;
    reg [15:0] head_need1;

    wire head_pop;
    wire head_load;
    wire cut_last;
    wire [1:0] group_count;
    wire group_eol;
    wire [12:0] last_x;
    wire [12:0] first_offset0;
    wire [12:0] first_offset1;
    wire [12:0] last_offset0;
    wire [12:0] last_offset1;

    assign cut_last = cut_remaining <= {12'd0, GROUP};
    assign group_count = cut_last ? cut_remaining[1:0] : GROUP;
    assign group_eol = cut_eol && cut_last;
    assign head_load = cut_valid && (!head_valid || head_pop) && !band_abort;
    assign queue_pop = queue_ready && (!cut_valid || (head_load && cut_last)) && !band_abort;
    assign last_x = cut_x + {11'd0, group_count} - 13'd1;
    assign first_offset0 = ring_half[0] ? cut_x >> 1 : cut_x;
    assign first_offset1 = ring_half[1] ? cut_x >> 1 : cut_x;
    assign last_offset0 = ring_half[0] ? last_x >> 1 : last_x;
    assign last_offset1 = ring_half[1] ? last_x >> 1 : last_x;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cut_valid <= 1'b0;
        end else if (band_abort) begin
            cut_valid <= 1'b0;
        end else if (queue_pop) begin
            cut_valid <= 1'b1;
        end else if (head_load && cut_last) begin
            cut_valid <= 1'b0;
        end
    end

    // Clock the span's position at every pop and group, and the rest at the pop
    wire cut_clock;
    wire pop_clock;

    fsc_clock_gate u_cut_gate (
        .clk(clk),
        .enable(queue_pop || head_load),
        .scan_en(scan_en),
        .gclk(cut_clock)
    );

    always @(posedge cut_clock) begin
        if (queue_pop) begin
            cut_x <= queue_x[queue_read[1:0]];
            cut_remaining <= queue_length[queue_read[1:0]];
            cut_sol <= queue_sol[queue_read[1:0]];
        end else begin
            cut_x <= cut_x + {11'd0, GROUP};
            cut_remaining <= cut_remaining - {12'd0, GROUP};
            cut_sol <= 1'b0;
        end
    end

    fsc_clock_gate u_pop_gate (
        .clk(clk),
        .enable(queue_pop),
        .scan_en(scan_en),
        .gclk(pop_clock)
    );

    always @(posedge pop_clock) begin
        cut_stack <= queue_stack[queue_read[1:0]];
        cut_eol <= queue_eol[queue_read[1:0]];
        cut_hit <= queue_hit[queue_read[1:0]];
        cut_rgb <= queue_rgb[queue_read[1:0]];
    end

    // Give each group its output positions and image stream indices
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 9'd0;
        end else if (band_abort) begin
            position <= commit_position;
        end else if (head_load && !band_start) begin
            position <= position + {7'd0, group_count};
        end
    end

    // Clock the bases at a band's start or abort and at each line's last group
    wire base_clock;

    fsc_clock_gate u_base_gate (
        .clk(clk),
        .enable(band_abort || band_start || (head_load && group_eol)),
        .scan_en(scan_en),
        .gclk(base_clock)
    );

    always @(posedge base_clock or negedge rst_n) begin
        if (!rst_n) begin
            base0 <= 16'd0;
            base1 <= 16'd0;
        end else if (band_abort || band_start) begin
            base0 <= 16'd0;
            base1 <= 16'd0;
        end else begin
            base0 <= base0 + row0;
            base1 <= base1 + row1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else if (band_abort) begin
            head_valid <= 1'b0;
        end else if (head_load) begin
            head_valid <= 1'b1;
        end else if (head_pop) begin
            head_valid <= 1'b0;
        end
    end

    wire head_clock;

    fsc_clock_gate u_head_gate (
        .clk(clk),
        .enable(head_load),
        .scan_en(scan_en),
        .gclk(head_clock)
    );

    always @(posedge head_clock) begin
        head_position <= position;
        head_end <= position + {7'd0, group_count};
        head_count <= group_count;
        head_sol <= cut_sol;
        head_eol <= group_eol;
        head_hit <= cut_hit;
        head_rgb <= cut_rgb;
        head_stack <= cut_stack;
        head_image0 <= base0[8:0] + first_offset0[8:0];
        head_image1 <= base1[8:0] + first_offset1[8:0];
        head_odd <= cut_x[0];
        head_need0 <= base0 + {3'd0, last_offset0} + 16'd1;
        head_need1 <= base1 + {3'd0, last_offset1} + 16'd1;
    end

    // Issue checks on the head group
    reg [5:0] slot_busy;
    reg [2:0] phase;
    reg [HIT_BITS-1:0] hit_credits;

    wire [8:0] space_used;
    wire space_ok;
    wire [15:0] margin0;
    wire [15:0] margin1;
    wire image_ok;
    wire head_ready;
    wire start_hit;
    wire start_lane;

    assign space_used = head_end - read_position;
    assign space_ok = !space_used[8] || space_used[7:0] == 8'd0;
    assign margin0 = ring0_written - head_need0;
    assign margin1 = ring1_written - head_need1;
    assign image_ok = (!ring_active[0] || !margin0[15]) && (!ring_active[1] || !margin1[15]);
    assign head_ready = head_valid && space_ok && image_ok && !band_abort;
    assign start_hit = head_ready && head_hit && hit_credits != {HIT_BITS{1'b0}};
    assign start_lane = head_ready && !head_hit && !slot_busy[phase];
    assign head_pop = start_hit || start_lane;

    // Send hit groups to the output
    reg hit_valid_q;
    reg [7:0] hit_position_q;
    reg [1:0] hit_count_q;
    reg hit_sol_q;
    reg hit_eol_q;
    reg [23:0] hit_rgb_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_valid_q <= 1'b0;
            hit_credits <= HIT_DEPTH;
        end else if (band_abort) begin
            hit_valid_q <= 1'b0;
            hit_credits <= HIT_DEPTH;
        end else begin
            hit_valid_q <= start_hit;
            if (start_hit && !hit_credit) begin
                hit_credits <= hit_credits - 1'b1;
            end else if (hit_credit && !start_hit) begin
                hit_credits <= hit_credits + 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        hit_position_q <= head_position[7:0];
        hit_count_q <= head_count;
        hit_sol_q <= head_sol;
        hit_eol_q <= head_eol;
        hit_rgb_q <= head_rgb;
    end

    assign hit_valid = hit_valid_q;
    assign hit_position = hit_position_q;
    assign hit_count = hit_count_q;
    assign hit_sol = hit_sol_q;
    assign hit_eol = hit_eol_q;
    assign hit_rgb = hit_rgb_q;

    // Slot state
    reg [8:0] slot_address [0:5];
    reg [3:0] slot_level [0:5];
    reg [5:0] slot_flat;
    wire [7:0] slot_position [0:5];
    wire [1:0] slot_count [0:5];
    wire [5:0] slot_sol;
    wire [5:0] slot_eol;
    wire [8:0] slot_stack [0:5];
    wire [8:0] slot_image0 [0:5];
    wire [8:0] slot_image1 [0:5];
    wire [5:0] slot_odd;

    // Clock each slot's group fields when the slot starts a group
    genvar slot_index;
    generate
        for (slot_index = 0; slot_index < 6; slot_index = slot_index + 1) begin : gen_slot
            reg [7:0] position_q;
            reg [1:0] count_q;
            reg sol_q;
            reg eol_q;
            reg [8:0] stack_q;
            reg [8:0] image0_q;
            reg [8:0] image1_q;
            reg odd_q;
            wire start_clock;

            fsc_clock_gate u_start_gate (
                .clk(clk),
                .enable(start_lane && phase == slot_index),
                .scan_en(scan_en),
                .gclk(start_clock)
            );

            always @(posedge start_clock) begin
                position_q <= head_position[7:0];
                count_q <= head_count;
                sol_q <= head_sol;
                eol_q <= head_eol;
                stack_q <= head_stack;
                image0_q <= head_image0;
                image1_q <= head_image1;
                odd_q <= head_odd;
            end

            assign slot_position[slot_index] = position_q;
            assign slot_count[slot_index] = count_q;
            assign slot_sol[slot_index] = sol_q;
            assign slot_eol[slot_index] = eol_q;
            assign slot_stack[slot_index] = stack_q;
            assign slot_image0[slot_index] = image0_q;
            assign slot_image1[slot_index] = image1_q;
            assign slot_odd[slot_index] = odd_q;
        end
    endgenerate

    // Slot p reads its next record in every cycle where phase is p
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 3'd0;
        end else begin
            phase <= (phase == 3'd5) ? 3'd0 : phase + 3'd1;
        end
    end

    // Record read request
    reg read_enable;
    reg [8:0] read_address;
    reg [2:0] read_slot;
    reg [3:0] read_level;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
        end else begin
            read_enable <= (slot_busy[phase] || start_lane) && !band_abort;
        end
    end

    always @(posedge clk) begin
        read_address <= slot_busy[phase] ? slot_address[phase] : head_stack;
        read_slot <= phase;
        read_level <= slot_busy[phase] ? slot_level[phase] : 4'd0;
    end

    // Level record banks
    wire read_bank0;
    wire read_bank1;
    wire write_bank0;
    wire write_bank1;
    wire [47:0] bank0_data;
    wire [47:0] bank1_data;

    assign read_bank0 = read_enable && !read_address[8];
    assign read_bank1 = read_enable && read_address[8];
    assign rec_wr_ready = !(rec_wr_addr[8] ? read_bank1 : read_bank0);
    assign write_bank0 = rec_wr_valid && !rec_wr_addr[8] && !read_bank0;
    assign write_bank1 = rec_wr_valid && rec_wr_addr[8] && !read_bank1;

    fsc_sram_1p_256x48 u_level_ram0 (
        .clk(clk),
        .en(read_bank0 || write_bank0),
        .we(!read_bank0),
        .addr(read_bank0 ? read_address[7:0] : rec_wr_addr[7:0]),
        .wdata(rec_wr_data),
        .wmask({48{1'b1}}),
        .rdata(bank0_data)
    );

    fsc_sram_1p_256x48 u_level_ram1 (
        .clk(clk),
        .en(read_bank1 || write_bank1),
        .we(!read_bank1),
        .addr(read_bank1 ? read_address[7:0] : rec_wr_addr[7:0]),
        .wdata(rec_wr_data),
        .wmask({48{1'b1}}),
        .rdata(bank1_data)
    );

    // Follow the read through the macro
    reg macro_valid;
    reg macro_bank;
    reg [2:0] macro_slot;
    reg [3:0] macro_level;
    reg record_valid;
    reg record_bank;
    reg [2:0] record_slot;
    reg [3:0] record_level;
    reg [47:0] record0_q;
    reg [47:0] record1_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_valid <= 1'b0;
            record_valid <= 1'b0;
        end else if (band_abort) begin
            macro_valid <= 1'b0;
            record_valid <= 1'b0;
        end else begin
            macro_valid <= read_enable;
            record_valid <= macro_valid;
        end
    end

    always @(posedge clk) begin
        macro_bank <= read_address[8];
        macro_slot <= read_slot;
        macro_level <= read_level;
        record_bank <= macro_bank;
        record_slot <= macro_slot;
        record_level <= macro_level;
        record0_q <= bank0_data;
        record1_q <= bank1_data;
    end

    // Mark groups with the abort count, because the lanes finish groups that were in flight
    // when a band was abandoned and the output must drop them.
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

    // Decode the record
    reg [FINISH_BITS-1:0] lane_credits;

    wire [47:0] record;
    wire [1:0] record_fill;
    wire record_image;
    wire record_last;
    wire issue;
    wire flat_so_far;
    wire [TAG_W-1:0] record_tag;

    assign record = record_bank ? record1_q : record0_q;
    assign record_fill = record[2:1];
    assign record_image = record_fill == 2'd1 || record_fill == 2'd2;
    assign record_last = record[0] || record_level == 4'd15;
    assign flat_so_far = slot_flat[record_slot] && !record_image;

    // Hold the top level back while the finish queue has no room. The slot keeps its record
    // address, so the level is read again on the slot's next turn.
    assign issue = record_valid && (!record_last || lane_credits != {FINISH_BITS{1'b0}});

    assign record_tag[7:0] = slot_position[record_slot];
    assign record_tag[9:8] = slot_count[record_slot];
    assign record_tag[10] = slot_sol[record_slot];
    assign record_tag[11] = slot_eol[record_slot];
    assign record_tag[12] = record_last && flat_so_far;
    assign record_tag[21:13] = slot_stack[record_slot];
    assign record_tag[22] = epoch;
    assign record_tag[TAG_W-1:23] = {(TAG_W-23){1'b0}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_credits <= FINISH_DEPTH;
        end else if (band_abort) begin
            lane_credits <= FINISH_DEPTH;
        end else if (issue && record_last && !lane_credit) begin
            lane_credits <= lane_credits - 1'b1;
        end else if (lane_credit && !(issue && record_last)) begin
            lane_credits <= lane_credits + 1'b1;
        end
    end

    // Update the slots
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_busy <= 6'd0;
        end else if (band_abort) begin
            slot_busy <= 6'd0;
        end else begin
            if (start_lane) begin
                slot_busy[phase] <= 1'b1;
            end
            if (issue && record_last) begin
                slot_busy[record_slot] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (start_lane) begin
            slot_address[phase] <= head_stack;
            slot_level[phase] <= 4'd0;
            slot_flat[phase] <= 1'b1;
        end
        if (issue && !record_last) begin
            slot_address[record_slot] <= slot_address[record_slot] + 9'd1;
            slot_level[record_slot] <= slot_level[record_slot] + 4'd1;
        end
        if (issue) begin
            slot_flat[record_slot] <= flat_so_far;
        end
    end

    // Image request
    reg image_valid_q;
    reg image_ring_q;
    reg [8:0] image_slot_q;
    reg image_half_q;
    reg image_odd_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            image_valid_q <= 1'b0;
        end else if (band_abort) begin
            image_valid_q <= 1'b0;
        end else begin
            image_valid_q <= issue && record_image;
        end
    end

    always @(posedge clk) begin
        image_ring_q <= record_fill[1];
        image_slot_q <= record_fill[1] ? slot_image1[record_slot] : slot_image0[record_slot];
        image_half_q <= record_fill[1] ? ring_half[1] : ring_half[0];
        image_odd_q <= slot_odd[record_slot];
    end

    assign image_read_valid = image_valid_q;
    assign image_read_ring = image_ring_q;
    assign image_read_slot = image_slot_q;
    assign image_read_half = image_half_q;
    assign image_read_odd = image_odd_q;

    // Carry the level alongside the image read
    localparam LEVEL_W = 3 + 5 + 8 + 32 + TAG_W;

    reg [IMAGE_LATENCY:0] level_valid;
    reg [LEVEL_W-1:0] level_data [0:IMAGE_LATENCY];
    integer stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_valid <= {(IMAGE_LATENCY+1){1'b0}};
        end else if (band_abort) begin
            level_valid <= {(IMAGE_LATENCY+1){1'b0}};
        end else begin
            level_valid <= {level_valid[IMAGE_LATENCY-1:0], issue};
        end
    end

    always @(posedge clk) begin
        level_data[0] <= {record_level == 4'd0, record_last, record_image, record[7:3], record[15:8], record[47:16], record_tag};
        for (stage = 1; stage <= IMAGE_LATENCY; stage = stage + 1) begin
            level_data[stage] <= level_data[stage - 1];
        end
    end

    // Broadcast to the lanes
    wire [LEVEL_W-1:0] level_out;
    wire level_first;
    wire level_last;
    wire level_image;
    wire [4:0] level_op;
    wire [7:0] level_opacity;
    wire [31:0] level_color;
    wire [TAG_W-1:0] level_tag;

    assign level_out = level_data[IMAGE_LATENCY];
    assign level_tag = level_out[TAG_W-1:0];
    assign level_color = level_out[TAG_W +: 32];
    assign level_opacity = level_out[TAG_W+32 +: 8];
    assign level_op = level_out[TAG_W+40 +: 5];
    assign level_image = level_out[TAG_W+45];
    assign level_last = level_out[TAG_W+46];
    assign level_first = level_out[TAG_W+47];

    reg lane_valid_q;
    reg lane_first_q;
    reg lane_last_q;
    reg [4:0] lane_op_q;
    reg [7:0] lane_opacity_q;
    reg [TAG_W-1:0] lane_tag_q;
    reg [LANES*32-1:0] lane_src_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid_q <= 1'b0;
            lane_first_q <= 1'b0;
            lane_last_q <= 1'b0;
        end else if (band_abort) begin
            lane_valid_q <= 1'b0;
            lane_first_q <= 1'b0;
            lane_last_q <= 1'b0;
        end else begin
            lane_valid_q <= level_valid[IMAGE_LATENCY];
            lane_first_q <= level_valid[IMAGE_LATENCY] && level_first;
            lane_last_q <= level_valid[IMAGE_LATENCY] && level_last;
        end
    end

    always @(posedge clk) begin
        lane_op_q <= level_op;
        lane_opacity_q <= level_opacity;
        lane_tag_q <= level_tag;
        lane_src_q <= level_image ? image_pixels : {LANES{level_color}};
    end

    assign lane_in_valid = lane_valid_q;
    assign lane_in_first = lane_first_q;
    assign lane_in_last = lane_last_q;
    assign lane_in_op = lane_op_q;
    assign lane_in_opacity = lane_opacity_q;
    assign lane_in_tag = lane_tag_q;
    assign lane_in_src = lane_src_q;

endmodule
