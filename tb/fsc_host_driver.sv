// Host link driver

`timescale 1ns/1ps

module fsc_host_driver (
  input  logic        host_clk,
  input  logic        host_ready,
  output logic        host_valid,
  output logic [15:0] host_data
);

  bit [31:0] words[$];
  int        ready_lag = 2;
  bit        junk = 0;
  bit        paused = 0;
  bit        ignore_ready = 0;
  bit        flush_request = 0;

  longint    beats_sent = 0;
  longint    words_sent = 0;
  longint    junk_beats = 0;
  realtime   last_beat_time = 0;
  realtime   first_ready_time = 0;

  bit [15:0] ready_history = '0;
  bit        second_half = 0;
  bit [31:0] current_word;
  bit        ready_seen;

  initial begin
    host_valid = 1'b0;
    host_data = '0;
  end

  // Drive beats between edges; host_ready is seen ready_lag beats late
  always @(negedge host_clk) begin
    ready_history = {ready_history[14:0], host_ready === 1'b1};
    ready_seen = (ready_lag == 0) ? (host_ready === 1'b1) : ready_history[ready_lag];
    if (ignore_ready) ready_seen = 1'b1;

    if (flush_request) begin
      words.delete();
      second_half = 0;
      flush_request = 0;
    end

    if (junk) begin
      host_valid <= 1'b1;
      host_data <= 16'($urandom);
      junk_beats++;
    end else if (!paused && ready_seen && (second_half || words.size() > 0)) begin
      if (!second_half) begin
        current_word = words.pop_front();
        host_data <= current_word[31:16];
        second_half = 1;
      end else begin
        host_data <= current_word[15:0];
        second_half = 0;
        words_sent++;
      end
      host_valid <= 1'b1;
      beats_sent++;
      last_beat_time = $realtime;
    end else begin
      host_valid <= 1'b0;
      host_data <= 16'($urandom);
    end
  end

  function void push_word(bit [31:0] word);
    words.push_back(word);
  endfunction

  function bit idle();
    return words.size() == 0 && !second_half;
  endfunction

  function int pending_words();
    return words.size();
  endfunction

  // Drop every queued word, as a host does when it abandons a band
  task automatic flush();
    flush_request = 1;
    @(negedge host_clk);
    @(negedge host_clk);
  endtask

  task automatic wait_idle();
    while (!idle()) @(negedge host_clk);
    @(negedge host_clk);
  endtask

endmodule
