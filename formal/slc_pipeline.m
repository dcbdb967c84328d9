-- Sangju-SLC sub-bank pipeline, cycle by cycle

const
  -- all lines map to one set, so every lookup collides with the previous slot
  LINES: 3;
  WAYS: 2;
  RRPV_MAX: 3;
  RRPV_NEAR: 2;
  REQUESTS: 3;
  MAX_OUTSTANDING: 3;
  INTAKE_DEPTH: 2;
  MISS_REGS: 2;
  OUT_DEPTH: 2;

  -- design rules (false replays the counterexample in doc/models.rst)
  FORWARD_PENDING: true;
  TWO_SLOT_OPS: true;
  MISS_CHECK_SEES_ALLOCATION: true;
  REPLAY_WRITES_FORWARDED: true;

  -- false frees the miss register one cycle before the fill's tag write
  FREE_MISS_AT_TAG_WRITE: true;

type
  line_t: scalarset(LINES);
  way_t: 0..WAYS-1;
  rrpv_t: 0..RRPV_MAX;
  id_t: scalarset(MAX_OUTSTANDING);
  miss_t: 0..MISS_REGS-1;
  -- two bytes of one check word, enough for a merge to lose the other byte
  byte_t: 0..1;
  data_t: array[byte_t] of boolean;

  request_kind_t: enum { READ, WRITE_FULL, WRITE_PARTIAL };

  -- a partial write writes byte 0 and keeps byte 1
  request_t: record
    id: id_t;
    line: line_t;
    kind: request_kind_t;
    value: data_t;
  end;

  tag_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
  end;

  -- tag word and RRPV word of the set
  word_t: record
    tag: array[way_t] of tag_t;
    rrpv: array[way_t] of rrpv_t;
  end;

  op_kind_t: enum { REQUEST, FILL };

  op_t: record
    kind: op_kind_t;
    request: request_t;
    miss: miss_t;
  end;

  -- what an op did to the set, for the data side
  result_t: record
    hit: boolean;
    way: way_t;
    evict: boolean;
    evict_line: line_t;
  end;

  message_kind_t: enum { RESPONSE, READ_COMMAND, WRITEBACK };

  message_t: record
    kind: message_kind_t;
    id: id_t;
    line: line_t;
    value: data_t;
    miss: miss_t;
  end;

  miss_state_t: enum { MISS_FREE, MISS_WAIT, MISS_FILLED, MISS_INSTALLING };
  victim_state_t: enum { VICTIM_FREE, VICTIM_RESERVED, VICTIM_HOLDING };

var
  -- requester and serial reference
  requests_sent: 0..REQUESTS;
  latest: array[line_t] of data_t;
  outstanding: array[id_t] of record
    busy: boolean;
    line: line_t;
    read: boolean;
    expect: data_t;
  end;
  order: array[line_t] of record
    count: 0..MAX_OUTSTANDING;
    entry: array[0..MAX_OUTSTANDING-1] of id_t;
  end;
  reference: word_t;
  reference_data: array[way_t] of data_t;

  -- intake queue
  intake: record
    count: 0..INTAKE_DEPTH;
    entry: array[0..INTAKE_DEPTH-1] of request_t;
  end;

  -- arrays
  phase: 0..1;
  tags: word_t;
  data: array[way_t] of data_t;

  -- lookup stage: read in the first cycle, checked in the second
  lookup: record
    valid: boolean;
    op: op_t;
    read_word: word_t;
    word: word_t;
    cancel: boolean;
  end;

  -- update stage: pending tag and RRPV word, written in the second cycle
  update: record
    valid: boolean;
    write: boolean;
    word: word_t;
    free_miss: boolean;
    miss: miss_t;
  end;

  second_slot: boolean;
  replay: record
    valid: boolean;
    request: request_t;
  end;
  merge: record
    valid: boolean;
    way: way_t;
    value: data_t;
  end;

  -- miss registers, fill buffers, victim buffers
  miss: array[miss_t] of record
    state: miss_state_t;
    request: request_t;
    fill: data_t;
  end;
  victim: array[miss_t] of record
    state: victim_state_t;
    line: line_t;
    value: data_t;
  end;

  -- out queue and memory
  out_queue: record
    count: 0..OUT_DEPTH;
    entry: array[0..OUT_DEPTH-1] of message_t;
  end;
  memory: array[line_t] of data_t;
  memory_reads: record
    count: 0..MISS_REGS;
    entry: array[miss_t] of record
      miss: miss_t;
      value: data_t;
    end;
  end;

-- helpers

function find(word: word_t; line: line_t): 0..WAYS;
begin
  for w: way_t do
    if word.tag[w].valid then
      if word.tag[w].line = line then
        return w;
      end;
    end;
  end;
  return WAYS;
end;

-- invalid ways leave line and dirty undefined
function same_word(a: word_t; b: word_t): boolean;
begin
  for w: way_t do
    if a.tag[w].valid != b.tag[w].valid | a.rrpv[w] != b.rrpv[w] then
      return false;
    end;
    if a.tag[w].valid then
      if a.tag[w].line != b.tag[w].line | a.tag[w].dirty != b.tag[w].dirty then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure push_out(message: message_t);
begin
  if out_queue.count = OUT_DEPTH then
    error "out queue overflow";
  end;
  out_queue.entry[out_queue.count] := message;
  out_queue.count := out_queue.count + 1;
end;

function response(request: request_t; value: data_t): message_t;
var message: message_t;
begin
  undefine message;
  message.kind := RESPONSE;
  message.id := request.id;
  message.line := request.line;
  if request.kind = READ then
    message.value := value;
  end;
  return message;
end;

function write_value(request: request_t; old: data_t): data_t;
var value: data_t;
begin
  value := old;
  if request.kind = WRITE_FULL then
    value := request.value;
  elsif request.kind = WRITE_PARTIAL then
    value[0] := request.value[0];
  end;
  return value;
end;

-- tag and RRPV update of one op, shared by the pipeline and the reference

procedure touch(var word: word_t; var result: result_t; op: op_t; draw: boolean);
var line: line_t;
    found: 0..WAYS;
    chosen: 0..WAYS;
    oldest: rrpv_t;
begin
  undefine result;
  result.evict := false;
  line := op.request.line;
  found := find(word, line);

  if op.kind = REQUEST then
    result.hit := found < WAYS;
    if result.hit then
      result.way := found;
      if draw then
        word.rrpv[found] := 0;
      end;
      if op.request.kind != READ then
        word.tag[found].dirty := true;
      end;
    end;
    return;
  end;

  -- fill: victim is the lowest invalid way, else the lowest way at RRPV_MAX
  if found < WAYS then
    error "fill of a line that is present";
  end;
  chosen := WAYS;
  for w: way_t do
    if chosen = WAYS & !word.tag[w].valid then
      chosen := w;
    end;
  end;
  if chosen = WAYS then
    oldest := 0;
    for w: way_t do
      if word.rrpv[w] > oldest then
        oldest := word.rrpv[w];
      end;
    end;
    for w: way_t do
      word.rrpv[w] := word.rrpv[w] + RRPV_MAX - oldest;
    end;
    for w: way_t do
      if chosen = WAYS & word.rrpv[w] = RRPV_MAX then
        chosen := w;
      end;
    end;
    result.evict := word.tag[chosen].dirty;
    if result.evict then
      result.evict_line := word.tag[chosen].line;
    end;
  end;

  result.hit := false;
  result.way := chosen;
  word.tag[chosen].valid := true;
  word.tag[chosen].line := line;
  word.tag[chosen].dirty := op.request.kind != READ;
  if draw then
    word.rrpv[chosen] := RRPV_NEAR;
  else
    word.rrpv[chosen] := RRPV_MAX;
  end;
end;

-- serial reference: the same op applied at once

procedure apply_reference(op: op_t; draw: boolean);
var result: result_t;
begin
  touch(reference, result, op, draw);
  if op.kind = REQUEST then
    if result.hit then
      reference_data[result.way] := write_value(op.request, reference_data[result.way]);
    end;
  else
    reference_data[result.way] := write_value(op.request, miss[op.miss].fill);
  end;
end;

-- issue conditions

function line_has_miss(line: line_t): boolean;
begin
  return exists m: miss_t do
    miss[m].state != MISS_FREE & miss[m].request.line = line
  end;
end;

function line_in_victim(line: line_t): boolean;
begin
  return exists m: miss_t do
    victim[m].state = VICTIM_HOLDING & victim[m].line = line
  end;
end;

function miss_available(): boolean;
begin
  return exists m: miss_t do
    miss[m].state = MISS_FREE & victim[m].state = VICTIM_FREE
  end;
end;

function request_may_issue(): boolean;
var line: line_t;
begin
  if intake.count = 0 then
    return false;
  end;
  line := intake.entry[0].line;
  return !line_has_miss(line) & !line_in_victim(line) & miss_available();
end;

function out_reserved(): 0..2;
begin
  if lookup.valid then
    return 1;
  end;
  return 0;
end;

function idle(): boolean;
begin
  return !lookup.valid & !update.valid & !merge.valid & !replay.valid;
end;

-- any content of the set to start from; a dirty line holds ones, memory zeros

ruleset valid0: boolean; valid1: boolean; line0: line_t; line1: line_t;
        dirty0: boolean; dirty1: boolean; rrpv0: rrpv_t; rrpv1: rrpv_t do
  startstate "set content"
  var way_valid: array[way_t] of boolean;
      way_line: array[way_t] of line_t;
      way_dirty: array[way_t] of boolean;
      way_rrpv: array[way_t] of rrpv_t;
  begin
    undefine outstanding;
    undefine order;
    undefine intake;
    undefine lookup;
    undefine update;
    undefine replay;
    undefine merge;
    undefine miss;
    undefine victim;
    undefine out_queue;
    undefine memory_reads;
    undefine tags;
    undefine data;

    way_valid[0] := valid0;
    way_valid[1] := valid1 & !(valid0 & line0 = line1);
    way_line[0] := line0;
    way_line[1] := line1;
    way_dirty[0] := dirty0;
    way_dirty[1] := dirty1;
    way_rrpv[0] := rrpv0;
    way_rrpv[1] := rrpv1;

    for l: line_t do
      for b: byte_t do
        latest[l][b] := false;
        memory[l][b] := false;
      end;
      order[l].count := 0;
    end;
    for w: way_t do
      if !way_valid[w] then
        tags.tag[w].valid := false;
        tags.rrpv[w] := RRPV_MAX;
      else
        tags.tag[w].valid := true;
        tags.tag[w].line := way_line[w];
        tags.tag[w].dirty := way_dirty[w];
        tags.rrpv[w] := way_rrpv[w];
        for b: byte_t do
          data[w][b] := way_dirty[w];
        end;
        latest[way_line[w]] := data[w];
      end;
    end;
    reference := tags;
    reference_data := data;

    for i: id_t do
      outstanding[i].busy := false;
    end;
    for m: miss_t do
      miss[m].state := MISS_FREE;
      victim[m].state := VICTIM_FREE;
    end;
    requests_sent := 0;
    intake.count := 0;
    phase := 0;
    lookup.valid := false;
    update.valid := false;
    second_slot := false;
    replay.valid := false;
    merge.valid := false;
    out_queue.count := 0;
    memory_reads.count := 0;
  end;
end;

-- a request arrives

ruleset id: id_t; line: line_t; kind: request_kind_t do
  rule "request"
    requests_sent < REQUESTS & intake.count < INTAKE_DEPTH & !outstanding[id].busy
  ==>
  var request: request_t;
  begin
    requests_sent := requests_sent + 1;
    undefine request;
    request.id := id;
    request.line := line;
    request.kind := kind;
    outstanding[id].busy := true;
    outstanding[id].line := line;
    outstanding[id].read := kind = READ;
    if kind = READ then
      outstanding[id].expect := latest[line];
    else
      request.value[0] := !latest[line][0];
      request.value[1] := !latest[line][1];
      latest[line] := write_value(request, latest[line]);
    end;
    order[line].entry[order[line].count] := id;
    order[line].count := order[line].count + 1;

    intake.entry[intake.count] := request;
    intake.count := intake.count + 1;
  end;
end;

-- first cycle of a slot: merged write, result of the previous slot, issue

ruleset draw: boolean do
  rule "first cycle"
    phase = 0
  ==>
  var op: op_t;
      word: word_t;
      result: result_t;
      message: message_t;
      may_issue: boolean;
      data_busy: boolean;
      m: miss_t;
      issued: boolean;
      two_slots: boolean;
  begin
    -- issue checks see the miss and victim tables as registered
    may_issue := request_may_issue();

    -- merged write of a partial write or fill, two cycles after its read
    data_busy := false;
    if merge.valid then
      data[merge.way] := merge.value;
      undefine merge;
      merge.valid := false;
      data_busy := true;
    end;

    -- result of the op issued in the previous slot
    if lookup.valid then
      op := lookup.op;
      word := lookup.word;
      undefine update;
      update.valid := true;
      update.free_miss := false;

      if lookup.cancel then
        -- check error: corrected word written back, request replays
        update.write := true;
        if REPLAY_WRITES_FORWARDED then
          update.word := lookup.word;
        else
          update.word := lookup.read_word;
        end;
        replay.valid := true;
        replay.request := op.request;
      else
        touch(word, result, op, draw);
        update.write := !same_word(word, lookup.word);
        if update.write then
          update.word := word;
        end;
        apply_reference(op, draw);

        if op.kind = REQUEST & result.hit then
          if data_busy then
            error "data port conflict";
          end;
          if op.request.kind = READ then
            push_out(response(op.request, data[result.way]));
          elsif op.request.kind = WRITE_FULL then
            data[result.way] := op.request.value;
            push_out(response(op.request, op.request.value));
          else
            merge.valid := true;
            merge.way := result.way;
            merge.value := write_value(op.request, data[result.way]);
            push_out(response(op.request, op.request.value));
          end;

        elsif op.kind = REQUEST then
          -- miss: register and victim entry, read command
          if line_has_miss(op.request.line) then
            error "second miss on one line";
          end;
          if !miss_available() then
            error "no miss register at allocation";
          end;
          m := 0;
          while !(miss[m].state = MISS_FREE & victim[m].state = VICTIM_FREE) do
            m := m + 1;
          end;
          miss[m].state := MISS_WAIT;
          miss[m].request := op.request;
          victim[m].state := VICTIM_RESERVED;
          undefine message;
          message.kind := READ_COMMAND;
          message.line := op.request.line;
          message.miss := m;
          push_out(message);

        else
          -- fill: victim read, fill written two cycles later
          if data_busy then
            error "data port conflict";
          end;
          m := op.miss;
          if result.evict then
            victim[m].state := VICTIM_HOLDING;
            victim[m].line := result.evict_line;
            victim[m].value := data[result.way];
          else
            undefine victim[m];
            victim[m].state := VICTIM_FREE;
          end;
          merge.valid := true;
          merge.way := result.way;
          merge.value := write_value(miss[m].request, miss[m].fill);
          push_out(response(miss[m].request, miss[m].fill));
          if FREE_MISS_AT_TAG_WRITE then
            update.free_miss := true;
            update.miss := m;
          else
            undefine miss[m];
            miss[m].state := MISS_FREE;
          end;
        end;
      end;
      undefine lookup;
      lookup.valid := false;
    end;

    if MISS_CHECK_SEES_ALLOCATION then
      may_issue := request_may_issue();
    end;

    -- issue: replay, then fill, then the intake head
    issued := false;
    two_slots := false;
    if second_slot then
      second_slot := false;
    elsif out_queue.count + out_reserved() < OUT_DEPTH then
      undefine op;
      if replay.valid then
        op.kind := REQUEST;
        op.request := replay.request;
        undefine replay;
        replay.valid := false;
        issued := true;
      else
        for f: miss_t do
          if !issued & miss[f].state = MISS_FILLED then
            op.kind := FILL;
            op.miss := f;
            op.request := miss[f].request;
            miss[f].state := MISS_INSTALLING;
            issued := true;
            two_slots := true;
          end;
        end;
        if !issued & may_issue & intake.count > 0 then
          op.kind := REQUEST;
          op.request := intake.entry[0];
          for i := 0 to INTAKE_DEPTH-2 do
            if i + 1 < intake.count then
              intake.entry[i] := intake.entry[i + 1];
            end;
          end;
          intake.count := intake.count - 1;
          undefine intake.entry[intake.count];
          issued := true;
          two_slots := op.request.kind = WRITE_PARTIAL;
        end;
      end;
    end;

    if issued then
      lookup.valid := true;
      lookup.op := op;
      lookup.read_word := tags;
      lookup.cancel := false;
      second_slot := TWO_SLOT_OPS & two_slots;
    end;

    phase := 1;
  end;
end;

-- second cycle of a slot: tag and RRPV write, lookup check with forwarding

ruleset error_on_read: boolean do
  rule "second cycle"
    phase = 1
    & (error_on_read -> (lookup.valid & lookup.op.kind = REQUEST & lookup.op.request.kind = READ))
  ==>
  begin
    if lookup.valid then
      if FORWARD_PENDING & update.valid & update.write then
        lookup.word := update.word;
      else
        lookup.word := lookup.read_word;
      end;
      lookup.cancel := error_on_read;
    end;

    if update.valid then
      if update.write then
        tags := update.word;
      end;
      if update.free_miss then
        undefine miss[update.miss];
        miss[update.miss].state := MISS_FREE;
      end;
      undefine update;
      update.valid := false;
    end;

    phase := 0;
  end;
end;

-- victim buffer sends its writeback

ruleset m: miss_t do
  rule "send writeback"
    victim[m].state = VICTIM_HOLDING & out_queue.count + out_reserved() < OUT_DEPTH
  ==>
  var message: message_t;
  begin
    undefine message;
    message.kind := WRITEBACK;
    message.line := victim[m].line;
    message.value := victim[m].value;
    message.miss := m;
    push_out(message);
    undefine victim[m];
    victim[m].state := VICTIM_FREE;
  end;
end;

-- out transfer; memory keeps same-line order, so a read sees every
-- writeback sent before it

rule "out transfer"
  out_queue.count > 0
==>
var message: message_t;
    id: id_t;
begin
  message := out_queue.entry[0];
  for i := 0 to OUT_DEPTH-2 do
    if i + 1 < out_queue.count then
      out_queue.entry[i] := out_queue.entry[i + 1];
    end;
  end;
  out_queue.count := out_queue.count - 1;
  undefine out_queue.entry[out_queue.count];

  switch message.kind
  case RESPONSE:
    id := message.id;
    if !outstanding[id].busy | outstanding[id].line != message.line then
      error "response to no request";
    end;
    if order[message.line].entry[0] != id then
      error "same-line responses out of order";
    end;
    if outstanding[id].read then
      if message.value != outstanding[id].expect then
        error "read returned a lost byte";
      end;
    end;
    for i := 0 to MAX_OUTSTANDING-2 do
      if i + 1 < order[message.line].count then
        order[message.line].entry[i] := order[message.line].entry[i + 1];
      end;
    end;
    order[message.line].count := order[message.line].count - 1;
    undefine order[message.line].entry[order[message.line].count];
    undefine outstanding[id];
    outstanding[id].busy := false;
  case READ_COMMAND:
    memory_reads.entry[memory_reads.count].miss := message.miss;
    memory_reads.entry[memory_reads.count].value := memory[message.line];
    memory_reads.count := memory_reads.count + 1;
  case WRITEBACK:
    memory[message.line] := message.value;
  end;
end;

-- fill, in read command order, into its reserved buffer

rule "fill"
  memory_reads.count > 0
==>
var m: miss_t;
begin
  m := memory_reads.entry[0].miss;
  if miss[m].state != MISS_WAIT then
    error "fill for a miss register that is not waiting";
  end;
  miss[m].state := MISS_FILLED;
  miss[m].fill := memory_reads.entry[0].value;
  for i := 0 to MISS_REGS-2 do
    if i + 1 < memory_reads.count then
      memory_reads.entry[i] := memory_reads.entry[i + 1];
    end;
  end;
  memory_reads.count := memory_reads.count - 1;
  undefine memory_reads.entry[memory_reads.count];
end;

-- properties

invariant "arrays match the serial reference when idle"
  idle() -> (same_word(tags, reference)
             & forall w: way_t do
                 tags.tag[w].valid -> data[w] = reference_data[w]
               end);

-- the set as the next lookup sees it
function line_in_set(line: line_t): boolean;
begin
  if update.valid & update.write then
    return find(update.word, line) < WAYS;
  end;
  return find(tags, line) < WAYS;
end;

invariant "a line is never both in the set and in a victim buffer"
  forall l: line_t do
    line_in_set(l) -> !line_in_victim(l)
  end;

liveness "every request is answered"
  forall i: id_t do !outstanding[i].busy end;
