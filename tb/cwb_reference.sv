// Reference model of the buffer as its ports show it

class cwb_reference;
  localparam int NEVER = 32'h3FFF_FFFF;

  // Edges a close may lag behind its line becoming ready to leave (eight lookup edges, one forced gap, pipeline)
  localparam int CLOSE_SLACK = 20;

  // Edges after its s_write transfer during which a line may still answer lookups, because the write buffer
  // learns of the transfer through the clk_half registers
  localparam int WRITE_FORGET = 3;

  typedef struct {
    int edge_number;
    bit [2:0] word;
    bit [63:0] data;
    bit [7:0] mask;
    bit [511:0] line_after;
  } update_record;

  typedef struct {
    int first;
    int last;
    int write_edge;
    int write_number;
    int full_edge;
    bit whole_words;
    int fetch_count;
    int fill_edge;
    int close_earliest;
    int close_latest;
  } generation_record;

  typedef struct {
    int line;
    int id;
    int accept_edge;
    int fill_edge;
    bit assigned;
  } fetch_record;

  typedef struct {
    int accept_edge;
    int response_edge;
    int line;
    bit [2:0] word;
    int visible;
    bit hit;
    bit [7:0] mask;
    bit [63:0] data;
  } lookup_record;

  // Epoch state, cleared by a core reset
  update_record updates[int][$];
  bit [511:0] base[int];
  int written[int];
  generation_record generations[int][$];
  fetch_record fetches[$];
  int write_edges[$];
  int write_lines[$];
  lookup_record pending[$];
  lookup_record answered[$];
  bit unwritten[int];

  // Kept across epochs
  bit [511:0] memory[int];
  int errors;
  int lookups_checked;
  int longest_latency;

  function new();
    errors = 0;
    lookups_checked = 0;
    longest_latency = 0;
  endfunction

  function void error(int edge_number, string text);
    errors++;
    if (errors <= 40)
      $display("ERROR edge %0d: %s", edge_number, text);
  endfunction

  // DRAM contents before any write, a fixed pattern of the address
  static function bit [511:0] initial_line(int line);
    bit [63:0] value;
    bit [511:0] result;
    value = 64'h6A09_E667_F3BC_C908 ^ {40'h0, 24'(line)};
    for (int word = 0; word < 8; word++) begin
      value = (value ^ (value >> 31)) * 64'h9E37_79B9_7F4A_7C15 + 64'(word);
      result[64*word +: 64] = value;
    end
    return result;
  endfunction

  function bit [511:0] memory_line(int line);
    if (memory.exists(line))
      return memory[line];
    return initial_line(line);
  endfunction

  function int visible_count(int line);
    if (!updates.exists(line))
      return 0;
    return updates[line].size();
  endfunction

  function bit [511:0] line_after(int line, int count);
    if (count == 0)
      return base[line];
    return updates[line][count-1].line_after;
  endfunction

  // Latest accepted value of every byte, or DRAM's where no update was accepted since the last core reset
  function bit [511:0] expected_line(int line);
    if (updates.exists(line) && updates[line].size() > 0)
      return updates[line][$].line_after;
    return memory_line(line);
  endfunction

  function int open_line_count();
    return unwritten.num();
  endfunction

  function int unfilled_fetches();
    int count = 0;
    foreach (fetches[index])
      if (fetches[index].fill_edge == NEVER)
        count++;
    return count;
  endfunction

  // Something accepted at or before the edge is still in the buffer or on its way to DRAM
  function bit holds_since(int edge_number);
    foreach (unwritten[line])
      if (updates[line][written[line]].edge_number <= edge_number)
        return 1;
    foreach (fetches[index])
      if (fetches[index].fill_edge == NEVER && fetches[index].accept_edge <= edge_number)
        return 1;
    return 0;
  endfunction

  function int fetch_count(int line, int after_edge);
    int count = 0;
    foreach (fetches[index])
      if (fetches[index].line == line && fetches[index].accept_edge > after_edge)
        count++;
    return count;
  endfunction

  function int first_fetch_edge(int line, int after_edge);
    foreach (fetches[index])
      if (fetches[index].line == line && fetches[index].accept_edge > after_edge)
        return fetches[index].accept_edge;
    return NEVER;
  endfunction

  // Edge of the update that completed the line in whole words, among its unwritten updates accepted
  // by the last edge given, or NEVER
  function int whole_words_edge(int line, int last_edge);
    bit [7:0] whole = 0;
    if (!unwritten.exists(line))
      return NEVER;
    for (int index = written[line]; index < updates[line].size(); index++) begin
      if (updates[line][index].edge_number > last_edge)
        break;
      if (updates[line][index].mask == 8'hFF)
        whole[updates[line][index].word] = 1;
      if (&whole)
        return updates[line][index].edge_number;
    end
    return NEVER;
  endfunction

  function int written_count(int line);
    if (!written.exists(line))
      return 0;
    return written[line];
  endfunction

  // North update port
  function void update_accepted(int edge_number, int line, bit [2:0] word, bit [63:0] data, bit [7:0] mask);
    update_record record;
    bit [511:0] value;
    if (!updates.exists(line)) begin
      base[line] = memory_line(line);
      written[line] = 0;
    end
    value = expected_line(line);
    for (int index = 0; index < 8; index++)
      if (mask[index])
        value[64*word + 8*index +: 8] = data[8*index +: 8];
    record.edge_number = edge_number;
    record.word = word;
    record.data = data;
    record.mask = mask;
    record.line_after = value;
    updates[line].push_back(record);
    unwritten[line] = 1;
  endfunction

  // North lookup port, called before the update accepted at the same edge
  function void lookup_accepted(int edge_number, int line, bit [2:0] word);
    lookup_record record;
    record.accept_edge = edge_number;
    record.response_edge = NEVER;
    record.line = line;
    record.word = word;
    record.visible = visible_count(line);
    record.hit = 0;
    record.mask = 0;
    record.data = 0;
    pending.push_back(record);
  endfunction

  function void response(int edge_number, bit valid, bit hit, bit [7:0] mask, bit [63:0] data);
    lookup_record record;
    while (pending.size() > 0 && pending[0].accept_edge + 8 < edge_number) begin
      error(edge_number, $sformatf("no response to the lookup accepted at edge %0d", pending[0].accept_edge));
      void'(pending.pop_front());
    end
    if (!valid) begin
      if (hit || mask != 0 || data != 0)
        error(edge_number, $sformatf("response hit %0b, mask %02h, data %016h while n_response_valid is low", hit, mask, data));
      if (pending.size() > 0 && pending[0].accept_edge + 4 == edge_number)
        error(edge_number, $sformatf("no response four edges after the lookup accepted at edge %0d", pending[0].accept_edge));
      return;
    end
    if (pending.size() == 0) begin
      error(edge_number, "response with no lookup outstanding");
      return;
    end
    record = pending.pop_front();
    record.response_edge = edge_number;
    record.hit = hit;
    record.mask = mask;
    record.data = data;
    if (edge_number - record.accept_edge > longest_latency)
      longest_latency = edge_number - record.accept_edge;
    if (edge_number - record.accept_edge != 4)
      error(edge_number, $sformatf("response %0d edges after the lookup accepted at edge %0d", edge_number - record.accept_edge, record.accept_edge));
    check_data(record);
    answered.push_back(record);
    lookups_checked++;
  endfunction

  function string edge_text(int edge_number);
    if (edge_number == NEVER)
      return "none";
    return $sformatf("%0d", edge_number);
  endfunction

  function string describe(lookup_record record);
    return $sformatf("lookup of line %06h word %0d accepted at edge %0d", record.line, record.word, record.accept_edge);
  endfunction

  function void check_data(lookup_record record);
    bit [63:0] expected;
    expected = 0;
    if (record.visible > 0)
      expected = line_after(record.line, record.visible)[64*record.word +: 64];
    if (!record.hit && record.mask != 0)
      error(record.response_edge, $sformatf("%s: mask %02h with hit low", describe(record), record.mask));
    if (record.visible == 0 && (record.hit || record.mask != 0))
      error(record.response_edge, $sformatf("%s: hit %0b mask %02h, but the line holds no update", describe(record), record.hit, record.mask));
    for (int index = 0; index < 8; index++) begin
      if (record.mask[index] && record.data[8*index +: 8] != expected[8*index +: 8])
        error(record.response_edge, $sformatf("%s: byte %0d is %02h, expected %02h (data %016h, expected %016h, mask %02h)",
                                              describe(record), index, record.data[8*index +: 8], expected[8*index +: 8],
                                              record.data, expected, record.mask));
      if (!record.mask[index] && record.data[8*index +: 8] != 0)
        error(record.response_edge, $sformatf("%s: byte %0d is %02h where the mask is 0", describe(record), index, record.data[8*index +: 8]));
    end
  endfunction

  // South fetch, fill and write ports
  function void fetch_accepted(int edge_number, int line, int id);
    fetch_record record;
    foreach (fetches[index])
      if (fetches[index].id == id && fetches[index].fill_edge == NEVER)
        error(edge_number, $sformatf("fetch of line %06h with id %0d, which the fetch of line %06h at edge %0d still holds",
                                     line, id, fetches[index].line, fetches[index].accept_edge));
    if (!unwritten.exists(line) || updates[line][written[line]].edge_number >= edge_number)
      error(edge_number, $sformatf("fetch of line %06h, which holds no update", line));
    record.line = line;
    record.id = id;
    record.accept_edge = edge_number;
    record.fill_edge = NEVER;
    record.assigned = 0;
    fetches.push_back(record);
  endfunction

  // Fills of fetches from before a core reset are not in this epoch's list and are ignored
  function void fill_accepted(int edge_number, int id);
    foreach (fetches[index])
      if (fetches[index].id == id && fetches[index].fill_edge == NEVER) begin
        fetches[index].fill_edge = edge_number;
        return;
      end
  endfunction

  // A line is full once all 64 byte-valid bits are set, however the updates set them. Whole words
  // tells whether each word was also written whole by one update, which bounds the close.
  function int full_edge_of(int line, int first, int last, output bit whole_words);
    bit [63:0] valid = 0;
    bit [7:0] whole = 0;
    whole_words = 0;
    for (int index = first; index <= last; index++) begin
      valid[8*updates[line][index-1].word +: 8] |= updates[line][index-1].mask;
      if (updates[line][index-1].mask == 8'hFF)
        whole[updates[line][index-1].word] = 1;
      if (&valid) begin
        whole_words = &whole;
        return updates[line][index-1].edge_number;
      end
    end
    return NEVER;
  endfunction

  function generation_record new_generation(int line, int first, int last, int write_edge);
    generation_record record;
    record.first = first;
    record.last = last;
    record.write_edge = write_edge;
    record.write_number = -1;
    record.full_edge = full_edge_of(line, first, last, record.whole_words);
    record.fetch_count = 0;
    record.fill_edge = NEVER;
    record.close_earliest = NEVER;
    record.close_latest = NEVER;
    return record;
  endfunction

  // Fetches of the line accepted before the edge belong to this generation, unless the line had already started
  // its next generation when the fetch was made, in which case the fetch overtook this write.
  function void assign_fetches(int line, ref generation_record record, input int before_edge, input bit written_out);
    int next_edge;
    next_edge = NEVER;
    if (record.last < updates[line].size())
      next_edge = updates[line][record.last].edge_number;
    foreach (fetches[index]) begin
      if (fetches[index].line != line || fetches[index].assigned || fetches[index].accept_edge > before_edge)
        continue;
      if (next_edge + 2 < fetches[index].accept_edge) begin
        error(record.write_edge, $sformatf("fetch of line %06h at edge %0d overtook the write of the line at edge %0d",
                                           line, fetches[index].accept_edge, record.write_edge));
        continue;
      end
      fetches[index].assigned = 1;
      record.fetch_count++;
      record.fill_edge = fetches[index].fill_edge;
      if (written_out && fetches[index].fill_edge >= record.write_edge)
        error(record.write_edge, $sformatf("line %06h written before the fill of its fetch at edge %0d", line, fetches[index].accept_edge));
    end
    if (record.fetch_count > 1)
      error(record.write_edge, $sformatf("line %06h fetched %0d times for one entry", line, record.fetch_count));
  endfunction

  // A line written to DRAM must equal the line after one of its updates since its last write, and that update
  // ends the generation that left. Random data makes the match unique.
  function void write_accepted(int edge_number, int line, bit [511:0] data);
    generation_record record;
    int cut;
    memory[line] = data;
    write_edges.push_back(edge_number);
    write_lines.push_back(line);
    if (!unwritten.exists(line)) begin
      error(edge_number, $sformatf("write of line %06h, which holds no update", line));
      return;
    end
    cut = -1;
    for (int count = written[line] + 1; count <= updates[line].size(); count++)
      if (updates[line][count-1].edge_number < edge_number && updates[line][count-1].line_after == data) begin
        cut = count;
        break;
      end
    if (cut < 0) begin
      cut = updates[line].size();
      while (cut > written[line] + 1 && updates[line][cut-1].edge_number >= edge_number)
        cut--;
      report_write_mismatch(edge_number, line, data, line_after(line, cut));
    end
    record = new_generation(line, written[line] + 1, cut, edge_number);
    record.write_number = write_edges.size() - 1;
    assign_fetches(line, record, edge_number, 1);
    if (record.full_edge == NEVER && record.fetch_count == 0)
      error(edge_number, $sformatf("partial line %06h written without a fetch", line));
    generations[line].push_back(record);
    written[line] = cut;
    if (cut == updates[line].size())
      unwritten.delete(line);
  endfunction

  function void report_write_mismatch(int edge_number, int line, bit [511:0] data, bit [511:0] expected);
    string bytes;
    int shown;
    bytes = "";
    shown = 0;
    for (int index = 0; index < 64 && shown < 6; index++)
      if (data[8*index +: 8] != expected[8*index +: 8]) begin
        bytes = {bytes, $sformatf(" byte %0d %02h (expected %02h)", index, data[8*index +: 8], expected[8*index +: 8])};
        shown++;
      end
    error(edge_number, $sformatf("write of line %06h matches no state of the line since its last write:%s", line, bytes));
  endfunction

  // Close windows, in the order of the writes
  function void bound_closes();
    int earliest;
    int latest;
    int previous_earliest;
    int previous_latest;
    int ready_edge;
    int next_edge;
    int count[int];
    previous_earliest = -NEVER;
    previous_latest = -NEVER;
    foreach (write_lines[number]) begin
      int line;
      int index;
      line = write_lines[number];
      if (!count.exists(line))
        count[line] = 0;
      index = count[line];
      count[line]++;
      if (!generations.exists(line) || index >= generations[line].size() || generations[line][index].write_number != number)
        continue;
      ready_edge = generations[line][index].full_edge;
      if (generations[line][index].fetch_count > 0)
        ready_edge = generations[line][index].fill_edge;
      if (ready_edge == NEVER)
        ready_edge = updates[line][generations[line][index].first-1].edge_number;
      earliest = ready_edge;
      if (number >= 2 && write_edges[number-2] > earliest)
        earliest = write_edges[number-2];
      if (previous_earliest + 1 > earliest)
        earliest = previous_earliest + 1;
      latest = (earliest > previous_latest + 1 ? earliest : previous_latest + 1) + CLOSE_SLACK;
      // A line whose last bytes came in partial updates waits for its mask-row check, which has no
      // bound of its own under traffic.
      if (generations[line][index].fetch_count == 0 && !generations[line][index].whole_words)
        latest = generations[line][index].write_edge - 1;
      if (latest > generations[line][index].write_edge - 1)
        latest = generations[line][index].write_edge - 1;
      if (generations[line][index].last < updates[line].size()) begin
        next_edge = updates[line][generations[line][index].last].edge_number + 2;
        if (latest > next_edge)
          latest = next_edge;
      end
      if (latest < earliest)
        latest = earliest;
      generations[line][index].close_earliest = earliest;
      generations[line][index].close_latest = latest;
      previous_earliest = earliest;
      previous_latest = latest;
    end
  endfunction

  // Lines still in the buffer when the epoch ends keep a generation that never left
  function void add_dropped_generations(int edge_number, bit final_check);
    foreach (unwritten[line]) begin
      generation_record record;
      if (final_check)
        error(edge_number, $sformatf("line %06h still holds %0d updates that never reached DRAM", line, updates[line].size() - written[line]));
      record = new_generation(line, written[line] + 1, updates[line].size(), NEVER);
      assign_fetches(line, record, NEVER, 0);
      if (record.fetch_count > 0 && record.fill_edge != NEVER)
        record.close_earliest = record.fill_edge;
      else if (record.fetch_count == 0 && record.full_edge != NEVER)
        record.close_earliest = record.full_edge;
      generations[line].push_back(record);
    end
  endfunction

  // Closes are not seen at the ports, so hit and mask are checked once the epoch's writes are known. A response
  // is accepted when some close and write-buffer timing within the bounds above gives it.
  function void check_structure(lookup_record record);
    generation_record generation;
    int line;
    int index;
    int edge_number;
    bit [7:0] entry_mask;
    bit older_possible;
    bit older_certain;
    bit self_possible;
    bit open_possible;
    bit written_possible;
    bit written_certain;
    bit allow_nowhere;
    bit allow_entry;
    bit allow_full;
    string allowed;
    line = record.line;
    edge_number = record.accept_edge;
    if (record.visible == 0)
      return;
    index = -1;
    for (int number = 0; number < generations[line].size(); number++)
      if (generations[line][number].first <= record.visible && record.visible <= generations[line][number].last)
        index = number;
    if (index < 0) begin
      error(record.response_edge, $sformatf("%s: model has no generation for it", describe(record)));
      return;
    end
    generation = generations[line][index];
    entry_mask = 0;
    for (int count = generation.first; count <= record.visible; count++)
      if (updates[line][count-1].word == record.word)
        entry_mask |= updates[line][count-1].mask;
    older_possible = 0;
    older_certain = 0;
    for (int number = 0; number < index; number++) begin
      if (generations[line][number].write_edge >= edge_number + 1 - WRITE_FORGET)
        older_possible = 1;
      if (generations[line][number].write_edge >= edge_number + 4)
        older_certain = 1;
    end
    open_possible = record.visible < generation.last || generation.close_latest >= edge_number;
    self_possible = record.visible == generation.last && generation.close_earliest <= edge_number + 3
                    && generation.write_edge >= edge_number + 1 - WRITE_FORGET;
    written_possible = record.visible == generation.last && generation.write_edge <= edge_number + 2;
    written_certain = record.visible == generation.last && generation.write_edge <= edge_number - WRITE_FORGET;
    allow_nowhere = written_possible && !older_certain;
    allow_entry = open_possible && !older_certain && !written_certain;
    allow_full = older_possible || self_possible || (allow_entry && entry_mask == 8'hFF);
    if (!record.hit && allow_nowhere)
      return;
    if (record.hit && record.mask == 8'hFF && allow_full)
      return;
    if (record.hit && record.mask == entry_mask && allow_entry)
      return;
    allowed = allow_nowhere ? " a miss" : "";
    if (allow_entry)
      allowed = {allowed, $sformatf(" mask %02h", entry_mask)};
    if (allow_full && !(allow_entry && entry_mask == 8'hFF))
      allowed = {allowed, " mask ff"};
    error(record.response_edge, $sformatf("%s: hit %0b mask %02h, expected%s (line closed between edges %s and %s, written at edge %s)",
                                          describe(record), record.hit, record.mask, allowed, edge_text(generation.close_earliest),
                                          edge_text(generation.close_latest), edge_text(generation.write_edge)));
  endfunction

  // Called at the edge where a core reset clears the buffer, and at the end of a run
  function void end_epoch(int edge_number, bit final_check);
    add_dropped_generations(edge_number, final_check);
    bound_closes();
    foreach (answered[index])
      check_structure(answered[index]);
    if (final_check) begin
      foreach (fetches[index])
        if (!fetches[index].assigned)
          error(edge_number, $sformatf("fetch of line %06h at edge %0d has no write after it", fetches[index].line, fetches[index].accept_edge));
      if (pending.size() > 0)
        error(edge_number, $sformatf("%0d lookups have no response", pending.size()));
    end
    updates.delete();
    base.delete();
    written.delete();
    generations.delete();
    fetches.delete();
    write_edges.delete();
    write_lines.delete();
    answered.delete();
    unwritten.delete();
  endfunction

  // A core reset drops every lookup whose response is not yet on the ports
  function void drop_lookups(int edge_number);
    while (pending.size() > 0 && pending[$].accept_edge + 4 >= edge_number)
      void'(pending.pop_back());
  endfunction
endclass
