// South partner with DRAM contents, for the testbench

class cwb_dram_model;
  localparam int FILL_DEADLINE = 128;

  typedef struct {
    int id;
    int line;
    int accept_edge;
    int accept_cycle;
    int due_cycle;
    bit stale;
  } request_record;

  cwb_reference reference;
  cwb_random random;
  int entries;
  int errors;

  bit [511:0] memory[int];
  request_record outstanding[$];
  int half_cycle;

  // Outputs, held between clk_half edges
  bit fetch_ready;
  bit write_ready;
  bit fill_valid;
  int fill_id;
  bit [511:0] fill_data;
  int offered;

  // Traffic settings, changed by the tests
  int fetch_ready_percent;
  int write_ready_percent;
  int fill_gap_percent;
  int latency_low;
  int latency_high;
  int fetch_hold_until;
  int write_hold_until;
  int fill_hold_until;

  // Counts and edges for the tests
  int fetches;
  int fills;
  int stale_fills;
  int writes;
  int fetch_edge_of[int];
  int write_edge_of[int];
  int fill_edge_of[int];
  int fill_blocked;
  int longest_fill_block;

  function new(cwb_reference reference_model, cwb_random generator, int entry_count);
    reference = reference_model;
    random = generator;
    entries = entry_count;
    errors = 0;
    half_cycle = 0;
    fetch_ready = 0;
    write_ready = 0;
    fill_valid = 0;
    fill_id = 0;
    fill_data = 0;
    offered = -1;
    fetch_ready_percent = 100;
    write_ready_percent = 100;
    fill_gap_percent = 0;
    latency_low = 2;
    latency_high = 40;
    fetch_hold_until = 0;
    write_hold_until = 0;
    fill_hold_until = 0;
    fetches = 0;
    fills = 0;
    stale_fills = 0;
    writes = 0;
    fill_blocked = 0;
    longest_fill_block = 0;
  endfunction

  function void error(int edge_number, string text);
    errors++;
    if (errors <= 40)
      $display("ERROR edge %0d: %s", edge_number, text);
  endfunction

  function bit [511:0] read(int line);
    if (memory.exists(line))
      return memory[line];
    return cwb_reference::initial_line(line);
  endfunction

  // Fetches outstanding at a core reset can only come back as stale fills
  function void core_reset();
    foreach (outstanding[index])
      outstanding[index].stale = 1;
  endfunction

  // The partner runs on clk_core with half_phase as its clock enable, so this is called once per clk_half edge,
  // and what it sets is seen by the block at the next clk_half edge.
  function void step(int edge_number, bit fetch_valid, int fetch_line, int fetch_id, bit fill_ready,
                     bit write_valid, int write_line, bit [511:0] write_data);
    request_record request;
    int choice;
    half_cycle++;
    if (fill_valid && !fill_ready)
      fill_blocked++;
    else
      fill_blocked = 0;
    if (fill_blocked > longest_fill_block)
      longest_fill_block = fill_blocked;

    // Fetch transfer
    if (fetch_valid && fetch_ready) begin
      if (fetch_id >= entries)
        error(edge_number, $sformatf("fetch of line %06h with id %0d, beyond the %0d entries", fetch_line, fetch_id, entries));
      foreach (outstanding[index])
        if (outstanding[index].id == fetch_id)
          error(edge_number, $sformatf("fetch of line %06h with id %0d while the fill for line %06h with that id is outstanding",
                                       fetch_line, fetch_id, outstanding[index].line));
      request.id = fetch_id;
      request.line = fetch_line;
      request.accept_edge = edge_number;
      request.accept_cycle = half_cycle;
      request.due_cycle = half_cycle + random.range(latency_low, latency_high);
      request.stale = 0;
      outstanding.push_back(request);
      reference.fetch_accepted(edge_number, fetch_line, fetch_id);
      fetch_edge_of[fetch_line] = edge_number;
      fetches++;
    end

    // Fill transfer
    if (fill_valid && fill_ready) begin
      if (outstanding[offered].stale)
        stale_fills++;
      else
        reference.fill_accepted(edge_number, fill_id);
      fill_edge_of[outstanding[offered].line] = edge_number;
      outstanding.delete(offered);
      fill_valid = 0;
      offered = -1;
      fills++;
    end

    // Write transfer
    if (write_valid && write_ready) begin
      foreach (outstanding[index])
        if (!outstanding[index].stale && outstanding[index].line == write_line)
          error(edge_number, $sformatf("write of line %06h while its fetch from edge %0d is outstanding",
                                       write_line, outstanding[index].accept_edge));
      memory[write_line] = write_data;
      reference.write_accepted(edge_number, write_line, write_data);
      write_edge_of[write_line] = edge_number;
      writes++;
    end

    // Outputs for the next clk_half edge
    fetch_ready = edge_number + 2 >= fetch_hold_until && random.chance(fetch_ready_percent);
    write_ready = edge_number + 2 >= write_hold_until && random.chance(write_ready_percent);
    if (!fill_valid && edge_number + 2 >= fill_hold_until && !random.chance(fill_gap_percent)) begin
      choice = -1;
      foreach (outstanding[index])
        if (outstanding[index].due_cycle <= half_cycle + 1) begin
          if (choice < 0 || random.chance(50))
            choice = index;
          if (outstanding[index].accept_cycle + FILL_DEADLINE - 48 <= half_cycle) begin
            choice = index;
            break;
          end
        end
      if (choice >= 0) begin
        offered = choice;
        fill_valid = 1;
        fill_id = outstanding[choice].id;

        // Every write accepted before is in the fill
        fill_data = read(outstanding[choice].line);
      end
    end

    // A late fill is the partner's fault only while its fill port is free
    if (offered < 0 && edge_number + 2 >= fill_hold_until)
      foreach (outstanding[index])
        if (outstanding[index].accept_cycle + FILL_DEADLINE <= half_cycle)
          error(edge_number, $sformatf("testbench partner late: fill for line %06h not offered within %0d clk_half cycles",
                                       outstanding[index].line, FILL_DEADLINE));
  endfunction
endclass
