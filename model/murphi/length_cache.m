-- Header length cache

-- Heads 0 and 1 each lead a chain of their own entry and the shared entry 2,
-- so a write to entry 2 changes the header of both heads. A walk reads its
-- two entries in separate steps and may see a write between them.
const
  HEADS     : 2;
  ENTRIES   : 3;
  SHARED    : 2;
  LAYER_MAX : 2;
  LIMIT     : 4;
  FRAMES    : 2;
  RESETS    : 1;

  -- Zero is the design. Each other value plants one known wrong rule:
  -- 1 a write is let through while frames charged from the cache are still to walk
  -- 2 a walk in flight at a write may still fill the cache after the write is done
  -- 3 the cache comes back on after a write without the sweep
  -- 4 the cache is looked up while a write waits
  -- 5 the sweep ends with a write waiting or in flight
  VARIANT : 0;

type
  head_t   : 0..HEADS-1;
  entry_t  : 0..ENTRIES-1;
  layer_t  : 1..LAYER_MAX;
  length_t : 0..LIMIT;
  slot_t   : 0..FRAMES-1;

  state_t : enum { SWEEPING, CACHE_ON, DRAINING };

  frame_t : record
    live   : boolean;
    head   : head_t;
    cached : boolean;
    charge : length_t;
    fill   : boolean;
    step   : 0..2;
    length : length_t;
  end;

var
  table        : array [entry_t] of layer_t;
  cache_valid  : array [head_t] of boolean;
  cache_length : array [head_t] of length_t;
  state        : state_t;
  sweep        : 0..HEADS;
  request      : boolean;
  taken        : boolean;
  committed    : boolean;
  write_entry  : entry_t;
  write_value  : layer_t;
  frames       : array [slot_t] of frame_t;
  resets       : 0..RESETS;

-- Helpers

function walked(head : head_t) : length_t;
begin
  return table[head] + table[SHARED];
end;

function cached_walking() : boolean;
begin
  for f : slot_t do
    if frames[f].live & frames[f].cached then
      return true;
    end;
  end;
  return false;
end;

function table_open() : boolean;
begin
  if VARIANT = 1 then
    return state != CACHE_ON;
  end;
  return state != CACHE_ON & !cached_walking();
end;

procedure clear_frames();
begin
  for f : slot_t do
    undefine frames[f];
    frames[f].live := false;
  end;
end;

startstate "engine after configuration"
begin
  for e : entry_t do
    table[e] := 1;
  end;
  for h : head_t do
    cache_valid[h] := false;
    cache_length[h] := 0;
  end;
  state := SWEEPING;
  sweep := 0;
  request := false;
  taken := false;
  committed := false;
  write_entry := 0;
  write_value := 1;
  clear_frames();
  resets := 0;
end;

-- Dispatch, charged from the cache on a hit

ruleset f : slot_t; h : head_t do
  rule "dispatch"
    !frames[f].live
  ==>
  begin
    frames[f].live := true;
    frames[f].head := h;
    frames[f].step := 0;
    frames[f].length := 0;
    frames[f].fill := state = CACHE_ON;
    if (state = CACHE_ON | (VARIANT = 4 & state = DRAINING)) & cache_valid[h] then
      frames[f].cached := true;
      frames[f].charge := cache_length[h];
    else
      frames[f].cached := false;
      frames[f].charge := LIMIT;
    end;
  end;
end;

-- Walk one entry a step

ruleset f : slot_t do
  rule "walk reads the head entry"
    frames[f].live & frames[f].step = 0
  ==>
  begin
    frames[f].length := table[frames[f].head];
    frames[f].step := 1;
  end;

  rule "walk reads the shared entry"
    frames[f].live & frames[f].step = 1
  ==>
  begin
    frames[f].length := frames[f].length + table[SHARED];
    frames[f].step := 2;
  end;

  -- Report the length, filling the cache
  rule "walk reported"
    frames[f].live & frames[f].step = 2
  ==>
  begin
    assert !frames[f].cached | frames[f].length <= frames[f].charge
      "frame charged from the cache walks a longer header";
    if frames[f].fill & state = CACHE_ON then
      cache_valid[frames[f].head] := true;
      cache_length[frames[f].head] := frames[f].length;
    end;
    undefine frames[f];
    frames[f].live := false;
  end;
end;

rule "flush"
  exists f : slot_t do frames[f].live endexists
==>
begin
  clear_frames();
end;

-- Host writes

ruleset e : entry_t; v : layer_t do
  rule "host asks for a write"
    !request & !taken
  ==>
  begin
    request := true;
    write_entry := e;
    write_value := v;
  end;
end;

rule "cache drains for a write"
  state = CACHE_ON & request
==>
begin
  state := DRAINING;
end;

rule "write taken"
  request & table_open()
==>
begin
  request := false;
  taken := true;
end;

rule "entry written"
  taken & !committed
==>
begin
  table[write_entry] := write_value;
  committed := true;
end;

rule "write done"
  taken & committed
==>
begin
  taken := false;
  committed := false;
  state := SWEEPING;
  if VARIANT = 3 then
    sweep := HEADS;
  else
    sweep := 0;
  end;
  if VARIANT != 2 then
    for f : slot_t do
      if frames[f].live then
        frames[f].fill := false;
      end;
    end;
  end;
end;

-- Clear the cache, one entry a step

rule "sweep"
  state = SWEEPING & sweep < HEADS
==>
begin
  cache_valid[sweep] := false;
  sweep := sweep + 1;
end;

rule "cache on"
  state = SWEEPING & sweep = HEADS & (VARIANT = 5 | (!request & !taken))
==>
begin
  state := CACHE_ON;
end;

-- Core reset. A write not yet in the table is asked for again, and one
-- already in it is written again, because its done was lost.
rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  clear_frames();
  state := SWEEPING;
  sweep := 0;
  if taken then
    taken := false;
    committed := false;
    request := true;
  end;
end;

invariant "cache entries in use match the table"
  state = CACHE_ON -> forall h : head_t do
    cache_valid[h] -> cache_length[h] = walked(h)
  endforall;

liveness "a waiting write is taken"
  !request;

cover "frame charged from the cache"
  exists f : slot_t do frames[f].live & frames[f].cached & frames[f].step = 2 endexists;

cover "write taken while an uncached frame walks"
  taken & exists f : slot_t do frames[f].live & frames[f].step = 1 endexists;

cover "cache filled with a longer header than before"
  state = CACHE_ON & exists h : head_t do cache_valid[h] & cache_length[h] = LIMIT endexists;
