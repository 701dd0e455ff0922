-- Update and lookup pipelines of the check-bit buffer, one rule firing per clk_core edge

const
  ENTRY_COUNT : 4;
  LINE_COUNT : 2;
  WORD_COUNT : 2;
  BYTE_COUNT : 2;
  SLOT_COUNT : 2;
  READY_FREE : 3;
  CLOSE_WAIT : 8;
  NO_UPDATE : 6;

  -- Ages of the tracked byte
  OLD : 4;
  UNKNOWN : 5;

  -- Mask bit of a row read and written at one edge
  MASK_UNKNOWN : 2;

  -- Victim choice. The watermark's clamp, ENTRIES - 4, is zero at four entries, so every
  -- partial line is at the watermark and is chosen as soon as no other line is in FETCH.
  -- A choice at any edge, or never, stands for every eviction rule.
  AT_WATERMARK : 0;
  AT_ANY_EDGE : 1;
  VICTIM_CHOICE : AT_WATERMARK;

  -- Broken variants, selected by make broken
  BROKEN : 0;
  NO_UPDATE_BYPASS : 1;
  NO_LOOKUP_BYPASS : 2;
  WORD_FORWARD_ONLY : 3;
  LATE_SLOT_CHOICE : 4;
  HIT_ON_CLOSED : 5;
  NO_READY_DROP : 6;
  NO_FETCH_HOLD : 7;

type
  entry_index : 0..ENTRY_COUNT-1;
  line_index : 0..LINE_COUNT-1;
  word_index : 0..WORD_COUNT-1;
  byte_index : 0..BYTE_COUNT-1;
  slot_index : 0..SLOT_COUNT-1;
  slot_count : 0..SLOT_COUNT;

  -- Every lookup reads word 0 of line 0, and only byte 0 of that word carries
  -- data. Lines, words and bytes are handled alike, so this stands for every
  -- pairing of a lookup and an update. A copy of the byte holds the number of
  -- updates of it accepted since the copy was written, OLD for four or more.
  byte_age : 0..UNKNOWN;
  mask_value : 0..MASK_UNKNOWN;
  word_mask : array [byte_index] of mask_value;
  row_mask : array [word_index] of word_mask;
  byte_enable : array [byte_index] of boolean;

  entry_state : enum { FREE, OPEN, FETCH, CLOSED };

  tag_record : record
    state : entry_state;
    line : line_index;
    full : array [word_index] of boolean;
    issued : boolean;
    filled : boolean;
  end;

  row_record : record
    mask : row_mask;
    data : byte_age;
  end;

  update_record : record
    valid : boolean;
    line : line_index;
    word : word_index;
    enable : byte_enable;
    data : byte_age;
    candidate_valid : boolean;
    candidate : entry_index;
    entry : entry_index;
    allocate : boolean;
  end;

  lookup_record : record
    valid : boolean;
    expected : 0..3;
    found : boolean;
    entry : entry_index;
    slot_found : boolean;
    slot : slot_index;
    mask : word_mask;
    data : byte_age;
    read_line : line_index;
  end;

  line_read_record : record
    valid : boolean;
    entry : entry_index;
    slot : slot_index;
    line : line_index;
    read : row_record;
  end;

  slot_state : enum { EMPTY, RESERVED, LOADED };

  -- The data register of a slot is kept apart from its state, because a
  -- lookup may still read a slot that has been written out or reserved again.
  slot_record : record
    state : slot_state;
    line : line_index;
    data_valid : boolean;
    data_line : line_index;
    data : byte_age;
  end;

  fill_record : record
    valid : boolean;
    entry : entry_index;
    line : line_index;
    data : byte_age;
  end;

var
  tag : array [entry_index] of tag_record;
  row : array [entry_index] of row_record;
  update1 : update_record;
  update2 : update_record;
  update3 : update_record;
  lookup1 : lookup_record;
  lookup2 : lookup_record;
  lookup3 : lookup_record;
  read1 : line_read_record;
  read2 : line_read_record;
  read3 : line_read_record;
  slot : array [slot_index] of slot_record;
  head : slot_index;
  count : slot_count;
  fill_buffer : fill_record;
  dram : byte_age;
  close_wait : 0..CLOSE_WAIT + 1;
  lookup_blocked : boolean;

  -- Derived from the state above once per edge, for the rule guards
  free_entries : 0..ENTRY_COUNT;
  evictable : array [line_index] of boolean;
  fill_pending : boolean;

-- Idle records

procedure clear_update(var u : update_record);
begin
  u.valid := false;
  undefine u.line;
  undefine u.word;
  undefine u.enable;
  undefine u.data;
  undefine u.candidate_valid;
  undefine u.candidate;
  undefine u.entry;
  undefine u.allocate;
end;

procedure clear_lookup(var q : lookup_record);
begin
  q.valid := false;
  undefine q.expected;
  undefine q.found;
  undefine q.entry;
  undefine q.slot_found;
  undefine q.slot;
  undefine q.mask;
  undefine q.data;
  undefine q.read_line;
end;

procedure clear_line_read(var r : line_read_record);
begin
  r.valid := false;
  undefine r.entry;
  undefine r.slot;
  undefine r.line;
  undefine r.read;
end;

procedure clear_fill();
begin
  fill_buffer.valid := false;
  undefine fill_buffer.entry;
  undefine fill_buffer.line;
  undefine fill_buffer.data;
end;

-- A free row keeps its last owner's bytes. Every mask bit set is the worst case.
procedure clear_row(e : entry_index);
begin
  for w : word_index do
    for b : byte_index do
      row[e].mask[w][b] := 1;
    end;
  end;
  row[e].data := OLD;
end;

procedure clear_tag(e : entry_index);
begin
  tag[e].state := FREE;
  undefine tag[e].line;
  undefine tag[e].full;
  undefine tag[e].issued;
  undefine tag[e].filled;
end;

procedure clear_slot(s : slot_index);
begin
  slot[s].state := EMPTY;
  undefine slot[s].line;
end;

procedure clear_slot_data(s : slot_index);
begin
  slot[s].data_valid := false;
  undefine slot[s].data_line;
  undefine slot[s].data;
end;

-- Queries

function is_active(e : entry_index) : boolean;
begin
  return tag[e].state = OPEN | tag[e].state = FETCH;
end;

function line_full(e : entry_index) : boolean;
begin
  return forall w : word_index do tag[e].full[w] end;
end;

function slot_holds(l : line_index) : boolean;
begin
  return exists s : slot_index do slot[s].state != EMPTY & slot[s].line = l end;
end;

function is_closable(e : entry_index) : boolean;
begin
  return (tag[e].state = OPEN & line_full(e)) | (tag[e].state = FETCH & tag[e].filled);
end;

function close_pending() : boolean;
begin
  return count < SLOT_COUNT & exists e : entry_index do is_closable(e) end;
end;

function update_ready() : boolean;
begin
  return free_entries >= READY_FREE;
end;

function drained() : boolean;
begin
  return (forall e : entry_index do tag[e].state = FREE end)
       & count = 0
       & !update1.valid & !update2.valid & !update3.valid
       & !read1.valid & !read2.valid & !read3.valid
       & !fill_buffer.valid;
end;

function older(a : byte_age) : byte_age;
begin
  if a >= OLD then
    return a;
  endif;
  return a + 1;
end;

procedure derive();
var fetch_active : boolean;
begin
  free_entries := 0;
  fetch_active := false;
  fill_pending := false;
  for e : entry_index do
    if tag[e].state = FREE then
      free_entries := free_entries + 1;
    endif;
    if tag[e].state = FETCH then
      fetch_active := true;
      if tag[e].issued & !tag[e].filled then
        fill_pending := true;
      endif;
    endif;
  end;
  for l : line_index do
    evictable[l] := !fetch_active
      & exists e : entry_index do tag[e].state = OPEN & tag[e].line = l & !line_full(e) end;
  end;
end;

-- Youngest write-buffer slot that holds or has reserved a line
procedure find_slot(l : line_index; var found : boolean; var s : slot_index);
var i : slot_index;
begin
  found := false;
  for k : slot_index do
    i := (head + k) % SLOT_COUNT;
    if k < count & slot[i].line = l then
      found := true;
      s := i;
    endif;
  end;
end;

-- One SRAM row read at an edge at which update3 may write it. Written bits
-- read as unknown.
procedure read_row(e : entry_index; var result : row_record);
begin
  result := row[e];
  if update3.valid & update3.entry = e then
    for w : word_index do
      for b : byte_index do
        if update3.allocate | (w = update3.word & update3.enable[b]) then
          result.mask[w][b] := MASK_UNKNOWN;
        endif;
      end;
    end;
    if update3.word = 0 & update3.enable[0] then
      result.data := UNKNOWN;
    endif;
  endif;
end;

-- Every bit that update3 writes into the lookup's row at the read edge
procedure forward(var result : row_record);
begin
  for w : word_index do
    for b : byte_index do
      if w = update3.word & update3.enable[b] then
        result.mask[w][b] := 1;
      elsif update3.allocate & BROKEN != WORD_FORWARD_ONLY then
        result.mask[w][b] := 0;
      endif;
    end;
  end;
  if update3.word = 0 & update3.enable[0] then
    result.data := update3.data;
  endif;
end;

function tracked(line : line_index; word : word_index; enable : byte_enable) : boolean;
begin
  return line = 0 & word = 0 & enable[0];
end;

-- An update of the tracked byte makes every other copy of it one older.
procedure supersede();
begin
  for e : entry_index do
    if tag[e].state != FREE then
      if tag[e].line = 0 then
        row[e].data := older(row[e].data);
      endif;
    endif;
  end;

  if update2.valid then
    if tracked(update2.line, update2.word, update2.enable) then
      update2.data := older(update2.data);
    endif;
  endif;
  if update3.valid then
    if tracked(update3.line, update3.word, update3.enable) then
      update3.data := older(update3.data);
    endif;
  endif;

  if lookup1.valid then
    lookup1.expected := lookup1.expected + 1;
  endif;
  if lookup2.valid then
    lookup2.expected := lookup2.expected + 1;
  endif;
  if lookup3.valid then
    lookup3.expected := lookup3.expected + 1;
    if lookup3.found then
      if lookup3.read_line = 0 then
        lookup3.data := older(lookup3.data);
      endif;
    endif;
  endif;

  if read3.valid then
    if read3.line = 0 then
      read3.read.data := older(read3.read.data);
    endif;
  endif;

  for s : slot_index do
    if slot[s].data_valid then
      if slot[s].data_line = 0 then
        slot[s].data := older(slot[s].data);
      endif;
    endif;
  end;

  if fill_buffer.valid then
    if fill_buffer.line = 0 then
      fill_buffer.data := older(fill_buffer.data);
    endif;
  endif;

  dram := older(dram);
end;

-- Update choices: word 0 of line 0 with byte 0, byte 1 or both, word 1 of
-- line 0 full, either word of line 1 full, or none.
procedure decode(choice : 0..NO_UPDATE; var line : line_index; var word : word_index;
                 var enable : byte_enable);
begin
  line := 0;
  word := 0;
  enable[0] := true;
  enable[1] := true;
  switch choice
    case 0: enable[1] := false;
    case 1: enable[0] := false;
    case 2:
    case 3: word := 1;
    case 4: line := 1;
    case 5: line := 1; word := 1;
  else
    enable[0] := false;
    enable[1] := false;
  endswitch;
end;

-- Reset state

startstate "reset"
begin
  for e : entry_index do
    clear_tag(e);
    clear_row(e);
  end;
  clear_update(update1);
  clear_update(update2);
  clear_update(update3);
  clear_lookup(lookup1);
  clear_lookup(lookup2);
  clear_lookup(lookup3);
  clear_line_read(read1);
  clear_line_read(read2);
  clear_line_read(read3);
  for s : slot_index do
    clear_slot(s);
    clear_slot_data(s);
  end;
  head := 0;
  count := 0;
  clear_fill();
  dram := 0;
  close_wait := 0;
  lookup_blocked := false;
  derive();
end;

-- One clk_core edge. A lookup is offered at every edge. The update and the
-- South partner's write and fill acceptance are free choices.

ruleset choice : 0..NO_UPDATE; victim : 0..LINE_COUNT; write_accept : boolean; fill_arrive : boolean do
  rule "clk_core edge"
    (choice = NO_UPDATE | update_ready())
    & ((victim = LINE_COUNT & VICTIM_CHOICE = AT_WATERMARK) -> !(exists l : line_index do evictable[l] end))
    & (victim != LINE_COUNT -> evictable[victim])
    & (write_accept -> (count > 0 & slot[head].state = LOADED))
    & (fill_arrive -> (fill_pending & !fill_buffer.valid))
  ==>
  var update_line : line_index;
      update_word : word_index;
      update_enable : byte_enable;
      free_now : 0..ENTRY_COUNT;
      pending_now : boolean;
      resolve_entry : entry_index;
      resolve_allocate : boolean;
      candidate_valid : boolean;
      candidate : entry_index;
      found : boolean;
      hit : entry_index;
      slot_found : boolean;
      chosen : slot_index;
      lookup_read : row_record;
      lookup_read_line : line_index;
      line_read : row_record;
      merged : byte_age;
      response_slot_found : boolean;
      response_slot : slot_index;
      close : boolean;
      closing : entry_index;
      fetching : boolean;
      fetch_entry : entry_index;
      next_slot : slot_index;
  begin
    decode(choice, update_line, update_word, update_enable);
    free_now := free_entries;
    pending_now := close_pending();

    -- Resolve, cycle a+2
    if update2.valid then
      resolve_allocate := true;
      if update2.candidate_valid then
        if is_active(update2.candidate)
           | (BROKEN = HIT_ON_CLOSED & tag[update2.candidate].state = CLOSED) then
          if tag[update2.candidate].line != update2.line then
            error "update resolves to an entry of another line";
          endif;
          resolve_allocate := false;
          resolve_entry := update2.candidate;
        endif;
      endif;
      if resolve_allocate then
        if free_now = 0 then
          error "update finds no free entry to allocate";
        endif;
        for i : entry_index do
          if tag[ENTRY_COUNT - 1 - i].state = FREE then
            resolve_entry := ENTRY_COUNT - 1 - i;
          endif;
        end;
      endif;
    endif;

    -- Update search and allocation bypass, cycle a+1
    if update1.valid then
      candidate_valid := false;
      for e : entry_index do
        if is_active(e) then
          if tag[e].line = update1.line then
            candidate_valid := true;
            candidate := e;
          endif;
        endif;
      end;
      if BROKEN != NO_UPDATE_BYPASS & update2.valid then
        if update2.line = update1.line then
          candidate_valid := true;
          candidate := resolve_entry;
        endif;
      endif;
    endif;

    -- Lookup search, bypass and slot choice, cycle t+1
    if lookup1.valid then
      found := false;
      for e : entry_index do
        if is_active(e) then
          if tag[e].line = 0 then
            found := true;
            hit := e;
          endif;
        endif;
      end;
      if BROKEN != NO_LOOKUP_BYPASS & update2.valid then
        if update2.line = 0 then
          found := true;
          hit := resolve_entry;
        endif;
      endif;
      find_slot(0, slot_found, chosen);
    endif;

    -- Lookup read with forwarding, cycle t+2
    if lookup2.valid & lookup2.found then
      read_row(lookup2.entry, lookup_read);
      lookup_read_line := tag[lookup2.entry].line;
      if update3.valid & update3.entry = lookup2.entry then
        forward(lookup_read);
      endif;
    endif;

    -- Line read, two edges after the close
    if read2.valid then
      if lookup2.valid then
        error "line read and lookup read at one edge";
      endif;
      read_row(read2.entry, line_read);
    endif;

    -- Line merge into the reserved slot
    if read3.valid then
      for w : word_index do
        for b : byte_index do
          if read3.read.mask[w][b] = MASK_UNKNOWN then
            error "line read sees a mask bit being written";
          endif;
          if read3.read.mask[w][b] = 0 & !(fill_buffer.valid & fill_buffer.entry = read3.entry) then
            error "line read of a byte that is neither buffered nor fetched";
          endif;
        end;
      end;
      if read3.read.mask[0][0] = 1 then
        if read3.read.data = UNKNOWN then
          error "line read sees a byte being written";
        endif;
        merged := read3.read.data;
      else
        merged := fill_buffer.data;
      endif;
    endif;

    -- Response, cycle t+3
    if lookup3.valid then
      response_slot_found := lookup3.slot_found;
      if response_slot_found then
        response_slot := lookup3.slot;
      endif;
      if BROKEN = LATE_SLOT_CHOICE then
        find_slot(0, response_slot_found, response_slot);
      endif;

      if lookup3.found & lookup3.mask[0] = MASK_UNKNOWN then
        error "lookup sees a mask bit being written";
      endif;
      if lookup3.found & lookup3.mask[0] = 1 then
        if lookup3.read_line != 0 then
          error "lookup reads an entry of another line";
        endif;
        if lookup3.data = UNKNOWN then
          error "lookup sees a byte being written";
        endif;
        if lookup3.data != lookup3.expected then
          error "lookup returns a buffered byte that is not the last update before it";
        endif;
      elsif response_slot_found then
        if !slot[response_slot].data_valid then
          error "lookup reads a write-buffer slot before its line is loaded";
        endif;
        if slot[response_slot].data_line != 0 then
          error "lookup reads a write-buffer slot of another line";
        endif;
        if slot[response_slot].data != lookup3.expected then
          error "lookup returns a write-buffer byte that is not the last update before it";
        endif;
      elsif dram != lookup3.expected then
        error "lookup misses a byte that DRAM does not hold yet";
      endif;
    endif;

    -- Close at an edge without a lookup
    close := false;
    if lookup_blocked & pending_now then
      close := true;
      for i : entry_index do
        if is_closable(ENTRY_COUNT - 1 - i) then
          closing := ENTRY_COUNT - 1 - i;
        endif;
      end;
    endif;

    -- Fetch issue, held while a slot holds or has reserved the line
    fetching := false;
    for e : entry_index do
      if tag[e].state = FETCH & !tag[e].issued then
        if BROKEN = NO_FETCH_HOLD | !slot_holds(tag[e].line) then
          if slot_holds(tag[e].line) then
            error "fetch overtakes an earlier write of its line";
          endif;
          fetching := true;
          fetch_entry := e;
        endif;
      endif;
    end;

    -- Edge: South write
    if write_accept then
      if slot[head].line = 0 then
        dram := slot[head].data;
      endif;
      clear_slot(head);
      head := (head + 1) % SLOT_COUNT;
      count := count - 1;
    endif;

    -- Edge: fill
    if fill_arrive then
      for e : entry_index do
        if tag[e].state = FETCH & tag[e].issued & !tag[e].filled then
          tag[e].filled := true;
          fill_buffer.valid := true;
          fill_buffer.entry := e;
          fill_buffer.line := tag[e].line;
          fill_buffer.data := (tag[e].line = 0) ? dram : OLD;
        endif;
      end;
    endif;

    if fetching then
      tag[fetch_entry].issued := true;
    endif;

    -- Edge: line read and merge
    if read3.valid then
      slot[read3.slot].state := LOADED;
      slot[read3.slot].data_valid := true;
      slot[read3.slot].data_line := read3.line;
      slot[read3.slot].data := merged;
      if fill_buffer.valid & fill_buffer.entry = read3.entry then
        clear_fill();
      endif;
    endif;

    if read2.valid then
      read3 := read2;
      read3.read := line_read;
      clear_tag(read2.entry);
      clear_row(read2.entry);
    else
      clear_line_read(read3);
    endif;

    read2 := read1;

    if close then
      next_slot := (head + count) % SLOT_COUNT;
      tag[closing].state := CLOSED;
      slot[next_slot].state := RESERVED;
      slot[next_slot].line := tag[closing].line;
      count := count + 1;
      read1.valid := true;
      read1.entry := closing;
      read1.slot := next_slot;
      read1.line := tag[closing].line;
      undefine read1.read;
    else
      clear_line_read(read1);
    endif;

    -- Edge: victim
    if victim != LINE_COUNT then
      for e : entry_index do
        if tag[e].state = OPEN then
          if tag[e].line = victim then
            tag[e].state := FETCH;
            tag[e].issued := false;
            tag[e].filled := false;
          endif;
        endif;
      end;
    endif;

    -- Edge: SRAM write, cycle a+3
    if update3.valid then
      if tag[update3.entry].state = FREE then
        error "update writes a free entry";
      endif;
      if update3.allocate then
        for w : word_index do
          for b : byte_index do
            row[update3.entry].mask[w][b] := (w = update3.word & update3.enable[b]) ? 1 : 0;
          end;
        end;
      else
        for b : byte_index do
          if update3.enable[b] then
            row[update3.entry].mask[update3.word][b] := 1;
          endif;
        end;
      endif;
      if update3.word = 0 & update3.enable[0] then
        row[update3.entry].data := update3.data;
      endif;
      if update3.enable[0] & update3.enable[1] & tag[update3.entry].state != CLOSED then
        tag[update3.entry].full[update3.word] := true;
      endif;
    endif;

    -- Edge: tag write of an allocation, end of cycle a+2
    if update2.valid then
      if resolve_allocate then
        tag[resolve_entry].state := OPEN;
        tag[resolve_entry].line := update2.line;
        for w : word_index do
          tag[resolve_entry].full[w] := false;
        end;
      endif;
      update3 := update2;
      update3.entry := resolve_entry;
      update3.allocate := resolve_allocate;
      undefine update3.candidate_valid;
      undefine update3.candidate;
    else
      clear_update(update3);
    endif;

    if update1.valid then
      update2 := update1;
      update2.candidate_valid := candidate_valid;
      if candidate_valid then
        update2.candidate := candidate;
      endif;
    else
      clear_update(update2);
    endif;

    -- Edge: lookup pipeline
    if lookup2.valid then
      lookup3 := lookup2;
      if lookup2.found then
        lookup3.mask := lookup_read.mask[0];
        lookup3.data := lookup_read.data;
        lookup3.read_line := lookup_read_line;
      endif;
    else
      clear_lookup(lookup3);
    endif;

    if lookup1.valid then
      lookup2 := lookup1;
      lookup2.found := found;
      if found then
        lookup2.entry := hit;
      endif;
      lookup2.slot_found := slot_found;
      if slot_found then
        lookup2.slot := chosen;
      endif;
    else
      clear_lookup(lookup2);
    endif;

    if lookup_blocked then
      clear_lookup(lookup1);
    else
      clear_lookup(lookup1);
      lookup1.valid := true;
      lookup1.expected := 0;
    endif;

    -- Edge: n_lookup_ready for the next edge
    if lookup_blocked then
      lookup_blocked := false;
      close_wait := 0;
    elsif pending_now then
      close_wait := close_wait + 1;
      if close_wait = CLOSE_WAIT & BROKEN != NO_READY_DROP then
        lookup_blocked := true;
      endif;
    endif;

    -- Edge: update accepted
    if choice != NO_UPDATE then
      if tracked(update_line, update_word, update_enable) then
        supersede();
      endif;
      clear_update(update1);
      update1.valid := true;
      update1.line := update_line;
      update1.word := update_word;
      update1.enable := update_enable;
      update1.data := tracked(update_line, update_word, update_enable) ? 0 : OLD;
    else
      clear_update(update1);
    endif;

    -- Slot data that no lookup can still read
    for s : slot_index do
      if slot[s].state != LOADED
         & !(lookup2.valid & lookup2.slot_found & lookup2.slot = s)
         & !(lookup3.valid & lookup3.slot_found & lookup3.slot = s) then
        clear_slot_data(s);
      endif;
    end;
    if count = 0 & forall s : slot_index do !slot[s].data_valid end then
      head := 0;
    endif;

    derive();
  end;
end;

-- Properties

invariant "one active entry per line"
  forall e : entry_index do
    forall f : entry_index do
      (is_active(e) & is_active(f) & tag[e].line = tag[f].line) -> e = f
    end
  end;

invariant "write-buffer slots match their count"
  forall k : slot_index do
    (slot[(head + k) % SLOT_COUNT].state = EMPTY) = (k >= count)
  end;

invariant "drained buffer leaves DRAM at the latest update"
  drained() -> dram = 0;

-- Rumur's liveness check does not finish on a state space of this size, so
-- progress is checked as a bounded wait and by the deadlock check.
invariant "a close waits at most eight lookups"
  close_wait <= CLOSE_WAIT;

-- Reachability of the collisions

cover "lookup read meets an allocating write of its entry"
  lookup2.valid & lookup2.found & update3.valid & update3.allocate & update3.entry = lookup2.entry;

cover "lookup read meets a write of the other byte of its word"
  lookup2.valid & lookup2.found & update3.valid & !update3.allocate
  & update3.entry = lookup2.entry & update3.word = 0 & !update3.enable[0];

cover "update resolves after its entry has closed"
  update2.valid & update2.candidate_valid & tag[update2.candidate].state = CLOSED;

cover "lookup reads a slot that has been written out"
  lookup3.valid & lookup3.slot_found & slot[lookup3.slot].state = EMPTY;

cover "one line in both slots"
  count = 2 & slot[0].line = slot[1].line;

cover "lookup overlays its entry on a slot"
  lookup3.valid & lookup3.found & lookup3.slot_found;

cover "fetch held by a write of its line"
  exists e : entry_index do tag[e].state = FETCH & !tag[e].issued & slot_holds(tag[e].line) end;
