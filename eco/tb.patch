--- a/tb/fsc_engine_monitor.sv
+++ b/tb/fsc_engine_monitor.sv
@@ -69,6 +69,13 @@
   realtime last_transfer = 0;
   realtime last_valid = 0;
 
+  // Colours of earlier record versions, by pixel and version: accepted near a mid-band record
+  // write, stale past it
+  bit [23:0] earlier_colour[longint];
+  bit        earlier_accepted[longint];
+  int        earlier_taken[int];
+  int        stale_pixels = 0;
+
   bit        prev_valid = 0;
   bit        prev_stall = 0;
   bit        prev_sol = 0;
@@ -171,8 +178,17 @@
             report("expected pixel queue is empty inside a line");
           end else begin
             bit [23:0] want;
+            int earlier;
             want = expected.pop_front();
-            if (eng_data !== want) begin
+            earlier = (eng_data !== want) ? earlier_match(eng_data) : -1;
+            if (earlier == 1) begin
+              earlier_taken[band]++;
+            end else if (earlier == 0) begin
+              mismatches++;
+              stale_pixels++;
+              report($sformatf("stale colour band %0d line %0d x %0d: got %06h from before a record write, expected %06h",
+                               band, line, x, eng_data, want));
+            end else if (eng_data !== want) begin
               mismatches++;
               if (mismatches == 1)
                 $display("[%0t] FIRST MISMATCH: band %0d line %0d x %0d expected %06h got %06h",
@@ -196,6 +212,35 @@
     prev_data = eng_data;
   end
 
+  function automatic longint earlier_key(int band_id, int line_id, int x_at);
+    return ((longint'(band_id) * 4096 + line_id) * 8192 + x_at) * 4;
+  endfunction
+
+  function automatic void add_earlier(int band_id, int line_id, int x_at, int version, bit [23:0] colour,
+                                      bit accepted);
+    earlier_colour[earlier_key(band_id, line_id, x_at) + version] = colour;
+    earlier_accepted[earlier_key(band_id, line_id, x_at) + version] = accepted;
+  endfunction
+
+  // 1 when the pixel shows an accepted earlier colour, 0 when only a stale one, -1 otherwise
+  function automatic int earlier_match(bit [23:0] data);
+    longint key;
+    int result;
+    key = earlier_key(band, line, x);
+    result = -1;
+    for (int version = 0; version < 4; version++) begin
+      if (earlier_colour.exists(key + version) && earlier_colour[key + version] === data) begin
+        if (earlier_accepted[key + version]) return 1;
+        result = 0;
+      end
+    end
+    return result;
+  endfunction
+
+  function int earlier_count(int band_id);
+    return earlier_taken.exists(band_id) ? earlier_taken[band_id] : 0;
+  endfunction
+
   // Take the next expected line; a line that may be cut opens a segment
   function automatic void start_line();
     bit cut_ok;
--- a/tb/fsc_model.sv
+++ b/tb/fsc_model.sv
@@ -251,6 +251,10 @@
     bit [31:0] image[2][$];
     int        edges_behind = 0;
 
+    // Record versions that a mid-band RECORD_WRITE has replaced, oldest first
+    record_entry_t earlier[4][512];
+    int            earlier_count = 0;
+
     function new();
       for (int i = 0; i < 512; i++) begin
         edges[i] = '{x: 0, dx: 0, stack: 0};
@@ -272,6 +276,48 @@
       records[address % 512].last = word1[0];
     endfunction
 
+    // Keep the records as they stand before a mid-band write replaces some of them
+    function void keep_records();
+      if (earlier_count == 4) begin
+        $error("fsc_model: more than four record versions in one band");
+        return;
+      end
+      for (int i = 0; i < 512; i++) earlier[earlier_count][i] = records[i];
+      earlier_count++;
+    endfunction
+
+    function void forget_records();
+      earlier_count = 0;
+    endfunction
+
+    // Swap the current records with an earlier version; a second call swaps them back
+    function void swap_records(int version);
+      record_entry_t held;
+      for (int i = 0; i < 512; i++) begin
+        held = records[i];
+        records[i] = earlier[version][i];
+        earlier[version][i] = held;
+      end
+    endfunction
+
+    function bit [23:0] earlier_pixel(int version, int stack, int x, int y);
+      bit [23:0] result;
+      swap_records(version);
+      result = pixel(stack, x, y);
+      swap_records(version);
+      return result;
+    endfunction
+
+    // One line's spans as an earlier record version composites them
+    function void earlier_line(int version, int y, ref span_t spans[$], ref bit [23:0] pixels[$]);
+      pixels.delete();
+      swap_records(version);
+      foreach (spans[i])
+        for (int x = spans[i].x; x < spans[i].x + spans[i].length; x++)
+          pixels.push_back(pixel(spans[i].stack, x, y));
+      swap_records(version);
+    endfunction
+
     function int stack_depth(int stack);
       for (int level = 0; level < 16; level++)
         if (records[(stack + level) % 512].last) return level + 1;
--- a/tb/fsc_tb.sv
+++ b/tb/fsc_tb.sv
@@ -119,6 +119,15 @@
   int        mid_edge_first = -1;
   int        mid_edge_count = 0;
 
+  // Mid-band record writes, by the record version each one replaced. A span that was looked up
+  // before a write keeps the earlier colour, and lookups run ahead of the image rows by a number of
+  // spans that the specification leaves open. The bench accepts the earlier colour in the 16 spans
+  // after the write, three times the five spans of look-ahead seen on the ECO design.
+  localparam int WRITE_MARGIN_SPANS = 16;
+  int        write_line[4];
+  int        write_x[4];
+  int        spans_after_write[4];
+
   // Clocks at their own periods and random phases
   initial begin
     real phase;
@@ -1318,6 +1327,271 @@
     final_checks();
   endtask
 
+  // Bands whose records change in mid-band: ring 0 at full resolution gates every group on
+  // its image row, so a record write queued ahead of a row reaches the tables before any group
+  // of that row is issued
+  function automatic int begin_ring_band(int lines, int edge_count);
+    int band_id;
+    band_id = band_count++;
+    model.line_width = cfg_width[12:0];
+    model.page_color = cfg_page;
+    model.start_band(lines, edge_count, 1, 0, 0, 0);
+    for (int i = 0; i < lines * model.row_pixels(0); i++) model.image[0].push_back(image_pixel(0));
+    band_width[band_id] = model.line_width;
+    band_lines_of[band_id] = lines;
+    return band_id;
+  endfunction
+
+  // Expected line. A pixel that an earlier record version colours differently may show that colour
+  // in every span ahead of the write that replaced the version and in the next
+  // WRITE_MARGIN_SPANS spans, and is stale after them. Returns the count of stale-checked pixels.
+  function automatic int expect_line(int band_id, int y);
+    bit [23:0] pixels[$];
+    bit [23:0] earlier[$];
+    span_t     spans[$];
+    bit        ahead;
+    bit        accepted;
+    int        strict_pixels;
+    strict_pixels = 0;
+    line_cycles[band_id * 4096 + y] = model.compute_line(y, lanes, pixels, spans);
+    for (int version = 0; version < model.earlier_count; version++) begin
+      model.earlier_line(version, y, spans, earlier);
+      foreach (spans[i]) begin
+        ahead = (y == write_line[version] && spans[i].x < write_x[version]);
+        accepted = ahead || spans_after_write[version] < WRITE_MARGIN_SPANS;
+        if (!ahead) spans_after_write[version]++;
+        for (int x = spans[i].x; x < spans[i].x + spans[i].length; x++) begin
+          if (earlier[x] == pixels[x]) continue;
+          engine.add_earlier(band_id, y, x, version, earlier[x], accepted);
+          if (!accepted) strict_pixels++;
+        end
+      end
+    end
+    engine.push_line(band_id, y, pixels, 0, pixels.size());
+    return strict_pixels;
+  endfunction
+
+  // Colour for a record that changes its flat stack's colour from the current and every kept version
+  function automatic bit [31:0] changed_colour(int address, int stack);
+    bit [31:0] kept;
+    bit [31:0] colour;
+    bit [23:0] unchanged;
+    bit        same;
+    kept = model.records[address].colour;
+    unchanged = model.pixel(stack, 0, 0);
+    do begin
+      colour = {8'($urandom_range(200)), 8'($urandom_range(200)), 8'($urandom_range(200)), 8'd200};
+      model.records[address].colour = colour;
+      same = (model.pixel(stack, 0, 0) == unchanged);
+      for (int version = 0; version < model.earlier_count; version++)
+        if (model.pixel(stack, 0, 0) == model.earlier_pixel(version, stack, 0, 0)) same = 1;
+    end while (same);
+    model.records[address].colour = kept;
+    return colour;
+  endfunction
+
+  // Record write applied to the model now and sent to the host later, ahead of pixel x of row y
+  function automatic void rewrite_record(int address, bit [31:0] colour, int y, int x);
+    model.keep_records();
+    write_line[model.earlier_count - 1] = y;
+    write_x[model.earlier_count - 1] = x;
+    spans_after_write[model.earlier_count - 1] = 0;
+    record_word0[address] = colour;
+    model.write_record(address, colour, record_word1[address]);
+  endfunction
+
+  task automatic send_record_word(int address, bit [31:0] word0, bit [31:0] word1);
+    host.push_word({4'h3, 3'b000, 9'(address), 6'h00, 10'd1});
+    host.push_word(word0);
+    host.push_word(word1);
+  endtask
+
+  task automatic send_band_start(int lines, int edge_count);
+    host.push_word({4'h1, 4'b0001, 10'(edge_count), 2'b00, 12'(lines)});
+  endtask
+
+  // Ring 0 pixels of line y from x_from up to x_to
+  task automatic send_row(int y, int x_from, int x_to);
+    send_image_chunk(0, y * model.row_pixels(0) + x_from, x_to - x_from, 0);
+  endtask
+
+  task automatic send_rows(int first, int last);
+    for (int y = first; y <= last; y++) send_row(y, 0, model.line_width);
+  endtask
+
+  task automatic wait_lines_out(int count, realtime limit, string where);
+    realtime start;
+    start = $realtime;
+    while (engine.lines_done < count) begin
+      @(posedge eng_clk);
+      if ($realtime - start > limit) begin
+        fail($sformatf("%0d lines out after %0.0f ns %s, %0d expected", engine.lines_done, limit, where, count));
+        return;
+      end
+    end
+  endtask
+
+  task automatic report_writes(int band_id, int strict_pixels, int stale_before);
+    note($sformatf("band %0d: %0d pixels in an earlier colour within the margin, %0d pixels past it checked against the earlier colours, %0d stale",
+                   band_id, engine.earlier_count(band_id), strict_pixels, engine.stale_pixels - stale_before));
+    if (strict_pixels == 0) fail($sformatf("bench: band %0d has no pixel past the margin that a write changes", band_id));
+  endtask
+
+  // Late change: record writes in mid-band against the result cache
+  task automatic test_record_writes();
+    int        lengths[$];
+    int        stacks[$];
+    int        edges;
+    int        band_id;
+    int        lines_out;
+    int        strict_pixels;
+    int        stale_before;
+    bit [31:0] control_colour;
+    bit [31:0] colour[3];
+
+    // Flat stack 10 on records 10 to 13, stack 16 over image ring 0, flat stack 30
+    power_up(120, 24'hd0c8c0);
+    stage_record(10, 32'h204060ff, 255, 1, 0, 0);
+    stage_record(11, 32'h40102050, 200, 3, 3, 0);
+    stage_record(12, 32'h80402080, 255, 3, 0, 0);
+    stage_record(13, 32'h10303040, 160, 16, 3, 1);
+    stage_record(16, random_premultiplied(), 255, 1, 1, 0);
+    stage_record(17, 32'h30609090, 255, 3, 0, 1);
+    stage_record(30, 32'h506070ff, 255, 1, 3, 0);
+    stage_record(31, 32'h20200040, 180, 3, 0, 1);
+    send_records(10, 4);
+    send_records(16, 2);
+    send_records(30, 2);
+    lengths = '{10, 14, 12, 18, 8, 16, 12, 20, 10};
+    stacks = '{16, 10, 30, 10, 16, 10, 30, 10, 16};
+    edges = stage_layout(0, lengths, stacks, 0);
+    send_edges(0, edges);
+
+    // Band 0: record 17 of the image stack ahead of row 3, record 12 of the cached stack ahead of row 6
+    model.forget_records();
+    band_id = begin_ring_band(12, edges);
+    strict_pixels = 0;
+    for (int y = 0; y < 3; y++) strict_pixels += expect_line(band_id, y);
+    control_colour = 32'hc0a050ff;
+    rewrite_record(17, control_colour, 3, 0);
+    for (int y = 3; y < 6; y++) strict_pixels += expect_line(band_id, y);
+    colour[0] = changed_colour(12, 10);
+    rewrite_record(12, colour[0], 6, 0);
+    for (int y = 6; y < 12; y++) strict_pixels += expect_line(band_id, y);
+    note($sformatf("band %0d queued: stack 10 %06h, after the write to record 12 %06h", band_id,
+                   model.earlier_pixel(1, 10, 0, 0), model.pixel(10, 0, 0)));
+
+    lines_out = engine.lines_done;
+    stale_before = engine.stale_pixels;
+    send_band_start(12, edges);
+    send_rows(0, 2);
+    wait_lines_out(lines_out + 3, 100000.0, "before the write to record 17");
+    note("lines 0 to 2 out, core waits on row 3: writing record 17 of stack 16");
+    send_record_word(17, control_colour, record_word1[17]);
+    send_rows(3, 5);
+    wait_lines_out(lines_out + 6, 100000.0, "before the write to record 12");
+    note($sformatf("lines 0 to 5 out, stack 10 cached, core waits on row 6: writing record 12 with %08h", colour[0]));
+    send_record_word(12, colour[0], record_word1[12]);
+    send_rows(6, 11);
+    host.push_word({4'h5, 28'h0000000});
+    bands_completed++;
+    wait_output(200000.0, "band 0 of the record writes");
+    report_writes(band_id, strict_pixels, stale_before);
+
+    // Bands 1 to 6: record 12 rewritten as the last groups of stack 10 spans that missed are in the
+    // lanes. The write follows the second span's last pixel by 0 to 10 pixels of row 0, because the
+    // groups' latency is not visible at the pins.
+    lengths = '{20, 20, 20, 20, 40};
+    stacks = '{30, 10, 16, 10, 30};
+    edges = stage_layout(0, lengths, stacks, 0);
+    send_edges(0, edges);
+    for (int offset = 0; offset <= 10; offset += 2) begin
+      model.forget_records();
+      band_id = begin_ring_band(6, edges);
+      colour[1] = changed_colour(12, 10);
+      rewrite_record(12, colour[1], 0, 80 + offset);
+      strict_pixels = 0;
+      for (int y = 0; y < 6; y++) strict_pixels += expect_line(band_id, y);
+
+      // Wait out the band start's clear, so that the spans miss and their groups fill the entry
+      stale_before = engine.stale_pixels;
+      send_band_start(6, edges);
+      host.wait_idle();
+      #(3000);
+      note($sformatf("band %0d: row 0 up to x %0d, then record 12 with %08h, %0d pixels behind the second stack 10 span",
+                     band_id, 80 + offset, colour[1], offset));
+      send_row(0, 0, 80 + offset);
+      send_record_word(12, colour[1], record_word1[12]);
+      send_row(0, 80 + offset, 120);
+      send_rows(1, 5);
+      host.push_word({4'h5, 28'h0000000});
+      bands_completed++;
+      wait_output(100000.0, $sformatf("band %0d of the record writes", band_id));
+      report_writes(band_id, strict_pixels, stale_before);
+    end
+
+    // Band 7: a write right behind BAND_START, then two writes back to back in mid-row
+    lengths = '{10, 14, 12, 18, 8, 16, 12, 20, 10};
+    stacks = '{16, 10, 30, 10, 16, 10, 30, 10, 16};
+    edges = stage_layout(0, lengths, stacks, 0);
+    send_edges(0, edges);
+    model.forget_records();
+    band_id = begin_ring_band(10, edges);
+    colour[0] = changed_colour(12, 10);
+    rewrite_record(12, colour[0], 0, 0);
+    strict_pixels = 0;
+    for (int y = 0; y < 4; y++) strict_pixels += expect_line(band_id, y);
+    colour[1] = changed_colour(12, 10);
+    rewrite_record(12, colour[1], 4, 60);
+    colour[2] = changed_colour(12, 10);
+    rewrite_record(12, colour[2], 4, 60);
+    for (int y = 4; y < 10; y++) strict_pixels += expect_line(band_id, y);
+
+    lines_out = engine.lines_done;
+    stale_before = engine.stale_pixels;
+    note($sformatf("band %0d: record 12 with %08h right behind BAND_START, during the band's clear", band_id, colour[0]));
+    send_band_start(10, edges);
+    send_record_word(12, colour[0], record_word1[12]);
+    send_rows(0, 3);
+    wait_lines_out(lines_out + 4, 100000.0, "before the two writes to record 12");
+    note($sformatf("lines 0 to 3 out: row 4 up to x 60, then record 12 with %08h and at once with %08h",
+                   colour[1], colour[2]));
+    send_row(4, 0, 60);
+    send_record_word(12, colour[1], record_word1[12]);
+    send_record_word(12, colour[2], record_word1[12]);
+    send_row(4, 60, 120);
+    send_rows(5, 9);
+    host.push_word({4'h5, 28'h0000000});
+    bands_completed++;
+    wait_output(200000.0, "last band of the record writes");
+    report_writes(band_id, strict_pixels, stale_before);
+    if (engine.stale_pixels != 0)
+      fail($sformatf("%0d pixels showed a colour from before a record write past the margin", engine.stale_pixels));
+    final_checks();
+  endtask
+
+  // Cache scenario, then the record writes after a second power-up
+  task automatic test_cache_invalidate();
+    int cache_errors;
+    int lost_lines;
+    int lost_pixels;
+    bit was_in_line;
+    test_cache();
+    cache_errors = errors + engine.errors;
+    note($sformatf("cache scenario ended with %0d errors, powering up again for the record writes", cache_errors));
+
+    // Drop what a failing cache scenario left queued, so that the record writes start from an empty
+    // monitor and host queue and are judged on their own
+    lost_lines = engine.discard_pending(was_in_line, lost_pixels);
+    if (lost_lines != 0 || was_in_line) note($sformatf("dropped %0d expected lines of the cache scenario", lost_lines));
+    if (host.pending_words() != 0) host.flush();
+
+    // rst_n clears STATUS.band_count
+    bands_completed = 0;
+    test_record_writes();
+    note($sformatf("record writes ended with %0d errors", errors + engine.errors - cache_errors));
+  endtask
+
   // Test selection
   initial begin
     $timeformat(-9, 1, " ns", 12);
@@ -1340,6 +1614,7 @@
       "host_reset": soft_reset_test(CTRL_HOST_RESET, "host soft reset");
       "engine_reset": soft_reset_test(CTRL_ENG_RESET, "engine soft reset");
       "stalls": test_stalls();
+      "cache_invalidate": test_cache_invalidate();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
