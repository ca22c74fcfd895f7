// Test-mode capture testbench

`timescale 1ns/1ps

module fsc_test_mode_tb;
  import fsc_model_pkg::*;

  localparam bit [7:0] CTRL_RESUME = 8'h08;
  localparam bit [7:0] CTRL_CLEAR = 8'h10;
  localparam int WIDTH = 48;
  localparam int LINES = 3;
  localparam bit [23:0] PAGE = 24'hd0e0f0;

  // Clocks and pins
  logic        clk = 0;
  logic        host_clk = 0;
  logic        eng_clk = 0;
  logic        ring_clk = 0;
  logic        rst_n = 0;
  logic        test_mode = 1;
  logic        scan_en = 0;
  logic        host_valid = 0;
  logic [15:0] host_data = '0;
  logic        host_ready;
  logic        eng_stall = 0;
  logic        eng_valid;
  logic        eng_sol;
  logic [23:0] eng_data;
  logic        ring_en = 0;
  logic        ring_in = 0;
  logic        ring_out;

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

  fsc_model  model;
  string     test_name = "test_mode";
  int        errors = 0;
  bit [31:0] host_words[$];
  bit [23:0] expected[$];
  bit        expected_sol[$];
  int        pixels_seen = 0;
  int        lines_seen = 0;
  int        stall_percent = 20;
  int        host_ready_changes = 0;
  int        ring_out_changes = 0;
  int        eng_valid_changes = 0;
  int        edge_errors = 0;

  // Run clk at its period and the functional clocks at theirs, with random phases
  // In test mode every domain must run on clk and ignore the other three clock pins.
  initial begin
    real phase;
    void'($value$plusargs("period_ns=%f", clk_period));
    phase = $urandom_range(997) / 1000.0 * clk_period;
    #(phase);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    real phase;
    phase = $urandom_range(991) / 1000.0 * 10.0;
    #(phase);
    forever #5.0 host_clk = ~host_clk;
  end

  initial begin
    real phase;
    phase = $urandom_range(983) / 1000.0 * 20.0;
    #(phase);
    forever #10.0 eng_clk = ~eng_clk;
  end

  initial begin
    real phase;
    phase = $urandom_range(977) / 1000.0 * 40.0;
    #(phase);
    forever #20.0 ring_clk = ~ring_clk;
  end

  // Watchdog
  initial begin
    #(200000.0);
    $display("[%0t] watchdog expired in test %s: %0d of %0d pixels out, %0d host words queued",
             $realtime, test_name, pixels_seen, pixels_seen + expected.size(), host_words.size());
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

  // Check that the outputs move only on a rising edge of clk
  // Every input changes a tenth of a period after the edge, so nothing may move
  // from a quarter period after it until just before the next one.
  always @(posedge clk) begin
    logic [27:0] early;
    logic [27:0] late;
    #(clk_period * 0.25);
    early = {host_ready, ring_out, eng_valid, eng_sol, eng_data};
    #(clk_period * 0.7);
    late = {host_ready, ring_out, eng_valid, eng_sol, eng_data};
    if (rst_n === 1'b1 && late !== early) begin
      edge_errors++;
      if (edge_errors <= 5)
        fail($sformatf("outputs moved between rising edges of clk: host_ready %b to %b, ring_out %b to %b, eng_valid %b to %b, eng_data %06h to %06h",
                       early[27], late[27], early[26], late[26], early[25], late[25], early[23:0], late[23:0]));
    end
  end

  // Count changes of one output from each domain
  logic host_ready_last = 0;
  logic ring_out_last = 0;
  logic eng_valid_last = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (host_ready !== host_ready_last) host_ready_changes++;
      if (ring_out !== ring_out_last) ring_out_changes++;
      if (eng_valid !== eng_valid_last) eng_valid_changes++;
    end
    host_ready_last <= host_ready;
    ring_out_last <= ring_out;
    eng_valid_last <= eng_valid;
  end

  // Drive the host link from clk, upper half first
  always @(posedge clk) begin
    logic       ready;
    bit         second;
    bit [31:0]  word;
    ready = host_ready;
    #(clk_period * 0.1);
    if (second) begin
      host_valid <= 1'b1;
      host_data <= word[15:0];
      second = 0;
    end else if (ready === 1'b1 && host_words.size() > 0) begin
      word = host_words.pop_front();
      host_valid <= 1'b1;
      host_data <= word[31:16];
      second = 1;
    end else begin
      host_valid <= 1'b0;
      host_data <= 16'($urandom);
    end
  end

  // Take engine pixels on clk and stall at random
  always @(posedge clk) begin
    bit [23:0] pixel;
    bit        sol;
    if (rst_n === 1'b1 && eng_valid === 1'b1 && eng_stall === 1'b0) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected pixel %06h", eng_data));
      end else begin
        pixel = expected.pop_front();
        sol = expected_sol.pop_front();
        if (sol) lines_seen++;
        // Bits 7 to 0 carry the scan chain tails in test mode
        if (eng_data[23:8] !== pixel[23:8] || eng_sol !== sol)
          fail($sformatf("pixel %0d: eng_data %06h eng_sol %b, expected %04hxx eng_sol %b",
                         pixels_seen, eng_data, eng_sol, pixel[23:8], sol));
        pixels_seen++;
      end
    end
    #(clk_period * 0.1);
    eng_stall <= ($urandom_range(99) < stall_percent);
  end

  // Shift a ring frame on clk and read back the previous one
  task automatic ring_access(input bit [55:0] frame_in, output bit [55:0] frame_out);
    @(posedge clk);
    #(clk_period * 0.1);
    for (int i = 0; i < 56; i++) begin
      ring_en <= 1'b1;
      ring_in <= frame_in[55 - i];
      @(posedge clk);
      #(clk_period * 0.1);
      frame_out[55 - i] = ring_out;
    end
    ring_en <= 1'b0;
    ring_in <= 1'b0;
    repeat (40) @(posedge clk);
  endtask

  task automatic ring_write(bit [7:0] ctrl, output bit [7:0] status);
    bit [55:0] frame_out;
    ring_access({8'h00, PAGE, 16'(WIDTH), ctrl}, frame_out);
    status = frame_out[55:48];
  endtask

  // Read the status and check the frame read back
  task automatic check_status(int band_count, string where);
    bit [55:0] frame_out;
    ring_access({8'h00, PAGE, 16'(WIDTH), 8'h00}, frame_out);
    ring_access({8'h00, PAGE, 16'(WIDTH), 8'h00}, frame_out);
    note($sformatf("status %02h %s", frame_out[55:48], where));
    if (frame_out[47:0] !== {PAGE, 16'(WIDTH), 8'h00})
      fail($sformatf("ring read-back %012h, written %012h", frame_out[47:0], {PAGE, 16'(WIDTH), 8'h00}));
    if (frame_out[51:48] !== 4'b0000)
      fail($sformatf("STATUS %02h has resync, overflow, underrun or busy set %s", frame_out[55:48], where));
    if (frame_out[55:52] !== 4'(band_count))
      fail($sformatf("STATUS.band_count %0d, expected %0d %s", frame_out[55:52], band_count, where));
  endtask

  // Queue table writes and a band, with the expected pixels
  task automatic write_record(int address, bit [31:0] colour, int opacity, int op, int fill, bit last);
    bit [31:0] word1;
    word1 = {16'h0000, 8'(opacity), 5'(op), 2'(fill), last};
    host_words.push_back({4'h3, 3'b000, 9'(address), 6'h00, 10'd1});
    host_words.push_back(colour);
    host_words.push_back(word1);
    model.write_record(address, colour, word1);
  endtask

  task automatic write_edge(int address, int x_eighths, int dx_eighths, int stack);
    bit [31:0] word0;
    bit [31:0] word1;
    word0 = {14'h0000, 18'(x_eighths)};
    word1 = {16'(dx_eighths), 7'h00, 9'(stack)};
    host_words.push_back({4'h2, 3'b000, 9'(address), 6'h00, 10'd1});
    host_words.push_back(word0);
    host_words.push_back(word1);
    model.write_edge(address, word0, word1);
  endtask

  task automatic send_band();
    bit [23:0] pixels[$];
    span_t     spans[$];
    model.line_width = WIDTH;
    model.page_color = PAGE;
    model.start_band(LINES, 3, 1, 0, 0, 0);
    for (int i = 0; i < LINES * WIDTH; i++)
      model.image[0].push_back({8'($urandom), 8'($urandom), 8'($urandom), 8'hff});
    for (int y = 0; y < LINES; y++) begin
      pixels.delete();
      void'(model.compute_line(y, 2, pixels, spans));
      foreach (pixels[i]) begin
        expected.push_back(pixels[i]);
        expected_sol.push_back(i == 0);
      end
    end
    host_words.push_back({4'h1, 4'b0001, 10'd3, 2'b00, 12'(LINES)});
    for (int y = 0; y < LINES; y++) begin
      host_words.push_back({4'h4, 1'b0, 1'b0, 17'h00000, 9'(WIDTH)});
      for (int x = 0; x < WIDTH; x++) host_words.push_back(model.image[0][y * WIDTH + x]);
    end
    host_words.push_back({4'h5, 28'h0000000});
  endtask

  // Run a band through every domain in test mode, all on clk
  initial begin
    bit [7:0] status;
    realtime  start;
    void'($value$plusargs("test=%s", test_name));
    model = new();
    note("test_mode 1, scan_en 0, the functional clock pins running apart from clk");

    // Release reset, which in test mode is every domain's reset
    repeat (20) @(posedge clk);
    #(clk_period * 0.1);
    rst_n = 1;
    repeat (8) @(posedge clk);

    ring_write(CTRL_RESUME, status);
    for (int i = 0; i < 200 && host_ready !== 1'b1; i++) @(posedge clk);
    if (host_ready !== 1'b1) fail("host_ready stayed low after the resume");
    else note("host_ready high after the resume");
    ring_write(CTRL_CLEAR, status);

    // Write stack 0, an image stack and two flat stacks, one with saturation
    write_record(0, 32'h604020ff, 255, 1, 0, 1);
    write_record(10, 32'h80808080, 255, 1, 0, 0);
    write_record(11, 32'h00000000, 200, 3, 1, 0);
    write_record(12, 32'h30507090, 160, 16, 3, 1);
    write_record(20, 32'h20406080, 255, 3, 0, 0);
    write_record(21, 32'h4020c0c0, 128, 28, 0, 1);
    write_record(30, 32'h9070b0ff, 255, 1, 3, 1);
    write_edge(0, 6 * 8, 8, 10);
    write_edge(1, 21 * 8 + 3, -5, 20);
    write_edge(2, 37 * 8, 0, 30);
    send_band();
    note($sformatf("band queued: %0d lines of %0d pixels, %0d host words", LINES, WIDTH, host_words.size()));

    start = $realtime;
    while (pixels_seen < LINES * WIDTH && $realtime - start < 100000.0) @(posedge clk);
    if (pixels_seen < LINES * WIDTH)
      fail($sformatf("%0d of %0d pixels out after 100 us", pixels_seen, LINES * WIDTH));
    repeat (20) @(posedge clk);
    if (expected.size() != 0) fail($sformatf("%0d pixels never came out", expected.size()));
    if (host_words.size() != 0) fail($sformatf("%0d host words never sent", host_words.size()));
    check_status(1, "after the band");

    // Check that each domain moved its output
    note($sformatf("changes at rising edges: host_ready %0d, ring_out %0d, eng_valid %0d; %0d edge errors",
                   host_ready_changes, ring_out_changes, eng_valid_changes, edge_errors));
    if (host_ready_changes == 0) fail("host_ready never changed");
    if (ring_out_changes == 0) fail("ring_out never changed");
    if (eng_valid_changes == 0) fail("eng_valid never changed");

    note($sformatf("%0d pixels in %0d lines checked, %0d errors", pixels_seen, lines_seen, errors));
    if (errors != 0) begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, errors);
      $error("test %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
