-- Admission limit

-- One tick is 8 word times and one word is 8 egress words, so the rates of
-- the links keep their ratio. Sizes are those of the overlay variant at
-- depth 6 divided by 8.
const
  LATENCY      : 12;
  WALK         : 9;
  WALK_BUSY    : 5;
  LANES        : 2;
  PIPELINE     : 4;
  HEADER_MAX   : 7;
  HEADER_SMALL : 1;
  CHARGE       : 7;
  ALLOWANCE    : 2;
  LIMIT        : 23;
  PATH         : 1;
  PATH_SPAN    : 2;
  CREDITS_MAX  : 8;
  FRAMES       : 5;
  PAYLOAD_MAX  : 24;
  COUNT_MAX    : 40;

  -- Zero is the design. Each other value plants one known wrong rule:
  -- 1 the grant ignores the charge and admits while the count is within L
  -- 2 the credit is charged when its frame reaches the engine, not at the grant
  -- 3 the charge is taken from a header half the largest
  VARIANT : 0;

type
  slot_t   : 0..FRAMES-1;
  header_t : 0..HEADER_MAX;
  count_t  : 0..COUNT_MAX;

  frame_t : record
    header      : header_t;
    delay       : 0..FRAMES*WALK_BUSY;
    age         : 0..LATENCY;
    header_left : header_t;
    counted     : 0..PAYLOAD_MAX;
    in_pipeline : 0..PIPELINE;
    ended       : boolean;
  end;

var
  phase       : 0..3;
  owed        : count_t;
  room        : boolean;
  path        : 0..PATH_SPAN-1;
  held        : 0..CREDITS_MAX;
  sending     : boolean;
  lane_busy   : array [0..LANES-1] of 0..FRAMES*WALK_BUSY;
  pipeline    : array [0..PIPELINE-1] of boolean;
  frames      : array [slot_t] of frame_t;
  frame_count : 0..FRAMES;

-- Helpers

function charge() : 0..HEADER_MAX;
begin
  if VARIANT = 3 then
    return (HEADER_MAX + 1) / 2;
  end;
  return CHARGE;
end;

procedure owed_add(words : count_t);
begin
  assert owed + words <= COUNT_MAX "owed count overflows the model";
  owed := owed + words;
end;

procedure owed_take(words : count_t);
begin
  assert owed >= words "owed count reads below zero";
  owed := owed - words;
end;

procedure frame_pop();
begin
  for i : 0..FRAMES-2 do
    if i + 1 < frame_count then
      frames[i] := frames[i+1];
    end;
  end;
  frame_count := frame_count - 1;
  undefine frames[frame_count];
end;

-- Egress words owed ahead of a frame starting now, charged or not
function words_ahead() : count_t;
var
  words : count_t;
begin
  words := 0;
  for i : slot_t do
    if i < frame_count then
      words := words + frames[i].header_left + frames[i].counted + frames[i].in_pipeline;
    end;
  end;
  return words;
end;

function credits() : 0..CREDITS_MAX+PATH;
var
  count : 0..CREDITS_MAX+PATH;
begin
  count := held;
  for i : 0..PATH-1 do
    if (path >> i) % 2 = 1 then
      count := count + 1;
    end;
  end;
  return count;
end;

function allowed() : boolean;
begin
  if credits() >= CREDITS_MAX then
    return false;
  elsif VARIANT = 1 then
    return owed <= LIMIT;
  end;
  return owed + charge() <= LIMIT;
end;

-- Start from an idle engine

startstate "idle"
begin
  phase := 0;
  owed := 0;
  room := true;
  path := 0;
  held := 0;
  sending := false;
  for lane : 0..LANES-1 do
    lane_busy[lane] := 0;
  end;
  for i : 0..PIPELINE-1 do
    pipeline[i] := false;
  end;
  undefine frames;
  frame_count := 0;
end;

-- One tick. The sender chooses to wait, end its frame, or begin a frame on
-- a credit it holds, with the largest or the smallest header. A new frame
-- may go to either lane, and its walk waits for the walks queued there.
ruleset action : 0..3; target : 0..LANES-1 do
  rule "tick"
    (action < 2 -> target = 0) &
    (action = 1 -> sending) &
    (action >= 2 -> (!sending & held > 0))
  ==>
  var
    header : header_t;
    found  : boolean;
  begin
    -- begin a frame, checking the words owed ahead of its SOF
    if action >= 2 then
      assert words_ahead() <= LIMIT + ALLOWANCE "words ahead of a SOF exceed L plus the allowance";
      assert frame_count < FRAMES "frame records too few for the model";
      if action = 2 then
        header := HEADER_MAX;
      else
        header := HEADER_SMALL;
      end;
      held := held - 1;
      sending := true;
      frames[frame_count].header := header;
      frames[frame_count].delay := lane_busy[target];
      frames[frame_count].age := 0;
      frames[frame_count].header_left := header;
      frames[frame_count].counted := 0;
      frames[frame_count].in_pipeline := 0;
      frames[frame_count].ended := false;
      frame_count := frame_count + 1;
      assert lane_busy[target] + WALK_BUSY <= FRAMES * WALK_BUSY "lane queue overflows the model";
      lane_busy[target] := lane_busy[target] + WALK_BUSY;
      if VARIANT = 2 then
        owed_add(charge());
      end;
    end;

    -- send one egress word from the oldest frame once it has left its pipeline
    if frame_count > 0 & frames[0].age = LATENCY then
      if frames[0].header_left > 0 then
        frames[0].header_left := frames[0].header_left - 1;
        owed_take(1);
      elsif frames[0].counted > 0 then
        frames[0].counted := frames[0].counted - 1;
        owed_take(1);
      end;
    end;

    -- count the payload word leaving the pipeline, for the oldest frame
    -- that has words in it
    if pipeline[PIPELINE-1] then
      found := false;
      for i : slot_t do
        if !found & i < frame_count & frames[i].in_pipeline > 0 then
          found := true;
          frames[i].in_pipeline := frames[i].in_pipeline - 1;
          assert frames[i].counted < PAYLOAD_MAX "payload overflows the model";
          frames[i].counted := frames[i].counted + 1;
        end;
      end;
      owed_add(1);
    end;
    for i := PIPELINE-1 to 1 by -1 do
      pipeline[i] := pipeline[i-1];
    end;

    -- take a payload word in three ticks of four
    pipeline[0] := sending & phase != 3;
    if pipeline[0] then
      frames[frame_count-1].in_pipeline := frames[frame_count-1].in_pipeline + 1;
    end;
    if action = 1 then
      sending := false;
      frames[frame_count-1].ended := true;
    end;

    -- age the frames and correct the charge when the walk ends
    for lane : 0..LANES-1 do
      if lane_busy[lane] > 0 then
        lane_busy[lane] := lane_busy[lane] - 1;
      end;
    end;
    for i : slot_t do
      if i < frame_count & frames[i].delay > 0 then
        frames[i].delay := frames[i].delay - 1;
      elsif i < frame_count & frames[i].age < LATENCY then
        frames[i].age := frames[i].age + 1;
        if frames[i].age = WALK then
          owed_add(frames[i].header);
          owed_take(charge());
        end;
      end;
    end;

    -- retire a frame that has sent every word
    if frame_count > 0 & frames[0].ended & frames[0].header_left = 0 & frames[0].counted = 0 &
       frames[0].in_pipeline = 0 & frames[0].age = LATENCY then
      frame_pop();
    end;

    -- deliver the credit granted a path ago, then grant on the registered room flag
    if path >= PATH_SPAN / 2 then
      held := held + 1;
    end;
    path := (path * 2) % PATH_SPAN;
    if room then
      path := path + 1;
    end;
    if room & VARIANT != 2 then
      owed_add(charge());
    end;
    room := allowed();

    phase := (phase + 1) % 4;
  end;
end;

-- Properties

function words_counted() : count_t;
var
  words : count_t;
begin
  words := 0;
  for i : slot_t do
    if i < frame_count then
      words := words + frames[i].header_left + frames[i].counted;
    end;
  end;
  return words;
end;

invariant "owed count covers the words counted and not sent"
  owed >= words_counted();

cover "three frames ahead of a waiting credit"
  frame_count = 3 & !sending & held > 0;

cover "egress waits with payload counted behind a frame in its pipeline"
  frame_count >= 2 & frames[0].age < LATENCY & frames[1].counted > 0;
