// Four-state control output check

`timescale 1ns/1ps

module fourstate_tb;

  localparam int LINE_WIDTH = 6;
  localparam int LINES = 2;
  localparam int PIXELS = LINE_WIDTH * LINES;

  logic        clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        eng_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        host_valid = 1'b0;
  logic [15:0] host_data = '0;
  logic        eng_stall = 1'b0;
  logic        ring_en = 1'b0;
  logic        ring_in = 1'b0;
  wire         host_ready;
  wire         eng_valid;
  wire         eng_sol;
  wire  [23:0] eng_data;
  wire         ring_out;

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

  // Run the four clocks at their functional periods
  always #3.759 clk = ~clk;
  always #5.0 host_clk = ~host_clk;
  always #10.0 eng_clk = ~eng_clk;
  always #20.0 ring_clk = ~ring_clk;

  // Watch the control outputs
  bit      watching = 1'b0;
  int      samples = 0;
  int      unknowns = 0;
  int      pixels = 0;
  int      lines_started = 0;

  function automatic void look(string when);
    logic [3:0] controls;
    controls = {host_ready, eng_valid, eng_sol, ring_out};
    samples++;
    if ($isunknown(controls)) begin
      unknowns++;
      if (unknowns <= 10)
        $display("fourstate: %0.1f ns: unknown control output at %s: host_ready=%b eng_valid=%b eng_sol=%b ring_out=%b",
                 $realtime, when, host_ready, eng_valid, eng_sol, ring_out);
    end
  endfunction

  always @(host_ready or eng_valid or eng_sol or ring_out)
    if (watching)
      look("a change");

  always @(negedge clk)
    if (watching)
      look("clk");

  always @(negedge host_clk)
    if (watching)
      look("host_clk");

  always @(negedge ring_clk)
    if (watching)
      look("ring_clk");

  // Take every pixel that the engine sees
  always @(posedge eng_clk) begin
    if (watching)
      look("eng_clk");
    if (watching && eng_valid === 1'b1 && eng_stall === 1'b0) begin
      pixels++;
      if (eng_sol === 1'b1)
        lines_started++;
    end
  end

  // Shift one ring frame in, most significant bit first
  task automatic ring_update(input logic [55:0] frame);
    @(negedge ring_clk);
    for (int i = 55; i >= 0; i--) begin
      ring_en = 1'b1;
      ring_in = frame[i];
      @(negedge ring_clk);
    end
    ring_en = 1'b0;
    ring_in = 1'b0;
    repeat (24) @(negedge ring_clk);
  endtask

  // Send one word as two beats, upper half first, while the receiver is ready
  task automatic host_word(input logic [31:0] word);
    for (int half = 1; half >= 0; half--) begin
      @(negedge host_clk);
      while (host_ready !== 1'b1) begin
        host_valid = 1'b0;
        @(negedge host_clk);
      end
      host_valid = 1'b1;
      host_data = word[16 * half +: 16];
    end
    @(negedge host_clk);
    host_valid = 1'b0;
    host_data = '0;
  endtask

  // Wait for a flag, failing after a time limit
  task automatic wait_for(input string what, ref bit done, input realtime limit);
    realtime start;
    start = $realtime;
    while (!done && $realtime - start < limit)
      @(negedge clk);
    if (!done) begin
      $display("FOURSTATE FAIL: %s did not happen within %0.0f ns, %0d unknown samples so far", what, limit, unknowns);
      $fatal(1, "fourstate: %s timed out", what);
    end
  endtask

  // Note when the link turns ready and when the band's pixels are in
  bit ready_seen = 1'b0;
  bit band_done = 1'b0;

  always @(posedge host_clk)
    if (host_ready === 1'b1)
      ready_seen = 1'b1;

  always @(posedge eng_clk)
    if (pixels >= PIXELS)
      band_done = 1'b1;

  initial begin
    $display("fourstate: rst_n low, every clock running");

    // Hold reset for four ring clocks, then start watching
    #160;
    watching = 1'b1;
    look("reset held");
    $display("fourstate: %0.1f ns: reset has acted, watching host_ready, eng_valid, eng_sol and ring_out", $realtime);
    #43;
    rst_n = 1'b1;
    $display("fourstate: %0.1f ns: rst_n released", $realtime);
    #500;

    // Load line width and page colour and resume the link
    $display("fourstate: %0.1f ns: ring update with resume", $realtime);
    ring_update({8'h00, 24'h204060, 16'(LINE_WIDTH), 8'h08});
    wait_for("host_ready after resume", ready_seen, 5000.0);
    $display("fourstate: %0.1f ns: host_ready is high", $realtime);

    // Write one flat source-over record at stack 0, then a band of two lines
    host_word(32'h3000_0001);
    host_word(32'h4020_1080);
    host_word(32'h0000_ff19);
    host_word(32'h1000_0000 | LINES);
    host_word(32'h5000_0000);
    $display("fourstate: %0.1f ns: record, band start and band end sent", $realtime);

    // Take every pixel, then idle for a microsecond
    wait_for("the band's pixels", band_done, 20000.0);
    $display("fourstate: %0.1f ns: %0d pixels in %0d lines reached the engine", $realtime, pixels, lines_started);
    #1000;

    // Judge the run
    if (lines_started != LINES) begin
      $display("FOURSTATE FAIL: %0d line starts seen, %0d expected", lines_started, LINES);
      $fatal(1, "fourstate: wrong line count");
    end
    if (unknowns != 0) begin
      $display("FOURSTATE FAIL: %0d of %0d samples held an unknown control output after reset", unknowns, samples);
      $fatal(1, "fourstate: unknown control output");
    end
    $display("FOURSTATE PASS: no unknown control output in %0d samples over %0.0f ns after reset acted",
             samples, $realtime - 160.0);
    $finish;
  end

  // Bound the run
  initial begin
    #60000;
    $display("FOURSTATE FAIL: the run did not end within 60 us");
    $fatal(1, "fourstate: time-out");
  end

endmodule
