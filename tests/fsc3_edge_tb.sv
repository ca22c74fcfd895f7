// Three-lane throughput edge testbench

`timescale 1ns/1ps

module fsc3_edge_tb;
  import fsc_model_pkg::*;

  localparam bit [7:0] CTRL_RESUME = 8'h08;
  localparam bit [7:0] CTRL_CLEAR = 8'h10;
  localparam int LANES = 3;
  localparam int CHUNK = 480;
  localparam int DEPTH = 7;
  localparam int ALLOWANCE = 164;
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

  fsc_model  model;
  string     test_name = "edge_start";
  int        seed = 1;
  int        errors = 0;
  bit [23:0] cfg_page = 24'h204060;
  bit [31:0] record_word0[512];
  bit [31:0] record_word1[512];
  bit [31:0] edge_word0[512];
  bit [31:0] edge_word1[512];
  int        band_count = 0;
  int        width = 1920;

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

  initial begin
    real phase;
    phase = $urandom_range(983) / 1000.0 * eng_period;
    #(phase);
    forever #(eng_period / 2.0) eng_clk = ~eng_clk;
  end

  initial begin
    real phase;
    phase = $urandom_range(977) / 1000.0 * RING_PERIOD;
    #(phase);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Watchdog
  initial begin
    #(400000.0);
    $display("[%0t] watchdog expired in test %s: %0d lines out, %0d pending, host queue %0d words",
             $realtime, test_name, engine.lines_done, engine.pending_lines(), host.pending_words());
    $display("BENCH FAIL: watchdog time-out");
    $error("watchdog time-out");
    $finish;
  end

  function void fail(string message);
    errors++;
    if (errors <= 30) $display("[%0t] ERROR: %s", $realtime, message);
  endfunction

  function void note(string message);
    $display("[%0t] %s: %s", $realtime, test_name, message);
  endfunction

  // Ring access and status
  task automatic ring_write(bit [7:0] ctrl, output bit [7:0] status);
    bit [55:0] frame_out;
    ring.access({8'h00, cfg_page, 16'(width), ctrl}, frame_out);
    status = frame_out[55:48];
  endtask

  task automatic read_status(output bit [7:0] status);
    bit [7:0] ignored;
    ring_write(8'h00, ignored);
    ring_write(8'h00, status);
  endtask

  // Reset, resume and clear, then stack 0
  task automatic power_up();
    bit [7:0] status;
    realtime  start;
    rst_n = 0;
    #(200.0 + $urandom_range(100));
    rst_n = 1;
    repeat (4) @(posedge ring_clk);
    ring_write(CTRL_RESUME, status);
    start = $realtime;
    while (host_ready !== 1'b1 && $realtime - start < 2000.0) @(posedge host_clk);
    if (host_ready !== 1'b1) fail("host_ready stayed low after the power-up resume");
    ring_write(CTRL_CLEAR, status);
    engine.enabled = 1;
    stage_record(0, 32'h102030ff, 255, 1, 0, 1);
    send_records(0, 1);
    note($sformatf("powered up, line width %0d, page colour %06h", width, cfg_page));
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

  // Seven levels, level 1 or 2 from ring 0 and level 4 from ring 1, so no stack is flat
  function automatic void stage_stack(int base, int ring0_level);
    int op;
    int fill;
    for (int level = 0; level < DEPTH; level++) begin
      op = (level == 0) ? 1 : $urandom_range(31);
      fill = (level == ring0_level) ? 1 : (level == 4) ? 2 : (($urandom_range(1) == 1) ? 3 : 0);
      stage_record(base + level, random_premultiplied(), (($urandom_range(3) == 0) ? 255 : $urandom_range(255)),
                   op, fill, level == DEPTH - 1);
    end
  endfunction

  task automatic send_records(int first, int count);
    host.push_word({4'h3, 3'b000, 9'(first), 6'h00, 10'(count)});
    for (int i = 0; i < count; i++) begin
      host.push_word(record_word0[first + i]);
      host.push_word(record_word1[first + i]);
      model.write_record(first + i, record_word0[first + i], record_word1[first + i]);
    end
  endtask

  task automatic send_edges(int count);
    host.push_word({4'h2, 3'b000, 9'd0, 6'h00, 10'(count)});
    for (int i = 0; i < count; i++) begin
      host.push_word(edge_word0[i]);
      host.push_word(edge_word1[i]);
      model.write_edge(i, edge_word0[i], edge_word1[i]);
    end
  endtask

  // Edges that cut the line into spans of the given lengths, still from line to line
  function automatic int stage_layout(int lengths[$]);
    int position;
    position = 0;
    foreach (lengths[i]) begin
      edge_word0[i] = {14'($urandom), 18'(position * 8 + $urandom_range(7))};
      edge_word1[i] = {16'd0, 7'h00, 9'(100 + 8 * (i % 5))};
      position += lengths[i];
    end
    return lengths.size();
  endfunction

  // Spans of up to 240 pixels, whole groups but for a remainder in the first or last span
  function automatic void add_long_spans(ref int lengths[$], input int pixels, input bit remainder_first);
    int spans[$];
    int left;
    left = pixels - pixels % LANES;
    while (left > 0) begin
      spans.push_back(left < 240 ? left : 240);
      left -= 240;
    end
    if (pixels % LANES != 0) begin
      if (spans.size() == 0) spans.push_back(0);
      if (remainder_first) spans[0] += pixels % LANES;
      else spans[spans.size() - 1] += pixels % LANES;
    end
    foreach (spans[i]) lengths.push_back(spans[i]);
  endfunction

  // Cluster of one-pixel spans with the two-pixel spans spread evenly among them
  function automatic void add_cluster(ref int lengths[$], input int ones, input int twos);
    int placed;
    placed = 0;
    for (int i = 0; i < ones + twos; i++) begin
      if (placed < twos && (i + 1) * twos >= (placed + 1) * (ones + twos)) begin
        lengths.push_back(2);
        placed++;
      end else begin
        lengths.push_back(1);
      end
    end
  endfunction

  // Largest excess of core time over engine time, in words, over every run of consecutive groups
  // of one line, and the share of group positions that hold a pixel
  function automatic void line_margin(ref span_t spans[$], output real deficit, output real fullness,
                                      output int run_groups, output int run_pixels);
    real running;
    real gain;
    int  groups;
    int  pixels;
    int  count;
    int  held;
    int  size;
    deficit = 0.0;
    running = 0.0;
    groups = 0;
    pixels = 0;
    count = 0;
    held = 0;
    run_groups = 0;
    run_pixels = 0;
    foreach (spans[i]) begin
      for (int x = 0; x < spans[i].length; x += LANES) begin
        size = (spans[i].length - x < LANES) ? spans[i].length - x : LANES;
        gain = spans[i].depth * clk_period / eng_period - size;
        if (running <= 0.0) begin
          running = 0.0;
          count = 0;
          held = 0;
        end
        running += gain;
        count++;
        held += size;
        if (running > deficit) begin
          deficit = running;
          run_groups = count;
          run_pixels = held;
        end
        groups++;
        pixels += size;
      end
    end
    fullness = real'(pixels) / (LANES * groups);
  endfunction

  // One band of full-width lines, both rings at half resolution and packed
  task automatic send_band(int lines, int edge_count, output real deficit, output real fullness);
    bit [23:0] pixels[$];
    span_t     spans[$];
    int        band_id;
    int        row;
    int        run_groups;
    int        run_pixels;
    real       line_deficit;
    real       line_fullness;
    band_id = band_count++;
    model.line_width = width;
    model.page_color = cfg_page;
    model.start_band(lines, edge_count, 1, 1, 1, 1);
    row = model.row_pixels(0);
    for (int r = 0; r < 2; r++)
      for (int i = 0; i < lines * row; i++) model.image[r].push_back({24'($urandom), 8'hff});

    deficit = 0.0;
    fullness = 1.0;
    for (int y = 0; y < lines; y++) begin
      pixels.delete();
      void'(model.compute_line(y, LANES, pixels, spans));
      line_margin(spans, line_deficit, line_fullness, run_groups, run_pixels);
      note($sformatf("band %0d line %0d: %0d spans, groups %0.1f%% full, longest run behind the engine %0d groups of %0d pixels, %0.2f words",
                     band_id, y, spans.size(), 100.0 * line_fullness, run_groups, run_pixels, line_deficit));
      if (line_deficit > deficit) deficit = line_deficit;
      if (line_fullness < fullness) fullness = line_fullness;
      engine.push_line(band_id, y, pixels, 0, pixels.size());
    end

    host.push_word({4'h1, 4'b1111, 10'(edge_count), 2'b00, 12'(lines)});
    for (int y = 0; y < lines; y++)
      for (int x = 0; x < width; x += CHUNK)
        for (int r = 0; r < 2; r++) send_image_chunk(r, y * row + x / 2, CHUNK / 2);
    host.push_word({4'h5, 28'h0000000});
  endtask

  task automatic send_image_chunk(int ring_index, int first, int count);
    bit [7:0]  bytes[$];
    bit [31:0] pixel;
    host.push_word({4'h4, 1'(ring_index), 1'b1, 17'h00000, 9'(count)});
    for (int i = 0; i < count; i++) begin
      pixel = model.image[ring_index][first + i];
      bytes.push_back(pixel[31:24]);
      bytes.push_back(pixel[23:16]);
      bytes.push_back(pixel[15:8]);
    end
    for (int i = 0; i + 3 < bytes.size(); i += 4) host.push_word({bytes[i], bytes[i + 1], bytes[i + 2], bytes[i + 3]});
  endtask

  task automatic wait_output(realtime limit);
    realtime start;
    start = $realtime;
    while (engine.pending_lines() != 0) begin
      @(posedge eng_clk);
      if ($realtime - start > limit) begin
        fail($sformatf("output incomplete after %0.0f ns: %0d lines pending", limit, engine.pending_lines()));
        return;
      end
    end
    repeat (4) @(posedge eng_clk);
  endtask

  // Engine edges without a pixel between the lines of the last band
  function automatic int waits_between(int lines);
    int index;
    int total;
    total = 0;
    index = engine.log_first.size() - lines;
    for (int i = index + 1; i < engine.log_first.size(); i++)
      total += int'((engine.log_first[i] - engine.log_last[i - 1]) / eng_period) - 1;
    return total;
  endfunction

  // One cluster case: the layout, the band, and the outcome against the expected one
  task automatic run_case(int head, int ones, int twos, int lines, bit expect_wait, real lowest, real highest);
    int         lengths[$];
    int         edges;
    int         gaps_before;
    int         mismatches_before;
    int         waits_out;
    int         waits_inside;
    bit [7:0]   status;
    real        deficit;
    real        fullness;
    real        margin;
    string      verdict;

    // Place the cluster after head pixels of whole groups, and fill the line behind it
    add_long_spans(lengths, head, 1);
    add_cluster(lengths, ones, twos);
    add_long_spans(lengths, width - head - ones - 2 * twos, 0);
    edges = stage_layout(lengths);
    send_edges(edges);

    // Send the band with the engine never stalled
    gaps_before = engine.gaps;
    mismatches_before = engine.mismatches;
    engine.allow_gap = expect_wait;
    send_band(lines, edges, deficit, fullness);
    margin = ALLOWANCE - deficit;
    note($sformatf("cluster of %0d one-pixel and %0d two-pixel spans after %0d pixels, %0d lines of %0d pixels",
                   ones, twos, head, lines, width));
    note($sformatf("margin %0.2f words: n*d*%0.3f ns against (p + %0d) * %0.1f ns, lowest fullness %0.1f%% (at least 88%%)",
                   margin, clk_period, ALLOWANCE, eng_period, 100.0 * fullness));
    if (fullness < 0.88) fail($sformatf("bench: groups %0.1f%% full, below the 88%% condition", 100.0 * fullness));
    if (margin < lowest || margin > highest)
      fail($sformatf("bench: the cluster's margin of %0.2f words lies outside the case's %0.1f to %0.1f", margin, lowest, highest));

    // Collect the outcome
    wait_output(300000.0);
    engine.allow_gap = 0;
    waits_out = waits_between(lines);
    waits_inside = engine.gaps - gaps_before;
    read_status(status);
    verdict = (waits_inside == 0 && waits_out == 0 && status[2] == 1'b0) ? "the engine never waited" : "the engine waited";
    note($sformatf("%s: %0d eng_clk cycles without a pixel inside lines, %0d between lines, STATUS %02h (underrun %b), %0d pixels differ",
                   verdict, waits_inside, waits_out, status, status[2], engine.mismatches - mismatches_before));

    // Judge against the expected outcome
    if (engine.mismatches != mismatches_before)
      fail($sformatf("%0d pixels differ from the model", engine.mismatches - mismatches_before));
    if (expect_wait) begin
      if (waits_inside == 0) fail($sformatf("eng_valid never fell inside a line with a margin of %0.2f words", margin));
      if (status[2] !== 1'b1) fail($sformatf("STATUS.underrun is %b with a margin of %0.2f words", status[2], margin));
    end else begin
      if (waits_inside != 0) fail($sformatf("the engine waited %0d cycles inside a line with a margin of %0.2f words", waits_inside, margin));
      if (waits_out != 0) fail($sformatf("the engine waited %0d cycles between lines with a margin of %0.2f words", waits_out, margin));
      if (status[2] !== 1'b0) fail($sformatf("STATUS.underrun is set with a margin of %0.2f words", margin));
    end
    if (status[1] !== 1'b0) fail("STATUS.overflow is set");
    if (host.pending_words() != 0) fail($sformatf("%0d host words never sent", host.pending_words()));
  endtask

  initial begin
    int ones;
    int twos;
    int head;
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();

    // Lengthen the line around the larger cluster, so that its groups stay 88% full
    if (test_name == "edge_underrun") width = 2400;
    $display("[%0t] test %s, seed %0d, %0d lanes", $realtime, test_name, seed, LANES);

    power_up();
    host.ready_lag = 2;
    for (int s = 0; s < 5; s++) stage_stack(100 + 8 * s, 1 + (s % 2));
    send_records(100, 40);

    // Take the cluster and its place from the case, or from +ones, +twos and +head
    // A cluster that starts about 210 pixels into the first line of a band, just after the line's
    // start level, was seen to be the worst place in a sweep of 150 to 600 pixels.
    case (test_name)
      "edge_start": begin ones = 97; twos = 6; end
      "edge_end": begin ones = 97; twos = 6; end
      "edge_beyond": begin ones = 99; twos = 8; end
      default: begin ones = 132; twos = 8; end
    endcase
    void'($value$plusargs("ones=%d", ones));
    void'($value$plusargs("twos=%d", twos));
    head = (test_name == "edge_end") ? width - ones - 2 * twos : 210;
    void'($value$plusargs("head=%d", head));

    // Check each outcome and margin
    // The design's own edge lies near -35 words for this cluster, so the underrun case sits past it.
    case (test_name)
      "edge_start": run_case(head, ones, twos, 1, 0, 0.0, 8.0);
      "edge_end": run_case(head, ones, twos, 2, 0, 0.0, 8.0);
      "edge_beyond": run_case(head, ones, twos, 1, 1, -8.0, 0.0);
      "edge_underrun": run_case(head, ones, twos, 1, 1, -70.0, -45.0);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    errors += engine.errors;
    note($sformatf("%0d pixels, %0d lines checked, %0d errors", engine.transfers, engine.lines_done, errors));
    if (errors != 0) begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, errors);
      $error("test %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
