-- ============================================================================
-- lcf_credits.m
-- Reserved entry and tentative grants for ports without credit
-- ============================================================================

-- Entry 0 is the open entry and entry 1 the reserved entry. Port 0 has two
-- threads, so it can wait beyond its one credit and can hold a lookup
-- behind a waiter in the reserved entry. Ports 1 and 2 have one thread each
-- and are alike. A port has room when its credits cover its waiters and the
-- lookup being granted. The RTL counts two grants more because its flag is
-- registered, which a model of whole messages does not need.

const
  PORTS     : 3;
  TAGS      : 2;
  ENTRIES   : 2;
  OPEN      : 1;
  RESERVED  : ENTRIES - 1;
  LINES     : 2;
  BEATS     : 2;
  CREDITS   : 1;
  KEEP_SETS : 5;

type
  port_t   : 0..PORTS-1;
  tag_t    : 0..TAGS-1;
  entry_t  : 0..ENTRIES-1;
  line_t   : scalarset(LINES);
  beat_t   : 0..BEATS-1;
  credit_t : 0..CREDITS;
  count_t  : 0..TAGS;
  keep_t   : 0..KEEP_SETS-1;

  entry_state_t : enum { FREE, PENDING, ARRIVING };

  thread_t : record
    waiting : boolean;
    line    : line_t;
    beat    : beat_t;
  end;

  skid_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  lookup_t : record
    valid     : boolean;
    port      : port_t;
    tag       : tag_t;
    room      : boolean;
    tentative : boolean;
  end;

  entry_rec_t : record
    state  : entry_state_t;
    line   : line_t;
    beats  : array [beat_t] of boolean;
    waiter : array [port_t] of array [tag_t] of boolean;
  end;

var
  -- engines
  thread  : array [port_t] of array [tag_t] of thread_t;
  held    : array [port_t] of credit_t;
  keeper  : array [port_t] of boolean;
  stopped : array [port_t] of boolean;
  -- slice
  skid    : array [port_t] of skid_t;
  lookup  : lookup_t;
  entry   : array [entry_t] of entry_rec_t;
  credits : array [port_t] of credit_t;

-- ============================================================================
-- Procedures
-- ============================================================================

function port_tags(p: port_t): count_t;
begin
  if p = 0 then return TAGS; else return 1; endif;
end;

function in_entries(p: port_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    for t: tag_t do
      if entry[e].waiter[p][t] then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

-- Waiters that the lane must serve, a lookup in the register included
function waiters(p: port_t): count_t;
begin
  if lookup.valid & lookup.port = p then
    return in_entries(p) + 1;
  endif;
  return in_entries(p);
end;

function in_reserved(p: port_t): boolean;
begin
  return exists t: tag_t do entry[RESERVED].waiter[p][t] endexists;
end;

-- Judged at the grant, which finds the lookup register empty
function room(p: port_t): boolean;
begin
  return credits[p] > in_entries(p);
end;

function may_take(e: entry_t; with_room: boolean): boolean;
begin
  return with_room | e < OPEN;
end;

function open_free(): boolean;
begin
  return exists e: entry_t do e < OPEN & entry[e].state = FREE endexists;
end;

function grant_ok(p: port_t): boolean;
begin
  return skid[p].valid & (room(p) | !in_reserved(p));
end;

function lookup_line(): line_t;
begin
  return thread[lookup.port][lookup.tag].line;
end;

function hit_found(): boolean;
begin
  return exists e: entry_t do
    entry[e].state = PENDING & entry[e].line = lookup_line()
  endexists;
end;

function hit_entry(): entry_t;
begin
  for e: entry_t do
    if entry[e].state = PENDING & entry[e].line = lookup_line() then
      return e;
    endif;
  endfor;
  error "hit_entry without a hit";
end;

-- The lowest free entry is the next-free entry
function free_found(with_room: boolean): boolean;
begin
  return exists e: entry_t do
    entry[e].state = FREE & may_take(e, with_room)
  endexists;
end;

function free_entry(with_room: boolean): entry_t;
begin
  for e: entry_t do
    if entry[e].state = FREE & may_take(e, with_room) then
      return e;
    endif;
  endfor;
  error "free_entry without a free entry";
end;

-- A miss with room and no free entry holds the register
function lookup_hold(): boolean;
begin
  return lookup.valid & lookup.room & !hit_found() & !free_found(true);
end;

-- ============================================================================
-- Start
-- ============================================================================

-- Ports that may keep their credits, as a bit mask. Ports 1 and 2 are
-- alike, so {2} and {0, 2} are left out, and {0, 1, 2} leaves no port that
-- must be served.
function keep_mask(k: keep_t): 0..7;
begin
  switch k
  case 0: return 0;
  case 1: return 1;
  case 2: return 2;
  case 3: return 3;
  else return 6;
  endswitch;
end;

-- One start state per set of ports that may keep their credits. Such a port
-- returns credits until it stops, at any point, and only the other ports
-- must be served.
ruleset keep: keep_t do
  startstate "reset"
  var k: 0..7;
  begin
    k := keep_mask(keep);
    for p: port_t do
      for t: tag_t do
        thread[p][t].waiting := false;
        undefine thread[p][t].line;
        undefine thread[p][t].beat;
      endfor;
      held[p] := 0;
      keeper[p] := k % 2 = 1;
      k := k / 2;
      stopped[p] := false;
      skid[p].valid := false;
      undefine skid[p].tag;
      credits[p] := CREDITS;
    endfor;
    lookup.valid := false;
    undefine lookup.port;
    undefine lookup.tag;
    undefine lookup.room;
    undefine lookup.tentative;
    for e: entry_t do
      entry[e].state := FREE;
      undefine entry[e].line;
      for b: beat_t do
        entry[e].beats[b] := false;
      endfor;
      for p: port_t do
        for t: tag_t do
          entry[e].waiter[p][t] := false;
        endfor;
      endfor;
    endfor;
  end;
endruleset;

-- ============================================================================
-- Engines
-- ============================================================================

-- Tags are interchangeable, so the engine issues on its lowest idle tag.
-- Every lookup asks for beat 0, to keep the run short.
ruleset p: port_t; l: line_t do
  rule "engine sends lookup"
    !skid[p].valid
    & exists t: tag_t do t < port_tags(p) & !thread[p][t].waiting endexists
  ==>
  var t: tag_t;
  begin
    t := 0;
    while thread[p][t].waiting do t := t + 1; endwhile;
    thread[p][t].waiting := true;
    thread[p][t].line := l;
    thread[p][t].beat := 0;
    skid[p].valid := true;
    skid[p].tag := t;
  end;
endruleset;

ruleset p: port_t do
  rule "engine returns credit"
    held[p] > 0 & !stopped[p]
  ==>
  begin
    if credits[p] = CREDITS then
      error "credit beyond the reset count";
    endif;
    held[p] := held[p] - 1;
    credits[p] := credits[p] + 1;
  end;

  -- A stop with no credit held takes effect at the next result, so the
  -- model stops a port only while it holds one
  rule "engine keeps its credits"
    keeper[p] & !stopped[p] & held[p] > 0
  ==>
  begin
    stopped[p] := true;
  end;
endruleset;

-- ============================================================================
-- Slice
-- ============================================================================

procedure clear_lookup();
begin
  lookup.valid := false;
  undefine lookup.port;
  undefine lookup.tag;
  undefine lookup.room;
  undefine lookup.tentative;
end;

-- Hit, miss with an entry to take, or no completion
procedure compare();
var p: port_t; t: tag_t; e: entry_t; join: boolean;
begin
  p := lookup.port;
  t := lookup.tag;
  join := false;

  if hit_found() then
    e := hit_entry();
    if may_take(e, lookup.room) then
      join := true;
    elsif !lookup.tentative then
      error "outright lookup without room hits the reserved entry";
    endif;
  elsif free_found(lookup.room) then
    e := free_entry(lookup.room);
    entry[e].state := PENDING;
    entry[e].line := lookup_line();
    join := true;
  elsif !lookup.tentative then
    error "outright lookup without room finds no open entry";
  endif;

  if join then
    entry[e].waiter[p][t] := true;
    if lookup.tentative then
      skid[p].valid := false;
      undefine skid[p].tag;
    endif;
  endif;
  clear_lookup();
end;

-- A lookup without room is granted outright only while the open and the
-- reserved entry are both FREE, and tentatively otherwise. The grant and
-- its compare are one step, and only a lookup that holds stays in the
-- register.
ruleset p: port_t do
  rule "slice grants lookup"
    !lookup.valid & grant_ok(p)
  ==>
  begin
    lookup.valid := true;
    lookup.port := p;
    lookup.tag := skid[p].tag;
    lookup.room := room(p);
    lookup.tentative := !room(p) & !(open_free() & entry[RESERVED].state = FREE);
    if !lookup.tentative then
      skid[p].valid := false;
      undefine skid[p].tag;
    endif;
    if !lookup_hold() then
      compare();
    endif;
  end;
endruleset;

rule "slice compares held lookup"
  lookup.valid & !lookup_hold()
==>
begin
  compare();
end;

-- The coprocessor answers every request, its beats in any order
ruleset e: entry_t; b: beat_t do
  rule "slice takes beat"
    entry[e].state != FREE & !entry[e].beats[b]
  ==>
  begin
    entry[e].beats[b] := true;
    entry[e].state := ARRIVING;
  end;
endruleset;

ruleset e: entry_t; p: port_t; t: tag_t do
  rule "slice sends result"
    entry[e].waiter[p][t] & entry[e].beats[thread[p][t].beat] & credits[p] > 0
  ==>
  begin
    if !thread[p][t].waiting then
      error "result for a thread that is not waiting";
    endif;
    if entry[e].line != thread[p][t].line then
      error "result carries another line";
    endif;
    if held[p] = CREDITS then
      error "engine result buffer overflow";
    endif;
    entry[e].waiter[p][t] := false;
    credits[p] := credits[p] - 1;
    held[p] := held[p] + 1;
    thread[p][t].waiting := false;
    undefine thread[p][t].line;
    undefine thread[p][t].beat;
  end;
endruleset;

ruleset e: entry_t do
  rule "slice frees entry"
    entry[e].state = ARRIVING
    & forall b: beat_t do entry[e].beats[b] endforall
    & forall p: port_t do forall t: tag_t do !entry[e].waiter[p][t] endforall endforall
  ==>
  begin
    entry[e].state := FREE;
    undefine entry[e].line;
    for b: beat_t do
      entry[e].beats[b] := false;
    endfor;
  end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

-- A tentative lookup is held by its skid buffer, not by the register
function copies(p: port_t; t: tag_t): 0..ENTRIES+2;
var n: 0..ENTRIES+2;
begin
  n := 0;
  if skid[p].valid & skid[p].tag = t then n := n + 1; endif;
  if lookup.valid & lookup.port = p & lookup.tag = t & !lookup.tentative then
    n := n + 1;
  endif;
  for e: entry_t do
    if entry[e].waiter[p][t] then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "every waiter held exactly once"
  forall p: port_t do forall t: tag_t do
    copies(p, t) = (thread[p][t].waiting ? 1 : 0)
  endforall endforall;

invariant "tentative lookup still in its skid buffer"
  (lookup.valid & lookup.tentative)
    -> (skid[lookup.port].valid & skid[lookup.port].tag = lookup.tag);

invariant "credits conserved"
  forall p: port_t do credits[p] + held[p] = CREDITS endforall;

invariant "one pending entry per line"
  forall e: entry_t do forall f: entry_t do
    (e != f & entry[e].state = PENDING & entry[f].state = PENDING)
      -> entry[e].line != entry[f].line
  endforall endforall;

invariant "waiters only on live entries"
  forall e: entry_t do
    entry[e].state = FREE ->
      forall p: port_t do forall t: tag_t do !entry[e].waiter[p][t] endforall endforall
  endforall;

invariant "reserved entry waits only on credited ports"
  forall p: port_t do in_reserved(p) -> credits[p] >= waiters(p) endforall;

liveness "ports that return credits are served"
  forall p: port_t do
    !keeper[p] -> forall t: tag_t do !thread[p][t].waiting endforall
  endforall;
