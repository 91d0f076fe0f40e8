-- The aligner's pipeline, cycle by cycle: registered look-ahead flags from
-- the lanes, the registered advance and load, the unpack register, the
-- select decision, its replica and the output register. Each group is
-- represented by one lane. A frame starts at every multiple of F.

const
  F : 8;          -- blocks per frame, even and longer than the storage
  CAP : 4;        -- blocks a protecting lane may hold
  SKEW : 3;       -- largest difference between the lanes' write positions
  MAXP : 20;

type
  lane_t : 0..1;
  pos_t : 0..MAXP;
  arrive_t : 0..2;
  event_t : enum { quiet, fail_0, fail_1, recover_0, recover_1, select_0, select_1 };

var
  -- lanes
  written : array[lane_t] of pos_t;
  rd : array[lane_t] of pos_t;
  fs_valid : array[lane_t] of boolean;
  fs_pos : array[lane_t] of pos_t;
  eligible : array[lane_t] of boolean;
  has2 : array[lane_t] of boolean;
  has4 : array[lane_t] of boolean;
  at_fs_now : array[lane_t] of boolean;
  at_fs_next : array[lane_t] of boolean;
  u_valid : array[lane_t] of boolean;
  u_pos : array[lane_t] of pos_t;
  u_fs : array[lane_t] of boolean;
  -- aligner
  joined : array[lane_t] of boolean;
  advance : boolean;
  load : array[lane_t] of boolean;
  -- selector and output
  decision : lane_t;
  replica : lane_t;
  out_valid : boolean;
  out_pos : pos_t;
  -- checker
  seen : boolean;
  expect : pos_t;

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
  return eligible[l] & !joined[l];
end;

-- State of a lane in the next cycle as the aligner sees it
function ready_next(l : lane_t) : boolean;
begin
  if advance then return has4[l]; else return has2[l]; endif;
end;

function at_fs_then(l : lane_t) : boolean;
begin
  if advance then return at_fs_next[l]; else return at_fs_now[l]; endif;
end;

procedure normalise();
var low : boolean;
begin
  low := false;
  for l : lane_t do
    if written[l] < F | rd[l] < F | (fs_valid[l] & fs_pos[l] < F) | (u_valid[l] & u_pos[l] < F) then
      low := true;
    endif;
  endfor;
  if (out_valid & out_pos < F) | (seen & expect < F) then
    low := true;
  endif;
  if !low then
    for l : lane_t do
      written[l] := written[l] - F;
      rd[l] := rd[l] - F;
      if fs_valid[l] then fs_pos[l] := fs_pos[l] - F; else fs_pos[l] := 0; endif;
      if u_valid[l] then u_pos[l] := u_pos[l] - F; else u_pos[l] := 0; endif;
    endfor;
    if out_valid then out_pos := out_pos - F; else out_pos := 0; endif;
    if seen then expect := expect - F; else expect := 0; endif;
  endif;
end;

startstate
begin
  for l : lane_t do
    written[l] := 0;
    rd[l] := 0;
    fs_valid[l] := false;
    fs_pos[l] := 0;
    eligible[l] := false;
    has2[l] := false;
    has4[l] := false;
    at_fs_now[l] := false;
    at_fs_next[l] := false;
    u_valid[l] := false;
    u_pos[l] := 0;
    u_fs[l] := false;
    joined[l] := false;
    load[l] := false;
  endfor;
  advance := false;
  decision := 0;
  replica := 0;
  out_valid := false;
  out_pos := 0;
  seen := false;
  expect := 0;
end;

ruleset n0 : arrive_t; n1 : arrive_t; ev : event_t do
  rule "core clock edge"
    written[0] + n0 <= written[1] + n1 + SKEW
    & written[1] + n1 <= written[0] + n0 + SKEW
    & written[0] + n0 <= MAXP & written[1] + n1 <= MAXP


  ==>
  var go : boolean;
  var hold : boolean;
  var release : boolean;
  var seq : pos_t;
  var next_joined : array[lane_t] of boolean;
  var next_load : array[lane_t] of boolean;
  var n : array[lane_t] of arrive_t;
  var next_decision : lane_t;
  begin
    n[0] := n0;
    n[1] := n1;

    -- aligner decision from the registered flags
    for l : lane_t do
      next_joined[l] := joined[l] & eligible[l];
      next_load[l] := false;
    endfor;
    go := running() & !load[0] & !load[1];
    for l : lane_t do
      if joined[l] & !ready_next(l) then
        go := false;
      endif;
    endfor;
    hold := false;
    for l : lane_t do
      if joined[l] & candidate(other(l)) & at_fs_then(l) then
        hold := true;
        if !advance & at_fs_now[l] & fs_valid[other(l)] & fs_pos[other(l)] = fs_pos[l] then
          next_load[other(l)] := true;
          next_joined[other(l)] := eligible[other(l)];
        endif;
      endif;
    endfor;
    if hold then
      go := false;
    endif;
    if !running() then
      release := candidate(0) | candidate(1);
      seq := 0;
      for l : lane_t do
        if candidate(l) then
          if !fs_valid[l] then
            release := false;
          elsif candidate(other(l)) & fs_valid[other(l)] & fs_pos[other(l)] != fs_pos[l] then
            release := false;
          endif;
        endif;
      endfor;
      if release then
        for l : lane_t do
          if candidate(l) then
            next_load[l] := true;
            next_joined[l] := true;
          endif;
        endfor;
      endif;
    endif;

    -- selector: never to a group that is not joined, away from a failed one
    next_decision := decision;
    if ev = select_0 & joined[0] then next_decision := 0; endif;
    if ev = select_1 & joined[1] then next_decision := 1; endif;
    if !joined[decision] & joined[other(decision)] then
      next_decision := other(decision);
    endif;

    -- output register behind the group mux
    out_valid := u_valid[replica];
    out_pos := u_pos[replica];
    if out_valid then
      if seen & out_pos != expect then
        error "output lost, repeated or reordered a block";
      endif;
      seen := true;
      expect := out_pos + 2;
    endif;
    if !joined[replica] | !joined[decision] then
      seen := false;
    endif;
    replica := decision;
    decision := next_decision;

    -- lanes: unpack, read pointer, frame start, writes
    for l : lane_t do
      u_valid[l] := false;
      if load[l] then
        if !fs_valid[l] then
          error "load without a frame start";
        endif;
        rd[l] := fs_pos[l];
      elsif advance & joined[l] then
        if rd[l] + 2 > written[l] then
          error "advance beyond the written blocks";
        endif;
        u_valid[l] := true;
        u_pos[l] := rd[l];
        u_fs[l] := fs_valid[l] & rd[l] = fs_pos[l];
        if u_fs[l] then
          fs_valid[l] := false;
        endif;
        rd[l] := rd[l] + 2;
      endif;
      for k : arrive_t do
        if k < n[l] then
          -- a waiting lane's writer stands still at its protected frame start
          if (written[l] + k) % F = 0 & !(candidate(l) & fs_valid[l]) then
            fs_valid[l] := eligible[l];
            fs_pos[l] := written[l] + k;
          endif;
        endif;
      endfor;
    endfor;

    -- flags for the next cycle, from what was written before this edge
    for l : lane_t do
      has2[l] := rd[l] + 2 <= written[l];
      has4[l] := rd[l] + 4 <= written[l];
      at_fs_now[l] := fs_valid[l] & rd[l] = fs_pos[l];
      at_fs_next[l] := fs_valid[l] & rd[l] + 2 = fs_pos[l];
      written[l] := written[l] + n[l];
      if !joined[l] & !next_joined[l] then
        rd[l] := written[l];
      endif;
    endfor;

    for l : lane_t do
      joined[l] := next_joined[l];
      load[l] := next_load[l];
    endfor;

    -- A lane that fills up leaves service or gives up its frame start (the
    -- capacity alarm, whose choice of group the event model checks)
    for l : lane_t do
      if joined[l] & !load[l] & written[l] > rd[l] + CAP then
        joined[l] := false;
      elsif !joined[l] & fs_valid[l] & written[l] > fs_pos[l] + CAP then
        fs_valid[l] := false;
      endif;
    endfor;
    advance := go;

    -- lane events
    if ev = fail_0 then eligible[0] := false; endif;
    if ev = fail_1 then eligible[1] := false; endif;
    if ev = recover_0 then eligible[0] := true; endif;
    if ev = recover_1 then eligible[1] := true; endif;

    if u_valid[0] & u_valid[1] & (u_pos[0] != u_pos[1] | u_fs[0] != u_fs[1]) then
      error "lanes in service unpacked different blocks";
    endif;
    normalise();
  endrule;
endruleset;

invariant "lanes in service stand at the same block"
  (joined[0] & joined[1] & !load[0] & !load[1]) -> rd[0] = rd[1];

invariant "frame starts fall on the first block of a pair"
  forall l : lane_t do (joined[l] & !load[l] & fs_valid[l] & fs_pos[l] >= rd[l]) -> (fs_pos[l] - rd[l]) % 2 = 0 endforall;

liveness "the selected group can always deliver again"
  out_valid;
