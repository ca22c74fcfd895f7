// Engine port monitor and scoreboard

`timescale 1ns/1ps

module fsc_engine_monitor (
  input  logic        eng_clk,
  input  logic        eng_valid,
  input  logic        eng_sol,
  input  logic [23:0] eng_data,
  output logic        eng_stall
);

  localparam int STALL_NONE = 0;
  localparam int STALL_RANDOM = 1;
  localparam int STALL_PERIODIC = 2;
  localparam int STALL_BURST = 3;
  localparam int STALL_ONE_IN = 4;

  // Expected lines, in output order
  bit [23:0] expected[$];
  int        expected_width[$];
  int        expected_band[$];
  int        expected_line[$];
  bit        expected_cut_ok[$];

  // Stall pattern
  int stall_mode = STALL_NONE;
  int stall_percent = 0;
  int stall_period = 1;
  int burst_max = 1;
  bit stall_force = 0;
  int stall_phase = 0;
  int burst_left = 0;

  // Scoreboard state
  bit      enabled = 0;
  bit      allow_gap = 0;
  int      errors = 0;
  int      mismatches = 0;
  int      gaps = 0;
  longint  transfers = 0;
  int      lines_done = 0;
  bit      in_line = 0;
  int      x = 0;
  int      width = 0;
  int      band = 0;
  int      line = 0;
  bit      sol_noted = 0;
  bit      line_cut_ok = 0;

  // Abandoned-band lines: a segment that starts while the head line may be cut is matched against
  // that line and against the first line of the next band until the segment ends
  bit      segment = 0;
  bit      segment_match_cut = 0;
  bit      segment_match_next = 0;
  int      segment_next_offset = 0;
  int      segment_next_width = 0;
  int      segment_gaps = 0;
  int      abandoned_complete = 0;
  int      abandoned_cut = 0;
  int      abandoned_dropped = 0;
  int      cut_length = -1;
  int      log_band[$];
  int      log_line[$];
  realtime log_visible[$];
  realtime log_first[$];
  realtime log_last[$];
  realtime visible_time = 0;
  realtime last_transfer = 0;
  realtime last_valid = 0;

  bit        prev_valid = 0;
  bit        prev_stall = 0;
  bit        prev_sol = 0;
  bit [23:0] prev_data = '0;

  initial eng_stall = 1'b0;

  int print_limit = 20;

  initial void'($value$plusargs("print_limit=%d", print_limit));

  function void report(string message);
    errors++;
    if (errors <= print_limit) $display("[%0t] ENGINE ERROR: %s", $realtime, message);
  endfunction

  // Choose the stall for the coming edge
  always @(negedge eng_clk) begin
    bit stall;
    stall = 0;
    case (stall_mode)
      STALL_RANDOM: stall = ($urandom_range(99) < stall_percent);
      STALL_PERIODIC: begin
        stall = (stall_phase != 0);
        stall_phase = (stall_phase + 1) % stall_period;
      end
      STALL_ONE_IN: begin
        stall = (stall_phase == stall_period - 1);
        stall_phase = (stall_phase + 1) % stall_period;
      end
      STALL_BURST: begin
        if (burst_left > 0) begin
          stall = 1;
          burst_left--;
        end else if ($urandom_range(99) < stall_percent) begin
          burst_left = $urandom_range(burst_max, 1) - 1;
          stall = 1;
        end
      end
      default: stall = 0;
    endcase
    eng_stall <= stall || stall_force;
  end

  // Check every edge
  always @(posedge eng_clk) begin
    bit stall;
    bit valid;
    stall = eng_stall;
    valid = (eng_valid === 1'b1);
    if (enabled) begin
      if ($isunknown(eng_valid)) report("eng_valid is unknown");

      if (prev_valid && prev_stall) begin
        if (!valid || eng_sol !== prev_sol || eng_data !== prev_data)
          report($sformatf("outputs changed during a stall: valid %b sol %b data %06h, held sol %b data %06h",
                           eng_valid, eng_sol, eng_data, prev_sol, prev_data));
      end

      if (valid) last_valid = $realtime;

      if (valid && !in_line && eng_sol === 1'b1 && !sol_noted) begin
        visible_time = $realtime;
        sol_noted = 1;
      end

      if (in_line && !valid) begin
        gaps++;
        if (segment) segment_gaps++;
        else if (!allow_gap && !line_cut_ok)
          report($sformatf("eng_valid fell inside band %0d line %0d at x %0d", band, line, x));
      end

      if (valid && !stall) begin
        transfers++;
        last_transfer = $realtime;

        // A first pixel ends a cut line of the abandoned band
        if (in_line && eng_sol === 1'b1 && (segment || line_cut_ok)) end_cut_line();

        if (!in_line) begin
          if (eng_sol !== 1'b1) report($sformatf("pixel %06h without eng_sol where a line must start", eng_data));
          if (expected_width.size() == 0) begin
            report($sformatf("unexpected pixel %06h (sol %b), no line is expected", eng_data, eng_sol));
          end else begin
            start_line();
          end
          sol_noted = 0;
        end else if (eng_sol !== 1'b0) begin
          report($sformatf("eng_sol inside band %0d line %0d at x %0d", band, line, x));
        end

        if (in_line && segment) begin
          if (eng_data !== expected[x]) segment_match_cut = 0;
          if (segment_match_next && eng_data !== expected[segment_next_offset + x]) segment_match_next = 0;
          x++;
          if (x == width) end_segment();
        end else if (in_line) begin
          if (expected.size() == 0) begin
            report("expected pixel queue is empty inside a line");
          end else begin
            bit [23:0] want;
            want = expected.pop_front();
            if (eng_data !== want) begin
              mismatches++;
              if (mismatches == 1)
                $display("[%0t] FIRST MISMATCH: band %0d line %0d x %0d expected %06h got %06h",
                         $realtime, band, line, x, want, eng_data);
              report($sformatf("mismatch band %0d line %0d x %0d expected %06h got %06h", band, line, x, want, eng_data));
            end
          end
          x++;
          if (x == width) begin
            in_line = 0;
            line_cut_ok = 0;
            lines_done++;
            log_last[log_last.size() - 1] = $realtime;
          end
        end
      end
    end
    prev_valid = valid;
    prev_stall = stall;
    prev_sol = eng_sol;
    prev_data = eng_data;
  end

  // Take the next expected line; a line that may be cut opens a segment
  function automatic void start_line();
    bit cut_ok;
    width = expected_width.pop_front();
    band = expected_band.pop_front();
    line = expected_line.pop_front();
    cut_ok = expected_cut_ok.pop_front();
    in_line = 1;
    x = 0;
    line_cut_ok = 0;
    segment = cut_ok;
    if (cut_ok) begin
      segment_match_cut = 1;
      segment_gaps = 0;
      segment_next_offset = width;
      segment_match_next = 0;
      segment_next_width = 0;
      foreach (expected_cut_ok[i]) begin
        if (!expected_cut_ok[i]) begin
          segment_match_next = (expected_width[i] == width);
          segment_next_width = expected_width[i];
          break;
        end
        segment_next_offset += expected_width[i];
      end
    end
    log_band.push_back(band);
    log_line.push_back(line);
    log_visible.push_back(sol_noted ? visible_time : $realtime);
    log_first.push_back($realtime);
    log_last.push_back(0);
  endfunction

  // Forget the rest of the abandoned band
  function automatic void drop_cut_lines();
    while (expected_cut_ok.size() > 0 && expected_cut_ok[0]) begin
      for (int i = 0; i < expected_width[0]; i++) void'(expected.pop_front());
      void'(expected_width.pop_front());
      void'(expected_band.pop_front());
      void'(expected_line.pop_front());
      void'(expected_cut_ok.pop_front());
      abandoned_dropped++;
    end
  endfunction

  // A full-width segment is a whole line of the abandoned band, or else the next band's first line
  function automatic void end_segment();
    segment = 0;
    in_line = 0;
    log_last[log_last.size() - 1] = $realtime;
    lines_done++;
    if (segment_match_cut) begin
      for (int i = 0; i < width; i++) void'(expected.pop_front());
      abandoned_complete++;
      if (segment_gaps != 0)
        report($sformatf("eng_valid fell %0d times inside band %0d line %0d, which was committed whole", segment_gaps, band, line));
    end else if (segment_match_next) begin
      for (int i = 0; i < width; i++) void'(expected.pop_front());
      drop_cut_lines();
      band = expected_band.pop_front();
      line = expected_line.pop_front();
      void'(expected_width.pop_front());
      void'(expected_cut_ok.pop_front());
      for (int i = 0; i < segment_next_width; i++) void'(expected.pop_front());
      log_band[log_band.size() - 1] = band;
      log_line[log_line.size() - 1] = line;
      if (segment_gaps != 0)
        report($sformatf("eng_valid fell %0d times inside band %0d line %0d", segment_gaps, band, line));
    end else begin
      mismatches++;
      report($sformatf("line of %0d pixels after the abort matches neither band %0d line %0d nor the next band's first line",
                       width, band, line));
      for (int i = 0; i < width; i++) void'(expected.pop_front());
    end
  endfunction

  // eng_sol inside a line that may be cut: the rest of the abandoned band never comes
  function automatic void end_cut_line();
    if (segment) begin
      if (!segment_match_cut) begin
        mismatches++;
        report($sformatf("cut line of %0d pixels is not a prefix of band %0d line %0d", x, band, line));
      end
      // Not started before the abort, so it leaves with the next band's first line, back to back
      if (segment_gaps != 0)
        report($sformatf("cut band %0d line %0d and the next line did not go out back to back (%0d gaps)",
                         band, line, segment_gaps));
      for (int i = 0; i < width; i++) void'(expected.pop_front());
    end else begin
      for (int i = x; i < width; i++) void'(expected.pop_front());
    end
    abandoned_cut++;
    cut_length = x;
    segment = 0;
    line_cut_ok = 0;
    in_line = 0;
    log_last[log_last.size() - 1] = $realtime;
    drop_cut_lines();
  endfunction

  // Mark the line in progress and every expected line as lines of an abandoned band
  function automatic void abandon_pending();
    if (in_line && !segment) line_cut_ok = 1;
    foreach (expected_cut_ok[i]) expected_cut_ok[i] = 1;
  endfunction

  function automatic void push_line(int band_id, int line_id, ref bit [23:0] pixels[$], input int first, input int count);
    expected_width.push_back(count);
    expected_band.push_back(band_id);
    expected_line.push_back(line_id);
    expected_cut_ok.push_back(0);
    for (int i = 0; i < count; i++) expected.push_back(pixels[first + i]);
  endfunction

  function int pending_lines();
    return expected_width.size() + (in_line ? 1 : 0);
  endfunction

  // Forget an abandoned band: the line in progress and every expected line
  function automatic int discard_pending(output bit was_in_line, output int lost_pixels);
    int lines;
    lines = expected_width.size();
    was_in_line = in_line;
    lost_pixels = in_line ? width - x : 0;
    in_line = 0;
    line_cut_ok = 0;
    segment = 0;
    sol_noted = 0;
    expected.delete();
    expected_cut_ok.delete();
    expected_width.delete();
    expected_band.delete();
    expected_line.delete();
    return lines;
  endfunction

  function void set_stall(int mode, int percent, int period, int longest);
    stall_mode = mode;
    stall_percent = percent;
    stall_period = (period < 1) ? 1 : period;
    burst_max = (longest < 1) ? 1 : longest;
    stall_phase = 0;
    burst_left = 0;
  endfunction

endmodule
