-- Slice claim pipeline, cycle by cycle, against the sequential ownership model

const
  LOCATIONS: 2;
  PIXELS: 2;
  AGES: 3;
  INTAKE_DEPTH: 2;
  ENTRIES: 2;
  DRAIN_LIMIT: 7;

  -- The lanes and the intake queue hold at most INTAKE_DEPTH quads, and every
  -- quad in the claim stages has the claimed stamp, so this many stamps never
  -- alias.
  STAMPS: INTAKE_DEPTH + 1;

  -- set to compare stage A with the pending-write register (the fault of DR-1)
  WRONG_FORWARD: false;

  -- set to mask a lookup with every quad at its location ahead of the table,
  -- whatever its tile stamp and whether the entry is old
  WRONG_TILE_MASK: false;

  -- a lane takes no quad, a tile-start copy, one of four quads (two locations,
  -- pixel 0 or both pixels) or a tile start at location 0 on both pixels
  LANE_CHOICES: 7;

type
  Location: 0..LOCATIONS-1;
  Pixel: 0..PIXELS-1;
  Age: 0..AGES-1;
  Mask: array[Pixel] of boolean;
  Word: array[Pixel] of Age;
  KillSlot: 0..PIXELS-1;
  Lane: 0..1;
  Position: 0..INTAKE_DEPTH-1;
  Entry: 0..ENTRIES-1;
  Stamp: 0..STAMPS-1;

  Kill: record
    victim: Age;
    pixels: Mask;
    no_live: boolean;
    optional: boolean;
  end;

  KillList: array[KillSlot] of Kill;

  Quad: record
    age: Age;
    home: boolean;
    location: Location;
    coverage: Mask;
    tile_start: boolean;
    stamp: Stamp;
    written_back: boolean;
    expected: KillList;
  end;

  Candidate: record
    victim: Age;
    pixels: Mask;
  end;

  TableEntry: record
    age: Age;
    location: Location;
    live: Mask;
    old: boolean;
  end;

var
  -- slice registers
  lanes: array[Lane] of Quad;
  intake: array[Position] of Quad;
  intake_count: 0..INTAKE_DEPTH;
  stage_b: Quad;
  forward: boolean;
  word_valid_read: boolean;
  read_word: Word;
  pending_location: Location;
  pending_word: Word;
  pending_mask: Mask;
  confirm: Quad;
  candidates: array[KillSlot] of Candidate;
  owner: array[Location] of Word;
  word_valid: array[Location] of boolean;
  table: array[Entry] of TableEntry;
  arrival_stamp: Stamp;
  claim_stamp: Stamp;
  lookup_age: Age;
  lookup_location: Location;

  -- front end and sequential model, updated at acceptance
  inputs_taken: boolean;
  draining: boolean;
  drain_cycles: 0..DRAIN_LIMIT;
  next_age: Age;
  lookup_expected: Mask;
  model_owner: array[Location] of Word;
  model_live: array[Age] of Mask;
  model_location: array[Age] of Location;

-- helpers

-- Quads are passed by reference, because the verifier copies a record
-- argument bit by bit, and that made the run 1.4 times longer.

function empty(m: Mask): boolean;
begin
  return forall p: Pixel do !m[p] endforall;
end;

function present(var q: Quad): boolean;
begin
  return !isundefined(q.age);
end;

function writer(var q: Quad): boolean;
begin
  return !isundefined(q.age) & q.home;
end;

function outstanding(a: Age): boolean;
begin
  return !isundefined(model_live[a][0]);
end;

function at(var q: Quad; l: Location; p: Pixel): boolean;
begin
  if isundefined(q.age) then
    return false;
  endif;
  if !q.home then
    return false;
  endif;
  return q.location = l & q.coverage[p];
end;

-- a quad of the given tile ahead of the table that covers a pixel
function masks(var q: Quad; l: Location; p: Pixel; stamp: Stamp): boolean;
begin
  if !at(q, l, p) then
    return false;
  endif;
  return WRONG_TILE_MASK | q.stamp = stamp;
end;

-- the same from intake position first up to the lanes
function masked_from(first: 0..INTAKE_DEPTH; l: Location; p: Pixel; stamp: Stamp): boolean;
begin
  return (exists i: Position do i >= first & i < intake_count & masks(intake[i], l, p, stamp) endexists)
         | (exists k: Lane do masks(lanes[k], l, p, stamp) endexists);
end;

-- pixels that quads ahead of the table take from a quad in the sequential model
function takes(var q: Quad; a: Age; p: Pixel): boolean;
begin
  if !writer(q) then
    return false;
  endif;
  return exists k: KillSlot do
           !isundefined(q.expected[k].victim)
           & q.expected[k].victim = a
           & q.expected[k].pixels[p]
         endexists;
end;

function taken_ahead(a: Age; p: Pixel): boolean;
begin
  return takes(confirm, a, p) | takes(stage_b, a, p)
         | (exists i: Position do i < intake_count & takes(intake[i], a, p) endexists)
         | (exists k: Lane do takes(lanes[k], a, p) endexists);
end;

function entries_used(): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if !isundefined(table[e].age) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function holds(var q: Quad; a: Age): boolean;
begin
  return writer(q) & q.age = a;
end;

function in_use(a: Age): boolean;
begin
  return outstanding(a)
         | (!isundefined(lookup_age) & lookup_age = a)
         | holds(confirm, a) | holds(stage_b, a)
         | (exists i: Position do i < intake_count & holds(intake[i], a) endexists)
         | (exists k: Lane do holds(lanes[k], a) endexists);
end;

function needs_entry(var q: Quad): boolean;
begin
  return writer(q) & !q.written_back;
end;

-- entries are interchangeable: keep the two in one order to halve the state space
procedure sort_table();
var
  swap: TableEntry;
begin
  if !isundefined(table[1].age) then
    if isundefined(table[0].age) then
      table[0] := table[1];
      undefine table[1];
    elsif table[0].age > table[1].age then
      swap := table[0];
      table[0] := table[1];
      table[1] := swap;
    endif;
  endif;
end;

-- Stamps meet only in equality compares, so subtracting the claimed stamp from
-- all of them changes nothing. Doing so at every edge keeps the state space
-- from growing by a factor of STAMPS.
procedure rotate_quad(var q: Quad; shift: Stamp);
begin
  if present(q) then
    q.stamp := (q.stamp + STAMPS - shift) % STAMPS;
  endif;
end;

procedure rotate_stamps();
var
  shift: Stamp;
begin
  shift := claim_stamp;
  for k: Lane do
    rotate_quad(lanes[k], shift);
  endfor;
  for i: Position do
    if i < intake_count then
      rotate_quad(intake[i], shift);
    endif;
  endfor;
  rotate_quad(stage_b, shift);
  rotate_quad(confirm, shift);
  arrival_stamp := (arrival_stamp + STAMPS - shift) % STAMPS;
  claim_stamp := 0;
end;

-- sequential model

-- drop tags that can never take a pixel again, to keep the state space small
procedure model_forget();
var
  tag: Age;
begin
  for l: Location do
    for p: Pixel do
      if !isundefined(model_owner[l][p]) then
        tag := model_owner[l][p];
        if !outstanding(tag) then
          undefine model_owner[l][p];
        elsif model_location[tag] != l | !model_live[tag][p] then
          undefine model_owner[l][p];
        endif;
      endif;
    endfor;
  endfor;
end;

procedure model_quad(age: Age; location: Location; coverage: Mask; tile_start: boolean; var kills: KillList);
var
  slot: 0..PIXELS;
  victim: Age;
  taken: Mask;
begin
  undefine kills;
  if tile_start then
    undefine model_owner;
  endif;

  slot := 0;
  for p: Pixel do
    if coverage[p] & !isundefined(model_owner[location][p]) then
      victim := model_owner[location][p];
      if outstanding(victim)
         & !exists k: KillSlot do !isundefined(kills[k].victim) & kills[k].victim = victim endexists then
        for q: Pixel do
          taken[q] := false;
          if coverage[q] & !isundefined(model_owner[location][q]) then
            taken[q] := model_owner[location][q] = victim & model_location[victim] = location
                        & model_live[victim][q];
          endif;
        endfor;
        if !empty(taken) then
          for q: Pixel do
            if taken[q] then
              model_live[victim][q] := false;
            endif;
          endfor;
          kills[slot].victim := victim;
          kills[slot].pixels := taken;
          kills[slot].no_live := empty(model_live[victim]);
          kills[slot].optional := false;
          slot := slot + 1;
        endif;
      endif;
    endif;
  endfor;

  for p: Pixel do
    if coverage[p] then
      model_owner[location][p] := age;
    endif;
  endfor;
  model_live[age] := coverage;
  model_location[age] := location;
  model_forget();
end;

procedure make_optional(var q: Quad; victim: Age);
begin
  if present(q) then
    if q.home then
      for k: KillSlot do
        if !isundefined(q.expected[k].victim) then
          if q.expected[k].victim = victim then
            q.expected[k].optional := true;
          endif;
        endif;
      endfor;
    endif;
  endif;
end;

function drained(): boolean;
begin
  return !(exists a: Age do outstanding(a) endexists)
         & isundefined(lookup_age)
         & !present(lanes[0]) & intake_count = 0 & !present(stage_b) & !present(confirm)
;
end;

-- input decoding

procedure decode(choice: 0..LANE_CHOICES-1; var q: Quad);
begin
  undefine q;
  q.age := next_age;
  q.written_back := false;
  q.tile_start := choice = 1 | choice = 6;
  q.home := choice != 1;
  if choice >= 2 then
    q.location := 0;
    q.coverage[0] := true;
    q.coverage[1] := true;
    if choice <= 5 then
      q.location := (choice - 2) / 2;
      q.coverage[1] := (choice - 2) % 2 = 1;
    endif;
  endif;
end;

-- one quad accepted: its tile stamp, then the sequential model
procedure accept(choice: 0..LANE_CHOICES-1; var q: Quad);
begin
  decode(choice, q);
  if q.tile_start then
    arrival_stamp := (arrival_stamp + 1) % STAMPS;
  endif;
  q.stamp := arrival_stamp;
  if q.home then
    model_quad(next_age, q.location, q.coverage, q.tile_start, q.expected);
  else
    undefine model_owner;
  endif;
  next_age := (next_age + 1) % AGES;
end;

-- front end rules for one cycle of inputs

function allowed(lane0: 0..LANE_CHOICES-1; lane1: 0..LANE_CHOICES-1; lookup: 0..AGES): boolean;
var
  quads: 0..2;
begin
  if lane0 = 0 & lane1 != 0 then
    return false;
  endif;

  -- quads this cycle, with room in the intake queue (the lanes are empty here)
  quads := 0;
  if lane0 != 0 then
    quads := 1;
  endif;
  if lane1 != 0 then
    quads := 2;
  endif;
  if quads > INTAKE_DEPTH - intake_count then
    return false;
  endif;

  -- writeback of an outstanding quad accepted in an earlier cycle
  if lookup < AGES then
    if !outstanding(lookup) then
      return false;
    endif;
  endif;

  -- no two quads in the slice or outstanding share an age
  if quads > 0 then
    for n: 0..1 do
      if n < quads & in_use((next_age + n) % AGES) then
        return false;
      endif;
    endfor;
  endif;
  return true;
end;

startstate
begin
  undefine lanes;
  undefine intake;
  intake_count := 0;
  undefine stage_b;
  undefine forward;
  undefine word_valid_read;
  undefine read_word;
  undefine pending_location;
  undefine pending_word;
  undefine pending_mask;
  undefine confirm;
  undefine candidates;
  undefine owner;
  for l: Location do
    word_valid[l] := false;
  endfor;
  undefine table;
  arrival_stamp := 0;
  claim_stamp := 0;
  undefine lookup_age;
  undefine lookup_location;
  inputs_taken := false;
  draining := false;
  undefine drain_cycles;
  next_age := 0;
  undefine lookup_expected;
  undefine model_owner;
  undefine model_live;
  undefine model_location;
end;

-- the kill queue can be full in any cycle, because it waits on kill credits

ruleset kill_queue_full: boolean do
rule "clock edge"
  inputs_taken & (!draining | !kill_queue_full)
==>
var
  verdict: Mask;
  found: boolean;
  retired: 0..ENTRIES;
  view: Word;
  invalid_word: boolean;
  write_word: Word;
  write_mask: Mask;
  next_candidates: array[KillSlot] of Candidate;
  slot: 0..PIXELS;
  kills: KillList;
  taken: Mask;
  matched: boolean;
  head: Quad;
  from_intake: boolean;
  admit: boolean;
  reserved: 0..ENTRIES+2;
  next_stage_b: Quad;
  next_forward: boolean;
  move: array[Lane] of boolean;
  used: 0..ENTRIES;
begin
  used := entries_used();

  -- writeback lookup: entry, else the waiting quad, less younger quads of its tile
  retired := ENTRIES;
  if !isundefined(lookup_age) then
    found := false;
    for e: Entry do
      if !isundefined(table[e].age) then
        if table[e].age = lookup_age & table[e].location = lookup_location then
          verdict := table[e].live;

          -- An old entry belongs to a tile that ended before every quad now
          -- ahead of the table, so none of them takes its pixels.
          if WRONG_TILE_MASK | !table[e].old then
            for p: Pixel do
              if masks(confirm, lookup_location, p, claim_stamp)
                 | masks(stage_b, lookup_location, p, claim_stamp)
                 | masked_from(0, lookup_location, p, claim_stamp) then
                verdict[p] := false;
              endif;
            endfor;
          endif;
          retired := e;
          found := true;
        endif;
      endif;
    endfor;

    if !found & writer(confirm) then
      if confirm.age = lookup_age then
        verdict := confirm.coverage;
        for p: Pixel do
          if masks(stage_b, lookup_location, p, confirm.stamp)
             | masked_from(0, lookup_location, p, confirm.stamp) then
            verdict[p] := false;
          endif;
        endfor;
        confirm.written_back := true;
        found := true;
      endif;
    endif;

    if !found & writer(stage_b) then
      if stage_b.age = lookup_age then
        verdict := stage_b.coverage;
        for p: Pixel do
          if masked_from(0, lookup_location, p, stage_b.stamp) then
            verdict[p] := false;
          endif;
        endfor;
        stage_b.written_back := true;
        found := true;
      endif;
    endif;

    for i: Position do
      if !found & i < intake_count then
        if writer(intake[i]) then
          if intake[i].age = lookup_age then
            verdict := intake[i].coverage;
            for p: Pixel do
              if masked_from(i + 1, lookup_location, p, intake[i].stamp) then
                verdict[p] := false;
              endif;
            endfor;
            intake[i].written_back := true;
            found := true;
          endif;
        endif;
      endif;
    endfor;

    if !found then
      for p: Pixel do
        verdict[p] := false;
      endfor;
    endif;
    assert verdict = lookup_expected "verdict differs from the sequential model";
  endif;

  -- stage B: owner word from the macro or the pending write, grouped by age
  undefine next_candidates;
  undefine write_word;
  undefine write_mask;
  if writer(stage_b) then
    undefine view;
    invalid_word := stage_b.tile_start | (!word_valid_read & !forward);
    for p: Pixel do
      if !stage_b.tile_start then
        if forward & pending_mask[p] then
          if !isundefined(pending_word[p]) then
            view[p] := pending_word[p];
          endif;
        elsif word_valid_read then
          if !isundefined(read_word[p]) then
            view[p] := read_word[p];
          endif;
        endif;
      endif;
      write_mask[p] := invalid_word | stage_b.coverage[p];
      if stage_b.coverage[p] then
        write_word[p] := stage_b.age;
      endif;
    endfor;

    slot := 0;
    for p: Pixel do
      if stage_b.coverage[p] & !isundefined(view[p]) then
        if !exists k: KillSlot do !isundefined(next_candidates[k].victim) & next_candidates[k].victim = view[p] endexists then
          next_candidates[slot].victim := view[p];
          for q: Pixel do
            next_candidates[slot].pixels[q] := false;
            if stage_b.coverage[q] & !isundefined(view[q]) then
              next_candidates[slot].pixels[q] := view[q] = view[p];
            endif;
          endfor;
          slot := slot + 1;
        endif;
      endif;
    endfor;
  endif;

  -- confirm: a retire in this cycle wins over a kill of the same entry
  if retired < ENTRIES then
    undefine table[retired];
  endif;
  undefine kills;
  if writer(confirm) then
    slot := 0;
    for k: KillSlot do
      if !isundefined(candidates[k].victim) then
        for e: Entry do
          if !isundefined(table[e].age) then
            if table[e].age = candidates[k].victim & table[e].location = confirm.location then
              for p: Pixel do
                taken[p] := candidates[k].pixels[p] & table[e].live[p];
              endfor;
              if !empty(taken) then
                for p: Pixel do
                  if taken[p] then
                    table[e].live[p] := false;
                  endif;
                endfor;
                kills[slot].victim := table[e].age;
                kills[slot].pixels := taken;
                kills[slot].no_live := empty(table[e].live);
                slot := slot + 1;
              endif;
            endif;
          endif;
        endfor;
      endif;
    endfor;

    -- kills equal the sequential model's, less those of written-back victims
    for k: KillSlot do
      if !isundefined(kills[k].victim) then
        matched := false;
        for j: KillSlot do
          if !isundefined(confirm.expected[j].victim) then
            if confirm.expected[j].victim = kills[k].victim then
              matched := true;
              assert confirm.expected[j].pixels = kills[k].pixels "kill pixels differ from the sequential model";
              assert confirm.expected[j].no_live = kills[k].no_live "no_live differs from the sequential model";
            endif;
          endif;
        endfor;
        assert matched "kill not in the sequential model";
      endif;
      if !isundefined(confirm.expected[k].victim) then
        assert confirm.expected[k].optional
               | exists j: KillSlot do !isundefined(kills[j].victim) & kills[j].victim = confirm.expected[k].victim endexists
               "kill dropped for a victim not yet written back";
      endif;
    endfor;

    if !confirm.written_back then
      assert entries_used() < ENTRIES "no free entry for a reserved claim";
      matched := false;
      for e: Entry do
        if !matched & isundefined(table[e].age) then
          table[e].age := confirm.age;
          table[e].location := confirm.location;
          table[e].live := confirm.coverage;
          table[e].old := false;
          matched := true;
        endif;
      endfor;
    endif;
  endif;

  -- stage A: intake head, or lane 0 when the intake is empty
  undefine head;
  from_intake := intake_count > 0;
  if from_intake then
    head := intake[0];
  elsif present(lanes[0]) then
    head := lanes[0];
  endif;
  admit := false;
  if present(head) then
    reserved := 0;
    if needs_entry(confirm) then
      reserved := reserved + 1;
    endif;
    if needs_entry(stage_b) then
      reserved := reserved + 1;
    endif;
    admit := !head.home
             | (!kill_queue_full & (head.written_back | used + reserved < ENTRIES));

    -- A tile start waits for empty claim stages, so that every older quad
    -- has reached the table when it marks the buffer's entries old.
    if head.tile_start & (present(stage_b) | present(confirm)) then
      admit := false;
    endif;
  endif;

  undefine next_stage_b;
  undefine next_forward;
  if admit then
    if head.home then
      next_stage_b := head;
      if WRONG_FORWARD then
        next_forward := !isundefined(pending_location);
        if next_forward then
          next_forward := pending_location = head.location;
        endif;
      else
        next_forward := writer(stage_b);
        if next_forward then
          next_forward := stage_b.location = head.location;
        endif;
      endif;
      word_valid_read := word_valid[head.location] & !head.tile_start;
      read_word := owner[head.location];
      if !word_valid_read then
        undefine read_word;
      endif;
    else
      undefine word_valid_read;
      undefine read_word;
    endif;
  else
    undefine word_valid_read;
    undefine read_word;
  endif;

  -- edge: macro write, pending write, word-valid bits
  if writer(stage_b) then
    for p: Pixel do
      if write_mask[p] then
        if isundefined(write_word[p]) then
          undefine owner[stage_b.location][p];
        else
          owner[stage_b.location][p] := write_word[p];
        endif;
      endif;
    endfor;
    word_valid[stage_b.location] := true;
    pending_location := stage_b.location;
    pending_word := write_word;
    pending_mask := write_mask;
  endif;
  if admit & head.tile_start then
    for l: Location do
      word_valid[l] := false;
    endfor;
    claim_stamp := head.stamp;
    for e: Entry do
      if !isundefined(table[e].age) then
        table[e].old := true;
      endif;
    endfor;
  endif;

  -- a word whose valid bit is clear is never read, and the pending write only
  -- matters while a forward is selected: drop both to keep the state space small
  for l: Location do
    if !word_valid[l] then
      undefine owner[l];
    endif;
  endfor;
  if !WRONG_FORWARD & (isundefined(next_forward) | next_forward = false) then
    undefine pending_location;
    undefine pending_word;
    undefine pending_mask;
  endif;

  -- edge: intake and lanes
  move[0] := present(lanes[0]);
  move[1] := present(lanes[1]);
  if from_intake then
    if admit then
      for i: Position do
        if i < INTAKE_DEPTH-1 then
          intake[i] := intake[i + 1];
        endif;
      endfor;
      undefine intake[INTAKE_DEPTH-1];
      intake_count := intake_count - 1;
    endif;
  elsif admit then
    move[0] := false;
  endif;
  for k: Lane do
    if move[k] then
      intake[intake_count] := lanes[k];
      intake_count := intake_count + 1;
    endif;
  endfor;

  confirm := stage_b;
  candidates := next_candidates;
  stage_b := next_stage_b;
  if isundefined(next_forward) then
    undefine forward;
  else
    forward := next_forward;
  endif;

  undefine lanes;
  undefine lookup_age;
  undefine lookup_location;
  undefine lookup_expected;
  sort_table();
  rotate_stamps();
  inputs_taken := false;
  if draining & !drained() then
    drain_cycles := drain_cycles + 1;
  endif;
end;
endruleset;

-- from any state, stop sending quads, write back one quad in every cycle and
-- never fill the kill queue: the slice must then drain within DRAIN_LIMIT cycles

rule "start draining"
  !draining & !inputs_taken
==>
begin
  draining := true;
  drain_cycles := 0;
end;

-- inputs accepted in the cycle before the edge: quads, lane 0 first, then the writeback

ruleset lane0: 0..LANE_CHOICES-1; lane1: 0..LANE_CHOICES-1; lookup: 0..AGES do
rule "inputs"
  !inputs_taken
  & (!draining | (lane0 = 0 & (lookup < AGES | !exists a: Age do outstanding(a) endexists)))
  & allowed(lane0, lane1, lookup)
==>
var
  incoming: array[Lane] of Quad;
begin
  undefine incoming;
  if lane0 != 0 then
    accept(lane0, incoming[0]);
  endif;
  if lane1 != 0 then
    accept(lane1, incoming[1]);
  endif;
  lanes := incoming;

  if lookup < AGES then
    lookup_age := lookup;
    lookup_location := model_location[lookup];
    lookup_expected := model_live[lookup];
    undefine model_live[lookup];
    undefine model_location[lookup];
    model_forget();
    make_optional(confirm, lookup);
    make_optional(stage_b, lookup);
    for i: Position do
      if i < intake_count then
        make_optional(intake[i], lookup);
      endif;
    endfor;
    for k: Lane do
      make_optional(lanes[k], lookup);
    endfor;
  endif;
  inputs_taken := true;
end;
endruleset;

-- properties

invariant "entry live pixels match the sequential model"
  forall e: Entry do
    isundefined(table[e].age)
    | (!outstanding(table[e].age) & !isundefined(lookup_age) & lookup_age = table[e].age)
    | (outstanding(table[e].age)
       & model_location[table[e].age] = table[e].location
       & forall p: Pixel do
           model_live[table[e].age][p] = (table[e].live[p] & !taken_ahead(table[e].age, p))
         endforall)
  endforall;

invariant "one live owner per pixel in the claimed tile"
  forall e: Entry do forall f: Entry do
    e = f | isundefined(table[e].age) | isundefined(table[f].age)
    | table[e].old | table[f].old
    | table[e].location != table[f].location
    | forall p: Pixel do !(table[e].live[p] & table[f].live[p]) endforall
  endforall endforall;

invariant "one entry per quad"
  forall e: Entry do forall f: Entry do
    e = f | isundefined(table[e].age) | isundefined(table[f].age) | table[e].age != table[f].age
  endforall endforall;

invariant "a marked quad has had its writeback"
  (!writer(confirm) | !confirm.written_back | !outstanding(confirm.age))
  & (!writer(stage_b) | !stage_b.written_back | !outstanding(stage_b.age))
  & forall i: Position do
      i >= intake_count | !writer(intake[i]) | !intake[i].written_back | !outstanding(intake[i].age)
    endforall;

invariant "no entry is left when all quads are written back"
  (exists a: Age do outstanding(a) endexists)
  | !isundefined(lookup_age)
  | present(lanes[0]) | intake_count > 0 | present(stage_b) | present(confirm)
  | forall e: Entry do isundefined(table[e].age) endforall;

invariant "claim stages hold only the claimed tile"
  (!present(stage_b) | stage_b.stamp = claim_stamp)
  & (!present(confirm) | confirm.stamp = claim_stamp);

invariant "the slice drains"
  !draining | drained() | drain_cycles < DRAIN_LIMIT;
