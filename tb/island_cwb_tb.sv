// Top-level testbench of island_cwb

`timescale 1ns/1ps

module island_cwb_tb;
  // The bench cannot read the top's parameter, so this copies its default.
  localparam int ENTRIES = 64;
  localparam int ID_BITS = $clog2(ENTRIES);
  localparam int NEVER = 32'h3FFF_FFFF;
  localparam int EDGE_LIMIT = 32000;
  localparam int NO_FETCH_AFTER_RESET = 272;
  localparam int SOUTH_BITS = 1 + 24 + ID_BITS + 1 + 1 + 24 + 512;

  // An update accepted up to this many edges before its line's fetch is first sampled on s_fetch_valid may
  // still race the choice: four edges to the block's own fetch request, then the South register and the
  // clk_half edge that samples it.
  localparam int RACE_EDGES = 8;
  localparam int HOLD_AFTER_LOOKUPS = 3;

  // Design ports
  logic clk_core;
  logic clk_nbr;
  logic scan_clk;
  logic rst_core_n;
  logic rst_nbr_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic n_update_valid;
  logic n_update_ready;
  logic n_update_config;
  logic [23:0] n_update_line;
  logic [2:0] n_update_word;
  logic [63:0] n_update_data;
  logic [7:0] n_update_mask;
  logic n_lookup_valid;
  logic n_lookup_ready;
  logic [23:0] n_lookup_line;
  logic [2:0] n_lookup_word;
  logic n_response_valid;
  logic n_response_hit;
  logic [63:0] n_response_data;
  logic [7:0] n_response_mask;
  logic n_idle;
  logic half_phase;
  logic s_fetch_valid;
  logic s_fetch_ready;
  logic [23:0] s_fetch_line;
  logic [ID_BITS-1:0] s_fetch_id;
  logic s_fill_valid;
  logic s_fill_ready;
  logic [ID_BITS-1:0] s_fill_id;
  logic [511:0] s_fill_data;
  logic s_write_valid;
  logic s_write_ready;
  logic [23:0] s_write_line;
  logic [511:0] s_write_data;
  logic [287:0] w_dfi_in;
  logic [255:0] w_dfi_out;
  logic [255:0] e_dfi_in;
  logic [287:0] e_dfi_out;

  island_cwb dut (.*);

  // Run settings
  real period_ns;
  real drive_delay;
  string test_name;
  int unsigned seed;
  bit started;

  cwb_random random;
  cwb_reference reference;
  cwb_dram_model dram;
  int errors;

  // Core monitor state
  int edge_number;
  int core_k;
  int core_j;
  int first_core_k;
  bit core_released;
  bit previous_half_phase;
  bit [SOUTH_BITS-1:0] south_previous;
  bit update_taken;
  bit lookup_taken;
  bit idle_sampled;
  bit lookup_ready_previous;
  int lookup_hold_edges[$];
  int lookup_streak;
  int lookup_offer_edge;
  bit lookup_offering;
  int longest_lookup_wait;
  int quiet_edges;
  int update_ready_low_edges;
  int updates_accepted;
  int last_update_line;
  int last_update_word;
  bit fetch_waiting;
  bit [23:0] fetch_waiting_line;
  bit [ID_BITS-1:0] fetch_waiting_id;
  bit write_waiting;
  bit [23:0] write_waiting_line;
  bit [511:0] write_waiting_data;
  bit sequential[int];
  int sequential_fetches;
  int full_fetches;

  // Pass-through monitor state
  int nbr_edge;
  int nbr_k;
  int nbr_j;
  int nbr_zero_until;
  int first_nbr_k;
  bit nbr_released;
  bit [287:0] west_history[2];
  bit [255:0] east_history[2];
  int passthru_checked;

  // Test state
  bit traffic_on;
  int fresh_base;
  int fresh_count;
  int stream_base;
  int line_pool[$];
  int stream_first_edge;
  int stream_last_edge;
  int stream_updates;
  int most_lines_held;
  int collision_misses;

  function void error(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR edge %0d: %s", edge_number, text);
  endfunction

  // Clock generation
  // clk_nbr toggles at every clk_core rising edge, so that its rising edges fall on every other one.
  task automatic run_clocks();
    fork
      forever begin
        #(period_ns / 2.0);
        clk_core = ~clk_core;
        if (clk_core)
          clk_nbr = ~clk_nbr;
      end
      forever begin
        #5.0;
        scan_clk = ~scan_clk;
      end
    join_none
  endtask

  // South partner outputs
  always @(posedge clk_core) begin
    #(drive_delay);
    if (started) begin
      s_fetch_ready = dram.fetch_ready;
      s_write_ready = dram.write_ready;
      s_fill_valid = dram.fill_valid;
      s_fill_id = ID_BITS'(dram.fill_id);
      s_fill_data = dram.fill_data;
    end
  end

  // Pass-through inputs
  always @(posedge clk_nbr) begin
    #(drive_delay);
    if (started) begin
      w_dfi_in = random.line()[287:0];
      e_dfi_in = random.line()[255:0];
    end
  end

  always @(negedge clk_core)
    if (started)
      monitor_core();

  always @(negedge clk_nbr)
    if (started)
      monitor_nbr();

  // Core monitor
  // It runs at the falling edge, where inputs and outputs hold the values that the next rising edge samples.
  function void monitor_core();
    bit half_edge;
    bit judged;
    bit in_core_window;
    bit in_half_window;
    bit after_reset;
    bit [SOUTH_BITS-1:0] south_now;
    int fills_before;
    int full_edge;
    edge_number++;
    half_edge = half_phase;

    if (edge_number > EDGE_LIMIT) begin
      $display("ERROR edge %0d: watchdog, the run did not end within %0d edges", edge_number, EDGE_LIMIT);
      $display("BENCH FAIL watchdog");
      $finish;
    end

    // Core reset edges
    if (!rst_core_n && core_released) begin
      core_k = edge_number;
      core_j = NEVER;
      core_released = 0;
      if (first_core_k == NEVER)
        first_core_k = edge_number;
    end
    if (rst_core_n && !core_released) begin
      core_j = edge_number;
      core_released = 1;
    end
    if (core_k != NEVER && edge_number == core_k + 3)
      reference.drop_lookups(edge_number);
    judged = first_core_k != NEVER && edge_number >= first_core_k + 3;
    in_core_window = core_k != NEVER && edge_number >= core_k + 3 && edge_number <= core_j + 3;
    in_half_window = core_k != NEVER && edge_number >= core_k + 4 && edge_number <= core_j + 4;
    after_reset = core_j != NEVER && edge_number >= core_j + 4;
    south_now = {s_fetch_valid, s_fetch_line, s_fetch_id, s_fill_ready, s_write_valid, s_write_line, s_write_data};
    update_taken = 0;
    lookup_taken = 0;
    if (!judged) begin
      previous_half_phase = half_phase;
      south_previous = south_now;
      return;
    end

    // Divider and South edges
    if (edge_number >= first_core_k + 4) begin
      if (half_phase !== (edge_number == core_k + 4 ? 1'b0 : !previous_half_phase))
        error($sformatf("half_phase %0b after %0b (core reset from edge %0d)", half_phase, previous_half_phase, core_k));
      if (south_now != south_previous && !previous_half_phase)
        error("South outputs changed at an edge that ends a cycle with half_phase low");
    end
    previous_half_phase = half_phase;
    south_previous = south_now;

    // North ports
    if (in_core_window && (n_update_ready || n_lookup_ready || n_response_valid || n_idle))
      error($sformatf("n_update_ready %0b, n_lookup_ready %0b, n_response_valid %0b, n_idle %0b in a core reset (from edge %0d)",
                      n_update_ready, n_lookup_ready, n_response_valid, n_idle, core_k));
    update_taken = n_update_valid && n_update_ready;
    lookup_taken = n_lookup_valid && n_lookup_ready;
    idle_sampled = n_idle;
    reference.response(edge_number, n_response_valid, n_response_hit, n_response_mask, n_response_data);

    if (n_lookup_valid && !lookup_offering) begin
      lookup_offering = 1;
      lookup_offer_edge = edge_number;
    end
    if (lookup_taken) begin
      reference.lookup_accepted(edge_number, n_lookup_line, n_lookup_word);
      if (lookup_offer_edge > core_j + 3 && edge_number - lookup_offer_edge > longest_lookup_wait)
        longest_lookup_wait = edge_number - lookup_offer_edge;
      if (lookup_offer_edge > core_j + 3 && edge_number - lookup_offer_edge > 1)
        error($sformatf("lookup waited %0d edges for n_lookup_ready", edge_number - lookup_offer_edge));
    end
    if (lookup_taken || !n_lookup_valid)
      lookup_offering = 0;

    if (update_taken) begin
      quiet_edges = 0;
      if (!n_update_config) begin
        reference.update_accepted(edge_number, n_update_line, n_update_word, n_update_data, n_update_mask);
        updates_accepted++;
        last_update_line = n_update_line;
        last_update_word = n_update_word;
      end
    end

    if (after_reset && !n_lookup_ready)
      lookup_hold_edges.push_back(edge_number);
    if (after_reset) begin
      if (!n_lookup_ready && !lookup_ready_previous && edge_number > core_j + 4)
        error("n_lookup_ready low at two edges in a row");
      if (!n_lookup_ready && lookup_streak < HOLD_AFTER_LOOKUPS)
        error($sformatf("n_lookup_ready low after only %0d edges in a row with a lookup accepted", lookup_streak));
      if (!n_update_ready)
        update_ready_low_edges++;
      if (!n_update_ready && edge_number >= core_j + 6 && reference.open_line_count() <= ENTRIES - 12)
        error($sformatf("n_update_ready low while only %0d lines hold updates", reference.open_line_count()));
      if (n_idle && reference.holds_since(edge_number - 3))
        error($sformatf("n_idle high while the buffer holds updates or waits for a fill (%0d lines)", reference.open_line_count()));
      if (!n_idle && quiet_edges >= 10)
        error($sformatf("n_idle low %0d edges after the buffer emptied", quiet_edges));
    end
    lookup_streak = lookup_taken ? lookup_streak + 1 : 0;
    if (after_reset && reference.open_line_count() > most_lines_held)
      most_lines_held = reference.open_line_count();
    lookup_ready_previous = n_lookup_ready;
    if (after_reset && !update_taken && reference.open_line_count() == 0 && reference.unfilled_fetches() == 0)
      quiet_edges++;
    else
      quiet_edges = 0;

    // South ports at clk_half edges
    if (half_edge) begin
      if (in_half_window && (s_fill_ready || s_fetch_valid || s_write_valid))
        error($sformatf("s_fill_ready %0b, s_fetch_valid %0b, s_write_valid %0b in a core reset (from edge %0d)",
                        s_fill_ready, s_fetch_valid, s_write_valid, core_k));
      if (!in_half_window) begin
        if (fetch_waiting && (!s_fetch_valid || s_fetch_line != fetch_waiting_line || s_fetch_id != fetch_waiting_id))
          error($sformatf("fetch of line %06h withdrawn or changed before its transfer", fetch_waiting_line));
        if (write_waiting && (!s_write_valid || s_write_line != write_waiting_line || s_write_data != write_waiting_data))
          error($sformatf("write of line %06h withdrawn or changed before its transfer", write_waiting_line));
        if (s_fetch_valid && core_j != NEVER && edge_number <= core_j + NO_FETCH_AFTER_RESET)
          error($sformatf("fetch of line %06h only %0d edges after the core reset ended", s_fetch_line, edge_number - core_j));
      end
      if (s_fetch_valid && s_fetch_ready && sequential.exists(s_fetch_line))
        sequential_fetches++;

      // A line made full by whole words before the race window leaves without a fetch.
      if (!in_half_window && s_fetch_valid && !fetch_waiting) begin
        full_edge = reference.whole_words_edge(s_fetch_line, edge_number - RACE_EDGES - 1);
        if (full_edge != NEVER) begin
          full_fetches++;
          error($sformatf("fetch of line %06h first presented %0d edges after the update that made it full at edge %0d",
                          s_fetch_line, edge_number - full_edge, full_edge));
        end
      end
      fetch_waiting = !in_half_window && s_fetch_valid && !s_fetch_ready;
      fetch_waiting_line = s_fetch_line;
      fetch_waiting_id = s_fetch_id;
      write_waiting = !in_half_window && s_write_valid && !s_write_ready;
      write_waiting_line = s_write_line;
      write_waiting_data = s_write_data;
      fills_before = dram.fills;
      dram.step(edge_number, s_fetch_valid, s_fetch_line, s_fetch_id, s_fill_ready, s_write_valid, s_write_line, s_write_data);
      if (dram.fills != fills_before)
        quiet_edges = 0;
    end

    // A South transfer at edge k+3 is still taken in, and counts as made before the reset.
    if (core_k != NEVER && edge_number == core_k + 3) begin
      reference.end_epoch(edge_number, 0);
      dram.core_reset();
      fetch_waiting = 0;
      write_waiting = 0;
    end
  endfunction

  // Pass-through monitor
  function void monitor_nbr();
    nbr_edge++;
    if (!rst_nbr_n && nbr_released) begin
      if (nbr_k != NEVER)
        nbr_zero_until = nbr_j + 4;
      nbr_k = nbr_edge;
      nbr_j = NEVER;
      nbr_released = 0;
      if (first_nbr_k == NEVER)
        first_nbr_k = nbr_edge;
    end
    if (rst_nbr_n && !nbr_released) begin
      nbr_j = nbr_edge;
      nbr_released = 1;
    end
    if (first_nbr_k != NEVER && nbr_edge >= first_nbr_k + 4) begin
      if ((nbr_edge >= nbr_k + 4 && nbr_edge <= nbr_j + 4) || nbr_edge <= nbr_zero_until) begin
        if (e_dfi_out != 0 || w_dfi_out != 0)
          error($sformatf("pass-through not zero at clk_nbr edge %0d of its reset from edge %0d", nbr_edge, nbr_k));
      end
      else begin
        if (e_dfi_out != west_history[1])
          error($sformatf("e_dfi_out at clk_nbr edge %0d is not w_dfi_in of edge %0d", nbr_edge, nbr_edge - 2));
        if (w_dfi_out != east_history[1])
          error($sformatf("w_dfi_out at clk_nbr edge %0d is not e_dfi_in of edge %0d", nbr_edge, nbr_edge - 2));
      end
      passthru_checked++;
    end
    west_history[1] = west_history[0];
    west_history[0] = w_dfi_in;
    east_history[1] = east_history[0];
    east_history[0] = e_dfi_in;
  endfunction

  // Stimulus steps
  task automatic next_cycle();
    @(posedge clk_core);
    #(drive_delay);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      next_cycle();
  endtask

  task automatic update(input int line, input int word, input bit [63:0] data, input bit [7:0] mask);
    n_update_valid = 1;
    n_update_config = 0;
    n_update_line = 24'(line);
    n_update_word = 3'(word);
    n_update_data = data;
    n_update_mask = mask;
    do
      next_cycle();
    while (!update_taken);
    n_update_valid = 0;
  endtask

  task automatic configure(input int address, input bit [63:0] value);
    n_update_valid = 1;
    n_update_config = 1;
    n_update_line = 24'(random.next());
    n_update_word = 3'(address);
    n_update_data = value;
    n_update_mask = 8'(random.next());
    do
      next_cycle();
    while (!update_taken);
    n_update_valid = 0;
    n_update_config = 0;
  endtask

  task automatic lookup(input int line, input int word);
    n_lookup_valid = 1;
    n_lookup_line = 24'(line);
    n_lookup_word = 3'(word);
    do
      next_cycle();
    while (!lookup_taken);
    n_lookup_valid = 0;
  endtask

  task automatic full_line(input int line);
    for (int word = 0; word < 8; word++)
      update(line, word, random.next(), 8'hFF);
  endtask

  function bit [7:0] partial_mask();
    bit [7:0] mask;
    mask = random.mask();
    if (mask == 8'hFF)
      mask = 8'(8'hFF ^ (1 << random.below(8)));
    return mask;
  endfunction

  function int next_fresh_line();
    fresh_count++;
    return fresh_base + 3 * fresh_count;
  endfunction

  // Stream lines apart from the rest
  function int next_stream_base(int lines);
    stream_base += lines + 16;
    return stream_base - lines;
  endfunction

  task automatic core_reset(input int length);
    rst_core_n = 0;
    wait_cycles(length);
    rst_core_n = 1;
  endtask

  task automatic nbr_reset(input int length);
    @(posedge clk_nbr);
    #(drive_delay);
    rst_nbr_n = 0;
    repeat (length)
      @(posedge clk_nbr);
    #(drive_delay);
    rst_nbr_n = 1;
  endtask

  function bit in_core_reset();
    return !rst_core_n || (core_j != NEVER && edge_number < core_j + 4);
  endfunction

  task automatic wait_after_reset(input int cycles);
    while (edge_number < core_j + cycles)
      next_cycle();
  endtask

  task automatic wait_quiet(input int limit);
    int start;
    start = edge_number;
    while (!(idle_sampled && reference.open_line_count() == 0 && reference.unfilled_fetches() == 0 && !in_core_reset())) begin
      if (edge_number - start > limit) begin
        error($sformatf("buffer not empty %0d edges on (%0d lines hold updates, %0d fills outstanding, n_idle %0b)",
                        limit, reference.open_line_count(), reference.unfilled_fetches(), idle_sampled));
        return;
      end
      next_cycle();
    end
  endtask

  task automatic drain();
    configure(2, 0);
    wait_quiet(4000);
  endtask

  // First fetch of a line
  task automatic wait_fetch(input int line, input int after_edge, input int limit, output int fetch_edge);
    int start;
    start = edge_number;
    fetch_edge = reference.first_fetch_edge(line, after_edge);
    while (fetch_edge == NEVER && edge_number - start < limit) begin
      next_cycle();
      fetch_edge = reference.first_fetch_edge(line, after_edge);
    end
  endtask

  function void check_range(string name, int value, int low, int high);
    if (value < low || value > high)
      error($sformatf("%s: %0d edges, expected %0d to %0d", name, value, low, high));
  endfunction

  // Fetch order of a set of lines
  // Each line is fetched once, and no line before another line of the set whose last update is older.
  function void check_fetch_order(string name, int lines[$]);
    int last_update[$];
    int fetch_edge[$];
    int overtaken;
    overtaken = 0;
    foreach (lines[index]) begin
      last_update.push_back(reference.updates[lines[index]][$].edge_number);
      fetch_edge.push_back(reference.first_fetch_edge(lines[index], 0));
      if (reference.fetch_count(lines[index], 0) != 1)
        error($sformatf("%s: line %06h fetched %0d times, expected once", name, lines[index], reference.fetch_count(lines[index], 0)));
    end
    foreach (lines[later])
      foreach (lines[earlier])
        if (last_update[earlier] < last_update[later] && fetch_edge[earlier] > fetch_edge[later]) begin
          overtaken++;
          if (overtaken <= 4)
            error($sformatf("%s: line %06h (last update at edge %0d) fetched at edge %0d, before line %06h (last update at edge %0d, fetched at edge %s)",
                            name, lines[later], last_update[later], fetch_edge[later], lines[earlier], last_update[earlier],
                            reference.edge_text(fetch_edge[earlier])));
        end
    if (overtaken > 4)
      error($sformatf("%s: %0d pairs of lines fetched out of order in all", name, overtaken));
  endfunction

  function automatic int write_count(int line);
    int count = 0;
    foreach (reference.write_lines[index])
      if (reference.write_lines[index] == line)
        count++;
    return count;
  endfunction

  function automatic int fetch_id_of(int line);
    foreach (reference.fetches[index])
      if (reference.fetches[index].line == line)
        return reference.fetches[index].id;
    return -1;
  endfunction

  function automatic int updates_until(int line, int last_edge);
    int count = 0;
    foreach (reference.updates[line][index])
      if (reference.updates[line][index].edge_number <= last_edge)
        count++;
    return count;
  endfunction

  function automatic int holds_between(int first, int last);
    int count = 0;
    foreach (lookup_hold_edges[index])
      if (lookup_hold_edges[index] >= first && lookup_hold_edges[index] <= last)
        count++;
    return count;
  endfunction

  function automatic int last_update_before(int line, int before_edge);
    int found = -1;
    foreach (reference.updates[line][index])
      if (reference.updates[line][index].edge_number < before_edge)
        found = reference.updates[line][index].edge_number;
    return found;
  endfunction

  // Lookups of a line accepted in a range of edges, each of which must return the complete line
  function automatic void check_complete(string name, int line, int first, int last);
    int checked = 0;
    foreach (reference.answered[index])
      if (reference.answered[index].line == line && reference.answered[index].accept_edge >= first
          && reference.answered[index].accept_edge <= last) begin
        checked++;
        if (!reference.answered[index].hit || reference.answered[index].mask != 8'hFF)
          error($sformatf("%s: lookup accepted at edge %0d returned hit %0b mask %02h, expected hit 1 mask ff", name,
                          reference.answered[index].accept_edge, reference.answered[index].hit, reference.answered[index].mask));
      end
    if (checked < (last - first) / 2)
      error($sformatf("%s: only %0d lookups accepted from edge %0d to %0d", name, checked, first, last));
  endfunction

  function void report_rate(string name);
    real rate;
    rate = 1000.0 * real'(stream_updates) / real'(stream_last_edge - stream_first_edge + 1);
    $display("FIGURE %s %0.1f", name, rate);
  endfunction

  // Background traffic
  task automatic stream(input int base_line, input int lines, input int background_every, input int background_base);
    stream_updates = 0;
    for (int index = 0; index < 8 * lines; index++) begin
      if (background_every > 0 && index % background_every == background_every - 1) begin
        update(background_base + 5 * random.below(40), random.below(8), random.next(), partial_mask());
        stream_updates++;
      end
      update(base_line + index / 8, index % 8, random.next(), 8'hFF);
      if (stream_updates == 0)
        stream_first_edge = edge_number;
      stream_last_edge = edge_number;
      stream_updates++;
    end
  endtask

  task automatic background_lookups(input int percent);
    while (traffic_on) begin
      if (random.chance(percent)) begin
        case (random.below(3))
          0: lookup(last_update_line, last_update_word);
          1: lookup(last_update_line - random.below(6), random.below(8));
          default: lookup(random.below(1 << 24), random.below(8));
        endcase
      end
      else
        next_cycle();
    end
  endtask

  task automatic newest_lookups();
    while (traffic_on)
      lookup(last_update_line, last_update_word);
  endtask

  task automatic pool_lookups(input int percent);
    while (traffic_on) begin
      if (in_core_reset() || random.chance(percent)) begin
        if (random.chance(85))
          lookup(line_pool[random.below(line_pool.size())], random.below(8));
        else
          lookup(random.below(1 << 24), random.below(8));
      end
      else
        next_cycle();
    end
  endtask

  task automatic pool_updates(input int count, input int idle_percent, input int config_per_mille);
    int choice;
    for (int index = 0; index < count; index++) begin
      choice = random.below(1000);
      if (choice < config_per_mille) begin
        case (random.below(8))
          0, 1: configure(0, random.chance(50) ? random.below(128) : 2 * random.below(3));
          2, 3: configure(1, random.below(6));
          4: configure(2, 0);
          5: configure(0, 127);
          default: configure(3 + random.below(5), random.next());
        endcase
      end
      else if (!in_core_reset() && random.chance(idle_percent))
        next_cycle();
      else
        update(line_pool[random.below(line_pool.size())], random.below(8), random.next(), random.mask());
    end
  endtask

  function void make_pool(int size);
    int base;
    base = random.range(24'h20_0000, 24'h2F_0000);
    line_pool.delete();
    for (int index = 0; index < size; index++)
      line_pool.push_back(random.chance(50) ? base + index : base + 64 * random.below(1024));
  endfunction

  // Run start and end
  // The resets are first asserted after a few edges, so that their synchronizers start from a known value.
  task automatic start();
    wait_cycles(6);
    @(posedge clk_nbr);
    #(drive_delay);
    rst_core_n = 0;
    rst_nbr_n = 0;
    wait_cycles(10);
    rst_core_n = 1;
    rst_nbr_n = 1;
    wait_cycles(4);
  endtask

  // DRAM against the latest accepted update of every line since the last core reset
  function automatic int compare_dram();
    int compared = 0;
    foreach (reference.updates[line]) begin
      if (dram.read(line) != reference.expected_line(line))
        error($sformatf("DRAM line %06h differs from the latest accepted updates", line));
      compared++;
    end
    return compared;
  endfunction

  task automatic finish_run();
    int compared;
    traffic_on = 0;
    n_update_valid = 0;
    n_lookup_valid = 0;
    drain();
    wait_cycles(12);
    compared = compare_dram();
    reference.end_epoch(edge_number, 1);
    if (passthru_checked == 0)
      error("pass-through never checked");
    $display("run %s: %0d edges, %0d updates, %0d lookups checked, %0d fetches, %0d fills (%0d stale), %0d writes, %0d lines compared",
             test_name, edge_number, updates_accepted, reference.lookups_checked, dram.fetches, dram.fills, dram.stale_fills,
             dram.writes, compared);
    $display("run %s: a fill waited up to %0d clk_half cycles for s_fill_ready", test_name, dram.longest_fill_block);
    $display("FIGURE full_line_fetches %0d", full_fetches);
    if (reference.lookups_checked > 0) begin
      $display("FIGURE lookup_cycles %0d", reference.longest_latency);
      $display("FIGURE lookup_wait_cycles %0d", longest_lookup_wait);
    end
    errors += reference.errors + dram.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Runs
  task automatic test_workload();
    int base_line;
    start();
    base_line = next_stream_base(520);
    for (int index = 0; index < 520; index++)
      sequential[base_line + index] = 1;
    traffic_on = 1;
    fork
      begin
        stream(base_line, 520, 0, 0);
        traffic_on = 0;
      end
      background_lookups(35);
    join
    report_rate("updates_per_kcycle");
    if (1000.0 * real'(stream_updates) / real'(stream_last_edge - stream_first_edge + 1) < 999.0)
      error($sformatf("%0d updates in %0d edges of the workload stream", stream_updates, stream_last_edge - stream_first_edge + 1));
    $display("FIGURE sequential_fetches %0d", sequential_fetches);
    if (sequential_fetches != 0)
      error($sformatf("%0d fetches of lines of the sequential stream", sequential_fetches));
    finish_run();
  endtask

  // A lookup offered at every edge of a stream long enough for a backlog of one entry in 72 cycles
  // to fill the buffer
  task automatic test_lookup_stream();
    int base_line;
    start();
    base_line = next_stream_base(1024);
    for (int index = 0; index < 1024; index++)
      sequential[base_line + index] = 1;
    most_lines_held = 0;
    traffic_on = 1;
    fork
      begin
        stream(base_line, 1024, 0, 0);
        traffic_on = 0;
      end
      while (traffic_on) begin
        if (random.chance(50))
          lookup(last_update_line, last_update_word);
        else
          lookup(last_update_line - random.below(4), random.below(8));
      end
    join
    report_rate("lookup_stream_updates_per_kcycle");
    $display("FIGURE lookup_stream_most_lines_held %0d", most_lines_held);
    if (most_lines_held > 8)
      error($sformatf("%0d lines held at once by a stream under lookups", most_lines_held));

    // Word 0 of every line in two halves in a row, then in two halves around the other words, and
    // then whole words with one update in 20 to a new line
    for (int phase = 0; phase < 3; phase++) begin
      base_line = next_stream_base(phase < 2 ? 256 : 512);
      for (int index = 0; index < (phase < 2 ? 256 : 512); index++)
        sequential[base_line + index] = 1;
      traffic_on = 1;
      fork
        begin
          mixed_stream(base_line, phase < 2 ? 256 : 512, phase);
          traffic_on = 0;
        end
        while (traffic_on)
          lookup(last_update_line - random.below(4), random.below(8));
      join
      case (phase)
        0: report_rate("lookup_stream_halves_updates_per_kcycle");
        1: report_rate("lookup_stream_split_updates_per_kcycle");
        default: report_rate("lookup_stream_mixed_updates_per_kcycle");
      endcase
      if (1000.0 * real'(stream_updates) / real'(stream_last_edge - stream_first_edge + 1) < 999.0)
        error($sformatf("%0d updates in %0d edges of a stream under lookups", stream_updates, stream_last_edge - stream_first_edge + 1));
    end

    // Lines that each need a mask-row check, in a long stream and all at once
    drain();
    configure(0, 127);
    configure(1, 0);
    checked_stream(800);
    wait_quiet(2000);
    checked_burst();
    configure(0, 48);
    configure(1, 64);
    $display("FIGURE sequential_fetches %0d", sequential_fetches);
    if (sequential_fetches != 0)
      error($sformatf("%0d fetches of lines of the sequential stream", sequential_fetches));
    finish_run();
  endtask

  // A stream of whole words, with word 0 in two halves in a row (kind 0), in a low half first and a
  // high half last (kind 1), or with one partial update in 20 to a new line (kind 2)
  task automatic mixed_stream(input int base_line, input int lines, input int kind);
    stream_updates = 0;
    for (int index = 0; index < 8 * lines; index++) begin
      if (kind < 2 && index % 8 == 0) begin
        update(base_line + index / 8, 0, random.next(), 8'h0F);
        if (stream_updates == 0)
          stream_first_edge = edge_number;
        if (kind == 0)
          update(base_line + index / 8, 0, random.next(), 8'hF0);
        stream_updates += kind == 0 ? 2 : 1;
      end else begin
        if (kind == 2 && random.chance(5)) begin
          update(next_fresh_line(), random.below(8), random.next(), partial_mask());
          stream_updates++;
        end
        update(base_line + index / 8, index % 8, random.next(), 8'hFF);
        if (stream_updates == 0)
          stream_first_edge = edge_number;
        stream_updates++;
        if (kind == 1 && index % 8 == 7) begin
          update(base_line + index / 8, 0, random.next(), 8'hF0);
          stream_updates++;
        end
      end
      stream_last_edge = edge_number;
    end
  endtask

  // Data whose enabled bytes all differ from the line's latest value, so that a written line shows
  // whether it holds the update. With one or two bytes enabled, random data alone often repeats them.
  function bit [63:0] changed_data(int line, int word, bit [7:0] mask);
    bit [63:0] data;
    bit [63:0] current;
    data = random.next();
    current = reference.expected_line(line)[64*word +: 64];
    for (int index = 0; index < 8; index++)
      if (mask[index] && data[8*index +: 8] == current[8*index +: 8])
        data[8*index +: 8] = ~data[8*index +: 8];
    return data;
  endfunction

  // Lines that are full only at their mask-row check, with words 0 to 6 whole and word 7 in two parts
  // around the next line's word 0, so nine updates a line, under a lookup of one of the three newest
  // lines at every edge. The stream is long enough for a backlog of one line in 90 edges to fill the
  // buffer.
  task automatic checked_stream(input int lines);
    int base_line;
    int newest;
    int edges;
    real rate;
    bit [7:0] mask;
    base_line = next_stream_base(lines + 1);
    for (int index = 0; index <= lines; index++)
      sequential[base_line + index] = 1;
    newest = base_line;
    most_lines_held = 0;
    traffic_on = 1;
    fork
      begin
        update(base_line, 0, random.next(), 8'hFF);
        stream_first_edge = edge_number;
        stream_updates = 1;
        for (int index = 0; index < lines; index++) begin
          for (int word = 1; word < 7; word++)
            update(base_line + index, word, random.next(), 8'hFF);
          mask = partial_mask();
          update(base_line + index, 7, changed_data(base_line + index, 7, mask), mask);
          newest = base_line + index + 1;
          update(newest, 0, random.next(), 8'hFF);
          update(base_line + index, 7, changed_data(base_line + index, 7, ~mask), ~mask);
          stream_updates += 9;
        end
        stream_last_edge = edge_number;
        traffic_on = 0;
      end
      while (traffic_on)
        lookup(newest - random.below(3), random.below(8));
    join
    for (int word = 1; word < 8; word++)
      update(newest, word, random.next(), 8'hFF);

    edges = stream_last_edge - stream_first_edge + 1;
    rate = 1000.0 * real'(stream_updates) / real'(edges);
    $display("run %s: checked stream of %0d lines, %0.1f updates per 1,000 cycles, n_lookup_ready low at %0.1f%% of %0d edges, at most %0d lines held",
             test_name, lines, rate, 100.0 * real'(holds_between(stream_first_edge, stream_last_edge)) / real'(edges), edges,
             most_lines_held);
    $display("FIGURE lookup_stream_checked_updates_per_kcycle %0.1f", rate);
    if (rate < 999.0)
      error($sformatf("checked stream: %0d updates in %0d edges under lookups", stream_updates, edges));
    if (most_lines_held > 8)
      error($sformatf("checked stream: %0d lines held at once", most_lines_held));
  endtask

  // Lines that all wait for their check at once: words 0 to 6 of each of 31 lines, then the first
  // part of word 7 of every line, then the second parts, under a lookup at every edge
  task automatic checked_burst();
    localparam int LINES = 31;
    int base_line;
    int last_update;
    int last_write;
    int written;
    int bound;
    bit [7:0] masks[LINES];
    base_line = next_stream_base(LINES);
    for (int index = 0; index < LINES; index++)
      sequential[base_line + index] = 1;
    traffic_on = 1;
    fork
      begin
        for (int index = 0; index < LINES; index++)
          for (int word = 0; word < 7; word++)
            update(base_line + index, word, random.next(), 8'hFF);
        for (int index = 0; index < LINES; index++) begin
          masks[index] = partial_mask();
          update(base_line + index, 7, changed_data(base_line + index, 7, masks[index]), masks[index]);
        end
        for (int index = 0; index < LINES; index++)
          update(base_line + index, 7, changed_data(base_line + index, 7, ~masks[index]), ~masks[index]);
        last_update = edge_number;
        written = 0;
        while (written < LINES && edge_number < last_update + 1000) begin
          next_cycle();
          written = 0;
          for (int index = 0; index < LINES; index++)
            if (dram.write_edge_of.exists(base_line + index))
              written++;
        end
        traffic_on = 0;
      end
      while (traffic_on)
        lookup(base_line + random.below(LINES), random.below(8));
    join

    // Bound from the lookup hold rule. The last line's check request is raised seven edges after the
    // last update, which is written three edges after it is accepted and then needs four idle cycles.
    // From there each of the 62 checks and closes takes at most four edges (three lookups and a free
    // edge), and the last close reaches s_write within ten edges (line read two edges after the close,
    // slot load, the South write register and its clk_half edge).
    bound = last_update + 7 + 4 * 2 * LINES + 10;
    last_write = 0;
    foreach (masks[index])
      if (dram.write_edge_of.exists(base_line + index) && dram.write_edge_of[base_line + index] > last_write)
        last_write = dram.write_edge_of[base_line + index];
    $display("run %s: checked burst of %0d lines, last update at edge %0d, last s_write at edge %0d (bound %0d), %0d lines written",
             test_name, LINES, last_update, last_write, bound, written);
    $display("FIGURE lookup_stream_checked_burst_edges %0d", last_write - last_update);
    if (written < LINES)
      error($sformatf("checked burst: only %0d of %0d lines written", written, LINES));
    else if (last_write > bound)
      error($sformatf("checked burst: last s_write at edge %0d, %0d edges after the last update, bound %0d", last_write,
                      last_write - last_update, bound));
  endtask

  // South write port stalled in mid-stream, for 300 edges from the start of line stall_after. With
  // pause set, the stream stops for 12 edges in mid-line near the end of the stall, when the lines
  // waiting to leave have passed a watermark of 32.
  task automatic stalled_stream(input int lines, input int stall_after, input bit pause);
    int base_line;
    base_line = next_stream_base(lines);
    for (int index = 0; index < lines; index++)
      sequential[base_line + index] = 1;
    for (int index = 0; index < 8 * lines; index++) begin
      if (index == 8 * stall_after)
        dram.write_hold_until = edge_number + 300;
      if (pause && index == 8 * (stall_after + 35) + 3)
        wait_cycles(12);
      update(base_line + index / 8, index % 8, random.next(), 8'hFF);
    end
    drain();
  endtask

  // Streams behind a stalled South write port, at the reset WATERMARK and at 32
  task automatic stall_cases();
    int fetches_before;
    fetches_before = sequential_fetches;
    stalled_stream(96, 24, 0);
    stalled_stream(96, 24, 1);
    configure(0, 32);
    stalled_stream(96, 24, 0);
    stalled_stream(96, 24, 1);
    configure(0, 48);
    $display("FIGURE stall_sequential_fetches %0d", sequential_fetches - fetches_before);
    if (sequential_fetches != fetches_before)
      error($sformatf("%0d fetches of lines of a stream behind a stalled South write port", sequential_fetches - fetches_before));
  endtask

  // Sequential lines written in partial updates that fill every byte
  function automatic void split_word(output bit [7:0] masks[$]);
    int count;
    bit [7:0] mask;
    count = 2 + random.below(3);
    masks.delete();
    for (int part = 0; part < count; part++)
      masks.push_back(8'h00);
    for (int position = 0; position < 8; position++)
      masks[random.below(count)][position] = 1'b1;
    for (int part = 0; part < count; part++) begin
      mask = masks[part] | 8'(random.next() & random.next());
      if (mask == 8'hFF)
        mask = masks[part];
      masks[part] = mask;
    end
  endfunction

  // With halves, each word is written as 8'h0F and then 8'hF0. Otherwise each word is split into
  // two to four random parts, and the parts of all eight words of a line come in random order.
  task automatic partial_stream(input bit halves, input int lines);
    int base_line;
    int line;
    int choice;
    bit [7:0] masks[$];
    int part_words[$];
    bit [7:0] part_masks[$];
    base_line = next_stream_base(lines);
    for (int index = 0; index < lines; index++)
      sequential[base_line + index] = 1;
    for (int index = 0; index < lines; index++) begin
      line = base_line + index;
      part_words.delete();
      part_masks.delete();
      for (int word = 0; word < 8; word++) begin
        if (halves) begin
          masks.delete();
          masks.push_back(8'h0F);
          masks.push_back(8'hF0);
        end else
          split_word(masks);
        foreach (masks[part])
          if (masks[part] != 8'h00) begin
            part_words.push_back(word);
            part_masks.push_back(masks[part]);
          end
      end
      while (part_words.size() > 0) begin
        choice = halves ? 0 : random.below(part_words.size());
        update(line, part_words[choice], random.next(), part_masks[choice]);
        part_words.delete(choice);
        part_masks.delete(choice);
      end
    end
  endtask

  // Streams of words in two halves, then in two to four random parts
  task automatic partial_cases();
    int fetches_before;
    fetches_before = sequential_fetches;
    partial_stream(1, 128);
    partial_stream(0, 128);
    $display("FIGURE partial_sequential_fetches %0d", sequential_fetches - fetches_before);
    if (sequential_fetches != fetches_before)
      error($sformatf("%0d fetches of lines filled by partial updates", sequential_fetches - fetches_before));
  endtask

  task automatic test_random();
    start();
    make_pool(6 + random.below(14));
    dram.fetch_ready_percent = 70;
    dram.write_ready_percent = 60;
    dram.fill_gap_percent = 20;
    dram.latency_low = 1;
    dram.latency_high = 50;
    traffic_on = 1;
    fork
      begin
        pool_updates(3000, 25, 25);
        traffic_on = 0;
      end
      pool_lookups(55);
    join
    finish_run();
  endtask

  // Lookups around one update
  // Model cases 4 and 5: lookups after an allocating update
  task automatic collision_case(input bit allocating, input int update_word, input int lookup_word);
    int line;
    int update_edge;
    bit met;
    for (int attempt = 0; attempt < 8; attempt++) begin
      line = next_fresh_line();
      if (!allocating) begin
        update(line, (update_word + 3) % 8, random.next(), random.mask());
        update(line, lookup_word, random.next(), random.mask());
        wait_cycles(3);
      end
      met = 1;
      n_lookup_valid = 1;
      n_lookup_line = 24'(line);
      n_lookup_word = 3'(lookup_word);
      next_cycle();
      met &= lookup_taken;
      n_update_valid = 1;
      n_update_config = 0;
      n_update_line = 24'(line);
      n_update_word = 3'(update_word);
      n_update_data = random.next();
      n_update_mask = random.mask();
      next_cycle();
      met &= lookup_taken && update_taken;
      update_edge = edge_number;
      n_update_valid = 0;
      next_cycle();
      met &= lookup_taken;
      next_cycle();
      met &= lookup_taken && edge_number == update_edge + 2;
      n_lookup_valid = 0;
      wait_cycles(2);
      if (met)
        return;
    end
    collision_misses++;
  endtask

  // Back-to-back partial updates
  task automatic back_to_back_case(input bit allocating, input int word);
    int line;
    bit [7:0] mask;
    line = next_fresh_line();
    if (!allocating) begin
      update(line, word, random.next(), random.mask());
      wait_cycles(3);
    end
    mask = partial_mask();
    n_update_valid = 1;
    n_update_config = 0;
    n_update_line = 24'(line);
    n_update_word = 3'(word);
    n_update_data = random.next();
    n_update_mask = mask;
    next_cycle();
    if (!update_taken)
      collision_misses++;
    n_update_data = random.next();
    n_update_mask = mask ^ 8'(random.next()) | 8'h01;
    n_lookup_valid = 1;
    n_lookup_line = 24'(line);
    n_lookup_word = 3'(word);
    next_cycle();
    if (!update_taken || !lookup_taken)
      collision_misses++;
    n_update_valid = 0;
    next_cycle();
    n_lookup_word = 3'(word ^ 1);
    next_cycle();
    n_lookup_word = 3'(word);
    next_cycle();
    n_lookup_valid = 0;
    wait_cycles(2);
  endtask

  task automatic test_collisions();
    start();
    configure(1, 0);
    for (int allocating = 1; allocating >= 0; allocating--)
      for (int update_word = 0; update_word < 8; update_word++)
        for (int lookup_word = 0; lookup_word < 8; lookup_word++)
          collision_case(allocating[0], update_word, lookup_word);
    for (int allocating = 1; allocating >= 0; allocating--)
      for (int word = 0; word < 8; word++)
        back_to_back_case(allocating[0], word);
    if (collision_misses > 0)
      error($sformatf("%0d collision cases did not get their edges", collision_misses));
    finish_run();
  endtask

  // Lines rewritten while leaving
  task automatic test_rewrite();
    int order[8];
    int line;
    int swap;
    int other;
    start();
    make_pool(6);
    wait_after_reset(NO_FETCH_AFTER_RESET + 8);

    // A low watermark and a short timeout fetch the partial copies while older ones wait to be written
    configure(0, 2);
    configure(1, 1);
    dram.write_ready_percent = 25;
    dram.latency_low = 2;
    dram.latency_high = 30;
    traffic_on = 1;
    fork
      begin
        for (int round = 0; round < 70; round++) begin
          line = line_pool[random.below(line_pool.size())];
          for (int word = 0; word < 8; word++)
            order[word] = word;
          for (int word = 7; word > 0; word--) begin
            other = random.below(word + 1);
            swap = order[word];
            order[word] = order[other];
            order[other] = swap;
          end
          for (int word = 0; word < 8; word++)
            update(line, order[word], random.next(), 8'hFF);
          repeat (random.range(2, 10))
            update(line, random.below(8), random.next(), random.mask());
          if (random.chance(30))
            wait_cycles(random.range(1, 12));
        end
        traffic_on = 0;
      end
      pool_lookups(60);
    join
    finish_run();
  endtask

  // Full buffer of partial lines
  task automatic test_full_buffer();
    int recent[$];
    int lines[$];
    int line;
    start();
    configure(0, 127);
    configure(1, 0);
    dram.latency_low = 20;
    dram.latency_high = 60;
    traffic_on = 1;
    fork
      begin
        for (int index = 0; index < 700; index++) begin
          if (recent.size() < 8 || random.chance(65)) begin
            line = next_fresh_line();
            recent.push_back(line);
            if (recent.size() > 60)
              void'(recent.pop_front());
          end
          else
            line = recent[random.below(recent.size())];
          update(line, random.below(8), random.next(), partial_mask());
        end
        traffic_on = 0;
      end
      newest_lookups();
    join
    $display("run full_buffer: n_update_ready low at %0d edges", update_ready_low_edges);
    if (update_ready_low_edges == 0)
      error("the buffer never filled");

    // Eviction order with every entry taken
    // New lines back to back take every entry of the empty buffer. The three before the last are written
    // again, so that the last is older than they are. The fetch port is held at first, so that fetches
    // queue behind it.
    drain();
    configure(0, 127);
    dram.latency_low = 2;
    dram.latency_high = 10;
    dram.fetch_hold_until = NEVER;
    for (int index = 0; index < ENTRIES; index++) begin
      lines.push_back(next_fresh_line());
      update(lines[index], random.below(8), random.next(), partial_mask());
    end
    dram.fetch_hold_until = edge_number + 30;
    for (int index = ENTRIES - 4; index < ENTRIES - 1; index++)
      update(lines[index], random.below(8), random.next(), partial_mask());
    configure(0, 0);
    wait_quiet(3000);
    check_fetch_order("eviction order with every entry taken", lines);
    case_racing_update();
    case_touched_victims(0);
    case_touched_victims(1);
    finish_run();
  endtask

  // Victims taken back by an update
  // 60 lines with one whole word take entries 0 to 59 and time out in that order while the fetch port
  // is held. The first waits on s_fetch, and behind it the oldest untouched line sits in the South skid
  // register and the next one in the fetch register. Every 14 edges one of those two gets a whole-word
  // update, alternating, so that each entry is taken back once through one of the two registers. Every
  // other edge rewrites an already touched line, which keeps it young. Until the port is freed a
  // lookup at every edge must never be held, since no close or check waits, and after that no touched
  // line may be fetched before its timeout.
  task automatic case_touched_victims(input int parity);
    localparam int TOUCH_TIMEOUT = 5;
    int lines[$];
    int untouched[$];
    int touched[$];
    int line;
    int sweep_start;
    int release_edge;
    int fetch_edge;
    int update_edge;
    drain();
    configure(0, 127);
    configure(1, TOUCH_TIMEOUT);
    dram.latency_low = 2;
    dram.latency_high = 10;
    dram.fetch_hold_until = NEVER;
    for (int index = 0; index < 60; index++) begin
      lines.push_back(next_fresh_line());
      update(lines[index], 0, random.next(), 8'hFF);
    end
    for (int index = 1; index < 60; index++)
      untouched.push_back(lines[index]);
    wait_cycles(16 * TOUCH_TIMEOUT + 40);
    sweep_start = edge_number;
    release_edge = NEVER;
    traffic_on = 1;
    fork
      begin
        for (int step = 0; untouched.size() > 0 || edge_number < release_edge + 40; step++) begin
          if (untouched.size() > 0 && step % 14 == 0) begin
            line = untouched[(untouched.size() > 1 && (step / 14 + parity) % 2 == 1) ? 1 : 0];
            foreach (untouched[index])
              if (untouched[index] == line) begin
                untouched.delete(index);
                break;
              end
          end
          else if (touched.size() > 0)
            line = touched.pop_front();
          else
            line = lines[0];
          if (line != lines[0])
            touched.push_back(line);
          update(line, 1, random.next(), 8'hFF);
          if (untouched.size() == 0 && release_edge == NEVER) begin
            wait_cycles(8);
            release_edge = edge_number;
            dram.fetch_hold_until = edge_number;
          end
        end
        traffic_on = 0;
      end
      while (traffic_on)
        lookup(lines[random.below(60)], random.below(8));
    join
    if (holds_between(sweep_start, release_edge) != 0)
      error($sformatf("touched victims %0d: n_lookup_ready low at %0d edges with no close or check waiting", parity,
                      holds_between(sweep_start, release_edge)));
    foreach (touched[index]) begin
      fetch_edge = reference.first_fetch_edge(touched[index], sweep_start);
      if (fetch_edge == NEVER)
        continue;
      update_edge = last_update_before(touched[index], fetch_edge - RACE_EDGES);
      if (fetch_edge - update_edge < 16 * TOUCH_TIMEOUT - 2)
        error($sformatf("touched victims %0d: line %06h fetched at edge %0d, %0d edges after its update at edge %0d",
                        parity, touched[index], fetch_edge, fetch_edge - update_edge, update_edge));
    end
    drain();
    configure(1, 64);
  endtask

  // Eviction choice against a racing update
  // Two lines hold one partial update each. WATERMARK 0 starts eviction at an offset from a second update of
  // the older line, in both clk_half phases. The fetch port is always ready, so each fetch is accepted at the
  // edge at which it is first presented.
  task automatic case_racing_update();
    int older;
    int newer;
    int chosen;
    int other;
    int fetch_edge;
    int chosen_edge;
    int other_edge;
    bit [63:0] data;
    configure(0, 127);
    configure(1, 0);
    dram.fetch_ready_percent = 100;
    dram.fetch_hold_until = 0;
    for (int phase = 0; phase < 2; phase++)
      for (int offset = -4; offset <= 4; offset++) begin
        if (offset == 0)
          continue;
        older = next_fresh_line();
        update(older, 1, random.next(), 8'h01);
        wait_cycles(20);
        newer = next_fresh_line();
        update(newer, 2, random.next(), 8'h02);
        wait_cycles(20);
        while (half_phase != phase[0])
          next_cycle();

        // The second update inverts its byte, so that the line written shows whether it holds that update.
        data = ~reference.expected_line(older)[64*3 +: 64];
        // A whole word asks for no mask-row check, so only the race itself can keep the line.
        if (offset > 0) begin
          update(older, 3, data, 8'hFF);
          wait_cycles(offset - 1);
          configure(0, 0);
        end
        else begin
          configure(0, 0);
          wait_cycles(-offset - 1);
          update(older, 3, data, 8'hFF);
        end
        wait_quiet(400);
        configure(0, 127);

        // The first line fetched must have the older last update, leaving out updates in the race window.
        if (reference.fetch_count(older, 0) != 1 || reference.fetch_count(newer, 0) != 1) begin
          error($sformatf("racing-update case %0d: lines fetched %0d and %0d times, expected once each", offset,
                          reference.fetch_count(older, 0), reference.fetch_count(newer, 0)));
          continue;
        end
        chosen = older;
        other = newer;
        if (reference.first_fetch_edge(newer, 0) < reference.first_fetch_edge(older, 0)) begin
          chosen = newer;
          other = older;
        end
        fetch_edge = reference.first_fetch_edge(chosen, 0);
        chosen_edge = last_update_before(chosen, fetch_edge - RACE_EDGES);
        other_edge = last_update_before(other, fetch_edge - RACE_EDGES);
        if (other_edge < chosen_edge)
          error($sformatf("racing-update case %0d: line %06h fetched at edge %0d, %0d edges after its update at edge %0d, before line %06h, last updated at edge %0d",
                          offset, chosen, fetch_edge, fetch_edge - chosen_edge, chosen_edge,
                          other, other_edge));
      end
  endtask

  // Lookups at every edge for a number of edges, giving how often n_lookup_ready was low
  task automatic lookups_for(input int edges, output int holds);
    int first_edge;
    int line;
    line = next_fresh_line();
    first_edge = edge_number + 1;
    while (edge_number < first_edge + edges)
      lookup(line, random.below(8));
    holds = holds_between(first_edge, edge_number);
  endtask

  // Mask-row checks at high entries, and none for a FETCH entry. From an empty buffer the lines take
  // entries in order, so 57 idle partial lines hold entries 0 to 56.
  task automatic case_check_entries();
    int lines[$];
    int line;
    int last_edge;
    int holds;
    drain();
    configure(0, 127);
    configure(1, 0);
    dram.fetch_ready_percent = 100;
    dram.fetch_hold_until = 0;
    for (int index = 0; index < 57; index++) begin
      lines.push_back(next_fresh_line());
      update(lines[index], 0, random.next(), 8'h01);
    end
    wait_cycles(400);

    // A line filled in halves at entry 57, first the low half of every word, is checked and leaves
    // while lookups come at every edge.
    line = next_fresh_line();
    for (int word = 0; word < 8; word++)
      update(line, word, random.next(), 8'h0F);
    for (int word = 0; word < 8; word++)
      update(line, word, random.next(), 8'hF0);
    last_edge = edge_number;
    lookups_for(60, holds);
    if (!dram.write_edge_of.exists(line) || dram.write_edge_of[line] > last_edge + 60)
      error($sformatf("check case: line %06h filled in halves at entry 57 not written within 60 edges of its last update", line));
    if (reference.fetch_count(line, 0) != 0)
      error($sformatf("check case: line %06h filled in halves fetched", line));

    // Entry 38 goes to FETCH alone on a short timeout, with its fill held, and takes a partial update.
    // Entry 33 first gets eight more whole updates of word 0, so that it is checked once.
    for (int count = 0; count < 8; count++)
      update(lines[33], 0, random.next(), 8'hFF);
    wait_cycles(40);
    for (int index = 0; index < 57; index++)
      if (index != 38)
        update(lines[index], 1, random.next(), 8'hFF);
    dram.fill_hold_until = edge_number + 120;
    configure(1, 4);
    while (!dram.fetch_edge_of.exists(lines[38]))
      next_cycle();
    configure(1, 0);
    update(lines[38], 2, random.next(), 8'h0F);
    // Entry 32 takes a third update, partial, which gives no check with so few updates.
    update(lines[32], 3, random.next(), 8'h0F);
    wait_cycles(6);
    lookups_for(40, holds);
    if (holds != 0)
      error($sformatf("check case: n_lookup_ready low at %0d edges with only a FETCH entry and a line of three updates holding partial updates", holds));
    if (reference.fetch_count(lines[37], 0) != 0 || reference.fetch_count(lines[39], 0) != 0)
      error("check case: the timeout fetched more lines than entry 38's");
    dram.fill_hold_until = 0;
    drain();
    configure(0, 48);
    configure(1, 64);
  endtask

  // A line filled in halves, the low half of every word first
  task automatic fill_out_of_order(input int line);
    for (int word = 0; word < 8; word++)
      update(line, word, random.next(), 8'h0F);
    for (int word = 0; word < 8; word++)
      update(line, word, random.next(), 8'hF0);
  endtask

  // Checks with the South write port stalled, so that full lines wait in their entries. Entries 0 to
  // 59 hold full lines, but 13 and 42 are filled out of order, 33 holds a partial line with nine
  // updates and 50 one that lacks byte 4 of word 2. Once their checks are done, entry 60 takes a
  // partial line with word 0 in halves in a row, which needs no check, and lookups at every edge
  // must then see no n_lookup_ready drop.
  task automatic case_check_stalled();
    int lines[int];
    int holds;
    drain();
    configure(0, 127);
    configure(1, 0);
    dram.write_hold_until = edge_number + 100000;
    full_line(next_fresh_line());
    full_line(next_fresh_line());
    wait_cycles(20);
    for (int entry = 0; entry < 60; entry++) begin
      lines[entry] = next_fresh_line();
      case (entry)
        13, 35, 42: fill_out_of_order(lines[entry]);
        32: begin
          update(lines[entry], 0, random.next(), 8'h0F);
          for (int word = 1; word < 8; word++)
            update(lines[entry], word, random.next(), 8'hFF);
          update(lines[entry], 0, random.next(), 8'hF0);
        end
        33: begin
          update(lines[entry], 0, random.next(), 8'h01);
          for (int count = 0; count < 8; count++)
            update(lines[entry], 0, random.next(), 8'hFF);
        end
        50: begin
          update(lines[entry], 2, random.next(), 8'h0F);
          for (int word = 0; word < 8; word++)
            if (word != 2)
              update(lines[entry], word, random.next(), 8'hFF);
          update(lines[entry], 2, random.next(), 8'hE0);
        end
        default: full_line(lines[entry]);
      endcase
    end
    wait_cycles(150);
    lines[60] = next_fresh_line();
    update(lines[60], 0, random.next(), 8'h0F);
    update(lines[60], 0, random.next(), 8'hF0);
    for (int word = 1; word < 7; word++)
      update(lines[60], word, random.next(), 8'hFF);
    update(lines[60], 1, random.next(), 8'hFF);
    lookups_for(40, holds);
    if (holds != 0)
      error($sformatf("stalled check case: n_lookup_ready low at %0d edges with no check or close due", holds));
    dram.write_hold_until = 0;
    drain();
    foreach (lines[entry])
      if ((entry == 13 || entry == 32 || entry == 35 || entry == 42) && reference.fetch_count(lines[entry], 0) != 0)
        error($sformatf("stalled check case: line %06h at entry %0d, filled out of order, was fetched", lines[entry], entry));
    if (reference.fetch_count(lines[50], 0) != 1)
      error($sformatf("stalled check case: line %06h, which lacks a byte, fetched %0d times", lines[50], reference.fetch_count(lines[50], 0)));
    configure(0, 48);
    configure(1, 64);
  endtask

  // Victims that need a check, chosen by a flush right after their last update, with the South write
  // port stalled so that full lines hold the entries below them. Line X at entry 27 is filled out
  // of order and must be found full, not fetched. Line Y at entry 38 lacks one byte and must be
  // fetched once, through its check.
  task automatic case_victim_checks();
    int x;
    int y;
    drain();
    configure(0, 127);
    configure(1, 0);
    dram.write_hold_until = edge_number + 100000;
    full_line(next_fresh_line());
    full_line(next_fresh_line());
    wait_cycles(20);
    for (int entry = 0; entry < 27; entry++)
      full_line(next_fresh_line());
    x = next_fresh_line();
    fill_out_of_order(x);
    configure(2, 0);
    wait_cycles(60);
    for (int entry = 28; entry < 38; entry++)
      full_line(next_fresh_line());
    y = next_fresh_line();
    update(y, 2, random.next(), 8'h0F);
    for (int word = 0; word < 8; word++)
      if (word != 2)
        update(y, word, random.next(), 8'hFF);
    update(y, 2, random.next(), 8'hE0);
    configure(2, 0);
    wait_cycles(60);
    dram.write_hold_until = 0;
    drain();
    if (reference.fetch_count(x, 0) != 0)
      error($sformatf("victim check case: line %06h, filled out of order at entry 27, was fetched", x));
    if (reference.fetch_count(y, 0) != 1)
      error($sformatf("victim check case: line %06h, which lacks a byte, fetched %0d times", y, reference.fetch_count(y, 0)));
    configure(0, 48);
    configure(1, 64);
  endtask

  // A victim's check request must pass every group of four in the victim tree. Full lines wait to
  // close behind a stalled South write port and hold the entries below, and a line filled out of
  // order is placed in each group in turn, at a different place in each, and chosen by a flush right
  // after its last update. Each must be found full by its check, never fetched. Entry 60 stands in
  // for group 15, since three entries must stay free.
  task automatic case_victim_check_groups();
    int lines[$];
    int entry;
    int target;
    drain();
    configure(0, 127);
    configure(1, 0);
    dram.write_hold_until = edge_number + 100000;
    full_line(next_fresh_line());
    full_line(next_fresh_line());
    wait_cycles(20);
    entry = 0;
    for (int group = 0; group < 16; group++) begin
      target = group < 15 ? 4 * group + group % 4 : ENTRIES - 4;
      for (; entry < target; entry++)
        full_line(next_fresh_line());
      lines.push_back(next_fresh_line());
      fill_out_of_order(lines[$]);
      configure(2, 0);
      wait_cycles(60);
      entry++;
    end
    dram.write_hold_until = 0;
    drain();
    foreach (lines[index])
      if (reference.fetch_count(lines[index], 0) != 0)
        error($sformatf("victim check groups: line %06h, filled out of order in group %0d, was fetched", lines[index], index));
    configure(0, 48);
    configure(1, 64);
  endtask

  // The watermark counts partial OPEN entries only. With the South write port stalled, entries 0 to
  // 59 alternate between full lines waiting to close and partial lines, 30 of each, and a WATERMARK
  // of 31 must start no fetch until one more partial line comes.
  task automatic case_watermark_count();
    int fetches_before;
    drain();
    configure(0, 31);
    configure(1, 0);
    dram.write_hold_until = edge_number + 100000;
    full_line(next_fresh_line());
    full_line(next_fresh_line());
    wait_cycles(20);
    fetches_before = dram.fetches;
    for (int pair = 0; pair < 30; pair++) begin
      full_line(next_fresh_line());
      update(next_fresh_line(), 0, random.next(), 8'h01);
    end
    wait_cycles(40);
    if (dram.fetches != fetches_before)
      error($sformatf("watermark count case: %0d fetches with 30 partial lines and WATERMARK 31", dram.fetches - fetches_before));
    update(next_fresh_line(), 0, random.next(), 8'h01);
    wait_cycles(30);
    if (dram.fetches == fetches_before)
      error("watermark count case: no fetch with 31 partial lines and WATERMARK 31");
    dram.write_hold_until = 0;
    drain();
    configure(0, 48);
    configure(1, 64);
  endtask

  // Fewer than four free entries, two of them FETCH entries waiting for their fills, start no fetch
  // below the watermark.
  task automatic case_scarce_fetch();
    int fetches_before;
    drain();
    configure(0, 127);
    configure(1, 0);
    dram.fill_hold_until = edge_number + 220;
    update(next_fresh_line(), 0, random.next(), 8'h01);
    update(next_fresh_line(), 0, random.next(), 8'h01);
    fetches_before = dram.fetches;
    configure(2, 0);
    while (dram.fetches < fetches_before + 2)
      next_cycle();
    for (int index = 0; index < 59; index++)
      update(next_fresh_line(), 0, random.next(), 8'h01);
    fetches_before = dram.fetches;
    wait_cycles(40);

    // Free entries start no fetch, because a FETCH entry frees itself once its fill arrives.
    if (dram.fetches != fetches_before)
      error($sformatf("scarce case: %0d fetches with three entries free and two waiting for fills",
                      dram.fetches - fetches_before));
    dram.fill_hold_until = 0;
    drain();
    configure(0, 48);
    configure(1, 64);
  endtask

  // Random partial traffic of the scarce cases
  // Both cases draw it from their own generator and see the same traffic. TIMEOUT 32 (512 cycles)
  // is longer than the write stall, and a stream line that waits out the stall is not yet due.
  localparam int SCARCE_SEED = 37;
  localparam int SCARCE_TIMEOUT = 32;
  localparam int SCARCE_WRITE_STALL = 420;
  localparam int SCARCE_STREAM_LINES = 24;

  // Two partial lines flushed into FETCH
  task automatic scarce_flush();
    int fetches_before;
    update(next_fresh_line(), 0, random.next(), 8'h01);
    update(next_fresh_line(), 0, random.next(), 8'h01);
    fetches_before = dram.fetches;
    configure(2, 0);
    while (dram.fetches < fetches_before + 2)
      next_cycle();
  endtask

  // ENTRIES - 5 new partial lines, which leave three entries free beside the two FETCH entries
  task automatic scarce_lines(cwb_random traffic, ref int lines[$]);
    lines.delete();
    for (int index = 0; index < ENTRIES - 5; index++) begin
      lines.push_back(next_fresh_line());
      update(lines[index], traffic.below(8), traffic.next(), 8'h01 << traffic.below(8));
    end
  endtask

  task automatic scarce_update(cwb_random traffic, int lines[$]);
    bit [7:0] mask;
    mask = traffic.mask();
    if (mask == 8'hFF)
      mask = 8'(8'hFF ^ (1 << traffic.below(8)));
    update(lines[traffic.below(lines.size())], traffic.below(8), traffic.next(), mask);
  endtask

  // Partial lines with three entries free while the fills are held
  task automatic case_scarce_traffic();
    cwb_random traffic;
    int lines[$];
    int fetches_before;
    int fetches;
    traffic = new(SCARCE_SEED);
    drain();
    configure(0, 127);
    configure(1, 0);
    dram.fill_hold_until = edge_number + 220;
    scarce_flush();
    fetches_before = dram.fetches;
    scarce_lines(traffic, lines);
    while (edge_number < dram.fill_hold_until) begin
      if (traffic.chance(25))
        next_cycle();
      else
        scarce_update(traffic, lines);
    end

    // A fetch starts only on timeout, watermark or flush. TIMEOUT is 0, no flush follows the first,
    // and ENTRIES - 5 partial lines stay below the watermark's clamp at ENTRIES - 4.
    fetches = dram.fetches - fetches_before;
    $display("FIGURE scarce_fetches %0d", fetches);
    if (fetches != 0)
      error($sformatf("scarce traffic case: %0d fetches of %0d partial lines while two fills were held",
                      fetches, ENTRIES - 5));
    dram.fill_hold_until = 0;
    drain();
    configure(0, 48);
    configure(1, 64);
  endtask

  // A sequential stream among the same traffic, stalled by n_update_ready (design review, row 37).
  // Fetches go one per four edges and a stream line is the last partial line to be chosen, so the
  // entries must stay taken for longer than the partner may hold a fill. The write port is stalled
  // behind two full lines instead, and no fetched line can close.
  task automatic case_scarce_stream();
    cwb_random traffic;
    int lines[$];
    int base_line;
    int fetches_before;
    int stalls_before;
    int fetches;
    traffic = new(SCARCE_SEED);
    drain();
    configure(0, 127);
    configure(1, SCARCE_TIMEOUT);
    dram.write_hold_until = edge_number + SCARCE_WRITE_STALL;
    full_line(next_fresh_line());
    full_line(next_fresh_line());
    scarce_flush();
    scarce_lines(traffic, lines);

    base_line = next_stream_base(SCARCE_STREAM_LINES);
    for (int index = 0; index < SCARCE_STREAM_LINES; index++)
      sequential[base_line + index] = 1;
    fetches_before = sequential_fetches;
    stalls_before = update_ready_low_edges;
    for (int index = 0; index < 8 * SCARCE_STREAM_LINES; index++) begin
      update(base_line + index / 8, index % 8, random.next(), 8'hFF);
      if (index % 4 == 3)
        scarce_update(traffic, lines);
    end
    fetches = sequential_fetches - fetches_before;
    $display("FIGURE scarce_stream_fetches %0d", fetches);
    if (update_ready_low_edges == stalls_before)
      error("scarce stream case: the stream never waited for n_update_ready");
    if (fetches != 0)
      error($sformatf("scarce stream case: %0d fetches of lines of the sequential stream", fetches));
    dram.write_hold_until = 0;
    drain();
    configure(0, 48);
    configure(1, 64);
  endtask

  // A WATERMARK above ENTRIES - 4 acts as ENTRIES - 4. Stream line S holds words 0 to 3 and pauses, and
  // ENTRIES - 5 single-byte lines follow, so S is the oldest of ENTRIES - 4 partial lines and is fetched.
  task automatic case_clamped_stream();
    int line;
    int reach_edge;
    int fetch_edge;
    int fetches_before;
    drain();
    configure(0, 100);
    configure(1, 0);
    line = next_stream_base(1);
    for (int word = 0; word < 4; word++)
      update(line, word, random.next(), 8'hFF);
    fetches_before = dram.fetches;
    for (int index = 0; index < ENTRIES - 5; index++)
      update(next_fresh_line(), random.below(8), random.next(), 8'h01 << random.below(8));
    reach_edge = edge_number;
    if (reference.fetch_count(line, 0) != 0)
      error($sformatf("clamped stream case: line %06h fetched below the clamped watermark", line));
    wait_fetch(line, 0, 100, fetch_edge);
    wait_cycles(60);
    $display("clamped stream case: stream line fetched %0d edges after the update that reached ENTRIES - 4",
             fetch_edge - reach_edge);
    check_range("clamped stream case: fetch of the stream line at the clamp", fetch_edge - reach_edge, 1, 24);
    if (dram.fetches - fetches_before != 1)
      error($sformatf("clamped stream case: %0d fetches with ENTRIES - 4 partial lines, expected 1",
                      dram.fetches - fetches_before));
    drain();
    configure(0, 48);
    configure(1, 64);
  endtask

  // After a victim's check finds it full, the next victim is chosen only while a trigger holds. Line X,
  // filled in halves at entry 48, is the oldest partial line. Entries 0 to 46 hold lines with eight
  // partial updates, and each takes a ninth just after X's last update. Line E at entry 47, filled in
  // halves just before X, is checked first. The checks then go lowest entry first, so X is unchecked
  // when WATERMARK is set to the 48 partial lines. X is checked as the victim and found full, which
  // leaves 47, and nothing is fetched until one more partial line comes.
  task automatic case_full_victim();
    int lines[$];
    int x;
    int e;
    int fetches_before;
    int reach_edge;
    int fetch_edge;
    drain();
    configure(0, 127);
    configure(1, 0);
    for (int index = 0; index < 47; index++) begin
      lines.push_back(next_fresh_line());
      for (int word = 0; word < 8; word++)
        update(lines[index], word, random.next(), 8'h0F);
    end
    e = next_fresh_line();
    x = next_fresh_line();
    for (int word = 0; word < 8; word++)
      update(e, word, random.next(), 8'h0F);
    for (int word = 0; word < 7; word++)
      update(e, word, random.next(), 8'hF0);
    for (int word = 0; word < 8; word++)
      update(x, word, random.next(), 8'h0F);
    for (int word = 0; word < 7; word++)
      update(x, word, random.next(), 8'hF0);
    update(e, 7, random.next(), 8'hF0);
    update(x, 7, random.next(), 8'hF0);
    foreach (lines[index])
      update(lines[index], 0, random.next(), 8'hF0);
    fetches_before = dram.fetches;
    configure(0, 48);
    wait_cycles(150);
    if (dram.fetches != fetches_before)
      error($sformatf("full victim case: %0d fetches after the victim's check found it full, with 47 partial lines and WATERMARK 48",
                      dram.fetches - fetches_before));
    if (write_count(x) != 1 || reference.fetch_count(x, 0) != 0)
      error($sformatf("full victim case: line %06h filled in halves written %0d times and fetched %0d times, expected 1 and 0",
                      x, write_count(x), reference.fetch_count(x, 0)));
    update(next_fresh_line(), 0, random.next(), 8'h01);
    reach_edge = edge_number;
    wait_fetch(lines[0], 0, 100, fetch_edge);
    $display("full victim case: oldest line fetched %0d edges after the 48th partial line", fetch_edge - reach_edge);
    check_range("full victim case: fetch once 48 partial lines are held", fetch_edge - reach_edge, 1, 24);
    drain();
    configure(0, 48);
    configure(1, 64);
  endtask

  // Fetch windows behind other victims. Fetches go one at a time, four to six edges apart, so each
  // window grows by six edges for every line ahead that is not yet fetched.
  function automatic int fetches_after(int lines[$], int earlier, int edge_number);
    int count = 0;
    for (int index = 0; index < earlier; index++)
      if (reference.first_fetch_edge(lines[index], 0) > edge_number)
        count++;
    return count;
  endfunction

  task automatic case_fetch_queue();
    int lines[$];
    int reaches[$];
    int line;
    int last_edge;
    int fetch_edge;
    int reach_edge;
    int ahead;
    int most;
    drain();

    // 30 lines time out one edge apart.
    configure(0, 127);
    configure(1, 4);
    for (int index = 0; index < 30; index++) begin
      lines.push_back(next_fresh_line());
      update(lines[index], 0, random.next(), 8'h01);
    end
    wait_quiet(1000);
    most = 0;
    foreach (lines[index]) begin
      last_edge = reference.updates[lines[index]][$].edge_number;
      fetch_edge = reference.first_fetch_edge(lines[index], 0);
      ahead = fetches_after(lines, index, last_edge + 16 * 4);
      check_range($sformatf("fetch queue case: timeout fetch of line %0d of 30", index), fetch_edge - last_edge,
                  16 * 4 - 2, 16 * 4 + 40 + 6 * ahead);
      if (fetch_edge - last_edge > most)
        most = fetch_edge - last_edge;
    end
    $display("fetch queue case: 30 timeouts one edge apart, the last fetched %0d edges after its last update", most);

    // A flush of 40 lines ahead of a line that times out after it.
    configure(1, 0);
    lines.delete();
    for (int index = 0; index < 40; index++) begin
      lines.push_back(next_fresh_line());
      update(lines[index], 0, random.next(), 8'h01);
    end
    configure(2, 0);
    line = next_fresh_line();
    update(line, 0, random.next(), 8'h01);
    last_edge = edge_number;
    configure(1, 2);
    wait_quiet(1000);
    fetch_edge = reference.first_fetch_edge(line, 0);
    ahead = fetches_after(lines, 40, last_edge + 16 * 2);
    $display("fetch queue case: timeout behind a flush of 40 lines, fetched %0d edges after its last update with %0d flush victims ahead",
             fetch_edge - last_edge, ahead);
    check_range("fetch queue case: timeout fetch behind a flush", fetch_edge - last_edge, 16 * 2 - 2, 16 * 2 + 40 + 6 * ahead);

    // Each new partial line reaches WATERMARK 8 again while the fetches drain.
    configure(1, 0);
    configure(0, 8);
    lines.delete();
    for (int index = 0; index < 40; index++) begin
      lines.push_back(next_fresh_line());
      update(lines[index], 0, random.next(), 8'h01);
      if (index >= 7)
        reaches.push_back(edge_number);
    end
    wait_cycles(300);
    most = 0;
    foreach (reaches[index]) begin
      fetch_edge = reference.first_fetch_edge(lines[index], 0);
      ahead = fetches_after(lines, index, reaches[index]);
      check_range($sformatf("fetch queue case: watermark fetch %0d of 33", index), fetch_edge - reaches[index], 1, 24 + 6 * ahead);
      if (fetch_edge - reaches[index] > most)
        most = fetch_edge - reaches[index];
    end
    $display("fetch queue case: 33 reaches of WATERMARK 8 one edge apart, the last fetch %0d edges after its reach", most);
    drain();

    // The watermark reached during the fetch guard after a core reset
    core_reset(8);
    wait_after_reset(4);
    lines.delete();
    for (int index = 0; index < 48; index++) begin
      lines.push_back(next_fresh_line());
      update(lines[index], 0, random.next(), 8'h01);
    end
    reach_edge = edge_number;
    wait_after_reset(NO_FETCH_AFTER_RESET + 40);
    fetch_edge = reference.first_fetch_edge(lines[0], 0);
    $display("fetch queue case: watermark reached at j + %0d during the guard, fetch at j + %0d", reach_edge - core_j,
             fetch_edge - core_j);
    check_range("fetch queue case: watermark fetch after the guard", fetch_edge - core_j, NO_FETCH_AFTER_RESET + 1,
                NO_FETCH_AFTER_RESET + 24);
    drain();
    configure(0, 48);
    configure(1, 64);
  endtask

  // A full line ends on word 7 and leaves. The next update, to word 7 of a new line in the freed
  // entry, must not complete the old run, so the new line is partial and is fetched.
  task automatic case_run_after_reuse();
    int first;
    int second;
    drain();
    first = next_fresh_line();
    full_line(first);
    while (!dram.write_edge_of.exists(first))
      next_cycle();
    second = next_fresh_line();
    update(second, 7, random.next(), 8'hF0);
    for (int word = 0; word < 7; word++)
      update(second, word, random.next(), 8'hFF);
    drain();
    if (reference.fetch_count(second, 0) != 1)
      error($sformatf("reuse case: line %06h, which lacks four bytes, fetched %0d times", second, reference.fetch_count(second, 0)));
  endtask

  // A flushed partial line that keeps taking partial updates every six or seven edges still leaves
  task automatic case_flush_under_updates();
    int line;
    int flush_edge;
    for (int period = 6; period <= 7; period++) begin
      drain();
      line = next_fresh_line();
      for (int word = 0; word < 8; word++)
        update(line, word, random.next(), word == 7 ? 8'h01 : 8'hFF);
      update(line, 7, random.next(), 8'h02);
      configure(2, 0);
      flush_edge = edge_number;
      while (!dram.fetch_edge_of.exists(line) && edge_number < flush_edge + 200) begin
        update(line, 7, random.next(), 8'h04);
        wait_cycles(period - 1);
      end
      if (!dram.fetch_edge_of.exists(line))
        error($sformatf("flush case: line %06h, updated every %0d edges, not fetched within 200 edges of the flush", line, period));
    end
    drain();
  endtask

  // Extreme configuration values
  task automatic test_config();
    int line;
    int accepted_edge;
    int fetch_edge;
    int phase_edge;
    int flushed[int];
    int lines[$];
    int start_edge;
    int fetches_before;
    bit done;
    start();
    dram.latency_low = 2;
    dram.latency_high = 20;
    wait_after_reset(NO_FETCH_AFTER_RESET + 8);

    // TIMEOUT 1
    configure(0, 127);
    configure(1, 1);
    line = next_fresh_line();
    update(line, 2, random.next(), 8'h0F);
    accepted_edge = edge_number;
    wait_fetch(line, accepted_edge, 200, fetch_edge);
    check_range("fetch after the last update with TIMEOUT 1", fetch_edge - accepted_edge, 14, 16 + 32 + 8);
    wait_quiet(400);

    // TIMEOUT 255
    configure(1, 255);
    line = next_fresh_line();
    update(line, 5, random.next(), 8'h30);
    accepted_edge = edge_number;
    wait_fetch(line, accepted_edge, 16 * 255 + 200, fetch_edge);
    check_range("fetch after the last update with TIMEOUT 255", fetch_edge - accepted_edge, 16 * 255 - 2, 16 * 255 + 32 + 8);
    wait_quiet(400);

    // TIMEOUT in every entry
    // A new line starts every 12 edges and takes a second update 96 edges later, so that 58 entries hold a
    // line at once and each timeout expires on its own.
    configure(1, 44);
    for (int slot = 0; slot < 66; slot++) begin
      start_edge = edge_number;
      if (slot < 58) begin
        lines.push_back(next_fresh_line());
        update(lines[slot], random.below(8), random.next(), partial_mask());
      end
      if (slot >= 8)
        update(lines[slot - 8], random.below(8), random.next(), partial_mask());
      wait_cycles(start_edge + 12 - edge_number);
    end
    wait_quiet(16 * 44 + 400);
    foreach (lines[index]) begin
      accepted_edge = reference.updates[lines[index]][$].edge_number;
      fetch_edge = reference.first_fetch_edge(lines[index], 0);
      if (fetch_edge == NEVER)
        error($sformatf("line %06h never fetched with TIMEOUT 44", lines[index]));
      else
        check_range($sformatf("fetch of line %06h after its last update with TIMEOUT 44", lines[index]),
                    fetch_edge - accepted_edge, 16 * 44 - 2, 16 * 44 + 40);
    end

    // TIMEOUT 0 disables
    configure(1, 0);
    line = next_fresh_line();
    update(line, 7, random.next(), 8'h81);
    accepted_edge = edge_number;
    wait_cycles(700);
    if (reference.fetch_count(line, accepted_edge) != 0)
      error("line fetched with TIMEOUT 0 and the watermark not reached");

    // WATERMARK 0 fetches at once
    configure(0, 0);
    phase_edge = edge_number;
    wait_fetch(line, phase_edge, 100, fetch_edge);
    check_range("fetch after WATERMARK 0", fetch_edge - phase_edge, 1, 24);
    line = next_fresh_line();
    update(line, 0, random.next(), 8'h01);
    accepted_edge = edge_number;
    wait_fetch(line, accepted_edge, 100, fetch_edge);
    check_range("fetch of a new partial line with WATERMARK 0", fetch_edge - accepted_edge, 1, 24);
    wait_quiet(400);

    // WATERMARK 127 clamped
    configure(0, 127);
    fetches_before = dram.fetches;
    for (int index = 0; index < ENTRIES - 5; index++)
      update(next_fresh_line(), random.below(8), random.next(), partial_mask());
    wait_cycles(64);
    if (dram.fetches != fetches_before)
      error($sformatf("%0d fetches with %0d partial lines and WATERMARK 127", dram.fetches - fetches_before, ENTRIES - 5));
    line = next_fresh_line();
    update(line, 3, random.next(), 8'h3C);
    accepted_edge = edge_number;
    fetches_before = dram.fetches;
    wait_cycles(100);
    if (dram.fetches - fetches_before != 1)
      error($sformatf("%0d fetches with %0d partial lines and WATERMARK 127, expected 1", dram.fetches - fetches_before, ENTRIES - 4));
    else
      check_range("fetch at the clamped watermark", reference.fetches[$].accept_edge - accepted_edge, 1, 24);

    // Fewer than four free
    for (int index = 0; index < 24; index++)
      update(next_fresh_line(), random.below(8), random.next(), partial_mask());
    wait_cycles(50);

    // Flush during updates
    configure(2, 0);
    phase_edge = edge_number;
    foreach (reference.unwritten[held])
      flushed[held] = reference.updates[held].size();
    for (int index = 0; index < 30; index++)
      update(next_fresh_line(), random.below(8), random.next(), partial_mask());
    start_edge = edge_number;
    done = 0;
    while (!done && edge_number - start_edge < 3000) begin
      next_cycle();
      done = 1;
      foreach (flushed[held])
        if (reference.written_count(held) < flushed[held])
          done = 0;
    end
    if (!done)
      error("lines holding updates from before a flush still buffered 3000 edges after it");

    // Unused addresses
    wait_cycles(40);
    phase_edge = edge_number;
    configure(3, 0);
    configure(4, 0);
    configure(5, 1);
    configure(6, 0);
    configure(7, 0);
    update(next_fresh_line(), 1, random.next(), 8'h02);
    fetches_before = dram.fetches;
    wait_cycles(120);
    if (dram.fetches != fetches_before)
      error("fetch after writes to unused configuration addresses");
    finish_run();
  endtask

  // Watermark during a stream
  task automatic test_watermark_stream();
    int base_line;
    int background_base;
    int fetches_before;
    start();
    configure(0, 16);
    configure(1, 0);
    dram.latency_low = 10;
    dram.latency_high = 60;
    base_line = next_stream_base(256);
    background_base = random.range(24'h30_0000, 24'h3F_0000);
    for (int index = 0; index < 256; index++)
      sequential[base_line + index] = 1;
    for (int index = 0; index < 15; index++)
      update(background_base + 5 * index, random.below(8), random.next(), partial_mask());
    fetches_before = dram.fetches;
    traffic_on = 1;
    fork
      begin
        stream(base_line, 256, 10, background_base);
        traffic_on = 0;
      end
      background_lookups(25);
    join
    report_rate("watermark_updates_per_kcycle");
    $display("FIGURE background_fetches %0d", dram.fetches - fetches_before - sequential_fetches);
    if (sequential_fetches != 0)
      error($sformatf("%0d fetches of lines of the sequential stream", sequential_fetches));
    if (dram.fetches - fetches_before - sequential_fetches == 0)
      error("the background traffic never reached the watermark");

    // Stream cases at the reset configuration, with lookups beside them
    drain();
    configure(0, 48);
    configure(1, 64);
    dram.latency_low = 2;
    dram.latency_high = 40;
    traffic_on = 1;
    fork
      begin
        stall_cases();
        partial_cases();
        traffic_on = 0;
      end
      background_lookups(25);
    join
    $display("FIGURE sequential_fetches %0d", sequential_fetches);
    finish_run();
  endtask

  // Resets in mid-traffic
  task automatic test_resets();
    int line;
    int accepted_edge;
    start();
    make_pool(16);
    dram.latency_low = 30;
    dram.latency_high = 120;
    traffic_on = 1;
    fork
      begin
        while (traffic_on) begin
          if (!in_core_reset() && random.chance(3))
            configure(0, random.below(3));
          else if (!in_core_reset() && random.chance(2))
            configure(1, random.below(3));
          else
            pool_updates(1, 30, 0);
        end
      end
      pool_lookups(50);
      begin
        wait_cycles(300);
        core_reset(8);
        wait_cycles(400);
        nbr_reset(4);
        wait_cycles(200);
        fork
          core_reset(random.range(8, 20));
          nbr_reset(random.range(4, 10));
        join
        repeat (3) begin
          wait_cycles(random.range(300, 420));
          core_reset(random.range(8, 24));
        end
        wait_cycles(300);
        traffic_on = 0;
      end
    join
    n_update_valid = 0;
    n_lookup_valid = 0;

    // Configuration reset values
    drain();
    configure(0, 0);
    configure(1, 1);
    core_reset(8);
    wait_after_reset(NO_FETCH_AFTER_RESET + 20);
    line = next_fresh_line();
    update(line, 4, random.next(), 8'h10);
    accepted_edge = edge_number;
    wait_cycles(300);
    if (reference.fetch_count(line, accepted_edge) != 0)
      error("partial line fetched within 300 edges after a core reset; WATERMARK or TIMEOUT kept its old value");
    finish_run();
  endtask

  // Core reset around a transfer
  task automatic reset_transfer_case(input int offset);
    int line_fetched;
    int line_waiting;
    int line_written;
    int transfer_edge;
    int reset_edge;
    int limit;
    wait_after_reset(NO_FETCH_AFTER_RESET + 8);
    configure(0, 0);
    dram.fill_hold_until = NEVER;
    dram.write_hold_until = NEVER;
    dram.fetch_hold_until = 0;
    line_fetched = next_fresh_line();
    update(line_fetched, 1, random.next(), 8'h01);
    limit = edge_number + 100;
    while (reference.first_fetch_edge(line_fetched, 0) == NEVER && edge_number < limit)
      next_cycle();
    dram.fetch_hold_until = NEVER;
    line_waiting = next_fresh_line();
    update(line_waiting, 2, random.next(), 8'h02);
    limit = edge_number + 100;
    while (!(s_fetch_valid && s_fetch_line == 24'(line_waiting)) && edge_number < limit)
      next_cycle();

    // With WATERMARK 0 the full line would be taken for a fetch while it is still partial.
    configure(0, 48);
    line_written = next_fresh_line();
    full_line(line_written);
    limit = edge_number + 100;
    while (!(s_fetch_valid && s_fetch_line == 24'(line_waiting) && s_write_valid && s_write_line == 24'(line_written)) && edge_number < limit)
      next_cycle();
    if (edge_number >= limit)
      error($sformatf("reset case %0d: fetch and write did not both wait", offset));

    // half_phase high now means that the coming edge is a clk_half edge.
    transfer_edge = edge_number + (half_phase ? 7 : 6);
    reset_edge = transfer_edge + offset;
    dram.fetch_hold_until = transfer_edge;
    dram.fill_hold_until = transfer_edge;
    dram.write_hold_until = transfer_edge;
    wait_cycles(reset_edge - 1 - edge_number);
    core_reset(8);
    dram.fetch_hold_until = 0;
    dram.fill_hold_until = 0;
    dram.write_hold_until = 0;
    if (offset >= -3 && !(dram.write_edge_of.exists(line_written) && dram.write_edge_of[line_written] == transfer_edge))
      error($sformatf("reset case %0d: the write waiting at edge %0d was not taken", offset, transfer_edge));
    if (offset >= -3 && !(dram.fill_edge_of.exists(line_fetched) && dram.fill_edge_of[line_fetched] == transfer_edge))
      error($sformatf("reset case %0d: the fill offered at edge %0d was not taken", offset, transfer_edge));
    if (offset >= -3 && !(dram.fetch_edge_of.exists(line_waiting) && dram.fetch_edge_of[line_waiting] == transfer_edge))
      error($sformatf("reset case %0d: the fetch waiting at edge %0d was not taken", offset, transfer_edge));
    if (offset < -3 && (dram.write_edge_of.exists(line_written) || dram.fill_edge_of.exists(line_fetched)
                        || dram.fetch_edge_of.exists(line_waiting)))
      error($sformatf("reset case %0d: a transfer at edge %0d, inside the reset", offset, transfer_edge));
  endtask

  task automatic test_reset_offsets();
    start();
    make_pool(8);
    dram.latency_low = 2;
    dram.latency_high = 6;
    traffic_on = 1;
    fork
      begin
        for (int offset = -4; offset <= 3; offset++)
          reset_transfer_case(offset);
        wait_after_reset(40);
        traffic_on = 0;
      end
      pool_lookups(40);
    join
    finish_run();
  endtask

  // Pass-through under resets
  task automatic test_passthru();
    start();
    make_pool(10);
    traffic_on = 1;
    fork
      begin
        pool_updates(2200, 60, 0);
        traffic_on = 0;
      end
      pool_lookups(30);
      begin
        nbr_reset(4);
        repeat (4) begin
          wait_cycles(random.range(60, 200));
          nbr_reset(random.range(4, 9));
        end
        wait_cycles(100);
        core_reset(8);
        wait_cycles(200);
        fork
          core_reset(12);
          begin
            wait_cycles(3);
            nbr_reset(4);
          end
        join
        wait_cycles(100);
        fork
          nbr_reset(6);
          begin
            wait_cycles(2);
            core_reset(8);
          end
        join
      end
    join
    finish_run();
  endtask

  // Design review cases
  // Stalled updates and lookups
  task automatic review_stalled_updates();
    configure(0, 127);
    configure(1, 0);
    dram.latency_low = 60;
    dram.latency_high = 100;
    update_ready_low_edges = 0;
    traffic_on = 1;
    fork
      begin
        for (int index = 0; index < 90; index++)
          update(next_fresh_line(), index % 8, random.next(), 8'h5A);
        traffic_on = 0;
      end
      newest_lookups();
    join
    if (update_ready_low_edges == 0)
      error("stalled-update case: n_update_ready never went low");
    dram.latency_low = 2;
    dram.latency_high = 10;
    drain();
    configure(0, 48);
  endtask

  // Close with updates in flight
  task automatic review_reused_entry();
    int closing;
    int fresh;
    for (int round = 0; round < 8; round++) begin
      closing = next_fresh_line();
      fresh = next_fresh_line();
      traffic_on = 1;
      fork
        begin
          full_line(closing);
          for (int word = 0; word < 6; word++)
            update(closing, word, random.next(), 8'h0F << (word % 5));
          for (int word = 0; word < 4; word++)
            update(fresh, word, random.next(), 8'h11);
          traffic_on = 0;
        end
        while (traffic_on) begin
          lookup(closing, random.below(8));
          lookup(fresh, random.below(4));
        end
      join
    end
    drain();
  endtask

  // Mask row read and written
  task automatic review_mask_row();
    int line;
    for (int allocating = 1; allocating >= 0; allocating--) begin
      line = next_fresh_line();
      if (allocating == 0) begin
        update(line, 4, random.next(), 8'hF0);
        wait_cycles(3);
      end
      n_update_valid = 1;
      n_update_config = 0;
      n_update_line = 24'(line);
      n_update_word = 0;
      n_update_data = random.next();
      n_update_mask = 8'h33;
      next_cycle();
      n_update_word = 1;
      n_update_data = random.next();
      n_update_mask = 8'hC3;
      next_cycle();
      n_update_valid = 0;
      n_lookup_valid = 1;
      n_lookup_line = 24'(line);
      n_lookup_word = 0;
      next_cycle();
      n_lookup_word = 1;
      next_cycle();
      n_lookup_valid = 0;
      wait_cycles(4);
    end
    for (int allocating = 1; allocating >= 0; allocating--)
      back_to_back_case(allocating[0], 6);
  endtask

  // Line reads under lookups
  // Model case 8: close starvation by lookups
  task automatic review_line_read_starvation();
    int base_line;
    int writes_before;
    int ready_low_before;
    int first_edge;
    int holds;
    base_line = next_stream_base(72);
    writes_before = dram.writes;
    ready_low_before = update_ready_low_edges;
    first_edge = edge_number + 1;
    traffic_on = 1;
    fork
      begin
        stream(base_line, 72, 0, 0);
        traffic_on = 0;
      end
      while (traffic_on)
        lookup(last_update_line, random.below(8));
    join
    if (update_ready_low_edges != ready_low_before)
      error("line-read case: n_update_ready went low under lookups on every edge");

    // A line read waits at most five edges, so at least one full line leaves in every eight edges of the stream.
    if (dram.writes - writes_before < (stream_last_edge - stream_first_edge) / 8 - 4)
      error($sformatf("line-read case: only %0d lines written in %0d edges of lookups on every edge",
                      dram.writes - writes_before, stream_last_edge - stream_first_edge));

    // Every close needs an edge without an accepted lookup, and here only a low n_lookup_ready gives one.
    holds = holds_between(first_edge, edge_number);
    if (dram.writes - writes_before > holds + 2)
      error($sformatf("line-read case: %0d lines written, but n_lookup_ready was low at only %0d edges",
                      dram.writes - writes_before, holds));
    drain();
  endtask

  // Stale fills
  task automatic review_stale_fill();
    int line;
    int other;
    int accepted_edge;
    int fetch_edge;
    int stale_before;

    // Model case 10: fetched line that fills up
    configure(0, 0);
    line = next_fresh_line();
    dram.fill_hold_until = edge_number + 300;
    update(line, 3, random.next(), 8'h04);
    accepted_edge = edge_number;
    wait_fetch(line, accepted_edge, 60, fetch_edge);
    if (fetch_edge == NEVER)
      error("stale-fill case: no fetch with WATERMARK 0");
    full_line(line);
    other = next_fresh_line();
    update(other, 6, random.next(), 8'h40);
    wait_cycles(120);
    if (write_count(line) != 0 || reference.fetch_count(line, 0) != 1)
      error($sformatf("stale-fill case: line written %0d times and fetched %0d times before its fill",
                      write_count(line), reference.fetch_count(line, 0)));
    dram.fill_hold_until = 0;
    drain();

    // Model case 12: fill outstanding over a reset
    // The line changes in DRAM before its next fetch, so that merging the stale fill would show.
    configure(0, 0);
    stale_before = dram.stale_fills;
    line = next_fresh_line();
    dram.fill_hold_until = edge_number + 100;
    update(line, 2, random.next(), 8'h20);
    accepted_edge = edge_number;
    wait_fetch(line, accepted_edge, 60, fetch_edge);
    wait_cycles(5);
    core_reset(8);
    wait_after_reset(4);
    full_line(line);
    update(line, 2, random.next(), 8'h01);
    configure(0, 0);
    for (int index = 0; index < 6; index++)
      update(next_fresh_line(), index, random.next(), 8'h80);
    wait_after_reset(NO_FETCH_AFTER_RESET + 60);
    if (dram.stale_fills != stale_before + 1)
      error("stale-fill case: the fill from before the reset was not taken");
    drain();
  endtask

  // Watermark and sequential lines
  task automatic review_watermark();
    int base_line;
    int background_base;
    int fetches_before;
    configure(0, 8);
    configure(1, 0);
    dram.latency_low = 80;
    dram.latency_high = 120;
    background_base = next_fresh_line();
    fresh_count += 40;
    for (int index = 0; index < 8; index++)
      update(background_base + 3 * index, index, random.next(), 8'h0F);
    base_line = next_stream_base(32);
    for (int index = 0; index < 32; index++)
      sequential[base_line + index] = 1;
    fetches_before = sequential_fetches;
    stream(base_line, 32, 0, 0);
    if (sequential_fetches != fetches_before)
      error($sformatf("watermark case: %0d fetches of sequential lines", sequential_fetches - fetches_before));
    dram.latency_low = 2;
    dram.latency_high = 10;
    drain();
    configure(0, 48);
  endtask

  // Reset from both phases
  task automatic review_phases();
    for (int phase = 0; phase < 2; phase++) begin
      // The reset starts once at a clk_half edge and once between two.
      while (half_phase != phase[0])
        next_cycle();
      core_reset(8);
      wait_after_reset(6);
      update(next_fresh_line(), 0, random.next(), 8'hFF);
      wait_cycles(20);
    end
  endtask

  // Update to a closed line
  task automatic review_closed_line_update();
    int line;
    int first_edge;
    line = next_fresh_line();
    dram.write_hold_until = NEVER;
    full_line(line);
    wait_cycles(30);
    update(line, 3, random.next(), 8'h0C);
    first_edge = edge_number;
    for (int index = 0; index < 40; index++)
      update(next_fresh_line(), index % 8, random.next(), 8'hFF);
    if (edge_number - first_edge != 40)
      error($sformatf("closed-line case: 41 updates took %0d edges", edge_number - first_edge + 1));
    dram.write_hold_until = 0;
    drain();
  endtask

  // Configuration past a full buffer
  task automatic review_config_stall();
    int start_edge;
    configure(0, 127);
    configure(1, 255);
    dram.latency_low = 30;
    dram.latency_high = 60;
    update_ready_low_edges = 0;
    start_edge = edge_number;
    while (update_ready_low_edges == 0 && edge_number - start_edge < 400)
      update(next_fresh_line(), random.below(8), random.next(), 8'h18);
    if (update_ready_low_edges == 0)
      error("configuration-stall case: n_update_ready never went low");
    update(next_fresh_line(), 5, random.next(), 8'h18);
    configure(2, 0);
    if (edge_number - start_edge > 1000)
      error("configuration-stall case: flush not accepted in time");
    dram.latency_low = 2;
    dram.latency_high = 10;
    wait_quiet(3000);
    configure(0, 48);
    configure(1, 64);
  endtask

  // Accesses at reset assertion
  task automatic review_reset_assertion();
    int lines[$];
    traffic_on = 1;
    fork
      begin
        while (traffic_on) begin
          lines.push_back(next_fresh_line());
          update(lines[$], 2, random.next(), 8'hFF);
        end
      end
      begin
        wait_cycles(6);
        core_reset(8);
        wait_after_reset(4);
        traffic_on = 0;
      end
    join
    foreach (lines[index])
      lookup(lines[index], 2);
    wait_cycles(6);
    drain();
  endtask

  // Rewrite of a waiting line
  // Model case 9: fetch behind a write of its line
  task automatic case_write_buffer_merge(input bit behind_other);
    int line;
    int limit;
    bit [511:0] expected;
    line = next_fresh_line();
    dram.write_hold_until = NEVER;
    if (behind_other)
      full_line(next_fresh_line());
    full_line(line);
    limit = edge_number + 100;
    while (!s_write_valid && edge_number < limit)
      next_cycle();
    wait_cycles(20);
    update(line, 0, random.next(), 8'h01);
    expected = reference.expected_line(line);
    configure(2, 0);
    repeat (60) begin
      next_cycle();
      if (s_fetch_valid && s_fetch_line == 24'(line))
        error($sformatf("write-buffer case: fetch of line %06h offered while its write waits", line));
    end
    dram.write_hold_until = 0;
    wait_quiet(2000);
    if (dram.read(line) != expected)
      error("write-buffer case: DRAM does not hold the first write with byte 0 replaced");
  endtask

  // Partner enable across a stretch
  // The partner uses half_phase as its clock enable across a reset that stretches one clk_half cycle.
  task automatic case_half_phase_enable();
    configure(0, 0);
    while (half_phase != 1'b1)
      next_cycle();
    core_reset(8);
    wait_after_reset(NO_FETCH_AFTER_RESET + 4);
    configure(0, 0);
    for (int index = 0; index < 12; index++)
      update(next_fresh_line(), index % 8, random.next(), 8'h21);
    wait_quiet(600);
  endtask

  // Close after a lookup
  // A line holding one valid byte closes at the one edge without a lookup, at every delay after its fill.
  task automatic case_close_after_lookup();
    int line;
    int fills_before;
    configure(0, 0);
    dram.latency_low = 6;
    dram.latency_high = 6;
    for (int delay = 0; delay < 10; delay++) begin
      line = next_fresh_line();
      fills_before = dram.fills;
      update(line, delay % 8, random.next(), 8'(1 << (delay % 8)));
      n_lookup_valid = 1;
      n_lookup_line = 24'(line);
      n_lookup_word = 3'(delay % 8);
      while (dram.fills == fills_before)
        next_cycle();
      wait_cycles(delay);
      n_lookup_valid = 0;
      next_cycle();
      n_lookup_valid = 1;
      wait_cycles(12);
      n_lookup_valid = 0;
      wait_quiet(400);
    end
    dram.latency_low = 2;
    dram.latency_high = 10;
  endtask

  // Model case 1: lookups of a line that waits to be written
  task automatic case_waiting_write(input bit behind_other);
    int line;
    int first_edge;
    int limit;
    dram.write_hold_until = NEVER;
    if (behind_other)
      full_line(next_fresh_line());
    line = next_fresh_line();
    full_line(line);
    first_edge = edge_number + 1;
    n_lookup_valid = 1;
    n_lookup_line = 24'(line);
    for (int index = 0; index < 40; index++) begin
      n_lookup_word = 3'(random.below(8));
      next_cycle();
    end

    dram.write_hold_until = edge_number;
    limit = edge_number + 60;
    while (write_count(line) == 0 && edge_number < limit) begin
      n_lookup_word = 3'(random.below(8));
      next_cycle();
    end
    n_lookup_valid = 0;
    wait_cycles(6);
    if (write_count(line) != 1)
      error($sformatf("waiting-write case: line %06h written %0d times", line, write_count(line)));
    else
      check_complete("waiting-write case", line, first_edge, dram.write_edge_of[line] - 3);
    drain();
  endtask

  // Model case 3: back-to-back updates of a new line
  task automatic case_back_to_back_line();
    int line;
    int first_edge;
    line = next_fresh_line();
    update(line, 0, random.next(), 8'hFF);
    first_edge = edge_number;
    for (int word = 1; word < 8; word++)
      update(line, word, random.next(), 8'hFF);
    if (edge_number != first_edge + 7)
      error($sformatf("back-to-back case: eight updates took %0d edges", edge_number - first_edge + 1));
    drain();
    if (reference.fetch_count(line, first_edge - 1) != 0 || write_count(line) != 1)
      error($sformatf("back-to-back case: line %06h fetched %0d times and written %0d times, expected 0 and 1",
                      line, reference.fetch_count(line, first_edge - 1), write_count(line)));
  endtask

  // Model cases 6 and 7: close under updates and lookups on every edge
  // The line is either fetched and filled or full. No update of the traffic sets byte 7, so that the new entry
  // of the line stays partial and only one close waits.
  task automatic case_close_under_traffic(input bit fetched);
    int line;
    int ready_edge;
    int fetch_edge;
    int first_edge;
    int close_edge;
    int misses;
    int limit;
    string name;
    name = fetched ? "close of a filled line" : "close of a full line";
    dram.latency_low = 8;
    dram.latency_high = 8;
    dram.write_hold_until = NEVER;
    line = next_fresh_line();
    if (fetched) begin
      update(line, 0, random.next(), 8'h0F);
      configure(0, 0);
      wait_fetch(line, edge_number, 60, fetch_edge);
      configure(0, 48);
    end
    else begin
      full_line(line);
      ready_edge = edge_number;
    end

    // Traffic
    misses = 0;
    first_edge = edge_number + 1;
    n_update_valid = 1;
    n_update_config = 0;
    n_update_line = 24'(line);
    n_lookup_valid = 1;
    n_lookup_line = 24'(line);
    for (int index = 0; index < 60; index++) begin
      n_update_word = 3'(random.below(8));
      n_update_data = random.next();
      n_update_mask = random.mask() & 8'h7F | 8'h01;
      n_lookup_word = 3'(random.below(8));
      next_cycle();
      if (!update_taken)
        misses++;
    end
    n_update_valid = 0;
    n_lookup_valid = 0;
    wait_cycles(6);
    if (misses > 0)
      error($sformatf("%s: %0d updates not accepted at their edge", name, misses));
    if (fetched) begin
      if (!dram.fill_edge_of.exists(line))
        error($sformatf("%s: no fill", name));
      ready_edge = dram.fill_edge_of.exists(line) ? dram.fill_edge_of[line] : first_edge;
    end

    // Only the one line waits to close, so n_lookup_ready is low at exactly one edge, which is the close.
    if (holds_between(first_edge, first_edge + 59) != 1)
      error($sformatf("%s: n_lookup_ready low at %0d edges, expected one", name, holds_between(first_edge, first_edge + 59)));
    else begin
      foreach (lookup_hold_edges[index])
        if (lookup_hold_edges[index] >= first_edge && lookup_hold_edges[index] < first_edge + 60)
          close_edge = lookup_hold_edges[index];
      if (close_edge - ready_edge > 20)
        error($sformatf("%s: close at edge %0d, %0d edges after the line was ready", name, close_edge, close_edge - ready_edge));
      check_complete(name, line, close_edge + 1, first_edge + 59);

      dram.write_hold_until = edge_number;
      limit = edge_number + 60;
      while (write_count(line) == 0 && edge_number < limit)
        next_cycle();
      if (write_count(line) == 0)
        error($sformatf("%s: line not written", name));
      else if (reference.generations[line][0].last != updates_until(line, close_edge - 2))
        error($sformatf("%s: the line written holds %0d updates, expected the %0d accepted up to edge %0d", name,
                        reference.generations[line][0].last, updates_until(line, close_edge - 2), close_edge - 2));
    end
    dram.write_hold_until = 0;
    dram.latency_low = 2;
    dram.latency_high = 10;
    drain();
    if (write_count(line) != 2)
      error($sformatf("%s: line written %0d times, expected twice", name, write_count(line)));
    if (dram.read(line) != reference.expected_line(line))
      error($sformatf("%s: DRAM does not hold every update of the line", name));
  endtask

  // Model case 11: two copies of one line in the write buffer
  task automatic case_two_copies();
    int line;
    int first_edge;
    int limit;
    dram.write_hold_until = NEVER;
    line = next_fresh_line();
    full_line(line);
    limit = edge_number + 100;
    while (!(s_write_valid && s_write_line == 24'(line)) && edge_number < limit)
      next_cycle();
    full_line(line);
    first_edge = edge_number + 1;
    n_lookup_valid = 1;
    n_lookup_line = 24'(line);
    for (int index = 0; index < 40; index++) begin
      n_lookup_word = 3'(random.below(8));
      next_cycle();
    end
    n_lookup_valid = 0;
    wait_cycles(6);
    check_complete("two-copies case", line, first_edge, edge_number);
    dram.write_hold_until = 0;
    drain();
    if (write_count(line) != 2)
      error($sformatf("two-copies case: line %06h written %0d times, expected twice", line, write_count(line)));
    else if (reference.generations[line][0].last != 8 || reference.generations[line][1].last != 16)
      error($sformatf("two-copies case: the writes hold %0d and %0d updates, expected 8 and 16",
                      reference.generations[line][0].last, reference.generations[line][1].last));
  endtask

  // Model case 2: stale fill during the fetch holdoff
  // Both lines are the first to enter an empty buffer, so that the new line takes the entry that the stale
  // fill names, and the watermark chooses it while the holdoff keeps its fetch back.
  task automatic case_stale_fill_holdoff();
    int old_line;
    int new_line;
    int fetch_edge;
    int old_id;
    int update_edge;
    int stale_before;
    wait_after_reset(NO_FETCH_AFTER_RESET + 8);
    wait_quiet(400);
    void'(compare_dram());
    configure(0, 0);
    old_line = next_fresh_line();
    dram.fill_hold_until = NEVER;
    update(old_line, 5, random.next(), 8'h22);
    wait_fetch(old_line, edge_number, 60, fetch_edge);
    old_id = fetch_id_of(old_line);
    stale_before = dram.stale_fills;
    wait_cycles(4);
    core_reset(8);

    wait_after_reset(4);
    configure(0, 0);
    new_line = next_fresh_line();
    update(new_line, 1, random.next(), 8'h81);
    update_edge = edge_number;
    dram.fill_hold_until = edge_number + 40;
    wait_after_reset(NO_FETCH_AFTER_RESET + 40);
    if (!(dram.stale_fills == stale_before + 1 && dram.fill_edge_of.exists(old_line)
          && dram.fill_edge_of[old_line] > update_edge + 30 && dram.fill_edge_of[old_line] <= core_j + NO_FETCH_AFTER_RESET))
      error("holdoff case: the stale fill was not taken while the new line waited for its fetch");
    drain();
    if (fetch_id_of(new_line) != old_id || reference.fetch_count(new_line, 0) != 1)
      error($sformatf("holdoff case: the new line was fetched %0d times, with id %0d, and the stale fill has id %0d",
                      reference.fetch_count(new_line, 0), fetch_id_of(new_line), old_id));
    dram.fill_hold_until = 0;
    configure(0, 48);
  endtask

  task automatic model_cases();
    configure(0, 48);
    configure(1, 0);
    dram.latency_low = 2;
    dram.latency_high = 10;
    case_stale_fill_holdoff();
    configure(1, 0);
    case_waiting_write(0);
    case_waiting_write(1);
    case_back_to_back_line();
    case_close_under_traffic(1);
    case_close_under_traffic(0);
    case_two_copies();
  endtask

  // Lines made full after their eviction choice
  // Each line is chosen while partial and completed by whole words while its fetch waits, so it
  // must leave without a fetch. The monitor also flags a presentation more than RACE_EDGES after
  // the completing update.
  function automatic void expect_no_fetch(string name, int line, int after_edge, int writes);
    if (reference.fetch_count(line, after_edge) != 0)
      error($sformatf("%s: line %06h fetched %0d times after it was made full", name, line, reference.fetch_count(line, after_edge)));
    if (write_count(line) != writes)
      error($sformatf("%s: line %06h written %0d times, expected %0d", name, line, write_count(line), writes));
  endfunction

  task automatic case_full_behind_stalled_fetch();
    int first;
    int late;
    int start;
    drain();
    start = edge_number;
    configure(0, 127);
    configure(1, 0);
    first = next_fresh_line();
    late = next_fresh_line();
    update(first, 0, random.next(), 8'h87);
    for (int word = 0; word < 7; word++)
      update(late, word, random.next(), 8'hFF);
    wait_cycles(10);
    dram.fetch_hold_until = edge_number + 100;
    configure(2, 0);
    wait_cycles(30);
    update(late, 7, random.next(), 8'hFF);
    wait_quiet(600);
    expect_no_fetch("full behind a stalled fetch", late, start, 1);
    if (reference.fetch_count(first, start) != 1)
      error($sformatf("full behind a stalled fetch: partial line %06h fetched %0d times", first, reference.fetch_count(first, start)));
    configure(0, 48);
    configure(1, 64);
  endtask

  task automatic case_full_in_fetch_guard();
    int line;
    int start;
    drain();
    start = edge_number;
    core_reset(8);
    wait_after_reset(6);
    configure(1, 1);
    line = next_fresh_line();
    for (int word = 0; word < 7; word++)
      update(line, word, random.next(), 8'hFF);
    wait_cycles(100);
    update(line, 7, random.next(), 8'hFF);
    wait_after_reset(NO_FETCH_AFTER_RESET + 20);
    wait_quiet(400);
    expect_no_fetch("full in the fetch guard", line, start, 1);
    configure(1, 64);
  endtask

  task automatic case_full_behind_write();
    int line;
    int start;
    drain();
    start = edge_number;
    configure(0, 127);
    configure(1, 0);
    dram.write_hold_until = edge_number + 200;
    line = next_fresh_line();
    full_line(line);
    wait_cycles(20);
    update(line, 2, random.next(), 8'h71);
    configure(2, 0);
    wait_cycles(36);
    full_line(line);
    wait_quiet(600);
    expect_no_fetch("full behind a waiting write", line, start, 2);
    configure(0, 48);
    configure(1, 64);
  endtask

  // The line's timeout falls on the edges around its last word, while another line closes and
  // takes the tag read port. Each gap and phase moves the race by an edge.
  task automatic case_full_at_timeout();
    int line;
    int other;
    int start;
    drain();
    configure(0, 127);
    configure(1, 1);
    for (int phase = 0; phase < 2; phase++)
      for (int gap = 0; gap < 6; gap++) begin
        wait_quiet(400);
        while (half_phase != phase[0])
          next_cycle();
        start = edge_number;
        line = next_fresh_line();
        other = next_fresh_line();
        for (int word = 0; word < 8; word++)
          if (word != 5)
            update(line, word, random.next(), 8'hFF);
        wait_cycles(11);
        full_line(other);
        wait_cycles(gap);
        update(line, 5, random.next(), 8'hFF);
        wait_quiet(400);
        if (reference.fetch_count(line, start) != 0 && reference.first_fetch_edge(line, start) - reference.updates[line][$].edge_number > RACE_EDGES)
          error($sformatf("full at timeout, gap %0d: line %06h fetched %0d edges after its last word", gap, line,
                          reference.first_fetch_edge(line, start) - reference.updates[line][$].edge_number));
      end
    configure(0, 48);
    configure(1, 64);
  endtask

  task automatic test_review();
    start();
    dram.latency_low = 2;
    dram.latency_high = 10;
    review_stalled_updates();
    review_reused_entry();
    review_mask_row();
    review_line_read_starvation();
    review_stale_fill();
    review_watermark();
    review_phases();
    review_closed_line_update();
    review_config_stall();
    review_reset_assertion();
    for (int round = 0; round < 4; round++)
      case_write_buffer_merge(round[0]);
    case_half_phase_enable();
    case_close_after_lookup();
    case_check_entries();
    case_flush_under_updates();
    case_check_stalled();
    case_scarce_fetch();
    case_scarce_traffic();
    case_scarce_stream();
    case_watermark_count();
    case_victim_checks();
    case_victim_check_groups();
    case_clamped_stream();
    case_full_victim();
    case_fetch_queue();
    case_run_after_reuse();
    case_full_behind_stalled_fetch();
    case_full_in_fetch_guard();
    case_full_behind_write();
    case_full_at_timeout();
    model_cases();
    finish_run();
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.938;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    drive_delay = period_ns / 8.0;

    random = new(seed);
    reference = new();
    dram = new(reference, random, ENTRIES);
    errors = 0;
    edge_number = 0;
    core_k = NEVER;
    core_j = NEVER;
    first_core_k = NEVER;
    core_released = 1;
    previous_half_phase = 0;
    south_previous = 0;
    update_taken = 0;
    lookup_taken = 0;
    idle_sampled = 0;
    lookup_ready_previous = 1;
    lookup_streak = 0;
    lookup_offer_edge = 0;
    lookup_offering = 0;
    longest_lookup_wait = 0;
    quiet_edges = 0;
    update_ready_low_edges = 0;
    updates_accepted = 0;
    last_update_line = 0;
    last_update_word = 0;
    fetch_waiting = 0;
    fetch_waiting_line = 0;
    fetch_waiting_id = 0;
    write_waiting = 0;
    write_waiting_line = 0;
    write_waiting_data = 0;
    sequential_fetches = 0;
    full_fetches = 0;
    nbr_edge = 0;
    nbr_k = NEVER;
    nbr_j = NEVER;
    nbr_zero_until = 0;
    first_nbr_k = NEVER;
    nbr_released = 1;
    west_history[0] = 0;
    west_history[1] = 0;
    east_history[0] = 0;
    east_history[1] = 0;
    passthru_checked = 0;
    traffic_on = 0;
    fresh_base = random.range(24'h80_0000, 24'hE0_0000);
    fresh_count = 0;
    stream_base = random.range(24'h40_0000, 24'h4F_0000);
    stream_first_edge = 0;
    stream_last_edge = 0;
    stream_updates = 0;
    collision_misses = 0;

    clk_core = 0;
    clk_nbr = 0;
    scan_clk = 0;
    rst_core_n = 1;
    rst_nbr_n = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    n_update_valid = 0;
    n_update_config = 0;
    n_update_line = 0;
    n_update_word = 0;
    n_update_data = 0;
    n_update_mask = 0;
    n_lookup_valid = 0;
    n_lookup_line = 0;
    n_lookup_word = 0;
    s_fetch_ready = 0;
    s_fill_valid = 0;
    s_fill_id = 0;
    s_fill_data = 0;
    s_write_ready = 0;
    w_dfi_in = 0;
    e_dfi_in = 0;
    started = 1;
    $display("run %s, seed %0d, clk_core %0.3f ns", test_name, seed, period_ns);
    run_clocks();

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "collisions": test_collisions();
      "lookup_stream": test_lookup_stream();
      "rewrite": test_rewrite();
      "full_buffer": test_full_buffer();
      "config": test_config();
      "watermark_stream": test_watermark_stream();
      "resets": test_resets();
      "reset_offsets": test_reset_offsets();
      "passthru": test_passthru();
      "review": test_review();
      default: begin
        $display("ERROR: no run named %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end
endmodule
