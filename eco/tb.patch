Testbench of functional ECO 1, under which the free entries start no fetch
--- a/tb/island_cwb_tb.sv
+++ b/tb/island_cwb_tb.sv
@@ -1409,7 +1409,7 @@
     configure(1, 64);
   endtask
 
-  // Fewer than four free entries, two of them FETCH entries waiting for their fills, start a fetch
+  // Fewer than four free entries, two of them FETCH entries waiting for their fills, start no fetch
   // below the watermark.
   task automatic case_scarce_fetch();
     int fetches_before;
@@ -1427,14 +1427,318 @@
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
+  // A WATERMARK above ENTRIES - 4 acts as ENTRIES - 4. Stream line S holds words 0 to 3 and pauses, and
+  // ENTRIES - 5 single-byte lines follow, so S is the oldest of ENTRIES - 4 partial lines and is fetched.
+  task automatic case_clamped_stream();
+    int line;
+    int reach_edge;
+    int fetch_edge;
+    int fetches_before;
+    drain();
+    configure(0, 100);
+    configure(1, 0);
+    line = next_stream_base(1);
+    for (int word = 0; word < 4; word++)
+      update(line, word, random.next(), 8'hFF);
+    fetches_before = dram.fetches;
+    for (int index = 0; index < ENTRIES - 5; index++)
+      update(next_fresh_line(), random.below(8), random.next(), 8'h01 << random.below(8));
+    reach_edge = edge_number;
+    if (reference.fetch_count(line, 0) != 0)
+      error($sformatf("clamped stream case: line %06h fetched below the clamped watermark", line));
+    wait_fetch(line, 0, 100, fetch_edge);
+    wait_cycles(60);
+    $display("clamped stream case: stream line fetched %0d edges after the update that reached ENTRIES - 4",
+             fetch_edge - reach_edge);
+    check_range("clamped stream case: fetch of the stream line at the clamp", fetch_edge - reach_edge, 1, 24);
+    if (dram.fetches - fetches_before != 1)
+      error($sformatf("clamped stream case: %0d fetches with ENTRIES - 4 partial lines, expected 1",
+                      dram.fetches - fetches_before));
+    drain();
+    configure(0, 48);
+    configure(1, 64);
+  endtask
+
+  // After a victim's check finds it full, the next victim is chosen only while a trigger holds. Line X,
+  // filled in halves at entry 48, is the oldest partial line. Entries 0 to 46 hold lines with eight
+  // partial updates, and each takes a ninth just after X's last update. Line E at entry 47, filled in
+  // halves just before X, is checked first. The checks then go lowest entry first, so X is unchecked
+  // when WATERMARK is set to the 48 partial lines. X is checked as the victim and found full, which
+  // leaves 47, and nothing is fetched until one more partial line comes.
+  task automatic case_full_victim();
+    int lines[$];
+    int x;
+    int e;
+    int fetches_before;
+    int reach_edge;
+    int fetch_edge;
+    drain();
+    configure(0, 127);
+    configure(1, 0);
+    for (int index = 0; index < 47; index++) begin
+      lines.push_back(next_fresh_line());
+      for (int word = 0; word < 8; word++)
+        update(lines[index], word, random.next(), 8'h0F);
+    end
+    e = next_fresh_line();
+    x = next_fresh_line();
+    for (int word = 0; word < 8; word++)
+      update(e, word, random.next(), 8'h0F);
+    for (int word = 0; word < 7; word++)
+      update(e, word, random.next(), 8'hF0);
+    for (int word = 0; word < 8; word++)
+      update(x, word, random.next(), 8'h0F);
+    for (int word = 0; word < 7; word++)
+      update(x, word, random.next(), 8'hF0);
+    update(e, 7, random.next(), 8'hF0);
+    update(x, 7, random.next(), 8'hF0);
+    foreach (lines[index])
+      update(lines[index], 0, random.next(), 8'hF0);
+    fetches_before = dram.fetches;
+    configure(0, 48);
+    wait_cycles(150);
+    if (dram.fetches != fetches_before)
+      error($sformatf("full victim case: %0d fetches after the victim's check found it full, with 47 partial lines and WATERMARK 48",
+                      dram.fetches - fetches_before));
+    if (write_count(x) != 1 || reference.fetch_count(x, 0) != 0)
+      error($sformatf("full victim case: line %06h filled in halves written %0d times and fetched %0d times, expected 1 and 0",
+                      x, write_count(x), reference.fetch_count(x, 0)));
+    update(next_fresh_line(), 0, random.next(), 8'h01);
+    reach_edge = edge_number;
+    wait_fetch(lines[0], 0, 100, fetch_edge);
+    $display("full victim case: oldest line fetched %0d edges after the 48th partial line", fetch_edge - reach_edge);
+    check_range("full victim case: fetch once 48 partial lines are held", fetch_edge - reach_edge, 1, 24);
+    drain();
+    configure(0, 48);
+    configure(1, 64);
+  endtask
+
+  // Fetch windows behind other victims. Fetches go one at a time, four to six edges apart, so each
+  // window grows by six edges for every line ahead that is not yet fetched.
+  function automatic int fetches_after(int lines[$], int earlier, int edge_number);
+    int count = 0;
+    for (int index = 0; index < earlier; index++)
+      if (reference.first_fetch_edge(lines[index], 0) > edge_number)
+        count++;
+    return count;
+  endfunction
+
+  task automatic case_fetch_queue();
+    int lines[$];
+    int reaches[$];
+    int line;
+    int last_edge;
+    int fetch_edge;
+    int reach_edge;
+    int ahead;
+    int most;
+    drain();
+
+    // 30 lines time out one edge apart.
+    configure(0, 127);
+    configure(1, 4);
+    for (int index = 0; index < 30; index++) begin
+      lines.push_back(next_fresh_line());
+      update(lines[index], 0, random.next(), 8'h01);
+    end
+    wait_quiet(1000);
+    most = 0;
+    foreach (lines[index]) begin
+      last_edge = reference.updates[lines[index]][$].edge_number;
+      fetch_edge = reference.first_fetch_edge(lines[index], 0);
+      ahead = fetches_after(lines, index, last_edge + 16 * 4);
+      check_range($sformatf("fetch queue case: timeout fetch of line %0d of 30", index), fetch_edge - last_edge,
+                  16 * 4 - 2, 16 * 4 + 40 + 6 * ahead);
+      if (fetch_edge - last_edge > most)
+        most = fetch_edge - last_edge;
+    end
+    $display("fetch queue case: 30 timeouts one edge apart, the last fetched %0d edges after its last update", most);
+
+    // A flush of 40 lines ahead of a line that times out after it.
+    configure(1, 0);
+    lines.delete();
+    for (int index = 0; index < 40; index++) begin
+      lines.push_back(next_fresh_line());
+      update(lines[index], 0, random.next(), 8'h01);
+    end
+    configure(2, 0);
+    line = next_fresh_line();
+    update(line, 0, random.next(), 8'h01);
+    last_edge = edge_number;
+    configure(1, 2);
+    wait_quiet(1000);
+    fetch_edge = reference.first_fetch_edge(line, 0);
+    ahead = fetches_after(lines, 40, last_edge + 16 * 2);
+    $display("fetch queue case: timeout behind a flush of 40 lines, fetched %0d edges after its last update with %0d flush victims ahead",
+             fetch_edge - last_edge, ahead);
+    check_range("fetch queue case: timeout fetch behind a flush", fetch_edge - last_edge, 16 * 2 - 2, 16 * 2 + 40 + 6 * ahead);
+
+    // Each new partial line reaches WATERMARK 8 again while the fetches drain.
+    configure(1, 0);
+    configure(0, 8);
+    lines.delete();
+    for (int index = 0; index < 40; index++) begin
+      lines.push_back(next_fresh_line());
+      update(lines[index], 0, random.next(), 8'h01);
+      if (index >= 7)
+        reaches.push_back(edge_number);
+    end
+    wait_cycles(300);
+    most = 0;
+    foreach (reaches[index]) begin
+      fetch_edge = reference.first_fetch_edge(lines[index], 0);
+      ahead = fetches_after(lines, index, reaches[index]);
+      check_range($sformatf("fetch queue case: watermark fetch %0d of 33", index), fetch_edge - reaches[index], 1, 24 + 6 * ahead);
+      if (fetch_edge - reaches[index] > most)
+        most = fetch_edge - reaches[index];
+    end
+    $display("fetch queue case: 33 reaches of WATERMARK 8 one edge apart, the last fetch %0d edges after its reach", most);
+    drain();
+
+    // The watermark reached during the fetch guard after a core reset
+    core_reset(8);
+    wait_after_reset(4);
+    lines.delete();
+    for (int index = 0; index < 48; index++) begin
+      lines.push_back(next_fresh_line());
+      update(lines[index], 0, random.next(), 8'h01);
+    end
+    reach_edge = edge_number;
+    wait_after_reset(NO_FETCH_AFTER_RESET + 40);
+    fetch_edge = reference.first_fetch_edge(lines[0], 0);
+    $display("fetch queue case: watermark reached at j + %0d during the guard, fetch at j + %0d", reach_edge - core_j,
+             fetch_edge - core_j);
+    check_range("fetch queue case: watermark fetch after the guard", fetch_edge - core_j, NO_FETCH_AFTER_RESET + 1,
+                NO_FETCH_AFTER_RESET + 24);
+    drain();
+    configure(0, 48);
+    configure(1, 64);
+  endtask
+
   // A full line ends on word 7 and leaves. The next update, to word 7 of a new line in the freed
   // entry, must not complete the old run, so the new line is partial and is fetched.
   task automatic case_run_after_reuse();
@@ -2078,6 +2382,8 @@
     start_edge = edge_number;
     while (update_ready_low_edges == 0 && edge_number - start_edge < 400)
       update(next_fresh_line(), random.below(8), random.next(), 8'h18);
+    if (update_ready_low_edges == 0)
+      error("configuration-stall case: n_update_ready never went low");
     update(next_fresh_line(), 5, random.next(), 8'h18);
     configure(2, 0);
     if (edge_number - start_edge > 1000)
@@ -2431,8 +2737,13 @@
     case_flush_under_updates();
     case_check_stalled();
     case_scarce_fetch();
+    case_scarce_traffic();
+    case_scarce_stream();
     case_watermark_count();
     case_victim_checks();
+    case_clamped_stream();
+    case_full_victim();
+    case_fetch_queue();
     case_run_after_reuse();
     model_cases();
     finish_run();
