-- Ownership, kill and writeback messages between the front end and one slice

const
  PIXELS: 2;
  AGES: 4;
  WINDOW: 2;
  INTAKE_DEPTH: 2;
  ENTRIES: 2;
  RECORD_DEPTH: 1;
  KILL_CREDITS: 2;
  VERDICT_DEPTH: 1;

type
  Pixel: 0..PIXELS-1;
  Age: 0..AGES-1;
  Generation: boolean;
  Mask: array[Pixel] of boolean;
  KillSlot: 0..PIXELS-1;

  Kill: record
    victim: Age;
    pixels: Mask;
    no_live: boolean;
    generation: Generation;
    optional: boolean;
  end;

  KillList: array[KillSlot] of Kill;

  Quad: record
    home: boolean;
    age: Age;
    coverage: Mask;
    tile_start: boolean;
    written_back: boolean;
    expected: KillList;
  end;

  Entry: record
    age: Age;
    live: Mask;
    generation: Generation;
    old: boolean;
  end;

  Verdict: record
    age: Age;
    pixels: Mask;
    generation: Generation;
  end;

  FrontState: enum { Free, Shading, Waiting };

  FrontQuad: record
    state: FrontState;
    generation: Generation;
    live: Mask;
  end;

var
  -- front end
  front: array[Age] of FrontQuad;
  next_age: Age;
  generation: Generation;
  outstanding: 0..WINDOW;
  kill_buffer: 0..KILL_CREDITS;
  credits_returning: 0..KILL_CREDITS;

  -- slice
  intake: array[0..INTAKE_DEPTH-1] of Quad;
  intake_count: 0..INTAKE_DEPTH;
  owner: array[Pixel] of Age;
  table: array[0..ENTRIES-1] of Entry;
  records: array[0..RECORD_DEPTH-1] of KillList;
  record_count: 0..RECORD_DEPTH;
  credits: 0..KILL_CREDITS;
  verdicts: array[0..VERDICT_DEPTH-1] of Verdict;
  verdict_count: 0..VERDICT_DEPTH;

  -- sequential model, updated at acceptance
  model_owner: array[Pixel] of Age;
  model_live: array[Age] of Mask;
  model_current: array[Age] of boolean;

-- mask helpers

function empty(m: Mask): boolean;
begin
  return forall p: Pixel do !m[p] endforall;
end;

function disjoint(a: Mask; b: Mask): boolean;
begin
  return forall p: Pixel do !(a[p] & b[p]) endforall;
end;

function subset(a: Mask; b: Mask): boolean;
begin
  return forall p: Pixel do (a[p] -> b[p]) endforall;
end;

function find_entry(age: Age): 0..ENTRIES;
begin
  for e: 0..ENTRIES-1 do
    if !isundefined(table[e].age) & table[e].age = age then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function free_entry(): 0..ENTRIES;
begin
  for e: 0..ENTRIES-1 do
    if isundefined(table[e].age) then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

-- pixels that quads ahead of the claim take from a quad in the sequential model

function taken_ahead(age: Age; generation: Generation; p: Pixel): boolean;
begin
  return exists i: 0..INTAKE_DEPTH-1 do
           i < intake_count
           & exists k: KillSlot do
               !isundefined(intake[i].expected[k].victim)
               & intake[i].expected[k].victim = age
               & intake[i].expected[k].generation = generation
               & intake[i].expected[k].pixels[p]
             endexists
         endexists;
end;

-- sequential model of a tile start and of a quad, giving its kills

procedure model_tile_start();
begin
  undefine model_owner;
  for a: Age do
    if !isundefined(model_current[a]) then
      model_current[a] := false;
    endif;
  endfor;
end;

procedure model_quad(age: Age; coverage: Mask; tile_start: boolean; var kills: KillList);
var
  slot: 0..PIXELS;
  victim: Age;
  taken: Mask;
begin
  undefine kills;
  if tile_start then
    model_tile_start();
  endif;

  -- group covered pixels by old tag
  slot := 0;
  for p: Pixel do
    if coverage[p] & !isundefined(model_owner[p]) then
      victim := model_owner[p];
      if !isundefined(model_live[victim][0]) & model_live[victim][p]
         & !exists k: KillSlot do !isundefined(kills[k].victim) & kills[k].victim = victim endexists then
        for q: Pixel do
          taken[q] := coverage[q] & !isundefined(model_owner[q]) & model_live[victim][q];
          if taken[q] then
            taken[q] := model_owner[q] = victim;
          endif;
        endfor;
        kills[slot].victim := victim;
        kills[slot].pixels := taken;
        kills[slot].generation := front[victim].generation;
        kills[slot].optional := false;
        for q: Pixel do
          if taken[q] then
            model_live[victim][q] := false;
          endif;
        endfor;
        kills[slot].no_live := empty(model_live[victim]);
        slot := slot + 1;
      endif;
    endif;
  endfor;

  for p: Pixel do
    if coverage[p] then
      model_owner[p] := age;
    endif;
  endfor;
  model_live[age] := coverage;
  model_current[age] := true;
end;

-- front end receives a kill

procedure receive_kill(kill: Kill);
begin
  alias quad: front[kill.victim] do
    if quad.state != Free then
      assert quad.generation = kill.generation "kill for an age that was sent again";
      assert subset(kill.pixels, quad.live) "kill names a pixel already killed";
      for p: Pixel do
        if kill.pixels[p] then
          quad.live[p] := false;
        endif;
      endfor;
      assert kill.no_live = empty(quad.live) "no_live does not match the live pixels";
    endif;
  endalias;
end;

-- slice intake and tile start

procedure pop_intake(var quad: Quad);
begin
  quad := intake[0];
  for i: 0..INTAKE_DEPTH-1 do
    if i < INTAKE_DEPTH-1 then
      intake[i] := intake[i + 1];
    endif;
  endfor;
  undefine intake[INTAKE_DEPTH-1];
  intake_count := intake_count - 1;
end;

procedure start_tile();
begin
  undefine owner;
  for e: 0..ENTRIES-1 do
    if !isundefined(table[e].age) then
      table[e].old := true;
    endif;
  endfor;
end;

startstate
begin
  for a: Age do
    front[a].state := Free;
    undefine front[a].generation;
    undefine front[a].live;
    undefine model_live[a];
    undefine model_current[a];
  endfor;
  next_age := 0;
  generation := false;
  outstanding := 0;
  kill_buffer := 0;
  credits_returning := 0;
  undefine intake;
  intake_count := 0;
  undefine owner;
  undefine table;
  undefine records;
  record_count := 0;
  credits := KILL_CREDITS;
  undefine verdicts;
  verdict_count := 0;
  undefine model_owner;
end;

-- front end sends a quad

ruleset covers0: boolean; covers1: boolean; tile_start: boolean do
rule "quad accepted"
  intake_count < INTAKE_DEPTH
  & front[next_age].state = Free
  & forall a: Age do front[a].state != Shading | (next_age + AGES - a) % AGES < WINDOW endforall
==>
var
  quad: Quad;
  coverage: Mask;
begin
  coverage[0] := covers0;
  coverage[1] := covers1;
  quad.home := true;
  quad.age := next_age;
  quad.coverage := coverage;
  quad.tile_start := tile_start;
  quad.written_back := false;

  alias slot: front[next_age] do
    slot.state := Shading;
    slot.generation := generation;
    slot.live := coverage;
  endalias;
  model_quad(next_age, coverage, tile_start, quad.expected);

  intake[intake_count] := quad;
  intake_count := intake_count + 1;
  outstanding := outstanding + 1;
  next_age := (next_age + 1) % AGES;
  if next_age = 0 then
    generation := !generation;
  endif;
end;
endruleset;

-- Another slice's tile start reaches this slice as a copy. The copy takes no
-- age here, because the slice never reads it and the ages of this model
-- number only this slice's quads.

rule "tile start copy accepted"
  intake_count < INTAKE_DEPTH
==>
var
  quad: Quad;
begin
  undefine quad;
  quad.home := false;
  quad.tile_start := true;
  model_tile_start();
  intake[intake_count] := quad;
  intake_count := intake_count + 1;
end;

-- front end sends a writeback request, looked up at once

ruleset age: Age do
rule "writeback accepted"
  front[age].state = Shading
  & verdict_count < VERDICT_DEPTH
==>
var
  expected: Mask;
  pixels: Mask;
  entry: 0..ENTRIES;
  position: 0..INTAKE_DEPTH;
  same_tile: boolean;
begin
  expected := model_live[age];
  undefine model_live[age];
  undefine model_current[age];
  for i: 0..INTAKE_DEPTH-1 do
    if i < intake_count then
      for k: KillSlot do
        if !isundefined(intake[i].expected[k].victim) & intake[i].expected[k].victim = age then
          intake[i].expected[k].optional := true;
        endif;
      endfor;
    endif;
  endfor;

  -- checker: entry or waiting quad, less younger quads of its tile ahead of the claim
  entry := find_entry(age);
  position := INTAKE_DEPTH;
  for i: 0..INTAKE_DEPTH-1 do
    if i < intake_count & intake[i].home & intake[i].age = age then
      position := i;
    endif;
  endfor;
  if entry < ENTRIES then
    pixels := table[entry].live;
    position := 0;
    if table[entry].old then
      position := INTAKE_DEPTH;
    endif;
    undefine table[entry];
  elsif position < INTAKE_DEPTH then
    pixels := intake[position].coverage;
    intake[position].written_back := true;
    position := position + 1;
  else
    for p: Pixel do
      pixels[p] := false;
    endfor;
    position := INTAKE_DEPTH;
  endif;
  same_tile := true;
  for i: 0..INTAKE_DEPTH-1 do
    if i >= position & i < intake_count then
      if intake[i].tile_start then
        same_tile := false;
      endif;
      for p: Pixel do
        if same_tile & intake[i].coverage[p] then
          pixels[p] := false;
        endif;
      endfor;
    endif;
  endfor;
  assert pixels = expected "verdict differs from the sequential model";

  verdicts[verdict_count].age := age;
  verdicts[verdict_count].pixels := pixels;
  verdicts[verdict_count].generation := front[age].generation;
  verdict_count := verdict_count + 1;
  front[age].state := Waiting;
  outstanding := outstanding - 1;
end;
endruleset;

-- slice claims the oldest quad

rule "copy taken"
  intake_count > 0
  & !intake[0].home
==>
var
  quad: Quad;
begin
  pop_intake(quad);
  start_tile();
end;

rule "claim"
  intake_count > 0
  & intake[0].home
  & record_count < RECORD_DEPTH
  & (intake[0].written_back | free_entry() < ENTRIES)
==>
var
  quad: Quad;
  kills: KillList;
  slot: 0..PIXELS;
  entry: 0..ENTRIES;
  taken: Mask;
  victim: Age;
  matched: boolean;
begin
  pop_intake(quad);
  if quad.tile_start then
    start_tile();
  endif;

  -- candidates grouped by tag, confirmed against live entries
  undefine kills;
  slot := 0;
  for p: Pixel do
    if quad.coverage[p] & !isundefined(owner[p]) then
      victim := owner[p];
      entry := find_entry(victim);
      if entry < ENTRIES & table[entry].live[p]
         & !exists k: KillSlot do !isundefined(kills[k].victim) & kills[k].victim = victim endexists then
        for q: Pixel do
          taken[q] := quad.coverage[q] & !isundefined(owner[q]) & table[entry].live[q];
          if taken[q] then
            taken[q] := owner[q] = victim;
          endif;
          if taken[q] then
            table[entry].live[q] := false;
          endif;
        endfor;
        kills[slot].victim := victim;
        kills[slot].pixels := taken;
        kills[slot].no_live := empty(table[entry].live);
        kills[slot].generation := table[entry].generation;
        kills[slot].optional := false;
        slot := slot + 1;
      endif;
    endif;
  endfor;

  -- kills equal the sequential model's, less those of written-back victims
  for k: KillSlot do
    if !isundefined(kills[k].victim) then
      matched := false;
      for j: KillSlot do
        if !isundefined(quad.expected[j].victim) & quad.expected[j].victim = kills[k].victim then
          matched := true;
          assert quad.expected[j].pixels = kills[k].pixels "kill pixels differ from the sequential model";
          assert quad.expected[j].no_live = kills[k].no_live "no_live differs from the sequential model";
          assert quad.expected[j].generation = kills[k].generation "kill names another quad";
        endif;
      endfor;
      assert matched "kill not in the sequential model";
    endif;
    if !isundefined(quad.expected[k].victim) then
      assert quad.expected[k].optional
             | exists j: KillSlot do !isundefined(kills[j].victim) & kills[j].victim = quad.expected[k].victim endexists
             "kill dropped for a victim not yet written back";
    endif;
  endfor;

  for p: Pixel do
    if quad.coverage[p] then
      owner[p] := quad.age;
    endif;
  endfor;
  if !quad.written_back then
    entry := free_entry();
    table[entry].age := quad.age;
    table[entry].live := quad.coverage;
    table[entry].generation := front[quad.age].generation;
    table[entry].old := false;
  endif;

  records[record_count] := kills;
  record_count := record_count + 1;
end;

-- merge sends the oldest record's kills, one per credit

rule "kill sent"
  record_count > 0
  & !isundefined(records[0][0].victim)
  & credits > 0
==>
begin
  receive_kill(records[0][0]);
  credits := credits - 1;
  kill_buffer := kill_buffer + 1;
  for k: 0..PIXELS-2 do
    records[0][k] := records[0][k + 1];
  endfor;
  undefine records[0][PIXELS-1];
end;

rule "record retired"
  record_count > 0
  & isundefined(records[0][0].victim)
==>
begin
  for i: 0..RECORD_DEPTH-1 do
    if i < RECORD_DEPTH-1 then
      records[i] := records[i + 1];
    endif;
  endfor;
  undefine records[RECORD_DEPTH-1];
  record_count := record_count - 1;
end;

-- kill credits

rule "front end frees a kill"
  kill_buffer > 0
==>
begin
  kill_buffer := kill_buffer - 1;
  credits_returning := credits_returning + 1;
end;

rule "credit returned"
  credits_returning > 0
==>
begin
  credits_returning := credits_returning - 1;
  assert credits < KILL_CREDITS "credit above the kill buffer size";
  credits := credits + 1;
end;

-- front end takes a verdict

rule "verdict received"
  verdict_count > 0
==>
begin
  alias verdict: verdicts[0]; quad: front[verdicts[0].age] do
    assert quad.state = Waiting & quad.generation = verdict.generation "verdict the front end does not expect";
    assert subset(verdict.pixels, quad.live) "verdict names a killed pixel";
    quad.state := Free;
    undefine quad.generation;
    undefine quad.live;
  endalias;
  for i: 0..VERDICT_DEPTH-1 do
    if i < VERDICT_DEPTH-1 then
      verdicts[i] := verdicts[i + 1];
    endif;
  endfor;
  undefine verdicts[VERDICT_DEPTH-1];
  verdict_count := verdict_count - 1;
end;

-- properties

invariant "credits are conserved"
  credits + kill_buffer + credits_returning = KILL_CREDITS;

invariant "one live owner per pixel in the claimed tile"
  forall e: 0..ENTRIES-1 do forall f: 0..ENTRIES-1 do
    e = f | isundefined(table[e].age) | isundefined(table[f].age)
    | table[e].old | table[f].old
    | disjoint(table[e].live, table[f].live)
  endforall endforall;

invariant "a live pixel of the current tile holds its quad's tag"
  forall a: Age do forall p: Pixel do
    isundefined(model_live[a][0]) | !model_current[a] | !model_live[a][p]
    | (!isundefined(model_owner[p]) & model_owner[p] = a)
  endforall endforall;

invariant "every entry belongs to an outstanding quad"
  forall e: 0..ENTRIES-1 do
    isundefined(table[e].age)
    | (front[table[e].age].state = Shading & front[table[e].age].generation = table[e].generation)
  endforall;

invariant "entry live pixels match the sequential model"
  forall e: 0..ENTRIES-1 do
    isundefined(table[e].age)
    | forall p: Pixel do
        model_live[table[e].age][p]
        = (table[e].live[p] & !taken_ahead(table[e].age, table[e].generation, p))
      endforall
  endforall;

liveness "every quad is written back and the slice drains"
  outstanding = 0 & intake_count = 0 & record_count = 0 & verdict_count = 0
  & forall e: 0..ENTRIES-1 do isundefined(table[e].age) endforall;
