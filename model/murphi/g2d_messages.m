-- requests and responses between the framebuffer cache, the texture cache, the
-- memory arbiter, PSRAM, scanout and MEM_WRITE, at one cache set, three PSRAM
-- lines and two data values
-- left out: pixels beyond one write of a framebuffer line or one texture read,
-- line length (a line is one word, so a fill or write-back is one request and
-- one response), and the scanout FIFO level, so scanout may win or lose against
-- any client

const
  LINES: 3;

type
  line_t: scalarset(LINES);
  value_t: 0..1;
  way_t: 0..1;
  scan_t: 0..2;
  client_t: enum { FB, TF, MW, SO };
  response_t: enum { NO_RESPONSE, READ_DATA, WRITE_DONE };

  request_t: record
    valid: boolean;
    pending: boolean;
    write: boolean;
    line: line_t;
    data: value_t;
    promised: boolean;
  end;

  response_message_t: record
    kind: response_t;
    data: value_t;
  end;

  way_record_t: record
    valid: boolean;
    dirty: boolean;
    line: line_t;
    data: value_t;
  end;

  fb_state_t: enum { FB_IDLE, FB_WRITE_BACK, FB_FILL, FB_FLUSH_SCAN, FB_FLUSH_WRITE_BACK };
  tex_state_t: enum { TEX_IDLE, TEX_FILL };
  host_state_t: enum { HOST_DRAW, HOST_FLUSH, HOST_MEM_FLUSH, HOST_MEM_WRITE };

var
  psram: array [line_t] of value_t;
  request: array [client_t] of request_t;
  response: array [client_t] of response_message_t;
  serving: boolean;
  served: client_t;
  accepted: request_t;

  fb_way: array [way_t] of way_record_t;
  fb_lru: way_t;
  fb_state: fb_state_t;
  fb_victim: way_t;
  fb_pending_line: line_t;
  fb_pending_value: value_t;
  fb_flush_invalidate: boolean;
  fb_flush_index: scan_t;
  flush_done: boolean;

  tex_valid: boolean;
  tex_line: line_t;
  tex_data: value_t;
  tex_state: tex_state_t;

  host_state: host_state_t;
  mw_line: line_t;
  mw_value: value_t;

  scanout_busy: boolean;

  -- what the specification says a line holds, and whether a read must return it
  latest: array [line_t] of value_t;
  stable: array [line_t] of boolean;

procedure send_request(client: client_t; write: boolean; line: line_t; data: value_t);
begin
  assert !request[client].valid "second request before the first one's response";
  request[client].valid := true;
  request[client].pending := true;
  request[client].write := write;
  request[client].line := line;
  if write then
    request[client].data := data;
    request[client].promised := false;
  else
    undefine request[client].data;
    request[client].promised := stable[line];
  end;
end;

-- a line that changes voids every promise on it still in flight
procedure line_changed(line: line_t);
begin
  stable[line] := false;
  for client: client_t do
    if request[client].valid & !request[client].write & request[client].line = line then
      request[client].promised := false;
    end;
  end;
  if serving & !accepted.write & accepted.line = line then
    accepted.promised := false;
  end;
end;

procedure close_request(client: client_t);
begin
  undefine request[client];
  request[client].valid := false;
  request[client].pending := false;
end;

procedure consume_response(client: client_t);
begin
  response[client].kind := NO_RESPONSE;
  undefine response[client].data;
end;


procedure fb_write_pixel(w: way_t; value: value_t);
begin
  assert fb_way[w].data = latest[fb_way[w].line] "framebuffer line does not hold the last written value";
  fb_way[w].data := value;
  fb_way[w].dirty := true;
  fb_lru := 1 - w;
  latest[fb_way[w].line] := value;
  line_changed(fb_way[w].line);
end;

procedure tex_invalidate();
begin
  assert tex_state = TEX_IDLE "texture cache invalidated during a fill";
  tex_valid := false;
  undefine tex_line;
  undefine tex_data;
end;

procedure start_flush(invalidate: boolean);
begin
  fb_state := FB_FLUSH_SCAN;
  fb_flush_invalidate := invalidate;
  fb_flush_index := 0;
end;

function barrier_clear(): boolean;
begin
  return fb_state = FB_IDLE & tex_state = TEX_IDLE & host_state = HOST_DRAW;
end;

-- framebuffer cache

ruleset line: line_t; value: value_t do
  rule "pixel write"
    host_state = HOST_DRAW & fb_state = FB_IDLE
  ==>
  var hit: boolean; victim: way_t;
  begin
    hit := false;
    for w: way_t do
      if fb_way[w].valid & fb_way[w].line = line then
        hit := true;
        fb_write_pixel(w, value);
      end;
    end;
    if !hit then
      if !fb_way[0].valid then
        victim := 0;
      elsif !fb_way[1].valid then
        victim := 1;
      else
        victim := fb_lru;
      end;
      fb_victim := victim;
      fb_pending_line := line;
      fb_pending_value := value;
      if fb_way[victim].valid & fb_way[victim].dirty then
        send_request(FB, true, fb_way[victim].line, fb_way[victim].data);
        fb_state := FB_WRITE_BACK;
      else
        send_request(FB, false, line, 0);
        fb_state := FB_FILL;
      end;
    end;
  end;
end;

rule "framebuffer flush scan"
  fb_state = FB_FLUSH_SCAN
==>
begin
  if fb_flush_index < 2 then
    if fb_way[fb_flush_index].valid & fb_way[fb_flush_index].dirty then
      send_request(FB, true, fb_way[fb_flush_index].line, fb_way[fb_flush_index].data);
      fb_state := FB_FLUSH_WRITE_BACK;
    else
      fb_flush_index := fb_flush_index + 1;
    end;
  else
    if fb_flush_invalidate then
      for w: way_t do
        fb_way[w].valid := false;
        fb_way[w].dirty := false;
        undefine fb_way[w].line;
        undefine fb_way[w].data;
      end;
    end;
    fb_state := FB_IDLE;
    undefine fb_flush_invalidate;
    undefine fb_flush_index;
    flush_done := true;
  end;
end;

rule "framebuffer response"
  response[FB].kind != NO_RESPONSE
==>
begin
  switch fb_state
  case FB_WRITE_BACK:
    assert response[FB].kind = WRITE_DONE "framebuffer cache got read data while writing back";
    close_request(FB);
    fb_way[fb_victim].dirty := false;
    send_request(FB, false, fb_pending_line, 0);
    fb_state := FB_FILL;
  case FB_FILL:
    assert response[FB].kind = READ_DATA "framebuffer cache got a write completion while filling";
    close_request(FB);
    fb_way[fb_victim].valid := true;
    fb_way[fb_victim].dirty := false;
    fb_way[fb_victim].line := fb_pending_line;
    fb_way[fb_victim].data := response[FB].data;
    fb_write_pixel(fb_victim, fb_pending_value);
    fb_state := FB_IDLE;
    undefine fb_victim;
    undefine fb_pending_line;
    undefine fb_pending_value;
  case FB_FLUSH_WRITE_BACK:
    assert response[FB].kind = WRITE_DONE "framebuffer cache got read data during a flush";
    close_request(FB);
    fb_way[fb_flush_index].dirty := false;
    fb_flush_index := fb_flush_index + 1;
    fb_state := FB_FLUSH_SCAN;
  else
    error "framebuffer cache got a response it did not ask for";
  end;
  consume_response(FB);
end;

-- texture cache, read only

ruleset line: line_t do
  rule "texture read"
    host_state = HOST_DRAW & tex_state = TEX_IDLE
  ==>
  begin
    if tex_valid & tex_line = line then
      if stable[line] then
        assert tex_data = latest[line] "texture hit returned a stale line after FLUSH";
      end;
    else
      send_request(TF, false, line, 0);
      tex_state := TEX_FILL;
    end;
  end;
end;

rule "texture response"
  response[TF].kind != NO_RESPONSE
==>
begin
  if tex_state = TEX_FILL & response[TF].kind = READ_DATA then
    tex_valid := true;
    tex_line := request[TF].line;
    tex_data := response[TF].data;
    close_request(TF);
    tex_state := TEX_IDLE;
  else
    error "texture cache got a response it did not ask for";
  end;
  consume_response(TF);
end;

-- host commands behind the barrier

rule "TEX_SETUP or CLUT_LOAD"
  barrier_clear()
==>
begin
  tex_invalidate();
end;

rule "FLUSH"
  barrier_clear()
==>
begin
  host_state := HOST_FLUSH;
  start_flush(false);
end;

ruleset line: line_t; value: value_t do
  rule "MEM_WRITE"
    barrier_clear()
  ==>
  begin
    host_state := HOST_MEM_FLUSH;
    mw_line := line;
    mw_value := value;
    start_flush(true);
  end;
end;

rule "flush done"
  flush_done
==>
begin
  flush_done := false;
  switch host_state
  case HOST_FLUSH:
    for line: line_t do
      stable[line] := true;
    end;
    tex_invalidate();
    host_state := HOST_DRAW;
  case HOST_MEM_FLUSH:
    for line: line_t do
      stable[line] := true;
    end;
    tex_invalidate();
    latest[mw_line] := mw_value;
    line_changed(mw_line);
    send_request(MW, true, mw_line, mw_value);
    host_state := HOST_MEM_WRITE;
  else
    error "flush_done without a flush";
  end;
end;

rule "MEM_WRITE response"
  response[MW].kind != NO_RESPONSE
==>
begin
  if host_state = HOST_MEM_WRITE & response[MW].kind = WRITE_DONE then
    close_request(MW);
    stable[mw_line] := true;
    undefine mw_line;
    undefine mw_value;
    host_state := HOST_DRAW;
  else
    error "MEM_WRITE got a response it did not ask for";
  end;
  consume_response(MW);
end;

-- scanout reads at any time

ruleset line: line_t do
  rule "scanout read"
    !scanout_busy
  ==>
  begin
    send_request(SO, false, line, 0);
    scanout_busy := true;
  end;
end;

rule "scanout response"
  response[SO].kind != NO_RESPONSE
==>
begin
  if scanout_busy & response[SO].kind = READ_DATA then
    close_request(SO);
    scanout_busy := false;
  else
    error "scanout got a response it did not ask for";
  end;
  consume_response(SO);
end;

-- arbiter and PSRAM: one request at a time, served in full

ruleset client: client_t do
  rule "grant"
    !serving
    & request[client].pending
    & (client = SO
       | client = FB
       | (client = TF & !request[FB].pending)
       | (client = MW & !request[FB].pending & !request[TF].pending))
  ==>
  begin
    request[client].pending := false;
    serving := true;
    served := client;
    accepted := request[client];
  end;
end;

rule "PSRAM access"
  serving
==>
begin
  assert response[served].kind = NO_RESPONSE "response overwritten";
  if accepted.write then
    psram[accepted.line] := accepted.data;
    response[served].kind := WRITE_DONE;
    undefine response[served].data;
  else
    -- a read that the specification promises is checked as PSRAM answers it
    if accepted.promised then
      assert psram[accepted.line] = latest[accepted.line] "read after FLUSH did not return the last written value";
    end;
    response[served].kind := READ_DATA;
    if served = SO then
      undefine response[served].data;
    else
      response[served].data := psram[accepted.line];
    end;
  end;
  serving := false;
  undefine served;
  undefine accepted;
end;

startstate
begin
  for line: line_t do
    psram[line] := 0;
    latest[line] := 0;
    stable[line] := true;
  end;
  for client: client_t do
    close_request(client);
    response[client].kind := NO_RESPONSE;
    undefine response[client].data;
  end;
  serving := false;
  undefine served;
  undefine accepted;
  for w: way_t do
    undefine fb_way[w];
    fb_way[w].valid := false;
    fb_way[w].dirty := false;
  end;
  fb_lru := 0;
  fb_state := FB_IDLE;
  undefine fb_victim;
  undefine fb_pending_line;
  undefine fb_pending_value;
  undefine fb_flush_invalidate;
  undefine fb_flush_index;
  flush_done := false;
  tex_valid := false;
  undefine tex_line;
  undefine tex_data;
  tex_state := TEX_IDLE;
  host_state := HOST_DRAW;
  undefine mw_line;
  undefine mw_value;
  scanout_busy := false;
end;

invariant "one copy of a line in the framebuffer cache"
  !(fb_way[0].valid & fb_way[1].valid & fb_way[0].line = fb_way[1].line);

invariant "dirty lines are valid"
  forall w: way_t do fb_way[w].dirty -> fb_way[w].valid end;

invariant "a clean line matches PSRAM"
  forall w: way_t do
    (fb_way[w].valid & !fb_way[w].dirty & fb_state != FB_FILL) -> fb_way[w].data = psram[fb_way[w].line]
  end;

invariant "a stable line is in PSRAM"
  host_state = HOST_DRAW ->
    forall line: line_t do stable[line] -> psram[line] = latest[line] end;

liveness "every client can go quiet"
  host_state = HOST_DRAW & fb_state = FB_IDLE & tex_state = TEX_IDLE & !scanout_busy & !serving;
