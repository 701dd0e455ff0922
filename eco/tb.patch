Testbench of functional ECO 1, under which the free entries start no fetch
--- a/tb/island_cwb_tb.sv
+++ b/tb/island_cwb_tb.sv
@@ -1409,7 +1409,7 @@ module island_cwb_tb;
     configure(1, 64);
   endtask
 
-  // Fewer than four free entries, two of them FETCH entries waiting for their fills, start a fetch
+  // Fewer than four free entries, two of them FETCH entries waiting for their fills, start no fetch
   // below the watermark.
   task automatic case_scarce_fetch();
     int fetches_before;
@@ -1427,14 +1427,130 @@ module island_cwb_tb;
       update(next_fresh_line(), 0, random.next(), 8'h01);
     fetches_before = dram.fetches;
     wait_cycles(40);
-    if (dram.fetches == fetches_before)
-      error("scarce case: no fetch with three entries free and two waiting for fills");
+
+    // Free entries start no fetch, because a FETCH entry frees itself once its fill arrives.
+    if (dram.fetches != fetches_before)
+      error($sformatf("scarce case: %0d fetches with three entries free and two waiting for fills",
+                      dram.fetches - fetches_before));
     dram.fill_hold_until = 0;
     drain();
     configure(0, 48);
     configure(1, 64);
   endtask
 
+  // Random partial traffic of the scarce cases
+  // Both cases draw it from their own generator and see the same traffic. TIMEOUT 32 (512 cycles)
+  // is longer than the write stall, and a stream line that waits out the stall is not yet due.
+  localparam int SCARCE_SEED = 37;
+  localparam int SCARCE_TIMEOUT = 32;
+  localparam int SCARCE_WRITE_STALL = 420;
+  localparam int SCARCE_STREAM_LINES = 24;
+
+  // Two partial lines flushed into FETCH
+  task automatic scarce_flush();
+    int fetches_before;
+    update(next_fresh_line(), 0, random.next(), 8'h01);
+    update(next_fresh_line(), 0, random.next(), 8'h01);
+    fetches_before = dram.fetches;
+    configure(2, 0);
+    while (dram.fetches < fetches_before + 2)
+      next_cycle();
+  endtask
+
+  // ENTRIES - 5 new partial lines, which leave three entries free beside the two FETCH entries
+  task automatic scarce_lines(cwb_random traffic, ref int lines[$]);
+    lines.delete();
+    for (int index = 0; index < ENTRIES - 5; index++) begin
+      lines.push_back(next_fresh_line());
+      update(lines[index], traffic.below(8), traffic.next(), 8'h01 << traffic.below(8));
+    end
+  endtask
+
+  task automatic scarce_update(cwb_random traffic, int lines[$]);
+    bit [7:0] mask;
+    mask = traffic.mask();
+    if (mask == 8'hFF)
+      mask = 8'(8'hFF ^ (1 << traffic.below(8)));
+    update(lines[traffic.below(lines.size())], traffic.below(8), traffic.next(), mask);
+  endtask
+
+  // Partial lines with three entries free while the fills are held
+  task automatic case_scarce_traffic();
+    cwb_random traffic;
+    int lines[$];
+    int fetches_before;
+    int fetches;
+    traffic = new(SCARCE_SEED);
+    drain();
+    configure(0, 127);
+    configure(1, 0);
+    dram.fill_hold_until = edge_number + 220;
+    scarce_flush();
+    fetches_before = dram.fetches;
+    scarce_lines(traffic, lines);
+    while (edge_number < dram.fill_hold_until) begin
+      if (traffic.chance(25))
+        next_cycle();
+      else
+        scarce_update(traffic, lines);
+    end
+
+    // A fetch starts only on timeout, watermark or flush. TIMEOUT is 0, no flush follows the first,
+    // and ENTRIES - 5 partial lines stay below the watermark's clamp at ENTRIES - 4.
+    fetches = dram.fetches - fetches_before;
+    $display("FIGURE scarce_fetches %0d", fetches);
+    if (fetches != 0)
+      error($sformatf("scarce traffic case: %0d fetches of %0d partial lines while two fills were held",
+                      fetches, ENTRIES - 5));
+    dram.fill_hold_until = 0;
+    drain();
+    configure(0, 48);
+    configure(1, 64);
+  endtask
+
+  // A sequential stream among the same traffic, stalled by n_update_ready (design review, row 37).
+  // Fetches go one per four edges and a stream line is the last partial line to be chosen, so the
+  // entries must stay taken for longer than the partner may hold a fill. The write port is stalled
+  // behind two full lines instead, and no fetched line can close.
+  task automatic case_scarce_stream();
+    cwb_random traffic;
+    int lines[$];
+    int base_line;
+    int fetches_before;
+    int stalls_before;
+    int fetches;
+    traffic = new(SCARCE_SEED);
+    drain();
+    configure(0, 127);
+    configure(1, SCARCE_TIMEOUT);
+    dram.write_hold_until = edge_number + SCARCE_WRITE_STALL;
+    full_line(next_fresh_line());
+    full_line(next_fresh_line());
+    scarce_flush();
+    scarce_lines(traffic, lines);
+
+    base_line = next_stream_base(SCARCE_STREAM_LINES);
+    for (int index = 0; index < SCARCE_STREAM_LINES; index++)
+      sequential[base_line + index] = 1;
+    fetches_before = sequential_fetches;
+    stalls_before = update_ready_low_edges;
+    for (int index = 0; index < 8 * SCARCE_STREAM_LINES; index++) begin
+      update(base_line + index / 8, index % 8, random.next(), 8'hFF);
+      if (index % 4 == 3)
+        scarce_update(traffic, lines);
+    end
+    fetches = sequential_fetches - fetches_before;
+    $display("FIGURE scarce_stream_fetches %0d", fetches);
+    if (update_ready_low_edges == stalls_before)
+      error("scarce stream case: the stream never waited for n_update_ready");
+    if (fetches != 0)
+      error($sformatf("scarce stream case: %0d fetches of lines of the sequential stream", fetches));
+    dram.write_hold_until = 0;
+    drain();
+    configure(0, 48);
+    configure(1, 64);
+  endtask
+
   // A full line ends on word 7 and leaves. The next update, to word 7 of a new line in the freed
   // entry, must not complete the old run, so the new line is partial and is fetched.
   task automatic case_run_after_reuse();
@@ -2078,6 +2194,8 @@ module island_cwb_tb;
     start_edge = edge_number;
     while (update_ready_low_edges == 0 && edge_number - start_edge < 400)
       update(next_fresh_line(), random.below(8), random.next(), 8'h18);
+    if (update_ready_low_edges == 0)
+      error("configuration-stall case: n_update_ready never went low");
     update(next_fresh_line(), 5, random.next(), 8'h18);
     configure(2, 0);
     if (edge_number - start_edge > 1000)
@@ -2431,6 +2549,8 @@ module island_cwb_tb;
     case_flush_under_updates();
     case_check_stalled();
     case_scarce_fetch();
+    case_scarce_traffic();
+    case_scarce_stream();
     case_watermark_count();
     case_victim_checks();
     case_run_after_reuse();
