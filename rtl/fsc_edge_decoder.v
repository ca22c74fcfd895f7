// Edge decoder and span walk

module fsc_edge_decoder (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        band_start,
    input  wire        band_abort,
    input  wire [11:0] band_lines,
    input  wire [9:0]  band_edges,
    input  wire [12:0] cfg_line_width,

    input  wire        edge_wr_valid,
    output wire        edge_wr_ready,
    input  wire [8:0]  edge_wr_addr,
    input  wire [47:0] edge_wr_data,

    output reg         span_valid,
    input  wire        span_ready,
    output reg  [12:0] span_x,
    output reg  [13:0] span_len,
    output reg  [8:0]  span_stack,
    output reg         span_sol,
    output reg         span_eol,
    output wire        walk_busy
);

    // Band parameters
    reg        walking;
    reg [12:0] line_width;
    reg [9:0]  edge_total;
    reg [11:0] lines_left;
    reg [9:0]  edge_index;

    // Pipeline registers: issue, data, result
    reg         issue_valid;
    reg         issue_tail;
    reg [8:0]   issue_index;
    reg         issue_kill;
    reg         data_valid;
    reg         data_tail;
    reg [8:0]   data_index;
    reg         data_kill;
    reg         calc_valid;
    reg         calc_tail;
    reg [8:0]   calc_index;
    reg         calc_kill;
    reg [12:0]  calc_edge;
    reg [8:0]   calc_stack;
    reg [17:0]  calc_x_next;
    reg [42:0]  read_data0;
    reg [42:0]  read_data1;
    wire [47:0] ram_rdata0;
    wire [47:0] ram_rdata1;

    // The whole walk moves together and stops while the span spare register is full.
    reg  spare_valid;
    wire advance;

    assign advance = ~spare_valid;

    // Hold the band open until the last line's edges are written back
    assign walk_busy = walking | issue_valid | data_valid | calc_valid;

    // Choose the next walk step
    wire want_edge;
    wire want_tail;
    wire read_bank;
    wire bank_conflict;
    wire read_hazard;
    wire issue_edge;
    wire issue_tail_now;
    wire write_back;

    assign want_edge = walking & (edge_index != edge_total);
    assign want_tail = walking & (edge_index == edge_total);
    assign read_bank = edge_index[0];
    assign bank_conflict = calc_valid & ~calc_tail & (calc_index[0] == read_bank);
    assign read_hazard = (issue_valid & ~issue_tail & (issue_index == edge_index[8:0])) | (data_valid & ~data_tail & (data_index == edge_index[8:0]));
    assign issue_edge = advance & want_edge & ~bank_conflict & ~read_hazard;
    assign issue_tail_now = advance & want_tail;
    assign write_back = advance & calc_valid & ~calc_tail & ~calc_kill;

    // Accept table writes in banks the walk leaves free
    wire host_bank;
    wire host_write;

    assign host_bank = edge_wr_addr[0];
    assign edge_wr_ready = ~(issue_edge & (read_bank == host_bank)) & ~(write_back & (calc_index[0] == host_bank));
    assign host_write = edge_wr_valid & edge_wr_ready;

    // A table write to an edge in flight wins, so its write-back is dropped.
    wire kill_issue;
    wire kill_data;
    wire kill_calc;

    assign kill_issue = host_write & issue_valid & ~issue_tail & (issue_index == edge_wr_addr);
    assign kill_data = host_write & data_valid & ~data_tail & (data_index == edge_wr_addr);
    assign kill_calc = host_write & calc_valid & ~calc_tail & (calc_index == edge_wr_addr);

    // Band and line counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walking <= 1'b0;
            line_width <= 13'd0;
            edge_total <= 10'd0;
            lines_left <= 12'd0;
            edge_index <= 10'd0;
        end else if (band_abort) begin
            walking <= 1'b0;
            edge_index <= 10'd0;
        end else if (band_start) begin
            walking <= (band_lines != 12'd0);
            line_width <= cfg_line_width;
            edge_total <= band_edges;
            lines_left <= band_lines;
            edge_index <= 10'd0;
        end else if (issue_edge) begin
            edge_index <= edge_index + 10'd1;
        end else if (issue_tail_now) begin
            edge_index <= 10'd0;
            lines_left <= lines_left - 12'd1;
            if (lines_left == 12'd1)
                walking <= 1'b0;
        end
    end

    // Advance the pipeline valid bits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            data_valid <= 1'b0;
            calc_valid <= 1'b0;
            issue_kill <= 1'b0;
            data_kill <= 1'b0;
            calc_kill <= 1'b0;
        end else if (band_abort) begin
            issue_valid <= 1'b0;
            data_valid <= 1'b0;
            calc_valid <= 1'b0;
            issue_kill <= 1'b0;
            data_kill <= 1'b0;
            calc_kill <= 1'b0;
        end else if (advance) begin
            issue_valid <= issue_edge | issue_tail_now;
            data_valid <= issue_valid;
            calc_valid <= data_valid;
            issue_kill <= 1'b0;
            data_kill <= issue_kill | kill_issue;
            calc_kill <= data_kill | kill_data;
        end else begin
            issue_kill <= issue_kill | kill_issue;
            data_kill <= data_kill | kill_data;
            calc_kill <= calc_kill | kill_calc;
        end
    end

    // Register the RAM words with no logic in front
    always @(posedge clk) begin
        read_data0 <= {ram_rdata0[47:14], ram_rdata0[8:0]};
        read_data1 <= {ram_rdata1[47:14], ram_rdata1[8:0]};
    end

    // Clamp x and step it to the next line
    wire [42:0] edge_word;
    wire [17:0] edge_x;
    wire [13:0] edge_pixel;
    reg  [12:0] edge_clamped;

    assign edge_word = data_index[0] ? read_data1 : read_data0;
    assign edge_x = edge_word[42:25];
    assign edge_pixel = edge_x[16:3];

    // Add dx in each bank ahead of the bank select to keep the select off the carry path
    wire [17:0] x_next0;
    wire [17:0] x_next1;

    assign x_next0 = read_data0[42:25] + {{2{read_data0[24]}}, read_data0[24:9]};
    assign x_next1 = read_data1[42:25] + {{2{read_data1[24]}}, read_data1[24:9]};

    always @(*) begin
        if (edge_x[17])
            edge_clamped = 13'd0;
        else if (edge_pixel > {1'b0, line_width})
            edge_clamped = line_width;
        else
            edge_clamped = edge_pixel[12:0];
    end

    always @(posedge clk) begin
        if (advance) begin
            issue_tail <= issue_tail_now;
            issue_index <= edge_index[8:0];
            data_tail <= issue_tail;
            data_index <= issue_index;
            calc_tail <= data_tail;
            calc_index <= data_index;
            calc_edge <= edge_clamped;
            calc_stack <= edge_word[8:0];
            calc_x_next <= data_index[0] ? x_next1 : x_next0;
        end
    end

    // Cut spans at each edge
    reg  [12:0] position;
    reg  [8:0]  current_stack;
    wire [12:0] span_end;
    wire        span_emit;
    wire        span_push;
    wire [13:0] span_length;

    assign span_end = calc_tail ? line_width : calc_edge;
    assign span_emit = calc_valid & (span_end > position);
    assign span_push = advance & span_emit;
    assign span_length = {1'b0, span_end} - {1'b0, position};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 13'd0;
            current_stack <= 9'd0;
        end else if (band_abort | band_start) begin
            position <= 13'd0;
            current_stack <= 9'd0;
        end else if (advance & calc_valid) begin
            if (calc_tail) begin
                position <= 13'd0;
                current_stack <= 9'd0;
            end else begin
                if (span_emit)
                    position <= calc_edge;
                current_stack <= calc_stack;
            end
        end
    end

    // Span output with one spare entry
    reg [12:0] spare_x;
    reg [13:0] spare_len;
    reg [8:0]  spare_stack;
    reg        spare_sol;
    reg        spare_eol;
    wire       out_free;

    assign out_free = ~span_valid | span_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            span_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (band_abort) begin
            span_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (out_free) begin
            span_valid <= spare_valid | span_push;
            spare_valid <= 1'b0;
        end else if (span_push) begin
            spare_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (out_free & spare_valid) begin
            span_x <= spare_x;
            span_len <= spare_len;
            span_stack <= spare_stack;
            span_sol <= spare_sol;
            span_eol <= spare_eol;
        end else if (out_free & span_push) begin
            span_x <= position;
            span_len <= span_length;
            span_stack <= current_stack;
            span_sol <= (position == 13'd0);
            span_eol <= (span_end == line_width);
        end
        if (~out_free & span_push) begin
            spare_x <= position;
            spare_len <= span_length;
            spare_stack <= current_stack;
            spare_sol <= (position == 13'd0);
            spare_eol <= (span_end == line_width);
        end
    end

    // Edge banks: the walk reads, writes x back three cycles later, and table writes fill the gaps
    wire        read0;
    wire        read1;
    wire        write_back0;
    wire        write_back1;
    wire        host0;
    wire        host1;
    wire [47:0] write_back_data;
    wire [47:0] write_back_mask;
    wire [47:0] table_mask;

    assign read0 = issue_edge & ~read_bank;
    assign read1 = issue_edge & read_bank;
    assign write_back0 = write_back & ~calc_index[0];
    assign write_back1 = write_back & calc_index[0];
    assign host0 = host_write & ~host_bank;
    assign host1 = host_write & host_bank;
    assign write_back_data = {calc_x_next, 30'd0};
    assign write_back_mask = {{18{1'b1}}, 30'd0};
    assign table_mask = {48{1'b1}};

    fsc_sram_1p_256x48 u_edge_ram0 (
        .clk   (clk),
        .en    (read0 | write_back0 | host0),
        .we    (write_back0 | host0),
        .addr  (read0 ? edge_index[8:1] : (write_back0 ? calc_index[8:1] : edge_wr_addr[8:1])),
        .wdata (write_back0 ? write_back_data : edge_wr_data),
        .wmask (write_back0 ? write_back_mask : table_mask),
        .rdata (ram_rdata0)
    );

    fsc_sram_1p_256x48 u_edge_ram1 (
        .clk   (clk),
        .en    (read1 | write_back1 | host1),
        .we    (write_back1 | host1),
        .addr  (read1 ? edge_index[8:1] : (write_back1 ? calc_index[8:1] : edge_wr_addr[8:1])),
        .wdata (write_back1 ? write_back_data : edge_wr_data),
        .wmask (write_back1 ? write_back_mask : table_mask),
        .rdata (ram_rdata1)
    );

endmodule
