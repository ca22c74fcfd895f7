// Port cases testbench

`timescale 1ns/1ps

module fsc_port_tb;
  import fsc_model_pkg::*;

  localparam bit [7:0] CTRL_HOST_RESET = 8'h02;
  localparam bit [7:0] CTRL_RESUME = 8'h08;
  localparam bit [7:0] CTRL_CLEAR = 8'h10;
  localparam real HOST_PERIOD = 10.0;
  localparam real RING_PERIOD = 40.0;
  localparam real ENG_PERIOD = 20.0;
  localparam int WAIT_ALLOWANCE = 2;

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

  logic        driver_valid;
  logic [15:0] driver_data;

  real clk_period = 7.518;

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
    .host_valid (driver_valid),
    .host_data  (driver_data)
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
  string     test_name = "band_handover";
  int        seed = 1;
  int        lanes = 2;
  int        errors = 0;
  int        width = 30;
  bit [23:0] cfg_page = 24'h204060;
  bit [31:0] record_word0[512];
  bit [31:0] record_word1[512];
  bit [31:0] edge_word0[512];
  bit [31:0] edge_word1[512];
  int        band_count = 0;
  real       pause_ns = 0.0;
  bit        after_ready = 0;

  // Expected stack of every pixel, line by line
  int        expected_stack[$];
  int        expected_start[$];
  string     expected_label[$];

  // Pixels seen at the engine port
  bit        capture = 0;
  bit [23:0] seen[$];
  int        seen_start[$];

  // Host beats presented by the bench itself
  bit        direct = 0;
  bit        direct_valid = 0;
  bit [15:0] direct_data = '0;
  bit [15:0] direct_beats[$];
  int        direct_index = 0;
  bit        direct_ready = 0;
  int        direct_edges = 0;

  assign host_valid = direct ? direct_valid : driver_valid;
  assign host_data = direct ? direct_data : driver_data;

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
    phase = $urandom_range(983) / 1000.0 * ENG_PERIOD;
    #(phase);
    forever #(ENG_PERIOD / 2.0) eng_clk = ~eng_clk;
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
    $display("BENCH FAIL: test %s, watchdog time-out", test_name);
    $error("watchdog time-out");
    $finish;
  end

  // Present each beat until an edge at which host_ready was high
  // host_ready is registered on host_clk, so its level at the falling edge is the level that the
  // coming rising edge sees.
  always @(negedge host_clk) begin
    if (direct) begin
      if (direct_valid && direct_ready) direct_index++;
      if (direct_index < direct_beats.size()) begin
        direct_valid <= 1'b1;
        direct_data <= direct_beats[direct_index];
      end else begin
        direct_valid <= 1'b0;
        direct_data <= '0;
      end
      direct_ready = (host_ready === 1'b1);
      if (direct_valid && !direct_ready && direct_index == 0) direct_edges++;
    end
  end

  // Capture every pixel that the engine takes
  always @(posedge eng_clk) begin
    if (capture && eng_valid === 1'b1 && eng_stall === 1'b0) begin
      if (eng_sol === 1'b1) seen_start.push_back(seen.size());
      seen.push_back(eng_data);
    end
  end

  function void fail(string message);
    errors++;
    if (errors <= 30) $display("[%0t] ERROR: %s", $realtime, message);
  endfunction

  function void note(string message);
    $display("[%0t] %s: %s", $realtime, test_name, message);
  endfunction

  // Ring access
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

  task automatic wait_host_ready(realtime limit, string where);
    realtime start;
    start = $realtime;
    while (host_ready !== 1'b1 && $realtime - start < limit) @(posedge host_clk);
    if (host_ready !== 1'b1) fail($sformatf("host_ready stayed low %s", where));
  endtask

  // Reset the die, then set the line width and resume
  task automatic power_up();
    bit [7:0] status;
    pin_reset();
    ring_write(8'h00, status);
    ring_write(CTRL_RESUME, status);
    wait_host_ready(2000.0, "after the power-up resume");
    ring_write(CTRL_CLEAR, status);
    engine.enabled = 1;
    note($sformatf("powered up, line width %0d, page colour %06h", width, cfg_page));
  endtask

  task automatic pin_reset();
    rst_n = 0;
    #(200.0 + $urandom_range(100));
    rst_n = 1;
    repeat (4) @(posedge ring_clk);
  endtask

  // Table staging and host commands
  // Stack i is one flat opaque record whose colour carries i in R and in bit 0 of G.
  function automatic void stage_marked_records();
    for (int i = 0; i < 512; i++) begin
      record_word0[i] = {8'(i), 7'($urandom), 1'(i >> 8), 8'($urandom), 8'hff};
      record_word1[i] = {16'h0000, 8'd255, 5'd1, 2'd0, 1'b1};
    end
  endfunction

  function automatic int marked_stack(bit [23:0] pixel);
    int stack;
    stack = {pixel[8], pixel[23:16]};
    return (record_word0[stack][31:8] === pixel) ? stack : -1;
  endfunction

  function automatic void stage_edge(int address, int x, int dx, int stack);
    edge_word0[address] = {14'($urandom), 18'(x)};
    edge_word1[address] = {16'(dx), 7'h00, 9'(stack)};
  endfunction

  function automatic bit [31:0] random_premultiplied();
    int alpha;
    alpha = ($urandom_range(3) == 0) ? 255 : $urandom_range(255);
    return {8'($urandom_range(alpha)), 8'($urandom_range(alpha)), 8'($urandom_range(alpha)), 8'(alpha)};
  endfunction

  task automatic send_records(int first, int count);
    host.push_word({4'h3, 3'b000, 9'(first), 6'h00, 10'(count)});
    for (int i = 0; i < count; i++) begin
      host.push_word(record_word0[first + i]);
      host.push_word(record_word1[first + i]);
      model.write_record(first + i, record_word0[first + i], record_word1[first + i]);
    end
  endtask

  task automatic send_edges(int first, int count);
    host.push_word({4'h2, 3'b000, 9'(first), 6'h00, 10'(count)});
    for (int i = first; i < first + count; i++) begin
      host.push_word(edge_word0[i]);
      host.push_word(edge_word1[i]);
      model.write_edge(i, edge_word0[i], edge_word1[i]);
    end
  endtask

  // Expected lines of a band of flat stacks, with the stack of every pixel
  task automatic send_flat_band(int lines, int edge_count);
    bit [23:0] pixels[$];
    span_t     spans[$];
    int        band_id;
    band_id = band_count++;
    model.line_width = width;
    model.page_color = cfg_page;
    model.start_band(lines, edge_count, 0, 0, 0, 0);
    for (int y = 0; y < lines; y++) begin
      pixels.delete();
      void'(model.compute_line(y, lanes, pixels, spans));
      engine.push_line(band_id, y, pixels, 0, pixels.size());
      expected_start.push_back(expected_stack.size());
      expected_label.push_back($sformatf("band %0d line %0d", band_id, y));
      foreach (spans[i])
        for (int x = 0; x < spans[i].length; x++) expected_stack.push_back(spans[i].stack);
    end
    host.push_word({4'h1, 4'b0000, 10'(edge_count), 2'b00, 12'(lines)});
    host.push_word({4'h5, 28'h0000000});
  endtask

  function automatic string describe(int stacks[$]);
    string text;
    int    first;
    text = "";
    first = 0;
    for (int x = 1; x <= stacks.size(); x++) begin
      if (x == stacks.size() || stacks[x] != stacks[first]) begin
        if (text != "") text = {text, ", "};
        if (stacks[first] < 0) text = {text, $sformatf("x %0d-%0d no stack's colour", first, x - 1)};
        else text = {text, $sformatf("x %0d-%0d stack %0d", first, x - 1, stacks[first])};
        first = x;
      end
    end
    return (text == "") ? "no pixel" : text;
  endfunction

  // Compare the stacks seen on every line with the expected ones
  function automatic void check_stacks();
    int want[$];
    int got[$];
    int last;
    foreach (expected_start[k]) begin
      want.delete();
      got.delete();
      last = (k + 1 < expected_start.size()) ? expected_start[k + 1] : expected_stack.size();
      for (int i = expected_start[k]; i < last; i++) want.push_back(expected_stack[i]);
      if (k < seen_start.size()) begin
        last = (k + 1 < seen_start.size()) ? seen_start[k + 1] : seen.size();
        for (int i = seen_start[k]; i < last; i++) got.push_back(marked_stack(seen[i]));
      end
      if (got == want) begin
        note($sformatf("%s: %s as expected", expected_label[k], describe(got)));
      end else begin
        fail($sformatf("%s: expected %s", expected_label[k], describe(want)));
        fail($sformatf("%s: got %s", expected_label[k], describe(got)));
      end
    end
  endfunction

  task automatic wait_output(realtime limit);
    realtime start;
    start = $realtime;
    while (engine.pending_lines() != 0) begin
      @(posedge eng_clk);
      if ($realtime - start > limit) begin
        fail($sformatf("output incomplete after %0.0f ns: %0d of %0d lines out", limit,
                       expected_start.size() - engine.pending_lines(), expected_start.size()));
        return;
      end
    end
    repeat (4) @(posedge eng_clk);
  endtask

  // Wait with +pause_ns, which hides the handover case
  task automatic pause_between_bands();
    if (pause_ns > 0.0) begin
      host.wait_idle();
      #(pause_ns);
      note($sformatf("paused %0.0f ns before the second band", pause_ns));
    end
  endtask

  // Band handover: the second band follows a band whose walk ends in 511 edges that emit nothing
  task automatic run_band_handover();
    stage_marked_records();
    stage_edge(0, 240, 0, $urandom_range(511));
    for (int i = 1; i < 512; i++) stage_edge(i, -8, 0, $urandom_range(511));
    send_records(0, 512);
    send_edges(0, 512);
    host.wait_idle();
    note("tables loaded, sending a band of 1 line and 512 edges, then one of 2 lines and 0 edges");
    capture = 1;
    send_flat_band(1, 512);
    pause_between_bands();
    send_flat_band(2, 0);
    wait_output(100000.0);
    check_stacks();
  endtask

  // Band walk: edge 500 moves during the first band and places the second band's first span
  task automatic run_band_walk();
    stage_marked_records();
    stage_edge(0, 240, -240, 0);
    for (int i = 1; i < 512; i++) stage_edge(i, -8, (i == 500) ? 80 : 0, i);
    send_records(0, 512);
    send_edges(0, 512);
    host.wait_idle();
    note("tables loaded, sending a band of 1 line and 512 edges, then one of 3 lines and 512 edges");
    capture = 1;
    send_flat_band(1, 512);
    pause_between_bands();
    send_flat_band(3, 512);
    wait_output(100000.0);
    check_stacks();
  endtask

  // First words after a hold: the EDGE_WRITE header is presented from before the resume
  task automatic run_ready_hold(bit host_reset);
    bit [7:0]  status;
    bit [31:0] first_words[$];

    stage_marked_records();
    width = 64;
    for (int i = 0; i < 10; i++) stage_edge(i, (6 * i + 4) * 8, 0, i + 1);

    // Reset, and set the line width
    pin_reset();
    ring_write(8'h00, status);
    if (host_reset) begin
      ring_write(CTRL_RESUME, status);
      wait_host_ready(2000.0, "after the first resume");
      ring_write(CTRL_HOST_RESET, status);
      ring_write(8'h00, status);
      note("host soft reset applied and released");
    end

    // Present the header from before the resume
    first_words = '{{4'h2, 3'b000, 9'd5, 6'h00, 10'd3}};
    for (int i = 5; i < 8; i++) begin
      first_words.push_back(edge_word0[i]);
      first_words.push_back(edge_word1[i]);
      model.write_edge(i, edge_word0[i], edge_word1[i]);
    end
    foreach (first_words[i]) begin
      direct_beats.push_back(first_words[i][31:16]);
      direct_beats.push_back(first_words[i][15:0]);
    end
    if (host_ready !== 1'b0) fail("bench: host_ready is high before the resume");
    direct_index = 0;
    direct_edges = 0;
    // With +after_ready the header waits for host_ready, which hides the case
    if (after_ready) begin
      ring_write(CTRL_RESUME, status);
      wait_host_ready(2000.0, "after the resume");
      direct = 1;
    end else begin
      direct = 1;
      repeat (8) @(posedge host_clk);
      ring_write(CTRL_RESUME, status);
    end
    while (direct_index < direct_beats.size()) @(posedge host_clk);
    @(negedge host_clk);
    direct = 0;
    note($sformatf("header beat %04h presented on %0d edges with host_ready low, %0d beats sent from the resume",
                   direct_beats[0], direct_edges, direct_beats.size()));

    // Send the records, the other edges and a band
    ring_write(CTRL_CLEAR, status);
    engine.enabled = 1;
    capture = 1;
    send_records(0, 16);
    send_edges(0, 5);
    send_edges(8, 2);
    send_flat_band(2, 10);
    wait_output(60000.0);
    check_stacks();
    read_status(status);
    note($sformatf("STATUS %02h", status));
    if (status[1] !== 1'b0) fail("STATUS.overflow is set");
    if (status[0] !== 1'b0) fail("STATUS.resync is still set");
  endtask

  // Line start: ten spans of depth 7 on every line, the engine held to the bar
  task automatic run_line_start();
    int        lengths[$];
    int        position;
    int        lines;
    int        row;
    int        op;
    int        fill;
    int        band_id;
    int        first;
    int        waits;
    int        worst;
    int        pixel_count;
    bit [23:0] pixels[$];
    span_t     spans[$];
    bit [7:0]  status;
    real       bar;
    real       rate;
    realtime   span_time;

    lengths = '{30, 56, 50, 64, 16, 12, 60, 4, 76, 32};
    lines = 10;
    width = 400;
    bar = 50.0 * lanes / 3.0;
    power_up();

    // Hold the engine to the bar: one stalled edge in three with two lanes
    if (lanes == 2) engine.set_stall(4, 0, 3, 1);

    // Stage one stack of seven levels for each span
    for (int s = 0; s < lengths.size(); s++) begin
      for (int level = 0; level < 7; level++) begin
        op = (level == 0) ? 1 : $urandom_range(31);
        fill = (level == 0) ? 1 : (level == 3) ? 2 : 3 * $urandom_range(1);
        record_word0[8 * s + level] = random_premultiplied();
        record_word1[8 * s + level] = {16'h0000, 8'(($urandom_range(3) == 0) ? 255 : $urandom_range(255)),
                                       5'(op), 2'(fill), level == 6};
      end
    end
    send_records(0, 8 * lengths.size());
    position = 0;
    foreach (lengths[i]) begin
      stage_edge(i, position * 8 + $urandom_range(7), 0, 8 * i);
      position += lengths[i];
    end
    send_edges(0, lengths.size());

    // Expect every line, then send the band with both rings packed at half resolution
    band_id = band_count++;
    model.line_width = width;
    model.page_color = cfg_page;
    model.start_band(lines, lengths.size(), 1, 1, 1, 1);
    row = model.row_pixels(0);
    for (int r = 0; r < 2; r++)
      for (int i = 0; i < lines * row; i++) model.image[r].push_back({24'($urandom), 8'hff});
    first = engine.log_first.size();
    for (int y = 0; y < lines; y++) begin
      pixels.delete();
      void'(model.compute_line(y, lanes, pixels, spans));
      engine.push_line(band_id, y, pixels, 0, pixels.size());
    end
    note($sformatf("band of %0d lines of %0d pixels, %0d spans of depth 7, %0d lanes, eng_stall %s",
                   lines, width, lengths.size(), lanes, (lanes == 2) ? "high on every third edge" : "low"));
    host.push_word({4'h1, 4'b1111, 10'(lengths.size()), 2'b00, 12'(lines)});
    for (int y = 0; y < lines; y++)
      for (int r = 0; r < 2; r++) send_image_chunk(r, y * row, row);
    host.push_word({4'h5, 28'h0000000});
    wait_output(300000.0);

    // Count the edges without a pixel between lines, and the rate from first to last pixel
    worst = 0;
    waits = 0;
    for (int i = first + 1; i < engine.log_first.size(); i++) begin
      int gap;
      gap = int'((engine.log_first[i] - engine.log_last[i - 1]) / ENG_PERIOD) - 1;
      note($sformatf("line %0d started after %0d eng_clk edges without a pixel", i - first, gap));
      waits += gap;
      if (gap > worst) worst = gap;
    end
    pixel_count = lines * width;
    if (engine.log_first.size() == first + lines) begin
      span_time = engine.log_last[first + lines - 1] - engine.log_first[first] + ENG_PERIOD;
      rate = 1000.0 * pixel_count / span_time;
    end else begin
      rate = 0.0;
    end
    read_status(status);
    note($sformatf("%0d pixels at %0.3f Mpx/s (bar %0.1f), %0d edges waited between lines, at most %0d at one start, STATUS %02h",
                   pixel_count, rate, bar, waits, worst, status));
    if (worst > WAIT_ALLOWANCE)
      fail($sformatf("eng_valid was low for %0d eng_clk edges before a line, more than %0d", worst, WAIT_ALLOWANCE));
    if (rate < bar * 0.999)
      fail($sformatf("the engine received %0.3f Mpx/s, below the bar of %0.1f", rate, bar));
    if (status[2] !== 1'b0) fail("STATUS.underrun is set");
    if (status[1] !== 1'b0) fail("STATUS.overflow is set");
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

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("pause_ns=%f", pause_ns));
    after_ready = $test$plusargs("after_ready");
    void'($urandom(seed));
    model = new();
    $display("[%0t] test %s, seed %0d, %0d lanes", $realtime, test_name, seed, lanes);

    case (test_name)
      "band_handover": begin power_up(); run_band_handover(); end
      "band_walk": begin power_up(); run_band_walk(); end
      "ready_after_reset": run_ready_hold(0);
      "ready_after_host_reset": run_ready_hold(1);
      "line_start": run_line_start();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (host.pending_words() != 0) fail($sformatf("%0d host words never sent", host.pending_words()));
    errors += engine.errors;
    note($sformatf("%0d pixels, %0d lines checked, %0d pixels differ from the model, %0d errors",
                   engine.transfers, engine.lines_done, engine.mismatches, errors));
    if (errors != 0) begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, errors);
      $error("test %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
