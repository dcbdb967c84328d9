-- Sangju-SLC slice: messages between mesh, slice and memory

const
  -- both lines map to one set of one way in one sub-bank
  LINES: 2;
  VALUES: 3;
  MAX_OUTSTANDING: 3;

  REQUEST_CREDITS: 2;
  RESPONSE_CREDITS: 1;
  INTAKE_DEPTH: 2;
  MISS_REGS: 2;
  OUT_DEPTH: 2;
  MEMORY_QUEUE: 2;

  -- design rules (false replays the counterexample in doc/models.rst)
  FILL_BUFFERS: true;
  WAIT_ON_MISS: true;
  WAIT_ON_VICTIM: true;

  -- memory agent keeps same-line order (false replays its counterexample)
  MEMORY_LINE_ORDER: true;

type
  line_t: scalarset(LINES);
  value_t: 0..VALUES-1;
  id_t: scalarset(MAX_OUTSTANDING);
  miss_t: 0..MISS_REGS-1;

  request_t: record
    id: id_t;
    line: line_t;
    write: boolean;
    value: value_t;
  end;

  -- an intake entry is a request, or a fill when fills share the intake
  intake_entry_t: record
    fill: boolean;
    request: request_t;
    miss: miss_t;
    value: value_t;
  end;

  message_kind_t: enum { RESPONSE, READ_COMMAND, WRITEBACK };

  message_t: record
    kind: message_kind_t;
    line: line_t;
    id: id_t;
    value: value_t;
    miss: miss_t;
  end;

  command_t: record
    write: boolean;
    line: line_t;
    miss: miss_t;
  end;

  miss_state_t: enum { MISS_FREE, MISS_WAIT, MISS_FILLED };
  victim_state_t: enum { VICTIM_FREE, VICTIM_RESERVED, VICTIM_HOLDING };

var
  -- mesh
  request_credits: 0..REQUEST_CREDITS;
  reference: array[line_t] of value_t;
  outstanding: array[id_t] of record
    busy: boolean;
    line: line_t;
    write: boolean;
    expect: value_t;
  end;
  order: array[line_t] of record
    count: 0..MAX_OUTSTANDING;
    entry: array[0..MAX_OUTSTANDING-1] of id_t;
  end;

  -- slice ingress and egress
  response_credits: 0..RESPONSE_CREDITS;
  request_buffer: record
    count: 0..REQUEST_CREDITS;
    entry: array[0..REQUEST_CREDITS-1] of request_t;
  end;

  -- sub-bank
  intake: record
    count: 0..INTAKE_DEPTH;
    entry: array[0..INTAKE_DEPTH-1] of intake_entry_t;
  end;
  way: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    value: value_t;
  end;
  miss: array[miss_t] of record
    state: miss_state_t;
    request: request_t;
    fill: value_t;
  end;
  victim: array[miss_t] of record
    state: victim_state_t;
    line: line_t;
    value: value_t;
  end;
  out_queue: record
    count: 0..OUT_DEPTH;
    entry: array[0..OUT_DEPTH-1] of message_t;
  end;

  -- memory interface at the top
  command_register: record
    valid: boolean;
    command: command_t;
  end;
  writeback_register: record
    valid: boolean;
    value: value_t;
  end;
  fill_route: record
    count: 0..MISS_REGS;
    entry: array[miss_t] of miss_t;
  end;
  read_outstanding: array[line_t] of boolean;

  -- memory agent
  memory: array[line_t] of value_t;
  memory_commands: record
    count: 0..MEMORY_QUEUE;
    entry: array[0..MEMORY_QUEUE-1] of command_t;
  end;
  memory_writeback: record
    valid: boolean;
    value: value_t;
  end;
  fills: record
    count: 0..MISS_REGS;
    entry: array[miss_t] of value_t;
  end;

-- queue helpers

procedure push_out(message: message_t);
begin
  if out_queue.count = OUT_DEPTH then
    error "out queue overflow";
  end;
  out_queue.entry[out_queue.count] := message;
  out_queue.count := out_queue.count + 1;
end;

procedure pop_out();
begin
  for i := 0 to OUT_DEPTH-2 do
    if i + 1 < out_queue.count then
      out_queue.entry[i] := out_queue.entry[i + 1];
    end;
  end;
  out_queue.count := out_queue.count - 1;
  undefine out_queue.entry[out_queue.count];
end;

procedure push_intake(entry: intake_entry_t);
begin
  if intake.count = INTAKE_DEPTH then
    error "intake overflow";
  end;
  intake.entry[intake.count] := entry;
  intake.count := intake.count + 1;
end;

procedure pop_intake();
begin
  for i := 0 to INTAKE_DEPTH-2 do
    if i + 1 < intake.count then
      intake.entry[i] := intake.entry[i + 1];
    end;
  end;
  intake.count := intake.count - 1;
  undefine intake.entry[intake.count];
end;

procedure remove_memory_command(position: 0..MEMORY_QUEUE-1);
begin
  for i := 0 to MEMORY_QUEUE-2 do
    if i >= position & i + 1 < memory_commands.count then
      memory_commands.entry[i] := memory_commands.entry[i + 1];
    end;
  end;
  memory_commands.count := memory_commands.count - 1;
  undefine memory_commands.entry[memory_commands.count];
end;

function response(id: id_t; line: line_t): message_t;
var message: message_t;
begin
  undefine message;
  message.kind := RESPONSE;
  message.id := id;
  message.line := line;
  return message;
end;

-- sub-bank conditions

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

function fill_waiting(): boolean;
begin
  return exists m: miss_t do miss[m].state = MISS_FILLED end;
end;

function miss_available(): boolean;
begin
  return exists m: miss_t do
    miss[m].state = MISS_FREE & victim[m].state = VICTIM_FREE
  end;
end;

function head_is_request(): boolean;
begin
  return intake.count > 0 & !intake.entry[0].fill;
end;

-- a request at the head of the intake is served, or waits
function may_look_up(): boolean;
var line: line_t;
begin
  if !head_is_request() | fill_waiting() | out_queue.count = OUT_DEPTH then
    return false;
  end;
  line := intake.entry[0].request.line;
  if WAIT_ON_MISS & line_has_miss(line) then
    return false;
  end;
  if WAIT_ON_VICTIM & line_in_victim(line) then
    return false;
  end;
  return (way.valid & way.line = line) | miss_available();
end;

-- install a fill into the way and answer the miss request

procedure install(m: miss_t; data: value_t);
var request: request_t;
    message: message_t;
begin
  request := miss[m].request;
  if way.valid & way.line = request.line then
    error "fill of a line that is present";
  end;

  -- victim
  if way.valid & way.dirty then
    victim[m].state := VICTIM_HOLDING;
    victim[m].line := way.line;
    victim[m].value := way.value;
  else
    undefine victim[m];
    victim[m].state := VICTIM_FREE;
  end;

  -- new line, write merged
  way.valid := true;
  way.line := request.line;
  message := response(request.id, request.line);
  if request.write then
    way.value := request.value;
    way.dirty := true;
  else
    way.value := data;
    way.dirty := false;
    message.value := data;
  end;
  push_out(message);

  undefine miss[m];
  miss[m].state := MISS_FREE;
end;

-- ownership: one copy of dirty data for each line

function dirty_copies(line: line_t): 0..8;
var copies: 0..8;
begin
  copies := 0;
  if way.valid & way.dirty & way.line = line then
    copies := copies + 1;
  end;
  for m: miss_t do
    if victim[m].state = VICTIM_HOLDING & victim[m].line = line then
      copies := copies + 1;
    end;
  end;
  for i := 0 to OUT_DEPTH-1 do
    if i < out_queue.count then
      if out_queue.entry[i].kind = WRITEBACK & out_queue.entry[i].line = line then
        copies := copies + 1;
      end;
    end;
  end;
  if command_register.valid then
    if command_register.command.write & command_register.command.line = line then
      copies := copies + 1;
    end;
  end;
  for i := 0 to MEMORY_QUEUE-1 do
    if i < memory_commands.count then
      if memory_commands.entry[i].write & memory_commands.entry[i].line = line then
        copies := copies + 1;
      end;
    end;
  end;
  return copies;
end;

startstate "reset"
begin
  undefine request_buffer;
  undefine intake;
  undefine way;
  undefine miss;
  undefine victim;
  undefine out_queue;
  undefine command_register;
  undefine writeback_register;
  undefine fill_route;
  undefine memory_commands;
  undefine memory_writeback;
  undefine fills;
  undefine outstanding;
  undefine order;

  request_credits := REQUEST_CREDITS;
  response_credits := RESPONSE_CREDITS;
  for l: line_t do
    reference[l] := 0;
    memory[l] := 0;
    read_outstanding[l] := false;
    order[l].count := 0;
  end;
  for i: id_t do
    outstanding[i].busy := false;
  end;
  request_buffer.count := 0;
  intake.count := 0;
  way.valid := false;
  for m: miss_t do
    miss[m].state := MISS_FREE;
    victim[m].state := VICTIM_FREE;
  end;
  out_queue.count := 0;
  command_register.valid := false;
  writeback_register.valid := false;
  fill_route.count := 0;
  memory_commands.count := 0;
  memory_writeback.valid := false;
  fills.count := 0;
end;

-- mesh sends a request

ruleset id: id_t; line: line_t; write: boolean do
  rule "mesh request"
    request_credits > 0 & !outstanding[id].busy
  ==>
  var request: request_t;
  begin
    undefine request;
    request.id := id;
    request.line := line;
    request.write := write;
    outstanding[id].busy := true;
    outstanding[id].line := line;
    outstanding[id].write := write;
    -- a write stores the line's previous value plus one, so a stale read
    -- shows up without a large data domain
    if write then
      reference[line] := (reference[line] + 1) % VALUES;
      request.value := reference[line];
    else
      outstanding[id].expect := reference[line];
    end;
    order[line].entry[order[line].count] := id;
    order[line].count := order[line].count + 1;

    if request_buffer.count = REQUEST_CREDITS then
      error "request without a buffer entry";
    end;
    request_buffer.entry[request_buffer.count] := request;
    request_buffer.count := request_buffer.count + 1;
    request_credits := request_credits - 1;
  end;
end;

-- request buffer to the bank, one credit back

rule "dispatch"
  request_buffer.count > 0 & intake.count < INTAKE_DEPTH
==>
var entry: intake_entry_t;
begin
  undefine entry;
  entry.fill := false;
  entry.request := request_buffer.entry[0];
  push_intake(entry);

  for i := 0 to REQUEST_CREDITS-2 do
    if i + 1 < request_buffer.count then
      request_buffer.entry[i] := request_buffer.entry[i + 1];
    end;
  end;
  request_buffer.count := request_buffer.count - 1;
  undefine request_buffer.entry[request_buffer.count];

  if request_credits = REQUEST_CREDITS then
    error "request credit overflow";
  end;
  request_credits := request_credits + 1;
end;

-- lookup

rule "lookup"
  may_look_up()
==>
var request: request_t;
    message: message_t;
    m: miss_t;
    command: message_t;
begin
  request := intake.entry[0].request;
  pop_intake();

  if way.valid & way.line = request.line then
    -- hit
    message := response(request.id, request.line);
    if request.write then
      way.value := request.value;
      way.dirty := true;
    else
      message.value := way.value;
    end;
    push_out(message);
  else
    -- miss, victim entry reserved with it
    m := 0;
    while !(miss[m].state = MISS_FREE & victim[m].state = VICTIM_FREE) do
      m := m + 1;
    end;
    miss[m].state := MISS_WAIT;
    miss[m].request := request;
    victim[m].state := VICTIM_RESERVED;
    undefine command;
    command.kind := READ_COMMAND;
    command.line := request.line;
    command.miss := m;
    push_out(command);
  end;
end;

-- fill installed from its fill buffer, ahead of requests

ruleset m: miss_t do
  rule "install fill"
    miss[m].state = MISS_FILLED & out_queue.count < OUT_DEPTH
  ==>
  begin
    install(m, miss[m].fill);
  end;
end;

-- fill installed from the intake, when fills share it

rule "install fill from intake"
  intake.count > 0 & intake.entry[0].fill & out_queue.count < OUT_DEPTH
==>
var entry: intake_entry_t;
begin
  entry := intake.entry[0];
  pop_intake();
  if miss[entry.miss].state != MISS_WAIT then
    error "fill for a miss register that is not waiting";
  end;
  install(entry.miss, entry.value);
end;

-- victim buffer sends its writeback

ruleset m: miss_t do
  rule "send writeback"
    victim[m].state = VICTIM_HOLDING & out_queue.count < OUT_DEPTH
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

-- out path: response to the mesh

rule "response"
  out_queue.count > 0 & out_queue.entry[0].kind = RESPONSE & response_credits > 0
==>
var message: message_t;
    id: id_t;
    line: line_t;
begin
  message := out_queue.entry[0];
  pop_out();
  response_credits := response_credits - 1;

  id := message.id;
  line := message.line;
  if !outstanding[id].busy | outstanding[id].line != line then
    error "response to no request";
  end;
  if order[line].entry[0] != id then
    error "same-line responses out of order";
  end;
  if !outstanding[id].write then
    if message.value != outstanding[id].expect then
      error "read returned stale data";
    end;
  end;

  for i := 0 to MAX_OUTSTANDING-2 do
    if i + 1 < order[line].count then
      order[line].entry[i] := order[line].entry[i + 1];
    end;
  end;
  order[line].count := order[line].count - 1;
  undefine order[line].entry[order[line].count];
  undefine outstanding[id];
  outstanding[id].busy := false;
end;

rule "mesh returns response credit"
  response_credits < RESPONSE_CREDITS
==>
begin
  response_credits := response_credits + 1;
end;

-- out path: memory commands

rule "read command to memory interface"
  out_queue.count > 0 & out_queue.entry[0].kind = READ_COMMAND & !command_register.valid
==>
begin
  command_register.valid := true;
  command_register.command.write := false;
  command_register.command.line := out_queue.entry[0].line;
  command_register.command.miss := out_queue.entry[0].miss;
  pop_out();
end;

rule "writeback to memory interface"
  out_queue.count > 0 & out_queue.entry[0].kind = WRITEBACK
  & !command_register.valid & !writeback_register.valid
==>
begin
  command_register.valid := true;
  command_register.command.write := true;
  command_register.command.line := out_queue.entry[0].line;
  command_register.command.miss := out_queue.entry[0].miss;
  writeback_register.valid := true;
  writeback_register.value := out_queue.entry[0].value;
  pop_out();
end;

-- mem_cmd and mem_wb handshakes

rule "mem_cmd transfer"
  command_register.valid & memory_commands.count < MEMORY_QUEUE
==>
var command: command_t;
begin
  command := command_register.command;
  undefine command_register;
  command_register.valid := false;

  if !command.write then
    if read_outstanding[command.line] then
      error "two read commands of one line";
    end;
    read_outstanding[command.line] := true;
    fill_route.entry[fill_route.count] := command.miss;
    fill_route.count := fill_route.count + 1;
  end;
  memory_commands.entry[memory_commands.count] := command;
  memory_commands.count := memory_commands.count + 1;
end;

rule "mem_wb transfer"
  writeback_register.valid & !memory_writeback.valid
==>
begin
  memory_writeback.valid := true;
  memory_writeback.value := writeback_register.value;
  undefine writeback_register;
  writeback_register.valid := false;
end;

-- memory agent

function older_same_line(position: 0..MEMORY_QUEUE-1): boolean;
begin
  return exists i: 0..MEMORY_QUEUE-1 do
    i < position & memory_commands.entry[i].line = memory_commands.entry[position].line
  end;
end;

function older_of_kind(position: 0..MEMORY_QUEUE-1): boolean;
begin
  return exists i: 0..MEMORY_QUEUE-1 do
    i < position & memory_commands.entry[i].write = memory_commands.entry[position].write
  end;
end;

ruleset position: 0..MEMORY_QUEUE-1 do
  rule "memory reads"
    position < memory_commands.count
    & !memory_commands.entry[position].write
    & !older_of_kind(position)
    & !(MEMORY_LINE_ORDER & older_same_line(position))
    & fills.count < MISS_REGS
  ==>
  begin
    fills.entry[fills.count] := memory[memory_commands.entry[position].line];
    fills.count := fills.count + 1;
    remove_memory_command(position);
  end;

  rule "memory writes"
    position < memory_commands.count
    & memory_commands.entry[position].write
    & !older_of_kind(position)
    & !(MEMORY_LINE_ORDER & older_same_line(position))
    & memory_writeback.valid
  ==>
  begin
    memory[memory_commands.entry[position].line] := memory_writeback.value;
    undefine memory_writeback;
    memory_writeback.valid := false;
    remove_memory_command(position);
  end;
end;

-- mem_fill transfer, routed to the oldest read's miss register

rule "mem_fill transfer"
  fills.count > 0 & (FILL_BUFFERS | intake.count < INTAKE_DEPTH)
==>
var m: miss_t;
    data: value_t;
    entry: intake_entry_t;
begin
  if fill_route.count = 0 then
    error "fill without a read command";
  end;
  m := fill_route.entry[0];
  for i := 0 to MISS_REGS-2 do
    if i + 1 < fill_route.count then
      fill_route.entry[i] := fill_route.entry[i + 1];
    end;
  end;
  fill_route.count := fill_route.count - 1;
  undefine fill_route.entry[fill_route.count];

  data := fills.entry[0];
  for i := 0 to MISS_REGS-2 do
    if i + 1 < fills.count then
      fills.entry[i] := fills.entry[i + 1];
    end;
  end;
  fills.count := fills.count - 1;
  undefine fills.entry[fills.count];

  if miss[m].state != MISS_WAIT then
    error "fill for a miss register that is not waiting";
  end;
  read_outstanding[miss[m].request.line] := false;

  if FILL_BUFFERS then
    miss[m].state := MISS_FILLED;
    miss[m].fill := data;
  else
    undefine entry;
    entry.fill := true;
    entry.miss := m;
    entry.value := data;
    push_intake(entry);
  end;
end;

-- properties

invariant "one dirty copy of each line"
  forall l: line_t do dirty_copies(l) <= 1 end;

invariant "request credits balance"
  request_credits + request_buffer.count <= REQUEST_CREDITS;

invariant "reserved victim entry for every miss"
  forall m: miss_t do
    miss[m].state != MISS_FREE -> victim[m].state = VICTIM_RESERVED
  end;

liveness "every request is answered"
  forall i: id_t do !outstanding[i].busy end;
