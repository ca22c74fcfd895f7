diff -Naur a/rtl/fsc_core.v b/rtl/fsc_core.v
--- a/rtl/fsc_core.v
+++ b/rtl/fsc_core.v
@@ -96,6 +96,7 @@
     wire        rec_wr_ready;
     wire [8:0]  rec_wr_addr;
     wire [47:0] rec_wr_data;
+    wire        record_write;
     wire        img_wr_valid;
     wire        img_wr_ready;
     wire        img_wr_ring;
@@ -431,6 +432,9 @@
         end
     endgenerate
 
+    // Clear the result cache on every record write
+    assign record_write = rec_wr_valid & rec_wr_ready;
+
     // Write the output FIFO and drive the engine
     // Every lane sees the same valid and tag stream, so lane 0 stands for the group.
     fsc_output #(
@@ -453,6 +457,7 @@
         .cfg_page_color    (cfg_page_color),
         .band_busy         (band_busy),
         .walk_busy         (walk_busy),
+        .record_write      (record_write),
         .lookup_valid      (lookup_valid),
         .lookup_stack      (lookup_stack),
         .lookup_done       (lookup_done),
diff -Naur a/rtl/fsc_output.v b/rtl/fsc_output.v
--- a/rtl/fsc_output.v
+++ b/rtl/fsc_output.v
@@ -22,6 +22,8 @@
     output band_busy,
     input walk_busy,
 
+    input record_write,
+
     input lookup_valid,
     input [8:0] lookup_stack,
     output lookup_done,
@@ -119,11 +121,13 @@
     assign lookup_take = lookup_valid && !band_abort && !sweep_active;
     assign fill_take = fill_pending && !sweep_active && !lookup_take;
 
+    // Restart the sweep on a record write, since one record belongs to every stack that reaches it
+    // and the entries can't be told apart by record address
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             sweep_active <= 1'b1;
             sweep_index <= 8'd0;
-        end else if (band_start) begin
+        end else if (band_start || record_write) begin
             sweep_active <= 1'b1;
             sweep_index <= 8'd0;
         end else if (sweep_active) begin
@@ -194,8 +198,10 @@
         end
     end
 
+    // Force a miss on a lookup requested in the cycle of a record write, because the sweep
+    // starts a cycle later
     always @(posedge clk) begin
-        lookup_stage_forced <= {lookup_stage_forced[1:0], sweep_active};
+        lookup_stage_forced <= {lookup_stage_forced[1:0], sweep_active || record_write};
         lookup_stage_tag <= {lookup_stage_tag[1:0], lookup_stack[8]};
         cache_q <= cache_data;
         lookup_rgb_q <= cache_q[23:0];
@@ -495,10 +501,12 @@
     end
 
     // Keep the newest fill until the cache port is free
+    // A record write drops the pending fill. A group whose top level was issued before the write
+    // reaches this point well inside the sweep that the write starts, so its fill is dropped too.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             fill_pending <= 1'b0;
-        end else if (band_start || band_abort) begin
+        end else if (band_start || band_abort || record_write) begin
             fill_pending <= 1'b0;
         end else if (blend_valid && blend_fill && !sweep_active) begin
             fill_pending <= 1'b1;
diff -Naur a/rtl/fsc_stack_fetch.v b/rtl/fsc_stack_fetch.v
--- a/rtl/fsc_stack_fetch.v
+++ b/rtl/fsc_stack_fetch.v
@@ -529,6 +529,7 @@
     wire read_bank1;
     wire write_bank0;
     wire write_bank1;
+    wire record_write;
     wire [47:0] bank0_data;
     wire [47:0] bank1_data;
 
@@ -537,6 +538,7 @@
     assign rec_wr_ready = !(rec_wr_addr[8] ? read_bank1 : read_bank0);
     assign write_bank0 = rec_wr_valid && !rec_wr_addr[8] && !read_bank0;
     assign write_bank1 = rec_wr_valid && rec_wr_addr[8] && !read_bank1;
+    assign record_write = write_bank0 || write_bank1;
 
     fsc_sram_1p_256x48 u_level_ram0 (
         .clk(clk),
@@ -654,6 +656,8 @@
     end
 
     // Update the slots
+    integer slot;
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             slot_busy <= 6'd0;
@@ -682,6 +686,14 @@
         if (issue) begin
             slot_flat[record_slot] <= flat_so_far;
         end
+
+        // Clear the flat flag of every group in flight at a record write, so that a group
+        // that may have read a record before the write never fills the cache
+        for (slot = 0; slot < 6; slot = slot + 1) begin
+            if (record_write && slot_busy[slot]) begin
+                slot_flat[slot] <= 1'b0;
+            end
+        end
     end
 
     // Image request
