-- Admission and eviction of the check-bit buffer at its full size, as counts of entries

const
  ENTRY_COUNT : 64;
  SLOT_COUNT : 2;
  READY_FREE : 3;

  -- cwb_ingress clamps WATERMARK to ENTRIES - 4. The reset value of 48 and
  -- every lower setting only fetch sooner.
  WATERMARK : ENTRY_COUNT - 4;

  -- The update accepted at an edge and the two ahead of it in the pipeline can
  -- all allocate after the free count that n_update_ready was computed from.
  BURST : 3;

  -- Broken variants, selected by make broken
  BROKEN : 0;
  NO_CLAMP : 1;
  CLAMP_TOO_HIGH : 2;

type
  entry_count : 0..ENTRY_COUNT;
  slot_count : 0..SLOT_COUNT;

var
  partial : entry_count;
  marked : entry_count;
  full : entry_count;
  chosen : boolean;
  held_by : slot_count;
  waiting : entry_count;
  fill_held : boolean;
  slots : slot_count;
  timeout_on : boolean;

function watermark() : 0..127;
begin
  if BROKEN = NO_CLAMP then
    return 127;
  endif;
  if BROKEN = CLAMP_TOO_HIGH then
    return ENTRY_COUNT - 1;
  endif;
  return WATERMARK;
end;

function used() : 0..ENTRY_COUNT + 2;
var count : 0..ENTRY_COUNT + 2;
begin
  count := partial + full + waiting;
  if chosen then
    count := count + 1;
  endif;
  if fill_held then
    count := count + 1;
  endif;
  return count;
end;

function free_entries() : entry_count;
begin
  return ENTRY_COUNT - used();
end;

function update_ready() : boolean;
begin
  return free_entries() >= READY_FREE;
end;

-- The timeout is either off, which stands for a long one too, or free to
-- choose a victim at any time.
ruleset timeout : boolean do
  startstate "reset"
  begin
    partial := 0;
    marked := 0;
    full := 0;
    chosen := false;
    held_by := 0;
    waiting := 0;
    fill_held := false;
    slots := 0;
    timeout_on := timeout;
  end;
end;

-- North update port

ruleset count : 1..BURST do
  rule "updates to new lines"
    update_ready() & count <= free_entries()
  ==>
  begin
    partial := partial + count;
  end;
end;

ruleset flushed : boolean do
  rule "update completes a partial line"
    update_ready() & partial > 0
    & (flushed -> marked > 0) & (!flushed -> marked < partial)
  ==>
  begin
    partial := partial - 1;
    if flushed then
      marked := marked - 1;
    endif;
    full := full + 1;
  end;
end;

rule "flush"
  update_ready() & marked < partial
==>
begin
  marked := partial;
end;

-- Victim choice and fetch issue
-- A victim with a check request may be found full and close without a fetch.
-- A fetch is held while a slot holds its line, and slots leave in order.

ruleset found_full : boolean; held : slot_count do
  rule "choose victim"
    !chosen & partial > 0
    & (partial >= watermark() | marked > 0 | timeout_on)
    & held <= slots & (found_full -> held = 0)
  ==>
  begin
    partial := partial - 1;
    if marked > 0 then
      marked := marked - 1;
    endif;
    if found_full then
      full := full + 1;
    else
      chosen := true;
      held_by := held;
    endif;
  end;
end;

rule "s_fetch transfer"
  chosen & held_by = 0
==>
begin
  chosen := false;
  waiting := waiting + 1;
end;

-- Fills and closes
-- A close reserves a slot and the entry is free after the line read.

rule "fill into the fill buffer"
  waiting > 0 & !fill_held
==>
begin
  waiting := waiting - 1;
  fill_held := true;
end;

rule "close of a fetched line"
  fill_held & slots < SLOT_COUNT
==>
begin
  fill_held := false;
  slots := slots + 1;
end;

rule "close of a full line"
  full > 0 & slots < SLOT_COUNT
==>
begin
  full := full - 1;
  slots := slots + 1;
end;

rule "s_write transfer"
  slots > 0
==>
begin
  slots := slots - 1;
  if held_by > 0 then
    held_by := held_by - 1;
  endif;
end;

-- Properties

invariant "counts stay within the buffer"
  used() <= ENTRY_COUNT & marked <= partial & held_by <= slots;

liveness "n_update_ready rises again"
  update_ready();

cover "stall below the watermark"
  !update_ready() & partial < watermark() & marked = 0;

cover "stall with the watermark reached"
  !update_ready() & partial >= watermark();
