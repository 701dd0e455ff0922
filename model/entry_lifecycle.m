-- Entry life cycle of the check-bit buffer as messages between the core, cwb_south and the South partner

const
  ENTRY_COUNT : 2;
  LINE_COUNT : 2;
  BYTE_COUNT : 2;
  SLOT_COUNT : 2;
  POOL_COUNT : 2;
  RESET_COUNT : 1;

  -- The design drops n_lookup_ready after eight lookups. Two lookups give the
  -- same orderings here, because nothing else in this model counts cycles.
  CLOSE_WAIT : 2;

  -- Broken variants, selected by make broken
  BROKEN : 0;
  NO_FETCH_HOLD : 1;
  NO_RESET_HOLDOFF : 2;
  EARLY_CLOSE : 3;
  NO_READY_DROP : 4;
  EARLY_RELEASE : 5;
  FILL_ON_STATE : 6;
  YOUNGEST_FIRST : 7;

type
  entry_id : scalarset(ENTRY_COUNT);
  line_id : scalarset(LINE_COUNT);
  pool_index : scalarset(POOL_COUNT);
  slot_index : 0..SLOT_COUNT-1;
  byte_index : 0..BYTE_COUNT-1;
  ticket : 0..3;
  byte_flags : array [byte_index] of boolean;

  -- A copy of a line keeps, for each byte, only whether it holds the latest
  -- accepted update. The buffer moves bytes and never computes them, so this
  -- is exact for the data properties.
  line_data : array [byte_index] of boolean;

  entry_state : enum { FREE, OPEN, FETCH, CLOSED };

  entry_record : record
    state : entry_state;
    line : line_id;
    written : byte_flags;
    data : line_data;
    full : boolean;
    issued : boolean;
    filled : boolean;
  end;

  slot_state : enum { EMPTY, RESERVED, LOADED, HANDED };

  slot_record : record
    state : slot_state;
    line : line_id;
    owner : entry_id;
    data : line_data;
    order : ticket;
  end;

  fetch_record : record
    valid : boolean;
    id : entry_id;
    line : line_id;
  end;

  -- A fill carries the fetched line and a stale mark as ghost fields.
  fill_record : record
    valid : boolean;
    id : entry_id;
    line : line_id;
    served : boolean;
    data : line_data;
    stale : boolean;
  end;

  write_record : record
    valid : boolean;
    line : line_id;
    data : line_data;
    order : ticket;
  end;

var
  entry : array [entry_id] of entry_record;
  slot : array [slot_index] of slot_record;
  fill_buffer : fill_record;
  fetch_register : fetch_record;
  fill_register : fill_record;
  write_register : write_record;
  partner : array [pool_index] of fill_record;
  dram : array [line_id] of line_data;
  close_wait : 0..CLOSE_WAIT;
  holdoff : boolean;
  resets_left : 0..RESET_COUNT;
  next_close : ticket;
  next_write : ticket;

-- Idle records

procedure clear_entry(e : entry_id);
begin
  entry[e].state := FREE;
  undefine entry[e].line;
  undefine entry[e].written;
  undefine entry[e].data;
  undefine entry[e].full;
  undefine entry[e].issued;
  undefine entry[e].filled;
end;

procedure clear_slot(s : slot_index);
begin
  slot[s].state := EMPTY;
  undefine slot[s].line;
  undefine slot[s].owner;
  undefine slot[s].data;
  undefine slot[s].order;
end;

procedure clear_fill(var f : fill_record);
begin
  f.valid := false;
  undefine f.id;
  undefine f.line;
  undefine f.served;
  undefine f.data;
  undefine f.stale;
end;

procedure clear_fetch_register();
begin
  fetch_register.valid := false;
  undefine fetch_register.id;
  undefine fetch_register.line;
end;

procedure clear_write_register();
begin
  write_register.valid := false;
  undefine write_register.line;
  undefine write_register.data;
  undefine write_register.order;
end;

procedure remove_slot(first : slot_index);
begin
  for s : slot_index do
    if s >= first & s < SLOT_COUNT - 1 then
      slot[s] := slot[s + 1];
    endif;
  end;
  clear_slot(SLOT_COUNT - 1);
end;

-- Tickets only count writes in flight, so they restart whenever none is.
procedure restart_tickets();
begin
  if slot[0].state = EMPTY & !write_register.valid then
    next_close := 0;
    next_write := 0;
  endif;
end;

-- Entry and slot queries

function is_active(e : entry_id; l : line_id) : boolean;
begin
  return (entry[e].state = OPEN | entry[e].state = FETCH) & entry[e].line = l;
end;

function line_active(l : line_id) : boolean;
begin
  return exists e : entry_id do is_active(e, l) end;
end;

function slot_holds(l : line_id) : boolean;
begin
  return exists s : slot_index do slot[s].state != EMPTY & slot[s].line = l end;
end;

function is_waiting(e : entry_id) : boolean;
begin
  if BROKEN = FILL_ON_STATE then
    return entry[e].state = FETCH & !entry[e].filled;
  endif;
  return entry[e].state = FETCH & entry[e].issued & !entry[e].filled;
end;

function is_closable(e : entry_id) : boolean;
begin
  if entry[e].state = OPEN then
    return entry[e].full;
  endif;
  if entry[e].state = FETCH then
    return entry[e].filled | (BROKEN = EARLY_CLOSE & entry[e].full);
  endif;
  return false;
end;

function close_pending() : boolean;
begin
  return slot[SLOT_COUNT - 1].state = EMPTY & exists e : entry_id do is_closable(e) end;
end;

function fetch_chosen() : boolean;
begin
  return exists e : entry_id do entry[e].state = FETCH & !entry[e].issued end;
end;

function fetches_in_flight(e : entry_id) : 0..4;
var count : 0..4;
begin
  count := 0;
  if fetch_register.valid & fetch_register.id = e then
    count := count + 1;
  endif;
  for p : pool_index do
    if partner[p].valid & partner[p].id = e then
      count := count + 1;
    endif;
  end;
  if fill_register.valid & fill_register.id = e then
    count := count + 1;
  endif;
  return count;
end;

function fresh_in_flight(e : entry_id) : boolean;
begin
  return (fetch_register.valid & fetch_register.id = e)
       | (exists p : pool_index do partner[p].valid & !partner[p].stale & partner[p].id = e end)
       | (fill_register.valid & !fill_register.stale & fill_register.id = e);
end;

function stale_in_flight() : boolean;
begin
  return (exists p : pool_index do partner[p].valid & partner[p].stale end)
       | (fill_register.valid & fill_register.stale);
end;

-- Line as the line read will load it: buffered bytes over the fill
function merged_line(e : entry_id) : line_data;
var merged : line_data;
begin
  for b : byte_index do
    if entry[e].written[b] then
      merged[b] := entry[e].data[b];
    elsif fill_buffer.valid & fill_buffer.id = e then
      merged[b] := fill_buffer.data[b];
    else
      error "line read of a byte that is neither buffered nor fetched";
    endif;
  end;
  return merged;
end;

function drained() : boolean;
begin
  return (forall e : entry_id do entry[e].state = FREE end)
       & slot[0].state = EMPTY
       & !write_register.valid
       & !fetch_register.valid
       & !fill_buffer.valid
       & !(exists e : entry_id do fresh_in_flight(e) end);
end;

-- Reset state

procedure clear_buffer();
begin
  for e : entry_id do
    clear_entry(e);
  end;
  for s : slot_index do
    clear_slot(s);
  end;
  clear_fill(fill_buffer);
  clear_fetch_register();
  clear_fill(fill_register);
  clear_write_register();
  close_wait := 0;
  next_close := 0;
  next_write := 0;
end;

startstate "reset"
begin
  clear_buffer();
  for p : pool_index do
    clear_fill(partner[p]);
  end;
  for l : line_id do
    for b : byte_index do
      dram[l][b] := true;
    end;
  end;
  holdoff := false;
  resets_left := RESET_COUNT;
end;

-- North update

-- Every other copy of a written byte becomes older than the update.
procedure supersede(e : entry_id; l : line_id; b : byte_index);
begin
  dram[l][b] := false;
  for f : entry_id do
    if f != e & entry[f].state != FREE then
      if entry[f].line = l & entry[f].written[b] then
        entry[f].data[b] := false;
      endif;
    endif;
  end;
  for s : slot_index do
    if slot[s].state != EMPTY & slot[s].state != RESERVED then
      if slot[s].line = l then
        slot[s].data[b] := false;
      endif;
    endif;
  end;
  if write_register.valid then
    if write_register.line = l then
      write_register.data[b] := false;
    endif;
  endif;
  for p : pool_index do
    if partner[p].valid & partner[p].served & !partner[p].stale then
      if partner[p].line = l then
        partner[p].data[b] := false;
      endif;
    endif;
  end;
  if fill_register.valid & !fill_register.stale then
    if fill_register.line = l then
      fill_register.data[b] := false;
    endif;
  endif;
  if fill_buffer.valid then
    if fill_buffer.line = l then
      fill_buffer.data[b] := false;
    endif;
  endif;
end;

ruleset e : entry_id; l : line_id; enable0 : boolean; enable1 : boolean do
  rule "update"
    (enable0 | enable1)
    & (is_active(e, l) | (entry[e].state = FREE & !line_active(l)))
  ==>
  begin
    if entry[e].state = FREE then
      entry[e].state := OPEN;
      entry[e].line := l;
      for b : byte_index do
        entry[e].written[b] := false;
      end;
      entry[e].full := false;
    endif;

    if enable0 then
      entry[e].written[0] := true;
      entry[e].data[0] := true;
      supersede(e, l, 0);
    endif;
    if enable1 then
      entry[e].written[1] := true;
      entry[e].data[1] := true;
      supersede(e, l, 1);
    endif;

    if enable0 & enable1 then
      entry[e].full := true;
    endif;
  end;
end;

-- North lookup

ruleset l : line_id do
  rule "lookup"
    close_wait < CLOSE_WAIT
  ==>
  var found : boolean;
      hit : entry_id;
      copy_found : boolean;
      copy : line_data;
      mask : byte_flags;
      data : line_data;
  begin
    -- Entry search
    found := false;
    for e : entry_id do
      if is_active(e, l) then
        found := true;
        hit := e;
      endif;
    end;

    -- Youngest write-buffer copy
    copy_found := false;
    for s : slot_index do
      if slot[s].state != EMPTY & slot[s].line = l then
        copy_found := true;
        if slot[s].state = RESERVED then
          copy := merged_line(slot[s].owner);
        else
          copy := slot[s].data;
        endif;
      endif;
    end;

    -- Response
    for b : byte_index do
      if found & entry[hit].written[b] then
        mask[b] := true;
        data[b] := entry[hit].data[b];
      elsif copy_found then
        mask[b] := true;
        data[b] := copy[b];
      else
        mask[b] := false;
      endif;
    end;

    -- Data check
    for b : byte_index do
      if mask[b] then
        if !data[b] then
          error "lookup returns a byte that is not the latest update";
        endif;
      elsif !dram[l][b] then
        error "lookup misses a byte that DRAM does not hold yet";
      endif;
    end;

    if BROKEN != NO_READY_DROP & close_pending() then
      close_wait := close_wait + 1;
    endif;
  end;
end;

-- Eviction

ruleset e : entry_id do
  rule "choose victim"
    entry[e].state = OPEN & !entry[e].full & !fetch_chosen()
  ==>
  begin
    entry[e].state := FETCH;
    entry[e].issued := false;
    entry[e].filled := false;
  end;
end;

-- A fetch of a line is held while a write-buffer slot holds or has reserved it.
ruleset e : entry_id do
  rule "issue fetch"
    entry[e].state = FETCH & !entry[e].issued & !fetch_register.valid & !holdoff
    & (BROKEN = NO_FETCH_HOLD | !slot_holds(entry[e].line))
  ==>
  begin
    fetch_register.valid := true;
    fetch_register.id := e;
    fetch_register.line := entry[e].line;
    entry[e].issued := true;
  end;
end;

-- Close waits for an edge without a lookup, which only the dropped n_lookup_ready gives.
ruleset e : entry_id do
  rule "close"
    is_closable(e) & slot[SLOT_COUNT - 1].state = EMPTY & close_wait = CLOSE_WAIT
  ==>
  var s : slot_index;
  begin
    s := SLOT_COUNT - 1;
    for i : slot_index do
      if slot[SLOT_COUNT - 1 - i].state = EMPTY then
        s := SLOT_COUNT - 1 - i;
      endif;
    end;

    entry[e].state := CLOSED;
    slot[s].state := RESERVED;
    slot[s].line := entry[e].line;
    slot[s].owner := e;
    slot[s].order := next_close;
    next_close := (next_close + 1) % 4;
    close_wait := 0;
  end;
end;

ruleset e : entry_id do
  rule "line read"
    entry[e].state = CLOSED
    & exists s : slot_index do
        slot[s].state = RESERVED & slot[s].owner = e
        & forall i : slot_index do i < s -> slot[i].state != RESERVED end
      end
  ==>
  var s : slot_index;
  begin
    for i : slot_index do
      if slot[i].state = RESERVED & slot[i].owner = e then
        s := i;
      endif;
    end;

    slot[s].data := merged_line(e);
    slot[s].state := LOADED;
    undefine slot[s].owner;

    if fill_buffer.valid & fill_buffer.id = e then
      clear_fill(fill_buffer);
    endif;
    clear_entry(e);
  end;
end;

-- Write path

rule "hand write to cwb_south"
  slot[0].state = LOADED & !write_register.valid
==>
var s : slot_index;
begin
  s := 0;
  if BROKEN = YOUNGEST_FIRST & slot[1].state = LOADED then
    s := 1;
  endif;

  write_register.valid := true;
  write_register.line := slot[s].line;
  write_register.data := slot[s].data;
  write_register.order := slot[s].order;

  if BROKEN = EARLY_RELEASE then
    remove_slot(s);
  else
    slot[s].state := HANDED;
  endif;
end;

rule "s_write transfer"
  write_register.valid
==>
begin
  if write_register.order != next_write then
    error "writes leave out of close order";
  endif;
  next_write := (next_write + 1) % 4;
  dram[write_register.line] := write_register.data;
  clear_write_register();

  for s : slot_index do
    if slot[s].state = HANDED then
      remove_slot(s);
    endif;
  end;
  restart_tickets();
end;

-- Fetch path

ruleset p : pool_index do
  rule "s_fetch transfer"
    fetch_register.valid & !partner[p].valid
    & !(write_register.valid & write_register.line = fetch_register.line)
  ==>
  begin
    if slot_holds(fetch_register.line)
       | (write_register.valid & write_register.line = fetch_register.line) then
      error "fetch overtakes an earlier write of its line";
    endif;

    partner[p].valid := true;
    partner[p].id := fetch_register.id;
    partner[p].line := fetch_register.line;
    partner[p].served := false;
    partner[p].stale := false;
    clear_fetch_register();
  end;
end;

rule "partner holds more fetches than it can"
  fetch_register.valid & forall p : pool_index do partner[p].valid end
==>
begin
  error "more fetches outstanding than entries";
end;

ruleset p : pool_index do
  rule "partner serves fetch"
    partner[p].valid & !partner[p].served
  ==>
  begin
    partner[p].served := true;
    if !partner[p].stale then
      partner[p].data := dram[partner[p].line];
    endif;
  end;
end;

ruleset p : pool_index do
  rule "s_fill transfer"
    partner[p].valid & partner[p].served & !fill_register.valid
  ==>
  begin
    fill_register := partner[p];
    clear_fill(partner[p]);
  end;
end;

rule "fill to fill buffer"
  fill_register.valid & !fill_register.stale & is_waiting(fill_register.id) & !fill_buffer.valid
==>
begin
  if entry[fill_register.id].line != fill_register.line then
    error "fill merged into an entry of another line";
  endif;
  entry[fill_register.id].filled := true;
  fill_buffer.valid := true;
  fill_buffer.id := fill_register.id;
  fill_buffer.line := fill_register.line;
  fill_buffer.data := fill_register.data;
  clear_fill(fill_register);
end;

rule "stale fill dropped"
  fill_register.valid & fill_register.stale & !is_waiting(fill_register.id)
==>
begin
  clear_fill(fill_register);
end;

rule "unexpected fill"
  fill_register.valid
  & (fill_register.stale = is_waiting(fill_register.id))
==>
begin
  if fill_register.stale then
    error "stale fill merged into an entry that did not fetch it";
  endif;
  error "fill arrives for an entry that is not waiting for it";
end;

-- Core reset

-- Fills of fetches issued before the reset arrive within the partner's latency,
-- which is shorter than the fetch holdoff, so the holdoff ends when none is left.
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  clear_buffer();
  for p : pool_index do
    if partner[p].valid then
      partner[p].stale := true;
      undefine partner[p].data;
    endif;
  end;
  holdoff := BROKEN != NO_RESET_HOLDOFF & stale_in_flight();

  -- Updates still buffered are dropped, so DRAM holds the latest ones.
  for l : line_id do
    for b : byte_index do
      dram[l][b] := true;
    end;
  end;
end;

rule "fetch holdoff ends"
  holdoff & !stale_in_flight()
==>
begin
  holdoff := false;
end;

-- Properties

invariant "one active entry per line"
  forall l : line_id do
    forall e : entry_id do
      forall f : entry_id do
        (is_active(e, l) & is_active(f, l)) -> e = f
      end
    end
  end;

invariant "an entry index is in one fetch at a time"
  forall e : entry_id do
    fetches_in_flight(e) <= 1
  end;

invariant "a fetch in flight belongs to its waiting entry"
  forall e : entry_id do
    fresh_in_flight(e) -> (entry[e].state = FETCH & entry[e].issued & !entry[e].filled)
  end;

invariant "drained buffer leaves DRAM at the latest updates"
  drained() ->
    forall l : line_id do
      forall b : byte_index do
        dram[l][b]
      end
    end;

liveness "buffer drains with lookups on every cycle"
  drained();

-- Reachability of the collisions

cover "one line in both write-buffer slots"
  slot[0].state != EMPTY & slot[1].state != EMPTY & slot[0].line = slot[1].line;

cover "fetch held by a write of its line"
  exists e : entry_id do
    entry[e].state = FETCH & !entry[e].issued & slot_holds(entry[e].line)
  end;

cover "new entry of a line that is closing"
  exists e : entry_id do
    exists f : entry_id do
      entry[e].state = CLOSED & (entry[f].state = OPEN | entry[f].state = FETCH) & entry[e].line = entry[f].line
    end
  end;

cover "stale fill before the holdoff ends"
  holdoff & fill_register.valid & fill_register.stale;

cover "full line still waiting for its fill"
  exists e : entry_id do entry[e].state = FETCH & entry[e].full & entry[e].issued & !entry[e].filled end;
