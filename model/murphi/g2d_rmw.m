-- framebuffer read-modify-write pipeline, one rule firing per clock edge, at one
-- set of two ways, one word of two 16-bit halves per line and three PSRAM lines
-- a pixel covers the low half, the high half or the whole word, so RGB565 and
-- ARGB8888 pixels mix freely
-- data is cut down to one tracked pixel, chosen freely: each stored half holds a
-- bit that tells whether it already carries that pixel's result, and every later
-- pixel that overlaps it must read the bit set; every blend result is taken to
-- depend on the destination
-- left out: the stages ahead of the tag stage, FLUSH, and the length of fills and
-- write-backs (one cycle each instead of a burst)

const
  LINES: 3;
  STALL_LIMIT: 15;

type
  line_t: scalarset(LINES);
  way_t: 0..1;
  half_t: 0..1;
  stage_t: 1..6;
  kind_t: enum { LOW, HIGH, WORD };
  halves_t: array [half_t] of boolean;
  engine_t: enum { ENGINE_IDLE, ENGINE_WRITE_BACK, ENGINE_FILL };

  pixel_t: record
    valid: boolean;
    line: line_t;
    way: way_t;
    kind: kind_t;
    tracked: boolean;
    need: halves_t;
    bypass: boolean;
    data: halves_t;
  end;

var
  tag_stage: pixel_t;
  pipe: array [stage_t] of pixel_t;

  tag_valid: array [way_t] of boolean;
  tag_line: array [way_t] of line_t;
  dirty: array [way_t] of boolean;
  lru: way_t;

  sram: array [way_t] of halves_t;
  dout: array [way_t] of halves_t;
  psram: array [line_t] of halves_t;

  engine: engine_t;
  victim: way_t;
  stall_count: 0..STALL_LIMIT;

  tracked_passed: boolean;
  tracked_line: line_t;
  tracked_kind: kind_t;

function covers(kind: kind_t; half: half_t): boolean;
begin
  return kind = WORD | (kind = LOW & half = 0) | (kind = HIGH & half = 1);
end;

function overlap(a: kind_t; b: kind_t): boolean;
begin
  return exists half: half_t do covers(a, half) & covers(b, half) end;
end;

function contains(outer: kind_t; inner: kind_t): boolean;
begin
  return forall half: half_t do covers(inner, half) -> covers(outer, half) end;
end;

function word_match(stage: stage_t): boolean;
begin
  return pipe[stage].valid & pipe[stage].way = pipe[1].way;
end;

function pixel_match(stage: stage_t): boolean;
begin
  return word_match(stage) & overlap(pipe[stage].kind, pipe[1].kind);
end;

-- the pixel in cycle 5 will write in the next cycle, when cycle 1 reaches
-- cycle 2, and its write data holds every half this pixel needs
function bypass_ok(): boolean;
begin
  return pixel_match(5) & contains(pipe[5].kind, pipe[1].kind);
end;

function read_hold(): boolean;
begin
  return pipe[1].valid
    & (pixel_match(2) | pixel_match(3) | pixel_match(4)
       | (pixel_match(5) & !bypass_ok())
       | (word_match(6) & !bypass_ok()));
end;

function write_data(): halves_t;
var data: halves_t;
begin
  for half: half_t do
    if covers(pipe[6].kind, half) then
      data[half] := pipe[6].data[half] | pipe[6].tracked;
    else
      data[half] := pipe[6].data[half];
    end;
  end;
  return data;
end;

function hit(): boolean;
begin
  return exists w: way_t do tag_valid[w] & tag_line[w] = tag_stage.line end;
end;

function hit_way(): way_t;
begin
  if tag_valid[1] & tag_line[1] = tag_stage.line then
    return 1;
  end;
  return 0;
end;

function pipe_empty(): boolean;
begin
  return forall stage: stage_t do !pipe[stage].valid end;
end;

function tag_moves(): boolean;
begin
  return tag_stage.valid & engine = ENGINE_IDLE & hit()
    & (!pipe[1].valid | !read_hold());
end;

procedure clear_pixel(var pixel: pixel_t);
begin
  undefine pixel;
  pixel.valid := false;
end;

procedure clock(offer: pixel_t);
var
  next_pipe: array [stage_t] of pixel_t;
  next_tag: pixel_t;
  read_issued: boolean;
  moves: boolean;
  written: halves_t;
  w: way_t;
begin
  moves := tag_moves();
  read_issued := pipe[1].valid & !read_hold() & !bypass_ok();

  -- no port may read a word that the other port writes in the same cycle
  if read_issued & pipe[6].valid then
    assert pipe[6].way != pipe[1].way "same-word read and write in one cycle";
  end;

  -- cycle 6 retires, cycles 2 to 5 move on
  clear_pixel(next_pipe[6]);
  for stage: stage_t do
    if stage >= 3 & stage <= 5 then
      next_pipe[stage + 1] := pipe[stage];
    end;
  end;

  -- read data register, from the SRAM or from the write in cycle 6
  clear_pixel(next_pipe[3]);
  if pipe[2].valid then
    next_pipe[3] := pipe[2];
    if pipe[2].bypass then
      next_pipe[3].data := write_data();
    else
      next_pipe[3].data := dout[pipe[2].way];
    end;
    undefine next_pipe[3].bypass;
    for half: half_t do
      if pipe[2].need[half] then
        assert next_pipe[3].data[half] "pixel missed an earlier pixel's write";
      end;
    end;
  end;

  -- read stage
  clear_pixel(next_pipe[2]);
  clear_pixel(next_pipe[1]);
  if pipe[1].valid then
    if read_hold() then
      next_pipe[1] := pipe[1];
    else
      next_pipe[2] := pipe[1];
      next_pipe[2].bypass := bypass_ok();
    end;
  end;

  -- tag stage: lookup, LRU and dirty on a hit
  next_tag := tag_stage;
  if moves then
    w := hit_way();
    next_pipe[1] := tag_stage;
    next_pipe[1].way := w;
    undefine next_pipe[1].line;
    for half: half_t do
      next_pipe[1].need[half] := tracked_passed & tracked_line = tag_stage.line
        & covers(tracked_kind, half) & covers(tag_stage.kind, half);
    end;
    dirty[w] := true;
    lru := 1 - w;
    if tag_stage.tracked then
      tracked_passed := true;
      tracked_line := tag_stage.line;
      tracked_kind := tag_stage.kind;
    end;
    clear_pixel(next_tag);
  end;

  -- miss: drain the pipeline, write back the victim if dirty, then fill
  switch engine
  case ENGINE_IDLE:
    if tag_stage.valid & !hit() & pipe_empty() then
      if !tag_valid[0] then
        victim := 0;
      elsif !tag_valid[1] then
        victim := 1;
      else
        victim := lru;
      end;
      if tag_valid[victim] & dirty[victim] then
        engine := ENGINE_WRITE_BACK;
      else
        engine := ENGINE_FILL;
      end;
    end;
  case ENGINE_WRITE_BACK:
    assert pipe_empty() "write-back with pixels in flight";
    psram[tag_line[victim]] := sram[victim];
    dirty[victim] := false;
    engine := ENGINE_FILL;
  case ENGINE_FILL:
    assert pipe_empty() "fill with pixels in flight";
    sram[victim] := psram[tag_stage.line];
    tag_valid[victim] := true;
    tag_line[victim] := tag_stage.line;
    dirty[victim] := false;
    lru := 1 - victim;
    engine := ENGINE_IDLE;
    undefine victim;
  end;

  -- SRAM ports: read data appears the cycle after the read, the write lands at the edge
  if read_issued then
    dout[pipe[1].way] := sram[pipe[1].way];
  end;
  if pipe[6].valid then
    written := write_data();
    for half: half_t do
      if covers(pipe[6].kind, half) then
        sram[pipe[6].way][half] := written[half];
      end;
    end;
  end;

  -- a stall that never ends is a deadlock
  if tag_stage.valid & !moves then
    assert stall_count < STALL_LIMIT "tag stage stalled without end";
    stall_count := stall_count + 1;
  else
    stall_count := 0;
  end;

  -- new pixel
  if offer.valid & (!tag_stage.valid | moves) then
    next_tag := offer;
  end;

  tag_stage := next_tag;
  pipe := next_pipe;
end;

rule "clock, no new pixel"
  true
==>
var offer: pixel_t;
begin
  clear_pixel(offer);
  clock(offer);
end;

ruleset line: line_t; kind: kind_t; tracked: boolean do
  rule "clock, new pixel"
    (!tag_stage.valid | tag_moves())
    & (!tracked | (!tracked_passed & !(tag_stage.valid & tag_stage.tracked)
                   & !exists stage: stage_t do pipe[stage].valid & pipe[stage].tracked end))
  ==>
  var offer: pixel_t;
  begin
    clear_pixel(offer);
    offer.valid := true;
    offer.line := line;
    offer.kind := kind;
    offer.tracked := tracked;
    clock(offer);
  end;
end;

startstate
begin
  clear_pixel(tag_stage);
  for stage: stage_t do
    clear_pixel(pipe[stage]);
  end;
  for w: way_t do
    tag_valid[w] := false;
    undefine tag_line[w];
    dirty[w] := false;
    for half: half_t do
      sram[w][half] := false;
      dout[w][half] := false;
    end;
  end;
  lru := 0;
  for line: line_t do
    for half: half_t do
      psram[line][half] := false;
    end;
  end;
  engine := ENGINE_IDLE;
  undefine victim;
  stall_count := 0;
  tracked_passed := false;
  undefine tracked_line;
  undefine tracked_kind;
end;

invariant "one copy of a line"
  !(tag_valid[0] & tag_valid[1] & tag_line[0] = tag_line[1]);

cover "neighbour half read while the other half is in flight"
  pipe[1].valid & pipe[1].kind != WORD & !read_hold()
  & exists stage: stage_t do stage >= 2 & pipe[stage].valid & pipe[stage].way = pipe[1].way end;

cover "bypass from the write stage"
  pipe[2].valid & pipe[2].bypass;

cover "one-cycle hold on a same-word write"
  pipe[1].valid & word_match(6) & !pixel_match(6) & !bypass_ok() & read_hold();
