// Humenne-FSC top-level testbench

`timescale 1ns/1ps

module fsc_tb;
  import fsc_model_pkg::*;

  localparam bit [7:0] CTRL_CORE_RESET = 8'h01;
  localparam bit [7:0] CTRL_HOST_RESET = 8'h02;
  localparam bit [7:0] CTRL_ENG_RESET = 8'h04;
  localparam bit [7:0] CTRL_RESUME = 8'h08;
  localparam bit [7:0] CTRL_CLEAR = 8'h10;

  localparam real HOST_PERIOD = 10.0;
  localparam real RING_PERIOD = 40.0;

  // Clocks and pins
  logic        clk = 0;
  logic        host_clk = 0;
  logic        eng_clk = 0;
  logic        ring_clk = 0;
  logic        rst_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic        host_valid;
  logic [15:0] host_data;
  logic        host_ready;
  logic        eng_stall;
  logic        eng_valid;
  logic        eng_sol;
  logic [23:0] eng_data;
  logic        ring_en;
  logic        ring_in;
  logic        ring_out;

  real clk_period = 7.518;
  real eng_period = 20.0;
  bit  eng_paused = 0;

  fsc_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .host_clk   (host_clk),
    .host_valid (host_valid),
    .host_data  (host_data),
    .host_ready (host_ready),
    .eng_clk    (eng_clk),
    .eng_stall  (eng_stall),
    .eng_valid  (eng_valid),
    .eng_sol    (eng_sol),
    .eng_data   (eng_data),
    .ring_clk   (ring_clk),
    .ring_en    (ring_en),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  fsc_host_driver host (
    .host_clk   (host_clk),
    .host_ready (host_ready),
    .host_valid (host_valid),
    .host_data  (host_data)
  );

  fsc_ring_driver ring (
    .ring_clk (ring_clk),
    .ring_out (ring_out),
    .ring_en  (ring_en),
    .ring_in  (ring_in)
  );

  fsc_engine_monitor engine (
    .eng_clk   (eng_clk),
    .eng_valid (eng_valid),
    .eng_sol   (eng_sol),
    .eng_data  (eng_data),
    .eng_stall (eng_stall)
  );

  // Bench state
  fsc_model  model;
  string     test_name = "smoke";
  int        seed = 1;
  int        lanes = 2;
  int        errors = 0;
  realtime   watchdog_ns = 1500000.0;

  bit [7:0]  ctrl_level = 8'h00;
  bit [15:0] cfg_width = 16'd64;
  bit [23:0] cfg_page = 24'hffffff;
  bit [55:0] last_frame;
  bit        last_frame_known = 0;

  bit [31:0] record_word0[512];
  bit [31:0] record_word1[512];
  bit [31:0] edge_word0[512];
  bit [31:0] edge_word1[512];

  int        band_count = 0;
  int        bands_completed = 0;
  int        line_cycles[int];
  int        band_width[int];
  int        band_lines_of[int];
  int        band_pixels[int];
  int        band_groups[int];
  int        band_depth[int];
  int        band_edges_behind[int];

  bit        expect_host_ready_low = 0;
  bit        expect_eng_valid_low = 0;
  string     reset_label = "";
  int        window_errors = 0;

  // Table writes sent right after the next BAND_START, to entries that band does not read
  int        mid_record_first = -1;
  int        mid_record_count = 0;
  int        mid_edge_first = -1;
  int        mid_edge_count = 0;

  // Clocks at their own periods and random phases
  initial begin
    real phase;
    void'($value$plusargs("period_ns=%f", clk_period));
    phase = $urandom_range(997) / 1000.0 * clk_period;
    #(phase);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    real phase;
    phase = $urandom_range(991) / 1000.0 * HOST_PERIOD;
    #(phase);
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  end

  // eng_clk stops low while eng_paused is set
  initial begin
    real phase;
    phase = $urandom_range(983) / 1000.0 * eng_period;
    #(phase);
    forever begin
      #(eng_period / 2.0);
      if (!eng_paused || eng_clk) eng_clk = ~eng_clk;
    end
  end

  initial begin
    real phase;
    phase = $urandom_range(977) / 1000.0 * RING_PERIOD;
    #(phase);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Watchdog
  initial begin
    realtime limit;
    if ($value$plusargs("watchdog_ns=%f", limit)) watchdog_ns = limit;
    #(watchdog_ns);
    $display("[%0t] watchdog expired in test %s: %0d lines out, %0d pending, host queue %0d words",
             $realtime, test_name, engine.lines_done, engine.pending_lines(), host.pending_words());
    $display("BENCH FAIL: watchdog time-out");
    $error("watchdog time-out");
    $finish;
  end

  // Reset windows: no transfer is offered while a domain is in reset
  always @(posedge host_clk) begin
    if (expect_host_ready_low && host_ready !== 1'b0) begin
      window_errors++;
      if (window_errors <= 5) fail($sformatf("host_ready is %b during %s", host_ready, reset_label));
    end
  end

  always @(posedge eng_clk) begin
    if (expect_eng_valid_low && eng_valid !== 1'b0) begin
      window_errors++;
      if (window_errors <= 5) fail($sformatf("eng_valid is %b during %s", eng_valid, reset_label));
    end
  end

  function void fail(string message);
    errors++;
    if (errors <= 30) $display("[%0t] ERROR: %s", $realtime, message);
  endfunction

  function void note(string message);
    $display("[%0t] %s: %s", $realtime, test_name, message);
  endfunction

  // Ring access with read-back of the previous frame
  task automatic ring_write(bit [7:0] ctrl, bit [15:0] width, bit [23:0] page, output bit [7:0] status,
                            input bit check = 1);
    bit [55:0] frame_in;
    bit [55:0] frame_out;
    frame_in = {8'h00, page, width, ctrl};
    ring.access(frame_in, frame_out);
    if (check && last_frame_known && frame_out[47:0] !== last_frame[47:0])
      fail($sformatf("ring read-back %012h, written %012h", frame_out[47:0], last_frame[47:0]));
    status = frame_out[55:48];
    last_frame = frame_in;
    last_frame_known = 1;
  endtask

  task automatic ring_set(bit [7:0] pulses = 8'h00);
    bit [7:0] status;
    ring_write(ctrl_level | pulses, cfg_width, cfg_page, status);
  endtask

  task automatic read_status(output bit [7:0] status);
    bit [7:0] ignored;
    ring_write(ctrl_level, cfg_width, cfg_page, ignored);
    ring_write(ctrl_level, cfg_width, cfg_page, status);
  endtask

  // Expected status bits: 0 or 1, or -1 where the bit is not judged
  task automatic expect_status(int resync, int overflow, int underrun, int busy, int count, string where);
    bit [7:0] status;
    int expected[4];
    string names[4];
    read_status(status);
    note($sformatf("status %02h (resync %0d overflow %0d underrun %0d busy %0d bands %0d) %s", status,
                   status[0], status[1], status[2], status[3], status[7:4], where));
    expected = '{resync, overflow, underrun, busy};
    names = '{"resync", "overflow", "underrun", "band_busy"};
    for (int i = 0; i < 4; i++)
      if (expected[i] >= 0 && status[i] !== 1'(expected[i]))
        fail($sformatf("STATUS.%s %b, expected %0d %s", names[i], status[i], expected[i], where));
    if (count >= 0 && status[7:4] !== 4'(count))
      fail($sformatf("STATUS.band_count %0d, expected %0d %s", status[7:4], count % 16, where));
  endtask

  task automatic wait_host_ready(realtime limit, string where);
    realtime start;
    start = $realtime;
    while (host_ready !== 1'b1) begin
      @(posedge host_clk);
      if ($realtime - start > limit) begin
        fail($sformatf("host_ready stayed low for %0.0f ns %s", limit, where));
        return;
      end
    end
  endtask

  // Ring update that closes the reset windows on its first edge with ring_en low
  task automatic ring_set_windows(bit [7:0] pulses, bit end_host_window, bit end_engine_window);
    fork
      ring_set(pulses);
      begin
        @(ring.update_started);
        if (end_host_window) expect_host_ready_low = 0;
        if (end_engine_window) expect_eng_valid_low = 0;
      end
    join
  endtask

  // Power-up: reset, then the first ring update with resume
  task automatic power_up(int width, bit [23:0] page);
    bit [7:0] status;
    cfg_width = 16'(width);
    cfg_page = page;
    rst_n = 0;
    #(200.0 + $urandom_range(100));
    rst_n = 1;
    repeat (4) @(posedge ring_clk);
    ring_write(CTRL_RESUME, cfg_width, cfg_page, status, 0);
    wait_host_ready(2000.0, "after the power-up resume");
    ring_set(CTRL_CLEAR);
    engine.enabled = 1;

    // Stack 0 covers the line left of the first edge
    stage_record(0, random_premultiplied(), 255, 3, 0, 1);
    send_records(0, 1);
    note($sformatf("powered up, line width %0d, page colour %06h", width, page));
  endtask

  // Table staging and host commands
  function automatic bit [31:0] random_premultiplied();
    int alpha;
    int pick;
    pick = $urandom_range(99);
    alpha = (pick < 10) ? 0 : (pick < 35) ? 255 : $urandom_range(255);
    return {8'($urandom_range(alpha)), 8'($urandom_range(alpha)), 8'($urandom_range(alpha)), 8'(alpha)};
  endfunction

  function automatic void stage_record(int address, bit [31:0] colour, int opacity, int op, int fill, bit last);
    record_word0[address % 512] = colour;
    record_word1[address % 512] = {16'h0000, 8'(opacity), 5'(op), 2'(fill), last};
  endfunction

  function automatic void stage_edge(int index, int x_eighths, int dx_eighths, int stack);
    edge_word0[index % 512] = {14'($urandom), 18'(x_eighths)};
    edge_word1[index % 512] = {16'(dx_eighths), 7'h00, 9'(stack)};
  endfunction

  // Stack of depth levels; image_level_a/b name the levels that read ring 0 and ring 1 (-1 for none)
  function automatic void stage_stack(int base, int depth, int image_level_a, int image_level_b, int op_choice);
    int op;
    int fill;
    for (int level = 0; level < depth; level++) begin
      op = (op_choice >= 0) ? op_choice : $urandom_range(31);

      // Use src at the bottom of a deeper stack so the levels above blend onto colour
      if (level == 0 && depth > 1) op = 1;
      fill = (level == image_level_a) ? 1 : (level == image_level_b) ? 2 : (($urandom_range(1) == 1) ? 3 : 0);
      stage_record(base + level, random_premultiplied(), (($urandom_range(3) == 0) ? 255 : $urandom_range(255)),
                   op, fill, level == depth - 1);
    end
  endfunction

  task automatic send_records(int first, int count);
    int address;
    host.push_word({4'h3, 3'b000, 9'(first), 6'h00, 10'(count)});
    for (int i = 0; i < count; i++) begin
      address = (first + i) % 512;
      host.push_word(record_word0[address]);
      host.push_word(record_word1[address]);
      model.write_record(address, record_word0[address], record_word1[address]);
    end
  endtask

  task automatic send_edges(int first, int count);
    int address;
    host.push_word({4'h2, 3'b000, 9'(first), 6'h00, 10'(count)});
    for (int i = 0; i < count; i++) begin
      address = (first + i) % 512;
      host.push_word(edge_word0[address]);
      host.push_word(edge_word1[address]);
      model.write_edge(address, edge_word0[address], edge_word1[address]);
    end
  endtask

  // Edges that cut the line into spans of the given lengths and stacks
  function automatic int stage_layout(int first_edge, int lengths[$], int stacks[$], int dx_eighths = 0);
    int position;
    position = 0;
    foreach (lengths[i]) begin
      stage_edge(first_edge + i, position * 8 + $urandom_range(7), dx_eighths, stacks[i]);
      position += lengths[i];
    end
    return lengths.size();
  endfunction

  function automatic bit [31:0] image_pixel(bit opaque);
    if (opaque) return {24'($urandom), 8'hff};
    return random_premultiplied();
  endfunction

  task automatic send_image_chunk(int ring_index, int first, int count, bit packed_format);
    bit [7:0] bytes[$];
    bit [31:0] pixel;
    host.push_word({4'h4, 1'(ring_index), packed_format, 17'h00000, 9'(count)});
    if (!packed_format) begin
      for (int i = 0; i < count; i++) host.push_word(model.image[ring_index][first + i]);
    end else begin
      if (count % 4 != 0) fail($sformatf("bench: packed chunk of %0d pixels", count));
      for (int i = 0; i < count; i++) begin
        pixel = model.image[ring_index][first + i];
        bytes.push_back(pixel[31:24]);
        bytes.push_back(pixel[23:16]);
        bytes.push_back(pixel[15:8]);
      end
      for (int i = 0; i + 3 < bytes.size(); i += 4)
        host.push_word({bytes[i], bytes[i + 1], bytes[i + 2], bytes[i + 3]});
    end
  endtask

  // One band: expected lines to the monitor, commands to the host
  task automatic send_band(int lines, int edge_count, bit active0, bit active1, bit half0, bit half1,
                           bit packed0, bit packed1, int chunk_page = 256, bit extra_words = 0);
    bit [23:0] pixels[$];
    span_t     spans[$];
    int        width;
    int        band_id;
    int        row;
    int        first;
    int        last;
    int        x_end;
    bit        active[2];
    bit        half[2];
    bit        pack[2];
    int        edges_behind;

    width = cfg_width[12:0];
    band_id = band_count++;
    active = '{active0, active1};
    half = '{half0, half1};
    pack = '{packed0, packed1};
    model.line_width = width;
    model.page_color = cfg_page;
    model.start_band(lines, edge_count, active0, active1, half0, half1);

    for (int r = 0; r < 2; r++)
      if (active[r])
        for (int i = 0; i < lines * model.row_pixels(r); i++) model.image[r].push_back(image_pixel(pack[r]));

    edges_behind = model.edges_behind;
    band_width[band_id] = width;
    band_lines_of[band_id] = lines;
    band_pixels[band_id] = 0;
    band_groups[band_id] = 0;
    band_depth[band_id] = 0;
    for (int y = 0; y < lines; y++) begin
      pixels.delete();
      line_cycles[band_id * 4096 + y] = model.compute_line(y, lanes, pixels, spans);
      foreach (spans[i]) begin
        band_pixels[band_id] += spans[i].length;
        band_groups[band_id] += (spans[i].length + lanes - 1) / lanes;
        if (spans[i].depth > band_depth[band_id]) band_depth[band_id] = spans[i].depth;
      end
      engine.push_line(band_id, y, pixels, 0, pixels.size());
    end

    host.push_word({4'h1, half1, half0, active1, active0, 10'(edge_count), 2'b00, 12'(lines)});
    if (extra_words) begin
      host.push_word(32'h0000_0000);
      host.push_word({4'h6, 28'($urandom)});
      host.push_word({4'hf, 28'($urandom)});
    end
    if (mid_record_first >= 0) send_records(mid_record_first, mid_record_count);
    if (mid_edge_first >= 0) send_edges(mid_edge_first, mid_edge_count);
    mid_record_first = -1;
    mid_edge_first = -1;
    for (int y = 0; y < lines; y++) begin
      for (int x = 0; x < width; x += chunk_page) begin
        x_end = (x + chunk_page < width) ? x + chunk_page : width;
        for (int r = 0; r < 2; r++) begin
          if (!active[r]) continue;
          row = model.row_pixels(r);
          first = x >> half[r];
          last = (x_end - 1) >> half[r];
          send_image_chunk(r, y * row + first, last - first + 1, pack[r]);
        end
      end
    end
    if (extra_words) host.push_word({4'h0, 28'($urandom)});
    host.push_word({4'h5, 28'h0000000});
    edges_behind = model.edges_behind - edges_behind;
    band_edges_behind[band_id] = edges_behind;
    note($sformatf("band %0d queued: %0d lines of %0d pixels, %0d edges (%0d left of the position reached), rings %0d%0d half %0d%0d packed %0d%0d",
                   band_id, lines, width, edge_count, edges_behind, active0, active1, half0, half1, packed0, packed1));
  endtask

  task automatic wait_output(realtime limit, string where);
    realtime start;
    start = $realtime;
    while (engine.pending_lines() != 0) begin
      @(posedge eng_clk);
      if ($realtime - start > limit) begin
        fail($sformatf("output incomplete after %0.0f ns %s: %0d lines pending", limit, where, engine.pending_lines()));
        return;
      end
    end
    repeat (4) @(posedge eng_clk);
  endtask

  task automatic wait_engine_quiet(realtime quiet);
    realtime start;
    start = $realtime;
    while ($realtime - engine.last_valid < quiet) @(posedge eng_clk);
  endtask

  // Find the monitor's log entry of a band's line
  function automatic int log_index(int band_id, int line_id);
    for (int i = 0; i < engine.log_band.size(); i++)
      if (engine.log_band[i] == band_id && engine.log_line[i] == line_id) return i;
    return -1;
  endfunction

  // Line time at the engine against the schedule, for core-bound lines. A group starts only in
  // its slot's phase, so the last group of a line finishes up to one slot rotation (6 * depth
  // cycles) early or late; the error does not add up over lines.
  task automatic check_line_times(int band_id);
    int      lines;
    int      index;
    int      previous;
    int      first;
    realtime interval;
    realtime expected;
    realtime tolerance;
    realtime total_expected;
    realtime total_interval;
    lines = band_lines_of[band_id];
    tolerance = 6 * band_depth[band_id] * clk_period + 2 * eng_period + 2 * clk_period;
    total_expected = 0;
    first = log_index(band_id, 1);
    for (int y = 2; y < lines; y++) begin
      index = log_index(band_id, y);
      previous = log_index(band_id, y - 1);
      if (index < 0 || previous < 0 || first < 0) begin
        fail($sformatf("band %0d line %0d has no timing record", band_id, y));
        return;
      end
      if (engine.log_visible[index] <= engine.log_last[previous] + eng_period / 2)
        fail($sformatf("band %0d line %0d was engine-bound, so its line time is not visible", band_id, y));
      interval = engine.log_visible[index] - engine.log_visible[previous];
      expected = line_cycles[band_id * 4096 + y] * clk_period;
      total_expected += expected;
      if (interval > expected + tolerance || interval < expected - tolerance)
        fail($sformatf("band %0d line %0d took %0.1f ns, d*ceil(L/lanes) schedule gives %0d cycles = %0.1f ns",
                       band_id, y, interval, line_cycles[band_id * 4096 + y], expected));
    end
    total_interval = engine.log_visible[log_index(band_id, lines - 1)] - engine.log_visible[first];
    note($sformatf("band %0d lines 2 to %0d: %0.1f ns at the engine, %0.1f ns from d*ceil(L/%0d), %0.2f cycles a line over, tolerance %0.1f ns",
                   band_id, lines - 1, total_interval, total_expected, lanes,
                   (total_interval - total_expected) / clk_period / (lines - 2), tolerance));
    if (total_interval > total_expected + tolerance || total_interval < total_expected - tolerance)
      fail($sformatf("band %0d: %0d lines took %0.1f ns, d*ceil(L/lanes) schedule gives %0.1f ns",
                     band_id, lines - 2, total_interval, total_expected));
  endtask

  // Line time at the engine for lines whose spans all hit the cache. A hit takes no lane slot and
  // the output FIFO takes one pixel a cycle, so with the engine faster than the core each line
  // takes its width in core cycles, give or take the crossing into eng_clk.
  task automatic check_hit_line_times(int band_id);
    int      lines;
    int      width;
    int      index;
    int      previous;
    realtime interval;
    realtime expected;
    realtime tolerance;
    realtime longest;
    lines = band_lines_of[band_id];
    width = band_width[band_id];
    expected = width * clk_period;
    tolerance = 2 * eng_period + 4 * clk_period;
    longest = 0;
    for (int y = 2; y < lines; y++) begin
      index = log_index(band_id, y);
      previous = log_index(band_id, y - 1);
      if (index < 0 || previous < 0) begin
        fail($sformatf("band %0d line %0d has no timing record", band_id, y));
        return;
      end
      interval = engine.log_visible[index] - engine.log_visible[previous];
      if (interval > longest) longest = interval;
      if (interval > expected + tolerance || interval < expected - tolerance)
        fail($sformatf("band %0d line %0d took %0.1f ns from cached colours, %0d pixels at one a cycle give %0.1f ns",
                       band_id, y, interval, width, expected));
    end
    note($sformatf("band %0d lines 2 to %0d from the cache: longest %0.1f ns a line, %0d cycles at one pixel a cycle, tolerance %0.1f ns",
                   band_id, lines - 1, longest, width, tolerance));
  endtask

  // Per-line engine times, printed with +lines
  task automatic print_line_log(int band_id);
    int index;
    int previous;
    if (!$test$plusargs("lines")) return;
    for (int y = 0; y < band_lines_of[band_id]; y++) begin
      index = log_index(band_id, y);
      previous = log_index(band_id, y - 1);
      if (index < 0) continue;
      note($sformatf("band %0d line %0d visible %0.1f first %0.1f last %0.1f idle before %0.1f", band_id, y,
                     engine.log_visible[index], engine.log_first[index], engine.log_last[index],
                     (previous >= 0) ? engine.log_first[index] - engine.log_last[previous] : 0.0));
    end
  endtask

  task automatic final_checks(int underrun = 0);
    if (engine.pending_lines() != 0) fail($sformatf("%0d lines never came out", engine.pending_lines()));
    if (host.pending_words() != 0) fail($sformatf("%0d host words never sent", host.pending_words()));
    expect_status(0, 0, underrun, 0, bands_completed, "at the end");
  endtask

  task automatic finish_run();
    int total;
    total = errors + engine.errors;
    note($sformatf("%0d pixels, %0d lines checked, %0d host beats, %0d ring updates, %0d bench errors, %0d engine errors",
                   engine.transfers, engine.lines_done, host.beats_sent, ring.updates, errors, engine.errors));
    if (total != 0) begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, total);
      $error("test %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Tests

  task automatic test_smoke();
    int lengths[$];
    int stacks[$];
    int position;
    power_up(100, 24'hf0e0d0);

    stage_stack(10, 1, -1, -1, 3);
    stage_stack(20, 2, -1, -1, -1);
    stage_stack(30, 3, 1, -1, -1);
    stage_stack(509, 4, -1, -1, -1);
    stage_stack(0, 1, -1, -1, 1);
    send_records(0, 1);
    send_records(10, 1);
    send_records(20, 2);
    send_records(30, 3);
    send_records(509, 4);

    // Edges out of x order, off the line on both sides, moving
    stage_edge(0, 12 * 8, 8, 10);
    stage_edge(1, 40 * 8 + 3, -13, 20);
    stage_edge(2, 25 * 8, 0, 30);
    stage_edge(3, -5 * 8, 4, 509);
    stage_edge(4, 70 * 8, 24, 30);
    stage_edge(5, 120 * 8, 0, 10);
    send_edges(0, 6);
    host.push_word(32'h0000_1234);
    host.push_word(32'h7000_0000);
    send_band(4, 6, 1, 0, 0, 0, 0, 0, 64, 1);
    bands_completed++;
    if (band_edges_behind[0] == 0) fail("bench: no edge of band 0 falls left of the position reached");
    wait_output(100000.0, "band 0");

    // Zero-line band completes at once
    host.push_word({4'h1, 4'h0, 10'd6, 2'b00, 12'd0});
    host.push_word({4'h5, 28'h0});
    band_count++;
    bands_completed++;

    // Address wrap, reserved CTRL bits and a second ring, packed at half resolution
    cfg_width = 16'hA000 | 16'd96;
    ctrl_level = 8'ha0;
    ring_set();
    stage_stack(508, 2, -1, 0, -1);
    send_records(508, 2);
    // The write wraps from edge 511 to edge 0; the band reads edges 0 to 4
    stage_edge(510, 300 * 8, 0, 10);
    stage_edge(511, 301 * 8, 0, 30);
    stage_edge(0, 0, 0, 508);
    stage_edge(1, 10 * 8, 8, 509);
    stage_edge(2, 27 * 8, -8, 20);
    stage_edge(3, 50 * 8, 0, 0);
    stage_edge(4, 90 * 8 + 7, 8, 10);
    send_edges(510, 7);
    send_band(3, 5, 1, 1, 0, 1, 0, 1, 96);
    bands_completed++;
    wait_output(100000.0, "band 2");

    // One edge a pixel keeps the edge walk and the level reads busy
    for (int i = 0; i < 96; i++) stage_edge(i, i * 8, 0, (i % 3 == 2) ? 20 : 10);
    send_edges(0, 96);
    send_band(2, 96, 0, 0, 0, 0, 0, 0);
    bands_completed++;

    // Queued behind the held BAND_END, so the writes reach the parser back to back as the next band starts
    stage_stack(40, 3, -1, -1, -1);
    stage_stack(43, 5, -1, -1, -1);
    lengths = '{10, 17, 9, 22, 6, 14, 3, 15};
    stacks = '{40, 10, 43, 20, 40, 509, 43, 40};
    position = 0;
    foreach (lengths[i]) begin
      stage_edge(96 + i, position * 8 + $urandom_range(7), (i % 2 == 1) ? 5 : -3, stacks[i]);
      position += lengths[i];
    end
    mid_record_first = 40;
    mid_record_count = 8;
    mid_edge_first = 96;
    mid_edge_count = lengths.size();
    send_band(3, 96, 0, 0, 0, 0, 0, 0);
    bands_completed++;
    wait_output(100000.0, "dense bands");

    // The band after uses the edges and records written during the last one, behind 96 edges off the line
    for (int i = 0; i < 96; i++) stage_edge(i, -8 * (i + 1), 0, 10 + (i % 7));
    send_edges(0, 96);
    send_band(3, 96 + lengths.size(), 0, 0, 0, 0, 0, 0);
    bands_completed++;
    wait_output(100000.0, "band after the mid-band writes");
    ring_set();
    final_checks();
  endtask

  // Engine rate over a band: mean line period from the first pixel of line 0 to that of the last line
  function automatic real engine_rate(int band_id, output int gaps_between);
    int first_index;
    int last_index;
    int lines;
    int a;
    int b;
    lines = band_lines_of[band_id];
    gaps_between = 0;
    for (int y = 1; y < lines; y++) begin
      a = log_index(band_id, y - 1);
      b = log_index(band_id, y);
      if (a >= 0 && b >= 0 && engine.log_first[b] - engine.log_last[a] > eng_period * 1.5) gaps_between++;
    end
    first_index = log_index(band_id, 0);
    last_index = log_index(band_id, lines - 1);
    if (first_index < 0 || last_index < 0 || lines < 2) return 0.0;
    return real'(lines - 1) * band_width[band_id] * 1000.0 / (engine.log_first[last_index] - engine.log_first[first_index]);
  endfunction

  // Seven-level stacks, two packed half-resolution image levels, link at full rate
  task automatic test_workload();
    int  lengths[$];
    int  stacks[$];
    int  edges;
    int  band_id;
    int  gaps_between;
    int  cycles;
    real rate;
    real bar;
    real fullness;
    real schedule_rate;
    int  gaps_before;
    longint transfers_before;

    power_up(192, 24'h204060);
    host.ready_lag = 2;
    bar = 50.0 * lanes / 3.0;
    for (int s = 0; s < 5; s++) stage_stack(100 + 8 * s, 7, 1 + (s % 2), 4, -1);
    send_records(100, 40);

    lengths = '{48, 50, 46, 48};
    stacks = '{100, 108, 116, 124};
    edges = stage_layout(0, lengths, stacks, 0);
    stage_edge(1, 48 * 8, 8, 108);
    stage_edge(2, 98 * 8, -8, 116);
    send_edges(0, edges);

    band_id = band_count;
    send_band(12, edges, 1, 1, 1, 1, 1, 1, 96);
    bands_completed++;
    wait_output(400000.0, "workload band");
    print_line_log(band_id);

    fullness = real'(band_pixels[band_id]) / (real'(lanes) * band_groups[band_id]);
    if (fullness < 0.88) fail($sformatf("bench: workload groups are %0.3f full, below 0.88", fullness));
    cycles = 0;
    for (int y = 0; y < band_lines_of[band_id]; y++) cycles += line_cycles[band_id * 4096 + y];
    schedule_rate = real'(band_pixels[band_id]) * 1000.0 / (cycles * clk_period);
    rate = engine_rate(band_id, gaps_between);
    note($sformatf("groups %0.1f%% full, schedule d*ceil(L/%0d) allows %0.1f Mpx/s, %0d gaps between lines at the engine",
                   100.0 * fullness, lanes, schedule_rate, gaps_between));
    note("figure: mean line period at the engine, engine never stalled; a lower bound of the core's rate when the engine is the limit");
    $display("FIGURE mpx_per_s %0.3f", rate);
    if (rate < bar) fail($sformatf("workload rate %0.3f Mpx/s is below %0.3f", rate, bar));

    // Hold the engine to the bar: eng_stall high one eng_clk cycle in three
    send_edges(0, edges);
    band_id = band_count;
    gaps_before = engine.gaps;
    transfers_before = engine.transfers;
    engine.set_stall(engine.STALL_ONE_IN, 0, 3, 1);
    send_band(24, edges, 1, 1, 1, 1, 1, 1, 96);
    bands_completed++;
    wait_output(600000.0, "band held to the bar");
    engine.set_stall(engine.STALL_NONE, 0, 1, 1);
    print_line_log(band_id);
    rate = engine_rate(band_id, gaps_between);
    note($sformatf("engine held to %0.1f Mpx/s: %0.3f Mpx/s from the first pixel of line 0 to that of line %0d, %0d cycles with eng_valid low inside a line",
                   1000.0 * 2.0 / (3.0 * eng_period), rate, band_lines_of[band_id] - 1, engine.gaps - gaps_before));
    if (engine.transfers - transfers_before != band_pixels[band_id])
      fail($sformatf("band held to the bar: %0d pixels out, %0d expected", engine.transfers - transfers_before, band_pixels[band_id]));
    if (engine.gaps != gaps_before)
      fail($sformatf("eng_valid fell %0d times inside a started line with the engine held to the bar", engine.gaps - gaps_before));

    // Lines just below the FIFO depth, for information
    lengths = '{60, 60, 60, 60};
    cfg_width = 240;
    ring_set();
    edges = stage_layout(0, lengths, stacks, 0);
    send_edges(0, edges);
    band_id = band_count;
    send_band(6, edges, 1, 1, 1, 1, 1, 1, 120);
    bands_completed++;
    wait_output(400000.0, "240-pixel band");
    print_line_log(band_id);
    rate = engine_rate(band_id, gaps_between);
    note($sformatf("240-pixel lines: %0.3f Mpx/s at the engine, %0d gaps between lines", rate, gaps_between));

    // Core-bound line time: short spans of the same stacks
    lengths.delete();
    stacks.delete();
    for (int i = 0; i < 25; i++) begin
      lengths.push_back(4);
      lengths.push_back(5);
      stacks.push_back(100 + 8 * (i % 5));
      stacks.push_back(100 + 8 * ((i + 2) % 5));
    end
    lengths.push_back(7);
    stacks.push_back(116);
    cfg_width = 232;
    ring_set();
    edges = stage_layout(0, lengths, stacks, 0);
    send_edges(0, edges);
    band_id = band_count;
    send_band(12, edges, 1, 1, 1, 1, 1, 1, 232);
    bands_completed++;
    wait_output(400000.0, "core-bound band");
    print_line_log(band_id);
    check_line_times(band_id);
    final_checks();
  endtask

  // Every operator against the model with random colours, alphas and image backdrops
  task automatic test_operators();
    bit [7:0] status;
    int lengths[$];
    int stacks[$];
    int edges;
    power_up(192, 24'h000000);
    for (int round = 0; round < 3; round++) begin
      lengths.delete();
      stacks.delete();
      for (int op = 0; op < 32; op++) begin
        stage_record(16 + 4 * op, random_premultiplied(), 255, 1, 1, 0);
        stage_record(17 + 4 * op, random_premultiplied(), $urandom_range(255), op, 3, 0);
        stage_record(18 + 4 * op, random_premultiplied(), $urandom_range(255), op, 2, 1);
        stage_record(300 + 3 * op, random_premultiplied(), $urandom_range(255), 1, 0, 0);
        stage_record(301 + 3 * op, random_premultiplied(), (op % 3 == 0) ? 255 : $urandom_range(255), op, 3, 1);
        lengths.push_back(6);
        stacks.push_back(16 + 4 * op);
      end
      send_records(16, 128);
      send_records(300, 96);
      cfg_page = 24'($urandom);
      ring_set();
      edges = stage_layout(0, lengths, stacks, (round == 1) ? 8 : 0);
      send_edges(0, edges);
      send_band(3, edges, 1, 1, 0, 1, 0, 0, 96);
      bands_completed++;

      for (int op = 0; op < 32; op++) stacks[op] = 300 + 3 * op;
      edges = stage_layout(0, lengths, stacks, 0);
      send_edges(0, edges);
      send_band(2, edges, 0, 0, 0, 0, 0, 0);
      bands_completed++;
      wait_output(200000.0, $sformatf("operator round %0d", round));
    end

    // Colour above alpha: the page compositing clamps each channel at 255
    cfg_page = 24'hffffff;
    ring_set();
    stage_record(470, 32'hffc08040, 255, 1, 0, 1);
    stage_record(472, random_premultiplied(), 255, 1, 3, 0);
    stage_record(473, 32'he0f0ff20, $urandom_range(255, 128), 3, 0, 1);
    stage_record(474, 32'h30ff9010, 255, 1, 3, 1);
    send_records(470, 5);
    lengths = '{64, 64, 64};
    stacks = '{470, 472, 474};
    edges = stage_layout(0, lengths, stacks, 0);
    send_edges(0, edges);
    send_band(2, edges, 0, 0, 0, 0, 0, 0);
    bands_completed++;
    wait_output(200000.0, "colour above alpha");
    final_checks();
  endtask

  // Result cache: hits, misses, tag aliasing, stack reuse with new colours, and the hit rate
  task automatic test_cache();
    int lengths[$];
    int stacks[$];
    int edges;
    int band_id;
    power_up(150, 24'h8090a0);
    stage_stack(10, 3, -1, -1, -1);
    stage_stack(266, 2, -1, -1, -1);
    stage_stack(40, 1, -1, -1, 3);
    stage_stack(510, 3, -1, -1, -1);
    stage_stack(60, 2, 0, -1, -1);
    send_records(10, 3);
    send_records(266, 2);
    send_records(40, 1);
    send_records(510, 3);
    send_records(60, 2);
    lengths = '{9, 12, 3, 20, 7, 15, 1, 30, 10, 8, 35};
    stacks = '{10, 40, 10, 266, 510, 10, 266, 40, 60, 510, 10};
    edges = stage_layout(0, lengths, stacks, 0);
    send_edges(0, edges);
    send_band(4, edges, 1, 0, 1, 0, 0, 0, 150);
    bands_completed++;
    wait_output(100000.0, "cache band 0");

    // Same stack indices, new colours: the sweep at band start must drop the old ones
    stage_stack(10, 3, -1, -1, -1);
    stage_stack(266, 2, -1, -1, -1);
    stage_stack(40, 1, -1, -1, 3);
    stage_stack(510, 3, -1, -1, -1);
    send_records(10, 3);
    send_records(266, 2);
    send_records(40, 1);
    send_records(510, 3);
    send_band(4, edges, 1, 0, 1, 0, 0, 0, 150);
    bands_completed++;
    wait_output(100000.0, "cache band 1");

    // Page colour change alone must also miss
    cfg_page = 24'h102030;
    ring_set();
    send_band(2, edges, 1, 0, 1, 0, 0, 0, 150);
    bands_completed++;
    wait_output(100000.0, "cache band 2");

    // Deep flat stacks on every line: from the second line on each span hits, and the lanes would
    // need eight times as long. The engine runs faster than the core so that the core sets the
    // line time.
    stage_stack(160, 16, -1, -1, -1);
    stage_stack(180, 16, -1, -1, -1);
    stage_stack(200, 16, -1, -1, -1);
    send_records(160, 16);
    send_records(180, 16);
    send_records(200, 16);
    lengths = '{50, 60, 40};
    stacks = '{160, 180, 200};
    edges = stage_layout(0, lengths, stacks, 0);
    send_edges(0, edges);
    eng_period = 6.0;
    band_id = band_count;
    send_band(8, edges, 0, 0, 0, 0, 0, 0);
    bands_completed++;
    wait_output(150000.0, "cached deep band");
    print_line_log(band_id);
    check_hit_line_times(band_id);
    eng_period = 20.0;
    final_checks();
  endtask

  // One deep group ahead of many shallow spans
  task automatic test_deep_group();
    int lengths[$];
    int stacks[$];
    int edges;
    power_up(219, 24'hc0c0c0);
    // Sixteen records without a last flag: the sixteenth ends the stack
    stage_stack(200, 16, 0, 9, -1);
    record_word1[215][0] = 1'b0;
    stage_stack(230, 1, -1, -1, 3);
    stage_stack(231, 1, 0, -1, 1);
    stage_stack(232, 2, -1, -1, -1);
    stage_stack(240, 7, 0, -1, -1);
    send_records(200, 16);
    send_records(230, 4);
    send_records(240, 7);
    lengths.push_back(3);
    stacks.push_back(200);
    for (int i = 1; i < 73; i++) begin
      lengths.push_back(3);
      stacks.push_back((i == 36) ? 200 : (i == 50) ? 240 : 230 + (i % 3));
    end
    edges = stage_layout(0, lengths, stacks, 0);
    send_edges(0, edges);
    send_band(4, edges, 1, 1, 0, 1, 0, 0, 219);
    bands_completed++;
    wait_output(200000.0, "deep-group band");
    final_checks();
  endtask

  // Two image levels on a 1,200-pixel line, at half and at full resolution
  task automatic test_wide_images();
    int lengths[$];
    int stacks[$];
    int edges;
    power_up(1200, 24'h506070);
    stage_stack(50, 3, 0, 2, -1);
    stage_stack(60, 4, 1, 3, -1);
    stage_stack(70, 2, -1, -1, -1);
    send_records(50, 3);
    send_records(60, 4);
    send_records(70, 2);
    lengths = '{300, 301, 150, 449};
    stacks = '{50, 60, 70, 50};
    edges = stage_layout(0, lengths, stacks, 16);
    send_edges(0, edges);
    send_band(2, edges, 1, 1, 1, 1, 1, 1, 512);
    bands_completed++;
    wait_output(300000.0, "half-resolution band");

    // Full resolution needs 1.75 link words a pixel, so the engine takes one pixel in three
    engine.set_stall(engine.STALL_PERIODIC, 0, 3, 1);
    edges = stage_layout(0, lengths, stacks, -8);
    send_edges(0, edges);
    send_band(2, edges, 1, 1, 0, 0, 0, 1, 256);
    bands_completed++;
    wait_output(600000.0, "full-resolution band");
    engine.set_stall(engine.STALL_NONE, 0, 1, 1);
    final_checks();
  endtask

  // Short spans at depth 7: the line time follows d*ceil(L/3)
  task automatic test_short_spans();
    int lengths[$];
    int stacks[$];
    int edges;
    int band_id;
    power_up(216, 24'hfafafa);
    stage_stack(300, 7, 2, -1, -1);
    stage_stack(310, 7, 0, 5, -1);
    send_records(300, 7);
    send_records(310, 7);
    for (int i = 0; i < 10; i++) begin
      lengths.push_back(4);
      lengths.push_back(7);
      lengths.push_back(10);
      stacks.push_back(300);
      stacks.push_back(310);
      stacks.push_back((i % 2 == 1) ? 300 : 310);
    end
    lengths.push_back(6);
    stacks.push_back(300);
    edges = stage_layout(0, lengths, stacks, 0);
    send_edges(0, edges);
    band_id = band_count;
    send_band(24, edges, 1, 1, 1, 1, 1, 1, 216);
    bands_completed++;
    wait_output(300000.0, "short-span band");
    print_line_log(band_id);
    check_line_times(band_id);
    final_checks();
  endtask

  // Common traffic for the reset tests
  task automatic reset_traffic_setup(int width, output int edges);
    int lengths[$];
    int stacks[$];
    stage_stack(80, 3, 0, -1, -1);
    stage_stack(90, 2, -1, -1, -1);
    stage_stack(95, 4, 1, 2, -1);
    send_records(80, 3);
    send_records(90, 2);
    send_records(95, 4);
    lengths = '{40, 61, 33, 66};
    stacks = '{80, 90, 95, 80};
    if (width != 200) fail("bench: reset traffic expects 200-pixel lines");
    edges = stage_layout(0, lengths, stacks, 8);
  endtask

  task automatic wait_mid_traffic(int lines_out, string what);
    while (engine.lines_done < lines_out) @(posedge eng_clk);
    repeat ($urandom_range(150, 10)) @(posedge eng_clk);
    note($sformatf("%s at %0d lines out, engine %s, %0d host words queued", what, engine.lines_done,
                   engine.in_line ? "inside a line" : "between lines", host.pending_words()));
    if (host.pending_words() == 0) fail($sformatf("bench: host traffic had ended before the %s", what));
  endtask

  // Resume after a reset and check a clean band: edges rewritten, records kept
  task automatic resume_and_check(int edges, string what, int underrun = 0);
    bit [7:0] status;
    longint beats_before;
    // Beats into a held receiver set no overflow, and a line cut by a soft reset sets no underrun
    expect_status(1, 0, underrun, 0, bands_completed, {"before resume after ", what});
    ring_set(CTRL_CLEAR);
    send_edges(0, edges);
    send_band(5, edges, 1, 1, 0, 1, 0, 1, 200);
    host.ready_lag = 0;
    beats_before = host.beats_sent;
    if (host_ready !== 1'b0) fail($sformatf("host_ready is high before resume after %s", what));
    expect_host_ready_low = 1;
    ring_set_windows(CTRL_RESUME, 1, 0);
    wait_host_ready(3000.0, {"after resume from ", what});
    @(posedge host_clk);
    if (host.beats_sent == beats_before) fail("bench: no beat in the first cycle with host_ready high");
    note($sformatf("host_ready rose, beat sent in its first cycle (%0d beats)", host.beats_sent - beats_before));
    bands_completed++;
    wait_output(300000.0, {"band after ", what});
    host.ready_lag = 2;
    final_checks();
  endtask

  task automatic start_reset_band(output int edges);
    power_up(200, 24'h336699);
    reset_traffic_setup(200, edges);
    send_edges(0, edges);
    send_band(24, edges, 1, 1, 0, 1, 0, 1, 200);
  endtask

  task automatic finish_abandoned_band(string what);
    bit was_in_line;
    int lost_pixels;
    int lines;
    lines = engine.discard_pending(was_in_line, lost_pixels);
    note($sformatf("%s abandoned the band with %0d lines out, %0d lines never sent, line in progress %0d (%0d pixels lost)",
                   what, engine.lines_done, lines, was_in_line, lost_pixels));
  endtask

  task automatic test_pin_reset();
    int edges;
    bit [55:0] frame_out;
    bit [7:0] status;
    start_reset_band(edges);
    wait_mid_traffic(6, "rst_n");

    // Assert rst_n away from every ring edge
    @(negedge ring_clk);
    #($urandom_range(15000) / 1000.0 + 3.0);
    engine.allow_gap = 1;
    reset_label = "rst_n low";
    rst_n = 0;
    host.junk = 1;
    #1;
    expect_host_ready_low = 1;
    expect_eng_valid_low = 1;
    #($urandom_range(400, 150));
    finish_abandoned_band("rst_n");
    host.flush();
    @(negedge ring_clk);
    #($urandom_range(15000) / 1000.0 + 3.0);
    rst_n = 1;
    // Keep driving beats through the first host cycles after release
    repeat (3) @(posedge host_clk);
    host.junk = 0;
    expect_host_ready_low = 1;
    // Ring logic leaves reset after two ring_clk edges; shift from the third on
    @(posedge ring_clk);
    @(posedge ring_clk);
    @(negedge ring_clk);
    ctrl_level = 8'h00;
    ring.access_at_next_edge({8'h00, cfg_page, cfg_width, ctrl_level}, frame_out);
    last_frame = {8'h00, cfg_page, cfg_width, ctrl_level};
    last_frame_known = 1;
    expect_eng_valid_low = 0;
    engine.allow_gap = 0;
    bands_completed = 0;
    resume_and_check(edges, "rst_n");
  endtask

  task automatic soft_reset_test(bit [7:0] reset_bit, string what);
    int edges;
    bit [7:0] status;
    bit cut_started;
    start_reset_band(edges);
    wait_mid_traffic(6, what);
    if (reset_bit != CTRL_HOST_RESET) engine.allow_gap = 1;
    ctrl_level = reset_bit;

    // Stop eng_clk through the core reset's update. The core reset may assert only after the engine
    // side of the output FIFO has acknowledged its clear, so the update must wait for eng_clk.
    if (reset_bit == CTRL_CORE_RESET) begin
      eng_paused = 1;
      note("eng_clk stopped for the core reset's update");
      ring_set();
      repeat (24) @(posedge ring_clk);
      eng_paused = 0;
      repeat (24) @(posedge ring_clk);
      note("eng_clk running again, update complete");
    end else begin
      ring_set();
    end

    // The soft reset is in place once the update has had its 16 cycles
    reset_label = what;
    host.flush();
    host.junk = 1;
    expect_host_ready_low = 1;
    expect_eng_valid_low = (reset_bit != CTRL_HOST_RESET);
    if (reset_bit == CTRL_HOST_RESET) begin
      // A line that the engine had started before the abort may run dry and set underrun
      cut_started = engine.in_line;
      engine.abandon_pending();
    end else begin
      finish_abandoned_band(what);
    end
    #($urandom_range(3000, 1500));
    ctrl_level = 8'h00;
    ring_set_windows(8'h00, 0, 1);

    // Beats keep coming through the release
    #($urandom_range(400, 200));
    host.junk = 0;
    #(2000);
    if (engine.transfers == 0) fail("bench: no output before the reset");
    engine.allow_gap = 0;
    resume_and_check(edges, what, cut_started ? -1 : 0);
    if (reset_bit == CTRL_HOST_RESET)
      note($sformatf("abandoned band at the engine: %0d whole lines, %0d cut line of %0d pixels, %0d lines never sent",
                     engine.abandoned_complete, engine.abandoned_cut, engine.cut_length, engine.abandoned_dropped));
  endtask

  // Engine stalls, FIFO full and empty, underrun, and a ring update during a band
  task automatic test_stalls();
    int lengths[$];
    int stacks[$];
    int edges;
    int band_id;
    int padding;
    longint transfers_before;
    longint beats_before;
    bit [7:0] status;
    power_up(296, 24'h445566);
    host.ready_lag = 14;
    stage_stack(120, 3, 0, -1, -1);
    stage_stack(130, 2, -1, -1, -1);
    stage_stack(140, 16, 0, -1, -1);
    record_word1[155][0] = 1'b0;
    send_records(120, 3);
    send_records(130, 2);
    send_records(140, 16);
    lengths = '{96, 120, 80};
    stacks = '{120, 130, 120};
    edges = stage_layout(0, lengths, stacks, 8);
    send_edges(0, edges);

    // Random and burst stalls; a ring update lands during the band
    engine.set_stall(engine.STALL_RANDOM, 30, 1, 1);
    send_band(4, edges, 1, 0, 1, 0, 1, 0, 296);
    bands_completed++;
    while (engine.lines_done < 1) @(posedge eng_clk);
    cfg_page = 24'h0a0b0c;
    cfg_width = 264;
    ring_set();
    engine.set_stall(engine.STALL_BURST, 5, 1, 40);
    edges = stage_layout(0, lengths, stacks, 8);
    send_edges(0, edges);
    send_band(3, edges, 1, 0, 1, 0, 1, 0, 264);
    bands_completed++;
    wait_output(300000.0, "stall bands");

    // Hold the engine until the output FIFO and then the host FIFO are full
    engine.set_stall(engine.STALL_NONE, 0, 1, 1);
    transfers_before = engine.transfers;
    send_band(3, edges, 1, 0, 1, 0, 1, 0, 264);
    bands_completed++;
    while (engine.transfers < transfers_before + 100) @(posedge eng_clk);
    engine.stall_force = 1;
    #(20000);
    engine.stall_force = 0;
    wait_output(300000.0, "full-FIFO band");

    // Starve the output between lines: host pauses inside the image stream
    cfg_width = 120;
    ring_set();
    lengths = '{50, 70};
    stacks = '{130, 120};
    edges = stage_layout(0, lengths, stacks, 0);
    send_edges(0, edges);
    send_band(6, edges, 1, 0, 0, 0, 0, 0, 40);
    bands_completed++;
    for (int i = 0; i < 3; i++) begin
      #(1500);
      host.paused = 1;
      #(4000);
      host.paused = 0;
    end
    wait_output(300000.0, "empty-FIFO band");

    // Deep stack on a 1,008-pixel line: the line starts on a full FIFO and then runs dry
    cfg_width = 1008;
    ring_set();
    lengths = '{1008};
    stacks = '{140};
    edges = stage_layout(0, lengths, stacks, 0);
    send_edges(0, edges);
    engine.allow_gap = 1;
    band_id = band_count;
    send_band(2, edges, 1, 0, 1, 0, 1, 0, 504);
    bands_completed++;
    wait_output(300000.0, "underrun band");
    print_line_log(band_id);
    engine.allow_gap = 0;
    if (engine.gaps == 0) fail("the deep 1,008-pixel line never ran the FIFO empty");
    note($sformatf("%0d cycles with eng_valid low inside a line", engine.gaps));
    expect_status(0, 0, 1, 0, bands_completed, "after the underrun band");

    // Host fills the FIFO behind a held BAND_END, then ignores host_ready: NOP words beyond the FIFO
    // are dropped
    cfg_width = 120;
    ring_set();
    lengths = '{120};
    stacks = '{130};
    edges = stage_layout(0, lengths, stacks, 0);
    send_edges(0, edges);
    engine.stall_force = 1;

    // Pad the stream so that the words up to BAND_END end at 44 of a 64-word block. The read pointer
    // then stops a few words on in the block's upper half, where a wrong decode of its upper Gray
    // bits changes the fill level; on a block boundary it may not.
    host.wait_idle();
    padding = 44 - int'((host.words_sent + 2) % 64);
    if (padding < 0) padding += 64;
    for (int i = 0; i < padding; i++) host.push_word({4'h0, 28'($urandom)});
    send_band(6, edges, 0, 0, 0, 0, 0, 0);
    bands_completed++;
    host.wait_idle();
    #(2000);
    note($sformatf("BAND_END held after %0d words (%0d of padding)", host.words_sent, padding));

    // Check host_ready against the words held. Of the words sent behind BAND_END the receiver may
    // have read a few ahead, so 240 sent leave 16 or more free and 248 sent leave fewer.
    stage_stack(160, 3, -1, -1, -1);
    stage_stack(163, 2, -1, -1, -1);
    host.ignore_ready = 1;
    beats_before = host.beats_sent;
    send_records(160, 5);
    for (int i = 11; i < 240; i++) host.push_word({4'h0, 28'($urandom)});
    host.wait_idle();
    repeat (10) @(posedge host_clk);
    note($sformatf("240 words sent behind the held BAND_END, host_ready %b", host_ready));
    if (host_ready !== 1'b1) fail($sformatf("host_ready is %b with at most 240 words in the host FIFO", host_ready));
    for (int i = 0; i < 8; i++) host.push_word({4'h0, 28'($urandom)});
    host.wait_idle();
    repeat (10) @(posedge host_clk);
    note($sformatf("248 words sent behind the held BAND_END, host_ready %b", host_ready));
    if (host_ready !== 1'b0) fail($sformatf("host_ready is %b with fewer than 16 words free in the host FIFO", host_ready));
    for (int i = 0; i < 160; i++) host.push_word({4'h0, 28'($urandom)});
    host.wait_idle();
    host.ignore_ready = 0;
    note($sformatf("sent %0d beats with host_ready ignored", host.beats_sent - beats_before));
    engine.stall_force = 0;
    wait_output(300000.0, "band behind the overflow");

    // The records written ahead of the dropped words and the link after the overflow
    lengths = '{40, 50, 30};
    stacks = '{160, 163, 130};
    edges = stage_layout(0, lengths, stacks, 0);
    send_edges(0, edges);
    send_band(3, edges, 0, 0, 0, 0, 0, 0);
    bands_completed++;
    wait_output(300000.0, "band after the overflow");
    expect_status(0, 1, 1, 0, bands_completed, "after the overflow");

    // The status loaded by the clearing update already shows the clear
    ring_set(CTRL_CLEAR);
    ring_write(ctrl_level, cfg_width, cfg_page, status);
    note($sformatf("status %02h in the frame after the clearing update", status));
    if (status[2:1] !== 2'b00) fail($sformatf("STATUS.overflow %b underrun %b in the frame after the clearing update", status[1], status[2]));
    final_checks();
  endtask

  // Test selection
  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    void'($urandom(seed));
    model = new();
    $display("[%0t] test %s, seed %0d, %0d lanes", $realtime, test_name, seed, lanes);
    case (test_name)
      "smoke": test_smoke();
      "workload": test_workload();
      "operators": test_operators();
      "cache": test_cache();
      "deep_group": test_deep_group();
      "wide_images": test_wide_images();
      "short_spans": test_short_spans();
      "pin_reset": test_pin_reset();
      "core_reset": soft_reset_test(CTRL_CORE_RESET, "core soft reset");
      "host_reset": soft_reset_test(CTRL_HOST_RESET, "host soft reset");
      "engine_reset": soft_reset_test(CTRL_ENG_RESET, "engine soft reset");
      "stalls": test_stalls();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
