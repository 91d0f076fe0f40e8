-- Release, join, alarm and switch of the lockstep aligner, event by event.
-- Each group is represented by its latest lane. Block positions are stream
-- indices; a frame starts at every multiple of F. A rule that meets a state
-- it does not expect is an error.

const
  F : 6;          -- blocks per frame
  CAP : 3;        -- blocks a protecting lane holds in its delay line
  EB : 1;         -- elastic-buffer entries beyond that
  SKEW : 5;       -- largest difference in arrival between the lanes
  MAXP : 15;

type
  lane_t : 0..1;
  pos_t : 0..MAXP;

var
  arrived : array[lane_t] of pos_t;
  oldest : array[lane_t] of pos_t;
  fs_valid : array[lane_t] of boolean;
  fs_pos : array[lane_t] of pos_t;
  eligible : array[lane_t] of boolean;
  joined : array[lane_t] of boolean;
  rd : array[lane_t] of pos_t;
  barred : array[lane_t] of boolean;
  armed : boolean;
  sel : lane_t;
  out_valid : boolean;
  out_next : pos_t;

function other(l : lane_t) : lane_t;
begin
  if l = 0 then return 1; else return 0; endif;
end;

function running() : boolean;
begin
  return joined[0] | joined[1];
end;

function candidate(l : lane_t) : boolean;
begin
  return eligible[l] & !barred[l] & !joined[l];
end;

function waiting(l : lane_t) : boolean;
begin
  return candidate(l) & fs_valid[l];
end;

function protecting(l : lane_t) : boolean;
begin
  return joined[l] | waiting(l);
end;

function held(l : lane_t) : pos_t;
begin
  if joined[l] then
    return arrived[l] - rd[l];
  elsif waiting(l) then
    return arrived[l] - fs_pos[l];
  else
    return 0;
  endif;
end;

function near_full(l : lane_t) : boolean;
begin
  return protecting(l) & held(l) >= CAP;
end;

-- The running lanes stand at their frame start while the other group waits
function join_hold() : boolean;
var r : lane_t;
begin
  for l : lane_t do
    if joined[l] & candidate(other(l)) then
      r := l;
      return fs_valid[r] & rd[r] = fs_pos[r];
    endif;
  endfor;
  return false;
end;

function can_advance() : boolean;
begin
  if !running() | join_hold() then
    return false;
  endif;
  for l : lane_t do
    if joined[l] & rd[l] >= arrived[l] then
      return false;
    endif;
  endfor;
  return true;
end;

function can_release() : boolean;
var any : boolean;
var seq : pos_t;
begin
  if running() then
    return false;
  endif;
  any := false;
  for l : lane_t do
    if candidate(l) then
      if !fs_valid[l] then
        return false;
      endif;
      if any & fs_pos[l] != seq then
        return false;
      endif;
      any := true;
      seq := fs_pos[l];
    endif;
  endfor;
  return any;
end;

function can_join(h : lane_t) : boolean;
var r : lane_t;
begin
  r := other(h);
  return joined[r] & candidate(h) & join_hold() & fs_valid[h] & fs_pos[h] = fs_pos[r];
end;

-- One alarm for all lanes, re-armed in the first cycle with no lane near full
-- Two candidates that hold different frame starts can never meet there,
-- so the older one is dropped
function stale_start() : boolean;
begin
  return !running() & candidate(0) & candidate(1) & fs_valid[0] & fs_valid[1] & fs_pos[0] != fs_pos[1];
end;

function rearm_due() : boolean;
begin
  return !armed & !near_full(0) & !near_full(1);
end;

function alarm_due() : boolean;
begin
  return armed & (near_full(0) | near_full(1));
end;

procedure leave(l : lane_t);
begin
  if joined[l] & sel = l then
    out_valid := false;
  endif;
  joined[l] := false;
end;

-- Keep positions small: shift everything back by one frame when possible
procedure normalise();
var low : boolean;
begin
  low := false;
  for l : lane_t do
    if arrived[l] < F | oldest[l] < F | (fs_valid[l] & fs_pos[l] < F) | (joined[l] & rd[l] < F) then
      low := true;
    endif;
  endfor;
  if out_valid & out_next < F then
    low := true;
  endif;
  if !low then
    for l : lane_t do
      arrived[l] := arrived[l] - F;
      oldest[l] := oldest[l] - F;
      if fs_valid[l] then fs_pos[l] := fs_pos[l] - F; else fs_pos[l] := 0; endif;
      if joined[l] then rd[l] := rd[l] - F; else rd[l] := 0; endif;
    endfor;
    if out_valid then out_next := out_next - F; else out_next := 0; endif;
  endif;
end;

startstate
begin
  for l : lane_t do
    arrived[l] := 0;
    oldest[l] := 0;
    fs_valid[l] := false;
    fs_pos[l] := 0;
    eligible[l] := false;
    joined[l] := false;
    rd[l] := 0;
    barred[l] := false;
  endfor;
  armed := true;
  sel := 0;
  out_valid := false;
  out_next := 0;
end;

ruleset l : lane_t do

  -- A block arrives. The core acts before the next block arrives, which
  -- the elastic buffer's margin above near_full stands for.
  rule "arrive"
    arrived[l] + 1 <= arrived[other(l)] + SKEW
    & arrived[l] < MAXP
    & !(alarm_due() | rearm_due() | stale_start() | can_advance() | can_release() | can_join(0) | can_join(1))
  ==>
  var b : pos_t;
  begin
    if protecting(l) & held(l) >= CAP + EB then
      error "elastic buffer overflow on a protecting lane";
    endif;
    b := arrived[l];
    if b % F = 0 then
      if eligible[l] then
        fs_valid[l] := true;
        fs_pos[l] := b;
        barred[l] := false;
      else
        fs_valid[l] := false;
      endif;
    endif;
    arrived[l] := arrived[l] + 1;
    if !protecting(l) then
      if arrived[l] - oldest[l] > CAP then
        oldest[l] := arrived[l] - CAP;
      endif;
      if fs_valid[l] & fs_pos[l] < oldest[l] then
        fs_valid[l] := false;
      endif;
    endif;
    normalise();
  endrule;

  rule "lane fails"
    eligible[l]
  ==>
  begin
    eligible[l] := false;
    leave(l);
    normalise();
  endrule;

  rule "lane recovers"
    !eligible[l]
  ==>
  begin
    eligible[l] := true;
  endrule;

  rule "join"
    can_join(l)
  ==>
  begin
    if fs_pos[l] < oldest[l] then
      error "joining from an overwritten frame start";
    endif;
    rd[l] := fs_pos[l];
    joined[l] := true;
  endrule;

  -- The selector moves only to a joined group
  rule "switch"
    sel != l & joined[l]
  ==>
  begin
    if !(joined[sel] & out_valid) then
      out_valid := false;
    endif;
    sel := l;
    normalise();
  endrule;

endruleset;

rule "release"
  can_release()
==>
begin
  for l : lane_t do
    if candidate(l) then
      if fs_pos[l] < oldest[l] then
        error "releasing from an overwritten frame start";
      endif;
      rd[l] := fs_pos[l];
      joined[l] := true;
    endif;
  endfor;
end;

rule "advance"
  can_advance()
==>
var b : pos_t;
begin
  if joined[sel] then
    b := rd[sel];
    if out_valid & b != out_next then
      error "output lost, repeated or reordered a block";
    endif;
    out_valid := true;
    out_next := b + 1;
  endif;
  -- A frame start is used once: reading it clears the register
  for l : lane_t do
    if joined[l] then
      if fs_valid[l] & rd[l] = fs_pos[l] then
        fs_valid[l] := false;
      endif;
      rd[l] := rd[l] + 1;
      oldest[l] := rd[l];
    endif;
  endfor;
  normalise();
end;

rule "drop the older frame start"
  stale_start()
==>
begin
  if fs_pos[0] < fs_pos[1] then
    fs_valid[0] := false;
  else
    fs_valid[1] := false;
  endif;
  normalise();
end;

rule "capacity alarm"
  alarm_due()
==>
var target : lane_t;
begin
  if running() & (candidate(0) & !joined[0] & fs_valid[0] & joined[1]) then
    target := 0;
  elsif running() & (candidate(1) & !joined[1] & fs_valid[1] & joined[0]) then
    target := 1;
  elsif protecting(0) & protecting(1) then
    if held(1) < held(0) then target := 1; else target := 0; endif;
  elsif protecting(0) then
    target := 0;
  else
    target := 1;
  endif;
  leave(target);
  barred[target] := true;
  fs_valid[target] := false;
  armed := false;
  normalise();
end;

rule "alarm re-arms"
  rearm_due()
==>
begin
  armed := true;
end;

invariant "lanes in service read the same block"
  (joined[0] & joined[1]) -> rd[0] = rd[1];

invariant "a lane in service reads only stored blocks"
  forall l : lane_t do joined[l] -> (rd[l] >= oldest[l] & rd[l] <= arrived[l]) endforall;

invariant "the selected group is joined or the output waits"
  out_valid -> joined[sel];

liveness "both groups can always return to service"
  joined[0] & joined[1];
